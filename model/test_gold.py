import pytest

from bds_model import cinit, gold


def reference_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [c_init >> i & 1 for i in range(31)]
    while len(x1) < 1600 + length:
        n = len(x1) - 31
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def test_cinit():
    assert cinit(17921, 500) == 1174471156
    assert cinit(0, 500) == 500
    assert cinit(65535, 1023) == 2147419135


@pytest.mark.parametrize("c_init", [0, 1, 500, 1174471156, 2**31 - 1])
def test_gold_against_bit_serial(c_init):
    assert gold(c_init, 300) == reference_gold(c_init, 300)


def test_gold_length():
    assert len(gold(500, 1728)) == 1728
    assert gold(500, 1728)[:100] == gold(500, 100)
