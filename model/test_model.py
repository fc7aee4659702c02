"""Hand-worked checks of the reference model."""

import pytest

from lidar_seg_model import (
    LABELS, Accumulator, LidarSegModel, ModelError, beam_connected, elevation_products,
    ground_terms, height_code, pack_beat, pack_descriptor, pack_frame, unpack_label_word)

# Every row looks up at 14.5 degrees (sine 0.25), so returns are objects
# unless a test programs otherwise.
UPWARD = (0x2000 << 16) | 0xFFFF


def model_with(rows=None, slope=0, height=100, timeout=8, dirs=2):
    model = LidarSegModel(dirs)
    model.ring_frame(pack_frame(2, data=timeout))
    for head in range(4):
        model.ring_frame(pack_frame(3, index=head, data=(height << 16) | slope))
    for direction in range(4):
        model.ring_frame(pack_frame(4, index=direction, data=(1 << 16) | 2))
    for row in range(256):
        entry = (rows or {}).get(row, UPWARD)
        model.ring_frame(pack_frame(5, row=row, data=entry))
    model.ring_frame(pack_frame(1, data=1))
    return model


def send_column(model, head, column, returns):
    """Send a whole column; returns maps row to range."""
    words = []
    for row in range(256):
        range_ = returns.get(row)
        flag = int(range_ is not None)
        words.append(model.beat(pack_beat(head, column, row, flag, range_ or 0)).word)
    return words


def classes(words, rows):
    return [unpack_label_word(words[row])["class"] for row in rows]


# Arithmetic

def test_elevation_products():
    entry = (0xC000 << 16) | 0x8000
    assert elevation_products(1000, entry) == (500, -500)
    assert height_code(-500) == -32


def test_height_rounds_down_and_saturates():
    assert elevation_products(1, 0xFFFF << 16)[1] == -1
    assert height_code(-1) == -1
    assert height_code(2047) == 127
    assert height_code(5000) == 127
    assert height_code(-5000) == -128


def test_ground_terms():
    assert ground_terms(0x4000, 450, -450) == (-900, 0)
    assert ground_terms(0x2000, 101, 0) == (-50, 50)


def test_beam_test_is_strict():
    assert not beam_connected(100, 100, 1, 1)
    assert beam_connected(100, 99, 100, 98)
    assert not beam_connected(100, 97, 100, 98)


# Ground filter

def test_ground_slope_from_column_start():
    rows = {0: (0xC000 << 16) | 0x8000, 1: 0x8000, 2: (0xC000 << 16) | 0x8000}
    model = model_with(rows, slope=0x4000, height=500)
    words = send_column(model, 0, 0, {0: 900, 1: 1000, 2: 2000})
    # (450, -450) is within slope 1 of (0, -500); (500, 0) rises 450 over 50;
    # (1000, -1000) falls 550 over 550 from (450, -450)
    assert classes(words, [0, 1, 2]) == [1, 2, 1]


def test_ground_change_waits_for_column_start():
    rows = {0: (0xC000 << 16) | 0x8000, 1: (0xC000 << 16) | 0x8000}
    model = model_with(rows, slope=0x4000, height=500)
    model.beat(pack_beat(0, 0, 0, 1, 900))
    model.ring_frame(pack_frame(3, index=0, data=(500 << 16) | 0))
    assert unpack_label_word(model.beat(pack_beat(0, 0, 1, 1, 1000)).word)["class"] == 1
    for row in range(2, 256):
        model.beat(pack_beat(0, 0, row, 0, 0))
    assert unpack_label_word(model.beat(pack_beat(0, 1, 0, 1, 900)).word)["class"] == 2


# Columns

def test_seam_fold_keeps_true_extent():
    word = Accumulator.single(0, 10, 2044, 500, 0)
    for column in [2045, 2046, 2047, 0, 1, 2, 3, 4, 5, 6]:
        word.fold(Accumulator.single(0, 10, column, 500, 0), column)
    assert (word.first, word.last) == (2044, 6)


@pytest.mark.xfail(strict=True, reason="a wrong expectation must be caught")
def test_seam_fold_rejects_plain_extent():
    word = Accumulator.single(0, 10, 2044, 500, 0)
    for column in [2045, 2046, 2047, 0, 1, 2, 3, 4, 5, 6]:
        word.fold(Accumulator.single(0, 10, column, 500, 0), column)
    assert (word.first, word.last) == (0, 2047)


def test_full_revolution_gives_first_after_last():
    word = Accumulator.single(0, 10, 0, 500, 0)
    for column in list(range(1, 2048)) + [0, 1, 2]:
        word.fold(Accumulator.single(0, 10, column, 500, 0), column)
    assert (word.first, word.last) == (3, 2)
    assert word.count == 255


def test_count_saturates():
    word = Accumulator.single(0, 10, 5, 500, 0)
    word.count = 200
    other = Accumulator.single(0, 11, 5, 600, 0)
    other.count = 100
    word.fold(other, 5)
    assert word.count == 255


