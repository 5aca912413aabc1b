import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import smu_model as model  # noqa: E402


# weight table

def test_table_ends():
    assert model.TABLE[0] == 16384
    assert model.TABLE[63] == 8281
    assert all(a > b for a, b in zip(model.TABLE, model.TABLE[1:]))


def test_weight_steps():
    assert model.weight(0, 200) == 16384
    assert model.weight(123456, 0) == 16384
    assert model.weight(16, 1) == model.TABLE[1]
    assert model.weight(1023, 1) == model.TABLE[63]
    assert model.weight(1024, 1) == 8192
    assert model.weight(14 * 1024, 1) == 1
    assert model.weight(14 * 1024 + 16, 1) == 0
    assert model.weight(15 * 1024, 1) == 0


# scores

def test_score_saturates_only_at_the_top():
    lowest = [-128] * 32
    assert model.score(lowest, lowest) == 524287
    assert model.score(lowest, [127] * 32) == -520192
    assert model.score([127] * 32, [127] * 32) == 516128
    assert model.saturate_score(-600000) == -524288


def test_descriptor_channel_order():
    channels = list(range(-16, 16))
    word = model.pack_descriptor(channels)
    assert word & 0xFF == 0xF0
    assert word >> 248 == 15
    assert model.unpack_descriptor(word) == channels


# merge rounding

def merged_position(weights, positions):
    state = model.TileState(1000, weights, positions)
    return model.merge([state] + [model.TileState() for _ in range(7)], 3, -524288).position


def test_round_half_even_ties():
    assert merged_position(128, 128 * 10 + 1) == 640
    assert merged_position(128, 128 * 10 + 3) == 642
    assert merged_position(128, 128 * 10 + 2) == 641
    assert model.round_half_even(5, 2) == 2
    assert model.round_half_even(7, 2) == 4
    assert model.round_half_even(11, 4) == 3


def test_merge_truncates_each_term():
    top = model.TileState(5000, 16384, 16384 * 20)
    lower = model.TileState(5000 - 64, 16384 + 3, 16384 * 30 + 3 * 31)
    result = model.merge([top, lower] + [model.TileState()] * 6, 16, -524288)
    w = model.weight(64, 16)
    assert w == 8192
    assert result.weights == 16384 + ((16384 + 3) * w >> 14)
    assert result.positions == 16384 * 20 + ((16384 * 30 + 93) * w >> 14)
    assert result.found


def test_merge_empty_and_threshold():
    empty = model.merge([model.TileState()] * 8, 3, -524288)
    assert not empty.taking_part and not empty.found and empty.position == 0
    state = model.TileState(700, 16384, 16384 * 5)
    assert model.merge([state], 3, 700).found
    assert not model.merge([state], 3, 701).found


def test_position_limit():
    state = model.TileState(0, 1, 127)
    assert merged_position(1, 127) == 8128
    assert model.merge([model.TileState(0, 1, 200)], 3, 0).position == 8191
    assert state.result_word() == 1 << 24 | 127


# lines

def test_floor_division_signs():
    line = model.make_line([1, -3, 1])
    assert (line.slope, line.intercept) == (21845, 21845)
    line = model.make_line([1, 3, 1])
    assert (line.slope, line.intercept) == (-21846, -21846)
    line = model.make_line([-1, -3, -2])
    assert (line.slope, line.intercept) == (-21846, -43691)


def test_line_validity_bounds():
    assert not model.make_line([0, 0, 5]).valid
    assert model.make_line([65535, -65536, 0]).valid
    assert not model.make_line([65536, -65536, 0]).valid
    assert model.make_line([-65535, -65536, 0]).valid
    assert not model.make_line([-65536, -65536, 0]).valid
    assert model.make_line([0, -65536, (1 << 24) - 1]).valid
    assert not model.make_line([0, -65536, 1 << 24]).valid
    assert model.make_line([0, -65536, -(1 << 24)]).valid
    assert not model.make_line([0, -65536, -(1 << 24) - 1]).valid


def test_row_rounds_half_up():
    line = model.make_line([0, -65536, 3 * 65536 + 32768])
    assert line.row(0) == 4
    line = model.make_line([0, -65536, -32768])
    assert line.row(0) == 0
    line = model.make_line([0, -65536, -32769])
    assert line.row(0) == -1


