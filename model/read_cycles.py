import sys
from dataclasses import replace
from multiprocessing import Pool

from bds_model import LEVELS, Coreset, build_cycles, read_cycles, read_windows, reg_list, select_n
from read_ahead import cycling_writes, ring_reader, window_reader

N_CCE = 96
TARGET = 27
PAYLOAD_RANGE = (36, 164)
LOADED_SHIFT_STEP = 7
RING_SIZES = (10, 12, 14, 16)

# hand-over between back-to-back candidates in the RTL, in clk cycles
BUILD_START = 16
ROW_GAP = 7
HEADER_AFTER_LAST = 14
FIRST_HEADER = 2


def mappings(duration):
    yield False, 6, 2
    for bundle in ((2, 6) if duration == 1 else (duration, 6)):
        for size in (2, 3, 6):
            if 6 * N_CCE % (bundle * size) == 0:
                yield True, bundle, size


def all_mappings():
    for duration in (1, 2, 3):
        for interleaved, bundle, size in mappings(duration):
            yield Coreset(N_CCE, 0, duration, 0, interleaved, bundle, size, 0)


def mapping_name(coreset):
    if coreset.interleaved:
        return f"interleaved, L_B {coreset.bundle}, R {coreset.ilv_size}"
    return "non-interleaved"


