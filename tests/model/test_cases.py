from pathlib import Path

import pytest

import eme_model as model
from gen_cases import read_window

CASES = Path(__file__).resolve().parents[1] / "cases"
NAMES = ("workload", "jumps", "framing", "reset")


def lines(name, kind):
    return (CASES / f"{name}.{kind}.hex").read_text().split()


@pytest.mark.parametrize("name", NAMES)
def test_case_files_agree(name):
    beats = lines(name, "in")
    layers = lines(name, "out")
    frames = [int(line, 16) for line in lines(name, "frames")]
    assert all(len(line) == 65 for line in beats + layers)
    assert all(len(line) == 8 for line in lines(name, "ring"))
    assert sum(frames) == len(layers)
    assert sum(int(line[0], 16) & model.FLAG_START_BEFORE != 0 for line in beats) >= len(frames)
    assert sum(int(line[0], 16) & 1 for line in layers) == len(layers) // model.LAYER_BEATS


def replay(name, engine):
    for line in lines(name, "ring"):
        engine.ring_write(int(line, 16))
    sends = {}
    for line in lines(name, "timed"):
        sends.setdefault(int(line[:8], 16), []).append(int(line[8:], 16))
    for index, line in enumerate(lines(name, "in")):
        engine.offer(int(line[0], 16), int(line[1:], 16))
        for packet in sends.get(index, []):
            engine.ring_write(packet)
    return engine


def test_jumps_replay():
    engine = replay("jumps", model.Engine(read_window()))
    expected = [int(line[1:], 16) for line in lines("jumps", "out")]
    produced = [word for frame in engine.frames if frame.completed for word in frame.layers]
    assert produced == expected
    commits = [frame.parameters for frame in engine.frames]
    assert commits[0] == commits[1] != commits[2] == commits[3] != commits[4] == commits[5]

    # the far frames leave every cell outside the image
    for frame in engine.frames[4:]:
        assert frame.counts.get("behind", 0) == 0
        assert sum(frame.counts.get(outcome, 0) for outcome in model.DECIDED) == 0
        assert frame.counts["outside"] > model.CELLS // 2


@pytest.mark.parametrize("name", NAMES)
def test_programming_ends_with_commit(name):
    packet = int(lines(name, "ring")[-1], 16)
    assert packet == model.ring_packet(model.NODE_ALL_TILES, model.COMMIT_ADDRESS, 0)


def empty_ranges(name):
    ranges = []
    for line in lines(name, "empty"):
        frame, first, end = (int(line[8 * index:8 * index + 8], 16) for index in range(3))
        if first < end:
            ranges.append((frame, first, end))
    return ranges


class KeepsOrigin(model.Engine):
    # an abandoned frame that leaves its origin behind and no whole-map clear
    def abandon(self, error, state):
        header = self.current.header
        super().abandon(error, state)
        self.clear_next = self.previous_origin is None
        self.previous_origin = (header.ox, header.oy)


@pytest.mark.parametrize("engine_class", (model.Engine, KeepsOrigin))
def test_framing_empty_rows(engine_class):
    engine = replay("framing", engine_class(read_window()))
    ranges = empty_ranges("framing")
    assert ranges
    nonzero = 0
    for frame, first, end in ranges:
        assert engine.frames[frame - 1].completed is False
        nonzero += sum(word != 0 for word in engine.frames[frame].layers[first:end])
    if engine_class is model.Engine:
        assert nonzero == 0
    else:
        assert nonzero > 0