# Union-find

def test_u_shape_merges_into_lower_root():
    model = model_with()
    send_column(model, 0, 0, {10: 400, 14: 400})
    send_column(model, 0, 1, {10: 400, 14: 400})
    words = send_column(model, 0, 2, {row: 400 for row in range(10, 15)})
    assert [unpack_label_word(words[row])["label"] for row in range(10, 15)] == [0] * 5
    merge = model.merge_records[0]
    assert (merge.child, merge.root, merge.head, merge.column) == (1, 0, 0, 2)
    model.ring_frame(pack_frame(1, data=3))
    (emission,) = model.emissions
    word = emission.word
    assert (emission.label, word.count, word.first, word.last, word.row_min, word.row_max) == \
        (0, 9, 0, 2, 10, 14)
    assert emission.flush == 1


def test_lowest_free_label_after_timeout():
    model = model_with(timeout=2)
    send_column(model, 0, 0, {10: 400, 20: 400})
    send_column(model, 0, 1, {20: 400})
    send_column(model, 0, 2, {20: 400})
    assert model.live == 2
    send_column(model, 0, 3, {20: 400})
    assert model.live == 1
    assert model.emissions[0].label == 0 and model.emissions[0].flush == 0
    words = send_column(model, 0, 4, {20: 400, 30: 400})
    assert unpack_label_word(words[30])["label"] == 0


def test_upper_neighbour_needs_the_row_below():
    model = model_with()
    column = [model.beat(pack_beat(0, 0, row, int(row in (10, 12)), 400)).word
              for row in range(256) if row != 11]
    labels = [unpack_label_word(word)["label"] for word in column]
    assert labels[10] == 0 and labels[11] == 1


def test_exhaustion_then_class_three():
    model = model_with(timeout=1023)
    for column in range(0, 8, 2):
        send_column(model, 0, column, {row: 400 for row in range(0, 256, 2)})
        send_column(model, 0, column + 1, {})
    assert model.live == LABELS and not model.exhausted
    words = send_column(model, 0, 8, {4: 400})
    assert unpack_label_word(words[4]) == {"label": 0, "column": 8, "row": 4, "head": 0,
                                           "class": 3}
    assert model.exhausted


def test_flush_stops_joins():
    model = model_with()
    send_column(model, 0, 0, {10: 400})
    model.ring_frame(pack_frame(1, data=3))
    send_column(model, 0, 1, {10: 400})
    model.ring_frame(pack_frame(1, data=3))
    assert [emission.word.first for emission in model.emissions] == [0, 1]


def test_restart_ignores_previous_column():
    model = model_with(timeout=100)
    send_column(model, 0, 100, {10: 400})
    send_column(model, 0, 133, {10: 400})
    assert model.live == 2


# Guards

def test_close_read_after_write_is_refused():
    model = model_with()
    model.beat(pack_beat(0, 0, 1, 1, 400))
    with pytest.raises(ModelError):
        model.beat(pack_beat(0, 0, 0, 1, 400))


def test_exhaustion_that_depends_on_freeing_is_refused():
    model = model_with(timeout=2)
    for column in range(0, 8, 2):
        send_column(model, 0, column, {row: 400 for row in range(0, 256, 2)})
        send_column(model, 0, column + 1, {})
    with pytest.raises(ModelError):
        send_column(model, 0, 8, {4: 400})


def test_descriptor_fields():
    word = Accumulator(2, 10, 20, -1, 3, 1, 2, 7, 9, 3)
    descriptor = pack_descriptor(5, word, 1)
    assert descriptor >> 126 == 1
    assert descriptor & 0x1FF == 5
    assert (descriptor >> 9) & 3 == 2
    assert (descriptor >> 11) & 0xFF == 3
    assert (descriptor >> 19) & 0x7FF == 7
    assert (descriptor >> 30) & 0x7FF == 9
    assert (descriptor >> 89) & 0xFF == 0xFF
    assert (descriptor >> 97) & 0xFF == 3
    assert (descriptor >> 105) & 1 == 1


# Generated runs

@pytest.mark.parametrize("name", ["latency", "merges", "flush"])
def test_descriptors_match_their_label_words(name):
    from gen_cases import build

    case = build(name, 2)
    model = case.model
    ids = model.component_ids()
    beats = {number: [] for number in ids.values()}
    for result in model.results:
        if result.use is not None:
            fields = unpack_label_word(result.word)
            beats[ids[model.final_use(result.use)]].append(fields)
    for emission in model.emissions:
        members = beats[ids[emission.use]]
        word = emission.word
        assert word.count == min(255, len(members))
        assert {fields["head"] for fields in members} == {word.head}
        assert word.row_min == min(fields["row"] for fields in members)
        assert word.row_max == max(fields["row"] for fields in members)
        columns = [fields["column"] for fields in members]
        assert (word.first, word.last) == (min(columns), max(columns))
