#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench stimulus and expected results
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model import merger, splitter, stream  # noqa: E402

CASE_DIR = os.path.join(HERE, "cases")


def scan_lanes():
    """SCAN_LANES as the top level sets it, so the expected splitter timing matches the RTL."""
    path = os.path.join(os.path.dirname(HERE), "rtl", "edgel_linker.sv")
    with open(path) as source:
        match = re.search(r"parameter\s+int\s+SCAN_LANES\s*=\s*(\d+)", source.read())
    if not match:
        raise RuntimeError("SCAN_LANES not found in %s" % path)
    return int(match.group(1))


LANES = scan_lanes()

# Grade clock. main sets it before the first case is built, and every model
# run and every conversion between rx and core cycles below reads it.
CORE_PERIOD = stream.CORE_PERIOD
CORE_PER_RX = stream.RX_PERIOD / CORE_PERIOD


def use_core_period(period):
    global CORE_PERIOD, CORE_PER_RX
    CORE_PERIOD = period
    CORE_PER_RX = stream.RX_PERIOD / period


def run_model(words, revision="base"):
    return stream.run(words, LANES, revision, CORE_PERIOD)


DARK = 60
LIGHT = 170


# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------

def clamp01(value):
    return 0.0 if value < 0.0 else 1.0 if value > 1.0 else value


class Canvas:
    """Synthetic image painted with antialiased shapes, then mild noise."""

    def __init__(self, W, H, background=LIGHT):
        self.W = W
        self.H = H
        self.level = [[float(background)] * W for _ in range(H)]

    def paint(self, box, distance, value):
        x0, y0, x1, y1 = box
        for y in range(max(0, int(y0)), min(self.H, int(y1) + 1)):
            row = self.level[y]
            for x in range(max(0, int(x0)), min(self.W, int(x1) + 1)):
                cover = clamp01(0.5 - distance(x, y))
                if cover > 0.0:
                    row[x] += (value - row[x]) * cover

    def disc(self, cx, cy, r, value=DARK):
        self.paint((cx - r - 1, cy - r - 1, cx + r + 1, cy + r + 1),
                   lambda x, y: math.hypot(x - cx, y - cy) - r, value)

    def band(self, xa, ya, xb, yb, half, value=DARK):
        """Thick straight segment with round ends."""
        dx = xb - xa
        dy = yb - ya
        length2 = dx * dx + dy * dy

        def distance(x, y):
            t = ((x - xa) * dx + (y - ya) * dy) / length2
            t = 0.0 if t < 0.0 else 1.0 if t > 1.0 else t
            return math.hypot(x - xa - t * dx, y - ya - t * dy) - half

        box = (min(xa, xb) - half - 1, min(ya, yb) - half - 1,
               max(xa, xb) + half + 1, max(ya, yb) + half + 1)
        self.paint(box, distance, value)

    def stroke(self, centre, half, y0, y1, value=DARK):
        """Steep stroke with centre column centre(y) for rows y0..y1-1."""
        for y in range(max(0, y0), min(self.H, y1)):
            c = centre(y)
            self.paint((c - half - 2, y, c + half + 2, y),
                       lambda x, yy, c=c: abs(x - c) - half, value)

    def rect(self, x0, y0, x1, y1, value=DARK):
        self.paint((x0 - 1, y0 - 1, x1 + 1, y1 + 1),
                   lambda x, y: max(x0 - x, x - x1, y0 - y, y - y1), value)

    def pattern(self, x0, y0, x1, y1, function):
        for y in range(max(0, y0), min(self.H, y1)):
            for x in range(max(0, x0), min(self.W, x1)):
                self.level[y][x] = float(function(x, y))

    def pixels(self, seed, noise=2):
        rnd = random.Random(seed)
        out = []
        for row in self.level:
            line = []
            for value in row:
                v = int(round(value)) + rnd.randint(-noise, noise)
                line.append(0 if v < 0 else 255 if v > 255 else v)
            out.append(line)
        return out


def dots(pitch_x, pitch_y, stagger, radius2, low=40, high=210):
    """Dot lattice, for dense edgels and many short chains."""
    def function(x, y):
        row = y // pitch_y
        xx = (x + stagger * row) % pitch_x
        yy = y % pitch_y
        inside = (xx - (pitch_x - 1) / 2) ** 2 + (yy - (pitch_y - 1) / 2) ** 2 < radius2
        return high if inside else low
    return function


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def word(tvalid=1, tuser=0, tlast=0, data=0, core_reset=0, rx_reset=0):
    return ((core_reset << 12) | (rx_reset << 11) | (tvalid << 10) | (tuser << 9)
            | (tlast << 8) | (data & 0xFF))


class Stim:
    def __init__(self):
        self.words = []

    def idle(self, count):
        self.words.extend([0] * count)

    def reset(self, count, core=True, rx=True):
        self.words.extend([word(0, core_reset=int(core), rx_reset=int(rx))] * count)

    def marker(self):
        self.words.append(word(tuser=1, tlast=1))

    def packet(self, body, tlast_at=None):
        """Marker and body bytes, with tlast on byte tlast_at (default the last),
        or on every byte of tlast_at when it is a tuple."""
        self.marker()
        if tlast_at is None:
            tlast_at = len(body) - 1
        if not isinstance(tlast_at, tuple):
            tlast_at = (tlast_at,)
        for i, byte in enumerate(body):
            self.words.append(word(tlast=int(i in tlast_at), data=byte))

    def frame(self, image):
        self.words.extend(frame_words(image))

    def extend(self, words):
        self.words.extend(words)


def settings_body(H, W, low=16, high=48, split=16, merge=16, reserved=0, length=10):
    return [length, H & 0xFF, H >> 8, W & 0xFF, W >> 8, low, high, split, merge, reserved]


def frame_words(image):
    words = []
    W = len(image[0])
    for y, row in enumerate(image):
        for x, value in enumerate(row):
            words.append(word(tuser=int(x == 0 and y == 0), tlast=int(x == W - 1), data=value))
    return words


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def tail_cycles(result, words):
    """rx cycles after the last word for every strip to leave the east port."""
    end = 0.0
    for s in result.strips:
        done = s.close_index * CORE_PER_RX + 120 + s.cycles + 2 * s.vertices
        end = max(end, done)
    return max(400, int(end / CORE_PER_RX) - len(words) + 400)


