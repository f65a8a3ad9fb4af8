#!/usr/bin/env python3
"""Pad an ecpmulti image to the whole flash and put the dual-boot jump block on its last 256 bytes.

ecpmulti 1.4 aborts (map::at) when --golden is given without a further --address, so
the images are assembled in its plain multiboot mode and the block that its golden
mode would add is written here: dummy bytes, the preamble, a zero control register 0,
then JUMP with read opcode 03h and the 24-bit address.
"""

import argparse
import sys

BLOCK = 256
PREAMBLE = bytes([0xff, 0xff, 0xbd, 0xb3])
PROG_CNTRL0 = 0x22
JUMP = 0x7e
READ_OPCODE = 0x03


def jump_block(address):
    block = bytearray([0xff] * 16) + PREAMBLE + bytearray([0xff] * 4)
    block += bytes([PROG_CNTRL0, 0, 0, 0, 0, 0, 0, 0])
    block += bytes([JUMP, 0, 0, 0, READ_OPCODE, (address >> 16) & 0xff, (address >> 8) & 0xff, address & 0xff])
    block += bytearray([0xff] * (BLOCK - len(block)))
    return bytes(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('body')
    parser.add_argument('output')
    parser.add_argument('--flash-mbit', type=int, required=True)
    parser.add_argument('--jump-address', type=lambda text: int(text, 0), required=True)
    args = parser.parse_args()

    size = args.flash_mbit * 1024 * 1024 // 8
    with open(args.body, 'rb') as handle:
        body = handle.read()
    if len(body) > size - BLOCK:
        sys.exit(f'flash_jump: images end at {len(body):#x}, past the jump block at {size - BLOCK:#x}')
    image = body + bytes([0xff] * (size - BLOCK - len(body))) + jump_block(args.jump_address)
    with open(args.output, 'wb') as handle:
        handle.write(image)
    print(f'flash_jump: {args.output}, {size} bytes, jump to {args.jump_address:#08x} at {size - BLOCK:#08x}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