def shifts(coreset):
    return range(min(275, 6 * N_CCE // coreset.bundle)) if coreset.interleaved else [0]


def level16_lists(coreset):
    """Banks of every level-16 candidate, each shift index and first CCE, and the cycles in which
    the list builder writes them."""
    for shift in shifts(coreset):
        shifted = replace(coreset, shift=shift)
        for first in range(0, N_CCE - 15, 16):
            banks = [bank for _, bank, _, _ in reg_list(shifted, 16, first)]
            yield shift, first, banks, build_cycles(shifted, 16, first)


def mapping_cycles(coreset):
    windows = {}
    for level in LEVELS:
        e_len = 108 * level
        windows[level] = [read_windows(e_len, *select_n(k, e_len)) for k in PAYLOAD_RANGE]
    worst = dict.fromkeys(LEVELS, 0)
    for shift in shifts(coreset):
        shifted = replace(coreset, shift=shift)
        for level in LEVELS:
            for first in range(0, N_CCE - level + 1, level):
                banks = [bank for _, bank, _, _ in reg_list(shifted, level, first)]
                built = build_cycles(shifted, level, first)
                worst[level] = max(worst[level], max(read_cycles(banks, w, built=built) for w in windows[level]))
    return worst


def worst_level16(coreset):
    """Worst level-16 count of the RTL's reader and its first CCE and shift. Among equal counts
    the candidate whose windows need a bank twice most often is taken, so that the bench reads the
    lists that lean hardest on the ring; the lowest shift and first CCE break remaining ties."""
    windows = read_windows(1728, 512, 0)
    best = (-1, -1, 0, 0)
    for shift, first, banks, built in level16_lists(coreset):
        key = (read_cycles(banks, windows, built=built), window_reader(banks, windows))
        if key > best[:2]:
            best = key + (first, shift)
    return best[0], best[2], best[3]


def shift_steps(coreset):
    """Interleaver rows that the list builder's search for the shift index steps over, a cycle each."""
    per_cce = 6 // (coreset.bundle if coreset.interleaved else 6)
    total = coreset.n_cce * per_cce
    rows = coreset.ilv_size if coreset.interleaved else 1
    remainder = total - (coreset.shift % total if coreset.interleaved else 0)
    return min(rows, remainder // (total // rows))


def header_spacing(coreset):
    """Largest spacing of consecutive headers of back-to-back level-16 candidates, from the second
    header of an occasion on and from the first to the second, over every shift index and pair of
    first CCEs. The list builder takes a candidate BUILD_START + h + g cycles after the one before,
    h being the shift steps and g its own count of builder cycles. Its first window leaves
    BUILD_START + h cycles after it is taken plus the model's first leave, but not before ROW_GAP
    cycles after the previous candidate's last window. A header is sent HEADER_AFTER_LAST cycles
    after the previous candidate's last window, and the first of an occasion FIRST_HEADER cycles
    after its candidate is taken."""
    windows = read_windows(1728, 512, 0)
    steady = first_pair = 0
    for shift in shifts(coreset):
        shifted = replace(coreset, shift=shift)
        steps = shift_steps(shifted)
        candidates = []
        for first in range(0, N_CCE - 15, 16):
            banks = [bank for _, bank, _, _ in reg_list(shifted, 16, first)]
            built = build_cycles(shifted, 16, first)
            leaves = []
            ring_reader(banks, windows, built=built, leaves=leaves)
            candidates.append((BUILD_START + steps + max(built) + 1, leaves[0], leaves[-1]))
        for period, _, last in candidates:
            first_pair = max(first_pair, BUILD_START + steps + last + HEADER_AFTER_LAST - FIRST_HEADER)
            for _, next_first, next_last in candidates:
                leave = max(period + next_first, last + ROW_GAP)
                steady = max(steady, leave + next_last - next_first - last)
    return steady, first_pair


def window_reader_worst(coreset):
    windows = read_windows(1728, 512, 0)
    return max(window_reader(banks, windows) for _, _, banks, _ in level16_lists(coreset))


def loaded_cycles(coreset, reader):
    """Worst level-16 count with a demapper write every cycle, cycling through the six banks at
    each of the six phases, on every seventh shift index."""
    windows = read_windows(1728, 512, 0)
    worst = 0
    for shift, _, banks, built in level16_lists(coreset):
        if shift % LOADED_SHIFT_STEP == 0:
            worst = max(worst, max(reader(banks, windows, cycling_writes(phase), built) for phase in range(6)))
    return worst


def ring_worst(coreset, entries):
    windows = read_windows(1728, 512, 0)
    idle = max(ring_reader(banks, windows, entries, built=built) for _, _, banks, built in level16_lists(coreset))
    loaded = loaded_cycles(coreset, lambda b, w, writes, built: ring_reader(b, w, entries, write_bank=writes,
                                                                             built=built))
    return idle, loaded


def size_worst(job):
    """Worst level-16 count with the demapper idle over every first CCE and shift of one mapping
    at one N_CCE."""
    coreset, n_cce = job
    windows = read_windows(1728, 512, 0)
    worst = 0
    for shift in (range(min(275, 6 * n_cce // coreset.bundle)) if coreset.interleaved else [0]):
        shifted = replace(coreset, n_cce=n_cce, shift=shift)
        for first in range(0, n_cce - 15, 16):
            banks = [bank for _, bank, _, _ in reg_list(shifted, 16, first)]
            worst = max(worst, read_cycles(banks, windows, built=build_cycles(shifted, 16, first)))
    return worst


def sizes(processes):
    """Worst level-16 count of each mapping over every legal N_CCE from 16 to 128."""
    jobs = [(coreset, n_cce) for coreset in all_mappings() for n_cce in range(16, 129)
            if not coreset.interleaved or 6 * n_cce % (coreset.bundle * coreset.ilv_size) == 0]
    with Pool(processes) as pool:
        counts = pool.map(size_worst, jobs, chunksize=4)
    worst = {}
    for (coreset, n_cce), count in zip(jobs, counts):
        key = (coreset.duration, mapping_name(coreset))
        if count > worst.get(key, (0, []))[0]:
            worst[key] = (count, [n_cce])
        elif count == worst[key][0]:
            worst[key][1].append(n_cce)
    for (duration, name), (count, sizes_at) in worst.items():
        print(f"D {duration}, {name}: worst {count}, reached at {len(sizes_at)} sizes from N_CCE "
              f"{sizes_at[0]} to {sizes_at[-1]}")


def table_row(cells):
    return "\n".join(f"   {'*' if i == 0 else ' '} - {cell}".rstrip() for i, cell in enumerate(cells))


def main():
    print(".. Generated by model/read_cycles.py.")
    print()
    print("Read cycles")
    print("===========")
    print()
    print(f"""The row assembler reads the received LLRs e of a candidate 64 consecutive
positions at a time, in the order of 3GPP TS 38.211, clause 7.3.2.5. A window
that starts below 0 or ends beyond E - 1 is partial, and a row that puncturing
or shortening fills entirely needs no read. The read cycles of a candidate run
from the cycle in which its first window leaves the read stage to the cycle in
which its last one does, both counted, so the fewest possible are {TARGET}, 14, 7, 4
and 2 at levels 16, 8, 4, 2 and 1.

The counts below come from the reference model of the RTL's read-ahead ring of
16 REGs (model/read_ahead.py), with the list builder's write cycles, for a CORESET of {N_CCE} CCEs, which allows every
mapping listed. Each figure is the worst case over every first CCE of the level
and every shift index, and at levels 1 and 2 over both puncturing and
shortening. The worst level-16 candidate's first CCE and shift index are given.
The loaded column has a demapper write in every cycle, cycling through the six
banks at each of the six phases, on every {LOADED_SHIFT_STEP}th shift index. The column
headed one window gives the worst level-16 count of a reader that takes one
window at a time and reads a window again where two of its REGs share a bank,
which the ring replaced. A level-16 count above {TARGET} is marked as a miss.""")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(table_row(["D", "Mapping", "L = 16, one window", "L = 16", "Worst at CCE, shift", "L = 16 loaded",
                     "Miss", "L = 8", "L = 4", "L = 2", "L = 1"]))
    for coreset in all_mappings():
        worst = mapping_cycles(coreset)
        _, first, shift = worst_level16(coreset)
        loaded = loaded_cycles(coreset, lambda b, w, writes, built: read_cycles(b, w, writes, built))
        miss = "miss" if worst[16] > TARGET else ""
        print(table_row([coreset.duration, mapping_name(coreset), window_reader_worst(coreset), worst[16],
                         f"{first}, {shift}", loaded, miss] + [worst[level] for level in (8, 4, 2, 1)]))
    print()
    print(f"""Ring size
---------

The ring holds the REGs of the list from the first one that the waiting window
needs. A list position enters the ring in the cycle after the base allows it, a
bank picks it in the next cycle and reads it in the one after, so the ring must
reach about three windows beyond the five REGs of the waiting one. The table
gives the worst level-16 count over the {sum(1 for _ in all_mappings())} mappings for
several ring sizes, idle and loaded as above. The RTL has 16.""")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(table_row(["REGs in the ring", "Worst, idle", "Worst, loaded"]))
    for entries in RING_SIZES:
        results = [ring_worst(coreset, entries) for coreset in all_mappings()]
        print(table_row([entries, max(r[0] for r in results), max(r[1] for r in results)]))
    print()
    print(f"""Header spacing
--------------

With the decoders always ready, results returned at once and no demapper
write, the header of a level-16 candidate is sent {HEADER_AFTER_LAST} cycles after the last
window of the candidate before it leaves, so consecutive headers stand as far
apart as consecutive last windows. The list builder takes a candidate
{BUILD_START} + g + h cycles after the one before, where g is the candidate's count of
list-builder cycles and h the interleaver rows that its search for the shift
index steps over. The candidate's first window leaves when the ring has read
it, but not before {ROW_GAP} cycles after the previous candidate's last window, so
that the rows of that candidate have left. The table gives the largest
spacing in ``clk`` cycles, from the cycle in which one header beat is valid on
the row bus to the cycle in which the next one is, over every shift index and
pair of first CCEs, for the headers from the second of an occasion on, and
from the first header to the second, which follows the first candidate's
reads.""")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(table_row(["D", "Mapping", "Header to header", "First to second header"]))
    for coreset in all_mappings():
        steady, first_pair = header_spacing(coreset)
        print(table_row([coreset.duration, mapping_name(coreset), steady, first_pair]))


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--sizes":
        sizes(int(sys.argv[2]) if len(sys.argv) > 2 else 4)
    else:
        main()
