#!/usr/bin/env python3
"""Build the testbench runs of lidar_seg and their expected results."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lidar_seg_model import (  # noqa: E402
    CERTAIN_IDLE, CLASS_GROUND, CLASS_OBJECT, CLASS_UNLABELLED, COLUMNS, LABELS, ROWS,
    TARGET_BEAM, TARGET_CONTROL, TARGET_ELEVATION, TARGET_GROUND, TARGET_TIMEOUT,
    LidarSegModel, ModelError, column_distance, pack_beat, pack_frame, unpack_label_word)

REPOSITORY = Path(__file__).resolve().parent.parent
COMMAND = "python3 model/gen_cases.py"

OP_BEAT = 0
OP_FRAME = 1
OP_IDLE = 2
OP_STATUS = 4
OP_MASK = 5
OP_HOLD = 6
OP_END = 7
OP_RESTART = 8
OP_FRAME_LIVE = 9

HOLD_LABEL = 1
HOLD_OBJECT = 2
HOLD_BOTH = 3

CONTROL_ENABLE = 1
CONTROL_FLUSH = 2
CONTROL_CLEAR = 4

LONG_IDLE = CERTAIN_IDLE
LSB = 0.004
MAX_RANGE = 120.0


# Sensor settings

def elevation_degrees(row):
    return -25.0 + 40.0 * row / (ROWS - 1)


def elevation_entry(degrees):
    radians = math.radians(degrees)
    cosine = min(0xFFFF, round(math.cos(radians) * 65536))
    sine = round(math.sin(radians) * 32768)
    return ((sine & 0xFFFF) << 16) | cosine


ELEVATION = [elevation_entry(elevation_degrees(row)) for row in range(ROWS)]
MOUNT_METRES = [2.00, 2.00, 1.96, 2.04]
MOUNT = [round(metres / LSB) for metres in MOUNT_METRES]


def slope_code(degrees):
    return round(math.tan(math.radians(degrees)) * 16384)


# Flat ground is free of false object returns from 8 degrees up
SLOPE = slope_code(8.0)


def beam_constants(alpha, theta_degrees):
    tangent = math.tan(math.radians(theta_degrees))
    k1 = math.sin(alpha) + tangent * math.cos(alpha)
    return round(k1 * 32768), round(tangent * 32768)


ALPHA_COLUMN = 2 * math.pi / COLUMNS
ALPHA_ROW = math.radians(40.0 / (ROWS - 1))
ALPHA_DIAGONAL = math.hypot(ALPHA_COLUMN, ALPHA_ROW)
BEAMS = [
    beam_constants(ALPHA_COLUMN, 5.0),
    beam_constants(ALPHA_ROW, 10.0),
    beam_constants(ALPHA_DIAGONAL, 10.0),
    beam_constants(ALPHA_DIAGONAL, 10.0),
]


def connects(direction, range_a, range_b, beams=BEAMS):
    k1, k2 = beams[direction]
    return min(range_a, range_b) * k1 > max(range_a, range_b) * k2


# Case builder

class Case:
    def __init__(self, name, title, dirs, seed=1, variants=(), **options):
        self.name = name
        self.title = title
        self.dirs = dirs
        self.model = LidarSegModel(dirs, **options)
        self.rng = random.Random(seed)
        self.variants = set(variants)
        self.ops = []
        self.junk = False
        self.start = (0, 0, 0)

    def beat(self, head, column, row, flag, range_, intent=None):
        intensity = self.rng.randrange(256) if self.junk else (row * 7 + column) & 0xFF
        reserved = self.rng.randrange(1 << 18) if self.junk else 0
        if self.junk and not flag:
            range_ = self.rng.randrange(1 << 16)
        data = pack_beat(head, column % COLUMNS, row, flag, range_, intensity, reserved)
        self.ops.append((OP_BEAT, 0, data))
        result = self.model.beat(data)
        klass = result.word >> 30
        if intent == "object" and klass not in (CLASS_OBJECT, CLASS_UNLABELLED):
            raise ModelError(f"{self.name}: object cell head {head} ({column}, {row}) "
                             "classified as ground")
        if intent == "ground" and klass != CLASS_GROUND:
            raise ModelError(f"{self.name}: ground cell head {head} ({column}, {row}) "
                             f"classified {klass}")
        return result

    def frame(self, target, index=0, row=0, data=0):
        word = pack_frame(target, index, row, data)
        self.ops.append((OP_FRAME, 0, word))
        self.model.ring_frame(word)

    def live_frame(self, target, index=0, row=0, data=0):
        word = pack_frame(target, index, row, data)
        self.ops.append((OP_FRAME_LIVE, 0, word))
        self.model.ring_frame(word)

    def control(self, bits):
        self.frame(TARGET_CONTROL, data=bits)

    def idle(self, cycles):
        self.ops.append((OP_IDLE, 0, cycles))
        self.model.idle(cycles)

    def expect_status(self):
        value, mask = self.model.status()
        self.ops.append((OP_STATUS, 0, value))
        self.ops.append((OP_MASK, 0, mask))

    def hold(self, stream, cycles):
        self.ops.append((OP_HOLD, stream, cycles))
        self.model.note_backpressure()

    def restart(self):
        self.ops.append((OP_RESTART, 0, 0))
        self.model.core_reset()
        self.start = (len(self.model.results), len(self.model.emissions),
                      len(self.model.merge_records))

    def finish(self):
        self.control(CONTROL_ENABLE | CONTROL_FLUSH)
        self.expect_status()
        self.ops.append((OP_END, 0, 0))

    @property
    def beats(self):
        return len(self.model.results) - self.start[0]


def configure(case, timeout=8, slope=SLOPE, beams=BEAMS, status=True):
    case.frame(TARGET_TIMEOUT, data=timeout)
    for head in range(4):
        case.frame(TARGET_GROUND, index=head, data=(MOUNT[head] << 16) | slope)
    for direction in range(4):
        k1, k2 = beams[direction]
        case.frame(TARGET_BEAM, index=direction, data=(k2 << 16) | k1)
    for row in range(ROWS):
        case.frame(TARGET_ELEVATION, row=row, data=ELEVATION[row])
    if status:
        case.expect_status()
    case.control(CONTROL_ENABLE)


# Scenes

def flat_ground(head, row):
    degrees = elevation_degrees(row)
    if degrees >= 0:
        return None
    distance = MOUNT_METRES[head] / math.sin(math.radians(-degrees))
    return round(distance / LSB) if distance < MAX_RANGE else None


class Painted:
    """Range image of flat ground and sky with objects painted over it."""

    def __init__(self):
        self.cells = {}

    def rect(self, head, columns, rows, range_):
        for column in columns:
            for row in rows:
                value = range_(column, row) if callable(range_) else range_
                self.cells[(head, column % COLUMNS, row)] = value

    def cell(self, head, column, row):
        return self.cells.get((head, column % COLUMNS, row))

    def __call__(self, head, column):
        out = []
        for row in range(ROWS):
            value = self.cell(head, column, row)
            if value is not None:
                out.append((row, 1, value, "object"))
                continue
            ground = flat_ground(head, row)
            if ground is None:
                out.append((row, 0, 0, None))
            else:
                out.append((row, 1, ground, "ground"))
        return out


def span(first, last):
    """Inclusive column span, modulo a revolution."""
    return [(first + step) % COLUMNS for step in range(column_distance(last, first) + 1)]


class Box:
    def __init__(self, x, y, yaw, length, width, bottom, top):
        self.x, self.y = x, y
        self.cos, self.sin = math.cos(yaw), math.sin(yaw)
        self.half = (length / 2, width / 2)
        self.bottom, self.top = bottom, top

    def hit(self, direction):
        dx, dy, dz = direction
        origin = (-self.x * self.cos - self.y * self.sin,
                  self.x * self.sin - self.y * self.cos, 0.0)
        local = (dx * self.cos + dy * self.sin, -dx * self.sin + dy * self.cos, dz)
        limits = ((-self.half[0], self.half[0]), (-self.half[1], self.half[1]),
                  (self.bottom, self.top))
        near, far = 0.0, math.inf
        for axis in range(3):
            if abs(local[axis]) < 1e-12:
                if not limits[axis][0] <= origin[axis] <= limits[axis][1]:
                    return None
                continue
            enter = (limits[axis][0] - origin[axis]) / local[axis]
            leave = (limits[axis][1] - origin[axis]) / local[axis]
            if enter > leave:
                enter, leave = leave, enter
            near, far = max(near, enter), min(far, leave)
            if near > far:
                return None
        return near if near > 0 else None


class Cylinder:
    def __init__(self, x, y, radius, bottom, top):
        self.x, self.y, self.radius = x, y, radius
        self.bottom, self.top = bottom, top

    def hit(self, direction):
        dx, dy, dz = direction
        a = dx * dx + dy * dy
        b = -2 * (dx * self.x + dy * self.y)
        c = self.x ** 2 + self.y ** 2 - self.radius ** 2
        discriminant = b * b - 4 * a * c
        if a < 1e-12 or discriminant < 0:
            return None
        distance = (-b - math.sqrt(discriminant)) / (2 * a)
        if distance <= 0 or not self.bottom <= distance * dz <= self.top:
            return None
        return distance


class World:
    """Ray-cast scene of one head: ground, optional ramp, solids, noise."""

    def __init__(self, head, solids=(), ramp=None, noise=0.0, dropout=0.0, rng=None):
        self.head = head
        self.mount = MOUNT_METRES[head]
        self.solids = list(solids)
        self.ramp = ramp
        self.noise = noise
        self.dropout = dropout
        self.rng = rng or random.Random(head)

    def ground(self, degrees):
        sine = math.sin(math.radians(degrees))
        cosine = math.cos(math.radians(degrees))
        if self.ramp is None:
            return self.mount / -sine if sine < 0 else None
        start, end, angle = self.ramp
        rise = math.tan(math.radians(angle))
        if sine < 0 and self.mount / -sine * cosine < start:
            return self.mount / -sine
        denominator = cosine * rise - sine
        if denominator > 0:
            distance = (self.mount + start * rise) / denominator
            if start <= distance * cosine <= end:
                return distance
        plateau = self.mount - (end - start) * rise
        if sine < 0 and plateau > 0:
            return plateau / -sine
        return None

    def __call__(self, head, column):
        azimuth = 2 * math.pi * column / COLUMNS
        out = []
        for row in range(ROWS):
            degrees = elevation_degrees(row)
            cosine = math.cos(math.radians(degrees))
            direction = (cosine * math.cos(azimuth), cosine * math.sin(azimuth),
                         math.sin(math.radians(degrees)))
            hits = [solid.hit(direction) for solid in self.solids]
            hits.append(self.ground(degrees))
            hits = [hit for hit in hits if hit is not None and hit < MAX_RANGE]
            if hits and self.rng.random() >= self.dropout:
                out.append((row, 1, round(min(hits) / LSB), None))
            elif not hits and self.rng.random() < self.noise:
                out.append((row, 1, round(self.rng.uniform(1.0, 80.0) / LSB), None))
            else:
                out.append((row, 0, 0, None))
        return out


def polar(column, distance):
    azimuth = 2 * math.pi * column / COLUMNS
    return distance * math.cos(azimuth), distance * math.sin(azimuth), azimuth


def car(column, distance, yaw, mount):
    x, y, _ = polar(column, distance)
    ground = -mount
    return [Box(x, y, yaw, 4.5, 1.8, ground + 0.25, ground + 0.95),
            Box(x, y, yaw, 2.4, 1.6, ground + 0.95, ground + 1.5)]


def pole(column, distance, radius, height, mount):
    x, y, _ = polar(column, distance)
    return [Cylinder(x, y, radius, -mount, -mount + height)]


def wall(column, distance, mount, length=30.0, height=3.0):
    x, y, azimuth = polar(column, distance)
    return [Box(x, y, azimuth + math.pi / 2, length, 0.3, -mount, -mount + height)]


def gate(column, distance, width, mount, arms=((0.4, 0.55), (1.9, 2.1))):
    """Horizontal arms across the view, joined by a post at the far azimuth."""
    x, y, azimuth = polar(column, distance)
    along = (-math.sin(azimuth), math.cos(azimuth))
    solids = []
    for bottom, top in arms:
        solids.append(Box(x, y, azimuth + math.pi / 2, width, 0.12, -mount + bottom, -mount + top))
    post_x = x + along[0] * width / 2
    post_y = y + along[1] * width / 2
    solids.append(Box(post_x, post_y, azimuth, 0.15, 0.15, -mount, -mount + arms[-1][1]))
    return solids


def random_world(head, first, columns, rng, noise=0.002, dropout=0.01):
    mount = MOUNT_METRES[head]

    def where(low=0.1, high=0.9):
        return first + rng.uniform(low, high) * columns

    solids = []
    solids += wall(where(0.4, 0.6), rng.uniform(30.0, 45.0), mount)
    for _ in range(2):
        solids += car(where(), rng.uniform(8.0, 25.0), rng.uniform(0, math.pi), mount)
    for _ in range(2):
        solids += pole(where(), rng.uniform(5.0, 20.0), rng.uniform(0.06, 0.15),
                       rng.uniform(3.0, 7.0), mount)
    solids += pole(where(), rng.uniform(5.0, 15.0), 0.25, 1.75, mount)
    arms = ((0.4, 0.55), (1.9, 2.1))
    if rng.random() < 0.5:
        arms = ((0.4, 0.55), (1.2, 1.35), (1.9, 2.1))
    solids += gate(where(0.2, 0.6), rng.uniform(9.0, 15.0), rng.uniform(1.0, 1.6), mount, arms)
    return World(head, solids, noise=noise, dropout=dropout, rng=rng)


# Streams

def play(case, scene, plan, order="round", hooks=None):
    """Send the columns of each head, interleaved beat by beat.

    plan maps a head to its columns in order. hooks maps (head, column, row)
    to callables run before that beat.
    """
    hooks = hooks or {}
    queues = {}
    for head, columns in plan.items():
        cells = []
        for column in columns:
            cells.extend((column % COLUMNS, row, flag, range_, intent)
                         for row, flag, range_, intent in scene(head, column % COLUMNS))
        queues[head] = cells
    positions = {head: 0 for head in queues}
    heads = sorted(queues)
    turn = 0
    while True:
        waiting = [head for head in heads if positions[head] < len(queues[head])]
        if not waiting:
            break
        if order == "round":
            head = next(heads[(turn + step) % len(heads)] for step in range(len(heads))
                        if heads[(turn + step) % len(heads)] in waiting)
            turn = (heads.index(head) + 1) % len(heads)
        else:
            weights = [len(queues[head]) - positions[head] for head in waiting]
            head = case.rng.choices(waiting, weights)[0]
        column, row, flag, range_, intent = queues[head][positions[head]]
        positions[head] += 1
        for hook in hooks.get((head, column, row), []):
            hook()
        case.beat(head, column, row, flag, range_, intent)


def components_of(case, head=None):
    """Model components by emission, with the beats that belong to them."""
    model = case.model
    ids = model.component_ids()
    members = {number: [] for number in ids.values()}
    for index, result in enumerate(model.results):
        if result.use is not None:
            members[ids[model.final_use(result.use)]].append(index)
    out = []
    for emission in model.emissions:
        if head is None or emission.word.head == head:
            out.append((emission, members[ids[emission.use]]))
    return out


def live_roots(case, head):
    model = case.model
    return [label for label in model.head_labels[head] if model.root[label]]


def require(condition, message):
    if not condition:
        raise ModelError(message)


# Runs

def run_workload(case):
    case.junk = True
    configure(case, timeout=8)
    starts = [2020, 500, 1000, 1500]
    worlds = {head: random_world(head, starts[head], 60, case.rng) for head in range(4)}

    def scene(head, column):
        return worlds[head](head, column)

    plan = {head: span(starts[head], starts[head] + 59) for head in range(4)}
    play(case, scene, plan, order="random")
    case.finish()
    require(case.model.stats.merges > 0, "workload has no merge")
    # The testbench may replay this stimulus under back-pressure, when labels
    # are freed late, so the whole run must fit in the pool
    require(case.model.stats.allocations < LABELS,
            f"workload allocates {case.model.stats.allocations} labels")


def run_latency(case):
    configure(case, timeout=8)
    paint = Painted()
    blobs = [
        (1, 4, 170, 181, 2000), (2, 3, 200, 209, 3500), (6, 9, 160, 165, 1500),
        (6, 12, 190, 199, 2600), (11, 14, 215, 230, 4200), (15, 16, 165, 175, 1800),
        (15, 20, 240, 250, 3000), (18, 21, 180, 190, 2200), (3, 8, 225, 235, 5000),
    ]
    for first, last, low, high, base in blobs:
        paint.rect(0, range(first, last + 1), range(low, high + 1),
                   lambda column, row, base=base, low=low, first=first:
                   base + 2 * (row - low) + 3 * (column - first))
    play(case, paint, {0: range(0, 24)})
    case.finish()
    stats = case.model.stats
    require(stats.merges == 0 and stats.deepest_find <= 1, "latency run has merges or deep finds")
    require(len(case.model.emissions) == len(blobs), "latency blobs did not stay separate")


def run_shapes(case):
    configure(case, timeout=8)
    paint = Painted()

    # poles on one head
    poles = [
        (range(2, 3), range(160, 251), lambda column, row: 2000 + (row % 3)),
        (range(5, 7), range(150, 241), lambda column, row: 3000 + column),
        (range(9, 12), range(165, 256), lambda column, row: 1500),
        (range(13, 15), range(155, 236), lambda column, row: 2500 + 3 * (row - 155)),
    ]
    for columns, rows, range_ in poles:
        paint.rect(0, columns, rows, range_)
    play(case, paint, {0: range(0, 16)})

    # one object per head, two to four heads interleaved
    first_column = 16
    for heads in (2, 3, 4):
        columns = range(first_column, first_column + 8)
        for head in range(heads):
            paint.rect(head, range(first_column + 2, first_column + 7), range(170, 210),
                       lambda column, row, head=head:
                       2400 + 150 * head + 2 * (row - 170) + 4 * (column % 8))
        plan = {head: columns for head in range(heads)}
        play(case, paint, plan, order="round")
        first_column += 8

    # far objects, 70 to 106 m, so folds forward range words with bit 14 set
    for heads in (1, 2, 3, 4):
        columns = range(first_column, first_column + 8)
        for head in range(heads):
            paint.rect(head, range(first_column + 2, first_column + 7), range(FAR_ROWS, FAR_ROWS + 40),
                       lambda column, row, head=head:
                       17500 + 3000 * head + 3 * (row - FAR_ROWS) + 5 * (column % 8))
        play(case, paint, {head: columns for head in range(heads)}, order="round")
        first_column += 8

    beam_threshold(case, paint, first_column)
    case.finish()
    found = components_of(case)
    far = [emission for emission, members in found
           if 40 <= emission.word.first < first_column and len(members) == 200]
    require(len(far) == 10 and all(emission.word.range_min >= 1 << 14 for emission in far),
            "shapes: far objects did not give ten components of 200")
    pole_parts = [members for emission, members in found
                  if emission.word.head == 0 and emission.word.last < 16]
    require(sorted(map(len, pole_parts)) == sorted(len(columns) * len(rows)
                                                   for columns, rows, _ in poles),
            "shapes: a pole split")
    objects = [emission for emission, members in found
               if len(members) == 200 and emission.word.first < 40]
    require(len(objects) == 9 and all(emission.word.count == 200 for emission in objects),
            "shapes: interleaved objects did not give nine components of 200")


FAR_ROWS = 216


def threshold_pair(rng, k1, k2, target):
    """Nearer range a and farther b with b * K1 - a * K2 close to target."""
    best = None
    for _ in range(300):
        near = int(math.exp(rng.uniform(math.log(300), math.log(60000))))
        far = (near * k1 - target) // k2
        if not near <= far <= 0xFFFF:
            continue
        for candidate in (far, far + 1):
            error = abs(near * k1 - candidate * k2 - target)
            if candidate <= 0xFFFF and (best is None or error < best[0]):
                best = (error, near, candidate)
    return best[1], best[2]


def beam_threshold(case, paint, first_column):
    """Left-neighbour pairs within a few LSBs of the beam threshold.

    Pairs sit on every other row from FAR_ROWS up, in two adjacent columns
    followed by an empty one, so each pair is joined or not by the left test
    alone. The ranges spread over the whole scale and every K setting runs
    both orders of the pair.
    """
    settings = [BEAMS[0], beam_constants(ALPHA_COLUMN, 2.0), beam_constants(ALPHA_COLUMN, 12.0),
                beam_constants(ALPHA_COLUMN, 30.0)]
    joined = split = 0
    column = first_column
    for k1, k2 in settings:
        case.frame(TARGET_BEAM, index=0, data=(k2 << 16) | k1)
        start = column
        for _ in range(3):
            for row in range(FAR_ROWS, ROWS - 1, 2):
                magnitude = int(math.exp(case.rng.uniform(0.0, math.log(4096))))
                target = magnitude if case.rng.random() < 0.5 else 1 - magnitude
                near, far = threshold_pair(case.rng, k1, k2, target)
                if near * k1 > far * k2:
                    joined += 1
                else:
                    split += 1
                left, right = (near, far) if case.rng.random() < 0.5 else (far, near)
                paint.rect(0, [column], [row], left)
                paint.rect(0, [column + 1], [row], right)
            column += 3
        play(case, paint, {0: range(start, column)})
    case.frame(TARGET_BEAM, index=0, data=(BEAMS[0][1] << 16) | BEAMS[0][0])
    require(joined > 40 and split > 40, "shapes: threshold pairs all on one side")


def run_seam(case):
    configure(case, timeout=2)
    paint = Painted()

    def car_range(column, row):
        return 2200 + 2 * abs(column_distance(column, 2044) - 5) + (row - 160)

    # T = 2 across the seam
    paint.rect(0, span(2044, 6), range(160, 201), car_range)
    paint.rect(0, [2040], range(220, 251), 1800)
    paint.rect(0, [12], range(170, 181), 2600)
    paint.rect(0, [11], range(220, 231), 2700)
    play(case, paint, {0: span(2036, 14)})
    case.idle(LONG_IDLE)
    case.expect_status()
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.expect_status()

    # T = 1023, with a jump of exactly T columns
    case.frame(TARGET_TIMEOUT, data=1023)
    paint.rect(1, span(2044, 6), range(160, 201), car_range)
    paint.rect(1, [13], range(170, 181), 2600)
    paint.rect(1, [14], range(220, 231), 2700)
    play(case, paint, {1: span(2036, 14) + [14 + 1023]})
    case.idle(LONG_IDLE)
    case.expect_status()
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.expect_status()

    # T written as 0 is taken as 2
    case.frame(TARGET_TIMEOUT, data=0)
    paint.rect(2, range(100, 107), range(160, 166), 2300)
    paint.rect(2, [104], range(180, 186), 2600)
    paint.rect(2, [103], range(220, 226), 2700)
    play(case, paint, {2: range(100, 107)})
    case.idle(LONG_IDLE)
    case.expect_status()
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.expect_status()

    # A full revolution on row 0 alone. The other rows are left out so that the
    # run fits, and the idle lets the write of (c, 0) land before (c, 255) reads it.
    case.frame(TARGET_TIMEOUT, data=2)

    def ring_scene(head, column):
        return [(0, 1, 250 + (column * 7) % 5, "object"), (255, 0, 0, None)]

    columns = span(0, COLUMNS - 1) + span(0, 5)
    hooks = {(3, column, 255): [lambda: case.idle(32)] for column in columns}
    play(case, ring_scene, {3: columns}, hooks=hooks)
    case.finish()

    extents = {(emission.word.head, emission.word.first, emission.word.last, emission.flush,
                emission.either)
               for emission in case.model.emissions if emission.word.count > 0}
    for expected in [(0, 2044, 6, 0, False), (1, 2044, 6, 0, False), (0, 12, 12, 1, False),
                     (0, 11, 11, 0, False), (1, 14, 14, 1, False), (1, 13, 13, 0, False),
                     (2, 104, 104, 1, False), (2, 103, 103, 0, False), (3, 6, 5, 1, False)]:
        require(expected in extents, f"seam: no component {expected}")


def run_merges(case):
    configure(case, timeout=8)
    paint = Painted()

    # twenty-bar staircase: the top bar is oldest, so one column of links
    # builds the parent chain 19 -> 18 -> ... -> 0
    for bar in range(20):
        paint.rect(0, range(bar, 23), [208 - 2 * bar], 2500)
    paint.rect(0, [20], range(170, 209), 2500)
    play(case, paint, {0: range(0, 24)})
    require(case.model.stats.deepest_find >= 19, "merges: staircase gave no 19-step find")
    require(len(live_roots(case, 0)) == 1, "merges: staircase split")
    staircase_reads = case.model.stats.extra_reads

    # comb with a merge on every beat of its spine
    low, high = 2500, 2575
    spine = 2537
    require(not connects(1, low, high), "merges: comb teeth would join upwards")
    require(connects(0, low, spine) and connects(0, high, spine), "merges: spine misses teeth")
    paint.rect(0, range(30, 39), range(160, 200), lambda column, row: low if row % 2 == 0 else high)
    paint.rect(0, [35], range(160, 200), spine)
    merges_before = case.model.stats.merges
    play(case, paint, {0: range(24, 40)})
    comb = [merge.beat for merge in case.model.merge_records[merges_before:]]
    require(len(comb) == 39 and comb[-1] - comb[0] == 38, "merges: comb merges not back to back")

    # four heads, each merging on alternate rows, interleaved beat by beat
    for head in range(4):
        for bar in range(160, 199, 2):
            paint.rect(head, range(40, 47), [bar], 2600 + 100 * head)
        paint.rect(head, [44], range(160, 199), 2600 + 100 * head)
    play(case, paint, {head: range(40, 48) for head in range(4)})

    # U shapes
    paint.rect(0, range(50, 63), range(220, 225), 3000)
    paint.rect(0, range(52, 63), range(170, 174), 3000)
    paint.rect(0, range(48, 64), range(160, 164), 3000)
    paint.rect(0, [60], range(170, 225), 3000)
    paint.rect(0, [61], range(160, 171), 3000)
    paint.rect(0, range(66, 71), range(160, 164), 3200)
    paint.rect(0, range(66, 71), range(180, 184), 3200)
    paint.rect(0, range(66, 71), range(200, 204), 3200)
    paint.rect(0, [70], range(160, 204), 3200)
    paint.rect(1, range(50, 67), range(160, 164), 2800)
    paint.rect(1, range(50, 67), range(240, 244), 2800)
    paint.rect(1, range(54, 67), range(180, 184), 2800)
    paint.rect(1, range(54, 67), range(220, 224), 2800)
    paint.rect(1, [60], range(180, 224), 2800)
    paint.rect(1, [66], range(160, 244), 2800)
    play(case, paint, {0: range(48, 72), 1: range(48, 72)}, order="random")
    require(case.model.stats.extra_reads > staircase_reads,
            "merges: no multi-step find outside the staircase")

    stale_parents(case, paint)
    case.finish()


def stale_parents(case, paint):
    """Labels taken again after they were merged children.

    A freed label keeps its old parent entry, so a find that missed its
    root bit or a recent merge would follow that entry to label 0. First
    nearly the whole pool is merged into label 0 and timed out. Then label 0
    is taken by a single cell that stays live, and the reused labels go
    through joins and bursts of merges that must never reach it.
    """
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.expect_status()

    # ten combs of 47 teeth joined through row 160, so labels 1 to 470 end as children of 0
    case.frame(TARGET_TIMEOUT, data=40)
    teeth, link = (2500, 2600), 2550
    require(connects(0, link, teeth[0]) and connects(0, link, teeth[1])
            and not connects(0, teeth[0], teeth[1]) and not connects(1, link, teeth[0]),
            "merges: comb ranges do not separate")
    for group in range(10):
        column = 300 + 2 * group
        paint.rect(1, [column], [160], link)
        paint.rect(1, [column], range(162, 256, 2), teeth[group % 2])
        paint.rect(1, [column + 1], range(160, 256), teeth[group % 2])
    merges_before = len(case.model.merge_records)
    play(case, paint, {1: range(300, 320)})
    records = case.model.merge_records[merges_before:]
    require(len(records) == 470 and {merge.root for merge in records} == {0},
            "merges: combs did not end in label 0")
    play(case, paint, {1: [360]})
    case.frame(TARGET_TIMEOUT, data=8)
    case.idle(LONG_IDLE)
    case.expect_status()

    # label 0 alone, labels from 192 up taken again and joined
    ranges = (2500, 3000)
    for column in range(400, 404):
        paint.rect(1, [column], range(160, 256, 2), ranges[column % 2])
    paint.rect(1, [404, 405], range(160, 256, 2), ranges[0])
    beats_before = len(case.model.results)
    play(case, paint, {1: range(400, 406)})
    labels = [result.word & 0x1FF for result in case.model.results[beats_before:]
              if result.word >> 30 == CLASS_OBJECT]
    require(labels[0] == 0 and labels.count(192) == 2,
            "merges: label 192 not taken again and joined")

    merge_bursts(case, paint, (((2,), 500), ((0, 3), 504)))
    require(case.model.root[0] and 0 in case.model.head_labels[1],
            "merges: label 0 did not stay a root through the bursts")


def merge_bursts(case, paint, sections):
    """Runs of back-to-back merges, each closed by a beat that needs the oldest.

    Column c - 2 holds a bar of range A, column c - 1 the bar's two ends with
    k cells of ranges B and C between them, and column c a spine of range S.
    Every middle cell is a separate component, so the spine merges k + 1
    labels in a row and its next beat finds the bar's end, merged k + 1
    merges before.
    """
    spine, bar, middle = 2500, 2425, (2577, 2525)
    require(all(connects(0, spine, value) for value in (bar,) + middle)
            and not connects(0, bar, middle[0]) and not connects(0, bar, middle[1])
            and not connects(1, middle[0], middle[1]) and not connects(1, bar, middle[0])
            and not connects(1, bar, middle[1]),
            "merges: burst ranges do not separate")
    merges_before = case.model.stats.merges
    for heads, first in sections:
        for head in heads:
            row = 160
            for inner in (2, 3, 4, 5, 6, 2, 3, 4, 5, 6):
                paint.rect(head, [first], range(row, row + inner + 2), bar)
                paint.rect(head, [first + 1], [row, row + inner + 1], bar)
                for step in range(inner):
                    paint.rect(head, [first + 1], [row + 1 + step], middle[step % 2])
                row += inner + 3
            paint.rect(head, [first + 2], range(160, row), spine)
        play(case, paint, {head: range(first, first + 4) for head in heads}, order="round")
    sections_played = sum(len(heads) for heads, _ in sections)
    require(case.model.stats.merges - merges_before == sections_played * (2 * sum(range(3, 8)) - 1),
            "merges: bursts did not merge as planned")


def ramp_world(head, rng):
    solids = car(8, 14.0, 0.3, MOUNT_METRES[head]) + pole(20, 9.0, 0.1, 5.0, MOUNT_METRES[head])
    return World(head, solids, ramp=(9.0, 30.0, 6.0), dropout=0.005, rng=rng)


def run_ring(case):
    configure(case, timeout=8)
    worlds = {head: ramp_world(head, random.Random(50 + head)) for head in (0, 1)}

    def scene(head, column):
        return worlds[head](head, column)

    def ground_change(head, degrees):
        return lambda: case.frame(TARGET_GROUND, index=head,
                                  data=(MOUNT[head] << 16) | slope_code(degrees))

    def refused_write():
        case.frame(TARGET_ELEVATION, row=60, data=ELEVATION[60] & 0xFFFF)
        case.expect_status()
        case.control(CONTROL_ENABLE | CONTROL_CLEAR)
        case.expect_status()

    def disabled_write():
        case.control(0)
        case.expect_status()
        case.frame(TARGET_ELEVATION, row=60, data=elevation_entry(elevation_degrees(60) + 6.0))
        case.control(CONTROL_ENABLE)

    stricter = [beam_constants(alpha, 14.0)
                for alpha in (ALPHA_COLUMN, ALPHA_ROW, ALPHA_DIAGONAL, ALPHA_DIAGONAL)]

    def beam_change():
        for direction, (k1, k2) in enumerate(stricter):
            case.frame(TARGET_BEAM, index=direction, data=(k2 << 16) | k1)
    hooks = {
        (0, 8, 40): [ground_change(0, 4.0), ground_change(1, 4.0)],
        (0, 16, 0): [lambda: case.hold(HOLD_LABEL, 3000)],
        (0, 16, 60): [lambda: case.frame(TARGET_TIMEOUT, data=4)],
        (0, 20, 100): [refused_write],
        (0, 22, 0): [disabled_write],
        (1, 26, 30): [ground_change(1, 8.0)],
    }
    if "keep_beam" not in case.variants:
        hooks[(0, 14, 128)] = [beam_change]
    play(case, scene, {0: range(0, 32), 1: range(0, 32)}, order="random", hooks=hooks)
    case.finish()


def run_flush(case):
    configure(case, timeout=10)
    paint = Painted()
    paint.rect(0, range(2, 12), range(190, 210), 2600)
    paint.rect(1, range(2, 12), range(190, 210), 2800)
    paint.rect(0, range(12, 22), range(190, 210), 2650)
    paint.rect(1, range(12, 26), range(190, 210), 2850)
    for head in (2, 3):
        paint.rect(head, range(96, 101), range(170, 200), 2400 + 100 * head)
        paint.rect(head, range(130, 170), range(170, 200), 2400 + 100 * head)

    def flush_here():
        case.control(CONTROL_ENABLE | CONTROL_FLUSH)
        case.expect_status()

    # flush in mid-column, both heads inside an object
    play(case, paint, {0: range(0, 12), 1: range(0, 12)}, hooks={(0, 8, 200): [flush_here]})

    # two flushes in a row while head 1 is idle
    play(case, paint, {0: range(12, 14)})
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.expect_status()
    play(case, paint, {0: range(14, 18), 1: range(12, 16)})

    # head 0 pauses and resumes at its next column, head 1 skips column 21
    play(case, paint, {1: range(16, 20)})
    case.idle(300)
    play(case, paint, {0: range(18, 22), 1: [20, 22, 23, 24, 25]})

    # restarts: 100 to 133 shares a 5-bit tag, 100 to 165 a 6-bit tag
    play(case, paint, {2: list(range(95, 101)) + list(range(133, 137)),
                       3: list(range(95, 101)) + list(range(165, 169))})
    case.idle(LONG_IDLE)
    case.expect_status()
    held_flush(case)
    live_flush(case)
    case.finish()


def held_flush(case):
    """A flush that arrives while the back end holds beats behind a full label queue.

    With lbl_ready held low, a few empty beats fill the label queue and the
    two object beats behind them stop inside the back end while the front
    end runs empty. The flush must wait for them, so they are described by
    it, and the next column's cells in the same rows start a new component.
    The number of empty beats is swept because where the two beats stop
    depends on the queue depth.
    """
    paint = Painted()
    row = 200
    for index, empty_beats in enumerate(range(2, 10)):
        column = 220 + 4 * index
        paint.rect(0, [column, column + 1], [row, row + 1], 2600)

        def hold():
            case.idle(64)
            case.hold(HOLD_LABEL, 3000)

        def flush():
            case.control(CONTROL_ENABLE | CONTROL_FLUSH)

        case.control(CONTROL_ENABLE | CONTROL_FLUSH)
        case.expect_status()
        play(case, paint, {0: [column, column + 1]},
             hooks={(0, column, row - empty_beats): [hold], (0, column, row + 2): [flush]})


def live_flush(case):
    """A flush shifted in while beats stream on.

    The core takes it a few hundred beats after the frame starts, at a point
    that depends on the ring's clock phase. Every object return from here to
    the final flush is a component of its own, and none times out, so the
    expected outputs are the same wherever the flush lands. A settled flush
    first empties the pool, because the window's columns would time out
    anything older before the live flush arrives. The four ranges
    are far enough apart that no neighbour in any direction connects.
    """
    ranges = (5000, 7500, 11250, 16900)
    require(not any(connects(direction, first, second)
                    for direction in range(4) for first in ranges for second in ranges
                    if first != second), "flush: live flush ranges connect")
    paint = Painted()
    for head in (0, 1):
        for column in range(200, 203):
            paint.rect(head, [column], range(160, 256),
                       lambda column, row: ranges[(column + 2 * row) % 4])
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.expect_status()
    case.live_frame(TARGET_CONTROL, data=CONTROL_ENABLE | CONTROL_FLUSH)
    play(case, paint, {0: range(200, 203), 1: range(200, 201)})
    require(case.model.live < 400, "flush: live flush window holds too many labels")


def run_exhaust(case):
    configure(case, timeout=1023)
    paint = Painted()
    for column in range(0, 22, 2):
        paint.rect(0, [column], range(160, 256, 2), 3000 + 10 * column)
    paint.rect(0, [21], [160, 161, 224, 225], 3200)
    paint.rect(0, [22], range(200, 256, 2), 3220)
    play(case, paint, {0: range(0, 24)})
    require(case.model.exhausted and case.model.live == LABELS, "exhaust: pool not exhausted")
    require(case.model.stats.classes[CLASS_UNLABELLED] > 0, "exhaust: no class 3 return")
    case.expect_status()
    case.control(CONTROL_ENABLE | CONTROL_FLUSH)
    case.expect_status()
    case.control(CONTROL_ENABLE | CONTROL_CLEAR)
    case.expect_status()
    paint.rect(0, range(26, 30), range(170, 190), 2500)
    paint.rect(0, range(27, 29), range(220, 240), 2700)
    play(case, paint, {0: range(24, 32)})
    case.expect_status()
    case.finish()


def run_malformed(case):
    case.junk = True
    configure(case, timeout=8)
    paint = Painted()
    paint.rect(0, range(2, 11), range(181, 201), 2600)
    paint.rect(1, range(2, 16), range(181, 201), 2800)
    paint.rect(1, range(2, 6), [0], 260)

    def scene(head, column):
        cells = paint(head, column)
        if head == 0 and column == 5:
            cells = [cell for cell in cells if cell[0] != 200]
        if head == 0 and column == 7:
            cells.insert(191, (190, 1, 16000, None))
        if head == 0 and column == 8:
            cells.insert(196, (195, 0, 0, None))
        if head == 0 and column == 9:
            cells = cells[1:]
        if head == 1 and column == 3:
            cells = cells[:-1]
        return cells

    play(case, scene, {0: range(0, 14), 1: [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 15, 16]})
    case.finish()


def run_backpressure(case):
    configure(case, timeout=8)
    starts = [300, 800, 1300, 1800]
    worlds = {head: random_world(head, starts[head], 20, case.rng, noise=0.001)
              for head in range(4)}
    paint = Painted()
    for bar in range(160, 199, 2):
        paint.rect(2, span(starts[2] + 4, starts[2] + 12), [bar], 2600)
    paint.rect(2, [starts[2] + 10], range(160, 199), 2600)

    def scene(head, column):
        cells = worlds[head](head, column)
        return [(row, 1, paint.cell(head, column, row), "object")
                if paint.cell(head, column, row) is not None else (row, flag, range_, intent)
                for row, flag, range_, intent in cells]

    hooks = {}
    for column, stream, cycles in [(2, HOLD_LABEL, 3000), (6, HOLD_OBJECT, 6000),
                                   (10, HOLD_BOTH, 4000), (15, HOLD_OBJECT, 20000)]:
        hooks[(0, starts[0] + column, 128)] = [lambda stream=stream, cycles=cycles:
                                               case.hold(stream, cycles)]
    for column in range(0, 20, 2):
        hooks.setdefault((1, starts[1] + column, 64), []).append(
            lambda: case.hold(HOLD_BOTH, 40))
    play(case, scene, {head: span(starts[head], starts[head] + 19) for head in range(4)},
         order="random", hooks=hooks)
    case.finish()


def run_reset(case):
    configure(case, timeout=8)
    worlds = {head: random_world(head, 0, 20, case.rng) for head in (0, 1)}

    def scene(head, column):
        return worlds[head](head, column)

    play(case, scene, {0: range(0, 10), 1: range(0, 10)}, order="random")
    case.restart()
    case.control(CONTROL_CLEAR)
    configure(case, timeout=8)
    play(case, scene, {0: range(10, 20), 1: range(10, 20)}, order="random")
    case.finish()


def run_diag(case):
    configure(case, timeout=8)
    paint = Painted()
    for step in range(19):
        paint.rect(0, [2 + step], [170 + step], 2500)
        paint.rect(0, [2 + step], [240 - step], 2600)
        paint.rect(1, [2 + step], [200 + abs(step - 9)], 2700)
        paint.rect(1, [2 + step], [230 - abs(step - 9)], 2800)
    for block in range(6):
        paint.rect(0, range(4 + 2 * block, 6 + 2 * block), range(160 - 2 * block, 162 - 2 * block),
                   2900)
    speckle = random.Random(7)
    for head in (0, 1):
        for column in range(24, 44):
            for row in range(170, 200):
                if speckle.random() < 0.35:
                    paint.rect(head, [column], [row], 2500 + speckle.randrange(20))
    play(case, paint, {0: range(0, 46), 1: range(0, 46)})
    case.finish()
    require(case.model.stats.stale_diagonals > 0, "diag: no diagonal label was a merged child")


def run_pieces(case):
    """Column c in thirteen pieces, then columns c+1 to c+3 whole.

    The settings are the bring-up of the integration notes. Column c+1 joins
    the pieces one merge each, and the rows between two merges see the same
    merged child on the left and on both diagonals.
    """
    for row in range(ROWS):
        case.frame(TARGET_ELEVATION, row=row, data=0xFFFF)
    case.frame(TARGET_TIMEOUT, data=1023)
    for head in range(4):
        case.frame(TARGET_GROUND, index=head, data=1 << 16)
    for direction in range(4):
        case.frame(TARGET_BEAM, index=direction, data=(29491 << 16) | 32768)
    case.expect_status()
    case.control(CONTROL_ENABLE)

    first = 100
    for column in range(first, first + 4):
        for row in range(ROWS):
            echo = row < 128 and not (column == first and row % 10 == 9)
            case.beat(0, column, row, int(echo), 1000 if echo else 0, "object" if echo else None)
    merges = [merge for merge in case.model.merge_records if merge.column == first + 1]
    require(len(case.model.merge_records) == 12 and len(merges) == 12,
            "pieces: column c+1 did not join the thirteen pieces")
    case.finish()


def run_triple(case):
    """Left and both diagonals on three labels of one component, none joined above.

    Column c-2 holds a piece D every ten rows. In column c-1 the cell on row
    r - 1 starts A and the cell on row r + 1 starts C, and both are merged
    into D by the cells below them. The single return of column c on row r
    then meets D on the left, A on the low diagonal and C on the high one.
    Each diagonal needs one parent read to reach D, so no merge is due.
    """
    for row in range(ROWS):
        case.frame(TARGET_ELEVATION, row=row, data=0xFFFF)
    case.frame(TARGET_TIMEOUT, data=1023)
    for head in range(4):
        case.frame(TARGET_GROUND, index=head, data=1 << 16)
    beams = [(32768, 29491)] * 4
    for direction, (k1, k2) in enumerate(beams):
        case.frame(TARGET_BEAM, index=direction, data=(k2 << 16) | k1)
    case.expect_status()
    case.control(CONTROL_ENABLE)

    piece, above, link, below, joint, single = 1150, 1000, 1070, 950, 1045, 1040
    require(not connects(0, above, piece, beams) and not connects(3, above, piece, beams),
            "triple: A would join D")
    require(all(connects(direction, link, other, beams)
                for direction, other in ((0, piece), (1, above), (2, piece), (3, piece))),
            "triple: the link cell misses A or D")
    require(not any(connects(direction, below, other, beams)
                    for direction, other in ((0, piece), (1, link), (2, piece), (3, piece))),
            "triple: C would join an older label")
    require(connects(0, joint, piece, beams) and connects(1, joint, below, beams),
            "triple: the joint cell misses C or D")
    require(all(connects(direction, single, other, beams)
                for direction, other in ((0, link), (2, above), (3, below))),
            "triple: the return of column c misses a neighbour")

    first = 100
    rows = range(10, ROWS, 10)
    cells = {first: {}, first + 1: {}, first + 2: {}, first + 3: {}}
    for row in rows:
        for step in range(-1, 5):
            cells[first][row + step] = piece
        cells[first + 1].update({row - 1: above, row: link, row + 1: below, row + 2: joint})
        cells[first + 2][row] = single

    stats = case.model.stats
    before = {}
    for column, echoes in cells.items():
        before[column] = (stats.extra_reads, stats.stale_diagonals)
        for row in range(ROWS):
            echo = echoes.get(row)
            case.beat(0, column, row, int(echo is not None), echo or 0,
                      None if echo is None else "object")

    # A and C merged into D in column c-1, and nothing merged in column c
    merges = [merge.column for merge in case.model.merge_records]
    require(merges.count(first + 1) == 2 * len(rows) and len(merges) == 2 * len(rows),
            "triple: column c-1 did not merge A and C into D")
    require(stats.extra_reads == before[first + 2][0] and stats.deepest_find <= 1,
            "triple: a find took more than one read")
    require(before[first + 3][1] - before[first + 2][1] == (case.dirs - 2) * len(rows),
            "triple: the diagonals of column c are not merged children")

    # column c holds one object return per row r, labelled D
    words = [unpack_label_word(result.word) for result in case.model.results]
    objects = [(word["column"], word["row"], word["label"]) for word in words
               if word["class"] == CLASS_OBJECT]
    pieces = {row: label for column, row, label in objects if column == first}
    require([(row, label) for column, row, label in objects if column == first + 2]
            == [(row, pieces[row]) for row in rows], "triple: column c is not one return of D per row")
    case.finish()


def run_ahead_merge(case):
    """A label read ahead for the next beat whose root that beat's head then merges.

    Every twelve rows, column c-2 starts W on rows r-6 to r-2 and then X on
    rows r-1 to r+2, so W is the lower label. In column c-1, W goes on, the
    cell on row r-1 joins X, the cell on row r+1 starts Y, and the cell below
    merges Y into X. In column c the return on row r meets W above and X on
    the low diagonal, so it merges X into W, while its high diagonal holds Y
    and does not connect. The return on row r+1 meets only Y on the left,
    whose root is now W.
    """
    for row in range(ROWS):
        case.frame(TARGET_ELEVATION, row=row, data=0xFFFF)
    case.frame(TARGET_TIMEOUT, data=1023)
    for head in range(4):
        case.frame(TARGET_GROUND, index=head, data=1 << 16)
    beams = [(32768, 29491)] * 4
    for direction, (k1, k2) in enumerate(beams):
        case.frame(TARGET_BEAM, index=direction, data=(k2 << 16) | k1)
    case.expect_status()
    case.control(CONTROL_ENABLE)

    low, high, start, joint, merge, follow = 1500, 1700, 1300, 1400, 1600, 1250
    require(not any(connects(direction, low, high, beams) for direction in range(4)),
            "ahead_merge: W and X would join")
    require(not any(connects(direction, start, low, beams) for direction in range(4)),
            "ahead_merge: Y would join X")
    require(connects(0, joint, low, beams) and connects(1, joint, start, beams),
            "ahead_merge: the joint cell misses X or Y")
    require(connects(1, merge, high, beams) and connects(2, merge, low, beams)
            and not connects(3, merge, start, beams), "ahead_merge: the merging return is wrong")
    require(connects(0, follow, start, beams) and not connects(1, follow, merge, beams)
            and not connects(3, follow, joint, beams), "ahead_merge: the following return is wrong")

    first = 100
    rows = range(10, ROWS - 3, 12)
    cells = {first: {}, first + 1: {}, first + 2: {}, first + 3: {}}
    for row in rows:
        for step in range(-6, -1):
            cells[first][row + step] = high
            cells[first + 1][row + step] = high
        for step in range(-1, 3):
            cells[first][row + step] = low
        cells[first + 1].update({row - 1: low, row + 1: start, row + 2: joint})
        for step in range(-6, 0):
            cells[first + 2][row + step] = high
        cells[first + 2].update({row: merge, row + 1: follow})

    for column, echoes in cells.items():
        for row in range(ROWS):
            echo = echoes.get(row)
            case.beat(0, column, row, int(echo is not None), echo or 0,
                      None if echo is None else "object")

    # Y into X in column c-1, then X into W in column c
    merges = [merge.column for merge in case.model.merge_records]
    require(merges.count(first + 1) == len(rows) and merges.count(first + 2) == len(rows)
            and len(merges) == 2 * len(rows), "ahead_merge: the merges are not one per row in c-1 and c")

    # the return on row r+1 takes the label of the return on row r
    words = [unpack_label_word(result.word) for result in case.model.results]
    labels = {(word["column"], word["row"]): word["label"] for word in words
              if word["class"] == CLASS_OBJECT}
    require(all(labels[(first + 2, row + 1)] == labels[(first + 2, row)] for row in rows),
            "ahead_merge: the return on row r+1 does not take the merged root")
    case.finish()


def run_both_copies(case):
    """A return that reads two merged children in the two copies in one cycle.

    On each head, column c-3 starts W on row r+5. Column c-2 starts P on rows
    r to r+2, starts V on row r+3 and carries W on. In column c-1 the cell on
    row r joins P, the cell on row r+1 starts B, the cell on row r+2 merges B
    into V and the cells on rows r+3 and r+4 merge P into W. In column c the
    head repeats row r-40, an empty cell, between rows r-1 and r, so its last
    beat left no entry for P or B, and the return on row r meets P on the left
    and B on the high diagonal: copy 0 reads P's parent W and copy 1 B's
    parent V, and the return merges V into W. Taking either parent for both
    labels finds one root and leaves V and W apart. With rows in order, as
    the return stream is specified, each beat finds its left in an entry and
    reads only its high diagonal, so only such malformed input puts a needed
    label in copy 1. The pattern is repeated on three groups of columns.
    """
    require(case.dirs == 4, "both_copies: needs the high diagonal, NEIGHBOR_DIRS 4")
    for row in range(ROWS):
        case.frame(TARGET_ELEVATION, row=row, data=0xFFFF)
    case.frame(TARGET_TIMEOUT, data=1023)
    for head in range(4):
        case.frame(TARGET_GROUND, index=head, data=1 << 16)
    beams = [(32768, 29491)] * 4
    for direction, (k1, k2) in enumerate(beams):
        case.frame(TARGET_BEAM, index=direction, data=(k2 << 16) | k1)
    case.expect_status()
    case.control(CONTROL_ENABLE)

    near, far, bridge = 1000, 1200, 1100
    require(not any(connects(direction, near, far, beams) for direction in range(4)),
            "both_copies: P and B would join")
    require(connects(0, bridge, near, beams) and connects(3, bridge, far, beams),
            "both_copies: the return of column c misses P or B")

    top, repeat = 50, 10
    groups = [99 + 5 * group for group in range(3)]
    cells = {}
    for base in groups:
        cells[base] = {5: near}
        cells[base + 1] = {0: near, 1: near, 2: near, 3: far, 5: near}
        cells[base + 2] = {0: near, 1: far, 2: far, 3: near, 4: near}
        cells[base + 3] = {0: bridge}

    def label_at(head, column, row):
        for result in reversed(case.model.results):
            word = unpack_label_word(result.word)
            if (word["head"], word["column"], word["row"]) == (head, column, row):
                return word["label"]
        raise ModelError(f"both_copies: no label word for head {head} ({column}, {row})")

    model = case.model
    for column in range(groups[0], groups[-1] + 4):
        if column - 3 in groups:
            # P and B are merged children of two different roots
            for head in range(4):
                left, high = label_at(head, column - 1, top), label_at(head, column - 1, top + 1)
                require(not model.root[left] and not model.root[high]
                        and model.root[model.parent[left]] and model.root[model.parent[high]]
                        and model.parent[left] != model.parent[high],
                        "both_copies: the left and high diagonal are not children of two roots")
        for head in range(4):
            echoes = cells.get(column, {})
            rows = list(range(ROWS))
            if column - 3 in groups:
                rows.insert(top, repeat)
            for row in rows:
                echo = echoes.get(row - top)
                case.beat(head, column, row, int(echo is not None), echo or 0,
                          None if echo is None else "object")

    # per head and group: B into V and P into W in column c-1, V into W in column c
    merges = [merge.column for merge in case.model.merge_records]
    require(all(merges.count(base + 2) == 8 and merges.count(base + 3) == 4 for base in groups)
            and len(merges) == 12 * len(groups), "both_copies: the merges are not the planned ones")
    require(len(case.model.emissions) == 0, "both_copies: a component left before the flush")
    case.finish()


def run_drain(case):
    """Flushes that find beats held in the back end by a full object queue.

    With obj_ready held low, merge records of a comb on head 1 fill the
    object queue, so its next merge waits at the decision stage. The last
    beat goes to head 0 behind it and needs a 19-step find through a
    staircase chain. The stream ends there, so the front end runs empty while
    both beats are still in the back end. The flush sent now must wait for
    them, so the last beat is counted in the staircase's descriptor and its
    label word is taken before the first flush descriptor. The number of
    merges before the held one is swept because the point where the queue
    fills depends on its depth.
    """
    configure(case, timeout=1023)
    low, high, spine = 2500, 2575, 2537
    require(not connects(1, low, high), "drain: comb teeth would join upwards")
    require(connects(0, low, spine) and connects(0, high, spine), "drain: spine misses teeth")
    for index, fill in enumerate(range(4, 9)):
        base = 30 * index
        paint = Painted()

        # staircase on head 0: bar 19 (row 170) is youngest, so the link
        # column chains its label through all the others
        for bar in range(20):
            paint.rect(0, range(base + bar, base + 22), [208 - 2 * bar], 2500)
        paint.rect(0, [base + 20], range(170, 209), 2500)

        # comb on head 1 in the top rows, a merge on every spine beat but the first
        rows = range(ROWS - fill - 2, ROWS)
        paint.rect(1, [base], rows, lambda column, row: low if row % 2 == 0 else high)
        paint.rect(1, [base + 1], rows, spine)

        # head 0's last column stops below the find, so that beat ends the stream
        def scene(head, column, base=base):
            cells = paint(head, column)
            if head == 0 and column == base + 21:
                cells = cells[:170]
            return cells

        play(case, scene, {0: range(base, base + 22)})
        # the hold outlasts the flush frame's 48 ring shifts, about 240 cycles
        merges_before = case.model.stats.merges
        play(case, scene, {1: [base, base + 1]},
             hooks={(1, base + 1, rows[0]): [lambda: case.hold(HOLD_OBJECT, 2000)]})
        require(case.model.stats.merges - merges_before == fill + 1, "drain: comb merges")
        reads_before = case.model.stats.extra_reads
        case.beat(0, base + 21, 170, 1, 2500, "object")
        require(case.model.stats.extra_reads - reads_before >= 18, "drain: last beat's find is short")
        case.control(CONTROL_ENABLE | CONTROL_FLUSH)
        case.expect_status()
    case.finish()


RUNS = {
    "workload": (run_workload, "four heads interleaved at random on ray-cast scenes"),
    "latency": (run_latency, "one head, separate blobs, no merges"),
    "shapes": (run_shapes, "poles on one head, then one object on two to four heads"),
    "seam": (run_seam, "the column seam, T = 2, 1023 and 0, and a full revolution"),
    "merges": (run_merges, "staircase chain, back-to-back merges, U shapes"),
    "ring": (run_ring, "updates during traffic, ground change in mid-column, refused write"),
    "flush": (run_flush, "flushes in mid-column and back to back, skips and restarts"),
    "exhaust": (run_exhaust, "512 live labels on one head, class 3, flush and recovery"),
    "malformed": (run_malformed, "skipped and repeated rows, skipped columns"),
    "backpressure": (run_backpressure, "label and object ready held low during merges"),
    "reset": (run_reset, "stimulus for resets, expected results after the restart line"),
    "diag": (run_diag, "objects joined only through diagonal neighbours"),
    "pieces": (run_pieces, "a column in thirteen pieces joined by the next, bring-up settings"),
    "drain": (run_drain, "flushes while a full object queue holds beats in the back end"),
    "triple": (run_triple, "left and both diagonals on three labels of one component"),
    "ahead_merge": (run_ahead_merge, "a label read ahead whose root the same head then merges"),
    "both_copies": (run_both_copies, "a return that reads two merged children in the two copies"),
}

# runs that need diagonal neighbours
DIAGONAL_RUNS = ("diag", "pieces", "triple", "ahead_merge", "both_copies")

# runs that need the high diagonal
HIGH_DIAGONAL_RUNS = ("both_copies",)

SENSITIVITY = {
    "ring": [
        ({"ground_at_column_start": False}, (), "ground settings applied in mid-column"),
        ({"elevation_while_enabled": True}, (), "elevation write accepted while enabled"),
        ({}, ("keep_beam",), "beam-angle update left out"),
    ],
}


def build(name, dirs, variants=(), **options):
    function, title = RUNS[name]
    seed = 20240 + list(RUNS).index(name)
    case = Case(name, title, dirs, seed=seed, variants=variants, **options)
    function(case)
    return case


def check_sensitivity(name, dirs, case):
    words = [result.word for result in case.model.results]
    for options, variants, what in SENSITIVITY.get(name, []):
        other = build(name, dirs, variants, **options)
        other_words = [result.word for result in other.model.results]
        if other_words == words:
            raise ModelError(f"{name}: the run would not notice {what}")


# Files

def header(case, what):
    return [f"// generated by {COMMAND} --dirs {case.dirs}; do not edit",
            f"// run {case.name}: {case.title}; {what}"]


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    model = case.model
    beat_start, emission_start, merge_start = case.start
    ids = {emission.use: number
           for number, emission in enumerate(model.emissions[emission_start:])}

    lines = header(case, "op[79:76] argument[75:64] payload[63:0]")
    lines += [f"{(op << 76) | (argument << 64) | payload:020x}"
              for op, argument, payload in case.ops]
    lines.append("f" * 20)
    (folder / "script.hex").write_text("\n".join(lines) + "\n")

    lines = header(case, "component[47:32] label word[31:0], one line per beat")
    for result in model.results[beat_start:]:
        component = 0xFFFF if result.use is None else ids[model.final_use(result.use)]
        lines.append(f"{(component << 32) | result.word:012x}")
    lines.append("f" * 12)
    (folder / "labels.hex").write_text("\n".join(lines) + "\n")

    lines = header(case, "flags[147:144] component[143:128] descriptor[127:0]")
    for number, emission in enumerate(model.emissions[emission_start:]):
        flags = 2 | int(emission.either)
        lines.append(f"{(flags << 144) | (number << 128) | emission.descriptor:037x}")
    lines.append("f" * 37)
    (folder / "objects.hex").write_text("\n".join(lines) + "\n")

    lines = header(case, "beat[63:32] column[28:18] head[17:16] component[15:0]")
    for merge in model.merge_records[merge_start:]:
        component = ids[model.final_use(merge.root_use)]
        word = ((merge.beat - beat_start) << 32) | (merge.column << 18) | (merge.head << 16)
        lines.append(f"{word | component:016x}")
    lines.append("f" * 16)
    (folder / "merges.hex").write_text("\n".join(lines) + "\n")


def summary_line(case):
    stats = case.model.stats
    stalls = case.model.stall_estimate()
    cycles = stats.beats + stalls
    beats_after = case.beats
    classes = [0, 0, 0, 0]
    for result in case.model.results[case.start[0]:]:
        classes[unpack_label_word(result.word)["class"]] += 1
    return {
        "run": case.name,
        "beats": beats_after,
        "frames": stats.frames,
        "idle": stats.idle_cycles,
        "empty": classes[0],
        "ground": classes[1],
        "object": classes[2],
        "unlabelled": classes[3],
        "components": len(case.model.emissions) - case.start[1],
        "merges": len(case.model.merge_records) - case.start[2],
        "allocations": stats.allocations,
        "peak_live": stats.peak_live,
        "deepest_find": stats.deepest_find,
        "stalls": stalls,
        "ideal": stats.beats / cycles if cycles else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dirs", type=int, default=2, choices=(2, 3, 4),
                        help="NEIGHBOR_DIRS of the design under test")
    parser.add_argument("--out", type=Path, help="case folder (tests/cases for 2 directions)")
    parser.add_argument("--runs", nargs="*", help="runs to build (default: all)")
    parser.add_argument("--summary", type=Path,
                        default=REPOSITORY / "build" / "model" / "summary.txt")
    args = parser.parse_args()

    out = args.out
    if out is None:
        folder = "tests/cases" if args.dirs == 2 else f"build/model/cases_dirs{args.dirs}"
        out = REPOSITORY / folder
    names = args.runs or [name for name in RUNS if (name not in DIAGONAL_RUNS or args.dirs > 2)
                          and (name not in HIGH_DIAGONAL_RUNS or args.dirs > 3)]
    if "diag" in names and args.dirs == 2:
        parser.error("the diag run needs --dirs 3 or 4")

    rows = []
    for name in names:
        case = build(name, args.dirs)
        check_sensitivity(name, args.dirs, case)
        write_case(case, out / name)
        rows.append(summary_line(case))

    columns = list(rows[0])
    text = ["  ".join(f"{column:>12}" for column in columns)]
    for row in rows:
        text.append("  ".join(f"{row[column]:>12.3f}" if isinstance(row[column], float)
                              else f"{row[column]:>12}" for column in columns))
    report = "\n".join(text) + "\n"
    print(report, end="")
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text(f"NEIGHBOR_DIRS {args.dirs}\n" + report)


if __name__ == "__main__":
    main()
