#!/usr/bin/env python3
"""Writes the host programs and video files of the cmc_top testbench."""

import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from model import corr_model, solver_model, stats_model  # noqa: E402

OUTPUT = os.path.join(HERE, "top")
KNOTS = corr_model.KNOTS
LAST_KNOT = KNOTS - 1
PATCHES = 48

# Partition registers
CTRL = 0x000
COMMIT = 0x001
STATUS = 0x002
ID = 0x003
STATS_X0 = 0x008
STATS_Y0 = 0x009
STATS_PITCH_X = 0x00A
STATS_PITCH_Y = 0x00B
STATS_SIZE = 0x00C
STATS_GRID = 0x00D
LUT_INDEX = 0x010
LUT_R = 0x011
LUT_G = 0x012
LUT_B = 0x013
MATRIX = 0x020
KNOT_X = 0x100
KNOT_Y = 0x120
KNOT_SLOPE = 0x140
STATS_MEM = 0x800

LUT_EN = 1
INTERLACED = 2
STATS_EN = 4

# Top registers
SOLVER_CTRL = 0x4000
SOLVER_LAMBDA = 0x4001
SOLVER_PIVOT = 0x4002
SOLVER_MIN_NEUTRAL = 0x4003
SOLVER_STATUS = 0x4004
HOST_LOCK = 0x4007

# Host program operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ32 = 0x03
OP_FIELD = 0x10
OP_WAIT_VIDEO = 0x11
OP_WAIT_CYCLES = 0x12
OP_WAIT_EOF = 0x13
OP_SOLVE_WAIT = 0x20
OP_LOCK_WAIT = 0x21
OP_RESET_AFTER_EOF = 0x30
OP_CORE_RESET = 0x31
OP_END = 0xFF

# Video records
REC_FIELD = 0x01
REC_PIXELS = 0x02
REC_END = 0xFF

# LUT nodes loaded along each axis. Lanes 1 and 3 load during a solve and take a
# smaller block, so that their ring writes end before the solve does.
LUT_NODES = {0: range(3, 7), 1: range(3, 6), 2: range(3, 7), 3: range(3, 6)}


def pack_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def clamp(value, low=0, high=1023):
    return max(low, min(high, value))


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def readback12(value):
    return signed12(value) & 0xFFFF


class Lane:
    """What the host knows of one partition, kept in step with the program."""

    def __init__(self, index, width, lines, stats, lut_table=None):
        self.index = index
        self.width = width
        self.lines = lines
        self.stats = stats
        self.lut_table = lut_table
        self.lut_nodes = list(LUT_NODES[index])
        self.lut_low = 128 * self.lut_nodes[0]
        self.lut_high = 128 * self.lut_nodes[-1] - 1
        self.records = []
        self.unit = stats_model.StatsUnit(stats_model.StatsSettings(), [None] * 256)
        self.reset_partition()
        self.nodes = [None] * corr_model.LUT_NODES
        self.targets = [0] * PATCHES
        self.equations_valid = False
        self.held_low = 0
        self.unknown = 0

    def reset_partition(self):
        self.ctrl = STATS_EN
        self.landed = corr_model.Coefficients(KNOTS)
        self.landing = []
        self.active = corr_model.Coefficients(KNOTS)
        self.pending = False
        self.opening = None
        self.armed = False
        self.lut_index = 0
        self.lut_r = 0
        self.lut_g = 0
        self.settings = stats_model.StatsSettings()
        self.unit.settings = self.settings
        self.unit.frame_enable = 0
        self.unit.segment = None
        self.unit.stats_ready = 0

    @property
    def memory(self):
        return self.unit.memory

    # Matrix and knot writes reach the shadow copy one edge after their transfer. Every
    # later ring access comes many edges after it, so whatever reads the shadow copy in
    # program order sees them landed. Only a copy on the very next edge misses them.
    @property
    def shadow(self):
        self.land()
        return self.landed

    def land(self):
        for table, channel, index, value in self.landing:
            getattr(self.landed, table)[channel][index] = value
        self.landing = []

    def write_coefficient(self, table, channel, index, value):
        if self.opening is not None and self.opening[1]:
            raise RuntimeError(f"lane {self.index}: {table}[{channel}][{index}] written while the "
                               "field that copies the shadow set may still be ahead")
        self.landing.append((table, channel, index, value))

    def request_commit(self):
        if self.opening is not None and self.opening[0] == 0:
            raise RuntimeError(f"lane {self.index}: COMMIT written while the field 0 armed before "
                               "it may still be ahead")
        self.pending = True

    @property
    def stats_ready(self):
        return self.unit.stats_ready

    @property
    def base(self):
        return self.index << 12

    def patches(self):
        return solver_model.patch_list(self.settings.grid)

    # OP_FIELD opens the field 20 or more cycles after the last access, so the copy finds
    # every earlier write landed. A coefficient or COMMIT write sent before the field is
    # known to have started could meet the copy on any edge, and is refused.
    def start_field(self, field):
        if self.opening is not None:
            if self.armed:
                raise RuntimeError(f"lane {self.index}: field armed before the last one was seen to start")
            return
        copies = field == 0 and self.pending
        if copies:
            self.active = copy.deepcopy(self.shadow)
            self.pending = False
        self.opening = (field, copies)

    def field_started(self):
        self.opening = None
        self.armed = False

    def patch_at(self, x, y):
        column = self.settings.column(x)
        row = self.settings.row(y)
        if column is None or row is None:
            return None
        return 8 * row[0] + column[0]


