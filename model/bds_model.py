from dataclasses import dataclass

from gold import cinit, gold
from hashing import LEVELS, enumerate_candidates, hash_offset
from rate import PUNCTURING, REPETITION, SHORTENING, rate_recover, read_windows, select_n, window_costs
from read_ahead import read_cycles
from reg_order import build_cycles, coreset_order, reg_bank, reg_list
from scheduler import build_table, charge

QUALITY_LIMIT = 2047


@dataclass(frozen=True)
class Coreset:
    n_cce: int
    slot: int
    duration: int
    coreset_id: int
    interleaved: bool
    bundle: int = 6
    ilv_size: int = 2
    shift: int = 0


@dataclass(frozen=True)
class SearchSpace:
    enabled: bool
    ue_specific: bool
    priority: int
    n_ci: int
    payload_a: int
    rnti: int
    scr_rnti: int
    scr_id: int
    candidates: tuple
    max_candidates: tuple = (0, 0, 0, 0, 0)


@dataclass(frozen=True)
class Limits:
    blind: int
    cce: int
    found: int


def pack_beat(llrs, quality, bank, cce, buffer, last=False):
    beat = sum((llr & 63) << 6 * j for j, llr in enumerate(llrs))
    return beat | quality << 108 | bank << 116 | cce << 119 | buffer << 126 | int(last) << 127


def unpack_beat(beat):
    llrs = [((beat >> 6 * j) & 63) - (64 if (beat >> 6 * j) & 32 else 0) for j in range(18)]
    return dict(llrs=llrs, quality=(beat >> 108) & 255, bank=(beat >> 116) & 7,
                cce=(beat >> 119) & 127, buffer=(beat >> 126) & 1, last=beat >> 127)


def make_beats(coreset, buffer, rng):
    beats = []
    store = {}
    for cce, bank, _, _ in coreset_order(coreset):
        quality = rng.randrange(256)
        llrs = [rng.randrange(-32, 32) for _ in range(18)]
        store[(cce, bank)] = (quality, llrs)
        beats.append(pack_beat(llrs, quality, bank, cce, buffer))
    beats[-1] |= 1 << 127
    return beats, store


def quality_sums(beats, n_cce):
    sums = [0] * n_cce
    for beat in beats:
        fields = unpack_beat(beat)
        if fields["bank"] < 6 and fields["cce"] < n_cce:
            sums[fields["cce"]] = min(QUALITY_LIMIT, sums[fields["cce"]] + fields["quality"])
    return sums


def llr_sequence(coreset, store, level, first_cce):
    return [llr for cce, bank, _, _ in reg_list(coreset, level, first_cce)
            for llr in store[(cce, bank)][1]]


def make_header(entry, spaces, index, buffer, e_len, n, k, mode, c_init):
    fields = ((index, 0), (buffer, 6), (LEVELS.index(entry["level"]), 7), (entry["first_cce"], 10),
              (e_len, 17), (n.bit_length() - 1, 28), (k, 32), (mode, 41), (entry["ss_mask"], 43),
              (c_init, 192))
    header = sum(value << offset for value, offset in fields)
    for ss, space in enumerate(spaces):
        if entry["ss_mask"] >> ss & 1:
            header |= (space.rnti & 0xFFFF) << 64 + 16 * ss
    return header


def make_rows(y, index, buffer, n, mode):
    rows = []
    count = n // 64
    for r in range(count):
        data = sum((value & 255) << 8 * i for i, value in enumerate(y[64 * r:64 * r + 64]))
        tag = index | buffer << 6 | (64 * r * 32 // n) << 7 | mode << 12 | int(r == count - 1) << 14
        rows.append((data, tag))
    return rows


def candidate(coreset, spaces, entry, index, buffer, store=None):
    level = entry["level"]
    first = entry["first_cce"]
    space = spaces[(entry["ss_mask"] & -entry["ss_mask"]).bit_length() - 1]
    k = space.payload_a + 24
    e_len = 108 * level
    n, mode = select_n(k, e_len)
    c_init = cinit(space.scr_rnti, space.scr_id)
    regs = reg_list(coreset, level, first)
    result = dict(index=index, buffer=buffer, level=level, first_cce=first, e=e_len, n=n, k=k,
                  mode=mode, cinit=c_init, ss_mask=entry["ss_mask"],
                  cces=set(range(first, first + level)),
                  header=make_header(entry, spaces, index, buffer, e_len, n, k, mode, c_init),
                  header_tag=index | buffer << 6 | 1 << 15,
                  regs=regs, read_cycles=read_cycles([bank for _, bank, _, _ in regs],
                                                     read_windows(e_len, n, mode),
                                                     built=build_cycles(coreset, level, first)),
                  llrs=None, y=None, rows=None)
    if store is not None:
        e = llr_sequence(coreset, store, level, first)
        d = [-llr if bit else llr for llr, bit in zip(e, gold(c_init, e_len))]
        y = rate_recover(d, e_len, n, mode)
        result.update(llrs=e, y=y, rows=make_rows(y, index, buffer, n, mode))
    return result
