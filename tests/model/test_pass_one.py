import random
from fractions import Fraction

import eme_model as model

NO_DATA = model.NO_DATA


def test_fusion_special_cases():
    assert model.fuse(120, 300, NO_DATA, 50) == (120, 300, "unmeasured")
    assert model.fuse(NO_DATA, 0, -40, 77) == (-40, 77, "adopted")
    assert model.fuse(120, 0, 500, 0) == (120, 0, "zero gain")
    assert model.fuse(120, 900, 500, 0) == (500, 0, "fused")
    assert model.fuse(120, 0, 500, 900) == (120, 0, "fused")


def test_kalman_update_properties():
    generator = random.Random(11)
    for _ in range(30000):
        h = generator.randint(-32767, 32767)
        z = generator.randint(-32767, 32767)
        v = generator.randint(0, 65535)
        w = generator.randint(0, 65535)
        if v + w == 0:
            continue
        height, variance, _ = model.fuse(h, v, z, w)
        assert min(h, z) <= height <= max(h, z)
        assert 0 <= variance <= w
        exact_height = h + Fraction(v * (z - h), v + w)
        exact_variance = Fraction(v * w, v + w)
        assert abs(height - exact_height) <= Fraction(abs(z - h), 1 << 16) + Fraction(1, 2)
        assert abs(variance - exact_variance) <= Fraction(3, 2)


def parameters(**values):
    return model.Parameters(**values)


def test_visibility_branches():
    base = parameters(margin=50, clear_step=400, drift_step=25, clear_limit=10000)
    assert model.visibility(10, 100, 1000, 1051, base) == (10, 500, "ray passed")
    assert model.visibility(10, 100, 1000, 1050, base) == (10, 100, "agrees")
    assert model.visibility(10, 100, 1050, 1000, base) == (10, 100, "agrees")
    assert model.visibility(10, 100, 1051, 1000, base) == (10, 125, "occluded")
    assert model.visibility(10, 9600, 1000, 2000, base) == (NO_DATA, 0, "ray cleared")
    assert model.visibility(10, 9599, 1000, 2000, base) == (10, 9999, "ray passed")
    assert model.visibility(10, 65530, 2000, 1000, base) == (10, 65535, "occluded")
    high = parameters(clear_limit=0xFFFF, clear_step=400)
    assert model.visibility(10, 65535, 1000, 2000, high) == (NO_DATA, 0, "ray cleared")


def test_projection_against_exact():
    generator = random.Random(12)
    identity = (16384, 0, 0, 0, 16384, 0, 0, 0, 16384)
    for _ in range(3000):
        rotation = tuple(generator.randint(-32768, 32767) for _ in range(9))
        if generator.random() < 0.3:
            rotation = identity
        translation = tuple(generator.randint(-(1 << 23), (1 << 23) - 1) if generator.random() < 0.2
                            else generator.randint(-6000, 6000) for _ in range(3))
        header = model.Header(rotation, translation, 0, 0, 0)
        registers = parameters(fx=generator.randint(0, 0xFFFF), fy=generator.randint(0, 0xFFFF),
                               cx=generator.randint(0, 0xFFFF), cy=generator.randint(0, 0xFFFF),
                               near=generator.choice([0, 1, 100, 3000]))
        column = generator.randint(0, 127)
        row = generator.randint(0, 127)
        height = generator.randint(-32767, 32767)
        q, pixel = model.project(header, registers, column, row, height)
        point = (40 * column + 20, 40 * row + 20, height)
        for i in range(3):
            exact = Fraction(sum(rotation[3 * i + j] * point[j] for j in range(3)), 1 << 14)
            assert abs(q[i] - translation[i] - exact) <= Fraction(1, 2)
        if q[2] < max(registers.near, 1):
            assert pixel is None
            continue
        uq = registers.fx * Fraction(q[0], q[2]) + registers.cx
        vq = registers.fy * Fraction(q[1], q[2]) + registers.cy
        half = Fraction(1, 2)
        if pixel == -1:
            assert not (half <= uq < 64 * 256 - half and half <= vq < 48 * 256 - half)
            continue
        u, v = pixel % 64, pixel // 64
        assert 256 * u - half <= uq < 256 * (u + 1) + half
        assert 256 * v - half <= vq < 256 * (v + 1) + half


def test_update_cell_outcomes():
    identity = (16384, 0, 0, 0, 16384, 0, 0, 0, 16384)
    registers = parameters(fx=0x800, fy=0x800, cx=0x2000, cy=0x1800)
    depth = [0] * model.PIXELS

    # a point straight ahead of the camera lands on the centre pixel
    header = model.Header(identity, (-20, -20, 0), 0, 0, 0)
    pixel = 24 * 64 + 32
    depth[pixel] = 1000
    assert model.update_cell(1000, 50, NO_DATA, 0, 0, 0, False, header, registers, depth)[2] == ["unmeasured", "agrees"]
    assert model.update_cell(1200, 50, NO_DATA, 0, 0, 0, False, header, registers, depth)[2] == ["unmeasured", "occluded"]
    result = model.update_cell(700, 50, NO_DATA, 0, 0, 0, False, header, registers, depth)
    assert result == (700, 450, ["unmeasured", "ray passed"])
    assert model.update_cell(50, 50, NO_DATA, 0, 0, 0, False, header, registers, depth)[2][-1] == "behind"
    assert model.update_cell(1000, 50, 900, 10, 0, 0, True, header, registers, depth) == (
        900, 410, ["scroll cleared", "adopted", "ray passed"])
    assert model.update_cell(1000, 50, NO_DATA, 0, 5, 0, False, header, registers, depth)[2][-1] == "no return"
    assert model.update_cell(1000, 50, NO_DATA, 0, 127, 0, False, header, registers, depth)[2][-1] == "outside"
    assert model.update_cell(NO_DATA, 0, NO_DATA, 0, 0, 0, False, header, registers, depth)[2] == ["unmeasured", "empty"]
