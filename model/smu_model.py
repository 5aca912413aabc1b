#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field
from pathlib import Path

COLUMNS = 128
CHANNELS = 32
FORWARD_SAMPLES = 64
REVERSE_SAMPLES = 16
TILES = 8
SCORE_HIGH = (1 << 19) - 1
SCORE_LOW = -(1 << 19)
WEIGHT_ONE = 1 << 14
POSITION_MAX = 8191
S_BITS = 18
P_BITS = 24


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# table entries from integer powers, so float rounding never decides one
def _table_entry(f):
    limit = 1 << (14 * 64)
    low, high = 0, 1 << 14
    while low < high:
        middle = (low + high + 1) // 2
        if middle ** 64 << f <= limit:
            low = middle
        else:
            high = middle - 1
    return low


TABLE = [_table_entry(f) for f in range(64)]


def weight(difference, temperature):
    assert difference >= 0
    exponent = (difference * temperature) >> 4
    shift = exponent >> 6
    if shift >= 15:
        return 0
    return TABLE[exponent & 63] >> shift


def saturate_score(value):
    return clamp(value, SCORE_LOW, SCORE_HIGH)


def unpack_descriptor(word):
    return [signed(word >> (8 * k), 8) for k in range(CHANNELS)]


def pack_descriptor(channels):
    assert len(channels) == CHANNELS
    word = 0
    for k, value in enumerate(channels):
        assert -128 <= value <= 127
        word |= (value & 0xFF) << (8 * k)
    return word


def score(query, sample):
    return saturate_score(sum(q * m for q, m in zip(query, sample)))


def round_half_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


# lines

def forward_line(matrix, x16, y16):
    return [matrix[i][0] * x16 + matrix[i][1] * y16 + matrix[i][2] * 128 for i in range(3)]


def reverse_line(matrix, cq, rq):
    return [matrix[0][j] * cq * 128 + matrix[1][j] * rq * 128 + matrix[2][j] * 128 for j in range(3)]


@dataclass
class Line:
    coefficients: list
    valid: bool
    slope: int = 0
    intercept: int = 0

    def row(self, column):
        return (self.intercept + self.slope * column + 32768) >> 16


def make_line(coefficients):
    for value in coefficients:
        assert -(1 << 41) <= value < (1 << 41)
    l0, l1, l2 = coefficients
    if l1 == 0:
        return Line(coefficients, False)
    slope = (-l0 * 65536) // l1
    intercept = (-l2 * 65536) // l1
    valid = -65536 < slope < 65536 and -(1 << 24) <= intercept < (1 << 24)
    return Line(coefficients, valid, slope, intercept)


def forward_start(x16, offset):
    return clamp((x16 >> 7) + offset, 0, 64)


def forward_low_row(line, start, rows):
    return clamp(line.row(start + 32) - 1, 0, rows - 3)


def reverse_start(x16):
    return clamp((x16 >> 7) - 8, 0, 112)


def reverse_low_row(y16, rows):
    return clamp(((y16 + 64) >> 7) - 1, 0, rows - 3)


def inside_map(x16, y16, rows):
    return x16 < 16384 and y16 < 128 * rows


# tile and merge

@dataclass
class TileState:
    maximum: int = SCORE_LOW
    weights: int = 0
    positions: int = 0

    def update(self, value, column, temperature):
        if self.weights == 0:
            self.maximum = value
            self.weights = WEIGHT_ONE
            self.positions = WEIGHT_ONE * column
        elif value > self.maximum:
            w = weight(value - self.maximum, temperature)
            self.weights = (self.weights * w >> 14) + WEIGHT_ONE
            self.positions = (self.positions * w >> 14) + WEIGHT_ONE * column
            self.maximum = value
        else:
            w = weight(self.maximum - value, temperature)
            self.weights += w
            self.positions += w * column
        assert self.weights < (1 << S_BITS) and self.positions < (1 << P_BITS)

    def result_word(self):
        return ((self.maximum & 0xFFFFF) << 42) | (self.weights << 24) | self.positions


@dataclass
class MergeResult:
    taking_part: bool
    maximum: int
    weights: int
    positions: int
    position: int
    found: bool