# windows

def test_window_clamps():
    assert model.forward_start(0, -32) == 0
    assert model.forward_start(127 * 128 + 127, -32) == 64
    assert model.forward_start(50 * 128, -32) == 18
    assert model.forward_start(10 * 128, 100) == 64
    assert model.reverse_start(5 * 128) == 0
    assert model.reverse_start(127 * 128) == 112
    assert model.reverse_start(60 * 128 + 100) == 52
    assert model.reverse_low_row(0, 12) == 0
    assert model.reverse_low_row(5 * 128 + 63, 12) == 4
    assert model.reverse_low_row(5 * 128 + 64, 12) == 5
    assert model.reverse_low_row(11 * 128, 12) == 9
    flat = model.make_line([0, -65536, 7 * 65536])
    assert model.forward_low_row(flat, 0, 12) == 6
    assert model.forward_low_row(flat, 0, 8) == 5
    assert model.forward_low_row(model.make_line([0, -65536, -5 * 65536]), 0, 8) == 0
    assert model.inside_map(16383, 767, 6)
    assert not model.inside_map(16384, 0, 6)
    assert not model.inside_map(0, 768, 6)


# registers

def test_register_fields():
    config = model.config_from_writes([(0x010, 2), (0x00C, 0x7F), (0x014, 0xFFFFF), (0x100, 0x800000),
                                       (0x184, 0x7FFFFF), (0x000, 1)])
    assert config.rows == 4 and config.forward_offset == 127 and config.score_min == -1
    assert config.matrices[0][0][0] == -(1 << 23)
    assert config.matrices[2][0][1] == (1 << 23) - 1
    assert config.matrix(3) is config.matrices[2]
    config = model.config_from_writes([(0x010, 200), (0x000, 1), (0x010, 50)])
    assert config.rows == 128
    default = model.config_from_writes([(0x000, 1)])
    assert (default.temperature, default.forward_offset, default.rows, default.score_min) == (16, -32, 96, -524288)


# match beat

def test_match_beat_packing():
    kp = model.Keypoint(0, 0, 9, 0xBEEF << 32 | 3 << 16 | 5, 0)
    frame = model.Frame(9, 2, 0)
    forward = model.Walk(result=model.MergeResult(True, 0, 1, 1, 0x1ABC, True))
    reverse = model.Walk(result=model.MergeResult(True, 0, 1, 1, 0x0123, True))
    result = model.MatchResult(kp, frame, True, True, forward, reverse, 0, 0x55, True)
    word = model.match_word(result)
    assert word & 0xFFFF == 0xBEEF
    assert word >> 16 & 0x1FFF == 0x1ABC
    assert word >> 29 & 0x7F == 0x55
    assert word >> 36 & 0x1FFF == 0x0123
    assert word >> 49 & 7 == 7
    assert word >> 52 & 15 == 9
    assert word >> 56 == 2

    forward.result.found = False
    reverse.result.found = False
    result.kept = False
    assert model.match_word(result) == 0xBEEF | 9 << 52 | 2 << 56
    assert model.match_word(model.MatchResult(kp, frame, False)) == 0xBEEF | 9 << 52 | 2 << 56


# stream order

RECTIFIED = [[0, 0, 0], [0, 0, -(1 << 20)], [0, 1 << 20, 0]]


def small_case(keypoint_wait, view0_wait, view1_wait):
    writes = [(0x010, 5), (0x008, 3)] + [(0x100 + 4 * (3 * i + j), RECTIFIED[i][j] & 0xFFFFFF)
                                         for i in range(3) for j in range(3)] + [(0x000, 1)]
    beats = []
    for row in range(5):
        for view in (0, 1):
            for column in range(128):
                user = view << 2 | row << 3 | int(row == view == column == 0) << 10
                wait = (view1_wait if view else view0_wait) if row == 4 else 0
                beats.append(model.MapBeat(wait, int(column == 127), user, model.pack_descriptor([1] * 32)))
    keypoint = model.Keypoint(keypoint_wait, 1, 0, 7 << 32 | 128 << 16 | 40 * 128, model.pack_descriptor([1] * 32))
    return model.run_case(writes, beats, [keypoint])[2][0]


