"""Reference model of lidar_seg, bit-exact at the label and object ports."""

from dataclasses import dataclass, field

COLUMNS = 2048
ROWS = 256
LABELS = 512
COUNT_MAX = 255
TAG_MASK = 0x3F

CLASS_EMPTY = 0
CLASS_GROUND = 1
CLASS_OBJECT = 2
CLASS_UNLABELLED = 3

TARGET_CONTROL = 1
TARGET_TIMEOUT = 2
TARGET_GROUND = 3
TARGET_BEAM = 4
TARGET_ELEVATION = 5

DEFAULT_TIMEOUT = 8

# An op 2 idle of at least this many cycles lets the emitter visit every
# label, so timed-out labels are surely gone after it (obj_ready high).
CERTAIN_IDLE = 16384


class ModelError(Exception):
    """Stimulus whose outcome the model cannot predict, or that misses its aim."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def column_distance(column, older):
    return (column - older) % COLUMNS


# Arithmetic

def elevation_products(range_, entry):
    cosine = entry & 0xFFFF
    sine = signed(entry >> 16, 16)
    d = (range_ * cosine) >> 16
    z = (range_ * sine) >> 15
    return d, z


def height_code(z):
    return max(-128, min(127, z >> 4))


def ground_terms(slope, d, z):
    td = (slope * d) >> 14
    return z - td, z + td


def beam_connected(range_a, range_b, k1, k2):
    larger = max(range_a, range_b)
    smaller = min(range_a, range_b)
    return smaller * k1 > larger * k2


# Accumulators

@dataclass
class Accumulator:
    head: int
    range_min: int
    range_max: int
    height_min: int
    height_max: int
    row_min: int
    row_max: int
    first: int
    last: int
    count: int

    @classmethod
    def single(cls, head, row, column, range_, height):
        return cls(head, range_, range_, height, height, row, row, column, column, 1)

    def fold(self, other, column):
        self.range_min = min(self.range_min, other.range_min)
        self.range_max = max(self.range_max, other.range_max)
        self.height_min = min(self.height_min, other.height_min)
        self.height_max = max(self.height_max, other.height_max)
        self.row_min = min(self.row_min, other.row_min)
        self.row_max = max(self.row_max, other.row_max)
        self.count = min(COUNT_MAX, self.count + other.count)
        firsts = [wrapped_first(word, column) for word in (self, other)]
        self.first = max(firsts, key=lambda first: column_distance(column, first))
        self.last = min(self.last, other.last, key=lambda last: column_distance(column, last))


def wrapped_first(word, column):
    # A word that has wrapped a whole revolution keeps a full-circle extent
    if word.first == column and word.last != column:
        return (column + 1) % COLUMNS
    return word.first


# Port words

def pack_label_word(klass, head, row, column, label):
    return (klass << 30) | (head << 28) | (row << 20) | (column << 9) | label


def unpack_label_word(word):
    return {
        "label": word & 0x1FF,
        "column": (word >> 9) & 0x7FF,
        "row": (word >> 20) & 0xFF,
        "head": (word >> 28) & 0x3,
        "class": (word >> 30) & 0x3,
    }


def pack_descriptor(label, word, flush):
    return (
        (1 << 126)
        | (flush << 105)
        | ((word.height_max & 0xFF) << 97)
        | ((word.height_min & 0xFF) << 89)
        | (word.range_max << 73)
        | (word.range_min << 57)
        | (word.row_max << 49)
        | (word.row_min << 41)
        | (word.last << 30)
        | (word.first << 19)
        | (word.count << 11)
        | (word.head << 9)
        | label
    )


def pack_beat(head, column, row, flag, range_, intensity=0, reserved=0):
    return (
        (reserved << 46)
        | (flag << 45)
        | (head << 43)
        | (column << 32)
        | (row << 24)
        | (intensity << 16)
        | range_
    )


def unpack_beat(data):
    return {
        "range": data & 0xFFFF,
        "row": (data >> 24) & 0xFF,
        "column": (data >> 32) & 0x7FF,
        "head": (data >> 43) & 0x3,
        "flag": (data >> 45) & 0x1,
    }


def pack_frame(target, index=0, row=0, data=0):
    return (target << 44) | (index << 40) | (row << 32) | (data & 0xFFFFFFFF)


def pack_entry(range_, label, labelled, column):
    return ((column & TAG_MASK) << 26) | (labelled << 25) | (label << 16) | range_


# Model records

@dataclass
class Emission:
    use: int
    label: int
    word: Accumulator
    flush: int
    either: bool

    @property
    def descriptor(self):
        return pack_descriptor(self.label, self.word, self.flush)


@dataclass
class Merge:
    beat: int
    child: int
    root: int
    child_use: int
    root_use: int
    head: int
    column: int


@dataclass
class BeatResult:
    word: int
    use: int | None


@dataclass
class HeadState:
    slope: int = 0
    height: int = 0
    u_ground: int = 0
    v_ground: int = 0
    last_column: int | None = None
    history: bool = False
    continuous: bool = False
    window: list = field(default_factory=list)
    previous: tuple | None = None


@dataclass
class Statistics:
    beats: int = 0
    idle_cycles: int = 0
    classes: list = field(default_factory=lambda: [0, 0, 0, 0])
    allocations: int = 0
    merges: int = 0
    extra_reads: int = 0
    compressions: int = 0
    deepest_find: int = 0
    stale_diagonals: int = 0
    peak_live: int = 0
    frames: int = 0


class LidarSegModel:
    """Functional model: beats are processed one at a time, in accepted order."""

    # The two rule switches build deliberately wrong models, which the
    # generator uses to show that a run would notice the wrong behaviour.
    def __init__(self, neighbor_dirs=2, ground_at_column_start=True,
                 elevation_while_enabled=False, hazard_gap=32):
        if not 2 <= neighbor_dirs <= 4:
            raise ValueError("NEIGHBOR_DIRS is 2 to 4")
        self.neighbor_dirs = neighbor_dirs
        self.ground_at_column_start = ground_at_column_start
        self.elevation_while_enabled = elevation_while_enabled
        self.hazard_gap = hazard_gap
        self.elevation = [None] * ROWS
        self.results = []
        self.emissions = []
        self.merge_records = []
        self.use_parent = []
        self.stats = Statistics()
        self.time = 0
        self.backpressure = False
        self.core_reset()

    # Reset and settings

    def core_reset(self):
        self.enable = 0
        self.timeout = DEFAULT_TIMEOUT
        self.slope = [0] * 4
        self.height = [0] * 4
        self.k1 = [0] * 4
        self.k2 = [0] * 4
        self.find_error = 0
        self.exhausted = 0
        self.refused = 0
        self.dropped = 0
        self.heads = [HeadState() for _ in range(4)]
        self.current = [None] * 4
        self.table = [[0] * ROWS for _ in range(4)]
        self.written = [[None] * ROWS for _ in range(4)]
        self.parent = list(range(LABELS))
        self.root = [True] * LABELS
        self.free = [True] * LABELS
        self.acc = [None] * LABELS
        self.use_of_label = [None] * LABELS
        self.head_labels = [set() for _ in range(4)]
        self.live = 0
        self.pending_free = 0
        self.unsettled = []

    def ring_frame(self, frame):
        self.stats.frames += 1
        target = (frame >> 44) & 0xF
        index = (frame >> 40) & 0xF
        row = (frame >> 32) & 0xFF
        data = frame & 0xFFFFFFFF
        if target == TARGET_CONTROL:
            self.enable = data & 1
            if data & 4:
                self.find_error = self.exhausted = self.refused = self.dropped = 0
            if data & 2:
                self.flush()
        elif target == TARGET_TIMEOUT:
            self.timeout = max(2, data & 0x3FF)
            for head in range(4):
                self._time_out(head)
        elif target == TARGET_GROUND:
            head = index & 3
            self.slope[head] = data & 0xFFFF
            self.height[head] = data >> 16
            if not self.ground_at_column_start:
                self.heads[head].slope = self.slope[head]
                self.heads[head].height = self.height[head]
        elif target == TARGET_BEAM:
            direction = index & 3
            self.k1[direction] = data & 0xFFFF
            self.k2[direction] = data >> 16
        elif target == TARGET_ELEVATION:
            if self.enable and not self.elevation_while_enabled:
                self.refused = 1
            else:
                self.elevation[row] = data

    def idle(self, cycles):
        self.time += cycles
        self.stats.idle_cycles += cycles
        if cycles >= CERTAIN_IDLE and not self.backpressure:
            self._settle_timeouts()

    def note_backpressure(self):
        self.backpressure = True

    def status(self):
        """Expected status word and the mask of bits that are certain."""
        value = (
            (self.dropped << 1)
            | (self.enable << 2)
            | (self.find_error << 4)
            | (self.exhausted << 5)
            | (self.refused << 6)
        )
        mask = (1 << 48) - 1
        if self.pending_free:
            mask &= ~(0x3FF << 8)
        else:
            value |= self.live << 8
        return value, mask

    # Beats

    def beat(self, data):
        fields = unpack_beat(data)
        head = fields["head"]
        row = fields["row"]
        column = fields["column"]
        flag = fields["flag"]
        range_ = fields["range"]
        state = self.heads[head]
        if not self.enable:
            raise ModelError("beat sent while the core is disabled")
        entry = self.elevation[row]
        if entry is None:
            raise ModelError(f"elevation row {row} was never written")
        index = len(self.results)
        self.time += 1
        self.stats.beats += 1

        # column start
        if state.last_column is None or column != state.last_column:
            state.continuous = (
                state.history
                and state.last_column is not None
                and column == (state.last_column + 1) % COLUMNS
            )
            state.history = True
            if self.ground_at_column_start:
                state.slope = self.slope[head]
                state.height = self.height[head]
            state.u_ground = state.v_ground = -state.height
        elif not state.history:
            # first beat after a flush in mid-column: a new history starts
            # here, so the next column may join the rows sent from now on
            state.history = True
        state.last_column = column

        # previous-column read-ahead
        read_row = (row + 1) % ROWS
        self._check_hazard(head, read_row)
        state.window.append((read_row, self.table[head][read_row]))
        del state.window[:-3]

        # ground
        d, z = elevation_products(range_, entry)
        height = height_code(z)
        if not flag:
            klass = CLASS_EMPTY
        else:
            u, v = ground_terms(state.slope, d, z)
            if u <= state.u_ground and v >= state.v_ground:
                klass = CLASS_GROUND
                state.u_ground, state.v_ground = u, v
            else:
                klass = CLASS_OBJECT

        # union-find
        label = 0
        use = None
        if klass == CLASS_OBJECT:
            roots = self._candidate_roots(head, row, column, range_)
            word = Accumulator.single(head, row, column, range_, height)
            if not roots:
                label = self._allocate(head, word)
                if label is None:
                    klass = CLASS_UNLABELLED
                    label = 0
                    self.exhausted = 1
            else:
                label = min(roots)
                for child in sorted(roots - {label}, reverse=True):
                    self._merge(child, label, head, column, index)
                self.acc[label].fold(word, column)
            if klass == CLASS_OBJECT:
                use = self.use_of_label[label]

        labelled = int(klass == CLASS_OBJECT)
        self.table[head][row] = pack_entry(range_, label, labelled, column)
        self.written[head][row] = self.time
        state.previous = (column, row, labelled, label, range_)
        self.stats.classes[klass] += 1
        result = BeatResult(pack_label_word(klass, head, row, column, label), use)
        self.results.append(result)

        # timeout
        if self.current[head] != column:
            self.current[head] = column
            self._time_out(head)
        return result

    def _check_hazard(self, head, row):
        written = self.written[head][row]
        if written is not None and self.time - written < self.hazard_gap:
            raise ModelError(
                f"head {head} row {row}: previous-column read {self.time - written} "
                "cycles after its write, so the outcome depends on pipeline timing")

    def _window_entry(self, head, row):
        for entry_row, entry in reversed(self.heads[head].window):
            if entry_row == row:
                return entry
        return None

    def _table_candidate(self, entry, column, range_, direction):
        if entry is None:
            return None
        if not (entry >> 25) & 1:
            return None
        if entry >> 26 != (column - 1) & TAG_MASK:
            return None
        if not beam_connected(range_, entry & 0xFFFF, self.k1[direction], self.k2[direction]):
            return None
        return (entry >> 16) & 0x1FF

    def _candidate_roots(self, head, row, column, range_):
        state = self.heads[head]
        labels = []
        if state.continuous:
            labels.append((0, self._table_candidate(
                self._window_entry(head, row), column, range_, 0)))
            if self.neighbor_dirs >= 3 and row > 0:
                labels.append((2, self._table_candidate(
                    self._window_entry(head, row - 1), column, range_, 2)))
            if self.neighbor_dirs >= 4 and row < ROWS - 1:
                labels.append((3, self._table_candidate(
                    self._window_entry(head, row + 1), column, range_, 3)))
        previous = state.previous
        if (previous is not None and row > 0 and previous[0] == column
                and previous[1] == row - 1 and previous[2]
                and beam_connected(range_, previous[4], self.k1[1], self.k2[1])):
            labels.append((1, previous[3]))
        roots = set()
        for direction, label in labels:
            if label is None or self.free[label]:
                continue
            if direction >= 2 and not self.root[label]:
                self.stats.stale_diagonals += 1
            root = self._find(label)
            if not self.free[root]:
                roots.add(root)
        return roots

    def _find(self, label):
        node = label
        hops = 0
        while not self.root[node]:
            parent = self.parent[node]
            if parent >= node:
                self.find_error = 1
                break
            node = parent
            hops += 1
        self.stats.deepest_find = max(self.stats.deepest_find, hops)
        if hops >= 2:
            self.stats.extra_reads += hops - 1
            self.stats.compressions += 1
            self.parent[label] = node
        return node

    def _allocate(self, head, word):
        # Exhaustion must not hinge on how soon the emitter frees timed-out labels
        if self.live < LABELS <= self.live + self.pending_free:
            raise ModelError("label pool within reach of exhaustion while timed-out "
                             "labels may still be unfreed")
        if self.live == LABELS:
            return None
        label = self.free.index(True)
        self.free[label] = False
        self.root[label] = True
        self.parent[label] = label
        self.acc[label] = word
        self.use_of_label[label] = len(self.use_parent)
        self.use_parent.append(None)
        self.head_labels[head].add(label)
        self.live += 1
        self.stats.allocations += 1
        self.stats.peak_live = max(self.stats.peak_live, self.live)
        return label

    def _merge(self, child, root, head, column, index):
        self.parent[child] = root
        self.root[child] = False
        child_use = self.use_of_label[child]
        root_use = self.use_of_label[root]
        self.use_parent[child_use] = root_use
        self.merge_records.append(Merge(index, child, root, child_use, root_use, head, column))
        self.stats.merges += 1
        word = self.acc[child]
        self.acc[root].fold(word, column)
        word.count = 0
        word.last = column

    def _release(self, label):
        self.free[label] = True
        self.root[label] = True
        self.head_labels[self.acc[label].head].discard(label)
        self.acc[label] = None
        self.use_of_label[label] = None
        self.live -= 1

    def _emit(self, label, flush):
        emission = Emission(self.use_of_label[label], label, self.acc[label], flush,
                            either=not flush)
        self.emissions.append(emission)
        return emission

    def _time_out(self, head):
        current = self.current[head]
        if current is None:
            return
        for label in sorted(self.head_labels[head]):
            word = self.acc[label]
            if column_distance(current, word.last) <= self.timeout:
                continue
            if self.root[label]:
                self.unsettled.append(self._emit(label, flush=0))
            self._release(label)
            self.pending_free += 1

    def _settle_timeouts(self):
        for emission in self.unsettled:
            emission.either = False
        self.unsettled = []
        self.pending_free = 0

    def flush(self):
        for label in range(LABELS):
            if self.free[label]:
                continue
            if self.root[label]:
                self._emit(label, flush=1)
            self._release(label)
        self.unsettled = []
        self.pending_free = 0
        self.table = [[0] * ROWS for _ in range(4)]
        self.written = [[None] * ROWS for _ in range(4)]
        for state in self.heads:
            state.window = []
            state.previous = None
            state.history = False
            state.continuous = False

    # Results

    def final_use(self, use):
        while self.use_parent[use] is not None:
            use = self.use_parent[use]
        return use

    def component_ids(self):
        """Map each emitted root use to its component id, in emission order."""
        return {emission.use: number for number, emission in enumerate(self.emissions)}

    def stall_estimate(self):
        # Merges, extra find reads and compression writes. Forced emitter
        # slots and full queues are left out.
        return self.stats.merges + self.stats.extra_reads + self.stats.compressions