class Scenario:
    """One run: its lanes, the host program and the state that the program leaves behind."""

    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.random = random.Random(seed)
        self.commands = []
        self.solver_ctrl = 0
        self.lam = 0
        self.pivot = 0x100
        self.min_neutral = 3
        self.lock = 0
        self.frames = 0
        self.solve_estimates = []
        self.guard_bits = 0

    # Host program

    def command(self, op, address=0, a=0, b=0, c=0):
        self.commands.append((op, address & 0xFFFF, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFF))

        # Waits after which the lanes' armed fields have surely started. A lock waits for
        # the frame start only where that start applies a pending commit.
        if op in (OP_WAIT_VIDEO, OP_RESET_AFTER_EOF):
            started = self.lanes
        elif op == OP_WAIT_EOF:
            started = [lane for lane in self.lanes if (c >> lane.index) & 1]
        elif op == OP_LOCK_WAIT:
            started = [lane for lane in self.lanes
                       if (c >> lane.index) & 1 and lane.opening is not None and lane.opening[1]]
        else:
            started = []
        for lane in started:
            lane.field_started()

    def write(self, address, data):
        self.command(OP_WRITE, address, data & 0xFFFF)
        self.apply_write(address, data & 0xFFFF)

    def read(self, address, expect, mask=0xFFFF):
        self.command(OP_READ, address, expect & mask, mask)

    def lane_write(self, lane, register, data):
        self.write(lane.base | register, data)

    def lane_read(self, lane, register, expect, mask=0xFFFF):
        self.read(lane.base | register, expect, mask)

    def read32(self, lane, word, first, second=None):
        second = first if second is None else second
        self.command(OP_READ32, lane.base | (STATS_MEM + 2 * word), first, second)

    def wait_cycles(self, cycles):
        self.command(OP_WAIT_CYCLES, 0, cycles)

    def wait_eof(self, lane, cycles):
        """Waits until the lane's current field has ended, and then the given cycles."""
        self.command(OP_WAIT_EOF, 0, cycles, 0, 1 << lane.index)

    def apply_write(self, address, data):
        if address >= 0x4000:
            if address == SOLVER_CTRL:
                self.solver_ctrl = data & 0xF
            elif address == SOLVER_LAMBDA:
                self.lam = data
            elif address == SOLVER_PIVOT:
                self.pivot = data
            elif address == SOLVER_MIN_NEUTRAL:
                self.min_neutral = data & 0xFF
            elif address == HOST_LOCK:
                self.lock = data & 0xF
            return
        lane = self.lanes[address >> 12]
        register = address & 0xFFF
        s = lane.settings
        if register == CTRL:
            lane.ctrl = data & 7
            s.stats_en = (data >> 2) & 1
            s.interlaced = (data >> 1) & 1
        elif register == COMMIT:
            if data & 1:
                lane.request_commit()
        elif register == STATS_X0:
            s.x0 = data & 0x7FF
        elif register == STATS_Y0:
            s.y0 = data & 0x7FF
        elif register == STATS_PITCH_X:
            s.pitch_x = data & 0x7FF
        elif register == STATS_PITCH_Y:
            s.pitch_y = data & 0x7FF
        elif register == STATS_SIZE:
            s.size = data & 0x77
        elif register == STATS_GRID:
            s.grid = data & 0xFF
        elif register == LUT_INDEX:
            lane.lut_index = data & 0x3FF
        elif register == LUT_R:
            lane.lut_r = data
        elif register == LUT_G:
            lane.lut_g = data
        elif register == LUT_B:
            if lane.lut_index < corr_model.LUT_NODES:
                lane.nodes[lane.lut_index] = (lane.lut_r, lane.lut_g, data)
            lane.lut_index = (lane.lut_index + 1) & 0x3FF
        elif MATRIX <= register < MATRIX + 9:
            row, column = divmod(register - MATRIX, 3)
            lane.write_coefficient("matrix", row, column, signed12(data))
        elif register >= STATS_MEM:
            word, half = divmod(register - STATS_MEM, 2)
            if half:
                lane.memory[word] = (data << 16) | lane.held_low
            else:
                lane.held_low = data
        else:
            for base, table, convert in ((KNOT_X, "knot_x", lambda v: v & 0x3FF),
                                         (KNOT_Y, "knot_y", lambda v: v & 0x3FF),
                                         (KNOT_SLOPE, "knot_slope", signed12)):
                channel, knot = divmod(register - base, 0x80)
                if 0 <= channel < 3 and knot < KNOTS and base <= register:
                    lane.write_coefficient(table, channel, knot, convert(data))

    # Host accesses

    def write_target(self, lane, patch, target):
        lane.targets[patch] = target
        word = solver_model.TARGET_WORD + patch
        self.lane_write(lane, STATS_MEM + 2 * word, target & 0xFFFF)
        self.lane_write(lane, STATS_MEM + 2 * word + 1, target >> 16)

    def setup_stats(self, lane, x0, y0, pitch_x, pitch_y, size, grid, ctrl):
        for register, value in ((STATS_X0, x0), (STATS_Y0, y0), (STATS_PITCH_X, pitch_x),
                                (STATS_PITCH_Y, pitch_y), (STATS_SIZE, size),
                                (STATS_GRID, grid), (CTRL, ctrl)):
            self.lane_write(lane, register, value)
        for register, value in ((STATS_X0, x0), (STATS_PITCH_Y, pitch_y), (STATS_GRID, grid),
                                (CTRL, ctrl)):
            self.lane_read(lane, register, value)

    def load_lut(self, lane, cells, table, rewrite=False):
        """Loads the nodes of a block of cells, one write run along k per (i, j)."""
        for i in cells:
            for j in cells:
                start = corr_model.node_index(i, j, cells[0])
                red, green = table(i, j, cells[0])[:2]
                self.lane_write(lane, LUT_INDEX, start)
                if red != lane.lut_r:
                    self.lane_write(lane, LUT_R, red)
                if green != lane.lut_g:
                    self.lane_write(lane, LUT_G, green)
                for k in cells:
                    self.lane_write(lane, LUT_B, table(i, j, k)[2])
                if rewrite:
                    return
        self.lane_read(lane, LUT_INDEX, lane.lut_index)
        self.lane_read(lane, LUT_R, lane.lut_r)
        self.lane_read(lane, LUT_G, lane.lut_g)

    def read_shadow(self, lane, knots=None):
        for c in range(3):
            for k in range(3):
                self.lane_read(lane, MATRIX + 3 * c + k, readback12(lane.shadow.matrix[c][k]))
        for c in range(3):
            for k in (range(KNOTS) if knots is None else knots):
                self.lane_read(lane, KNOT_Y + 0x80 * c + k, lane.shadow.knot_y[c][k])
                self.lane_read(lane, KNOT_SLOPE + 0x80 * c + k,
                               readback12(lane.shadow.knot_slope[c][k]))

    def read_equations(self, lane):
        for entry in range(solver_model.EQUATIONS):
            value = lane.memory[solver_model.EQUATION_WORD + entry]
            self.read32(lane, solver_model.EQUATION_WORD + entry, value)

    # Video

    def field(self, pixels, field=0, lanes=None, ends_frame=True, lead=None, widths=None):
        """Sends one field on the given lanes. pixels[lane] is a raster of 30-bit words.
        A lead lane starts ahead of the others, so that its stats_done comes first.
        widths[lane] sends that lane's lines shorter than its raster."""
        lanes = self.lanes if lanes is None else lanes
        widths = widths or {}
        mask = 0
        for lane in lanes:
            mask |= 1 << lane.index
            self.send_field(lane, pixels[lane.index], field, widths.get(lane.index, lane.width))
        self.command(OP_FIELD, 0, 0 if lead is None else lead.index + 1, 0, mask | (int(ends_frame) << 4))
        for lane in lanes:
            lane.armed = True
        if ends_frame:
            self.frames += 1

    def send_field(self, lane, raster, field, width):
        lane.start_field(field)
        lut_en = lane.ctrl & LUT_EN
        lane.records.append((REC_FIELD, width, lane.lines, field, 0))

        unit = lane.unit
        run = None
        for y in range(lane.lines):
            for x in range(width):
                data = raster[y][x]
                pixel = corr_model.unpack(data)
                out = corr_model.correct_pixel(pixel, lane.active, lane.nodes, lut_en) \
                    if not lut_en or self.nodes_loaded(lane, pixel) else None
                out_word = corr_model.pack(out) if out is not None else None
                lane.unknown += out is None
                if run and run[1] == data and run[2] == out_word and x > 0:
                    run[0] += 1
                else:
                    if run:
                        lane.records.append((REC_PIXELS,) + tuple(run))
                    run = [1, data, out_word]
                unit.step(0, stats_model.Pixel(valid=1, data=data, sof=int(x == 0 and y == 0),
                                               eol=int(x == width - 1),
                                               eof=int(x == width - 1 and y == lane.lines - 1),
                                               field=field, x=x, y=y))
        lane.records.append((REC_PIXELS,) + tuple(run))

    def nodes_loaded(self, lane, pixel):
        corners, _ = corr_model.tetrahedron(self.corrected(lane, pixel))
        return all(lane.nodes[n] is not None for n in corners)

    def corrected(self, lane, pixel):
        settings = lane.active
        mixed = corr_model.matrix(pixel, settings.matrix)
        return tuple(corr_model.curves(mixed[c], settings.knot_x[c], settings.knot_y[c],
                                       settings.knot_slope[c]) for c in range(3))

    # Solver

    def solve_lane(self, lane, pivot):
        sums = [[lane.memory[3 * p + ch] or 0 for ch in range(3)] for p in range(PATCHES)]
        stored = [lane.memory[solver_model.EQUATION_WORD + e] or 0
                  for e in range(solver_model.EQUATIONS)]
        return solver_model.solve(sums, lane.targets, lane.ctrl, lane.settings.size,
                                  lane.settings.grid, KNOTS, lane.shadow.knot_x, stored,
                                  int(lane.equations_valid), self.lam, pivot, self.min_neutral)

    def lowest_failing_pivot(self, lane):
        """The smallest SOLVER_PIVOT at which the lane's next solve fails a pivot."""
        low, high = 0, 0x10000
        while low < high:
            middle = (low + high) // 2
            if self.solve_lane(lane, middle).ok:
                low = middle + 1
            else:
                high = middle
        return low

    def solve_all(self, during=None):
        """Runs the model solver for every enabled lane after a frame. Returns guard bits.
        during() adds host accesses that run with the solver, after it has taken the frame."""
        guard = 0
        solved = 0
        for lane in self.lanes:
            if not (self.solver_ctrl >> lane.index) & 1:
                continue
            if not lane.settings.stats_en:
                continue

            # The solver ignores the frame while the host holds or asks for the lock, or
            # while either side's commit waits for the next frame start
            if (self.lock >> lane.index) & 1 or lane.pending:
                continue
            solved |= 1 << lane.index

            # A solve follows the stats_done of a frame, so that frame has started
            lane.field_started()
            result = self.solve_lane(lane, self.pivot)
            self.solve_estimates.append(result.cycles)
            for entry, value in enumerate(result.equations):
                lane.memory[solver_model.EQUATION_WORD + entry] = value & 0xFFFFFFFF
            lane.equations_valid = True
            if result.ok:
                lane.shadow.matrix = [list(row) for row in result.matrix]
                lane.shadow.knot_y = [list(row) for row in result.knot_y]
                lane.shadow.knot_slope = [list(row) for row in result.knot_slope]
                lane.request_commit()
            else:
                guard |= 1 << lane.index
        self.guard_bits = (self.guard_bits & ~solved) | guard
        if during:
            during()
        if solved:
            self.command(OP_SOLVE_WAIT, 0, self.guard_bits, solved)
        else:
            self.read(SOLVER_STATUS, self.guard_bits, 0xFF)
        return guard

    def core_reset(self, after_eof=None):
        if after_eof is None:
            self.command(OP_CORE_RESET)
        else:
            self.command(OP_RESET_AFTER_EOF, 0, after_eof)
        self.solver_ctrl = 0
        self.lam = 0
        self.pivot = 0x100
        self.min_neutral = 3
        self.lock = 0
        self.guard_bits = 0
        for lane in self.lanes:
            lane.reset_partition()
            lane.equations_valid = False
            for entry in range(solver_model.EQUATIONS):
                lane.memory[solver_model.EQUATION_WORD + entry] = None

    # Output files

    def save(self):
        os.makedirs(OUTPUT, exist_ok=True)
        script = os.path.basename(__file__)
        with open(os.path.join(OUTPUT, self.name + ".cmd"), "w") as stream:
            stream.write(f"// Generated by tests/cases/{script}, do not edit\n")
            for op, address, a, b, c in self.commands + [(OP_END, 0, 0, 0, 0)]:
                stream.write(f"{op:02x}{address:04x}{a:08x}{b:08x}{c:02x}\n")

        words = []
        starts = []
        for lane in self.lanes:
            starts.append(len(words) + len(self.lanes))
            for record in lane.records + [(REC_END, 0, 0, 0, 0)]:
                words.append(video_word(*record))
        with open(os.path.join(OUTPUT, self.name + ".vid"), "w") as stream:
            stream.write(f"// Generated by tests/cases/{script}, do not edit\n")
            for start in starts:
                stream.write(f"{start:024x}\n")
            for word in words:
                stream.write(f"{word:024x}\n")