def finish(name, stim, compare_mode=0, status_mask=0xF, report=None, revision="base",
           measure=True, slower=None):
    result = run_model(stim.words, revision)
    if result.warnings:
        raise RuntimeError("%s: %s" % (name, "; ".join(result.warnings)))

    # A base case writes B9 = 0, so the minimum-length revision must give the
    # same vertices, flags and splitter cycles
    if revision == "base":
        other = run_model(stim.words, "min_length")
        if (other.vertices != result.vertices or other.status != result.status
                or [s.cycles for s in other.strips] != [s.cycles for s in result.strips]):
            raise RuntimeError("%s: the minimum-length revision gives another result" % name)
    beats = sum(1 for w in stim.words if (w >> 10) & 1)
    print("%-13s words %7d  beats %7d  vertices %6d  strips %3d  status %x"
          % (name, len(stim.words), beats, len(result.vertices), len(result.strips),
             result.status_bits()))
    if report is not None:
        report(result)

    vertices = [(int(v[2]) << 32) | merger.vertex_word(v) for v in result.vertices]
    # Strip margins hold at the specified clock, so strips that close after a
    # change to a slower clock are not measured
    measured = [s for s in result.strips
                if measure and s.next_last_pixel is not None and s.vertices > 0
                and (slower is None or s.close_index < slower[0])]
    meta = [len(stim.words), len(vertices), result.status_bits(), len(measured),
            compare_mode, tail_cycles(result, stim.words), status_mask]
    if revision != "base":
        meta.append(stream.REVISIONS.index(revision))
    if slower is not None:
        if revision == "base":
            raise RuntimeError("%s: a clock change needs the revision word" % name)
        meta.extend([slower[0], int(round(slower[1] * 1000))])

    base = os.path.join(CASE_DIR, name)
    write_hex(base + ".stim.hex", stim.words, 4)
    write_hex(base + ".vtx.hex", vertices, 9)
    write_hex(base + ".meta.hex", meta, 8)
    strip_words = []
    for s in measured:
        strip_words.extend([s.last_vertex, s.next_last_pixel])
    write_hex(base + ".strips.hex", strip_words, 8)
    # margin before hand-over latency, from the split alone
    spare = [int((s.next_last_pixel - s.close_index) * CORE_PER_RX) - s.cycles
             for s in measured]
    print("    measured strips %d, tail %d rx cycles, least split-only margin %s cycles"
          % (len(measured), meta[5], min(spare) if spare else "none"))
    return result


def strip_table(result):
    print("    frame strip  edgels chains  budget  cycles  slack  vertices  flags")
    for s in result.strips:
        flags = []
        if s.forced:
            flags.append("forced")
        if s.deadline_fired:
            flags.append("deadline (%d chains waiting)" % s.waiting)
        if s.overflow:
            flags.append("overflow")
        slack = "" if s.deadline_fired or s.forced else str(s.budget - s.cycles)
        print("    %5d %5d  %6d %6d  %6d  %6d  %5s  %8d  %s"
              % (s.frame, s.index, s.n_edgels, s.n_chains, s.budget, s.cycles, slack,
                 s.vertices, " ".join(flags)))


def opening(stim, H, W, **settings):
    """Reset, then the first packet after reset."""
    stim.reset(6)
    stim.idle(16)
    stim.packet(settings_body(H, W, **settings))
    stim.idle(4)


def scene(W, H, seed, discs=3, bands=2, strokes=4):
    """Mixed shapes for ordinary frames."""
    rnd = random.Random(seed)
    canvas = Canvas(W, H)
    for _ in range(discs):
        r = rnd.uniform(5, 14)
        canvas.disc(rnd.uniform(20, W - 20), rnd.uniform(r + 3, H - 4), r)
    for _ in range(bands):
        y0 = rnd.uniform(2, H - 2)
        y1 = rnd.uniform(2, H - 2)
        xa = rnd.uniform(10, W / 2)
        canvas.band(xa, y0, xa + rnd.uniform(40, W / 2 - 10), y1, rnd.uniform(2.5, 4))
    for _ in range(strokes):
        c = rnd.uniform(15, W - 15)
        a = rnd.uniform(0, 3)
        p = rnd.uniform(12, 40)
        canvas.stroke(lambda y, c=c, a=a, p=p: c + a * math.sin(y / p * 2 * math.pi),
                      rnd.uniform(2.5, 4), 0, H)
    return canvas.pixels(seed)


# ----------------------------------------------------------------------------
# 1. Sustained workload
# ----------------------------------------------------------------------------

WORKLOAD_W = 2048
WORKLOAD_H = 40

# Strokes (two edges each), shallow bands and discs per strip
WORKLOAD_PLAN = [
    [(0, 0, 0), (2, 0, 1), (8, 1, 1), (20, 1, 1), (4, 0, 1)],
    [(1, 0, 0), (64, 0, 0), (44, 0, 2), (24, 1, 1), (2, 0, 0)],
    [(0, 0, 0), (30, 1, 1), (70, 0, 0), (6, 0, 1), (0, 0, 0)],
    [(0, 0, 1), (12, 1, 1), (64, 0, 0), (8, 1, 0), (1, 0, 1)],
]


def workload_frame(number, plan):
    """Strokes run in shared column slots, so a stroke active in two
    neighbouring strips continues without an end inside either of them."""
    W = WORKLOAD_W
    H = WORKLOAD_H
    rnd = random.Random(100 + number)
    canvas = Canvas(W, H)
    pitch = 16
    last = len(plan) - 1

    # steep strokes, straight where a strip holds an exact count
    for k in range(max(p[0] for p in plan)):
        active = [n for n, p in enumerate(plan) if k < p[0]]
        straight = any(plan[n] == (64, 0, 0) for n in active)
        c = 8 + pitch * k + pitch / 2
        if straight:
            centre = (lambda y, c=c: c)
        else:
            a = rnd.uniform(0.5, 2.0)
            p = rnd.uniform(10, 30)
            phase = rnd.uniform(0, 6.3)
            centre = (lambda y, c=c, a=a, p=p, phase=phase:
                      c + a * math.sin(2 * math.pi * y / p + phase))
        for n in active:
            if n > 0 and k < plan[n - 1][0]:
                continue
            end = n
            while end + 1 <= last and k < plan[end + 1][0]:
                end += 1
            if n == 0:
                y0 = 0
            elif plan[n - 1][0] == 0 and plan[n] != (64, 0, 0):
                y0 = 8 * n + 3
            else:
                y0 = 8 * n - 4
            if end == last:
                y1 = H
            elif plan[end + 1] == (0, 0, 0):
                y1 = 8 * end + 5
            else:
                y1 = 8 * end + 12
            canvas.stroke(centre, 3.0, y0, y1)

    # shallow bands and discs to the right of the strokes
    for n, (strokes, bands, discs) in enumerate(plan):
        top = 3 if n == 0 else 8 * n
        bottom = min(8 * n + 8, H - 4)
        free = 8 + pitch * max(strokes, plan[n - 1][0] if n else 0,
                               plan[n + 1][0] if n < last else 0) + 24
        for j in range(bands):
            xa = free + 10 + j * 90
            going_left = j % 2 == 0
            ya = top + 2.0 if not going_left else bottom - 3.0
            yb = bottom - 3.0 if not going_left else top + 2.0
            canvas.band(xa, ya, xa + 60, yb, 1.5)
        for j in range(discs):
            cx = W - 40 - j * 60
            canvas.disc(cx, (top + bottom - 1) / 2, rnd.uniform(2.5, 3.2))
    return canvas.pixels(200 + number)


def case_workload():
    stim = Stim()
    opening(stim, WORKLOAD_H, WORKLOAD_W)
    for number, plan in enumerate(WORKLOAD_PLAN):
        stim.frame(workload_frame(number, plan))

    def report(result):
        strip_table(result)
        free = [s.budget - s.cycles for s in result.strips
                if not s.deadline_fired and not s.forced]
        print("    splitter cycles per strip: %s" % " ".join(str(s.cycles) for s in result.strips))
        inner = [s.budget - s.cycles for s in result.strips
                 if not s.deadline_fired and s.budget > 1206]
        print("    smallest budget slack without deadline: %d cycles (%d outside "
              "a frame's last strip)" % (min(free), min(inner)))
        print("    strips with the deadline: %d of %d"
              % (sum(1 for s in result.strips if s.deadline_fired), len(result.strips)))

    finish("workload", stim, report=report)


