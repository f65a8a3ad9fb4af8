def crc(value, width, polynomial, size, initial):
    mask = (1 << size) - 1
    register = initial
    for position in range(width - 1, -1, -1):
        feedback = ((register >> (size - 1)) ^ (value >> position)) & 1
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def crc8(value, width):
    return crc(value, width, 0x07, 8, 0xFF)


def crc6(value, width):
    return crc(value, width, 0x03, 6, 0x3F)
