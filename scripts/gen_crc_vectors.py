#!/usr/bin/env python3
import pathlib
import random
import zlib

LINE_BYTES = 64


def special_lines():
    yield bytes(LINE_BYTES)
    yield bytes([0xFF] * LINE_BYTES)
    yield bytes(range(LINE_BYTES))
    for position in (0, 15, 16, 31, 32, 47, 48, 63):
        line = bytearray(LINE_BYTES)
        line[position] = 0x01
        yield bytes(line)
        line[position] = 0x80
        yield bytes(line)


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    generator = random.Random(20)
    lines = list(special_lines())
    lines += [bytes(generator.getrandbits(8) for _ in range(LINE_BYTES)) for _ in range(200)]

    # One word per line for $readmemh: crc in the top 32 bits, then the line with byte 0 lowest
    rows = []
    for line in lines:
        crc = zlib.crc32(line) & 0xFFFFFFFF
        value = int.from_bytes(line, "little")
        rows.append(f"{crc:08x}{value:0128x}")
    target = root / "tests" / "cases" / "crc32_lines.hex"
    target.write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
