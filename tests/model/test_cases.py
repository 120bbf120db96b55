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


def test_jumps_replay():
    engine = model.Engine(read_window())
    for line in lines("jumps", "ring"):
        engine.ring_write(int(line, 16))
    engine.run([(int(line[0], 16), int(line[1:], 16)) for line in lines("jumps", "in")])
    expected = [int(line[1:], 16) for line in lines("jumps", "out")]
    produced = [word for frame in engine.frames if frame.completed for word in frame.layers]
    assert produced == expected
