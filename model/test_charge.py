import pytest

from bds_model import Limits, charge

DISJOINT = [dict(first_cce=16 * i, level=16) for i in range(4)]


def outcome(result):
    return result["sent"], result["closed"], result["tripped"], result["trip_at"]


@pytest.mark.parametrize("limits, name", [(Limits(0, 64, 4), "blind"), (Limits(4, 0, 4), "cce"),
                                          (Limits(4, 64, 0), "found")])
def test_limit_zero(limits, name):
    assert outcome(charge(DISJOINT, limits, [])) == ([], [0, 1, 2, 3], [name], None)
    assert charge([], limits, [])["tripped"] == [name]


def test_exact_fit():
    assert outcome(charge(DISJOINT, Limits(4, 64, 1), [])) == ([0, 1, 2, 3], [], [], None)
    result = charge(DISJOINT, Limits(4, 64, 2), [False, True, False, True])
    assert outcome(result) == ([0, 1, 2, 3], [], ["found"], 3)
    assert (result["blind"], result["cce"], result["found"]) == (4, 64, 2)


def test_declined_candidate():
    result = charge(DISJOINT, Limits(8, 56, 4), [])
    assert outcome(result) == ([0, 1, 2], [3], ["cce"], 3)
    assert (result["blind"], result["cce"], result["found"]) == (3, 48, 0)


def test_blind_limit():
    assert outcome(charge(DISJOINT, Limits(2, 128, 4), [])) == ([0, 1], [2, 3], ["blind"], 2)
    both = charge(DISJOINT, Limits(2, 32, 4), [])
    assert outcome(both) == ([0, 1], [2, 3], ["blind", "cce"], 2)


def test_found_limit():
    result = charge(DISJOINT, Limits(8, 128, 1), [False, True, True])
    assert outcome(result) == ([0, 1], [2, 3], ["found"], 1)
    assert result["passed"] == [1]


def test_shared_cces_charged_once():
    candidates = [dict(first_cce=0, level=8), dict(first_cce=0, level=4), dict(first_cce=4, level=8),
                  dict(cces={0, 1, 20}, level=2)]
    result = charge(candidates, Limits(8, 12, 4), [])
    assert outcome(result) == ([0, 1, 2], [3], ["cce"], 3)
    assert [step["cce"] for step in result["steps"]] == [8, 8, 12]
    assert result["charged"] == set(range(12))