def merge(states, temperature, score_min):
    taking = [state for state in states if state.weights != 0]
    if not taking:
        return MergeResult(False, SCORE_LOW, 0, 0, 0, False)
    maximum = max(state.maximum for state in taking)
    weights = 0
    positions = 0
    for state in taking:
        w = weight(maximum - state.maximum, temperature)
        weights += state.weights * w >> 14
        positions += state.positions * w >> 14
    position = min(round_half_even(positions * 64, weights), POSITION_MAX)
    return MergeResult(True, maximum, weights, positions, position, maximum >= score_min)


# configuration

@dataclass
class Config:
    temperature: int = 16
    forward_offset: int = -32
    rows: int = 96
    score_min: int = SCORE_LOW
    matrices: list = field(default_factory=lambda: [[[0] * 3 for _ in range(3)] for _ in range(3)])

    def matrix(self, pair):
        return self.matrices[min(pair, 2)]


class Registers:
    def __init__(self):
        self.values = {0x008: 16, 0x00C: 0xE0, 0x010: 96, 0x014: 0x80000}
        for pair in range(3):
            for entry in range(9):
                self.values[0x100 + 0x40 * pair + 4 * entry] = 0
        self.committed = None

    def write(self, address, data):
        address &= 0xFFC
        if address == 0x000:
            if data & 1:
                self.committed = self.snapshot()
            return
        masks = {0x008: 0xFF, 0x00C: 0xFF, 0x010: 0xFF, 0x014: 0xFFFFF}
        if address in masks:
            self.values[address] = data & masks[address]
        elif address in self.values:
            self.values[address] = data & 0xFFFFFF

    def snapshot(self):
        matrices = []
        for pair in range(3):
            base = 0x100 + 0x40 * pair
            matrices.append([[signed(self.values[base + 4 * (3 * i + j)], 24) for j in range(3)]
                             for i in range(3)])
        return Config(self.values[0x008], signed(self.values[0x00C], 8),
                      clamp(self.values[0x010], 4, 128), signed(self.values[0x014], 20), matrices)


def config_from_writes(writes):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    assert registers.committed is not None, "the APB writes never commit"
    return registers.committed


# streams

@dataclass
class MapBeat:
    wait_kp: int
    last: int
    user: int
    data: int


@dataclass
class Keypoint:
    wait_map: int
    last: int
    frame: int
    user: int
    data: int

    @property
    def x16(self):
        return self.user & 0xFFFF

    @property
    def y16(self):
        return (self.user >> 16) & 0xFFFF

    @property
    def ident(self):
        return (self.user >> 32) & 0xFFFF


@dataclass
class Frame:
    number: int
    pair: int
    start: int
    rows: dict = field(default_factory=dict)
    row_start: dict = field(default_factory=dict)

    def word(self, view, row, column):
        return self.rows[(view, row)][column]


class CaseError(Exception):
    pass


def parse_frames(beats):
    frames = []
    column = 0
    for index, beat in enumerate(beats):
        start = beat.user >> 10 & 1
        if start:
            frames.append(Frame(beat.user >> 11 & 15, beat.user & 3, index))
            column = 0
        if not frames:
            continue
        frame = frames[-1]
        view = beat.user >> 2 & 1
        row = beat.user >> 3 & 127
        if column == 0:
            expected = sum(1 for key in frame.rows if key[0] == view)
            if row != expected:
                raise CaseError(f"map beat {index}: view {view} row {row} out of order")
            frame.rows[(view, row)] = []
            frame.row_start[(view, row)] = index
        frame.rows[(view, row)].append(beat.data)
        if beat.last != (column == COLUMNS - 1):
            raise CaseError(f"map beat {index}: tlast on column {column}")
        column = (column + 1) % COLUMNS
    return frames


def prefix_max(values):
    result = []
    running = 0
    for value in values:
        running = max(running, value)
        result.append(running)
    return result


