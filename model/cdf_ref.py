import zlib

LINE_BYTES = 64
BLOCK_BYTES = 256

OP_WRITE = 0
OP_READ = 1
OP_CFG_WRITE = 2
OP_CFG_READ = 3
OP_FLUSH = 4

ST_OK = 0
ST_ERROR = 1
ST_NOSPACE = 2

MAP_UNWRITTEN = 0
MAP_ZERO = 1
MAP_STORED = 2

ID_VALUE = 0x4344_4600_0000_0001

# class: (element bytes, delta bytes); class 0 is the repeated value, class 7 raw
CLASS_SIZE = [8, 16, 20, 24, 34, 36, 40, 64]
BASE_DELTA = {1: (8, 1), 2: (4, 1), 3: (8, 2), 4: (2, 1), 5: (4, 2), 6: (8, 4)}

STATUS_NAMES = ["LINES_STORED", "DEDUP_HITS", "CONFIRM_MISMATCH", "RELEASES", "RELEASES_TO_ZERO",
                "STALE_RELEASES", "ALLOC_NEXT", "MEDIA_REPLAYS"]


# ENCODINGS

def crc(line):
    return zlib.crc32(line) & 0xFFFFFFFF


def crc_fields(value):
    """Fingerprint index, set and partial fingerprint of a CRC."""
    return value & 0x1F, (value >> 5) & 0xFF, value >> 13


def elements(line, width):
    return [int.from_bytes(line[i:i + width], "little") for i in range(0, LINE_BYTES, width)]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def base_delta(line, width, delta_bytes):
    """Encoded bytes, or None when some delta does not fit."""
    values = elements(line, width)
    modulus = 1 << (8 * width)
    limit = 1 << (8 * delta_bytes - 1)
    out = bytearray(values[0].to_bytes(width, "little"))
    for value in values:
        delta = signed((value - values[0]) % modulus, 8 * width)
        if not -limit <= delta < limit:
            return None
        out += (delta % (1 << (8 * delta_bytes))).to_bytes(delta_bytes, "little")
    return bytes(out)


class Encoding:
    def __init__(self, zero, size_class, data):
        self.zero = zero
        self.size_class = size_class
        self.data = data

    @property
    def size(self):
        return 0 if self.zero else CLASS_SIZE[self.size_class]


def compress(line):
    assert len(line) == LINE_BYTES
    if not any(line):
        return Encoding(True, 0, b"")
    values = elements(line, 8)
    if all(v == values[0] for v in values):
        return Encoding(False, 0, line[:8])
    for size_class in range(1, 7):
        width, delta_bytes = BASE_DELTA[size_class]
        data = base_delta(line, width, delta_bytes)
        if data is not None:
            assert len(data) == CLASS_SIZE[size_class]
            return Encoding(False, size_class, data)
    return Encoding(False, 7, bytes(line))


