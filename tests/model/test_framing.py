import pytest

import eme_model as model

LAST = model.FLAG_LAST
BEFORE = model.FLAG_START_BEFORE
DURING = model.FLAG_START_DURING
IDENTITY = (16384, 0, 0, 0, 16384, 0, 0, 0, 16384)
COMMIT = model.ring_packet(model.NODE_ALL_TILES, model.COMMIT_ADDRESS, 0)
EMPTY = model.encode_cell(model.NO_DATA, 0) * sum(1 << (32 * tile) for tile in range(8))


def frame(number, origin=(0, 0)):
    header = model.Header(IDENTITY, (0, 0, -1000), origin[0], origin[1], number)
    beats = [header.encode()] + [0] * model.DEPTH_BEATS + [EMPTY] * model.MEAS_BEATS
    flags = [0] * len(beats)
    flags[0] = BEFORE
    flags[-1] = LAST
    return list(zip(flags, beats))


def started():
    engine = model.Engine(5)
    engine.ring_write(COMMIT)
    return engine


def errors(*bits):
    return sum(1 << bit for bit in bits)


def test_good_frames_and_sequence():
    engine = started()
    engine.run(frame(9) + frame(10, (3, 0)))
    assert [item.completed for item in engine.frames] == [True, True]
    assert [item.clear_all for item in engine.frames] == [True, False]
    assert engine.frames[1].counts["scroll cleared"] == 3 * 128
    assert engine.errors == 0
    assert engine.state == model.WAIT
    assert len(engine.frames[0].layers) == model.LAYER_BEATS
    engine.run(frame(12))
    assert engine.errors == errors(model.ERROR_SEQUENCE)


def test_frame_number_wraps():
    engine = started()
    engine.run(frame(255) + frame(0))
    assert engine.errors == 0


def test_early_last_abandons_and_waits():
    engine = started()
    early = frame(1)[:700]
    early[-1] = (LAST, early[-1][1])
    engine.run(frame(0) + early)
    assert engine.state == model.WAIT
    assert engine.errors == errors(model.ERROR_EARLY_LAST)
    with pytest.raises(ValueError):
        engine.offer(0, 0)
    engine.run(frame(40))
    assert [item.completed for item in engine.frames] == [True, False, True]
    assert engine.frames[2].clear_all
    assert engine.errors == errors(model.ERROR_EARLY_LAST)


def test_missing_last_discards_until_last_or_start():
    engine = started()
    missing = frame(1)
    missing[-1] = (0, missing[-1][1])
    engine.run(frame(0) + missing)
    assert engine.state == model.DISCARD
    assert engine.errors == errors(model.ERROR_MISSING_LAST)
    engine.run([(0, 5), (0, 6)])
    assert engine.discarded == 2
    engine.run(frame(2))
    assert [item.completed for item in engine.frames] == [True, False, True]
    assert engine.frames[2].clear_all
    engine.run(missing + [(0, 7), (LAST, 8)])
    assert engine.state == model.WAIT
    assert engine.discarded == 4
    assert engine.errors == errors(model.ERROR_MISSING_LAST, model.ERROR_DISCARDED, model.ERROR_SEQUENCE)


def test_stray_start_is_ignored():
    engine = started()
    stray = frame(4)
    stray[300] = (DURING, stray[300][1])
    stray[1200] = (BEFORE, stray[1200][1])
    engine.run(frame(3) + stray)
    assert [item.completed for item in engine.frames] == [True, True]
    assert engine.errors == errors(model.ERROR_IGNORED_START)
    assert not engine.frames[1].clear_all


def test_core_reset_discards_then_clears():
    engine = started()
    engine.run(frame(3) + frame(4)[:500])
    engine.reset()
    assert engine.state == model.DISCARD
    engine.run(frame(4)[500:])
    assert engine.state == model.WAIT
    engine.run(frame(77, (2, 2)))
    assert [item.completed for item in engine.frames] == [True, False, True]
    assert engine.frames[2].clear_all
    assert engine.errors == errors(model.ERROR_DISCARDED)


def test_first_frame_opens_from_discard():
    engine = started()
    assert engine.state == model.DISCARD
    engine.run(frame(3))
    assert engine.frames[0].completed
    assert engine.errors == 0


def test_jump_clears_all():
    engine = started()
    engine.run(frame(1, (0, 0)) + frame(2, (0, 130)) + frame(3, (0, 66)))
    assert [item.clear_all for item in engine.frames] == [True, False, False]
    assert engine.frames[1].counts["whole map cleared"] == 1
    assert engine.frames[2].counts["scroll cleared"] == 64 * 128


def test_ring_writes():
    engine = started()
    engine.ring_write(model.ring_packet(model.NODE_ALL_TILES, 0, 0x2400))
    engine.ring_write(model.ring_packet(3, 7, 90))
    engine.ring_write(model.ring_packet(4, 7, 91, write=False))
    engine.ring_write(model.ring_packet(model.NODE_TOP, 7, 92))
    engine.ring_write(model.ring_packet(2, 0x0F, 93))
    assert [item.fx for item in engine.registers] == [0x2400] * 8
    assert [item.drift_step for item in engine.registers] == [25, 25, 25, 90, 25, 25, 25, 25]


def test_commit_applies_at_a_later_load():
    engine = started()
    engine.ring_write(model.ring_packet(model.NODE_ALL_TILES, 0, 0x2400))
    engine.ring_write(model.ring_packet(6, 2, 0x1f00))
    engine.run(frame(1))
    assert engine.frames[0].parameters[6].cx == 0x2000
    assert engine.frames[0].parameters[0].fx == 0x2000

    # a COMMIT to one tile is ignored
    engine.ring_write(model.ring_packet(6, model.COMMIT_ADDRESS, 0))
    engine.run(frame(2))
    assert engine.frames[1].parameters[6].cx == 0x2000

    engine.ring_write(COMMIT)
    engine.ring_write(model.ring_packet(model.NODE_ALL_TILES, 1, 0x1000))
    engine.run(frame(3) + frame(4))
    assert [item.fx for item in engine.frames[2].parameters] == [0x2400] * 8
    assert [item.cx for item in engine.frames[2].parameters] == [0x2000] * 6 + [0x1f00, 0x2000]
    assert [item.fy for item in engine.frames[3].parameters] == [0x2000] * 8


def test_core_reset_applies_committed_copies():
    engine = started()
    engine.ring_write(model.ring_packet(model.NODE_ALL_TILES, 4, 300))
    engine.ring_write(COMMIT)
    engine.ring_write(model.ring_packet(model.NODE_ALL_TILES, 4, 400))
    engine.reset()
    engine.run(frame(1))
    assert [item.near for item in engine.frames[0].parameters] == [300] * 8


def test_power_up_applies_defaults():
    engine = model.Engine(5)
    engine.ring_write(model.ring_packet(model.NODE_ALL_TILES, model.REGISTERS.index("fx"), 0x0800))
    engine.run(frame(1))
    assert engine.frames[0].completed
    assert all(parameters == model.Parameters() for parameters in engine.frames[0].parameters)