# acceptance order forced by the wait fields
class StreamOrder:
    def __init__(self, beats, keypoints):
        self.need_kp = prefix_max([beat.wait_kp for beat in beats])
        self.need_map = prefix_max([kp.wait_map for kp in keypoints])
        for index, kp in enumerate(keypoints):
            needed = self.need_map[index]
            if needed and self.need_kp[needed - 1] > index:
                raise CaseError(f"keypoint {index} and map beat {needed - 1} wait for each other")

    def beat_before(self, beat, kp):
        return beat < self.need_map[kp]

    def beat_after(self, beat, kp):
        return kp < self.need_kp[beat]

    # a row start must not wait for a keypoint that queues behind a walk which needs that row or a later one
    def check_queue(self, frame, results, walks):
        for place, (index, result) in enumerate(results):
            if not result.walked or result.forward.available is None:
                continue
            windows = [(1, result.forward.low_row + k) for k in range(3)]
            windows += [(0, result.reverse.low_row + k) for k in range(3)]
            for view, row in windows:
                start = frame.row_start.get((view, row + 4))
                if start is None or not self.beat_after(start, index):
                    continue
                for name, latest, distance in (("forward", walks.forward, 5), ("reverse", walks.reverse, 9)):
                    if place < distance or latest[place - distance] < start:
                        continue
                    for ahead, (blocking, other) in enumerate(results[:place - distance + 1]):
                        needs = getattr(other, name).needs if other.walked else []
                        if latest_start(frame, needs) >= start:
                            view_needed, row_needed = max(needs, key=lambda key: frame.row_start.get(key, NEVER))
                            raise CaseError(f"view {view} row {row + 4} waits for keypoint {index}, "
                                            f"{place - ahead} places after keypoint {blocking}, "
                                            f"whose {name} walk needs view {view_needed} row {row_needed}")


# keypoint walk

@dataclass
class Walk:
    line: Line = None
    start: int = 0
    low_row: int = 0
    available: list = None
    released: list = None
    needs: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    tiles: list = field(default_factory=list)
    result: MergeResult = None


@dataclass
class MatchResult:
    keypoint: Keypoint
    frame: Frame
    walked: bool
    inside: bool = False
    forward: Walk = None
    reverse: Walk = None
    cq: int = 0
    rq: int = 0
    kept: bool = False
    word: int = 0
    match_released: bool = False
    walk_index: int = 0


def run_walk(walk, query, count, frame, view, config, masked_all):
    walk.tiles = [TileState() for _ in range(TILES)]
    for i in range(count):
        column = walk.start + i
        row = walk.line.row(column) if walk.line.valid else 0
        masked = masked_all or not walk.line.valid
        masked = masked or not walk.low_row <= row <= walk.low_row + 2
        masked = masked or not walk.available[row - walk.low_row] or walk.released[row - walk.low_row]
        value = None
        state = walk.tiles[i % TILES]
        if not masked:
            value = score(query, unpack_descriptor(frame.word(view, row, column)))
            state.update(value, column, config.temperature)
        walk.samples.append((i, column, row, masked, value,
                             TileState(state.maximum, state.weights, state.positions)))
    walk.result = merge(walk.tiles, config.temperature, config.score_min)


def availability(frame, view, low_row, kp_index, order):
    flags = []
    for row in range(low_row, low_row + 3):
        later = frame.row_start.get((view, row + 4))
        if later is None or order.beat_after(later, kp_index):
            flags.append(True)
        elif order.beat_before(later, kp_index):
            flags.append(False)
        else:
            raise CaseError(f"keypoint {kp_index}: view {view} row {row + 4} may start before or after it")
    return flags


# walks that issue ahead of each walk of a frame, as the latest first beat that they need
NOTHING = -1
NEVER = float("inf")


def latest_start(frame, needs):
    return max([frame.row_start.get(key, NEVER) for key in needs], default=NOTHING)


class WalkOrder:
    def __init__(self):
        self.forward = []
        self.reverse = []

    def add(self, walks, latest):
        walks.append(max(walks[-1], latest) if walks else latest)

    def before_forward(self, k):
        return max(self.forward[k - 1] if k > 0 else NOTHING, self.reverse[k - 8] if k >= 8 else NOTHING)

    def before_reverse(self, k):
        return max(self.forward[k], self.reverse[k - 1] if k > 0 else NOTHING)


# a pin on row R goes when a walk that must issue first needs a row from the start of row R + 4 on
def release(frame, view, walk, latest):
    flags = []
    for row in range(walk.low_row, walk.low_row + 3):
        overwrite = frame.row_start.get((view, row + 4))
        flags.append(walk.available[row - walk.low_row] and overwrite is not None and latest >= overwrite)
    return flags


def crossed_rows(walk, view, count):
    ends = [walk.line.row(walk.start), walk.line.row(walk.start + count - 1)]
    rows = range(max(min(ends), walk.low_row), min(max(ends), walk.low_row + 2) + 1)
    return [(view, row) for row in rows
            if walk.available[row - walk.low_row] and not walk.released[row - walk.low_row]]


