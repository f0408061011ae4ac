LINE_BYTES = 64

# element and delta widths in bytes, class 0 keeps the base alone
ENCODINGS = {
    0: (8, 0),
    1: (8, 1),
    2: (4, 1),
    3: (8, 2),
    4: (2, 1),
    5: (4, 2),
    6: (8, 4),
}
RAW_CLASS = 7
CLASS_SIZE = {0: 8, 1: 16, 2: 20, 3: 24, 4: 34, 5: 36, 6: 40, 7: 64}


def elements(line, width):
    return [int.from_bytes(line[i:i + width], "little") for i in range(0, LINE_BYTES, width)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode(line, size_class):
    """Encoded bytes of one base-delta class, or None if a delta does not fit."""
    width, delta_width = ENCODINGS[size_class]
    bits = 8 * width
    values = elements(line, width)
    base = values[0]
    deltas = [signed(value - base, bits) for value in values]

    if delta_width == 0:
        if any(deltas):
            return None
        return line[:width]

    limit = 1 << (8 * delta_width - 1)
    if any(delta < -limit or delta >= limit for delta in deltas):
        return None

    mask = (1 << (8 * delta_width)) - 1
    encoded = base.to_bytes(width, "little")
    for delta in deltas:
        encoded += (delta & mask).to_bytes(delta_width, "little")
    assert len(encoded) == CLASS_SIZE[size_class]
    return encoded


def compress(line):
    """Return (zero, class, size, encoded bytes) for a 64-byte line."""
    line = bytes(line)
    assert len(line) == LINE_BYTES

    if not any(line):
        return True, 0, 0, b""

    for size_class in sorted(ENCODINGS, key=lambda c: CLASS_SIZE[c]):
        encoded = encode(line, size_class)
        if encoded is not None:
            return False, size_class, CLASS_SIZE[size_class], encoded

    return False, RAW_CLASS, LINE_BYTES, line


def decompress(size_class, data):
    """Return the 64-byte line of an encoding."""
    # Element 0 is the base itself. Its stored delta is always zero, and the decompressor skips that add.
    data = bytes(data)
    if size_class == RAW_CLASS:
        return data[:LINE_BYTES]

    width, delta_width = ENCODINGS[size_class]
    bits = 8 * width
    base = int.from_bytes(data[:width], "little")
    line = b""
    for i in range(LINE_BYTES // width):
        if i == 0 or delta_width == 0:
            value = base
        else:
            offset = width + i * delta_width
            delta = signed(int.from_bytes(data[offset:offset + delta_width], "little"), 8 * delta_width)
            value = (base + delta) & ((1 << bits) - 1)
        line += value.to_bytes(width, "little")
    return line


def extract(window, shift, size_class):
    """Bytes [shift, shift + size) of a 96-byte window, left aligned and zero padded to 64 bytes."""
    size = CLASS_SIZE[size_class]
    return bytes(window[shift:shift + size]).ljust(LINE_BYTES, b"\0")
