import random
from decimal import Decimal, getcontext
from fractions import Fraction

import eme_model as model


def nearest_away(value):
    magnitude = abs(value)
    rounded = int(magnitude + Fraction(1, 2)) if magnitude.denominator != 1 else int(magnitude)
    return rounded if value >= 0 else -rounded


def rdiv_mismatches(rdiv, pairs):
    return [(n, d) for n, d in pairs if rdiv(n, d) != nearest_away(Fraction(n, d))]


def rdiv_pairs():
    generator = random.Random(5)
    pairs = [(n, d) for n in range(-40, 41) for d in range(1, 12)]
    for _ in range(20000):
        bits = generator.randint(1, 80)
        pairs.append((generator.randint(-(1 << bits), 1 << bits), generator.randint(1, 1 << generator.randint(1, 48))))
    return pairs


def test_rdiv_ties_away_from_zero():
    assert model.rdiv(5, 2) == 3
    assert model.rdiv(-5, 2) == -3
    assert model.rdiv(3, 2) == 2
    assert model.rdiv(-3, 2) == -2
    assert model.rdiv(-1, 2) == -1
    assert model.rdiv(1, 3) == 0
    assert model.rdiv(0, 7) == 0
    assert rdiv_mismatches(model.rdiv, rdiv_pairs()) == []


def test_rdiv_check_rejects_half_up():
    def half_up(n, d):
        return (2 * n + d) // (2 * d)

    assert rdiv_mismatches(half_up, rdiv_pairs())


def test_rshift_is_rdiv_by_power_of_two():
    generator = random.Random(6)
    for _ in range(5000):
        n = generator.randint(-(1 << 60), 1 << 60)
        k = generator.randint(0, 40)
        assert model.rshift(n, k) == nearest_away(Fraction(n, 1 << k))
    assert model.rshift(-(1 << 14), 15) == -1
    assert model.rshift((1 << 14) - 1, 15) == 0


def rsqrt_mismatches(rsqrt, values):
    getcontext().prec = 80
    wrong = []
    for m in values:
        root = Decimal(m).sqrt()
        if rsqrt(m) != int(root.to_integral_value(rounding="ROUND_HALF_UP")):
            wrong.append(m)
    return wrong


def rsqrt_values():
    generator = random.Random(7)
    values = list(range(0, 70000))
    values += [generator.randint(0, 1 << generator.randint(1, 100)) for _ in range(5000)]
    values += [s * s + s for s in range(1, 3000)] + [s * s + s + 1 for s in range(1, 3000)]
    return values


def test_rsqrt_rounds_to_nearest():
    assert [model.rsqrt(m) for m in (0, 1, 2, 3, 6, 7, 12, 13)] == [0, 1, 1, 2, 2, 3, 3, 4]
    assert rsqrt_mismatches(model.rsqrt, rsqrt_values()) == []


def test_rsqrt_check_rejects_floor():
    assert rsqrt_mismatches(lambda m: int(Decimal(m).sqrt()), rsqrt_values())


def test_sat255_and_signed():
    assert model.sat255(300) == 255
    assert model.sat255(17) == 17
    assert model.signed(0x8000, 16) == -32768
    assert model.signed(0xFFFFFF, 24) == -1
    assert model.delta16(0, 65533) == 3
    assert model.delta16(65533, 0) == -3