def walk_keypoint(kp, kp_index, frame, config, order, walks):
    result = MatchResult(kp, frame, True)
    k = result.walk_index = len(walks.reverse)
    matrix = config.matrix(frame.pair)
    x16, y16 = kp.x16, kp.y16
    rows = config.rows
    result.inside = inside_map(x16, y16, rows)

    forward = Walk(make_line(forward_line(matrix, x16, y16)))
    forward.start = forward_start(x16, config.forward_offset)
    if forward.line.valid:
        forward.low_row = forward_low_row(forward.line, forward.start, rows)
    if forward.line.valid and result.inside:
        forward.available = availability(frame, 1, forward.low_row, kp_index, order)
        forward.released = release(frame, 1, forward, walks.before_forward(k))
    query = unpack_descriptor(kp.data)
    run_walk(forward, query, FORWARD_SAMPLES, frame, 1, config, not result.inside)
    if forward.available is not None:
        forward.needs = crossed_rows(forward, 1, FORWARD_SAMPLES)
    walks.add(walks.forward, latest_start(frame, forward.needs))
    result.forward = forward
    found = forward.result.found

    reverse = Walk()
    reverse.start = reverse_start(x16)
    reverse.low_row = reverse_low_row(y16, rows)
    query_available = False
    reverse_query = [0] * CHANNELS
    if found:
        result.cq = min((forward.result.position + 32) >> 6, 127)
        result.rq = clamp(forward.line.row(result.cq), forward.low_row, forward.low_row + 2)
        query_available = forward.available[result.rq - forward.low_row]
        query_available = query_available and not forward.released[result.rq - forward.low_row]
        reverse.line = make_line(reverse_line(matrix, result.cq, result.rq))
    else:
        reverse.line = Line([0, 0, 0], False)

    # match row and view-0 pins of the reverse walk
    if found and query_available:
        latest = walks.before_reverse(k)
        match = (1, result.rq)
        overwrite = frame.row_start.get((1, result.rq + 4))
        result.match_released = overwrite is not None and latest >= overwrite
        if reverse.line.valid and not result.match_released:
            reverse.available = availability(frame, 0, reverse.low_row, kp_index, order)
            reverse.released = release(frame, 0, reverse, max(latest, latest_start(frame, [match])))
            reverse.needs = crossed_rows(reverse, 0, REVERSE_SAMPLES)

            # the match row and a view-0 row never release each other
            if overwrite is not None and latest_start(frame, reverse.needs) >= overwrite:
                assert reverse.released == release(frame, 0, reverse, latest)
                result.match_released = True
        if result.match_released:
            query_available = False
            reverse.needs = []
        else:
            reverse.needs.append(match)
            reverse_query = unpack_descriptor(frame.word(1, result.rq, result.cq))
    walks.add(walks.reverse, latest_start(frame, reverse.needs))
    run_walk(reverse, reverse_query, REVERSE_SAMPLES, frame, 0, config, not (found and query_available))
    result.reverse = reverse

    reverse_found = reverse.result.found
    result.kept = found and reverse_found and abs(reverse.result.position - (x16 >> 1)) <= 64
    return result


def match_word(result):
    kp = result.keypoint
    word = kp.ident
    word |= kp.frame << 52
    word |= result.frame.pair << 56
    if not result.walked:
        return word
    if result.forward.result.found:
        word |= result.forward.result.position << 16
        word |= result.rq << 29
        word |= 1 << 49
    if result.reverse.result.found:
        word |= result.reverse.result.position << 36
        word |= 1 << 50
    if result.kept:
        word |= 1 << 51
    return word


# frame of each keypoint

def assign_frames(frames, keypoints, order):
    if not frames:
        raise CaseError("no frame start in the map stream")
    closed_by_last = {}
    assigned = []
    previous = -1
    for index, kp in enumerate(keypoints):
        current = -1
        for number, frame in enumerate(frames):
            if order.beat_before(frame.start, index):
                current = number
        current = max(current, previous, 0)
        while True:
            difference = (kp.frame - frames[current].number) % 16
            if not 1 <= difference <= 7:
                break
            if current + 1 == len(frames):
                raise CaseError(f"keypoint {index} waits for a frame that never starts")
            current += 1
        following = current + 1
        if following < len(frames):
            forced = order.beat_after(frames[following].start, index)
            if not forced and current in closed_by_last:
                raise CaseError(f"keypoint {index} may meet the start of frame {following}")
        if difference == 0 and kp.last:
            closed_by_last.setdefault(current, index)
        assigned.append((current, difference == 0))
        previous = current
    return assigned


