KEY_BITS = 60
INDEX_BITS = 10
SUB_TABLES = 3
RESET_SEED = 0x6A09E667


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def reset_rows():
    state = RESET_SEED
    rows = []
    for _ in range(SUB_TABLES * INDEX_BITS):
        state = xorshift32(state)
        high = state
        state = xorshift32(state)
        rows.append(((high << 32) | state) & ((1 << KEY_BITS) - 1))
    return rows


def reset_matrices():
    return hash_matrices(reset_rows())


def random_matrices(generator):
    return [[generator.getrandbits(INDEX_BITS) for _ in range(KEY_BITS)] for _ in range(SUB_TABLES)]


def hash_rows(matrices):
    # register view: row 10 m + i is the 60-bit key mask giving bit i of hash m
    return [sum((matrices[m][k] >> i & 1) << k for k in range(KEY_BITS))
            for m in range(SUB_TABLES) for i in range(INDEX_BITS)]


def hash_matrices(rows):
    return [[sum((rows[INDEX_BITS * m + i] >> k & 1) << i for i in range(INDEX_BITS)) for k in range(KEY_BITS)]
            for m in range(SUB_TABLES)]


def rank(rows):
    basis = []
    for row in rows:
        for vector in basis:
            row = min(row, row ^ vector)
        if row:
            basis.append(row)
    return len(basis)


class H3:
    def __init__(self, matrices):
        self.load(matrices)

    def load(self, matrices):
        if len(matrices) != SUB_TABLES or any(len(rows) != KEY_BITS for rows in matrices):
            raise ValueError("each hash needs 60 rows")
        if any(not 0 <= row < (1 << INDEX_BITS) for rows in matrices for row in rows):
            raise ValueError("hash rows are 10 bits")
        self.matrices = [list(rows) for rows in matrices]

        # all three hashes in one word, 10 bits each, byte-sliced
        self.tables = []
        for base in range(0, KEY_BITS, 8):
            table = []
            for byte in range(256):
                value = 0
                for offset in range(8):
                    if byte >> offset & 1 and base + offset < KEY_BITS:
                        value ^= sum(self.matrices[s][base + offset] << (INDEX_BITS * s)
                                     for s in range(SUB_TABLES))
                table.append(value)
            self.tables.append(table)

    def buckets(self, key):
        value = 0
        for table in self.tables:
            value ^= table[key & 0xFF]
            key >>= 8
        return value & 0x3FF, (value >> 10) & 0x3FF, value >> 20

    def bucket(self, sub_table, key):
        value = 0
        for row in self.matrices[sub_table]:
            if key & 1:
                value ^= row
            key >>= 1
        return value


def preimage(matrices, buckets, generator):
    # a random key that hashes to the given bucket in every sub-table
    equations = []
    for sub_table, rows in enumerate(matrices):
        for bit in range(INDEX_BITS):
            mask = sum(1 << k for k in range(KEY_BITS) if rows[k] >> bit & 1)
            equations.append((mask, buckets[sub_table] >> bit & 1))

    pivots = []
    for mask, value in equations:
        for pivot, pivot_mask, pivot_value in pivots:
            if mask >> pivot & 1:
                mask ^= pivot_mask
                value ^= pivot_value
        if mask:
            pivot = mask.bit_length() - 1
            pivots.append((pivot, mask, value))
        elif value:
            raise ValueError("buckets not reachable with these matrices")

    # free bits random, pivot bits solved from the lowest pivot up
    pivot_bits = {pivot for pivot, _, _ in pivots}
    key = generator.getrandbits(KEY_BITS) & ~sum(1 << pivot for pivot in pivot_bits)
    for pivot, mask, value in sorted(pivots):
        if (bin(key & mask).count("1") & 1) != value:
            key |= 1 << pivot
    return key
