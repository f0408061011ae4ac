#!/usr/bin/env python3
import argparse
import random
from collections import Counter
from pathlib import Path

from cdf_codec import CLASS_SIZE, ENCODINGS, RAW_CLASS, compress, decompress, encode

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = ROOT / "tests" / "cases" / "codec_vectors.hex"
SIZE_LIMIT = 300 * 1024


def join_elements(values, width):
    mask = (1 << (8 * width)) - 1
    return b"".join((value & mask).to_bytes(width, "little") for value in values)


def from_deltas(base, deltas, width):
    return join_elements([base] + [base + delta for delta in deltas], width)


def delta_limits(delta_width):
    half = 1 << (8 * delta_width - 1)
    return -half, half - 1


# DIRECTED LINES
def directed_lines(rng):
    lines = [bytes(64)]

    # repeated 8-byte values
    for value in (1, (1 << 64) - 1, 1 << 63, 0x0100000000000000, 0x0123456789ABCDEF, rng.getrandbits(64)):
        lines.append(join_elements([value] * 8, 8))

    # every encoding at and just beyond its delta range
    for size_class, (width, delta_width) in ENCODINGS.items():
        if delta_width == 0:
            continue
        count = 64 // width - 1
        low, high = delta_limits(delta_width)
        top = (1 << (8 * width)) - 1
        for base in (0, top, 1 << (8 * width - 1), rng.getrandbits(8 * width)):
            lines.append(from_deltas(base, [high] * count, width))
            lines.append(from_deltas(base, [low] * count, width))
            lines.append(from_deltas(base, [high if i % 2 else low for i in range(count)], width))
            for position in (0, count - 1, rng.randrange(count)):
                over = [rng.randint(low, high) for _ in range(count)]
                over[position] = high + 1
                lines.append(from_deltas(base, over, width))
                under = [rng.randint(low, high) for _ in range(count)]
                under[position] = low - 1
                lines.append(from_deltas(base, under, width))

    # one difference of a single power of two, at every bit of every element width
    for width in (2, 4, 8):
        count = 64 // width
        for bit in range(8 * width):
            for sign in (1, -1):
                base = rng.getrandbits(8 * width)
                values = [base] * count
                values[rng.randrange(1, count)] = base + sign * (1 << bit)
                lines.append(join_elements(values, width))

    # differences whose 16- and 32-bit pieces are all zero, all one or a sign boundary
    pieces = (0x0000, 0xFFFF, 0x8000, 0x7FFF, 0xFF80, 0x007F)
    for high in (0, 0xFFFFFFFF):
        for middle in pieces[:4]:
            for low in pieces:
                base = rng.getrandbits(64)
                values = [base] * 8
                values[rng.randrange(1, 8)] = base + ((high << 32) | (middle << 16) | low)
                lines.append(join_elements(values, 8))
    for middle in pieces[:4]:
        for low in pieces:
            base = rng.getrandbits(32)
            values = [base] * 16
            values[rng.randrange(1, 16)] = base + ((middle << 16) | low)
            lines.append(join_elements(values, 4))

    # counters and strides
    for width in (2, 4, 8):
        for stride in (1, -1, 3, 127, 128, 255, 32767, 32768):
            base = rng.getrandbits(8 * width)
            lines.append(join_elements([base + stride * i for i in range(64 // width)], width))

    # single bytes and sparse lines
    for position in range(64):
        line = bytearray(64)
        line[position] = rng.randrange(1, 256)
        lines.append(bytes(line))
    for _ in range(16):
        line = bytearray(64)
        for position in rng.sample(range(64), rng.randint(2, 6)):
            line[position] = rng.randrange(256)
        lines.append(bytes(line))

    # lines that fit more than one encoding beyond the nesting of delta widths
    for _ in range(40):
        high_half = rng.getrandbits(16)
        low_half = rng.getrandbits(16)
        line = join_elements([(high_half << 16) | ((low_half + rng.randint(-100, 100)) & 0xFFFF) for _ in range(16)], 4)
        lines.append(line)
        small = rng.getrandbits(32)
        lines.append(join_elements([small + rng.randint(-128, 127) for _ in range(16)], 4))

    return lines


# RANDOM LINES
def random_class_line(rng, size_class):
    width, delta_width = ENCODINGS[size_class]
    count = 64 // width - 1
    base = rng.getrandbits(8 * width)
    if delta_width == 0:
        return join_elements([base] * 8, 8)
    low, high = delta_limits(delta_width)
    deltas = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.1:
            deltas.append(high)
        elif pick < 0.2:
            deltas.append(low)
        elif pick < 0.3:
            deltas.append(0)
        else:
            deltas.append(rng.randint(low, high))
    return from_deltas(base, deltas, width)


def random_lines(rng, count):
    lines = []
    for n in range(count):
        size_class = n % 8
        if size_class == RAW_CLASS:
            lines.append(bytes(rng.getrandbits(8) for _ in range(64)))
        else:
            lines.append(random_class_line(rng, size_class))
    return lines


def hex_le(data):
    return bytes(data).ljust(64, b"\0")[::-1].hex()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--random", type=int, default=320)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = directed_lines(rng) + random_lines(rng, args.random)

    selected = Counter()
    multiple = 0
    rows = ["// Generated by model/gen_codec_vectors.py from model/cdf_codec.py",
            "// line zero class size encoded shift, wide fields little endian (byte 0 rightmost)"]
    for line in lines:
        zero, size_class, size, encoded = compress(line)
        assert decompress(size_class, encoded if not zero else bytes(8)) == line
        fitting = [c for c in ENCODINGS if encode(line, c) is not None]
        multiple += len(fitting) > 1
        selected["zero" if zero else size_class] += 1
        shift = rng.randrange(32)
        rows.append(f"{hex_le(line)} {int(zero):x} {size_class:x} {size:02x} {hex_le(encoded)} {shift:02x}")

    text = "\n".join(rows) + "\n"
    assert len(text) < SIZE_LIMIT, "vector file over the size limit"
    args.output.write_text(text)

    summary = ", ".join(f"{key}: {selected[key]}" for key in ["zero"] + list(range(8)))
    print(f"{len(lines)} vectors, {len(text)} bytes, {multiple} fit more than one class")
    print(f"selected {summary}")


if __name__ == "__main__":
    main()