def run_case(writes, beats, keypoints):
    config = config_from_writes(writes)
    frames = parse_frames(beats)
    order = StreamOrder(beats, keypoints)
    walk_orders = [WalkOrder() for _ in frames]
    results = []
    for index, (number, current) in enumerate(assign_frames(frames, keypoints, order)):
        frame = frames[number]
        walks = walk_orders[number]
        if current:
            result = walk_keypoint(keypoints[index], index, frame, config, order, walks)
        else:
            result = MatchResult(keypoints[index], frame, False, walk_index=len(walks.reverse))
            walks.add(walks.forward, NOTHING)
            walks.add(walks.reverse, NOTHING)
        result.word = match_word(result)
        results.append(result)
    for frame, walks in zip(frames, walk_orders):
        order.check_queue(frame, [(index, result) for index, result in enumerate(results) if result.frame is frame],
                          walks)
    return config, frames, results


# generated frames: map and keypoints follow from a seed, as the testbench expands them

MASK64 = (1 << 64) - 1
DISPARITY_KEY = 1 << 24
KP_COLUMN_KEY = 2 << 24
KP_NOISE_KEY = 3 << 24


def hash_word(seed, key):
    value = (seed + (key + 1) * 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def noise_channels(seed, row, column):
    words = [hash_word(seed, (row * 256 + column) * 4 + k) for k in range(4)]
    return [signed(words[ch >> 3] >> (8 * (ch & 7)), 8) >> 3 for ch in range(CHANNELS)]


@dataclass
class GeneratedFrame:
    seed: int
    number: int
    pair: int
    rows: int
    keypoints: int
    lead: int
    waits: list

    def view0(self, row, column):
        return [a + b for a, b in zip(noise_channels(self.seed, row, column),
                                      noise_channels(self.seed, row, column + 1))]

    def disparity(self, row):
        return 4 + hash_word(self.seed, DISPARITY_KEY + row) % 21

    def word(self, view, row, column):
        return self.view0(row, column + (self.disparity(row) if view else 0))

    def keypoint_position(self, index):
        y16 = index * (128 * self.rows - 64) // self.keypoints
        x16 = hash_word(self.seed, KP_COLUMN_KEY + index) % (128 * COLUMNS)
        return x16, y16

    def keypoint_descriptor(self, index):
        x16, y16 = self.keypoint_position(index)
        words = [hash_word(self.seed, KP_NOISE_KEY + index * 4 + k) for k in range(4)]
        noise = [(words[ch >> 3] >> (8 * (ch & 7)) & 0xFF) % 3 - 1 for ch in range(CHANNELS)]
        base = self.view0(min((y16 + 64) >> 7, self.rows - 1), min((x16 + 64) >> 7, COLUMNS - 1))
        return [a + b for a, b in zip(base, noise)]

    def beats(self):
        result = []
        for row in range(self.rows):
            for view in (0, 1):
                wait = self.waits[2 * row + view]
                for column in range(COLUMNS):
                    user = self.pair | view << 2 | row << 3 | int(row == 0 and view == 0 and column == 0) << 10
                    user |= self.number << 11
                    data = pack_descriptor(self.word(view, row, column))
                    result.append(MapBeat(wait, int(column == COLUMNS - 1), user, data))
        return result

    def keypoint_stream(self):
        result = []
        for index in range(self.keypoints):
            x16, y16 = self.keypoint_position(index)
            user = index << 32 | y16 << 16 | x16
            result.append(Keypoint(self.lead if index == 0 else 0, int(index == self.keypoints - 1), self.number,
                                   user, pack_descriptor(self.keypoint_descriptor(index))))
        return result


def read_generated(folder):
    words = read_hex(folder / "frame.hex")
    return GeneratedFrame(words[0] << 32 | words[1], words[2], words[3], words[4], words[5], words[6],
                          read_hex(folder / "waits.hex"))


# case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "apb.hex")]
    matches = read_hex(folder / "match.hex")
    if (folder / "frame.hex").exists():
        generated = read_generated(folder)
        return writes, generated.beats(), generated.keypoint_stream(), matches
    beats = [MapBeat(word >> 273, word >> 272 & 1, word >> 256 & 0xFFFF, word & ((1 << 256) - 1))
             for word in read_hex(folder / "map.hex")]
    keypoints = [Keypoint(word >> 309, word >> 308 & 1, word >> 304 & 15, word >> 256 & ((1 << 48) - 1),
                          word & ((1 << 256) - 1))
                 for word in read_hex(folder / "kp.hex")]
    return writes, beats, keypoints, matches


def match_lines(results):
    return [(result.keypoint.last << 64) | result.word for result in results]


def check_case(folder):
    writes, beats, keypoints, matches = read_case(folder)
    _, _, results = run_case(writes, beats, keypoints)
    expected = match_lines(results)
    errors = 0
    if len(expected) != len(matches):
        print(f"{folder}: {len(matches)} match lines, model gives {len(expected)}")
        errors += 1
    for index, (model_word, file_word) in enumerate(zip(expected, matches)):
        if model_word != file_word:
            print(f"{folder}: match {index}: file {file_word:017x}, model {model_word:017x}")
            errors += 1
    kept = sum(result.kept for result in results)
    print(f"{folder}: {len(matches)} matches, {kept} kept, {errors} differences")
    return errors == 0


def bank_address(view, row, half, column):
    return view << 7 | (row & 3) << 5 | half << 4 | column >> 3


def print_walk(name, walk, view, first_cycle):
    line = walk.line
    print(f"{name} line L = {line.coefficients}, valid {line.valid}, s = {line.slope}, t = {line.intercept}")
    print(f"  start {walk.start}, rows {walk.low_row} to {walk.low_row + 2}, available {walk.available}, "
          f"released {walk.released}")
    print(f"  needs {[f'view {v} row {r}' for v, r in walk.needs]}")
    print(f"  rotation half 0 {walk.start % 8}, half 1 {(walk.start + 4) % 8}")
    print("  i  column  row  tile  cycles  bank0 addr0  bank1 addr1  masked  score   tile state after (M, S, P)")
    for i, column, row, masked, value, state in walk.samples:
        cycle = first_cycle + 2 * (i // 8)
        banks = [(column + 4 * half) % 8 for half in (0, 1)]
        addresses = [bank_address(view, row, half, column) for half in (0, 1)]
        print(f"  {i:2}  {column:6}  {row:3}  {i % 8:4}  {cycle:2},{cycle + 1:2}  {banks[0]:5} {addresses[0]:#06x}"
              f"  {banks[1]:5} {addresses[1]:#06x}  {int(masked):6}  {value!s:7} "
              f"({state.maximum}, {state.weights}, {state.positions})")
    result = walk.result
    print(f"  merge Mx {result.maximum}, S {result.weights}, P {result.positions}, "
          f"position {result.position} ({result.position / 64:.4f} columns), found {result.found}")


def trace(folder, ident):
    writes, beats, keypoints, _ = read_case(folder)
    config, _, results = run_case(writes, beats, keypoints)
    result = next(result for result in results if result.keypoint.ident == ident)
    kp = result.keypoint
    print(f"keypoint {ident:#06x}: x16 {kp.x16}, y16 {kp.y16}, frame {kp.frame}, pair {result.frame.pair}, "
          f"walk order {result.walk_index}")
    print(f"config T {config.temperature}, offset {config.forward_offset}, rows {config.rows}, "
          f"score_min {config.score_min}, F {config.matrix(result.frame.pair)}")
    print_walk("forward", result.forward, 1, 2)
    for walk_name, walk in (("forward", result.forward), ("reverse", result.reverse)):
        for tile, state in enumerate(walk.tiles):
            if state.weights:
                w = weight(walk.result.maximum - state.maximum, config.temperature)
                print(f"  {walk_name} tile {tile}: M {state.maximum}, S {state.weights}, P {state.positions}, "
                      f"w {w}, S term {state.weights * w >> 14}, P term {state.positions * w >> 14}")
    print(f"cq {result.cq}, rq {result.rq}, match row released {result.match_released}")
    print_walk("reverse", result.reverse, 0, 20)
    print(f"kept {result.kept}: |{result.reverse.result.position} - {kp.x16 >> 1}| <= 64, beat {result.word:016x}")


if __name__ == "__main__":
    if sys.argv[1] == "--trace":
        trace(sys.argv[2], int(sys.argv[3], 0))
        sys.exit(0)
    status = all([check_case(folder) for folder in sys.argv[1:]])
    sys.exit(0 if status else 1)
