import math
import random

import numpy as np
import pytest

import eme_model as model

NO_DATA = model.NO_DATA


def random_window(generator, window):
    half = (window - 1) // 2
    tilt = (generator.uniform(-90, 90), generator.uniform(-90, 90))
    cells = []
    for y in range(-half, half + 1):
        for x in range(-half, half + 1):
            if generator.random() < 0.2:
                continue
            z = round(tilt[0] * x + tilt[1] * y + generator.gauss(0, 30) + generator.choice([0, 0, 0, 600]))
            cells.append((x, y, z, generator.randint(0, 6000)))
    return cells


def exact_fit(cells):
    zmin = min(cell[2] for cell in cells)
    matrix = np.array([[cell[0], cell[1], 1.0] for cell in cells])
    relative = np.array([min(cell[2] - zmin, 1023) for cell in cells], dtype=float)
    solution, _, rank, _ = np.linalg.lstsq(matrix, relative, rcond=None)
    residual = relative - matrix @ solution
    return solution[0], solution[1], rank, math.sqrt(float(residual @ residual) / len(cells))


def layer_mismatches(layers, windows, window):
    wrong = []
    for cells in windows:
        slope, rough, _, _ = layers(cells, window)
        a, b, rank, rms = exact_fit(cells)
        if rank < 3:
            if (slope, rough) != (0, 0):
                wrong.append(cells)
            continue
        # each component rounds by up to 1/2, the root by up to 1/2
        expected = math.hypot(min(255, abs(1.6 * a)), min(255, abs(1.6 * b)))
        if expected < 250 and abs(slope - expected) > math.sqrt(0.5) + 0.5:
            wrong.append(cells)
        if rms < 250 and abs(rough - rms) > 1.0:
            wrong.append(cells)
    return wrong


@pytest.mark.parametrize("window", [3, 5, 7])
def test_plane_fit_against_least_squares(window):
    generator = random.Random(window)
    for _ in range(1500):
        cells = random_window(generator, window)
        if len(cells) < 3:
            continue
        fit = model.plane_fit(cells)
        a, b, rank, rms = exact_fit(cells)
        if rank < 3:
            assert fit["D"] == 0
            continue
        assert fit["D"] > 0
        assert fit["gx"] / fit["D"] == pytest.approx(a, abs=1e-6)
        assert fit["gy"] / fit["D"] == pytest.approx(b, abs=1e-6)
        assert (fit["R"] * fit["D"] - fit["E"]) / (fit["n"] ** 2 * fit["D"]) == pytest.approx(rms * rms, abs=1e-6)
    windows = [random_window(generator, window) for _ in range(1500)]
    windows = [cells for cells in windows if len(cells) >= 3]
    assert layer_mismatches(model.plane_layers, windows, window) == []


def test_roughness_uses_clamped_heights():
    generator = random.Random(9)
    windows = [random_window(generator, 5) for _ in range(600)]
    windows = [cells for cells in windows if len(cells) >= 3]

    def unclamped(cells, window):
        shifted = [(x, y, z if z - cells[0][2] < 600 else z + 3000, v) for x, y, z, v in cells]
        return model.plane_layers(shifted, window)

    assert layer_mismatches(unclamped, windows, 5)


def test_step_and_confidence():
    for window in (3, 5, 7):
        half = (window - 1) // 2
        full = [(x, y, 10, 0) for x in range(-half, half + 1) for y in range(-half, half + 1)]
        assert model.plane_layers(full, window) == (0, 0, 0, 255)
        noisy = [(x, y, 10, 5000) for x, y, _, _ in full]
        assert model.plane_layers(noisy, window)[3] == 0
    assert model.plane_layers([(0, 0, 0, 0), (1, 0, 5, 0)], 5)[:3] == (0, 0, 3)
    assert model.plane_layers([(0, 0, -300, 0), (1, 0, 300, 0)], 5)[2] == 255
    assert model.plane_layers([(-1, 0, 0, 0), (0, 0, 7, 0), (1, 0, 3, 0)], 5)[:2] == (0, 0)
    assert model.plane_layers([], 5) == (0, 0, 0, 0)


def flat_map(height=0, variance=100):
    return [height] * model.CELLS, [variance] * model.CELLS


def physical(px, py, column, row):
    return ((py + row) % 128) * 128 + (px + column) % 128


def test_seam_masking():
    px, py = 37, 90
    heights, variances = flat_map()
    for row in range(128):
        heights[physical(px, py, 0, row)] = 200
    for column in range(128):
        heights[physical(px, py, column, 0)] = -200
    grid = model.layer_grid(heights, variances, px, py, 5)
    step = [[(word >> 16) & 0xFF for word in row] for row in grid]

    # logical column 127 sits next to logical column 0 in memory but beyond the seam
    assert step[60][127] == 0
    assert step[60][126] == 0
    assert step[60][1] == 100
    assert step[60][2] == 100
    assert step[60][3] == 0
    assert step[127][60] == 0
    assert step[1][60] == 100
    assert step[3][60] == 0

    # a window that wraps in physical memory would see the wall at the seam
    wrapped = []
    for y in range(-2, 3):
        for x in range(-2, 3):
            if 0 <= 60 + y < 128:
                wrapped.append((x, y, heights[physical(px, py, 127 + x, 60 + y)], 100))
    assert model.plane_layers(wrapped, 5)[2] == 100


def test_layer_beat_lanes():
    px, py = 16, 3
    heights, variances = flat_map()
    generator = random.Random(4)
    for index in range(model.CELLS):
        if generator.random() < 0.3:
            heights[index] = generator.randint(-400, 400)
        elif generator.random() < 0.1:
            heights[index], variances[index] = NO_DATA, 0
    grid = model.layer_grid(heights, variances, px, py, 5)
    beats = model.pass_two(heights, variances, px, py, 5)
    assert len(beats) == model.LAYER_BEATS
    for beat in (0, 17, 1000, 2047):
        row, strip_column = divmod(beat, 16)
        for tile in range(8):
            column = (16 * tile + strip_column - px) % 128
            assert (beats[beat] >> (32 * tile)) & 0xFFFFFFFF == grid[row][column]
