import pytest

import eme_model as model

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
