from bds_model import Coreset, build_cycles, read_cycles, read_windows, reg_bank, reg_list
from reg_order import row_weight


def test_design_review_interleaver():
    # bundles of 6 are whole CCEs, C = 4 columns, f(j) = 4 (j mod 2) + j div 2 = 0, 4, 1, 5
    regs = reg_list(Coreset(8, 0, 1, 0, True, 6, 2, 0), 4, 0)
    assert [cce for cce, _, _, _ in regs[::6]] == [0, 2, 1, 3]
    assert [rb for _, _, _, rb in regs] == list(range(12)) + list(range(24, 36))
    assert [bank for _, bank, _, _ in regs] == list(range(6)) * 4


def test_bank_numbering():
    assert reg_bank(Coreset(128, 0, 3, 0, False), 5, 2, 1) == 3
    assert reg_bank(Coreset(128, 0, 2, 0, False), 1, 1, 2) == 2
    assert [reg_bank(Coreset(128, 0, 1, 0, False), 7, 0, k) for k in range(6)] == list(range(6))
    for duration in (1, 2, 3):
        for interleaved, bundle in ((False, 6), (True, 6), (True, duration if duration > 1 else 2)):
            coreset = Coreset(24, 0, duration, 0, interleaved, bundle, 3, 5)
            for cce in range(24):
                assert sorted(bank for _, bank, _, _ in reg_list(coreset, 1, cce)) == list(range(6))


def test_two_symbols_symbol_first():
    regs = reg_list(Coreset(16, 0, 2, 0, False), 2, 0)
    assert [symbol for _, _, symbol, _ in regs] == [0] * 6 + [1] * 6
    assert [rb for _, _, _, rb in regs] == list(range(6)) * 2
    assert [cce for cce, _, _, _ in regs] == [0, 0, 0, 1, 1, 1] * 2
    assert [bank for _, bank, _, _ in regs] == [0, 1, 2, 3, 4, 5, 3, 4, 5, 0, 1, 2]


def test_two_symbols_bundles_of_two():
    # 6 bundles of one resource block in both symbols, C = 3, f(x) = 3 (x mod 2) + x div 2 + shift
    regs = reg_list(Coreset(2, 0, 2, 0, True, 2, 2, 0), 2, 0)
    assert [(cce, rb) for cce, _, _, rb in regs[:6]] == [(0, 0), (0, 1), (1, 2), (0, 3), (1, 4), (1, 5)]
    # bundle x has column x div 2 and row x mod 2, u = 1 and b = 3, so its bank in symbol 0 is
    # (x div 2 + 2 (x mod 2)) mod 6: x = 0, 2, 4, 1, 3, 5 in frequency order give 0, 1, 2, 2, 3, 4
    assert [bank for _, bank, _, _ in regs] == [0, 1, 2, 2, 3, 4, 3, 4, 5, 5, 0, 1]
    regs = reg_list(Coreset(2, 0, 2, 0, True, 2, 2, 1), 2, 0)
    assert [(cce, rb) for cce, _, _, rb in regs[:6]] == [(1, 0), (0, 1), (0, 2), (1, 3), (0, 4), (1, 5)]


def test_three_symbols():
    regs = reg_list(Coreset(6, 0, 3, 0, False), 1, 1)
    assert [(symbol, rb, bank) for _, bank, symbol, rb in regs] == [
        (0, 2, 2), (0, 3, 3), (1, 2, 4), (1, 3, 5), (2, 2, 0), (2, 3, 1)]


def test_interleaver_rows_spread_banks():
    # 3 symbols, bundles of 3, R = 6, N_CCE 48: C = 16, so symbol 0 starts with bundles 0, 6, 12,
    # 18, 24 and 30 (CCEs 0, 3, 6, 9, 12, 15), all in row 0 with columns 0 to 5; each takes bank
    # c + 5 r = c, where the numbering by CCE put all of them in bank 0
    regs = reg_list(Coreset(48, 0, 3, 0, True, 3, 6, 0), 16, 0)
    assert [cce for cce, _, _, _ in regs[:6]] == [0, 3, 6, 9, 12, 15]
    assert [bank for _, bank, _, _ in regs[:6]] == [0, 1, 2, 3, 4, 5]


