"""Cycle models of the row assembler's reads of one candidate.

Both take the banks of the candidate's REG list in order and its windows as
(first, last) e positions, and return the cycles from the first window leaving
the read stage to the last one, both counted. write_bank(cycle) names the bank
that a demapper write takes in that cycle, or None."""


def window_ranges(windows):
    return [(first // 18, last // 18) for first, last in windows]


def leave_span(leaves):
    return leaves[-1] - leaves[0] + 1 if leaves else 0


def window_reader(banks, windows, write_bank=None):
    """A reader of one window at a time, each bank serving its lowest pending REG of the
    window each cycle, and the next window's reads issued in the cycle after the last grant."""
    leaves = []
    cycle = 0
    for low, high in window_ranges(windows):
        pending = list(range(low, high + 1))
        while pending:
            taken = {write_bank(cycle)} if write_bank else set()
            left = []
            for position in pending:
                if banks[position] in taken:
                    left.append(position)
                else:
                    taken.add(banks[position])
            pending = left
            cycle += 1
        leaves.append(cycle - 1)
    return leave_span(leaves)


def read_ahead(banks, windows, lookahead, latency, write_bank=None, limit=10000):
    """A read-ahead buffer: each cycle each bank reads the earliest REG of the list that it holds
    and that is not yet read, within lookahead entries of the first REG of the oldest window that
    has not left. A REG read in cycle c can join a window that leaves in cycle c + latency, and at
    most one window leaves a cycle, in order."""
    ranges = window_ranges(windows)
    read_at = [None] * len(banks)
    leaves = []
    cycle = 0
    while len(leaves) < len(ranges):
        if cycle > limit:
            raise RuntimeError("read-ahead model did not finish")
        low, high = ranges[len(leaves)]
        busy = write_bank(cycle) if write_bank else None
        for bank in range(6):
            if bank == busy:
                continue
            for position in range(low, min(len(banks), low + lookahead)):
                if banks[position] == bank and read_at[position] is None:
                    read_at[position] = cycle
                    break
        if all(read_at[p] is not None and read_at[p] + latency <= cycle for p in range(low, high + 1)):
            leaves.append(cycle)
        cycle += 1
    return leave_span(leaves)


def cycling_writes(phase):
    """A demapper write every cycle, through the six banks in turn, starting at the given phase."""
    return lambda cycle: (cycle + phase) % 6


WAITING, FLIGHT, READ = 1, 2, 3


def ring_reader(banks, windows, entries=16, fill_width=8, write_bank=None, built=None, limit=10000, leaves=None):
    """The RTL's read-ahead ring. List positions enter the ring, up to fill_width a cycle, while
    they lie within entries of the base, the first REG that the waiting window needs. Each cycle
    each bank picks its lowest waiting position for an access in the next cycle; a demapper write
    to that bank in the access cycle sends it back to waiting. The waiting window leaves in the
    cycle in which its last REG is read, and the next window waits from the following cycle. The
    base and the fill follow a cycle late. built gives the cycle in which each list entry is
    written, and an entry can enter the ring in the next cycle; without it the list is taken as
    built before the first cycle. A list given as leaves receives the cycle in which each window
    leaves."""
    ranges = window_ranges(windows)
    state = [0] * len(banks)
    flight = {}
    fill = 0
    base = ranges[0][0] if ranges else 0
    leaves = [] if leaves is None else leaves
    cycle = 0
    while len(leaves) < len(ranges):
        if cycle > limit:
            raise RuntimeError("ring model did not finish")
        low, high = ranges[len(leaves)]
        picks = {}
        for bank in range(6):
            for position in range(base, min(len(banks), base + entries)):
                if state[position] == WAITING and banks[position] == bank:
                    picks[bank] = position
                    break
        busy = write_bank(cycle) if write_bank else None
        for bank, position in flight.items():
            state[position] = READ if bank != busy else WAITING
        leave = all(state[p] == READ for p in range(low, high + 1))
        for position in picks.values():
            state[position] = FLIGHT
        flight = picks
        ready = len(banks) if built is None else sum(1 for c in built if c < cycle)
        take = min(fill_width, ready - fill, entries - (fill - base))
        for position in range(fill, fill + max(take, 0)):
            state[position] = WAITING
        fill += max(take, 0)
        if leave:
            leaves.append(cycle)
            if len(leaves) < len(ranges):
                base = ranges[len(leaves)][0]
        cycle += 1
    return leave_span(leaves)


def read_cycles(banks, windows, write_bank=None, built=None):
    """Read cycles of a candidate in the RTL."""
    return ring_reader(banks, windows, write_bank=write_bank, built=built)
