import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import cycle_model

NONE = cycle_model.NO_REQUEST


def requests(entries):
    bank = np.full((1, cycle_model.CHANNELS), NONE, dtype=np.int64)
    for channel, value in entries.items():
        bank[0, channel] = value
    return bank


def test_rotation_workload_loses_nothing():
    results = cycle_model.simulate(["rotation"], 60_000)
    for depth in cycle_model.DEPTHS:
        entry = results["rotation"][depth]
        assert entry["offered"] == 60_000 * 16 // 5
        assert entry["dropped"] == 0


def test_one_bank_workload_shows_drops():
    # the no-loss check above must be able to fail: one bank serves one event per cycle of 3.2 offered
    results = cycle_model.simulate(["one_bank"], 30_000, depths=(2, 6))
    for entry in results["one_bank"].values():
        assert entry["dropped"] / entry["offered"] == pytest.approx(1 - 1 / 3.2, abs=0.01)


def test_random_bins_lose_less_with_depth():
    results = cycle_model.simulate(["poisson"], 30_000, depths=(2, 6))
    assert results["poisson"][2]["dropped"] > 10 * results["poisson"][6]["dropped"] > 0


def test_rotation_arrivals():
    arrive, bins = cycle_model.rotation_events(0, 10)
    assert arrive.sum(axis=1).tolist() == [4, 5, 5, 5, 5, 4, 5, 5, 5, 5]
    assert np.nonzero(arrive[0])[0].tolist() == [0, 1, 2, 3]
    assert np.nonzero(arrive[1])[0].tolist() == [4, 5, 6, 7, 8]
    assert np.nonzero(arrive[6])[0].tolist() == [0, 28, 29, 30, 31]
    assert bins[0, 0] == 0
    assert bins[6, 0] == 1
    assert bins[6, 31] == 0


def test_arrivals_skip_the_common_edge_cycle(monkeypatch):
    calls = []
    original = cycle_model.Allocator.cycle

    def recording(self, bank=None):
        calls.append(bank is not None)
        original(self, bank)

    monkeypatch.setattr(cycle_model.Allocator, "cycle", recording)
    results = cycle_model.simulate(["poisson"], 9_000, depths=(4,))
    assert calls == [False, True, True] * 3_000
    assert results["poisson"][4]["offered"] == pytest.approx(9_000 * 3.2, rel=0.05)


def test_round_robin_one_grant_per_bank():
    allocator = cycle_model.Allocator([4])
    allocator.cycle(requests({0: 0, 1: 0, 2: 0, 5: 1, 6: 2, 7: 3}))
    assert allocator.count[0, [0, 1, 2, 5, 6, 7]].tolist() == [1] * 6

    allocator.cycle()
    assert allocator.count[0, [0, 1, 2, 5, 6, 7]].tolist() == [0, 1, 1, 0, 0, 0]
    allocator.cycle()
    assert allocator.count[0, [0, 1, 2]].tolist() == [0, 0, 1]
    allocator.cycle(requests({0: 0}))
    assert allocator.count[0, [0, 1, 2]].tolist() == [1, 0, 0]
    allocator.cycle()
    assert allocator.count[0].sum() == 0


def test_round_robin_pointer_moves_past_the_winner():
    allocator = cycle_model.Allocator([4])
    allocator.cycle(requests({3: 2, 9: 2}))
    allocator.cycle(requests({3: 2}))
    assert allocator.count[0, [3, 9]].tolist() == [1, 1]
    allocator.cycle()
    assert allocator.count[0, [3, 9]].tolist() == [1, 0]
    allocator.cycle()
    assert allocator.count[0, [3, 9]].tolist() == [0, 0]


def test_queue_full_at_start_of_cycle_drops_despite_a_pop():
    allocator = cycle_model.Allocator([2])
    allocator.cycle(requests({0: 1, 1: 1, 2: 1, 3: 1, 4: 1}))
    allocator.cycle(requests({4: 1}))
    assert allocator.count[0, 4] == 2
    allocator.cycle(requests({4: 1}))
    assert allocator.count[0, 4] == 2
    assert allocator.accepted[0, 4] == 2

    allocator.cycle()
    allocator.cycle()
    assert allocator.count[0, :4].tolist() == [0, 0, 0, 0]
    allocator.cycle(requests({4: 1}))
    assert allocator.count[0, 4] == 1
    assert allocator.accepted[0, 4] == 2

    allocator.cycle(requests({4: 3}))
    assert allocator.count[0, 4] == 1
    assert allocator.accepted[0, 4] == 3


def test_new_entry_waits_one_cycle_for_its_grant():
    allocator = cycle_model.Allocator([3])
    allocator.cycle(requests({12: 0}))
    assert allocator.count[0, 12] == 1
    allocator.cycle()
    assert allocator.count[0, 12] == 0


def test_command_line_prints_the_table(capsys, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["cycle_model.py", "--cycles", "3000", "--workloads", "rotation"])
    assert cycle_model.main() == 0
    lines = capsys.readouterr().out.splitlines()
    assert any("rotation dropped" in line for line in lines)
    assert [line.split() for line in lines if line[:2] == "2 "] == [["2", "0", "0"]]