def test_row_weight_three_symbols_bundles_of_three():
    # 3 symbols, bundles of 3, R = 6, shift 39, N_CCE 96: with a row weight of 1 bank 5 held list
    # entries 0, 4 and 7 of the candidate at CCE 64, which then took 28 read cycles
    coreset = Coreset(96, 0, 3, 0, True, 3, 6, 39)
    regs = reg_list(coreset, 16, 64)
    assert [bank for _, bank, _, _ in regs[:8]] == [1, 0, 1, 2, 3, 4, 4, 5]
    banks = [bank for _, bank, _, _ in regs]
    assert read_cycles(banks, read_windows(1728, 512, 0), built=build_cycles(coreset, 16, 64)) == 27
    assert [row_weight(Coreset(96, 0, 3, 0, True, 3, size, 0)) for size in (2, 3, 6)] == [1, 1, 3]
    assert [row_weight(Coreset(96, 0, 1, 0, True, bundle, 6, 0)) for bundle in (2, 6)] == [2, 0]


def test_every_cce_has_six_banks():
    for duration in (1, 2, 3):
        for bundle in ((2, 6) if duration == 1 else (duration, 6)):
            for size in (2, 3, 6):
                for n_cce in range(1, 129):
                    if 6 * n_cce % (bundle * size):
                        continue
                    coreset = Coreset(n_cce, 0, duration, 0, True, bundle, size, 37 * n_cce % 275)
                    for cce in range(n_cce):
                        banks = sorted(bank for _, bank, _, _ in reg_list(coreset, 1, cce))
                        assert banks == list(range(6)), (coreset, cce)


def test_build_cycles_follow_runs():
    # 3 symbols, bundles of 3 (one REG a symbol), R = 6, shift 39: the candidate at CCE 64 has
    # runs of 1, 5, 5, 5, 6, 6 and 4 bundles in frequency order. Each group fills up to six
    # bundles from the rest of one run and the head of the next, so every symbol takes 1 + 5,
    # 5 + 1, 4 + 2, 4 + 2, 4 + 2 and 2
    coreset = Coreset(96, 0, 3, 0, True, 3, 6, 39)
    cycles = build_cycles(coreset, 16, 64)
    assert len(cycles) == 96
    assert [cycles.count(c) for c in range(18)] == [6, 6, 6, 6, 6, 2] * 3
    assert cycles[32] == 6 and cycles[64] == 12 and cycles[-1] == 17
    # a non-interleaved 1-symbol CORESET writes one CCE of six REGs a cycle
    assert build_cycles(Coreset(96, 0, 1, 0, False), 16, 0) == [c for c in range(16) for _ in range(6)]
    # 2 symbols, bundles of 6: three REGs a symbol, two bundles a cycle
    assert build_cycles(Coreset(96, 0, 2, 0, False), 4, 8) == [0] * 6 + [1] * 6 + [2] * 6 + [3] * 6


def test_build_cycles_group_crosses_run():
    # 2 symbols, bundles of 2 (one REG a symbol), R = 2, shift 7, N_CCE 96: 288 bundles in
    # C = 144 columns. CCEs 80 to 95 hold bundles 240 to 287, columns 120 to 143 in both rows,
    # at positions 144 r + c + 7 mod 288: row 1 gives 0 to 6 and 271 to 287, row 0 gives 127
    # to 150, so the runs are 7, 24 and 17 bundles. Bundle 2c + r lies in CCE (2c + r) div 3.
    # Each symbol takes 6, 1 + 5, 6, 6, 6, 1 + 5, 6 and 6, and list position 7 is written in
    # cycle 1, not after a group of one
    coreset = Coreset(96, 0, 2, 0, True, 2, 2, 7)
    cycles = build_cycles(coreset, 16, 80)
    assert cycles == [c for c in range(16) for _ in range(6)]
    regs = reg_list(coreset, 16, 80)
    assert [(cce, rb) for cce, _, _, rb in regs[:8]] == [
        (91, 0), (92, 1), (93, 2), (93, 3), (94, 4), (95, 5), (95, 6), (80, 127)]
    banks = [bank for _, bank, _, _ in regs]
    assert read_cycles(banks, read_windows(1728, 512, 0), built=cycles) == 27