def test_race_is_refused():
    with pytest.raises(model.CaseError):
        small_case(0, 0, 0)
    with pytest.raises(model.CaseError):
        small_case(4 * 256 + 1, 0, 0)


def test_overwritten_rows_are_masked():
    assert small_case(0, 1, 1).reverse.available == [True, True, True]
    late = small_case(4 * 256 + 1, 0, 1)
    assert late.forward.available == [True, True, True]
    assert late.reverse.available == [False, True, True]
    late = small_case(4 * 256 + 129, 0, 0)
    assert late.forward.available == [False, True, True]
    assert late.forward.result.found and late.reverse.result.found


def test_deadlocked_waits_are_refused():
    with pytest.raises(model.CaseError):
        small_case(4 * 256 + 1, 1, 1)


# generated frames

def test_hash_word_is_splitmix64():
    assert model.hash_word(0, 0) == 0xE220A8397B1DCDAF
    assert model.hash_word(0, 1) == 0x6E789E6AA1B965F4


def test_generated_view1_is_shifted_view0():
    frame = model.GeneratedFrame(12345, 0, 0, 8, 100, 0, [0] * 16)
    for row in range(8):
        shift = frame.disparity(row)
        assert 4 <= shift <= 24
        assert frame.word(1, row, 10) == frame.view0(row, 10 + shift)


# pin release

def row_order_case(matrix, rows, positions, late=frozenset(), late_after=(0, 0)):
    writes = [(0x010, rows)] + [(0x100 + 4 * (3 * i + j), matrix[i][j] & 0xFFFFFF)
                                for i in range(3) for j in range(3)] + [(0x000, 1)]
    config = model.config_from_writes(writes)

    # rows R + 4 wait for every keypoint whose window holds row R, except those sent late
    waits = {}
    for index, (x16, y16) in enumerate(positions):
        if index in late:
            continue
        line = model.make_line(model.forward_line(matrix, x16, y16))
        forward_low = model.forward_low_row(line, model.forward_start(x16, config.forward_offset), rows)
        for view, low in ((1, forward_low), (0, model.reverse_low_row(y16, rows))):
            for row in range(low + 4, low + 7):
                waits[(view, row)] = index + 1
    beats = []
    wait = 0
    for row in range(rows):
        for view in (0, 1):
            wait = max(wait, waits.get((view, row), 0))
            for column in range(128):
                user = view << 2 | row << 3 | int(row == view == column == 0) << 10
                beats.append(model.MapBeat(wait, int(column == 127), user, model.pack_descriptor([1] * 32)))
    view, row = late_after
    late_wait = (2 * row + view) * 128 + 1
    keypoints = [model.Keypoint(late_wait if index in late else 1, int(index == len(positions) - 1), 0,
                                index << 32 | y16 << 16 | x16, model.pack_descriptor([1] * 32))
                 for index, (x16, y16) in enumerate(positions)]
    return model.run_case(writes, beats, keypoints)[2]


def released_rows(result):
    return [(name, walk.low_row + offset)
            for name, walk in (("forward", result.forward), ("reverse", result.reverse)) if walk.released
            for offset, flag in enumerate(walk.released) if flag]


def test_walks_that_come_first():
    walks = model.WalkOrder()
    for k in range(12):
        walks.add(walks.forward, 500 if k == 3 else model.NOTHING)
        walks.add(walks.reverse, 900 if k == 2 else model.NOTHING)
    assert [walks.before_forward(k) for k in (0, 3, 4, 9, 10)] == [-1, -1, 500, 500, 900]
    assert [walks.before_reverse(k) for k in (0, 2, 3)] == [-1, -1, 900]


def test_rows_behind_an_earlier_walk_are_released():
    first, second = row_order_case(RECTIFIED, 10, [(9000, 768), (7000, 256)])
    assert released_rows(first) == [] and first.kept
    assert second.forward.available == [True, True, True]
    assert released_rows(second) == [("forward", 1), ("forward", 2)]
    assert not second.forward.result.found and second.word >> 49 & 7 == 0


def test_keypoints_in_row_order_release_nothing():
    positions = [(2000 + 4000 * i, 128 * row) for row in range(1, 9) for i in range(3)]
    results = row_order_case(RECTIFIED, 10, positions)
    assert [result.walk_index for result in results] == list(range(24))
    for result in results:
        assert released_rows(result) == [] and not result.match_released
        assert result.forward.result.found and result.reverse.result.found