def decompress(size_class, data):
    if size_class == 0:
        return bytes(data[:8]) * 8
    if size_class == 7:
        return bytes(data[:64])
    width, delta_bytes = BASE_DELTA[size_class]
    modulus = 1 << (8 * width)
    base = int.from_bytes(data[:width], "little")
    out = bytearray()
    for i in range(LINE_BYTES // width):
        raw = int.from_bytes(data[width + i * delta_bytes:width + (i + 1) * delta_bytes], "little")
        out += ((base + signed(raw, 8 * delta_bytes)) % modulus).to_bytes(width, "little")
    return bytes(out)


def home_index(line_address):
    block = line_address >> 5
    return (block ^ (block >> 5) ^ (block >> 10) ^ (block >> 15)) & 0x1F


# SLICE STATE

class FingerprintEntry:
    def __init__(self, pfp, count, ptr):
        self.pfp = pfp
        self.count = count
        self.ptr = ptr


class Slice:
    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.ways = [[None] * 4 for _ in range(256)]
        self.round_robin = 0
        self.open_blocks = {}            # class -> [block index, fill]
        self.alloc_next = 0
        self.limit = 0
        self.records = {}                # region base -> allocation limit record in media
        self.stored = {}                 # ptr -> encoded bytes
        self.status = [0] * 8
        self.evictions = 0

    def move_region(self):
        self.alloc_next = 0

    def place(self, encoding, region_size, region_base):
        """Pointer of the line's new place, or None when the region is full."""
        size = encoding.size
        block = self.open_blocks.get(encoding.size_class)
        if block is None or block[1] + size > BLOCK_BYTES:
            self.open_blocks.pop(encoding.size_class, None)
            if self.alloc_next >= region_size:
                return None
            # Block 0 holds the allocation limit. It is read at the first allocation after a reset or a
            # move of the region, and moved on in steps of 128 blocks at least one step ahead.
            if self.alloc_next == 0:
                self.limit = self.records.get(region_base, 0)
                self.alloc_next = max(self.limit, 1)
                if self.alloc_next >= region_size:
                    return None
            if self.limit < region_size and self.limit < ((self.alloc_next >> 7) + 2) << 7:
                self.limit = ((self.alloc_next >> 7) + 2) << 7
                self.records[region_base] = self.limit
            block = [self.alloc_next, 0]
            self.alloc_next += 1
            self.open_blocks[encoding.size_class] = block
        ptr = (block[0], block[1], encoding.size_class)
        block[1] += size
        self.stored[ptr] = encoding.data
        return ptr

    def choose_way(self, ways):
        for way, entry in enumerate(ways):
            if entry is None:
                return way
        for way, entry in enumerate(ways):
            if entry.count == 0:
                return way
        self.evictions += 1
        way = self.round_robin
        self.round_robin = (self.round_robin + 1) % 4
        return way

    def release(self, fp_set, way, ptr):
        self.status[3] += 1
        entry = self.ways[fp_set][way]
        if entry is not None and entry.ptr == ptr:
            entry.count -= 1
            if entry.count == 0:
                self.ways[fp_set][way] = None
                self.status[4] += 1
        else:
            self.status[5] += 1

    def flush(self):
        self.open_blocks.clear()


class Mapping:
    def __init__(self, state, owner=0, ptr=None, fp_set=0, way=0):
        self.state = state
        self.owner = owner
        self.ptr = ptr
        self.fp_set = fp_set
        self.way = way


# WHOLE BLOCK

class Model:
    # Requests apply one at a time in acceptance order, with every release taken before the next request.
    # Timing, media traffic and the metadata cache are left out.

    def __init__(self, num_slices=8):
        self.num_slices = num_slices
        self.reset()

    def reset(self):
        n = self.num_slices
        self.meta_base = 0
        self.media_resets = 0
        self.fp_map = [i % n for i in range(32)]
        self.home_map = [i % n for i in range(32)]
        self.region_base = [0] * 8
        self.region_size = [0] * 8
        self.slices = [Slice(s) for s in range(n)]
        self.mapping = {}
        self.lines = {}

    # host operations

    def write(self, line_address, line):
        encoding = compress(line)
        old = self.mapping.get(line_address)
        if encoding.zero:
            new = Mapping(MAP_ZERO)
        else:
            new = self._store(line, encoding)
            if new is None:
                return ST_NOSPACE
        self.mapping[line_address] = new
        self.lines[line_address] = bytes(line)
        if old is not None and old.state == MAP_STORED:
            self.slices[old.owner].release(old.fp_set, old.way, old.ptr)
        return ST_OK

    def _store(self, line, encoding):
        value = crc(line)
        index, fp_set, pfp = crc_fields(value)
        owner = self.fp_map[index]
        unit = self.slices[owner]
        ways = unit.ways[fp_set]
        hit_way = None
        for way, entry in enumerate(ways):
            if entry is not None and entry.pfp == pfp:
                hit_way = way
                break
        insert = True
        if hit_way is not None:
            entry = ways[hit_way]
            same = unit.stored[entry.ptr] == encoding.data and entry.ptr[2] == encoding.size_class
            if same and entry.count < 255:
                entry.count += 1
                unit.status[1] += 1
                return Mapping(MAP_STORED, owner, entry.ptr, fp_set, hit_way)
            if not same:
                unit.status[2] += 1
            insert = False
        ptr = unit.place(encoding, self.region_size[owner], self.region_base[owner])
        if ptr is None:
            return None
        unit.status[0] += 1
        way = hit_way
        if insert:
            way = unit.choose_way(ways)
            ways[way] = FingerprintEntry(pfp, 1, ptr)
        return Mapping(MAP_STORED, owner, ptr, fp_set, way)

    def read(self, line_address):
        entry = self.mapping.get(line_address)
        if entry is None or entry.state != MAP_STORED:
            return bytes(LINE_BYTES)
        data = self.slices[entry.owner].stored[entry.ptr]
        line = decompress(entry.ptr[2], data)
        assert line == self.lines[line_address]
        return line

    def flush(self):
        for unit in self.slices:
            unit.flush()
        return ST_OK

    # configuration registers

    def cfg_write(self, address, value):
        address &= 0xFFFF
        n = self.num_slices
        if address & 7:
            return ST_ERROR
        if address == 0x0010:
            self.meta_base = value & (2**40 - 1)
            return ST_OK
        if 0x0100 <= address < 0x0200 or 0x0200 <= address < 0x0300:
            if value >= n:
                return ST_ERROR
            table = self.fp_map if address < 0x0200 else self.home_map
            table[(address >> 3) & 0x1F] = value
            return ST_OK
        if 0x0300 <= address < 0x0340:
            self.region_base[(address >> 3) & 7] = value & (2**40 - 1)
            if ((address >> 3) & 7) < n:
                self.slices[(address >> 3) & 7].move_region()
            return ST_OK
        if 0x0380 <= address < 0x03C0:
            self.region_size[(address >> 3) & 7] = value & (2**25 - 1)
            return ST_OK
        return ST_ERROR

    def cfg_read(self, address):
        address &= 0xFFFF
        n = self.num_slices
        if address & 7:
            return ST_ERROR, 0
        fixed = {0x0000: ID_VALUE, 0x0008: n, 0x0010: self.meta_base, 0x0018: self.media_resets}
        if address in fixed:
            return ST_OK, fixed[address]
        if 0x0100 <= address < 0x0200:
            return ST_OK, self.fp_map[(address >> 3) & 0x1F]
        if 0x0200 <= address < 0x0300:
            return ST_OK, self.home_map[(address >> 3) & 0x1F]
        if 0x0300 <= address < 0x0340:
            return ST_OK, self.region_base[(address >> 3) & 7]
        if 0x0380 <= address < 0x03C0:
            return ST_OK, self.region_size[(address >> 3) & 7]
        if 0x1000 <= address < 0x1000 + 0x100 * n and (address & 0xFF) < 0x40:
            return ST_OK, self.status(address >> 8 & 0xF, (address >> 3) & 7)
        return ST_ERROR, 0

    def status(self, slice_id, index):
        unit = self.slices[slice_id]
        if index == 6:
            return unit.alloc_next
        return unit.status[index] & 0xFFFFFFFF

    def owner_of(self, line):
        return self.fp_map[crc(line) & 0x1F]


def status_address(slice_id, index):
    return 0x1000 + 0x100 * slice_id + 8 * index