# ----------------------------------------------------------------------------
# 2. Configuration packets
# ----------------------------------------------------------------------------

def case_config():
    stim = Stim()

    # first packet after reset takes effect
    opening(stim, 24, 256, low=20, high=50, split=12, merge=20)
    stim.frame(scene(256, 24, 1))
    stim.idle(12)

    # refused packets leave the staged settings alone
    stim.packet(settings_body(24, 256, length=9))
    stim.idle(3)
    stim.packet(settings_body(1025, 256))
    stim.idle(3)
    stim.packet(settings_body(1028, 256))
    stim.idle(3)
    stim.packet(settings_body(24, 252))
    stim.idle(3)
    stim.packet(settings_body(16, 512, low=4), tlast_at=5)
    stim.idle(3)
    stim.packet(settings_body(16, 512, low=4)[:7], tlast_at=6)
    stim.idle(3)
    stim.packet(settings_body(16, 512, low=4) + [0x33], tlast_at=10)
    stim.idle(3)

    # a start of frame aborts a packet and starts the frame
    stim.packet(settings_body(16, 512)[:4], tlast_at=99)
    stim.frame(scene(256, 24, 2))
    stim.idle(20)

    # marker in mid-frame ends the frame, the packet still counts
    stim.packet(settings_body(16, 260, low=12, high=40, split=6, merge=8))
    stim.idle(6)
    words = frame_words(scene(260, 16, 3))
    cut = 13 * 260 + 100
    stim.extend(words[:cut])
    stim.packet(settings_body(24, 256, low=16, high=48, split=20, merge=30))
    stim.extend(words[cut:cut + 300])
    stim.idle(10)

    # back-to-back frames around a settings change
    stim.frame(scene(256, 24, 4, discs=4, bands=3))
    stim.packet(settings_body(24, 256, low=30, high=60, split=3, merge=4))
    stim.frame(scene(256, 24, 4, discs=4, bands=3))
    stim.idle(10)

    # the smallest tolerances split chains into runs of a few edgels, whose
    # merge tests often fall within a few units of the decision threshold
    stim.packet(settings_body(24, 256, split=1, merge=0))
    stim.idle(4)
    stim.frame(scene(256, 24, 500, discs=4, bands=3, strokes=6))
    stim.packet(settings_body(24, 256, split=1, merge=1))
    stim.idle(4)
    stim.frame(scene(256, 24, 502, discs=4, bands=3, strokes=6))
    stim.idle(10)
    finish("config", stim, report=strip_table)


# ----------------------------------------------------------------------------
# 2b. Strips at capacity in 256-pixel rows
# ----------------------------------------------------------------------------

def case_capacity():
    W = 256
    H = 32
    stim = Stim()
    opening(stim, H, W)

    # 1,024 edgels, then 250 chains, then a lighter strip
    canvas = Canvas(W, H, background=40)
    canvas.pattern(0, 4, W, 19, dots(3, 4, 0, 0.8))
    canvas.pattern(0, 19, W, 27, dots(4, 3, 1, 1.3))
    stim.frame(canvas.pixels(31, noise=0))

    canvas = Canvas(W, H, background=40)
    canvas.pattern(0, 5, W, 16, dots(4, 3, 1, 1.3))
    canvas.pattern(3, 16, 240, 26, dots(3, 4, 0, 0.8))
    stim.frame(canvas.pixels(32, noise=0))

    # the only refused packet of this case: a valid body that gives its length as 11
    stim.packet(settings_body(H, W, low=40, length=11))
    stim.idle(4)
    stim.frame(scene(W, H, 33))
    finish("capacity", stim, report=strip_table)


# ----------------------------------------------------------------------------
# 3. Frame faults
# ----------------------------------------------------------------------------

def case_frame_faults():
    W = 256
    H = 32
    stim = Stim()
    opening(stim, H, W)
    stim.frame(scene(W, H, 41))

    # the only refused packet of this case: tlast on the ninth and tenth body bytes
    stim.packet(settings_body(H, W, low=4), tlast_at=(8, 9))
    stim.idle(4)

    # early start of frame in strip 2
    words = frame_words(scene(W, H, 42, discs=4, strokes=6))
    stim.extend(words[:23 * W + 120])
    stim.frame(scene(W, H, 43))
    stim.idle(16)

    # short row
    words = frame_words(scene(W, H, 44, discs=4, strokes=6))
    cut = 22 * W + 77
    words[cut] = word(tlast=1, data=words[cut] & 0xFF)
    stim.extend(words)
    stim.idle(16)
    stim.frame(scene(W, H, 45))
    stim.idle(16)

    # long row
    words = frame_words(scene(W, H, 46, discs=4, strokes=6))
    cut = 21 * W + W - 1
    words[cut] = word(tlast=0, data=words[cut] & 0xFF)
    stim.extend(words)
    stim.idle(16)
    stim.frame(scene(W, H, 47))
    finish("frame_faults", stim, report=strip_table)


# ----------------------------------------------------------------------------
# 4. Contours
# ----------------------------------------------------------------------------

def polylines(result):
    lines = []
    current = []
    for v in result.vertices:
        current.append(v)
        if v[2]:
            lines.append(current)
            current = []
    return lines