def video_word(kind, a=0, b=0, c=0, d=0):
    # Field: a width, b lines, c field flag. Pixels: a count, b input, c output or None.
    if kind == REC_FIELD:
        return (kind << 88) | (a << 72) | (b << 56) | c
    if kind == REC_PIXELS:
        known = c is not None
        return (kind << 88) | (a << 72) | (b << 32) | (int(known) << 31) | (c or 0)
    return kind << 88


# Charts and cameras


class Camera:
    """Colour response of one camera: a 3x3 mix, an offset and a little noise."""

    def __init__(self, mix, offset, noise, rng):
        self.mix = mix
        self.offset = offset
        self.noise = noise
        self.rng = rng

    def see(self, target):
        seen = []
        for c in range(3):
            value = sum(self.mix[c][k] * target[k] for k in range(3)) + self.offset[c]
            value += self.rng.randint(-self.noise, self.noise)
            seen.append(clamp(round(value)))
        return tuple(seen)


def make_chart(rng, patches, low, high, neutral=True):
    """Targets with the neutral bit: a grey ramp and colours near the corners of the range.

    Colours near the corners keep the normal matrix well conditioned even on a narrow range.
    """
    every = 3 if len(patches) >= 9 else 2
    greys = [p for index, p in enumerate(patches) if index % every == 0]
    corners = [(1, 0, 0), (0, 1, 0), (0, 0, 1), (1, 1, 0), (0, 1, 1), (1, 0, 1)]
    targets = {}
    colours = 0
    for patch in patches:
        if patch in greys:
            level = low + (high - low) * greys.index(patch) // max(1, len(greys) - 1)
            colour = (level, level, level)
        else:
            corner = corners[colours % len(corners)]
            colours += 1
            colour = tuple(clamp((high if bit else low) + rng.randint(-30, 30), low, high)
                           for bit in corner)
        targets[patch] = (int(neutral and patch in greys) << 31) | pack_pixel(*colour)
    return targets


