from pathlib import Path

import pytest

import eme_model as model
from gen_cases import read_window

NO_DATA = model.NO_DATA


@pytest.mark.parametrize("origin, previous, expected", [
    ((10, 10), (10, 10), (False, (0, 0), (0, 0))),
    ((13, 10), (10, 10), (False, (125, 128), (0, 0))),
    ((5, 10), (10, 10), (False, (0, 5), (0, 0))),
    ((10, 137), (10, 10), (False, (0, 0), (1, 128))),
    ((10, 0), (10, 64), (False, (0, 0), (0, 64))),
    ((0, 10), (65533, 10), (False, (125, 128), (0, 0))),
    ((65533, 10), (0, 10), (False, (0, 3), (0, 0))),
    ((10, 138), (10, 10), (True, (0, 128), (0, 128))),
    ((10, 10), (138, 10), (True, (0, 128), (0, 128))),
    ((10, 140), (10, 10), (True, (0, 128), (0, 128))),
    ((32778, 10), (10, 10), (True, (0, 128), (0, 128))),
])
def test_clear_ranges(origin, previous, expected):
    assert model.scroll_clear(origin, previous, False) == expected


def test_clear_all_flag():
    assert model.scroll_clear((10, 10), (10, 10), True) == (True, (0, 128), (0, 128))


def test_pass_one_clears_entered_cells():
    heights = [500] * model.CELLS
    variances = [300] * model.CELLS
    identity = (16384, 0, 0, 0, 16384, 0, 0, 0, 16384)
    header = model.Header(identity, (0, 0, -100000), 1044, 2000, 0)
    measurements = [model.encode_cell(NO_DATA, 0) * sum(1 << (32 * tile) for tile in range(8))] * model.MEAS_BEATS
    counts = model.pass_one(heights, variances, header, (1050, 1997), False, measurements,
                            [0] * model.PIXELS, [model.Parameters()] * 8)
    px, py = 1044 % 128, 2000 % 128
    for row in range(128):
        for column in range(128):
            index = ((py + row) % 128) * 128 + (px + column) % 128
            entered = column < 6 or row >= 125
            assert (heights[index], variances[index]) == ((NO_DATA, 0) if entered else (500, 300))
    assert counts["scroll cleared"] == 6 * 128 + 3 * 122
    assert counts["behind"] == 128 * 128 - counts["scroll cleared"]


@pytest.mark.parametrize("origin, previous, expected", [
    ((10, 10), (10, 138), (True, (0, 128), (0, 128))),
    ((65480, 10), (72, 10), (True, (0, 128), (0, 128))),
    ((10, 65480), (10, 72), (True, (0, 128), (0, 128))),
    ((65480, 12), (72, 10), (True, (0, 128), (0, 128))),
    ((7, 65480), (10, 72), (True, (0, 128), (0, 128))),
    ((10, 10), (137, 10), (False, (0, 127), (0, 0))),
    ((10, 10), (10, 137), (False, (0, 0), (0, 127))),
])
def test_clear_minus_128(origin, previous, expected):
    assert model.scroll_clear(origin, previous, False) == expected


CASES = Path(__file__).resolve().parents[1] / "cases"


def case_lines(kind):
    return (CASES / f"scroll.{kind}.hex").read_text().split()


def replay_scroll():
    engine = model.Engine(read_window())
    for line in case_lines("ring"):
        engine.ring_write(int(line, 16))
    for line in case_lines("in"):
        engine.offer(int(line[0], 16), int(line[1:], 16))
    return engine


# a clear that reads a move of -128 as inside the map, and so clears no column or row for it
def partial_clear(origin, previous, clear_all):
    if clear_all:
        return True, (0, 128), (0, 128)
    dx = model.delta16(origin[0], previous[0])
    dy = model.delta16(origin[1], previous[1])
    if not (-128 <= dx < 128 and -128 <= dy < 128):
        return True, (0, 128), (0, 128)
    columns = (128 - dx, 128) if dx > 0 else (0, -dx % 128)
    rows = (128 - dy, 128) if dy > 0 else (0, -dy % 128)
    return False, columns, rows


@pytest.fixture(scope="module")
def scroll_engine():
    return replay_scroll()


def test_scroll_case_matches_model(scroll_engine):
    expected = [int(line[1:], 16) for line in case_lines("out")]
    produced = [word for frame in scroll_engine.frames if frame.completed for word in frame.layers]
    assert produced == expected


def test_scroll_case_empties_map(scroll_engine):
    empty = [tuple(int(line[8 * index:8 * index + 8], 16) for index in range(3)) for line in case_lines("empty")]
    assert empty == [(1, 0, model.LAYER_BEATS), (3, 0, model.LAYER_BEATS)]
    origins = [(frame.header.ox, frame.header.oy) for frame in scroll_engine.frames]
    moves = [(model.delta16(new[0], old[0]), model.delta16(new[1], old[1])) for old, new in zip(origins, origins[1:])]
    assert moves[0][0] == -128 and moves[0][1] != 0
    assert moves[2][1] == -128 and moves[2][0] != 0
    for frame in (1, 3):
        assert scroll_engine.frames[frame].counts["whole map cleared"] == 1
        assert not any(scroll_engine.frames[frame].layers)
        assert all(scroll_engine.frames[frame - 1].layers)


def test_scroll_case_catches_partial_clear(monkeypatch):
    monkeypatch.setattr(model, "scroll_clear", partial_clear)
    engine = replay_scroll()
    for frame in (1, 3):
        assert sum(word != 0 for word in engine.frames[frame].layers) > model.LAYER_BEATS // 2
