from collections import Counter

REPETITION, PUNCTURING, SHORTENING = 0, 1, 2
LLR_LIMIT = 127


def select_n(k, e):
    n1 = (e - 1).bit_length()
    if 8 * e <= 9 * 2 ** (n1 - 1) and 16 * k < 9 * e:
        n1 -= 1
    n2 = (8 * k - 1).bit_length()
    size = 1 << max(min(n1, n2, 9), 5)
    if e >= size:
        return size, REPETITION
    if 16 * k <= 7 * e:
        return size, PUNCTURING
    return size, SHORTENING


def saturate(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def rate_recover(d, e_len, n, mode):
    if mode == REPETITION:
        y = [0] * n
        for k in range(e_len):
            y[k % n] = saturate(y[k % n] + d[k])
        return y
    if mode == PUNCTURING:
        return [0] * (n - e_len) + list(d[:e_len])
    return list(d[:e_len]) + [LLR_LIMIT] * (n - e_len)


def read_windows(e_len, n, mode):
    # repetition starts at 64r + jN and shortening at 64r, so both read e from 0 in steps of 64
    if mode != PUNCTURING:
        return [(start, min(start + 63, e_len - 1)) for start in range(0, e_len, 64)]
    starts = [64 * r - (n - e_len) for r in range(n // 64)]
    return [(max(start, 0), start + 63) for start in starts if start + 63 >= 0]


def window_costs(banks, windows):
    """Read cycles of each window when it is read alone: the largest number of its REGs in one bank."""
    return [max(Counter(banks[first // 18:last // 18 + 1]).values()) for first, last in windows]
