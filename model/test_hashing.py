import hashing
from bds_model import Coreset, SearchSpace, enumerate_candidates, hash_offset


def space(**fields):
    values = dict(enabled=True, ue_specific=True, priority=1, n_ci=0, payload_a=40, rnti=17921,
                  scr_rnti=17921, scr_id=0, candidates=(0, 0, 2, 0, 0))
    values.update(fields)
    return SearchSpace(**values)


def first_cces(coreset, spaces):
    return [found["first_cce"] for found in enumerate_candidates(coreset, spaces)]


def test_constants():
    assert hashing.MULTIPLIERS == (39827, 39829, 39839)
    assert hashing.MODULUS == 65537


def test_hand_worked_hash():
    # 39827 * 17921 = 713739667 = 10890 * 65537 + 41737
    coreset = Coreset(16, 0, 1, 0, False)
    assert hash_offset(coreset, space()) == 41737
    assert first_cces(coreset, [space()]) == [4, 12]


def test_slot_and_coreset_index():
    # 39827 * 41737 mod 65537, and 39829 or 39839 times 17921 mod 65537
    assert hash_offset(Coreset(16, 1, 1, 0, False), space()) == 44568
    assert hash_offset(Coreset(16, 0, 1, 4, False), space()) == 12042
    assert hash_offset(Coreset(16, 0, 1, 11, False), space()) == 60178


def test_common_space():
    coreset = Coreset(16, 7, 1, 2, False)
    assert hash_offset(coreset, space(ue_specific=False)) == 0
    assert first_cces(coreset, [space(ue_specific=False)]) == [0, 8]
    assert first_cces(coreset, [space(ue_specific=False, n_ci=1)]) == [4, 12]


def test_spread_and_levels():
    common = space(ue_specific=False, candidates=(0, 3, 0, 1, 1))
    assert first_cces(Coreset(10, 0, 1, 0, False), [common]) == [0, 2, 6, 0]
    assert first_cces(Coreset(8, 0, 1, 0, False), [common]) == [0, 2, 4, 0]


def test_enumeration_order():
    spaces = [space(enabled=False), space(ue_specific=False, candidates=(1, 0, 1, 0, 0)),
              space(candidates=(0, 2, 0, 0, 0))]
    order = [(c["ss"], c["level"], c["m"]) for c in enumerate_candidates(Coreset(16, 0, 1, 0, False), spaces)]
    assert order == [(1, 1, 0), (1, 4, 0), (2, 2, 0), (2, 2, 1)]


def test_largest_count_over_carriers():
    # 39827 * 13 = 517751 = 7 * 65537 + 58992, and 58992 mod 12 = 0; for n_CI 1 with two
    # level-4 candidates of four over all carriers, m = 1 starts at 4 (floor(48/16) + 1) = 16
    carrier = space(rnti=13, n_ci=1, candidates=(0, 0, 2, 0, 0), max_candidates=(0, 0, 4, 0, 0))
    coreset = Coreset(48, 0, 1, 0, False)
    assert hash_offset(coreset, carrier) == 58992
    assert first_cces(coreset, [carrier]) == [4, 16]
    # a count written below the carrier's own, and any count of a CSS, leave the carrier's
    assert first_cces(coreset, [space(rnti=13, n_ci=1, max_candidates=(0, 0, 1, 0, 0))]) == [4, 28]
    common = space(ue_specific=False, n_ci=1, max_candidates=(0, 0, 4, 0, 0))
    assert first_cces(coreset, [common]) == [4, 28]
