import pytest

from bds_model import Coreset, read_cycles, read_windows, reg_list
from read_ahead import cycling_writes, read_ahead, ring_reader, window_reader

TWO_WINDOWS = [(0, 63), (64, 127)]


def test_read_cycles_is_the_ring():
    windows = read_windows(1728, 512, 0)
    for coreset in (Coreset(96, 0, 2, 0, False), Coreset(96, 0, 3, 0, True, 3, 6, 5)):
        for first in (0, 32, 80):
            banks = [bank for _, bank, _, _ in reg_list(coreset, 16, first)]
            assert read_cycles(banks, windows) == ring_reader(banks, windows)


def test_ring_timing():
    # positions 0 to 7 enter in cycle 0, banks pick 0 to 5 in cycle 1 and read them in cycle 2,
    # when the first window leaves; REGs 6 to 8, picked in cycle 2, let the second leave in cycle 3
    banks = [0, 1, 2, 3, 4, 5, 0, 4, 1]
    assert ring_reader(banks, TWO_WINDOWS) == 2
    # a write takes bank 4 in cycle 3, so REG 7 is picked again in cycle 4 and read in cycle 5
    assert ring_reader(banks, TWO_WINDOWS, write_bank=lambda cycle: 4 if cycle == 3 else None) == 4
    # five entries hold REGs 0 to 4 until the first window leaves, and 5 to 7 enter a cycle later
    assert ring_reader(banks, TWO_WINDOWS, entries=5) == 4


def test_ring_two_symbols():
    # the window reader's conflict in window 832 to 895 is read ahead
    banks = [bank for _, bank, _, _ in reg_list(Coreset(96, 0, 2, 0, False), 16, 0)]
    assert ring_reader(banks, read_windows(1728, 512, 0)) == 27


def test_window_reader_denied_read():
    # the second window needs bank 3 in cycle 1, which the demapper takes
    banks = [0, 1, 2, 3, 4, 5, 0, 1]
    assert window_reader(banks, TWO_WINDOWS) == 2
    assert window_reader(banks, TWO_WINDOWS, lambda cycle: 3 if cycle == 1 else None) == 3


def test_read_ahead_removes_a_conflict():
    # REGs 4 and 7 of the second window share bank 4; read ahead takes REG 7 in the first cycle's
    # spare bank slots only if it is within reach, so a lookahead of 5 does not help and 8 does
    banks = [0, 1, 2, 3, 4, 5, 0, 4, 1]
    assert window_reader(banks, TWO_WINDOWS) == 3
    assert read_ahead(banks, TWO_WINDOWS, 8, 0) == 2
    assert read_ahead(banks, TWO_WINDOWS, 5, 0) == 2
    assert read_ahead(banks, TWO_WINDOWS, 8, 1) == 2


def test_read_ahead_latency():
    # with a latency of 2 the first window leaves in cycle 2 and the second, whose REG 7 is read in
    # cycle 1, in cycle 3
    banks = [0, 1, 2, 3, 4, 5, 0, 4, 1]
    assert read_ahead(banks, TWO_WINDOWS, 8, 2) == 2


def test_read_ahead_one_window_a_cycle():
    banks = [0, 1, 2, 3, 4, 5, 0, 4, 1, 2, 3]
    assert read_ahead(banks, [(0, 63), (64, 127), (128, 191)], 5, 0) == 3


def test_read_ahead_needs_a_whole_window():
    with pytest.raises(RuntimeError):
        read_ahead([0, 1, 2, 3, 4, 5, 0, 1], TWO_WINDOWS, 4, 0, limit=50)


def test_cycling_writes():
    writes = cycling_writes(2)
    assert [writes(cycle) for cycle in range(7)] == [2, 3, 4, 5, 0, 1, 2]
