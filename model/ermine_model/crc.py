from functools import lru_cache


@lru_cache(maxsize=None)
def byte_table(polynomial, size):
    table = []
    for byte in range(256):
        register = byte << (size - 8) if size >= 8 else byte
        for _ in range(8):
            register = register << 1
            if register >> size & 1:
                register ^= polynomial | 1 << size
        table.append(register & ((1 << size) - 1))
    return table if size >= 8 else None


def crc(value, width, polynomial, size, initial):
    mask = (1 << size) - 1
    register = initial
    position = width

    # whole bytes through a table where the register is a byte or wider
    table = byte_table(polynomial, size)
    while table is not None and position >= 8:
        position -= 8
        byte = value >> position & 0xFF
        register = ((register << 8) & mask) ^ table[(register >> (size - 8)) ^ byte]
    for position in range(position - 1, -1, -1):
        feedback = ((register >> (size - 1)) ^ (value >> position)) & 1
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def crc8(value, width):
    return crc(value, width, 0x07, 8, 0xFF)


def crc6(value, width):
    return crc(value, width, 0x03, 6, 0x3F)
