import random
import time

from bds_model import (Coreset, SearchSpace, build_table, candidate, gold, llr_sequence, make_beats,
                       pack_beat, quality_sums, unpack_beat)


def field(value, lsb, width):
    return value >> lsb & (1 << width) - 1


def signed(value):
    return value - 256 if value & 128 else value


def test_beats():
    coreset = Coreset(12, 0, 2, 0, True, 2, 3, 1)
    beats, store = make_beats(coreset, 1, random.Random(3))
    assert len(beats) == len(store) == 72
    assert [beat >> 127 for beat in beats] == [0] * 71 + [1]
    for beat in beats:
        fields = unpack_beat(beat)
        assert fields["buffer"] == 1
        assert store[(fields["cce"], fields["bank"])] == (fields["quality"], fields["llrs"])
    assert sorted(store) == [(cce, bank) for cce in range(12) for bank in range(6)]


def test_quality_sums():
    llrs = [0] * 18
    beats = [pack_beat(llrs, 200, bank, 1, 0) for bank in range(6)] * 2
    beats += [pack_beat(llrs, 7, 0, 0, 0), pack_beat(llrs, 9, 6, 0, 0), pack_beat(llrs, 9, 0, 3, 0, True)]
    assert quality_sums(beats, 3) == [7, 2047, 0]
    assert unpack_beat(pack_beat([-32, 31] * 9, 255, 5, 127, 1, True))["llrs"] == [-32, 31] * 9


def test_llr_order():
    coreset = Coreset(8, 0, 2, 0, False)
    _, store = make_beats(coreset, 0, random.Random(4))
    e = llr_sequence(coreset, store, 2, 2)
    assert e[:18] == store[(2, 0)][1]
    assert e[54:72] == store[(3, 3)][1]
    assert e[108:126] == store[(2, 3)][1]
    assert len(e) == 216


def test_scrambling_pair_header():
    coreset = Coreset(16, 0, 1, 0, False)
    spaces = [SearchSpace(True, True, 4, 0, 40, 17921, 0, 500, (0, 0, 1, 0, 0)),
              SearchSpace(False, True, 4, 0, 40, 1, 0, 0, (0, 0, 0, 0, 0)),
              SearchSpace(True, False, 1, 0, 40, 0xFFFF, 0, 500, (0, 0, 1, 0, 0))]
    entries, _ = build_table(coreset, spaces, [0] * 16)
    assert [(entry["first_cce"], entry["ss_mask"]) for entry in entries] == [(4, 1), (0, 4)]
    result = candidate(coreset, spaces, entries[0], 5, 1)
    header = result["header"]
    assert result["cinit"] == field(header, 192, 31) == 500
    assert [field(header, lsb, width) for lsb, width in
            ((0, 6), (6, 1), (7, 3), (10, 7), (17, 11), (28, 4), (32, 9), (41, 2), (43, 8))] == \
        [5, 1, 2, 4, 432, 9, 64, 1, 1]
    assert field(header, 64, 16) == 17921
    assert header >> 223 == 0 and field(header, 51, 13) == 0 and field(header, 80, 112) == 0
    assert result["header_tag"] == 5 | 1 << 6 | 1 << 15
    assert result["rows"] is None


def test_rows():
    coreset = Coreset(24, 3, 3, 1, True, 3, 2, 11)
    spaces = [SearchSpace(True, True, 4, 0, 57, 17921, 17921, 500, (1, 1, 1, 1, 1))]
    _, store = make_beats(coreset, 0, random.Random(5))
    entries, _ = build_table(coreset, spaces, [0] * 24)
    for index, entry in enumerate(entries):
        result = candidate(coreset, spaces, entry, index, 0, store)
        n, e_len, count = result["n"], result["e"], result["n"] // 64
        d = [-llr if bit else llr for llr, bit in zip(llr_sequence(coreset, store, entry["level"],
                                                                   entry["first_cce"]), gold(1174471156, e_len))]
        if e_len >= n:
            y = [max(-127, min(127, sum(d[j::n]))) for j in range(n)]
        elif result["mode"] == 1:
            y = [0] * (n - e_len) + d
        else:
            y = d + [127] * (n - e_len)
        assert len(result["rows"]) == count
        for r, (data, tag) in enumerate(result["rows"]):
            assert [signed(field(data, 8 * i, 8)) for i in range(64)] == y[64 * r:64 * r + 64]
            assert tag == index | (64 * r * 32 // n) << 7 | result["mode"] << 12 | (r == count - 1) << 14


def test_level16_speed():
    coreset = Coreset(128, 79, 3, 11, True, 6, 2, 274)
    spaces = [SearchSpace(True, True, 7, 7, 140, 65535, 65535, 1023, (0, 0, 0, 0, 8))]
    _, store = make_beats(coreset, 0, random.Random(6))
    entries, _ = build_table(coreset, spaces, [0] * 128)
    start = time.perf_counter()
    result = candidate(coreset, spaces, entries[0], 0, 0, store)
    assert time.perf_counter() - start < 0.25
    assert len(result["rows"]) == 8
    assert len({(cce, bank) for cce, bank, _, _ in result["regs"]}) == 96