def case_contours():
    W = 512
    H = 48
    stim = Stim()
    opening(stim, H, W)

    # shallow band going down to the left (two edges)
    canvas = Canvas(W, H)
    canvas.band(560, -2, -60, 50, 4.5)
    stim.frame(canvas.pixels(51))

    # the only refused packet of this case: no tlast on the tenth body byte,
    # so the eleventh byte, which carries it, is discarded while waiting for SOF
    stim.packet(settings_body(H, W, split=4) + [0x00], tlast_at=10)
    stim.idle(4)

    # 45-degree band going left and a top-left corner
    canvas = Canvas(W, H)
    canvas.band(230, -20, 150, 60, 4.0)
    canvas.rect(330, 20, W + 10, H + 10)
    stim.frame(canvas.pixels(52))

    # full circle, lower arcs of one large disc and upper arcs of another
    canvas = Canvas(W, H)
    canvas.disc(80, 24, 16)
    canvas.disc(220, -60, 100)
    canvas.disc(420, 130, 110)
    stim.frame(canvas.pixels(53))

    # one polyline per edge and strip; the circle and the big discs give two
    # per strip where a cap forks or a bottom joins
    expected = [2, 2, 2, 2, 2, 2,
                2, 2, 3, 3, 3, 3,
                2, 4, 6, 6, 6, 4]

    def report(result):
        strip_table(result)
        lines = polylines(result)
        print("    polylines per strip (frame.strip: count, column ranges)")
        index = 0
        counts = []
        for s in result.strips:
            mine = lines[index:index + s.polylines]
            index += s.polylines
            counts.append(len(mine))
            spans = ["%d-%d" % (min(v[0] for v in line) // 16, max(v[0] for v in line) // 16)
                     for line in mine]
            print("      %d.%d: %d  %s" % (s.frame, s.index, len(mine), " ".join(spans)))
        if counts != expected:
            raise RuntimeError("contours: polylines per strip %s, expected %s"
                               % (counts, expected))

    finish("contours", stim, report=report)


# ----------------------------------------------------------------------------
# 5. Overflow
# ----------------------------------------------------------------------------

def case_overflow():
    W = 2048
    H = 32
    stim = Stim()
    opening(stim, H, W)
    canvas = Canvas(W, H)

    # strip 1: 70 straight strokes, 1,120 edgels in 140 chains
    for k in range(70):
        canvas.stroke(lambda y, c=20 + 16 * k: c, 3.0, 5, 17)

    # strip 2: dot lattice, more than 255 chains in about 600 edgels
    canvas.pattern(3, 15, 700, 26, dots(4, 4, 0, 1.0, low=LIGHT, high=DARK))

    # strip 3: edgel limit in the frame's last strip
    canvas.pattern(3, 27, 1400, H, dots(4, 3, 1, 1.3, low=LIGHT, high=DARK))
    stim.frame(canvas.pixels(61))
    stim.frame(scene(W, H, 62, discs=8, bands=4, strokes=10))
    finish("overflow", stim, report=strip_table)


# ----------------------------------------------------------------------------
# 6. Split deadline
# ----------------------------------------------------------------------------

def case_deadline():
    stim = Stim()

    # 2,048-pixel rows: a dense lattice and a low tolerance in strip 1
    W = 2048
    H = 24
    opening(stim, H, W, split=2)
    canvas = Canvas(W, H, background=40)
    canvas.pattern(3, 4, 225, 15, dots(4, 3, 0, 1.0))
    canvas.disc(900, 12, 10)

    # last strip: slow rises with a sharp knee, so split points fall near
    # the far end and the long flat part is scanned again at every level
    period = 300
    left = 300
    right = left + 3 * period

    def knee(x):
        t = ((x - left) % period) / period
        return 16.6 + 4.0 * (math.exp(6 * t) - 1) / (math.exp(6) - 1)

    def distance(x, y):
        if x < left or x >= right:
            return 9.0
        slope = knee(x + 0.5) - knee(x - 0.5)
        return (knee(x) - y) / math.sqrt(1 + slope * slope)

    canvas.paint((left - 2, 15, right + 2, H - 1), distance, 200)
    stim.frame(canvas.pixels(71, noise=0))
    stim.idle(20)

    # 256-pixel rows: a curved chain ahead of about 250 short chains
    W = 256
    H = 32
    stim.packet(settings_body(H, W, split=4))
    stim.idle(4)
    canvas = Canvas(W, H, background=40)
    canvas.pattern(0, 5, W, 19, dots(4, 3, 1, 1.3))
    canvas.pattern(3, 21, 250, 30, dots(4, 3, 0, 1.0))
    stim.frame(canvas.pixels(72, noise=0))
    stim.frame(scene(W, H, 73))
    finish("deadline", stim, report=strip_table)


# ----------------------------------------------------------------------------
# 7-9. Resets
# ----------------------------------------------------------------------------

def quiet_bottom(W, H, seed, rows):
    """Shapes only above pixel row rows, flat below."""
    rnd = random.Random(seed)
    canvas = Canvas(W, H)
    for k in range(6):
        c = 20 + 38 * k + rnd.uniform(0, 8)
        canvas.stroke(lambda y, c=c: c + 1.5 * math.sin(y / 9.0), 3.0, 0, rows)
    canvas.disc(W - 40, rows - 12, 9)
    return canvas.pixels(seed)


def rx_reset_stim():
    W = 256
    H = 32
    stim = Stim()
    opening(stim, H, W)
    stim.frame(scene(W, H, 81))

    # rx reset in flat rows, strip 2 open with chains
    words = frame_words(quiet_bottom(W, H, 82, 19))
    stim.extend(words[:25 * W + 100])
    stim.reset(4, core=False, rx=True)

    # first cycle after the reset: a start of frame that must be dropped
    stim.frame(scene(W, H, 83))
    stim.idle(30)
    stim.frame(scene(W, H, 84))
    return stim


def case_rx_reset():
    finish("rx_reset", rx_reset_stim(), report=strip_table)


def case_core_reset():
    W = 256
    H = 32
    stim = Stim()
    opening(stim, H, W)
    stim.frame(scene(W, H, 91))
    words = frame_words(scene(W, H, 92))
    stim.extend(words[:9 * W + 31])
    stim.reset(4, core=True, rx=False)

    # first cycle after the reset: a start of frame that must be dropped
    stim.extend(words[:3 * W])
    stim.idle(30)
    stim.packet(settings_body(H, W, split=10, merge=12))
    stim.idle(4)
    stim.frame(scene(W, H, 93))
    stim.frame(scene(W, H, 94))
    finish("core_reset", stim, compare_mode=1)


def case_both_resets():
    W = 256
    H = 32
    stim = Stim()
    opening(stim, H, W)
    stim.frame(scene(W, H, 101))
    words = frame_words(scene(W, H, 102))
    point = random.Random(103).randrange(len(words))
    stim.extend(words[:point])
    stim.reset(4, core=True, rx=True)
    stim.extend(words[:2 * W])
    stim.idle(30)
    stim.packet(settings_body(H, W))
    stim.idle(4)
    stim.frame(scene(W, H, 104))
    finish("both_resets", stim, compare_mode=1)
    print("    reset after beat %d of the frame" % point)


# ----------------------------------------------------------------------------
# 9b. Reset window
# ----------------------------------------------------------------------------

# Reset kinds as (name, core_rst_n, rx_rst_n)
WINDOW_RESETS = [("rx_rst_n", False, True), ("core_rst_n", True, False), ("both", True, True)]


def window_frame(seed, rows):
    """A frame in the default 2,048-pixel rows, cut 100 pixels into row rows."""
    words = frame_words(quiet_bottom(2048, 24, seed, 13))
    return words[:rows * 2048 + 100]


def case_reset_window():
    """Each reset at its minimum length, released once with a start of frame
    at edge 1, which is dropped, and once at edge 2, which starts a frame."""
    W = 256
    H = 16
    stim = Stim()
    opening(stim, H, W)
    result = run_model(stim.words)
    epoch_start = 0
    epochs = []
    seed = 110

    # A core reset clears the model, so an epoch runs on its own words and its
    # indices are shifted back. Each epoch's last vertex leaves before the next
    # core reset, so the bench compares the vertices of every epoch in order.
    for kind, core, rx in WINDOW_RESETS:
        for edge in (1, 2):
            seed += 1
            if core:
                epochs.append((epoch_start, result))
                epoch_start = len(stim.words)
            stim.reset(4, core=core, rx=rx)
            release = len(stim.words)
            stim.idle(edge)

            # a core reset returns the settings to 2,048 x 1,024
            if core:
                stim.extend(window_frame(seed, 20 if edge == 2 else 11))
                stim.packet(settings_body(H, W))
            else:
                stim.frame(scene(W, H, seed))

            words = stim.words[epoch_start:]
            result = run_model(words)
            if result.warnings:
                raise RuntimeError("reset_window: %s" % "; ".join(result.warnings))
            if result.frames != edge - 1:
                raise RuntimeError("reset_window: %s with the start of frame at edge %d gives "
                                   "%d frames in its epoch" % (kind, edge, result.frames))
            print("    %-10s release at word %6d, start of frame at edge %d %s"
                  % (kind, release, edge, "starts a frame" if edge == 2 else "is dropped"))
            stim.idle(tail_cycles(result, words))
    epochs.append((epoch_start, result))

    vertices = []
    strip_words = []
    for start, epoch in epochs:
        for s in epoch.strips:
            if s.next_last_pixel is not None and s.vertices > 0:
                strip_words.extend([len(vertices) + s.last_vertex, start + s.next_last_pixel])
        vertices.extend((int(v[2]) << 32) | merger.vertex_word(v) for v in epoch.vertices)

    meta = [len(stim.words), len(vertices), result.status_bits(), len(strip_words) // 2,
            0, tail_cycles(result, stim.words[epoch_start:]), 0xF]
    print("%-13s words %7d  beats %7d  vertices %6d  epochs %d  status %x"
          % ("reset_window", len(stim.words), sum(1 for w in stim.words if (w >> 10) & 1),
             len(vertices), len(epochs), result.status_bits()))
    print("    vertices per epoch %s, measured strips %d"
          % (" ".join(str(len(epoch.vertices)) for _, epoch in epochs), meta[3]))

    base = os.path.join(CASE_DIR, "reset_window")
    write_hex(base + ".stim.hex", stim.words, 4)
    write_hex(base + ".vtx.hex", vertices, 9)
    write_hex(base + ".meta.hex", meta, 8)
    write_hex(base + ".strips.hex", strip_words, 8)


# ----------------------------------------------------------------------------
# 9c. Early ends in a row, in the hand-over queue and at rx reset phases
# ----------------------------------------------------------------------------

STORM_W = 256
STORM_H = 16


def part_sof_storm(stim):
    """Starts of frame in consecutive beats, and frames of two pixels, each
    run followed at once by a whole frame, or by a packet and a frame."""
    storm_settings = dict(low=3, high=17, split=4, merge=1)
    stim.packet(settings_body(STORM_H, STORM_W, **storm_settings))
    stim.idle(4)
    seed = 150

    # one-pixel frames, then a frame
    for count in (6, 60):
        stim.extend([word(tuser=1, data=LIGHT)] * count)
        stim.frame(scene(STORM_W, STORM_H, seed))
        stim.idle(600)
        seed += 1

    # one-pixel frames, then a packet that must take effect, then its frame
    for count, (H, W) in ((6, (24, 320)), (60, (STORM_H, STORM_W))):
        stim.extend([word(tuser=1, data=LIGHT)] * count)
        stim.packet(settings_body(H, W, **storm_settings))
        stim.frame(scene(W, H, seed))
        stim.idle(600)
        seed += 1

    # frames of a start of frame and one pixel, then a frame
    for count in (8, 40):
        stim.extend([word(tuser=1, data=LIGHT), word(data=LIGHT)] * count)
        stim.frame(scene(STORM_W, STORM_H, seed))
        stim.idle(600)
        seed += 1


def case_sof_storm():
    stim = Stim()
    stim.reset(6)
    stim.idle(16)
    part_sof_storm(stim)

    def report(result):
        strip_table(result)
        complete = sorted({s.frame for s in result.strips if not s.forced})
        require("sof_storm", len(complete) == 6, "complete frames %s, expected six" % complete)

    finish("sof_storm", stim, report=report)
    return stim


QUEUE_W = 2048
QUEUE_H = 24
NARROW_W = 256
NARROW_H = 40


def closing_frame():
    """Frame A up to row 10, whose last pixel closes strip 0. Its one long
    edge rises in a sawtooth, so with split tolerance 0 the strip needs about
    three times its budget. Columns from 1,100 on are flat, so the beats that
    an rx reset loses in the crossing decide no edgel."""
    period = 40
    left = 100
    right = 1000

    def edge(x):
        return 4.7 + 0.6 * (((x - left) % period) / period)

    canvas = Canvas(QUEUE_W, QUEUE_H)
    canvas.paint((left, 0, right, 10), lambda x, y: y - edge(x), DARK)
    return frame_words(canvas.pixels(161, noise=0))[:11 * QUEUE_W]


def part_queue_force(stim):
    """A marker 0 to 4 beats, or rx_rst_n alone 0 or 4 to 8 beats, after the
    pixel that closes a strip needing more than its budget, each followed by
    a packet and a narrow frame with edgels in every strip.

    An rx reset up to three beats after the closing pixel loses it in the
    crossing, so the strip is still open and is forced as the open strip.
    From four beats the pixel has crossed, and up to eight the closed strip
    still waits in the hand-over queue when the early end arrives.

    The cycle at which the early end forces the closed strip is open, but its
    first chain's first scan lasts about 900 cycles, so a force in the queue
    or early in that scan gives the same head and tail vertices."""
    frame_a = closing_frame()
    row_11 = frame_words([[LIGHT] * QUEUE_W])
    narrow = settings_body(NARROW_H, NARROW_W, low=4, high=10, split=4, merge=4)
    seed = 170
    for cause, offsets in (("marker", range(5)), ("rx_rst_n", (0, 4, 5, 6, 7, 8))):
        for offset in offsets:
            stim.packet(settings_body(QUEUE_H, QUEUE_W, low=8, high=12, split=0, merge=0))
            stim.idle(4)
            stim.extend(frame_a)
            stim.extend(row_11[1:1 + offset])
            if cause == "rx_rst_n":
                stim.reset(4, core=False, rx=True)
                stim.idle(2)
            stim.packet(narrow)
            stim.frame(scene(NARROW_W, NARROW_H, seed))
            seed += 1

    # a last frame, so the narrow frame's last strip is measured
    stim.packet(narrow)
    stim.idle(4)
    stim.frame(scene(NARROW_W, NARROW_H, seed))


def case_queue_force():
    stim = Stim()
    stim.reset(6)
    stim.idle(16)
    part_queue_force(stim)

    def report(result):
        strip_table(result)
        name = "queue_force"
        closed = [s for s in result.strips if s.width == QUEUE_W and s.index == 0]
        require(name, len(closed) == 11 and all(s.forced and s.kept and s.vertices == 2 * s.kept
                                               for s in closed),
                "strip 0 of a first frame is not forced with a head and tail per kept chain")
        unforced = splitter.budget(QUEUE_W, False)
        narrow = [s for s in result.strips if s.width == NARROW_W]
        require(name, len(narrow) == 12 * NARROW_H // 8 and all(s.n_edgels and s.vertices for s in narrow),
                "a narrow strip without edgels or vertices")
        print("    forced strips 0 hold %s edgels, budget %d cycles"
              % (sorted({s.n_edgels for s in closed}), unforced))

    finish("queue_force", stim, report=report)
    return stim


# The bench drives each word 1.0 ns after its rx_clk edge, and the first
# rx_clk edge comes 3.1 ns in, while core_clk rises at odd half periods
BENCH_RX_PHASE = 3.1
BENCH_DRIVE_DELAY = 1.0


def core_phase(index):
    """Fraction of the core_clk cycle at which stim word index is driven."""
    drive = BENCH_RX_PHASE + BENCH_DRIVE_DELAY + stream.RX_PERIOD * index
    return ((drive - CORE_PERIOD / 2) % CORE_PERIOD) / CORE_PERIOD


def nearest_shift(index, phase):
    """Shift of 0 to 7 words that brings word index nearest to phase. At
    8.0 ns eight rx cycles are ten core cycles, so only four phases occur."""
    def miss(shift):
        distance = abs(core_phase(index + shift) - phase)
        return min(distance, 1.0 - distance)
    return min(range(8), key=miss)


def idle_to_phase(stim, phase, ahead):
    """Idle words that bring the word ahead words after them nearest to phase."""
    stim.idle(nearest_shift(len(stim.words) + ahead, phase))


def flat_middle(W, H, seed):
    """Strokes and discs clear of columns 80 to 140."""
    rnd = random.Random(seed)
    canvas = Canvas(W, H)
    for c in (24, 56, 170, 205, 236):
        a = rnd.uniform(0.5, 2.0)
        canvas.stroke(lambda y, c=c, a=a: c + a * math.sin(y / 7.0), 3.0, 0, H)
    canvas.disc(40, 12, 6)
    canvas.disc(190, 5, 5)
    return canvas.pixels(seed)


def part_reset_phase(stim):
    """rx_rst_n alone, held 40 ns, asserted at spread phases of core_clk in
    a frame, after a packet's fourth and tenth body bytes, after a start of
    frame and while the input waits. The packet repeats the staged settings,
    so it gives the same frames whether the reset drops it or not; cut after
    its fourth byte it is dropped with no flag.

    A zero-delay simulation cannot show a decoder flop that takes the reset
    one cycle apart from another, so the ports see no race here. The RTL
    assertion bench binds in a check that the decoder's reset input and its
    input stage change only at a core_clk rising edge. In a row or a packet
    the reset finds the crossing's valid low at phases of about 0.5 to 0.65,
    so the cuts in a packet keep clear of them."""
    W = STORM_W
    H = STORM_H
    body = settings_body(H, W)
    stim.packet(body)
    stim.idle(4)
    seed = 180
    phases = [(k + 0.5) / 8 for k in range(8)]

    def rx_reset():
        stim.reset(4, core=False, rx=True)
        stim.idle(3)

    # frames cut in row 12, in the flat middle columns
    for phase in phases[0::2]:
        words = frame_words(flat_middle(W, H, seed))
        cut = 12 * W + 100
        cut += nearest_shift(len(stim.words) + cut, phase)
        stim.extend(words[:cut])
        rx_reset()
        seed += 1

    # the forced strip of the last cut frame ends before the next early end
    stim.idle(600)
    for phase in phases[1::2]:
        idle_to_phase(stim, phase, 5)
        stim.marker()
        stim.extend(word(data=byte) for byte in body[:4])
        rx_reset()
    for phase in phases[1::4]:
        idle_to_phase(stim, phase, len(body) + 1)
        stim.packet(body)
        rx_reset()
    for phase in phases[3::4]:
        idle_to_phase(stim, phase, 1)
        stim.words.append(word(tuser=1, data=LIGHT))
        rx_reset()
    idle_to_phase(stim, phases[7], 0)
    rx_reset()

    stim.frame(flat_middle(W, H, seed))


def case_reset_phase():
    stim = Stim()
    stim.reset(6)
    stim.idle(16)
    part_reset_phase(stim)
    resets = [i for i, w in enumerate(stim.words) if (w >> 11) & 1 and not (stim.words[i - 1] >> 11) & 1]
    print("    rx resets at core_clk phases %s"
          % " ".join("%.2f" % core_phase(i) for i in resets[1:]))
    finish("reset_phase", stim, report=strip_table)
    return stim


EARLY_END_PARTS = (part_sof_storm, part_queue_force, part_reset_phase)


def case_early_ends():
    """The three parts above as one run, because the sign-off bench takes
    at most twelve runs."""
    stim = Stim()
    stim.reset(6)
    stim.idle(16)
    for part in EARLY_END_PARTS:
        part(stim)
        stim.idle(600)
    finish("early_ends", stim)


def case_rx_reset_early_ends():
    """rx_reset and then the early-end parts as one run, for the revision's
    bench, which has no run left for early_ends. Both end with the frame
    error and split limited flags alone, so neither hides a flag that the
    other must leave clear. The revision's own joined run must end with no
    flag, so the parts do not join it."""
    stim = rx_reset_stim()
    joint = len(stim.words)
    stim.idle(600)
    for part in EARLY_END_PARTS:
        part(stim)
        stim.idle(600)

    # each part gives the vertices and flags that it gives alone
    def report(result):
        early = Stim()
        early.reset(6)
        early.idle(16)
        early.extend(stim.words[joint + 600:])
        first = run_model(stim.words[:joint])
        second = run_model(early.words)
        require("rx_reset_early_ends", result.vertices == first.vertices + second.vertices,
                "the joined run gives other vertices than rx_reset and early_ends")
        require("rx_reset_early_ends", first.status == second.status == result.status,
                "rx_reset, early_ends and the joined run end with other flags")
        print("    rx_reset to word %d, early-end parts from word %d" % (joint, joint + 600))

    finish("rx_reset_early_ends", stim, report=report)


# ----------------------------------------------------------------------------
# 10. Minimum-length revision
# ----------------------------------------------------------------------------

def corner_bars(canvas, columns, widths, bottom, top=-5):
    """Dark bars that end in row bottom. The left edge of each turns along the
    bar's end, so it gives one chain bent at (column, bottom) whose edgel
    count follows the width."""
    for column, width in zip(columns, widths):
        canvas.rect(column, top, column + width, bottom)


def beyond_tolerance(result, frame, strip=None):
    """Decisions whose distance exceeded the tolerance, as (short, edgels) pairs."""
    return [(d.short, d.edgels) for s in result.strips
            if s.frame == frame and (strip is None or s.index == strip)
            for d in s.decisions if d.beyond]


def length_table(result):
    print("    frame  minimum  short accepts (edgels)      beyond tolerance, n >= minimum (edgels)")
    for number in sorted({s.frame for s in result.strips}):
        minimum = [s.settings["reserved"] & 0x1F for s in result.strips if s.frame == number][0]
        pairs = beyond_tolerance(result, number)
        short = sorted(n for is_short, n in pairs if is_short)
        long = sorted(n for is_short, n in pairs if not is_short)
        print("    %5d  %7d  %2d %-22s  %2d %s"
              % (number, minimum, len(short), short, len(long), long))


def require(name, condition, message):
    if not condition:
        raise RuntimeError("%s: %s" % (name, message))


def visible(name, result, words, frames):
    """Short accepts must change the vertices, not only the splitter's cycles."""
    base = run_model(words, "base")
    for frame in frames:
        require(name, frame_vertices(result, frame)[0] != frame_vertices(base, frame)[0],
                "frame %d gives the base vertices" % frame)


def frame_vertices(result, frame):
    strips = [s for s in result.strips if s.frame == frame]
    first = strips[0].last_vertex - strips[0].vertices
    return result.vertices[first:strips[-1].last_vertex], [s.cycles for s in strips]


def case_min_length_bounds():
    W = 256
    H = 24
    stim = Stim()

    # minimum 0 first, which must give the base result. Merge tolerance 0
    # keeps split segments apart, so a short accept shows in the vertices.
    opening(stim, H, W, merge=0)
    canvas = Canvas(W, H)
    corner_bars(canvas, (40, 100, 160), (5, 6, 6.5), 10)
    bars = canvas.pixels(111)
    stim.frame(bars)
    stim.idle(20)

    # minimum 8 against bent chains of 7, 8 and 9 edgels
    stim.packet(settings_body(H, W, merge=0, reserved=8))
    stim.idle(4)
    stim.frame(bars)
    stim.idle(20)

    # minimum 31 in a packet that also changes size, thresholds and tolerances
    W = 512
    H = 32
    stim.packet(settings_body(H, W, low=14, high=44, split=12, merge=2, reserved=31))
    stim.idle(4)
    canvas = Canvas(W, H)
    corner_bars(canvas, (40, 150, 260), (27.5, 28.5, 29.5), 10)
    corner_bars(canvas, (380, 420, 460), (5, 6, 7), 10)
    stim.frame(canvas.pixels(112))

    def report(result):
        strip_table(result)
        length_table(result)
        name = "min_length_bounds"
        base = run_model(stim.words, "base")
        require(name, frame_vertices(result, 1) == frame_vertices(base, 1),
                "minimum 0 differs from the base revision")
        pairs = beyond_tolerance(result, 1)
        require(name, pairs and not any(short for short, _ in pairs),
                "frame 1 has no split test beyond tolerance, or a short accept")
        pairs = beyond_tolerance(result, 2)
        for wanted in ((True, 7), (False, 8), (False, 9)):
            require(name, wanted in pairs, "minimum 8 lacks %s" % (wanted,))
        require(name, all(short == (n < 8) for short, n in pairs), "minimum 8 misjudged")
        pairs = beyond_tolerance(result, 3)
        for wanted in ((True, 30), (False, 31), (False, 32), (True, 7)):
            require(name, wanted in pairs, "minimum 31 lacks %s" % (wanted,))
        require(name, all(short == (n < 31) for short, n in pairs), "minimum 31 misjudged")
        visible(name, result, stim.words, (2, 3))

    finish("min_length_bounds", stim, report=report, revision="min_length")
    return stim


def case_min_length_frames():
    W = 256
    H = 24
    stim = Stim()
    opening(stim, H, W, merge=0)

    # bent chains of 8 and 9 edgels in strip 1, of 5 and 6 in the last strip
    canvas = Canvas(W, H)
    corner_bars(canvas, (40, 100), (5, 6), 10)
    corner_bars(canvas, (160, 200), (2, 3), 18, top=5)
    image = canvas.pixels(121)

    # minimum 0, 7, 0 with each packet between two frames and no blanking
    stim.frame(image)
    stim.packet(settings_body(H, W, merge=0, reserved=7))
    stim.frame(image)
    stim.packet(settings_body(H, W, merge=0))
    stim.frame(image)

    def report(result):
        strip_table(result)
        length_table(result)
        name = "min_length_frames"
        last = H // 8 - 1
        for frame, minimum in ((1, 0), (2, 7), (3, 0)):
            pairs = beyond_tolerance(result, frame, last)
            require(name, (minimum > 0, 5) in pairs and (minimum > 0, 6) in pairs,
                    "last strip of frame %d not split under minimum %d" % (frame, minimum))
            pairs = beyond_tolerance(result, frame)
            require(name, all(short == (n < minimum) for short, n in pairs),
                    "frame %d not split under minimum %d" % (frame, minimum))
        visible(name, result, stim.words, (2,))

    finish("min_length_frames", stim, report=report, revision="min_length")
    return stim


def case_min_length_status():
    W = 256
    H = 24
    stim = Stim()

    # split tolerance one pixel, minimum 8, a chain of seven edgels bent at (100, 10)
    opening(stim, H, W, split=16, merge=0, reserved=8)
    canvas = Canvas(W, H)
    corner_bars(canvas, (100,), (5,), 10)
    stim.frame(canvas.pixels(131))

    def report(result):
        strip_table(result)
        length_table(result)
        name = "min_length_status"
        decisions = [d for s in result.strips for d in s.decisions if d.beyond]
        require(name, len(decisions) == 1 and decisions[0].edgels == 7 and decisions[0].short
                and not decisions[0].full and not decisions[0].deadline,
                "the seven-edgel chain is not the only short accept: %s" % decisions)
        require(name, not result.status["split_limited"], "status_split_limited set")
        visible(name, result, stim.words, (1,))

    finish("min_length_status", stim, report=report, revision="min_length")
    return stim


# Core cycles from a strip's close to its hand-over, and from the splitter's
# last cycle of a strip to the next hand-over
HANDOVER_DRAIN = 7
HANDOVER_AFTER_DONE = 3

# At either grade's period (8.474 ns or 8.0 ns) every strip is handed over
# seven cycles after it closes, because the budget and the flush end before
# the next strip closes, so no run at that clock can tell the waiting strip's
# copy of the minimum from the frame copy.
# min_length_queue holds frame A's last strip past frame B's start from about
# 9.55 ns. Its own run takes +period_ns at this value, and the joined run
# min_length changes core_clk to it before that part.
QUEUE_PERIOD_NS = 9.8


class FrameCopyStaging(stream.StreamModel):
    """The model with chosen strips split under another minimum, as a hand-over
    that took the chainer's frame copy instead of the waiting strip's own."""

    def __init__(self, lanes, revision, core_period, minimums):
        super().__init__(lanes, revision, core_period)
        self.minimums = minimums
        self.calls = 0

    # one call per strip, in the order of the strip list
    def min_length(self, settings):
        number = self.calls
        self.calls += 1
        if number in self.minimums:
            return self.minimums[number]
        return super().min_length(settings)


def frame_copy_minimums(result, words, period_ns):
    """Strips whose hand-over at period_ns comes after a later frame with
    another minimum has started, as {strip number: (that minimum, core cycles
    from that frame's start to the hand-over)}."""
    starts = [i for i, w in enumerate(words) if (w >> 8) == 0b110]
    if len(starts) != result.frames:
        raise RuntimeError("%d start-of-frame beats for %d frames" % (len(starts), result.frames))
    minimum = {s.frame: s.settings["reserved"] & 0x1F for s in result.strips}
    moved = {}
    free = None
    for number, s in enumerate(result.strips):
        handover = s.close_index * 10.0 + HANDOVER_DRAIN * period_ns
        if free is not None:
            handover = max(handover, free)
        free = handover + (s.cycles + HANDOVER_AFTER_DONE) * period_ns

        # the chainer takes a frame's settings a few cycles after its first beat
        frame = sum(1 for start in starts if start * 10.0 + 3 * period_ns < handover)
        if frame != s.frame and not s.forced and minimum[frame] != minimum[s.frame]:
            lead = (handover - starts[frame - 1] * 10.0) / period_ns
            moved[number] = (minimum[frame], int(lead))
    return moved


def deadline_strokes(W, H):
    """Straight strokes and two weak ones that put the decision of a chain of
    seven edgels, bent at (248, 5), exactly on the deadline of strip 0."""
    canvas = Canvas(W, H)
    for k, bottom in enumerate((5, 6, H + 5, H + 5, H + 5, H + 5, H + 5)):
        canvas.rect(20 + 10 * k, -5, 23 + 10 * k, bottom)
    for k in range(2):
        canvas.rect(90 + 10 * k, -5, 93 + 10 * k, H + 5, 120)
    canvas.rect(248, -5, 278, 5)
    return canvas.pixels(141, noise=0)


def stacked_bumps(W, H):
    """A flat edge with nine bumps that rise away from its head. Each bump
    takes two splits, so the ninth is found with sixteen end points stacked."""
    columns = [18] + [32 + 8 * k for k in range(8)]
    heights = [0.15 + 1.15 * k / 8 for k in range(9)]

    def edge(x):
        return 4.66 + sum(h * max(0.0, 1.0 - abs(x - c) / 2.0) for c, h in zip(columns, heights))

    canvas = Canvas(W, H)
    canvas.paint((0, 0, W - 1, H - 1), lambda x, y: edge(x) - y, DARK)
    return canvas.pixels(142, noise=0)


def wavy_band(canvas, x0, length, row, amplitude=0.6, period=10, half=1.5):
    """Thin band whose centre line waves across rows, so a split tolerance of
    1/16 pixel rescans it for most of a 2,048-pixel budget."""
    def centre(x):
        return row + amplitude * math.sin(2 * math.pi * x / period)

    def distance(x, y):
        if x < x0:
            return math.hypot(x - x0, y - centre(x0)) - half
        if x > x0 + length:
            return math.hypot(x - x0 - length, y - centre(x0 + length)) - half
        return abs(y - centre(x)) - half

    canvas.paint((x0 - 5, 0, x0 + length + 10, row + 5), distance, DARK)


def case_min_length_queue():
    stim = Stim()

    # minimum 8 in 256-pixel rows, deadline on a short decision
    opening(stim, 16, 256, merge=0, reserved=8)
    stim.frame(deadline_strokes(256, 16))
    stim.idle(600)

    # minimum 29 in 1,024-pixel rows, tolerance 1/16 pixel, full stack
    stim.packet(settings_body(16, 1024, split=1, merge=0, reserved=29))
    stim.idle(4)
    stim.frame(stacked_bumps(1024, 16))
    stim.idle(600)

    # frame A, minimum 3: strip 0 keeps the splitter busy, bent chains of
    # 8 to 14 edgels in the last strip
    W = 2048
    stim.packet(settings_body(16, W, split=1, merge=0, reserved=3))
    stim.idle(4)
    canvas = Canvas(W, 16)
    wavy_band(canvas, 10, 480, 5.0)
    corner_bars(canvas, (1200, 1260, 1320, 1380), (2, 3, 4, 5), 12, top=9)
    stim.frame(canvas.pixels(143, noise=0))

    # frame B, minimum 8, with no blanking after A's last pixel
    stim.packet(settings_body(24, 256, merge=0, reserved=8))
    canvas = Canvas(256, 24)
    corner_bars(canvas, (40, 100, 160), (5, 6, 6.5), 10)
    stim.frame(canvas.pixels(111))

    # room for the last strips at the slower clock
    stim.idle(2500)

    def report(result):
        strip_table(result)
        name = "min_length_queue"
        decisions = [d for s in result.strips for d in s.decisions if d.beyond]
        at_deadline = [d for d in decisions if d.deadline]
        at_full = [d for d in decisions if d.full]
        require(name, at_deadline and all(d.short for d in at_deadline),
                "no short accept at the deadline, or a long one: %s" % at_deadline)
        require(name, at_full and all(d.short for d in at_full),
                "no short accept with a full stack, or a long one: %s" % at_full)
        require(name, result.status_bits() == 0, "status %x" % result.status_bits())
        base = run_model(stim.words, "base")
        require(name, base.status["split_limited"], "the base revision does not set status_split_limited")
        print("    short accepts at the deadline %d, with a full stack %d (edgels %s)"
              % (len(at_deadline), len(at_full), [d.edgels for d in at_deadline + at_full]))

        # the waiting strip and the frame copy
        for period in (CORE_PERIOD, QUEUE_PERIOD_NS):
            moved = frame_copy_minimums(result, stim.words, period)
            print("    at %.3f ns, strips handed over under a later frame's minimum: %s"
                  % (period, moved if moved else "none"))
        moved = frame_copy_minimums(result, stim.words, QUEUE_PERIOD_NS)
        waiting = [s for number, s in enumerate(result.strips) if number in moved]
        require(name, [(s.frame, s.index) for s in waiting] == [(3, 1)],
                "frame 3 strip 1 is not the only strip that waits past a frame start")
        require(name, all(lead >= 20 for _, lead in moved.values()),
                "the hand-over is less than 20 cycles after the next frame's start")
        other = FrameCopyStaging(LANES, "min_length", CORE_PERIOD,
                                 {number: m for number, (m, _) in moved.items()}).run(stim.words)
        require(name, frame_vertices(result, 3)[0] != frame_vertices(other, 3)[0],
                "the frame copy gives frame 3 the same vertices")
        number = result.strips.index(waiting[0])
        print("    frame 3 strip 1: %d vertices and %d short accepts under its own minimum 3, "
              "%d and %d under minimum %d from the frame copy"
              % (result.strips[number].vertices, short_accepts_of(result.strips[number]),
                 other.strips[number].vertices, short_accepts_of(other.strips[number]),
                 moved[number][0]))
        visible(name, result, stim.words, (1, 2, 4))

    finish("min_length_queue", stim, report=report, revision="min_length", measure=False)
    return stim


def short_accepts_of(strip):
    return sum(1 for d in strip.decisions if d.short and d.beyond)


def short_accepts(result):
    return sum(short_accepts_of(s) for s in result.strips)


def case_min_length():
    """The cases above as one run, because the sign-off bench takes at
    most twelve runs and the revision's bench runs every base case as well.
    core_clk slows to the queue run's period in the idle gap before its part."""
    stim = Stim()
    expected = 0
    slower = None
    for number, part in enumerate((case_min_length_bounds, case_min_length_frames,
                                   case_min_length_status, case_min_length_queue)):
        words = part().words
        expected += short_accepts(run_model(words, "min_length"))

        # later parts start at their first packet, without the opening reset
        if number:
            start = next(i for i, w in enumerate(words) if w == word(tuser=1, tlast=1))
            words = words[start:]
            if part is case_min_length_queue:
                slower = (len(stim.words), QUEUE_PERIOD_NS)
            stim.idle(600)
        stim.extend(words)

    def report(result):
        count = short_accepts(result)
        print("    short accepts beyond tolerance %d, in its parts %d" % (count, expected))
        require("min_length", count == expected and result.status_bits() == 0,
                "the joined run differs from its parts")

    finish("min_length", stim, report=report, revision="min_length", slower=slower)


CASES = {
    "workload": case_workload,
    "config": case_config,
    "capacity": case_capacity,
    "frame_faults": case_frame_faults,
    "contours": case_contours,
    "overflow": case_overflow,
    "deadline": case_deadline,
    "rx_reset": case_rx_reset,
    "core_reset": case_core_reset,
    "both_resets": case_both_resets,
    "reset_window": case_reset_window,
    "sof_storm": case_sof_storm,
    "queue_force": case_queue_force,
    "reset_phase": case_reset_phase,
    "early_ends": case_early_ends,
    "rx_reset_early_ends": case_rx_reset_early_ends,
    "min_length_bounds": case_min_length_bounds,
    "min_length_frames": case_min_length_frames,
    "min_length_status": case_min_length_status,
    "min_length_queue": case_min_length_queue,
    "min_length": case_min_length,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", choices=sorted(CASES))
    parser.add_argument("--core-period", type=float, default=stream.CORE_PERIOD,
                        help="core_clk period in ns (default %(default)s)")
    args = parser.parse_args()

    # Refuse a period at or above the queue run's, because min_length changes
    # core_clk to that period as the slower clock
    if not 0.0 < args.core_period < QUEUE_PERIOD_NS:
        parser.error("--core-period %g ns is not between 0 and the queue run's %g ns"
                     % (args.core_period, QUEUE_PERIOD_NS))
    use_core_period(args.core_period)
    os.makedirs(CASE_DIR, exist_ok=True)
    start = time.time()
    names = [args.only] if args.only else list(CASES)
    for name in names:
        CASES[name]()
    print("generated %d cases at %.3f ns in %.1f s" % (len(names), CORE_PERIOD, time.time() - start))


if __name__ == "__main__":
    main()
