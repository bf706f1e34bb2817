OFFSET = 1600


def cinit(n_rnti, n_id):
    return (n_rnti * 2**16 + n_id) % 2**31


def gold(c_init, length):
    x1 = 1
    x2 = c_init
    bits = []
    for step in range(OFFSET + length):
        if step >= OFFSET:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | (((x1 >> 3) ^ x1) & 1) << 30
        x2 = (x2 >> 1) | (((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30
    return bits
