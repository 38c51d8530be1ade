"""Bit-exact reference model of the IBC reconstruction block, pipe and top level."""

from dataclasses import dataclass
from pathlib import Path

CTU_SIZE = 64

# luma lanes of the built pipe, written into each case for the scaling of the cycle figures
LANES = 8

# A lane's residual file holds at most this many entries, which repeat (beat i takes entry i mod count).
RESIDUAL_ENTRIES = 127

Y_PLANE = 0
CB_PLANE = 1
CR_PLANE = 2


class UnwrittenRead(Exception):
    """A prediction read a window byte that was not written since the case began."""


# Bit fields

def get_bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def to_signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def put_bits(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


def clip8(value):
    return 0 if value < 0 else 255 if value > 255 else value


def pack_elements(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= put_bits(value, width * index, width)
    return word


def unpack_elements(word, width, count, signed=False):
    values = [get_bits(word, width * i, width) for i in range(count)]
    if signed:
        values = [to_signed(v, width) for v in values]
    return values


def morton(u, v):
    z = 0
    for bit in range(4):
        z |= ((u >> bit) & 1) << (2 * bit)
        z |= ((v >> bit) & 1) << (2 * bit + 1)
    return z


# Commands

COMMAND_FIELDS = (
    ("pic", 0, 2, False),
    ("ctu_x", 2, 7, False),
    ("ctu_y", 9, 7, False),
    ("cu_x", 16, 3, False),
    ("cu_y", 19, 3, False),
    ("cu_size", 22, 2, False),
    ("chroma_420", 24, 1, False),
    ("intra", 25, 1, False),
    ("bypass", 26, 1, False),
    ("part", 27, 3, False),
    ("mv0_x", 30, 16, True),
    ("mv0_y", 46, 16, True),
    ("mv1_x", 62, 16, True),
    ("mv1_y", 78, 16, True),
    ("pf0", 94, 1, False),
    ("pf1", 95, 1, False),
)


@dataclass
class Command:
    pic: int = 0
    ctu_x: int = 0
    ctu_y: int = 0
    cu_x: int = 0
    cu_y: int = 0
    cu_size: int = 0
    chroma_420: int = 0
    intra: int = 0
    bypass: int = 0
    part: int = 0
    mv0_x: int = 0
    mv0_y: int = 0
    mv1_x: int = 0
    mv1_y: int = 0
    pf0: int = 0
    pf1: int = 0

    def pack(self):
        word = 0
        for name, lsb, width, _ in COMMAND_FIELDS:
            word |= put_bits(getattr(self, name), lsb, width)
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, lsb, width, signed in COMMAND_FIELDS:
            value = get_bits(word, lsb, width)
            values[name] = to_signed(value, width) if signed else value
        return cls(**values)

    @property
    def size(self):
        return 8 << self.cu_size

    @property
    def first_z(self):
        return morton(2 * self.cu_x, 2 * self.cu_y)


def in_pb1(part, size_units, u, v):
    s = size_units
    if s == 2 and 3 <= part <= 6:
        part = 0
    if part == 1:
        return v >= s // 2
    if part == 2:
        return u >= s // 2
    if part == 3:
        return v >= s // 4
    if part == 4:
        return v >= 3 * s // 4
    if part == 5:
        return u >= s // 4
    if part == 6:
        return u >= 3 * s // 4
    return False


@dataclass
class Unit:
    unit_x: int
    unit_y: int
    x0: int
    y0: int
    pb: int
    mv_x: int
    mv_y: int
    marked: int
    takes_item: int


def command_units(cmd):
    """Units of a CU in z-order, with their PB, vector and prefetch marking."""
    s = cmd.size // 4
    order = sorted(((u, v) for v in range(s) for u in range(s)), key=lambda uv: morton(*uv))
    units = []
    for u, v in order:
        unit_x = 2 * cmd.cu_x + u
        unit_y = 2 * cmd.cu_y + v
        pb = 1 if in_pb1(cmd.part, s, u, v) else 0
        if cmd.intra:
            mv_x, mv_y, marked = 0, 0, 0
        elif pb:
            mv_x, mv_y, marked = cmd.mv1_x, cmd.mv1_y, cmd.pf1
        else:
            mv_x, mv_y, marked = cmd.mv0_x, cmd.mv0_y, cmd.pf0
        units.append(Unit(unit_x, unit_y,
                          CTU_SIZE * cmd.ctu_x + 4 * unit_x,
                          CTU_SIZE * cmd.ctu_y + 4 * unit_y,
                          pb, mv_x, mv_y, marked,
                          1 if (cmd.intra or marked) else 0))
    return units


# Geometry

def luma_in_window(cmd, x, y):
    cx = cmd.ctu_x
    cy = cmd.ctu_y
    return 64 * (cx - 1) <= x <= 64 * cx + 63 and 64 * cy <= y <= 64 * cy + 63


def chroma_in_window(cmd, x, y):
    cx = cmd.ctu_x
    cy = cmd.ctu_y
    return 32 * (cx - 1) <= x <= 32 * cx + 31 and 32 * cy <= y <= 32 * cy + 31


def reference_rect(cmd, unit):
    left = unit.x0 + unit.mv_x
    top = unit.y0 + unit.mv_y
    right = left + 3
    bottom = top + 3
    if cmd.chroma_420 and unit.mv_x % 2:
        left -= 3
        right += 3
    if cmd.chroma_420 and unit.mv_y % 2:
        top -= 3
        bottom += 3
    return left, top, right, bottom


def unit_decoded_before(cmd, global_unit_x, global_unit_y):
    """Whether a 4x4 luma unit of the picture is decoded before the command's CU."""
    cx = cmd.ctu_x
    cy = cmd.ctu_y
    sx = global_unit_x // 16
    sy = global_unit_y // 16
    if sy < cy:
        return sx - cx <= cy - sy
    if sy > cy:
        return False
    if sx != cx:
        return sx < cx
    return morton(global_unit_x % 16, global_unit_y % 16) < cmd.first_z


def unit_legal(cmd, unit, pic_width, pic_height):
    """Legality rule: picture, decoded area, window unless marked (sizes in luma samples)."""
    if cmd.intra:
        return True
    left, top, right, bottom = reference_rect(cmd, unit)
    if left < 0 or top < 0 or right >= pic_width or bottom >= pic_height:
        return False
    if not unit.marked:
        if not (luma_in_window(cmd, left, top) and luma_in_window(cmd, right, bottom)):
            return False
    for gy in range(top // 4, bottom // 4 + 1):
        for gx in range(left // 4, right // 4 + 1):
            if not unit_decoded_before(cmd, gx, gy):
                return False
    return True


# Window banks

BANKS = 12
WORDS = 256
WORD_BYTES = 8


def luma_location(x, y):
    return y % 4, 16 * ((y % 64) // 4) + (x % 128) // 8, x % 8


def chroma444_location(plane, x, y):
    return 4 * plane + y % 4, 16 * ((y % 64) // 4) + (x % 128) // 8, x % 8


def chroma420_location(plane, x, y):
    # chroma bank y mod 8: 0 to 3 are the Cb banks (4 to 7 here), 4 to 7 the Cr banks (8 to 11 here)
    byte = x % 4 + (4 if plane == CR_PLANE else 0)
    return 4 + y % 8, 16 * ((y % 32) // 8) + (x % 64) // 4, byte


class Window:
    """Mirror of the twelve 256x64 banks of one pipe, with a written flag per byte."""

    def __init__(self):
        self.data = bytearray(BANKS * WORDS * WORD_BYTES)
        self.written = bytearray(BANKS * WORDS * WORD_BYTES)

    @staticmethod
    def index(location):
        bank, address, byte = location
        return (bank * WORDS + address) * WORD_BYTES + byte

    def read(self, location, what=""):
        index = self.index(location)
        if not self.written[index]:
            raise UnwrittenRead(f"bank {location[0]} address {location[1]} byte {location[2]} {what}")
        return self.data[index]

    def write_word(self, bank, address, values):
        base = (bank * WORDS + address) * WORD_BYTES
        assert len(values) == WORD_BYTES
        self.data[base:base + WORD_BYTES] = bytes(values)
        self.written[base:base + WORD_BYTES] = b"\x01" * WORD_BYTES

    def snapshot(self):
        return bytes(self.data), bytes(self.written)

    def restore(self, state):
        self.data = bytearray(state[0])
        self.written = bytearray(state[1])

    def write_pair(self, chroma_420, x0, y0, luma, cb, cr):
        """Write one rebuilt 8x4 region (luma rows of 8, chroma rows of 8 or 4) as whole words."""
        assert x0 % 8 == 0 and y0 % 4 == 0
        for row in range(4):
            bank, address, byte = luma_location(x0, y0 + row)
            assert byte == 0
            self.write_word(bank, address, luma[row])
        if chroma_420:
            for row in range(2):
                bank, address, byte = chroma420_location(CB_PLANE, x0 // 2, y0 // 2 + row)
                assert byte == 0
                self.write_word(bank, address, list(cb[row]) + list(cr[row]))
        else:
            for plane, samples in ((CB_PLANE, cb), (CR_PLANE, cr)):
                for row in range(4):
                    bank, address, byte = chroma444_location(plane, x0, y0 + row)
                    self.write_word(bank, address, samples[row])


# Prefetch items, residuals, samples and records

@dataclass
class Item:
    luma: list
    cb: list
    cr: list
    ctu_y: int
    filler: int = 0

    def pack(self):
        word = pack_elements(self.luma, 8)
        word |= pack_elements(self.cb, 8) << 128
        word |= pack_elements(self.cr, 8) << 328
        word |= put_bits(self.ctu_y, 528, 7)
        return word | self.filler

    @classmethod
    def unpack(cls, word, chroma_420):
        count = 25 if chroma_420 else 16
        return cls(unpack_elements(word, 8, 16),
                   unpack_elements(word >> 128, 8, count),
                   unpack_elements(word >> 328, 8, count),
                   get_bits(word, 528, 7))


def pack_residual(values):
    assert len(values) == 48
    return pack_elements(values, 9)


def unpack_residual(word):
    return unpack_elements(word, 9, 48, signed=True)


def pack_tag(cmd, unit):
    return (put_bits(unit.unit_x, 0, 4) | put_bits(unit.unit_y, 4, 4) | put_bits(cmd.ctu_x, 8, 7)
            | put_bits(cmd.ctu_y, 15, 7) | put_bits(cmd.pic, 22, 2) | put_bits(cmd.chroma_420, 24, 1)
            | put_bits(cmd.bypass, 25, 1))


@dataclass
class UnitRecord:
    unit_x: int
    unit_y: int
    ctu_x: int
    ctu_y: int
    pic: int
    intra: int
    bypass: int
    mv_x: int
    mv_y: int
    illegal: int

    def pack(self):
        return (put_bits(self.unit_x, 0, 4) | put_bits(self.unit_y, 4, 4) | put_bits(self.ctu_x, 8, 7)
                | put_bits(self.ctu_y, 15, 7) | put_bits(self.pic, 22, 2) | put_bits(self.intra, 24, 1)
                | put_bits(self.bypass, 25, 1) | put_bits(self.mv_x, 26, 16) | put_bits(self.mv_y, 42, 16)
                | put_bits(self.illegal, 58, 1))

    @classmethod
    def unpack(cls, word):
        return cls(get_bits(word, 0, 4), get_bits(word, 4, 4), get_bits(word, 8, 7), get_bits(word, 15, 7),
                   get_bits(word, 22, 2), get_bits(word, 24, 1), get_bits(word, 25, 1),
                   to_signed(get_bits(word, 26, 16), 16), to_signed(get_bits(word, 42, 16), 16),
                   get_bits(word, 58, 1))

    @property
    def global_x(self):
        return 16 * self.ctu_x + self.unit_x

    @property
    def global_y(self):
        return 16 * self.ctu_y + self.unit_y


@dataclass
class UnitResult:
    unit: Unit
    luma: list
    cb: list
    cr: list
    sample_data: int
    tag: int
    record: UnitRecord

    @property
    def sample_beat(self):
        return (self.tag << 384) | self.sample_data


# Prediction

def filter_chroma(g, fx, fy):
    """Half-sample chroma prediction (2x2) from a 5x5 block given as a function g(a, b)."""

    def h(a, j):
        return -4 * g(a, j) + 36 * g(a, j + 1) + 36 * g(a, j + 2) - 4 * g(a, j + 3)

    out = []
    for i in range(2):
        row = []
        for j in range(2):
            if fx == 0 and fy == 0:
                value = g(i + 1, j + 1)
            elif fx == 1 and fy == 0:
                value = clip8((h(i + 1, j) + 32) >> 6)
            elif fx == 0 and fy == 1:
                value = clip8((-4 * g(i, j + 1) + 36 * g(i + 1, j + 1) + 36 * g(i + 2, j + 1)
                               - 4 * g(i + 3, j + 1) + 32) >> 6)
            else:
                vertical = -4 * h(i, j) + 36 * h(i + 1, j) + 36 * h(i + 2, j) - 4 * h(i + 3, j)
                value = clip8(((vertical >> 6) + 32) >> 6)
            row.append(value)
        out.append(row)
    return out


def predict_unit(window, cmd, unit, item):
    """Prediction of one unit: luma 4x4, chroma 4x4 or 2x2, as lists of rows."""
    if cmd.intra:
        luma = [[item.luma[4 * i + j] for j in range(4)] for i in range(4)]
        if cmd.chroma_420:
            cb = [[item.cb[5 * (i + 1) + j + 1] for j in range(2)] for i in range(2)]
            cr = [[item.cr[5 * (i + 1) + j + 1] for j in range(2)] for i in range(2)]
        else:
            cb = [[item.cb[4 * i + j] for j in range(4)] for i in range(4)]
            cr = [[item.cr[4 * i + j] for j in range(4)] for i in range(4)]
        return luma, cb, cr

    def luma_sample(i, j):
        x = unit.x0 + unit.mv_x + j
        y = unit.y0 + unit.mv_y + i
        if unit.marked and not luma_in_window(cmd, x, y):
            return item.luma[4 * i + j]
        return window.read(luma_location(x, y), f"luma ({x},{y})")

    luma = [[luma_sample(i, j) for j in range(4)] for i in range(4)]

    if not cmd.chroma_420:
        def chroma_sample(plane, elements, i, j):
            x = unit.x0 + unit.mv_x + j
            y = unit.y0 + unit.mv_y + i
            if unit.marked and not luma_in_window(cmd, x, y):
                return elements[4 * i + j]
            return window.read(chroma444_location(plane, x, y), f"plane {plane} ({x},{y})")

        cb = [[chroma_sample(CB_PLANE, item.cb if item else None, i, j) for j in range(4)] for i in range(4)]
        cr = [[chroma_sample(CR_PLANE, item.cr if item else None, i, j) for j in range(4)] for i in range(4)]
        return luma, cb, cr

    rx = unit.x0 // 2 + (unit.mv_x >> 1)
    ry = unit.y0 // 2 + (unit.mv_y >> 1)
    fx = unit.mv_x & 1
    fy = unit.mv_y & 1

    def block(plane, elements):
        def g(a, b):
            x = rx - 1 + b
            y = ry - 1 + a
            if unit.marked and not chroma_in_window(cmd, x, y):
                return elements[5 * a + b]
            return window.read(chroma420_location(plane, x, y), f"plane {plane} ({x},{y})")
        return g

    cb = filter_chroma(block(CB_PLANE, item.cb if item else None), fx, fy)
    cr = filter_chroma(block(CR_PLANE, item.cr if item else None), fx, fy)
    return luma, cb, cr


def reconstruct(prediction, residual, chroma_420):
    luma, cb, cr = prediction
    out_luma = [[clip8(luma[i][j] + residual[4 * i + j]) for j in range(4)] for i in range(4)]
    if chroma_420:
        out_cb = [[clip8(cb[i][j] + residual[16 + 2 * i + j]) for j in range(2)] for i in range(2)]
        out_cr = [[clip8(cr[i][j] + residual[20 + 2 * i + j]) for j in range(2)] for i in range(2)]
    else:
        out_cb = [[clip8(cb[i][j] + residual[16 + 4 * i + j]) for j in range(4)] for i in range(4)]
        out_cr = [[clip8(cr[i][j] + residual[32 + 4 * i + j]) for j in range(4)] for i in range(4)]
    return out_luma, out_cb, out_cr


def sample_data(luma, cb, cr):
    values = [v for row in luma for v in row] + [v for row in cb for v in row] + [v for row in cr for v in row]
    values += [0] * (48 - len(values))
    return pack_elements(values, 8)


# Pipe

class PipeModel:
    """One pipe: window mirror and the per-CU reconstruction in pair order."""

    def __init__(self, pic_width, pic_height):
        self.pic_width = pic_width
        self.pic_height = pic_height
        self.window = Window()

    def run_command(self, cmd, residuals, items):
        """Rebuild one CU. residuals has one beat per unit, items one per unit that takes an item."""
        units = command_units(cmd)
        assert len(residuals) == len(units)
        assert len(items) == sum(u.takes_item for u in units)
        for unit in units:
            assert unit.x0 + 4 <= self.pic_width and unit.y0 + 4 <= self.pic_height, "CU outside the picture"
        item_iter = iter(items)
        unit_items = [next(item_iter) if u.takes_item else None for u in units]

        results = []
        for first in range(0, len(units), 2):
            pair = units[first:first + 2]
            assert pair[0].unit_y == pair[1].unit_y and pair[0].unit_x % 2 == 0
            assert pair[1].unit_x == pair[0].unit_x + 1

            # both units gather before the pair is written back
            predictions = [predict_unit(self.window, cmd, u, unit_items[first + k]) for k, u in enumerate(pair)]

            rebuilt = [reconstruct(p, residuals[first + k], cmd.chroma_420) for k, p in enumerate(predictions)]
            for k, unit in enumerate(pair):
                luma, cb, cr = rebuilt[k]
                record = UnitRecord(unit.unit_x, unit.unit_y, cmd.ctu_x, cmd.ctu_y, cmd.pic, cmd.intra,
                                    cmd.bypass, unit.mv_x, unit.mv_y,
                                    0 if unit_legal(cmd, unit, self.pic_width, self.pic_height) else 1)
                results.append(UnitResult(unit, luma, cb, cr, sample_data(luma, cb, cr),
                                          pack_tag(cmd, unit), record))

            left, right = rebuilt
            luma = [left[0][r] + right[0][r] for r in range(4)]
            rows = 2 if cmd.chroma_420 else 4
            cb = [left[1][r] + right[1][r] for r in range(rows)]
            cr = [left[2][r] + right[2][r] for r in range(rows)]
            self.window.write_pair(cmd.chroma_420, pair[0].x0, pair[0].y0, luma, cb, cr)
        return results


# Filter tracker

@dataclass
class FlagRecord:
    seg: list
    illegal: int
    region_x: int
    region_y: int
    ctu_x: int
    ctu_y: int
    pic: int

    def pack(self):
        word = 0
        for s, bits in enumerate(self.seg):
            word |= put_bits(bits, 5 * s, 5)
        return (word | put_bits(self.illegal, 20, 4) | put_bits(self.region_x, 24, 3)
                | put_bits(self.region_y, 27, 3) | put_bits(self.ctu_x, 30, 7) | put_bits(self.ctu_y, 37, 7)
                | put_bits(self.pic, 44, 2))


def segment_bits(q, p):
    if p is None:
        return 0
    mv_differs = int(not q.intra and not p.intra and (q.mv_x != p.mv_x or q.mv_y != p.mv_y))
    intra = int(q.intra or p.intra)
    return q.bypass | (p.bypass << 1) | (mv_differs << 2) | (intra << 3) | (1 << 4)


def flag_records(records_by_pipe):
    """8x8-region records of every pipe from its unit records, in the pipe's unit order.

    The left neighbour carried along the row and the above-row entry from the line memory are the
    geometric neighbours of the same picture, so they are looked up by position. Picture numbers
    must not repeat within one set of records."""
    table = {}
    for records in records_by_pipe:
        for r in records:
            key = (r.pic, r.global_x, r.global_y)
            assert key not in table, f"unit {key} delivered twice"
            table[key] = r

    def neighbour(pic, gx, gy):
        if gx < 0 or gy < 0:
            return None
        return table[(pic, gx, gy)]

    out = []
    for records in records_by_pipe:
        flags = []
        for index, r in enumerate(records):
            if r.unit_x % 2 == 0 or r.unit_y % 2 == 0:
                continue
            region = records[index - 3:index + 1]
            expected = [(r.unit_x - 1, r.unit_y - 1), (r.unit_x, r.unit_y - 1), (r.unit_x - 1, r.unit_y),
                        (r.unit_x, r.unit_y)]
            assert [(u.unit_x, u.unit_y) for u in region] == expected, "region units not consecutive"
            top_left, top_right, bottom_left, _ = region
            seg = [
                segment_bits(top_left, neighbour(r.pic, top_left.global_x - 1, top_left.global_y)),
                segment_bits(bottom_left, neighbour(r.pic, bottom_left.global_x - 1, bottom_left.global_y)),
                segment_bits(top_left, neighbour(r.pic, top_left.global_x, top_left.global_y - 1)),
                segment_bits(top_right, neighbour(r.pic, top_right.global_x, top_right.global_y - 1)),
            ]
            illegal = sum(u.illegal << k for k, u in enumerate(region))
            flags.append(FlagRecord(seg, illegal, r.unit_x // 2, r.unit_y // 2, r.ctu_x, r.ctu_y, r.pic))
        out.append(flags)
    return out


# Case files

FILE_WIDTHS = {"cmd": 96, "res": 432, "pf": 535, "smp": 410, "flg": 46, "offer": 32}
FILE_ORDER = ("cmd", "res", "pf", "smp", "flg")


def hex_digits(bits):
    return (bits + 3) // 4


def write_hex(path, entries, bits):
    digits = hex_digits(bits)
    with open(path, "w") as handle:
        for value in entries:
            assert 0 <= value < (1 << bits), f"{path}: entry wider than {bits} bits"
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path, count):
    if count == 0:
        assert not path.exists(), f"{path}: a stream without entries has no file"
        return []
    with open(path) as handle:
        values = [int(line, 16) for line in handle.read().split()]
    assert len(values) == count, f"{path}: {len(values)} entries, counts.hex says {count}"
    return values


def write_case(folder, pic_size, streams, lanes=LANES, follows=None):
    """streams[kind][pipe] is a list of integers for kind in FILE_ORDER and "offer". A stream without
    entries has no file, and offer files are written only when some command has an offer control.
    follows names the case whose final window contents this one starts from."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    counts = []
    for kind in FILE_ORDER:
        for pipe in range(4):
            entries = streams[kind][pipe]
            if entries:
                write_hex(folder / f"{kind}_{pipe}.hex", entries, FILE_WIDTHS[kind])
            counts.append(len(entries))
    offers = any(any(entries) for entries in streams["offer"])
    for pipe in range(4):
        assert len(streams["offer"][pipe]) == len(streams["cmd"][pipe])
        if offers and streams["offer"][pipe]:
            write_hex(folder / f"offer_{pipe}.hex", streams["offer"][pipe], FILE_WIDTHS["offer"])
    write_hex(folder / "counts.hex", counts, 32)
    write_hex(folder / "cfg.hex", [pic_size, lanes, int(offers)], 32)
    if follows:
        (folder / "follows.txt").write_text(f"{follows}\n")


def read_case(folder):
    folder = Path(folder)
    counts = read_hex(folder / "counts.hex", 4 * len(FILE_ORDER))
    pic_size, lanes, offers = read_hex(folder / "cfg.hex", 3)
    streams = {}
    for k, kind in enumerate(FILE_ORDER):
        streams[kind] = [read_hex(folder / f"{kind}_{pipe}.hex", counts[4 * k + pipe]) for pipe in range(4)]
    if offers:
        streams["offer"] = [read_hex(folder / f"offer_{pipe}.hex", counts[pipe]) for pipe in range(4)]
    else:
        streams["offer"] = [[0] * counts[pipe] for pipe in range(4)]
    return pic_size, lanes, streams


def pic_size_dimensions(pic_size):
    return 8 * get_bits(pic_size, 0, 11), 8 * get_bits(pic_size, 16, 11)


def run_pipe_stream(pipe, pic_width, pic_height, commands, residuals, items, window=None):
    """Expected samples and unit records of one pipe from its input streams (all as integers). A given
    window is the pipe's content before the first command, and is updated in place."""
    model = PipeModel(pic_width, pic_height)
    if window is not None:
        model.window = window
    beat = 0
    total = sum(len(command_units(Command.unpack(word))) for word in commands)
    assert len(residuals) == min(total, RESIDUAL_ENTRIES), "residual entries must be the beats, up to the period"
    pf_iter = iter(items)
    samples = []
    records = []
    for word in commands:
        cmd = Command.unpack(word)
        assert cmd.ctu_y % 4 == pipe, "command steered to the wrong pipe"
        units = command_units(cmd)
        # the residual entries repeat: beat i of the lane takes entry i mod the entry count
        cu_residuals = [unpack_residual(residuals[(beat + i) % len(residuals)]) for i in range(len(units))]
        beat += len(units)
        cu_items = []
        for _ in range(sum(u.takes_item for u in units)):
            item = Item.unpack(next(pf_iter), cmd.chroma_420)
            assert item.ctu_y == cmd.ctu_y
            cu_items.append(item)
        for result in model.run_command(cmd, cu_residuals, cu_items):
            samples.append(result.sample_beat)
            records.append(result.record)
    assert next(pf_iter, None) is None, "prefetch items left over"
    assert len(residuals) <= beat, "more residual entries than beats"
    return samples, records


def starting_windows(folder):
    """Window contents of the four pipes before a case: empty, or where a case names the one it follows
    (follows.txt), which the testbench plays right before it, that case's final contents."""
    follows = Path(folder) / "follows.txt"
    if not follows.exists():
        return [Window() for _ in range(4)]
    return run_case(Path(folder).parent / follows.read_text().strip())["windows"]


def run_case(folder):
    """Recompute the expected outputs of a case folder from its inputs."""
    pic_size, _, streams = read_case(folder)
    pic_width, pic_height = pic_size_dimensions(pic_size)
    windows = starting_windows(folder)
    samples = []
    records = []
    for pipe in range(4):
        s, r = run_pipe_stream(pipe, pic_width, pic_height, streams["cmd"][pipe], streams["res"][pipe],
                               streams["pf"][pipe], windows[pipe])
        samples.append(s)
        records.append(r)
    flags = flag_records(records)
    return {"smp": samples, "unit": [[r.pack() for r in rs] for rs in records],
            "flg": [[f.pack() for f in fs] for fs in flags], "windows": windows}


def check_case(folder):
    """Compare a case folder's expected files with a fresh model run; return the number of entries checked."""
    _, _, streams = read_case(folder)
    expected = run_case(folder)
    checked = 0
    for kind in ("smp", "flg"):
        for pipe in range(4):
            assert streams[kind][pipe] == expected[kind][pipe], f"{folder}: {kind}_{pipe} differs from the model"
            checked += len(expected[kind][pipe])
    return checked


if __name__ == "__main__":
    import sys
    for name in sys.argv[1:]:
        print(f"{name}: {check_case(name)} expected entries match")
