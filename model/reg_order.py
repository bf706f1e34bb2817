from functools import lru_cache


def reg_bank(coreset, cce, symbol, rank):
    per_symbol = 6 // coreset.duration
    return (cce * per_symbol + symbol * per_symbol + rank) % 6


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
    per_symbol = 6 // duration
    table = []
    for cce in range(coreset.n_cce):
        regs = []
        for t in range(6 // bundle):
            start = positions[cce * 6 // bundle + t] * bundle
            regs += [(g % duration, g // duration) for g in range(start, start + bundle)]
        regs.sort()
        table.append(tuple((symbol, rb, reg_bank(coreset, cce, symbol, i % per_symbol))
                           for i, (symbol, rb) in enumerate(regs)))
    return tuple(table)


def reg_list(coreset, level, first_cce):
    regs = cce_regs(coreset)
    found = sorted((symbol, rb, cce, bank)
                   for cce in range(first_cce, first_cce + level)
                   for symbol, rb, bank in regs[cce])
    return [(cce, bank, symbol, rb) for symbol, rb, cce, bank in found]


def coreset_order(coreset):
    return reg_list(coreset, coreset.n_cce, 0)
