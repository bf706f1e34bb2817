import pytest

from bds_model import (PUNCTURING, REPETITION, SHORTENING, Coreset, rate_recover, read_windows,
                       reg_list, select_n, window_costs)
from read_ahead import window_reader

MODES_K64 = [(128, SHORTENING), (256, PUNCTURING), (512, PUNCTURING), (512, REPETITION), (512, REPETITION)]
MODES_K81 = MODES_K64


@pytest.mark.parametrize("k, expected", [(64, MODES_K64), (81, MODES_K81)])
def test_size_and_mode(k, expected):
    assert [select_n(k, 108 * level) for level in (1, 2, 4, 8, 16)] == expected


def test_mode_boundaries():
    assert select_n(47, 108) == (128, PUNCTURING)
    assert select_n(48, 108) == (128, SHORTENING)
    assert select_n(94, 216) == (256, PUNCTURING)
    assert select_n(95, 216) == (256, SHORTENING)
    assert select_n(40, 72) == (64, REPETITION)
    assert select_n(41, 72) == (128, SHORTENING)
    assert select_n(20, 36) == (32, REPETITION)
    assert select_n(4, 8) == (32, SHORTENING)


def test_repetition_saturates_in_order():
    d = [100, -100, 5, 0, 100, -100, 0, 0, -100, 50, 0, 0]
    assert rate_recover(d, 12, 4, REPETITION) == [27, -77, 5, 0]


def test_puncturing_and_shortening():
    d = list(range(-5, 5))
    assert rate_recover(d, 10, 16, PUNCTURING) == [0] * 6 + d
    assert rate_recover(d, 10, 16, SHORTENING) == d + [127] * 6


def test_windows():
    assert read_windows(1728, 512, REPETITION)[-3:] == [(1536, 1599), (1600, 1663), (1664, 1727)]
    assert len(read_windows(1728, 512, REPETITION)) == 27
    assert read_windows(432, 512, PUNCTURING)[:2] == [(0, 47), (48, 111)]
    assert len(read_windows(432, 512, PUNCTURING)) == 7
    assert read_windows(108, 128, SHORTENING) == [(0, 63), (64, 107)]
    assert read_windows(216, 256, PUNCTURING) == [(0, 23), (24, 87), (88, 151), (152, 215)]


def test_window_needs_bank_twice():
    banks = [0, 1, 2, 0, 1, 2]
    assert window_costs(banks, [(0, 63)]) == [2]
    assert window_costs(banks, [(0, 35), (54, 107)]) == [1, 1]
    assert window_costs(banks, [(17, 63)]) == [2]
    assert window_costs([0, 1, 2, 3, 0], [(0, 63)]) == [1]


def test_window_reader_counts_from_first_window():
    # a conflict in the first window is read before it leaves; one in a later window costs a cycle
    banks = [0, 1, 2, 0, 4, 5, 3, 1, 2]
    assert window_costs(banks, [(0, 63), (64, 127)]) == [2, 1]
    assert window_reader(banks, [(0, 63), (64, 127)]) == 2
    banks = [0, 1, 2, 3, 4, 5, 0, 4, 1]
    assert window_costs(banks, [(0, 63), (64, 127)]) == [1, 2]
    assert window_reader(banks, [(0, 63), (64, 127)]) == 3
    assert window_reader(banks, []) == 0


@pytest.mark.parametrize("interleaved, size", [(False, 2), (True, 2), (True, 3), (True, 6)])
def test_window_reader_level16_one_symbol(interleaved, size):
    windows = read_windows(1728, 512, REPETITION)
    for shift in (0, 7):
        coreset = Coreset(96, 0, 1, 0, interleaved, 6, size, shift)
        for first in range(0, 96, 16):
            banks = [bank for _, bank, _, _ in reg_list(coreset, 16, first)]
            assert window_reader(banks, windows) == 27


def test_window_reader_level16_two_symbols():
    # symbol 0 ends on banks 4, 5 and symbol 1 starts on 3, 4, inside window 832 to 895
    banks = [bank for _, bank, _, _ in reg_list(Coreset(96, 0, 2, 0, False), 16, 0)]
    assert banks[46:50] == [4, 5, 3, 4]
    assert window_reader(banks, read_windows(1728, 512, REPETITION)) == 28
