LEVELS = (1, 2, 4, 8, 16)
MULTIPLIERS = (39827, 39829, 39839)
MODULUS = 65537


def hash_offset(coreset, space):
    if not space.ue_specific:
        return 0
    y = space.rnti
    for _ in range(coreset.slot + 1):
        y = MULTIPLIERS[coreset.coreset_id % 3] * y % MODULUS
    return y


def divisor_count(space, level, count):
    """M_max of the level for a USS, never below the carrier's own count; M_L for a CSS."""
    if not space.ue_specific:
        return count
    return max(count, space.max_candidates[LEVELS.index(level)])


def first_cces(coreset, space, level, count):
    if level > coreset.n_cce:
        return []
    y = hash_offset(coreset, space)
    slots = coreset.n_cce // level
    divisor = level * divisor_count(space, level, count)
    return [level * ((y + m * coreset.n_cce // divisor + space.n_ci) % slots)
            for m in range(count)]


def enumerate_candidates(coreset, spaces):
    found = []
    for ss, space in enumerate(spaces):
        if not space.enabled:
            continue
        for level, count in zip(LEVELS, space.candidates):
            for m, first in enumerate(first_cces(coreset, space, level, count)):
                found.append(dict(ss=ss, level=level, m=m, first_cce=first))
    return found
