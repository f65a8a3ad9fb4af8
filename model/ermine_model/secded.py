CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2
DECODED_LIMIT = 1 << 20


def popcount(value):
    return bin(value).count("1")


def hsiao_columns(data_bits, check_bits):
    candidates = [value for value in range(1 << check_bits) if popcount(value) % 2 and popcount(value) >= 3]
    candidates.sort(key=lambda value: (popcount(value), value))
    if len(candidates) < data_bits:
        raise ValueError(f"{check_bits} check bits cannot protect {data_bits} data bits")
    return candidates[:data_bits]


class Secded:
    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.width = data_bits + check_bits
        self.data_mask = (1 << data_bits) - 1
        self.columns = hsiao_columns(data_bits, check_bits)
        self.decoded = {}

        # byte-sliced check tables
        self.tables = []
        for base in range(0, data_bits, 8):
            table = []
            for byte in range(256):
                check = 0
                for offset in range(8):
                    if byte >> offset & 1 and base + offset < data_bits:
                        check ^= self.columns[base + offset]
                table.append(check)
            self.tables.append(table)

        # syndrome to word bit
        self.syndrome_position = {column: position for position, column in enumerate(self.columns)}
        for position in range(check_bits):
            self.syndrome_position[1 << position] = data_bits + position

    def check(self, data):
        check = 0
        for table in self.tables:
            check ^= table[data & 0xFF]
            data >>= 8
        return check

    def equations(self):
        return [[position for position, column in enumerate(self.columns) if column >> row & 1]
                for row in range(self.check_bits)]

    def encode(self, data):
        if not 0 <= data <= self.data_mask:
            raise ValueError(f"data {data:#x} wider than {self.data_bits} bits")
        return (self.check(data) << self.data_bits) | data

    def syndrome(self, word):
        return (word >> self.data_bits) ^ self.check(word & self.data_mask)

    def decode(self, word):
        known = self.decoded.get(word)
        if known is not None:
            return known
        syndrome = self.syndrome(word)
        if syndrome == 0:
            known = word & self.data_mask, CLEAN
        else:
            position = self.syndrome_position.get(syndrome)
            if position is None:
                known = word & self.data_mask, UNCORRECTABLE
            else:
                known = (word ^ (1 << position)) & self.data_mask, CORRECTED

        # long replays read the same words millions of times
        if len(self.decoded) >= DECODED_LIMIT:
            self.decoded.clear()
        self.decoded[word] = known
        return known


MAC_CODE = Secded(82, 8)
NODE_CODE = Secded(33, 7)
ENTRY_CODE = Secded(18, 6)
LEAF_CODE = Secded(11, 5)