def chart_raster(lane, seen, background):
    raster = []
    for y in range(lane.lines):
        row = []
        for x in range(lane.width):
            patch = lane.patch_at(x, y)
            row.append(pack_pixel(*seen[patch]) if patch in seen else background(x, y))
        raster.append(row)
    return raster


def in_steps(draw):
    """Repeats each background value over four pixels to keep the files small."""
    cache = {}

    def step(x, y):
        key = (x // 4, y)
        if key not in cache:
            cache[key] = draw(x, y)
        return cache[key]
    return step


def full_background(rng):
    return in_steps(lambda x, y: pack_pixel(*(rng.randrange(1024) for _ in range(3))))


def lut_background(scenario, lane, rng):
    """Background pixels whose corrected value stays inside the loaded LUT block."""
    def draw(x, y):
        for _ in range(2000):
            pixel = tuple(rng.randint(300, 860) for _ in range(3))
            if all(lane.lut_low <= v <= lane.lut_high for v in scenario.corrected(lane, pixel)):
                return pack_pixel(*pixel)
        raise RuntimeError(f"lane {lane.index}: no background pixel fits the LUT block")
    return in_steps(draw)


def lut_table(seed):
    """Node values near the identity, with R and G set per (i, j) so that runs along k
    need LUT_B writes only. Two nodes sit at the top of the range to reach the clamp."""
    rng = random.Random(seed)
    cache = {}

    def table(i, j, k):
        if (i, j, k) not in cache:
            pair = random.Random(seed * 100 + 9 * i + j)
            red = i * 4096 + pair.randint(-1500, 1500)
            green = j * 4096 + pair.randint(-1500, 1500)
            blue = k * 4096 + rng.randint(-1800, 1800)
            if (i, j) == (5, 6):
                red = 0xFFF0
            if (i, j, k) == (6, 6, 6):
                blue = 0xFFFF
            cache[(i, j, k)] = tuple(clamp(v, 0, 0xFFFF) for v in (red, green, blue))
        return cache[(i, j, k)]
    return table


CAMERAS = [
    ([[0.92, 0.07, 0.02], [0.05, 0.97, -0.03], [0.02, 0.10, 0.85]], (12, -6, 20)),
    ([[1.10, -0.12, 0.04], [-0.05, 1.04, 0.06], [0.03, -0.08, 1.15]], (-20, 8, -15)),
    ([[0.88, 0.10, 0.00], [0.06, 0.90, 0.05], [-0.02, 0.04, 0.95]], (30, 25, 10)),
    ([[1.05, 0.00, -0.07], [0.02, 0.95, 0.00], [0.08, -0.04, 0.90]], (-8, 14, 30)),
]

# Uneven knot positions that the host writes
KNOT_POSITIONS = [0, 90, 200, 330, 470, 600, 740, 880, 1010]
if len(KNOT_POSITIONS) != KNOTS:
    raise ValueError(f"{len(KNOT_POSITIONS)} knot positions for {KNOTS} knots")

# Lane geometry: width, lines a field, statistics registers (x0, y0, pitch x, pitch y, size, grid)
WORKLOAD_GEOMETRY = [
    (64, 8, (0, 1, 8, 1, 0x03, 0x68)),
    (64, 8, (4, 2, 16, 2, 0x03, 0x34)),
    (64, 8, (2, 1, 10, 3, 0x13, 0x26)),
    (128, 8, (0, 1, 0, 1, 0x07, 0x61)),
]

SMALL_GEOMETRY = [
    (64, 6, (0, 1, 24, 2, 0x03, 0x23)),
    (64, 6, (8, 0, 16, 2, 0x13, 0x32)),
    (64, 6, (4, 2, 14, 1, 0x03, 0x24)),
    (128, 6, (0, 1, 64, 2, 0x06, 0x32)),
]


def build_lanes(geometry, lut_lanes=()):
    return [Lane(index, width, lines, stats, lut_table(17 + index) if index in lut_lanes else None)
            for index, (width, lines, stats) in enumerate(geometry)]


def setup_registers(scenario, interlaced=0):
    for lane in scenario.lanes:
        x0, y0, pitch_x, pitch_y, size, grid = lane.stats
        ctrl = STATS_EN | (INTERLACED if interlaced else 0)
        scenario.setup_stats(lane, x0, y0, pitch_x, pitch_y, size, grid, ctrl)


def setup(scenario, interlaced=0, knot_x_lane=None, noise=2, cameras_used=None):
    """Reset values, registers, targets and cameras of every lane."""
    rng = scenario.random
    for lane in scenario.lanes:
        scenario.lane_read(lane, ID, 0xC300 + KNOTS)
        scenario.lane_read(lane, CTRL, STATS_EN)
    scenario.read(SOLVER_CTRL, 0)
    scenario.read(SOLVER_PIVOT, 0x100)
    scenario.read(SOLVER_MIN_NEUTRAL, 3)
    scenario.read(SOLVER_STATUS, 0)
    setup_registers(scenario, interlaced)

    cameras = []
    charts = []
    for lane in scenario.lanes:
        mix, offset = (cameras_used or CAMERAS)[lane.index]
        cameras.append(Camera(mix, offset, noise, rng))
        low, high = (lane.lut_low + 36, lane.lut_high - 47) if lane.lut_table else (40, 980)
        chart = make_chart(rng, lane.patches(), low, high)
        for patch, target in chart.items():
            scenario.write_target(lane, patch, target)
        first = lane.patches()[0]
        scenario.read32(lane, solver_model.TARGET_WORD + first, chart[first])
        charts.append(chart)

    if knot_x_lane is not None:
        lane = scenario.lanes[knot_x_lane]
        for c in range(3):
            for k, position in enumerate(KNOT_POSITIONS):
                scenario.lane_write(lane, KNOT_X + 0x80 * c + k, clamp(position + 6 * c - 6) if k else 0)
        scenario.lane_read(lane, KNOT_X + 0x80 * 2 + LAST_KNOT, lane.shadow.knot_x[2][LAST_KNOT])
    return cameras, charts


def frame_rasters(scenario, cameras, charts, field=0, flat=None):
    rng = scenario.random
    rasters = {}
    for lane in scenario.lanes:
        lane.start_field(field)
        seen = {patch: cameras[lane.index].see(corr_model.unpack(target & 0x3FFFFFFF))
                for patch, target in charts[lane.index].items()}
        if flat and lane.index in flat:
            seen = {patch: flat[lane.index] for patch in seen}
        background = lut_background(scenario, lane, rng) if lane.ctrl & LUT_EN else full_background(rng)
        rasters[lane.index] = chart_raster(lane, seen, background)
    return rasters


def check_status(scenario):
    for lane in scenario.lanes:
        scenario.lane_read(lane, COMMIT, int(lane.pending), 1)
        scenario.lane_read(lane, STATUS, int(lane.pending) | (lane.stats_ready << 1), 0x7)


def check_short_status(scenario, short=()):
    """STATUS bit 3 (SHORT_SEGMENT) of every lane, set on the lanes named in short."""
    for lane in scenario.lanes:
        expect = int(lane.index in short)
        if lane.unit.stats_short != expect:
            raise RuntimeError(f"lane {lane.index}: the statistics model gives SHORT_SEGMENT "
                               f"{lane.unit.stats_short}, the case expects {expect}")
        scenario.lane_read(lane, STATUS, expect << 3, 0x8)


def kept_sums(settings, fields):
    """Patch sums of one frame from the grid rule of the interface: every segment of
    8 pixels or more counts, and shorter ones are dropped. fields holds the frame's
    fields as (raster, line width) pairs."""
    width_log2 = max(settings.size & 7, 3)
    height_log2 = (settings.size >> 4) & 7
    pitch_x = max(settings.pitch_x, 1 << width_log2)
    pitch_y = max(settings.pitch_y, 1 << height_log2)
    columns = min(max(settings.grid & 15, 1), 8)
    rows = min(max(settings.grid >> 4, 1), 6)
    sums = {}
    for raster, width in fields:
        for row in range(rows):
            first_line = settings.y0 + row * pitch_y
            for y in range(first_line, min(first_line + (1 << height_log2), len(raster))):
                for column in range(columns):
                    first = settings.x0 + column * pitch_x
                    segment = raster[y][first:min(first + (1 << width_log2), width)]
                    if len(segment) < stats_model.MIN_SEGMENT:
                        continue
                    total = sums.setdefault(8 * row + column, [0, 0, 0])
                    for data in segment:
                        for channel, value in enumerate(corr_model.unpack(data)):
                            total[channel] += value
    return sums


def check_kept_sums(scenario, lane, fields, before, patches):
    """Compares the model's sums of the lane with kept_sums, and reads the given patches.
    A patch that keeps no segment in the frame holds its words from before it."""
    expected = kept_sums(lane.settings, fields)
    for patch in lane.patches():
        for channel in range(3):
            word = 3 * patch + channel
            value = expected[patch][channel] if patch in expected else before[word]
            if lane.memory[word] != value:
                raise RuntimeError(f"lane {lane.index}: the statistics model gives word {word} "
                                   f"{lane.memory[word]}, the grid rule {value}")
            if patch in patches:
                scenario.read32(lane, word, value)


def readback_stats(scenario, lane, previous, patches=2):
    """Reads a frame's sums while the next frame runs: either frame's value is right.

    The brightest patches go first, so that high halves are read where a lane has them.
    Patches of more than one line pass through partial sums, so those lanes are skipped.
    """
    if lane.settings.height_log2 or lane.settings.interlaced:
        return
    brightest = sorted(lane.patches(), key=lambda p: -max(previous[3 * p + ch] or 0 for ch in range(3)))
    for patch in brightest[:patches]:
        for ch in range(3):
            word = 3 * patch + ch
            scenario.read32(lane, word, previous[word], lane.memory[word])


def targets_during_solve(scenario, count=3):
    """Target words read and written again while the solver uses the same partition ports,
    so the arbitration must keep each low and high pair together."""
    for lane in scenario.lanes:
        patches = lane.patches()
        for patch in patches[-count:]:
            scenario.read32(lane, solver_model.TARGET_WORD + patch, lane.targets[patch])
        scenario.write_target(lane, patches[0], lane.targets[patches[0]])


def random_curves(scenario, lane, rng):
    """Host-written matrix and curves with knees, negative slopes and clamps."""
    matrix = [[0x2C0, 0xF40, 0x020], [0xFA0, 0x260, 0x000], [0x040, 0xE80, 0x3A0]]
    for c in range(3):
        for k in range(3):
            scenario.lane_write(lane, MATRIX + 3 * c + k, matrix[c][k])
    for c in range(3):
        level = 0
        for k in range(KNOTS):
            level = clamp(level + rng.randint(-40, 110))
            slope = rng.choice((0x100, 0x180, 0x0C0, 0x300, 0xF80, 0x7FF, 0x800, rng.randrange(0x1000)))
            scenario.lane_write(lane, KNOT_Y + 0x80 * c + k, level)
            scenario.lane_write(lane, KNOT_SLOPE + 0x80 * c + k, slope)
    scenario.read_shadow(lane, (0, 5, LAST_KNOT))


# Runs


def workload():
    scenario = Scenario("workload", build_lanes(WORKLOAD_GEOMETRY, lut_lanes=(0, 1, 2, 3)), seed=101)
    cameras, charts = setup(scenario, knot_x_lane=1)
    scenario.write(SOLVER_LAMBDA, 0x4000)
    scenario.write(SOLVER_CTRL, 0xF)
    scenario.read(SOLVER_LAMBDA, 0x4000)
    scenario.read(SOLVER_CTRL, 0xF)

    frames = 3
    for frame in range(frames):
        previous = [list(lane.memory) for lane in scenario.lanes]
        scenario.field(frame_rasters(scenario, cameras, charts))

        # During video and the solves
        for lane in scenario.lanes:
            if frame:
                readback_stats(scenario, lane, previous[lane.index])
            if lane.index in (0, 2):
                scenario.load_lut(lane, lane.lut_nodes, lane.lut_table, rewrite=frame > 0)
        scenario.command(OP_WAIT_VIDEO)
        targets_during_solve(scenario)

        # Lanes 1 and 3 load during the second solve, where the ring writes meet the
        # solver on the partition ports. The first solve has no time left for them.
        loading = scenario.lanes[1::2] if frame == 1 else []
        for lane in loading:
            scenario.load_lut(lane, lane.lut_nodes, lane.lut_table)
        scenario.solve_all()

        check_status(scenario)
        for lane in scenario.lanes[0::2] if frame == 0 else loading:
            scenario.lane_write(lane, CTRL, lane.ctrl | LUT_EN)
        last = frame == frames - 1
        for lane in scenario.lanes:
            if last:
                scenario.read_shadow(lane, None if lane.index in (0, 3) else (0, 3, LAST_KNOT))
            else:
                scenario.read_shadow(lane, ())
    scenario.read_equations(scenario.lanes[0])
    return scenario


def guard():
    scenario = Scenario("guard", build_lanes(SMALL_GEOMETRY), seed=202)

    # Lane 3 has a dim camera, so its matrix saturates at the top of the coefficient range
    dim = [[0.22, 0.01, 0.0], [0.0, 0.25, 0.02], [0.01, 0.0, 0.21]], (3, 2, 4)
    cameras, charts = setup(scenario, cameras_used=CAMERAS[:3] + [dim])
    scenario.write(SOLVER_CTRL, 0x3)

    def frame(flat=None):
        scenario.field(frame_rasters(scenario, cameras, charts, flat=flat))
        scenario.command(OP_WAIT_VIDEO)
        targets_during_solve(scenario, 1)
        scenario.solve_all()
        check_status(scenario)

    # Shared holding register, write side (S1): the lane ends first, the host's low half of
    # one of its targets goes in before the solve, and the high half only once the solver
    # would have read and rewritten the lane's words. The solver must wait for the pair, so
    # it sees the new target and the word holds the host's value.
    def split_target_frame(lane, flat=None):
        patch = lane.patches()[1]
        old = lane.targets[patch]
        target = (old & 0x80000000) | pack_pixel(*(clamp(v + d, 40, 980) for v, d in
                                                   zip(corr_model.unpack(old & 0x3FFFFFFF), (45, -38, 27))))
        before, before_cameras, before_charts = copy.deepcopy((scenario, cameras, charts))
        scenario.field(frame_rasters(scenario, cameras, charts, flat=flat), lead=lane)
        before.field(frame_rasters(before, before_cameras, before_charts, flat=flat), lead=lane)
        word = solver_model.TARGET_WORD + patch
        scenario.lane_write(lane, STATS_MEM + 2 * word, target & 0xFFFF)
        scenario.wait_eof(lane, 2500)
        scenario.lane_write(lane, STATS_MEM + 2 * word + 1, target >> 16)
        lane.targets[patch] = target
        scenario.command(OP_WAIT_VIDEO)
        targets_during_solve(scenario, 1)
        guard = scenario.solve_all()
        targets_during_solve(before, 1)
        before.solve_all()
        if guard >> lane.index & 1 or before.lanes[lane.index].shadow.matrix == lane.shadow.matrix:
            raise RuntimeError(f"guard: the new target does not change lane {lane.index}'s matrix")
        check_status(scenario)
        scenario.read32(lane, word, target)

    split_target_frame(scenario.lanes[0])
    for lane in scenario.lanes[:2]:
        scenario.read_shadow(lane, (0, LAST_KNOT))

    # Lane 0 sees a capped, flat chart and lane 1 has no neutral patch
    scenario.write(SOLVER_CTRL, 0xF)
    lane = scenario.lanes[1]
    for patch, target in charts[1].items():
        scenario.write_target(lane, patch, target & 0x7FFFFFFF)
    split_target_frame(scenario.lanes[2], flat={0: (64, 64, 64)})
    for lane in scenario.lanes:
        scenario.read_shadow(lane, (0, LAST_KNOT))

    # Every pivot fails against a threshold near the whole trace
    for patch, target in charts[1].items():
        scenario.write_target(scenario.lanes[1], patch, target)
    scenario.write(SOLVER_PIVOT, 0xF000)
    scenario.read(SOLVER_PIVOT, 0xF000)
    frame()

    # More neutral patches asked for than lane 3 has. Lane 2, the only one left to pass,
    # gets a threshold less than 32 above the lowest one that fails it, with bit 5 set,
    # so bit 5 of the threshold decides its outcome.
    scenario.write(SOLVER_MIN_NEUTRAL, 4)
    scenario.read(SOLVER_MIN_NEUTRAL, 4)
    trial, trial_cameras, trial_charts = copy.deepcopy((scenario, cameras, charts))
    trial.field(frame_rasters(trial, trial_cameras, trial_charts))
    lowest = trial.lowest_failing_pivot(trial.lanes[2])
    if lowest == 0:
        raise RuntimeError("guard: lane 2 fails before its pivots are checked")
    pivot = next(value for value in range(lowest, lowest + 32) if value & 0x20)
    scenario.write(SOLVER_PIVOT, pivot)
    scenario.read(SOLVER_PIVOT, pivot)
    frame()
    for lane in scenario.lanes:
        scenario.read_shadow(lane, (0, 4, LAST_KNOT))
    return scenario


def lam():
    scenario = Scenario("lambda", build_lanes(SMALL_GEOMETRY), seed=303)
    cameras, charts = setup(scenario, noise=12)
    rng = scenario.random

    # Random equations in the macro, as after power-up
    for lane in scenario.lanes[:2]:
        for entry in range(solver_model.EQUATIONS):
            word = solver_model.EQUATION_WORD + entry
            value = rng.getrandbits(32)
            scenario.lane_write(lane, STATS_MEM + 2 * word, value & 0xFFFF)
            scenario.lane_write(lane, STATS_MEM + 2 * word + 1, value >> 16)
        scenario.read32(lane, solver_model.EQUATION_WORD + 7, lane.memory[solver_model.EQUATION_WORD + 7])
    scenario.write(SOLVER_LAMBDA, 0xFFFF)
    scenario.write(SOLVER_CTRL, 0x3)

    def frame():
        scenario.field(frame_rasters(scenario, cameras, charts))
        scenario.command(OP_WAIT_VIDEO)
        scenario.solve_all()
        check_status(scenario)

    # Shared holding register, read side (S1): lane 0 ends first, and the host reads a
    # patch sum while the solver reads lane 0's statistics, then every equation word while
    # the solver updates them. Each word must be the old value or the new one, never a mix.
    lane = scenario.lanes[0]
    scenario.field(frame_rasters(scenario, cameras, charts), lead=lane)
    scenario.wait_eof(lane, 20)
    trial = copy.deepcopy(scenario)
    trial.solve_all()
    brightest = max(lane.patches(), key=lambda p: lane.memory[3 * p])
    scenario.read32(lane, 3 * brightest, lane.memory[3 * brightest])
    for entry in range(solver_model.EQUATIONS):
        word = solver_model.EQUATION_WORD + entry
        scenario.read32(lane, word, lane.memory[word], trial.lanes[0].memory[word])
    scenario.command(OP_WAIT_VIDEO)
    scenario.solve_all()
    check_status(scenario)
    scenario.read_equations(lane)

    frame()
    scenario.read_equations(scenario.lanes[1])
    scenario.read_shadow(lane, (0, LAST_KNOT))

    # Core reset while the second input updates its equations
    scenario.field(frame_rasters(scenario, cameras, charts))
    first = max(scenario.solve_estimates[-2:])
    patches = len(scenario.lanes[0].patches())
    scenario.core_reset(after_eof=9 + first + 4 * (4 + 8 * patches) + 40 * patches + 250)
    scenario.read(SOLVER_LAMBDA, 0)
    scenario.read(SOLVER_STATUS, 0)
    for lane in scenario.lanes:
        scenario.lane_read(lane, STATS_GRID, 0x11)
        scenario.lane_read(lane, COMMIT, 0)
        scenario.lane_read(lane, STATUS, 0)
    setup_registers(scenario)
    scenario.write(SOLVER_LAMBDA, 0xFFFF)
    scenario.write(SOLVER_CTRL, 0x3)

    frame()
    scenario.read_equations(scenario.lanes[0])
    for lane in scenario.lanes[:2]:
        scenario.read_shadow(lane, (0, LAST_KNOT))
    return scenario


def host_set(rng):
    """A whole coefficient set of the host: nine matrix values, then knot position, value
    and slope of every knot of the three channels (KNOTS x 3 x 3 writes)."""
    writes = []
    matrix = [[0x230, 0xFD0, 0x010], [0xFE0, 0x1F0, 0x020], [0x008, 0xFC0, 0x238]]
    for c in range(3):
        for k in range(3):
            writes.append((MATRIX + 3 * c + k, matrix[c][k]))
    for c in range(3):
        level = rng.randint(0, 60)
        for k in range(KNOTS):
            position = clamp(KNOT_POSITIONS[k] + rng.randint(-8, 8)) if k else 0
            level = clamp(level + rng.randint(-20, 90))
            slope = rng.choice((0x100, 0x140, 0x0E0, 0x1A0, 0xFC0, rng.randrange(0x1000)))
            writes.append((KNOT_X + 0x80 * c + k, position))
            writes.append((KNOT_Y + 0x80 * c + k, level))
            writes.append((KNOT_SLOPE + 0x80 * c + k, slope))
    return writes


def interlaced():
    scenario = Scenario("interlaced", build_lanes(SMALL_GEOMETRY), seed=404)
    cameras, charts = setup(scenario, interlaced=1)
    rng = scenario.random
    scenario.write(SOLVER_CTRL, 0x3)

    # Lane 3's grid starts off the line start, and its targets are written again after the
    # curves, which no statistics word may alias
    lane = scenario.lanes[3]
    scenario.lane_write(lane, STATS_X0, 8)
    random_curves(scenario, lane, rng)
    for patch in lane.patches():
        scenario.write_target(lane, patch, lane.targets[patch])
    scenario.lane_write(lane, COMMIT, 1)

    # Host lock on lane 1 (S2): taken during the solve of frame 0, granted at the start of
    # frame 1, when the solver's set takes effect. The host's set goes in over frames 1 and
    # 2, whose stats_done the solver must ignore, and takes effect in frame 3. The solver's
    # own set follows in frame 4, of which one field is enough.
    locked = scenario.lanes[1]
    loads = host_set(rng)
    share = (len(loads) + 3) // 4

    def load(part):
        for register, value in loads[part * share:(part + 1) * share]:
            scenario.lane_write(locked, register, value)

    for frame in range(5):
        scenario.field(frame_rasters(scenario, cameras, charts, field=0), field=0, ends_frame=False)
        if frame == 4:
            scenario.command(OP_WAIT_VIDEO)
            break
        if frame == 1:
            scenario.command(OP_LOCK_WAIT, 0, 0, 0, 1 << locked.index)
            scenario.read(HOST_LOCK, 0x11 << locked.index)
        if frame in (1, 2):
            load(2 * frame - 2)
        scenario.command(OP_WAIT_VIDEO)

        # Nothing is solved after the first field
        scenario.wait_cycles(300)
        scenario.read(SOLVER_STATUS, 0, 0xF0)

        # A commit between the fields must wait for the next frame, and so must statistics
        # enabled between them
        if frame == 1:
            scenario.lane_write(scenario.lanes[2], CTRL, STATS_EN | INTERLACED)
            lane = scenario.lanes[3]
            scenario.lane_write(lane, MATRIX + 4, 0x1C0)
            scenario.lane_write(lane, MATRIX + 8, 0x240)
            scenario.lane_write(lane, COMMIT, 1)
            lane = scenario.lanes[0]
            scenario.lane_write(lane, MATRIX + 1, 0x050)
            scenario.lane_write(lane, COMMIT, 1)
            for lane in scenario.lanes[::3]:
                scenario.lane_read(lane, COMMIT, 1)
        scenario.field(frame_rasters(scenario, cameras, charts, field=1), field=1)
        if frame in (1, 2):
            load(2 * frame - 1)
        scenario.command(OP_WAIT_VIDEO)

        # Lock requested while the solver works on lane 1
        def request_lock():
            scenario.write(HOST_LOCK, 1 << locked.index)
            scenario.read(HOST_LOCK, 0x10 << locked.index)
            scenario.read(SOLVER_STATUS, 0x10 << locked.index, 0x10 << locked.index)

        if frame in (1, 2):
            scenario.read(SOLVER_STATUS, 0, 0x10 << locked.index)
        guard = scenario.solve_all(request_lock if frame == 0 else None)
        if guard:
            raise RuntimeError(f"interlaced: frame {frame} fails a guard ({guard:04b})")
        check_status(scenario)

        # The solver's commit still waits, so the lock is not granted yet. The frame's sums
        # of both fields stay until the next frame.
        if frame == 0:
            scenario.read(HOST_LOCK, 0x10 << locked.index)
            for lane in scenario.lanes:
                brightest = max(lane.patches(), key=lambda p: lane.memory[3 * p])
                scenario.read32(lane, 3 * brightest, lane.memory[3 * brightest])
            scenario.lane_write(scenario.lanes[2], CTRL, INTERLACED)
        if frame == 1:
            lane = scenario.lanes[2]
            brightest = max(lane.patches(), key=lambda p: lane.memory[3 * p])
            scenario.read32(lane, 3 * brightest, lane.memory[3 * brightest])
        if frame == 2:
            scenario.lane_write(locked, COMMIT, 1)
            scenario.read(HOST_LOCK, 0x11 << locked.index)
            scenario.write(HOST_LOCK, 0)
            scenario.read(HOST_LOCK, 0)
    for lane in scenario.lanes:
        scenario.read_shadow(lane, (0, LAST_KNOT))

    short_segments(scenario, cameras, charts)
    return scenario


def short_cut(lane):
    """Line width that ends 4 pixels into the lane's last patch column, and that column's patches."""
    settings = lane.settings
    column = settings.columns - 1
    first = settings.x0 + column * settings.step_x
    if min(first + (1 << settings.width_log2), lane.width) - first < stats_model.MIN_SEGMENT:
        raise RuntimeError(f"short segments: lane {lane.index}'s last column is short on whole lines")
    return first + 4, [patch for patch in lane.patches() if patch % 8 == column]


def short_segments(scenario, cameras, charts):
    """Lines cut 4 pixels into a lane's last patch column, so that eol ends a segment under
    8 pixels there. Those segments are dropped and set STATUS bit 3 of that lane alone."""

    def send(lane, field, short, ends_frame=False):
        cut = short_cut(lane)[0] if short else lane.width
        rasters = frame_rasters(scenario, cameras, charts, field=field)
        scenario.field(rasters, field=field, ends_frame=ends_frame, widths={lane.index: cut})
        scenario.command(OP_WAIT_VIDEO)
        return rasters[lane.index], cut

    def end_frame():
        scenario.solve_all()
        check_status(scenario)

    # Lane 0, interlaced and solved
    lane = scenario.lanes[0]
    short_column = short_cut(lane)[1]
    if not lane.settings.interlaced:
        raise RuntimeError("short segments: lane 0 must be interlaced")

    # A frame cut off after a short field 0 keeps the bit, and the next frame start clears it
    send(lane, 0, True)
    check_short_status(scenario, (0,))
    send(lane, 0, False)
    check_short_status(scenario)

    # Field 0 short, field 1 whole. Field 1 must not clear the bit, and the last column
    # sums field 1 alone.
    before = list(lane.memory)
    fields = [send(lane, 0, True)]
    check_short_status(scenario, (0,))
    fields.append(send(lane, 1, False, ends_frame=True))
    end_frame()
    check_short_status(scenario, (0,))
    check_kept_sums(scenario, lane, fields, before, short_column + [0])
    scenario.read_shadow(lane, (0, LAST_KNOT))

    # Both fields short: the last column keeps no segment and holds its words
    before = list(lane.memory)
    fields = [send(lane, 0, True), send(lane, 1, True, ends_frame=True)]
    end_frame()
    check_short_status(scenario, (0,))
    check_kept_sums(scenario, lane, fields, before, short_column)

    # A whole frame clears the bit at its first counted pixel
    send(lane, 0, False)
    check_short_status(scenario)
    send(lane, 1, False, ends_frame=True)
    end_frame()
    check_short_status(scenario)
    scenario.read_shadow(lane, (0, LAST_KNOT))

    # Lane 3 set to progressive while its source sends two fields. Its frame ends with the
    # short field 0, and the pixels of field 1 are the first counted after that stats_done,
    # so they clear the bit with no frame start before them.
    lane = scenario.lanes[3]
    short_column = short_cut(lane)[1]
    scenario.lane_write(lane, CTRL, STATS_EN)
    before = list(lane.memory)
    fields = [send(lane, 0, True)]
    check_short_status(scenario, (3,))
    check_kept_sums(scenario, lane, fields, before, short_column + [0])
    send(lane, 1, False, ends_frame=True)
    check_short_status(scenario)
    end_frame()


def main():
    for build in (workload, guard, lam, interlaced):
        scenario = build()
        scenario.save()
        unknown = sum(lane.unknown for lane in scenario.lanes)
        estimate = max(scenario.solve_estimates) if scenario.solve_estimates else 0
        print(f"{scenario.name}: {len(scenario.commands)} commands, {scenario.frames} frames, "
              f"{unknown} pixels unchecked, solve estimate up to {estimate} cycles an input")


if __name__ == "__main__":
    main()