# view 1 five rows above view 0: the reverse walk needs view-0 row rq + 5, after view-1 row rq + 4
def test_match_row_released_by_its_own_reverse_rows():
    (result,) = row_order_case([[0, 0, 0], [0, 0, -4096], [0, 4096, -20480]], 12, [(8000, 7 * 128)])
    assert result.rq == 2 and result.match_released
    assert result.forward.result.found and not result.reverse.result.found


# view 1 four rows below view 0 and rising: view-0 rows 6 to 8 overwrite the reverse window, row 8 only
# after the match row 7 has started but before view-1 row 8, which the forward walk also needs
def test_reverse_rows_released_by_its_own_forward_walk():
    (result,) = row_order_case([[0, 0, 31], [0, 0, -4096], [0, 4096, 15974]], 12, [(8000, 3 * 128)])
    assert result.forward.needs == [(1, 7), (1, 8)]
    assert result.rq == 7 and not result.match_released
    assert released_rows(result) == [("reverse", 2), ("reverse", 3), ("reverse", 4)]
    assert result.reverse.needs == [(1, 7)]
    assert result.forward.result.found and not result.reverse.result.found


# queue bound

def queue_case(matrix, first_row, row, count, late=frozenset(), late_after=(0, 0)):
    positions = [(8000, first_row * 128)] + [(1000 * i, row * 128) for i in range(1, count + 1)]
    return row_order_case(matrix, 16, positions, late, late_after)


# the first keypoint needs view-1 row 10, and rows 5 to 7 wait for the keypoints of row 2 behind it
def test_keypoints_beyond_the_queue_are_refused():
    with pytest.raises(model.CaseError) as error:
        queue_case(RECTIFIED, 10, 2, 13)
    assert str(error.value) == ("view 1 row 5 waits for keypoint 5, 5 places after keypoint 0, "
                                "whose forward walk needs view 1 row 10")


def test_keypoints_within_the_queue_are_served():
    results = queue_case(RECTIFIED, 10, 2, 4)
    assert results[0].forward.needs == [(1, 10)] and results[0].kept
    for result in results[1:]:
        assert released_rows(result) == [("forward", 1), ("forward", 2), ("forward", 3)]


# keypoints sent after view-1 row 7 has started hold up none of rows 5 to 7
def test_late_keypoints_are_not_queued():
    results = queue_case(RECTIFIED, 10, 2, 13, frozenset(range(5, 14)), (1, 7))
    assert results[0].kept
    for result in results[5:]:
        assert result.forward.available == [False, False, False] and not result.forward.result.found


# view 1 four rows above view 0: only the reverse walk of the first keypoint needs a row after view-1 row 7
def test_reverse_walks_queue_nine_places():
    shifted = [[0, 0, 0], [0, 0, -4096], [0, 4096, -16384]]
    first = queue_case(shifted, 10, 8, 8)[0]
    assert first.forward.needs == [(1, 6)] and first.reverse.needs == [(0, 10), (1, 6)]
    with pytest.raises(model.CaseError) as error:
        queue_case(shifted, 10, 8, 9)
    assert str(error.value) == ("view 1 row 7 waits for keypoint 9, 9 places after keypoint 0, "
                                "whose reverse walk needs view 0 row 10")


# released pins of the directed cases

CASES = Path(__file__).resolve().parent / "cases"


def case_results(name):
    writes, beats, keypoints, _ = model.read_case(CASES / name)
    return model.run_case(writes, beats, keypoints)[2]


# the walk of keypoint k that pins a row, and the walks that come first, which need a row from the beat start on
def waiting_walks(results, k, walk, start):
    frame = results[k].frame
    last_forward, last_reverse = (k - 1, k - 8) if walk == "forward" else (k, k)
    found = []
    for j, other in enumerate(results[:k + 1]):
        for name, last in (("forward", last_forward), ("reverse", last_reverse)):
            if j <= last and model.latest_start(frame, getattr(other, name).needs) >= start:
                found.append((name, j))
    return found


