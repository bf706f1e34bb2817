from functools import lru_cache


def row_weight(coreset):
    """Bank step between interleaver rows: b - 1 for b bundles in a CCE, and 3 for bundles of 3
    with R = 6, where a step of 1 put REGs 0, 4 and 7 of a level-16 list in one bank."""
    bundle = coreset.bundle if coreset.interleaved else 6
    if bundle == 3 and coreset.ilv_size == 6:
        return 3
    return 6 // bundle - 1


def reg_bank(coreset, bundle_index, symbol, offset):
    """Bank of a REG from its bundle's interleaver column c and row r, its symbol and its offset
    in the bundle within that symbol: (u (c + w r) + offset + 6/D symbol) mod 6, with u REGs of
    the bundle in each symbol and w the row weight. Without interleaving a bundle is a whole CCE,
    c is the CCE and r is 0."""
    bundle = coreset.bundle if coreset.interleaved else 6
    per_symbol = bundle // coreset.duration
    if coreset.interleaved:
        column, row = divmod(bundle_index, coreset.ilv_size)
    else:
        column, row = bundle_index, 0
    return (per_symbol * (column + row_weight(coreset) * row) + offset
            + symbol * (6 // coreset.duration)) % 6


def bundle_positions(coreset, bundle):
    count = 6 * coreset.n_cce // bundle
    if not coreset.interleaved:
        return list(range(count))
    rows = coreset.ilv_size
    legal = (2, 6) if coreset.duration == 1 else (coreset.duration, 6)
    if bundle not in legal or rows not in (2, 3, 6) or count % rows:
        raise ValueError(f"illegal interleaver: duration {coreset.duration}, bundle {bundle}, size {rows}")
    columns = count // rows
    return [(r * columns + c + coreset.shift) % count for c in range(columns) for r in range(rows)]


@lru_cache(maxsize=256)
def cce_regs(coreset):
    duration = coreset.duration
    if coreset.n_cce < 1 or duration not in (1, 2, 3):
        raise ValueError(f"illegal coreset: {coreset}")
    bundle = coreset.bundle if coreset.interleaved else 6
    positions = bundle_positions(coreset, bundle)
    table = []
    for cce in range(coreset.n_cce):
        regs = []
        for t in range(6 // bundle):
            index = cce * 6 // bundle + t
            start = positions[index] * bundle
            regs += [(g % duration, g // duration,
                      reg_bank(coreset, index, g % duration, (g - start) // duration))
                     for g in range(start, start + bundle)]
        table.append(tuple(sorted(regs)))
    return tuple(table)


def reg_list(coreset, level, first_cce):
    regs = cce_regs(coreset)
    found = sorted((symbol, rb, cce, bank)
                   for cce in range(first_cce, first_cce + level)
                   for symbol, rb, bank in regs[cce])
    return [(cce, bank, symbol, rb) for symbol, rb, cce, bank in found]


def coreset_order(coreset):
    return reg_list(coreset, coreset.n_cce, 0)


def build_cycles(coreset, level, first_cce):
    """Cycle, counted from the first, in which the list builder writes each entry of the
    candidate's REG list. Each cycle it writes a group of at most 6 / w bundles of w REGs a symbol
    in one symbol, where a run is a stretch of bundles with the same interleaver row at consecutive
    frequency positions. A group that reaches the end of its run goes on into the next run of the
    symbol, and never into a third."""
    bundle = coreset.bundle if coreset.interleaved else 6
    per_cce = 6 // bundle
    width = bundle // coreset.duration
    group = 6 // width
    rows = coreset.ilv_size if coreset.interleaved else 1
    positions = bundle_positions(coreset, bundle)
    found = sorted((positions[x], x % rows)
                   for x in range(first_cce * per_cce, (first_cce + level) * per_cce))
    runs = []
    previous = None
    for position, row in found:
        if previous is not None and row == previous[1] and position == previous[0] + 1:
            runs[-1] += 1
        else:
            runs.append(1)
        previous = (position, row)
    cycles = []
    cycle = 0
    for symbol in range(coreset.duration):
        left = list(runs)
        index = 0
        while index < len(left):
            taken = min(group, left[index])
            left[index] -= taken
            if left[index] == 0:
                index += 1
                if index < len(left) and taken < group:
                    more = min(group - taken, left[index])
                    left[index] -= more
                    taken += more
                    if left[index] == 0:
                        index += 1
            cycles += [cycle] * (taken * width)
            cycle += 1
    return cycles
