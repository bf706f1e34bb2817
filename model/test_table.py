from bds_model import Coreset, SearchSpace, build_table

CORESET = Coreset(16, 0, 1, 0, False)


def common(priority, candidates, payload_a=40, scr_id=500):
    return SearchSpace(True, False, priority, 0, payload_a, 0xFFFF, 0, scr_id, candidates)


def summary(entries):
    return [(entry["level"], entry["first_cce"], entry["priority"], entry["ss_mask"]) for entry in entries]


def test_rank_order():
    qualities = list(range(16))
    spaces = [common(1, (0, 0, 4, 0, 0)), common(2, (2, 0, 0, 0, 0))]
    entries, overflow = build_table(CORESET, spaces, qualities)
    assert overflow == 0
    assert [entry["quality"] for entry in entries] == [8, 0, 54, 38, 22, 6]
    assert [entry["priority"] for entry in entries] == [2, 2, 1, 1, 1, 1]


def test_duplicate_moves_up():
    qualities = [10] * 16
    spaces = [common(1, (0, 0, 4, 0, 0)), common(2, (0, 4, 0, 0, 0)), common(3, (0, 0, 4, 0, 0))]
    entries, overflow = build_table(CORESET, spaces, qualities)
    assert overflow == 0
    assert summary(entries) == [(4, cce, 3, 0b101) for cce in (0, 4, 8, 12)] + \
        [(2, cce, 2, 0b010) for cce in (0, 4, 8, 12)]
    assert [entry["order"] for entry in entries[:4]] == [0, 1, 2, 3]


def test_duplicate_keeps_earlier_place():
    qualities = [10] * 16
    spaces = [common(2, (0, 0, 1, 0, 0)), common(2, (0, 0, 0, 1, 0)), common(2, (0, 0, 1, 0, 0))]
    entries, _ = build_table(Coreset(8, 0, 1, 0, False), spaces, qualities)
    assert summary(entries) == [(8, 0, 2, 0b010), (4, 0, 2, 0b101)]
    spaces[1] = common(2, (0, 0, 1, 0, 0), payload_a=41)
    entries, _ = build_table(Coreset(8, 0, 1, 0, False), spaces, qualities)
    assert summary(entries) == [(4, 0, 2, 0b101), (4, 0, 2, 0b010)]


def test_distinct_scrambling_or_size():
    qualities = [10] * 16
    spaces = [common(2, (0, 0, 1, 0, 0)), common(2, (0, 0, 1, 0, 0), scr_id=501),
              common(2, (0, 0, 1, 0, 0), payload_a=41),
              SearchSpace(True, False, 2, 0, 40, 0x1234, 1, 500, (0, 0, 1, 0, 0))]
    entries, _ = build_table(CORESET, spaces, qualities)
    assert [entry["ss_mask"] for entry in entries] == [1, 2, 4, 8]


def test_full_table():
    qualities = list(range(16))
    spaces = [common(5, (0, 0, 2, 0, 0)), common(1, (0, 0, 1, 0, 0), payload_a=41),
              common(1, (0, 0, 1, 0, 0)), common(7, (1, 0, 0, 0, 0))]
    entries, overflow = build_table(CORESET, spaces, qualities, capacity=2)
    assert overflow == 2
    assert summary(entries) == [(1, 0, 7, 0b1000), (4, 8, 5, 0b0001)]
    entries, overflow = build_table(CORESET, spaces, qualities, capacity=3)
    assert overflow == 1
    assert summary(entries) == [(1, 0, 7, 0b1000), (4, 8, 5, 0b0001), (4, 0, 5, 0b0101)]
