# Writes tests/cases: stimulus and expected outputs of every testbench case, from the reference model.

import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ibc_model import (CTU_SIZE, FILE_ORDER, LANES, RESIDUAL_ENTRIES, Command, Item, PipeModel, UnwrittenRead,  # noqa: E402
                       check_case, chroma_in_window, command_units, flag_records, luma_in_window, morton,
                       pack_residual, unit_legal, write_case)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

RESIDUAL_PERIOD = RESIDUAL_ENTRIES

# Offer control of a command (offer_K.hex): wait until the pipe has delivered every earlier unit and
# been quiet for 16 cycles, and a delay in cycles after the previous command's transfer on the pipe.
OFFER_IDLE = 1 << 31

# Prefetch control of a command: its prefetch items are offered only once its pipe has delivered every
# unit of the earlier commands but the last.
OFFER_PREFETCH_LATE = 1 << 29


class Picture:
    """Rebuilt samples of one picture, used to fill prefetch items with the true reference."""

    def __init__(self, pic, width, height, chroma_420):
        self.pic = pic
        self.chroma_420 = chroma_420
        self.luma = np.zeros((height, width), np.int16)
        self.luma_done = np.zeros((height, width), bool)
        chroma_shape = (height // 2, width // 2) if chroma_420 else (height, width)
        self.chroma = [np.zeros(chroma_shape, np.int16) for _ in range(2)]
        self.chroma_done = np.zeros(chroma_shape, bool)

    def luma_at(self, x, y):
        height, width = self.luma.shape
        if 0 <= x < width and 0 <= y < height and self.luma_done[y, x]:
            return int(self.luma[y, x])
        return None

    def chroma_at(self, plane, x, y):
        height, width = self.chroma_done.shape
        if 0 <= x < width and 0 <= y < height and self.chroma_done[y, x]:
            return int(self.chroma[plane][y, x])
        return None

    def store(self, result):
        unit = result.unit
        for i in range(4):
            for j in range(4):
                self.luma[unit.y0 + i, unit.x0 + j] = result.luma[i][j]
                self.luma_done[unit.y0 + i, unit.x0 + j] = True
        if self.chroma_420:
            size, x0, y0 = 2, unit.x0 // 2, unit.y0 // 2
        else:
            size, x0, y0 = 4, unit.x0, unit.y0
        for i in range(size):
            for j in range(size):
                self.chroma[0][y0 + i, x0 + j] = result.cb[i][j]
                self.chroma[1][y0 + i, x0 + j] = result.cr[i][j]
                self.chroma_done[y0 + i, x0 + j] = True


def box_sums(mask):
    height, width = mask.shape
    table = np.zeros((height + 1, width + 1), np.int32)
    table[1:, 1:] = mask.astype(np.int32).cumsum(0).cumsum(1)
    return table


def rect_fits(table, rect_width, rect_height):
    """ok[y, x]: the rectangle with top-left (x, y) lies wholly in the mask."""
    rows = table.shape[0] - rect_height
    cols = table.shape[1] - rect_width
    if rows <= 0 or cols <= 0:
        return np.zeros((0, 0), bool)
    sums = (table[rect_height:, rect_width:] - table[:rows, rect_width:]
            - table[rect_height:, :cols] + table[:rows, :cols])
    return sums == rect_width * rect_height


class Geometry:
    """Decoded-area and window masks of one CU, for drawing vectors by legality class."""

    def __init__(self, builder, cmd):
        cx, cy = cmd.ctu_x, cmd.ctu_y
        sx, sy, z = builder.unit_ctu_x, builder.unit_ctu_y, builder.unit_z
        decoded = ((sy < cy) & (sx - cx <= cy - sy)) | ((sy == cy) & (sx < cx))
        decoded |= (sy == cy) & (sx == cx) & (z < cmd.first_z)
        decoded = np.kron(decoded, np.ones((4, 4), bool))
        ys, xs = np.mgrid[0:builder.height, 0:builder.width]
        window = (xs >= 64 * (cx - 1)) & (xs <= 64 * cx + 63) & (ys >= 64 * cy) & (ys <= 64 * cy + 63)
        self.chroma_420 = cmd.chroma_420
        self.tables = {"legal": box_sums(decoded), "window": box_sums(decoded & window),
                       "outside": box_sums(decoded & ~window)}

    def candidates(self, rect, kind):
        """Vectors by parity class {(odd_x, odd_y): array of (mx, my)} for a PB rectangle."""
        px, py, width, height = rect
        classes = [(0, 0), (1, 0), (0, 1), (1, 1)] if self.chroma_420 else [(0, 0)]
        out = {}
        for odd_x, odd_y in classes:
            rect_width = width + 6 * odd_x
            rect_height = height + 6 * odd_y
            if kind == "partial":
                ok = rect_fits(self.tables["legal"], rect_width, rect_height)
                if ok.size:
                    ok = ok & ~rect_fits(self.tables["window"], rect_width, rect_height)
                    ok = ok & ~rect_fits(self.tables["outside"], rect_width, rect_height)
            else:
                ok = rect_fits(self.tables[kind], rect_width, rect_height)
            ys, xs = np.nonzero(ok)
            mv = np.stack([xs - px + 3 * odd_x, ys - py + 3 * odd_y], axis=1)
            if self.chroma_420:
                mv = mv[((mv[:, 0] & 1) == odd_x) & ((mv[:, 1] & 1) == odd_y)]
            out[(odd_x, odd_y)] = mv
        return out


def flatten(classes):
    arrays = [a for a in classes.values() if len(a)]
    return np.concatenate(arrays) if arrays else np.zeros((0, 2), int)


def contains(array, mv):
    return bool(len(array)) and bool(np.any((array[:, 0] == mv[0]) & (array[:, 1] == mv[1])))


def pb_rects(cmd):
    rects = {}
    for unit in command_units(cmd):
        left, top, right, bottom = rects.get(unit.pb, (unit.x0, unit.y0, unit.x0 + 4, unit.y0 + 4))
        rects[unit.pb] = (min(left, unit.x0), min(top, unit.y0), max(right, unit.x0 + 4), max(bottom, unit.y0 + 4))
    return {pb: (l, t, r - l, b - t) for pb, (l, t, r, b) in sorted(rects.items())}


def set_vector(cmd, pb, mv, marked):
    if pb == 0:
        return replace(cmd, mv0_x=int(mv[0]), mv0_y=int(mv[1]), pf0=int(marked))
    return replace(cmd, mv1_x=int(mv[0]), mv1_y=int(mv[1]), pf1=int(marked))


class CaseBuilder:
    def __init__(self, name, width, height, seed, lanes=LANES, follows=None):
        self.name = name
        self.width = width
        self.height = height
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.pipes = [PipeModel(width, height) for _ in range(4)]
        # A case that follows another starts from that case's final window contents.
        self.follows = follows.name if follows else None
        if follows:
            for pipe, before in zip(self.pipes, follows.pipes):
                pipe.window.restore(before.window.snapshot())
        self.streams = {kind: [[] for _ in range(4)] for kind in FILE_ORDER + ("offer",)}
        self.records = [[] for _ in range(4)]
        self.last_cmd = [None] * 4
        self.unit_table = {}
        self.residual_table = None
        self.residual_used = [0] * 4
        self.next_offer = 0
        self.stats = {"cus": 0, "units": 0, "flagged": 0, "items": 0, "intra_cus": 0, "marked_pbs": 0,
                      "bypass_cus": 0, "fallback_intra": 0}
        gx = np.arange(width // 4)
        gy = np.arange(height // 4)
        self.unit_ctu_x, self.unit_ctu_y = np.meshgrid(gx // 16, gy // 16)
        table = np.array([[morton(u, v) for u in range(16)] for v in range(16)])
        self.unit_z = table[np.ix_(gy % 16, gx % 16)]
        self.picture = None

    @property
    def ctu_cols(self):
        return (self.width + CTU_SIZE - 1) // CTU_SIZE

    @property
    def ctu_rows(self):
        return (self.height + CTU_SIZE - 1) // CTU_SIZE

    def geometry(self, cmd):
        return Geometry(self, cmd)

    def quadtree(self, cx, cy, split, max_size=64):
        """CUs of one CTU in z-order, split[size] being the chance to split a CU of that size."""
        out = []

        def visit(x, y, size):
            gx = 64 * cx + x
            gy = 64 * cy + y
            if gx >= self.width or gy >= self.height:
                return
            inside = gx + size <= self.width and gy + size <= self.height
            if size > 8 and (size > max_size or not inside or self.rng.random() < split.get(size, 0.0)):
                half = size // 2
                for dx, dy in ((0, 0), (half, 0), (0, half), (half, half)):
                    visit(x + dx, y + dy, half)
            else:
                out.append((x // 8, y // 8, size))

        visit(0, 0, 64)
        return out

    # stimulus

    def draw_residual_table(self, mode):
        """Residual beats of each lane repeat with a period of RESIDUAL_PERIOD entries, a prime, so that the
        period never lines up with a CU or a CTU."""
        rng = self.rng
        self.residual_table = []
        for _ in range(4):
            table = []
            for _ in range(RESIDUAL_PERIOD):
                if mode == "zero" or (mode == "mixed" and rng.random() < 0.25):
                    values = [0] * 48
                    # elements 24 to 47 are ignored in 4:2:0, so half of the zero beats carry noise there
                    if mode == "mixed" and rng.random() < 0.5:
                        values[24:] = [rng.randint(-256, 255) for _ in range(24)]
                else:
                    values = [rng.randint(-20, 20) for _ in range(48)]
                    for k in range(48):
                        if rng.random() < 0.02:
                            values[k] = rng.choice((-256, -255, -200, 200, 254, 255))
                    if not any(values[:24]):
                        values[0] = 1
                table.append(values)
            self.residual_table.append(table)

    def residuals(self, cmd, mode):
        if self.residual_table is None:
            self.draw_residual_table(mode)
        pipe = cmd.ctu_y % 4
        first = self.residual_used[pipe]
        table = self.residual_table[pipe]
        return [table[(first + i) % RESIDUAL_PERIOD] for i in range(len(command_units(cmd)))]

    def make_items(self, cmd):
        rng = self.rng
        picture = self.picture
        items = []
        for unit in command_units(cmd):
            if not unit.takes_item:
                continue
            count = 25 if cmd.chroma_420 else 16
            if cmd.intra:
                luma = [rng.randrange(256) for _ in range(16)]
                cb = [rng.randrange(256) for _ in range(count)]
                cr = [rng.randrange(256) for _ in range(count)]
            else:
                luma = []
                for i in range(4):
                    for j in range(4):
                        x = unit.x0 + unit.mv_x + j
                        y = unit.y0 + unit.mv_y + i
                        value = None if luma_in_window(cmd, x, y) else picture.luma_at(x, y)
                        luma.append(rng.randrange(256) if value is None else value)
                cb, cr = [], []
                if cmd.chroma_420:
                    rx = unit.x0 // 2 + (unit.mv_x >> 1)
                    ry = unit.y0 // 2 + (unit.mv_y >> 1)
                    positions = [(rx - 1 + b, ry - 1 + a) for a in range(5) for b in range(5)]
                    inside = chroma_in_window
                else:
                    positions = [(unit.x0 + unit.mv_x + j, unit.y0 + unit.mv_y + i)
                                 for i in range(4) for j in range(4)]
                    inside = luma_in_window
                for plane, elements in ((0, cb), (1, cr)):
                    for x, y in positions:
                        value = None if inside(cmd, x, y) else picture.chroma_at(plane, x, y)
                        elements.append(rng.randrange(256) if value is None else value)
            filler = 0
            if not cmd.chroma_420:
                # bits [327:256] and [527:456] are unused in 4:4:4
                filler = (rng.getrandbits(72) << 256) | (rng.getrandbits(72) << 456)
            items.append(Item(luma, cb, cr, cmd.ctu_y, filler))
        return items

    # coding

    def code_cu(self, policy, base):
        pipe = base.ctu_y % 4
        model = self.pipes[pipe]
        for cmd in policy.commands(self, base):
            state = model.window.snapshot()
            residuals = self.residuals(cmd, policy.residual_mode)
            items = self.make_items(cmd)
            try:
                results = model.run_command(cmd, residuals, items)
            except UnwrittenRead:
                model.window.restore(state)
                continue
            if not policy.accept(self, cmd, results):
                model.window.restore(state)
                continue
            self.commit(cmd, residuals, items, results)
            return
        cmd = replace(base, intra=1, part=0, bypass=int(self.rng.random() < policy.bypass_rate))
        residuals = self.residuals(cmd, policy.residual_mode)
        items = self.make_items(cmd)
        results = model.run_command(cmd, residuals, items)
        self.stats["fallback_intra"] += 1
        self.commit(cmd, residuals, items, results)

    def commit(self, cmd, residuals, items, results):
        pipe = cmd.ctu_y % 4
        self.streams["cmd"][pipe].append(cmd.pack())
        self.streams["offer"][pipe].append(self.next_offer)
        self.next_offer = 0
        for r in residuals:
            if self.residual_used[pipe] < RESIDUAL_PERIOD:
                self.streams["res"][pipe].append(pack_residual(r))
            self.residual_used[pipe] += 1
        self.streams["pf"][pipe].extend(item.pack() for item in items)
        for result in results:
            self.streams["smp"][pipe].append(result.sample_beat)
            self.records[pipe].append(result.record)
            self.unit_table[(cmd.pic, result.record.global_x, result.record.global_y)] = result.record
            self.picture.store(result)
        self.last_cmd[pipe] = cmd
        self.stats["cus"] += 1
        self.stats["units"] += len(results)
        self.stats["flagged"] += sum(r.record.illegal for r in results)
        self.stats["items"] += len(items)
        self.stats["intra_cus"] += cmd.intra
        self.stats["bypass_cus"] += cmd.bypass
        if not cmd.intra:
            self.stats["marked_pbs"] += cmd.pf0 + (cmd.pf1 if len(pb_rects(cmd)) > 1 else 0)

    def add_picture(self, pic, chroma_420, policy, columns=None, rows=None):
        """Codes a picture, or only the first columns of its first rows."""
        self.picture = Picture(pic, self.width, self.height, chroma_420)
        ctus = [(cx, cy) for cy in range(rows or self.ctu_rows) for cx in range(columns or self.ctu_cols)]
        # wavefront order, so every legal reference is rebuilt before it is used
        ctus.sort(key=lambda c: (c[0] + 2 * c[1], c[1]))
        for cx, cy in ctus:
            for cu_x, cu_y, size in policy.layout(self, cx, cy):
                base = Command(pic=pic, ctu_x=cx, ctu_y=cy, cu_x=cu_x, cu_y=cu_y,
                               cu_size=size.bit_length() - 4, chroma_420=chroma_420)
                self.code_cu(policy, base)

    def code(self, cmd, residual_mode="nonzero", offer=0, items=None):
        """Codes one given command, which must not read a window byte that the case has not written."""
        residuals = self.residuals(cmd, residual_mode)
        if items is None:
            items = self.make_items(cmd)
        results = self.pipes[cmd.ctu_y % 4].run_command(cmd, residuals, items)
        self.next_offer = offer
        self.commit(cmd, residuals, items, results)
        return results

    def finish(self):
        folder = CASES / self.name
        flags = flag_records(self.records)
        self.streams["flg"] = [[f.pack() for f in fs] for fs in flags]
        pic_size = (self.width // 8) | ((self.height // 8) << 16)
        if folder.exists():
            for old in [*folder.glob("*.hex"), *folder.glob("follows.txt")]:
                old.unlink()
        write_case(folder, pic_size, self.streams, self.lanes, self.follows)
        checked = check_case(folder)
        size = sum(p.stat().st_size for p in folder.iterdir())
        s = self.stats
        print(f"{self.name:15s} {self.width}x{self.height} CUs {s['cus']:5d} units {s['units']:5d} "
              f"flagged {s['flagged']:4d} items {s['items']:5d} intra CUs {s['intra_cus']:3d} "
              f"marked PBs {s['marked_pbs']:4d} bypass CUs {s['bypass_cus']:3d} "
              f"regions {sum(len(f) for f in flags):4d} bytes {size} (rechecked {checked})")
        return size


class Policy:
    """Random CU choices: CU sizes, intra, bypass, partition, prefetch marking and vector class."""

    residual_mode = "mixed"
    split = {64: 1.0, 32: 0.6, 16: 0.5}
    max_size = 32
    intra_rate = 0.1
    bypass_rate = 0.1
    marked_rate = 0.2
    marked_kinds = (("outside", 0.7), ("partial", 0.3))
    parts = (0,)
    attempts = 4

    def layout(self, builder, cx, cy):
        return builder.quadtree(cx, cy, self.split, self.max_size)

    def part_choices(self, base):
        return self.parts

    def window_filter(self, mv):
        return True

    def pick(self, builder, classes, by_parity=False):
        """A vector drawn uniformly, or first a parity class then a vector in it."""
        if by_parity:
            filled = [k for k in sorted(classes) if len(classes[k])]
            if not filled:
                return None
            array = classes[builder.rng.choice(filled)]
        else:
            array = flatten(classes)
            if not len(array):
                return None
        return tuple(int(v) for v in array[builder.rng.randrange(len(array))])

    def filtered(self, classes):
        out = {}
        for key, array in classes.items():
            keep = [k for k in range(len(array)) if self.window_filter(tuple(array[k]))]
            out[key] = array[keep] if keep else np.zeros((0, 2), int)
        return out

    def marked_vector(self, builder, geometry, rect):
        rng = builder.rng
        kinds = [k for k, _ in self.marked_kinds]
        weights = [w for _, w in self.marked_kinds]
        first = rng.choices(kinds, weights)[0]
        for kind in [first] + [k for k in kinds if k != first]:
            mv = self.pick(builder, geometry.candidates(rect, kind), builder.picture.chroma_420)
            if mv is not None:
                return mv
        return None

    def choose_marked(self, builder, cmd, pb):
        return builder.rng.random() < self.marked_rate

    def pb_vector(self, builder, cmd, geometry, pb, rect):
        marked = self.choose_marked(builder, cmd, pb)
        if marked:
            mv = self.marked_vector(builder, geometry, rect)
            if mv is not None:
                return mv, 1
        classes = self.filtered(geometry.candidates(rect, "window"))
        mv = self.pick(builder, classes, builder.picture.chroma_420)
        if mv is not None:
            return mv, 0
        mv = self.marked_vector(builder, geometry, rect)
        if mv is not None:
            return mv, 1
        return None, 0

    def commands(self, builder, base):
        rng = builder.rng
        for _ in range(self.attempts):
            bypass = int(rng.random() < self.bypass_rate)
            if rng.random() < self.intra_rate:
                yield replace(base, intra=1, bypass=bypass)
                continue
            cmd = replace(base, part=rng.choice(self.part_choices(base)), bypass=bypass)
            geometry = builder.geometry(cmd)
            complete = True
            for pb, rect in pb_rects(cmd).items():
                mv, marked = self.pb_vector(builder, cmd, geometry, pb, rect)
                if mv is None:
                    complete = False
                    break
                cmd = set_vector(cmd, pb, mv, marked)
            if complete:
                yield cmd

    def accept(self, builder, cmd, results):
        # vectors drawn from the legal classes must come out legal in the model as well
        assert not any(r.record.illegal for r in results), f"{builder.name}: legal draw flagged: {cmd}"
        return True


class WorkloadPolicy(Policy):
    residual_mode = "nonzero"
    intra_rate = 0.0
    bypass_rate = 0.0
    marked_kinds = (("outside", 1.0), ("partial", 0.0))

    def __init__(self):
        self.cus = 0
        self.marked = 0

    def choose_marked(self, builder, cmd, pb):
        # a quarter of the CUs, catching up where the first CTUs had no far area to point at
        behind = self.marked < 0.25 * self.cus
        return builder.rng.random() < (0.6 if behind else 0.2)

    def accept(self, builder, cmd, results):
        super().accept(builder, cmd, results)
        self.cus += 1
        self.marked += cmd.pf0
        return True


class LatencyPolicy(Policy):
    split = {64: 1.0, 32: 0.85, 16: 0.75}
    intra_rate = 0.0
    bypass_rate = 0.1
    marked_rate = 0.0
    residual_mode = "mixed"

    def window_filter(self, mv):
        # aligned to 8 so that every pair reads one word a bank
        return mv[0] % 8 == 0

    def pb_vector(self, builder, cmd, geometry, pb, rect):
        classes = self.filtered(geometry.candidates(rect, "window"))
        last = builder.last_cmd[cmd.ctu_y % 4]
        if last is not None and last.ctu_x == cmd.ctu_x and last.ctu_y == cmd.ctu_y and builder.rng.random() < 0.7:
            lx = 64 * last.ctu_x + 8 * last.cu_x
            ly = 64 * last.ctu_y + 8 * last.cu_y
            px, py, width, height = rect
            array = flatten(classes)
            if len(array):
                x = px + array[:, 0]
                y = py + array[:, 1]
                into_last = (x >= lx) & (x + width <= lx + last.size) & (y >= ly) & (y + height <= ly + last.size)
                if np.any(into_last):
                    choice = array[into_last]
                    return tuple(int(v) for v in choice[builder.rng.randrange(len(choice))]), 0
        mv = self.pick(builder, classes)
        return mv, 0


class StraddlePolicy(Policy):
    residual_mode = "nonzero"
    intra_rate = 0.0
    marked_rate = 0.0

    def window_filter(self, mv):
        return mv[0] % 8 != 0

    def pb_vector(self, builder, cmd, geometry, pb, rect):
        return self.pick(builder, self.filtered(geometry.candidates(rect, "window"))), 0


class BusyPipePolicy(Policy):
    residual_mode = "nonzero"
    intra_rate = 0.0
    bypass_rate = 0.0

    def layout(self, builder, cx, cy):
        if cy % 4 == 0:
            return builder.quadtree(cx, cy, {}, 64)
        return builder.quadtree(cx, cy, {64: 1.0, 32: 1.0, 16: 1.0}, 8)

    def part_choices(self, base):
        return (0, 0, 1, 2, 3, 4, 5, 6) if base.ctu_y % 4 == 0 else (0,)

    def choose_marked(self, builder, cmd, pb):
        return builder.rng.random() < (0.3 if cmd.ctu_y % 4 == 0 else 0.1)


class PrefetchAllPolicy(Policy):
    intra_rate = 0.05
    marked_kinds = (("outside", 0.6), ("partial", 0.25), ("window", 0.15))
    parts = (0, 0, 1, 2)

    def pb_vector(self, builder, cmd, geometry, pb, rect):
        mv = self.marked_vector(builder, geometry, rect)
        return mv, 1


class Chroma420Policy(Policy):
    split = {64: 1.0, 32: 0.7, 16: 0.45}
    intra_rate = 0.1
    marked_rate = 0.15
    parts = (1, 2, 2, 3, 4, 5, 5, 6, 6)
    marked_kinds = (("outside", 0.5), ("partial", 0.5))


class MixedPolicy(Policy):
    split = {64: 0.9, 32: 0.6, 16: 0.5}
    max_size = 64
    intra_rate = 0.15
    bypass_rate = 0.3
    marked_rate = 0.15
    parts = (0, 1, 2, 3, 4, 5, 6, 7)
    marked_kinds = (("outside", 0.5), ("partial", 0.3), ("window", 0.2))

    def near(self, builder, reference):
        rng = builder.rng
        if reference is None:
            return None
        roll = rng.random()
        if roll < 0.4:
            return reference
        if roll < 0.8:
            dx, dy = rng.choice(((1, 0), (-1, 0), (0, 1), (0, -1)))
            return reference[0] + dx, reference[1] + dy
        return None

    def pb_vector(self, builder, cmd, geometry, pb, rect):
        # Vectors equal to, or one sample away from, the previous PB or CU, where that is legal. A PB on
        # the top edge of a CTU takes the vector of the unit above it instead, which reaches the tracker
        # through a line memory, so that a wrong bit of a line entry changes the top-edge segments.
        last = builder.last_cmd[cmd.ctu_y % 4]
        above = None
        px, py = rect[0], rect[1]
        if py % CTU_SIZE == 0 and cmd.ctu_y > 0:
            above = builder.unit_table.get((cmd.pic, px // 4, py // 4 - 1))
        if above is not None and not above.intra and builder.rng.random() < 0.8:
            reference = (above.mv_x, above.mv_y)
        elif pb == 1:
            reference = (cmd.mv0_x, cmd.mv0_y)
        elif last is not None and not last.intra:
            reference = (last.mv1_x, last.mv1_y) if len(pb_rects(last)) > 1 else (last.mv0_x, last.mv0_y)
        else:
            reference = None
        if above is not None and reference == (above.mv_x, above.mv_y) and builder.rng.random() < 0.6:
            mv = reference
        else:
            mv = self.near(builder, reference)
        if mv is not None:
            if contains(flatten(geometry.candidates(rect, "window")), mv):
                return mv, int(builder.rng.random() < 0.1)
            if contains(flatten(geometry.candidates(rect, "legal")), mv):
                return mv, 1
        return super().pb_vector(builder, cmd, geometry, pb, rect)


class LapPolicy(Policy):
    """Forces the CUs on the bottom unit row of chosen CTU rows to be intra with bypass, or IBC without,
    so that a line memory entry read from the wrong lap changes the next row's top-edge segments."""

    def __init__(self, bottom):
        self.bottom = bottom

    def commands(self, builder, base):
        kind = None
        if 8 * base.cu_y + base.size == min(CTU_SIZE, builder.height - CTU_SIZE * base.ctu_y):
            kind = self.bottom.get((base.pic, base.ctu_y))
        if kind == "intra":
            yield replace(base, intra=1, bypass=1)
            return
        for cmd in super().commands(builder, base):
            if kind == "ibc" and (cmd.intra or cmd.bypass):
                continue
            yield cmd


def check_bottom_rows(builder, bottom):
    """Every unit on the bottom unit row of the chosen CTU rows came out as the policy forced it."""
    for (pic, row), kind in bottom.items():
        last = min(CTU_SIZE, builder.height - CTU_SIZE * row) // 4 - 1
        units = [r for r in builder.records[row % 4] if r.pic == pic and r.ctu_y == row and r.unit_y == last]
        assert units, f"{builder.name}: no bottom units in picture {pic} row {row}"
        wanted = (1, 1) if kind == "intra" else (0, 0)
        assert all((r.intra, r.bypass) == wanted for r in units), \
            f"{builder.name}: picture {pic} row {row} bottom units are not all {kind}"


def check_top_edges_differ(builder, first, second):
    """Row 1 of the two pictures has different top-edge segments in every region of its top row."""
    flags = flag_records(builder.records)[1]

    def top_edges(pic):
        return [(f.region_x, f.seg[2], f.seg[3]) for f in flags if f.pic == pic and f.ctu_y == 1 and f.region_y == 0]

    pairs = list(zip(top_edges(first), top_edges(second)))
    assert pairs and all(a != b for a, b in pairs), f"{builder.name}: row 1 top edges do not differ"


class NonconformingPolicy(Policy):
    """Vectors that fail the legality rule in each way, mixed with legal ones."""

    split = {64: 1.0, 32: 0.6, 16: 0.5}
    intra_rate = 0.0
    bypass_rate = 0.1
    marked_rate = 0.1
    attempts = 12
    kinds = ("own_cu", "row_start_left", "outside_window", "beyond_wavefront", "right_in_row",
             "outside_picture", "later_in_ctu", "legal")

    def __init__(self):
        self.counts = {k: 0 for k in self.kinds}

    def vector(self, builder, cmd, kind):
        rng = builder.rng
        size = cmd.size
        px = 64 * cmd.ctu_x + 8 * cmd.cu_x
        py = 64 * cmd.ctu_y + 8 * cmd.cu_y
        top_of_row = 64 * cmd.ctu_y
        width, height = builder.width, builder.height
        if kind == "own_cu":
            return rng.randint(-size + 1, size - 1), rng.randint(-size + 1, size - 1)
        if kind == "row_start_left":
            if cmd.ctu_x != 0:
                return None
            return -px - rng.randint(1, 60), rng.randint(top_of_row, top_of_row + 64 - size) - py
        if kind == "outside_window":
            classes = builder.geometry(cmd).candidates((px, py, size, size), rng.choice(("outside", "partial")))
            return self.pick(builder, classes)
        if kind == "beyond_wavefront":
            if cmd.ctu_y == 0 or 64 * (cmd.ctu_x + 2) >= width:
                return None
            x = rng.randint(max(0, 64 * (cmd.ctu_x + 2) - size + 1), width - size)
            y = rng.randint(top_of_row - 64, top_of_row - size)
            return x - px, y - py
        if kind == "right_in_row":
            if 64 * (cmd.ctu_x + 1) >= width:
                return None
            x = rng.randint(64 * (cmd.ctu_x + 1) - size + 1, min(width, 64 * (cmd.ctu_x + 2)) - size)
            y = rng.randint(top_of_row, min(height, top_of_row + 64) - size)
            return x - px, y - py
        if kind == "outside_picture":
            side = rng.choice(("left", "right", "top", "bottom"))
            if side == "left":
                return -px - rng.randint(1, 8), rng.randint(-8, 8)
            if side == "right":
                return width - px - size + rng.randint(1, 8), rng.randint(-8, 8)
            if side == "top":
                return rng.randint(-8, 8), -py - rng.randint(1, 8)
            return rng.randint(-8, 8), height - py - size + rng.randint(1, 8)
        if kind == "later_in_ctu":
            x = rng.randint(64 * cmd.ctu_x, min(width, 64 * cmd.ctu_x + 64) - size)
            y = rng.randint(top_of_row, min(height, top_of_row + 64) - size)
            return x - px, y - py
        return None

    def commands(self, builder, base):
        rng = builder.rng
        for _ in range(self.attempts):
            kind = rng.choice(self.kinds)
            bypass = int(rng.random() < self.bypass_rate)
            if kind == "legal":
                cmd = replace(base, bypass=bypass)
                geometry = builder.geometry(cmd)
                rect = pb_rects(cmd)[0]
                mv, marked = Policy.pb_vector(self, builder, cmd, geometry, 0, rect)
                if mv is not None:
                    self.last_kind = kind
                    yield set_vector(cmd, 0, mv, marked)
                continue
            mv = self.vector(builder, replace(base), kind)
            if mv is None:
                continue
            marked = int(rng.random() < self.marked_rate)
            cmd = replace(base, bypass=bypass, mv0_x=mv[0], mv0_y=mv[1], pf0=marked)
            units = command_units(cmd)
            if all(unit_legal(cmd, u, builder.width, builder.height) for u in units):
                continue
            self.last_kind = kind
            yield cmd

    def accept(self, builder, cmd, results):
        if self.last_kind == "legal":
            super().accept(builder, cmd, results)
        self.counts[self.last_kind] += 1
        return True


# Cases

def workload():
    # ten CTUs wide, so that with rows two CTUs apart all four pipes are busy for four CTU times
    builder = CaseBuilder("workload", 640, 256, 101)
    builder.add_picture(0, 0, WorkloadPolicy())
    return builder


def latency():
    builder = CaseBuilder("latency", 32, 256, 102)
    builder.add_picture(0, 0, LatencyPolicy())
    return builder


def straddle():
    builder = CaseBuilder("straddle", 128, 256, 103)
    builder.add_picture(0, 0, StraddlePolicy())
    return builder


def busy_pipe():
    builder = CaseBuilder("busy_pipe", 192, 256, 104)
    builder.add_picture(0, 0, BusyPipePolicy())
    return builder


def prefetch_all():
    builder = CaseBuilder("prefetch_all", 128, 256, 105)
    builder.add_picture(0, 0, PrefetchAllPolicy())
    return builder


def chroma420():
    builder = CaseBuilder("chroma420", 128, 256, 106)
    builder.add_picture(0, 1, Chroma420Policy())
    return builder


def nonconforming():
    builder = CaseBuilder("nonconforming", 136, 256, 107)
    policy = NonconformingPolicy()
    builder.add_picture(0, 0, policy)
    builder.add_picture(1, 0, policy)
    builder.add_picture(2, 1, policy)
    print("nonconforming CUs by kind: " + ", ".join(f"{k} {v}" for k, v in policy.counts.items()))
    return builder


def format_change():
    # one CTU a picture, so that pipe 0 goes from each picture straight into the next, with the chroma
    # format changing at every picture and every PB marked, so that prefetch gaps hold the pipe there
    builder = CaseBuilder("format_change", 64, 64, 123)
    for pic, chroma_420 in enumerate((0, 1, 0, 1)):
        first = len(builder.streams["cmd"][0])
        builder.add_picture(pic, chroma_420, PrefetchAllPolicy())
        if pic > 0:
            builder.streams["offer"][0][first] |= OFFER_PREFETCH_LATE
    return builder


def picture_change():
    builder = CaseBuilder("picture_change", 64, 256, 108)
    builder.add_picture(0, 0, Policy())
    builder.add_picture(1, 0, Policy())
    return builder


def picture_tall():
    builder = CaseBuilder("picture_tall", 16, 768, 109)
    builder.add_picture(0, 0, Policy())
    builder.add_picture(1, 0, Policy())
    return builder


def mixed():
    builder = CaseBuilder("mixed", 128, 256, 110)
    builder.add_picture(0, 0, MixedPolicy())
    return builder


def reset_a():
    builder = CaseBuilder("reset_a", 32, 256, 111)
    builder.add_picture(0, 0, Policy())
    return builder


def reset_b():
    # the reset value of PIC_SIZE (1920x1080), two CTUs of each of rows 0 to 3
    builder = CaseBuilder("reset_b", 1920, 1080, 112)
    builder.add_picture(1, 0, Policy(), columns=2, rows=4)
    return builder


def lap_first():
    # one CTU row, right after the power-up reset, with a picture number other than 0
    builder = CaseBuilder("lap_first", 64, 64, 113)
    builder.add_picture(3, 0, Policy())
    return builder


def lap_hold():
    # Two pictures one CTU wide and two rows tall. Row 1 of the first picture is held on its sample lane
    # while pipe 0 rebuilds row 0 of the second, whose bottom line differs.
    builder = CaseBuilder("lap_hold", 64, 128, 114)
    bottom = {(1, 0): "intra", (2, 0): "ibc"}
    builder.add_picture(1, 0, LapPolicy(bottom))
    builder.add_picture(2, 0, LapPolicy(bottom))
    check_bottom_rows(builder, bottom)
    check_top_edges_differ(builder, 1, 2)
    return builder


def lap_three():
    # Two pictures one CTU wide and three rows tall. Row 2 is the last row and writes no line, so its
    # bottom line differs from the line that row 0 of the next picture writes.
    builder = CaseBuilder("lap_three", 64, 192, 115)
    bottom = {(0, 0): "ibc", (0, 2): "ibc", (1, 0): "intra"}
    builder.add_picture(0, 0, LapPolicy(bottom))
    builder.add_picture(1, 0, LapPolicy(bottom))
    check_bottom_rows(builder, bottom)
    check_top_edges_differ(builder, 0, 1)
    return builder


def one_row():
    builder = CaseBuilder("one_row", 8, 64, 116)
    for pic in range(3):
        builder.add_picture(pic, 0, Policy())
    return builder


def three_row():
    builder = CaseBuilder("three_row", 8, 192, 117)
    builder.add_picture(0, 0, Policy())
    builder.add_picture(1, 0, Policy())
    return builder


def height_case(name, rows, seed):
    def generate():
        builder = CaseBuilder(name, 16, 64 * rows, seed)
        builder.add_picture(rows % 4, 0, Policy())
        return builder
    generate.__name__ = name
    return generate


def size_1x1():
    # Picture 0 is one intra 8x8 CU. Pictures 1 and 2 are one IBC CU each with vector (0,0), which reads
    # its own CU and is flagged, so it is rebuilt from the previous picture's samples.
    builder = CaseBuilder("size_1x1", 8, 8, 118)
    builder.picture = Picture(0, 8, 8, 0)
    builder.code(Command(pic=0, intra=1))
    for pic in (1, 2):
        builder.picture = Picture(pic, 8, 8, 0)
        results = builder.code(Command(pic=pic, mv0_x=0, mv0_y=0))
        assert all(r.record.illegal for r in results)
    return builder


# Forwarding sweep: in each 16x16 block, P is an intra 8x8 CU offered to an idle pipe, and Q, R and S
# follow it in z-order, each offered a fixed delay after the previous command. Each entry is
# (part, PB0 vector, PB1 vector), and the comment gives the distance in pairs from each of the CU's pairs
# back to the nearest pair that it reads. A pair that reads the pair just before it in its own CU is
# flagged, and still waits for it and takes it by forwarding.
SWEEP_VARIANTS = (
    # one read pass
    ((1, (-8, 4), (-8, 0)),     # Q: 1, 2
     (1, (8, -4), (8, -8)),     # R: 1, 2
     (1, (0, -4), (0, -8))),    # S: 3, 4
    ((0, (-8, 0), (0, 0)),      # Q: 2, 2
     (1, (0, -4), (0, -8)),     # R: 3, 4
     (0, (-8, 0), (0, 0))),     # S: 2, 2
    ((0, (-8, 0), (0, 0)),      # Q: 2, 2
     (0, (0, -4), (0, 0)),      # R: 3, 1 in its own CU
     (0, (0, -4), (0, 0))),     # S: 3, 1 in its own CU
    # two read passes, vectors not aligned to 8
    ((0, (-8, 0), (0, 0)),      # Q: 2, 2
     (1, (4, -4), (4, -8)),     # R: 1, 2
     (1, (-4, -4), (-4, -8))),  # S: 3, 4
    ((0, (-8, 0), (0, 0)),      # Q: 2, 2
     (0, (4, -8), (0, 0)),      # R: 2, 2
     (2, (-8, 0), (-4, -8))),   # S: 2 and 4, each pair reading two CUs
    ((0, (-8, 0), (0, 0)),      # Q: 2, 2
     (1, (4, -4), (4, -8)),     # R: 1, 2
     (0, (-4, -4), (0, 0))),    # S: 3, 1 in its own CU
)

# Offer control: wait until every command of the CTU rows above has been delivered, so that the rows of
# the sweep run one after another and no tracker waits for a line memory in the middle of a block.
OFFER_ROWS = 1 << 30


def forward_sweep():
    # two CTUs in each of four rows, so that every pipe runs every variant at every delay
    builder = CaseBuilder("forward_sweep", 128, 256, 119)
    builder.picture = Picture(0, 128, 256, 0)
    blocks = sorted(((bx, by) for by in range(4) for bx in range(4)), key=lambda b: morton(*b))
    combinations = len(SWEEP_VARIANTS) * 4
    for cy in range(4):
        for cx in range(2):
            for index, (bx, by) in enumerate(blocks):
                number = (16 * cx + index + 5 * cy) % combinations
                variant = SWEEP_VARIANTS[number % len(SWEEP_VARIANTS)]
                delay = number // len(SWEEP_VARIANTS)
                base = Command(ctu_x=cx, ctu_y=cy, cu_x=2 * bx, cu_y=2 * by)
                offer = OFFER_IDLE | (OFFER_ROWS if cx == 0 and index == 0 and cy > 0 else 0)
                builder.code(replace(base, intra=1), offer=offer)
                for (dx, dy), (part, mv0, mv1) in zip(((1, 0), (0, 1), (1, 1)), variant):
                    cmd = replace(base, cu_x=2 * bx + dx, cu_y=2 * by + dy, part=part, mv0_x=mv0[0], mv0_y=mv0[1],
                                  mv1_x=mv1[0], mv1_y=mv1[1])
                    results = builder.code(cmd, offer=delay)
                    own = [r.record.illegal for r in results]
                    # only a pair that reads its own CU may be flagged
                    assert not any(own[:2]) and (not any(own[2:]) or mv0 == (0, -4) or mv0 == (-4, -4)), \
                        f"sweep CU flagged: {cmd}"
    return builder


# Chroma format changes. Chroma that names its position shows, through the other format's bank mapping,
# which picture wrote a word that a flagged reference reads. The offset tells pictures apart, so that a
# word still holding an earlier picture's name cannot pass for the expected one.

def named_chroma(x, y, offset=0):
    cb = (x % 64 + 64 * (y % 4) + offset) % 256
    return cb, 255 - cb


def named_items(builder, cmd, offset=0):
    items = []
    for unit in command_units(cmd):
        luma = [builder.rng.randrange(256) for _ in range(16)]
        filler = 0
        if cmd.chroma_420:
            positions = [(unit.x0 // 2 - 1 + b, unit.y0 // 2 - 1 + a) for a in range(5) for b in range(5)]
        else:
            positions = [(unit.x0 + j, unit.y0 + i) for i in range(4) for j in range(4)]
            filler = (builder.rng.getrandbits(72) << 256) | (builder.rng.getrandbits(72) << 456)
        names = [named_chroma(x, y, offset) for x, y in positions]
        items.append(Item(luma, [cb for cb, _ in names], [cr for _, cr in names], cmd.ctu_y, filler))
    return items


def corner_layout(builder, cx, corner, largest=64):
    """CUs of CTU (cx, 0) in z-order, where only the CUs holding the CTU's first unit (corner "first") or
    its last unit inside the picture ("last") are split, down to 8x8."""
    right = min(builder.width - CTU_SIZE * cx, CTU_SIZE)
    bottom = min(builder.height, CTU_SIZE)
    corner_x, corner_y = (0, 0) if corner == "first" else (right - 4, bottom - 4)
    out = []

    def visit(x, y, size):
        if x >= right or y >= bottom:
            return
        inside = x + size <= right and y + size <= bottom
        holds = x <= corner_x < x + size and y <= corner_y < y + size
        if size > 8 and (size > largest or not inside or holds):
            half = size // 2
            for dx, dy in ((0, 0), (half, 0), (0, half), (half, half)):
                visit(x + dx, y + dy, half)
        else:
            out.append((x // 8, y // 8, size))

    visit(0, 0, CTU_SIZE)
    return out


def code_picture(builder, pic, chroma_420, corner, first=None, named=None, largest=64):
    """Codes a picture of one CTU row on pipe 0 as intra CUs with zero residuals, except its first CU,
    which takes the vector first when one is given. The intra chroma names its position with the offset
    named, or is random. Returns the first CU's results."""
    assert builder.height <= CTU_SIZE
    builder.picture = Picture(pic, builder.width, builder.height, chroma_420)
    results = None
    for cx in range(builder.ctu_cols):
        for cu_x, cu_y, size in corner_layout(builder, cx, corner, largest):
            cmd = Command(pic=pic, ctu_x=cx, cu_x=cu_x, cu_y=cu_y, cu_size=size.bit_length() - 4,
                          chroma_420=chroma_420, intra=1)
            if first is not None and (cx, cu_x, cu_y) == (0, 0, 0):
                results = builder.code(replace(cmd, intra=0, mv0_x=first[0], mv0_y=first[1]), "zero")
            else:
                builder.code(cmd, "zero", items=None if named is None else named_items(builder, cmd, named))
    return results


def format_read_444():
    # Picture 1 is 4:2:0 and ends with 8x8 CUs. The first CU of picture 2, 4:4:4 with vector (120,12), is
    # flagged and reads Cr banks 0 to 3 at address 63, which the last two pairs of picture 1 write with
    # chroma rows 28 to 31. Picture 0 fills the 4:4:4 words beyond the ones that 4:2:0 uses.
    builder = CaseBuilder("format_read_444", 128, 64, 124)
    code_picture(builder, 0, 0, "last", largest=32)
    code_picture(builder, 1, 1, "last", named=0)
    results = code_picture(builder, 2, 0, "first", first=(120, 12))
    assert all(r.record.illegal for r in results)
    # both planes of unit (0,0) take the Cb bytes of the 4:2:0 words
    named = [[60 + j + 64 * i for j in range(4)] for i in range(4)]
    assert results[0].cb == named and results[0].cr == named, "format_read_444: unit (0,0) does not read picture 1"
    return builder


def format_read_420():
    # 4:4:4 pictures 0 and 2 end with pairs at address 63 of the Cb and Cr banks (luma rows 12 to 15), with
    # chroma names that differ from each other and from the random chroma left there before. The
    # first CUs of the 4:2:0 pictures 1 and 3 are flagged and read those words as chroma rows 24 to 27
    # (vector (120,48), Cb banks) and 28 to 31 (vector (120,56), Cr banks). Their luma rows 48 to 63 are
    # outside this picture height, so the case follows format_read_444, whose pictures wrote them.
    builder = CaseBuilder("format_read_420", 128, 16, 125, follows=format_read_444())
    for pic, vector, offset in ((0, (120, 48), 0), (2, (120, 56), 128)):
        code_picture(builder, pic, 0, "last", named=offset)
        results = code_picture(builder, pic + 1, 1, "first", first=vector)
        assert all(r.record.illegal for r in results)
        cb = [[(56 + j + 64 * i + offset) % 256 for j in range(2)] for i in range(2)]
        cr = [[(60 + j + 64 * i + offset) % 256 for j in range(2)] for i in range(2)]
        if vector[1] == 56:
            cb = [[255 - v for v in row] for row in cb]
            cr = [[255 - v for v in row] for row in cr]
        assert results[0].cb == cb and results[0].cr == cr, f"format_read_420: unit (0,0) of picture {pic + 1}"
    return builder


def latency_16():
    # The latency run of a pipe built with 16 lanes, at PIC_SIZE 8 x 1. Each 8x8 CU goes to an idle pipe or
    # right behind the CU that it copies with vector (-8,0), in 4:4:4 and then in 4:2:0. The intra pictures
    # 0 and 2 fill the words that the first CU of the next picture reads with vector (0,0), flagged.
    builder = CaseBuilder("latency_16", 64, 8, 126, lanes=16)
    for pic, chroma_420 in ((0, 0), (2, 1)):
        builder.picture = Picture(pic, 64, 8, chroma_420)
        for cu_x in range(8):
            builder.code(Command(pic=pic, cu_x=cu_x, chroma_420=chroma_420, intra=1), offer=OFFER_IDLE)
        builder.picture = Picture(pic + 1, 64, 8, chroma_420)
        for cu_x in range(8):
            vector = (0, 0) if cu_x == 0 else (-8, 0)
            cmd = Command(pic=pic + 1, cu_x=cu_x, chroma_420=chroma_420, mv0_x=vector[0], mv0_y=vector[1])
            results = builder.code(cmd, offer=OFFER_IDLE if cu_x % 2 == 0 else 0)
            assert all(r.record.illegal == (cu_x == 0) for r in results)
    return builder


GENERATORS = {f.__name__: f for f in (workload, latency, mixed, straddle, busy_pipe, prefetch_all, chroma420,
                                      nonconforming, picture_change, picture_tall, reset_a, reset_b, lap_first,
                                      lap_hold, lap_three, one_row, three_row, height_case("height_5", 5, 120),
                                      height_case("height_2", 2, 121), height_case("height_4", 4, 122),
                                      size_1x1, forward_sweep, format_change, format_read_444,
                                      format_read_420, latency_16)}


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases into tests/cases")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()
    names = args.cases or list(GENERATORS)
    total = 0
    for name in names:
        total += GENERATORS[name]().finish()
    print(f"total bytes {total}")


if __name__ == "__main__":
    main()