def test_directed_k_releases_in_every_table_entry():
    results = case_results("directed_k")
    frame = results[0].frame
    leads = [k for k, result in enumerate(results) if not released_rows(result) and not result.match_released]
    assert leads == list(range(0, 22, 3))
    for k, result in enumerate(results[:25]):
        lead = max(j for j in leads if j <= k)
        if k == lead:
            continue
        low = result.forward.low_row
        assert released_rows(result) == [("forward", low)] and result.match_released and result.rq == low + 1
        assert waiting_walks(results, k, "forward", frame.row_start[(1, low + 4)]) == [("forward", lead)]
        assert waiting_walks(results, k, "reverse", frame.row_start[(1, low + 5)]) == [("reverse", lead)]

    # keypoint 25 is held while the head four places ahead waits for a later row
    low = results[25].forward.low_row
    assert released_rows(results[25]) == [("forward", low), ("forward", low + 1)]
    for row in (low + 4, low + 5):
        assert ("forward", 21) in waiting_walks(results, 25, "forward", frame.row_start[(1, row)])

    # the releasing reverse walks, and the followers right behind them, take every table entry
    assert sorted(lead % 8 for lead in leads) == list(range(8))


def test_directed_l_releases_by_reverse_walk_and_of_held_keypoint():
    results = case_results("directed_l")
    frame = results[0].frame
    second, held = results[1], results[6]
    assert released_rows(second) == [("reverse", 0), ("reverse", 1)]
    assert waiting_walks(results, 1, "reverse", frame.row_start[(0, 5)]) == [("reverse", 0)]
    assert sum(sample[3] for sample in second.reverse.samples) == 10 and second.reverse.result.found
    for result in results[3:6]:
        assert released_rows(result) == [("reverse", 2)] and result.reverse.result.found

    # held behind keypoint 2, which waits for view-1 row 6 with keypoints 3 to 5 in the FIFO
    assert released_rows(held) == [("forward", 2), ("reverse", 1), ("reverse", 2)]
    assert held.forward.result.found and not held.reverse.result.found
    for view, row in ((0, 5), (0, 6), (1, 6)):
        walk = "reverse" if view == 0 else "forward"
        assert ("forward", 2) in waiting_walks(results, 6, walk, frame.row_start[(view, row)])


# the view-0 rows that a reverse line crosses, as if none of its pins had gone
def crossed_reverse_rows(result):
    walk = result.reverse
    ends = [walk.line.row(walk.start), walk.line.row(walk.start + model.REVERSE_SAMPLES - 1)]
    return [(0, row) for row in range(max(min(ends), walk.low_row), min(max(ends), walk.low_row + 2) + 1)]


def test_directed_m_releases_by_an_earlier_reverse_walk_alone():
    results = case_results("directed_m")
    frame = results[0].frame
    leads = list(range(0, len(results), 9))
    for lead in leads:
        assert released_rows(results[lead]) == [] and not results[lead].match_released
        start = frame.row_start[(1, results[lead + 1].rq + 4)]
        for k in range(lead + 1, lead + 8):
            result = results[k]
            assert released_rows(result) == [] and result.match_released
            assert frame.row_start[(1, result.rq + 4)] == start
            assert waiting_walks(results, k, "reverse", start) == [("reverse", lead)]
            assert all(frame.row_start[key] < start for key in crossed_reverse_rows(result) + [(1, result.rq)])

        # the padding keypoint and the next group are offered only once that row start has left the map queue
        padding = results[lead + 8]
        assert not padding.inside and padding.forward.needs == [] and padding.reverse.needs == []
        assert padding.keypoint.wait_map > start + 4

    # the releasing reverse walks take every table entry, each with released pins in the seven entries after it
    assert sorted(lead % 8 for lead in leads) == list(range(8))


# fourth stream rule
@pytest.mark.parametrize("name", ["directed_k", "directed_l", "directed_m"])
def test_lines_stay_ahead_of_the_rows_that_overwrite_them(name):
    for result in case_results(name):
        frame = result.frame
        if not result.walked or result.forward.available is None:
            continue
        limit = frame.row_start.get((0, result.reverse.low_row + 4), model.NEVER)
        assert all(frame.row_start[key] < limit for key in result.forward.needs)
        if result.forward.result.found:
            limit = frame.row_start.get((1, result.rq + 4), model.NEVER)
            rows = range(result.reverse.low_row, result.reverse.low_row + 3)
            assert all(frame.row_start[(0, row)] < limit for row in rows)
