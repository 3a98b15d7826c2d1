#!/usr/bin/env python3
import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import ldpc, ldpc_gen  # noqa: E402

DEC_CLK_MHZ = 90.0
CELL_RATE = 4e6
UNLOAD_CYCLES = 1600
DEMAP_WAIT = 1224
EARLY_LATENCY = 450
CONSTELLATION_NAMES = ["16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM"]


def mode_name(mode):
    return f"{CONSTELLATION_NAMES[mode[0]]} {ldpc.RATE_NAMES[mode[1]]}"


def period(mode):
    """Cycles of dec_clk between two frames of one slice at the full cell rate."""
    return round(ldpc.CELLS_PER_FRAME[mode[0]] / CELL_RATE * DEC_CLK_MHZ * 1e6)


def allowed(variant):
    modes = [(c, r) for c in range(5) for r in range(5) if ldpc.mode_allowed(c, r)]
    return [m for m in modes if variant == "a" or m[0] < 4]


class Slice:
    def __init__(self, mode, phase, cap, easy, fail_time):
        self.mode, self.phase, self.cap = mode, phase, cap
        self.easy = easy
        self.fail_at = max(0, -(-(fail_time - phase) // period(mode)) - 1)
        self.cycles = ldpc.iteration_cycles(mode[1])
        self.guarantee = ldpc.max_iterations(*mode)
        self.ceiling = ldpc.iteration_ceiling(*mode)
        self.overshoot = ldpc.stop_overshoot(mode[1])
        self.load = ldpc_gen.LOAD_CYCLES[mode]
        self.credit = 0

    def complete(self, index):
        return self.phase + (index + 1) * period(self.mode)

    def run(self, index):
        """Iterations of frame index under the pool, and the credit after it.

        Frames before fail_at stop clean after `easy` iterations, the frame at fail_at is never clean
        and frames after it run to their guarantee without a clean iteration."""
        limit = min(self.ceiling, self.guarantee + self.credit // self.cycles)
        if index < self.fail_at:
            used = self.easy
            self.credit += (self.guarantee - used) * self.cycles - self.overshoot
        else:
            used = limit if index == self.fail_at else min(limit, self.guarantee)
            self.credit += (self.guarantee - used) * self.cycles
        self.credit = min(self.cap, self.credit)
        return used


def simulate(modes, phases, cap, slots, easy=3, fail_time=200000, length=600000):
    """Frame-level timeline of one decoder: worst latency per slice, slots in use and slot waits.

    Every slice fails the first frame that it completes at or after fail_time."""
    slices = [Slice(m, p, cap, easy, fail_time) for m, p in zip(modes, phases)]
    events = []
    for number, item in enumerate(slices):
        index = 0
        while item.complete(index) < length:
            events.append((item.complete(index), -number, number, index))
            index += 1
    # at a tie the first slice completes last, which is its worst case
    events.sort()
    events = [(time, number, index) for time, _, number, index in events]

    decoder_free = 0
    holding = []
    latency = [0] * 3
    for done, number, index in events:
        item = slices[number]
        iterations = item.run(index)
        begin = max(done, decoder_free)
        decoder_free = begin + iterations * item.cycles + item.load
        end = decoder_free + UNLOAD_CYCLES
        # a frame takes its slot with its first word, one period before it completes
        holding.append((done - period(item.mode), end))
        latency[number] = max(latency[number], end - done)

    peak = 0
    slot_wait = 0
    for number, (start, _) in enumerate(holding):
        others = sorted(end for other, (begin, end) in enumerate(holding)
                        if other != number and begin <= start < end)
        peak = max(peak, len(others) + 1)
        if len(others) >= slots:
            slot_wait = max(slot_wait, others[len(others) - slots] - start)
    return latency, peak, slot_wait


def worst(modes, cap, slots, steps=8):
    result = None
    for offsets in itertools.product(range(steps), repeat=2):
        phases = [0] + [o * period(modes[n + 1]) // steps for n, o in enumerate(offsets)]
        latency, peak, wait = simulate(modes, phases, cap, slots)
        key = (max(wait, 0), peak, max(latency))
        if result is None or key > result[0]:
            result = (key, latency, peak, wait, phases)
    return result


def burst_cycles(mode, cap):
    """Decoder cycles of a frame that fails on full credit: E = min(H, G + floor(K / I)) iterations and L."""
    cycles = ldpc.iteration_cycles(mode[1])
    limit = min(ldpc.iteration_ceiling(*mode), ldpc.max_iterations(*mode) + cap // cycles)
    return limit, limit * cycles + ldpc_gen.LOAD_CYCLES[mode]


def margins(variant, cap):
    """Worst latency and parser-hold margin of a slice in one mode and beside the worst pair of other slices."""
    modes = allowed(variant)
    longest = max(burst_cycles(m, cap)[1] for m in allowed("a" if variant == "a" else "b"))
    rows = []
    for mode in modes:
        limit, cycles = burst_cycles(mode, cap)
        alone = 3 * cycles + UNLOAD_CYCLES
        mixed = 2 * longest + cycles + UNLOAD_CYCLES
        rows.append(dict(mode=mode, limit=limit, cycles=cycles, period=period(mode),
                         alone=alone, mixed=mixed,
                         alone_margin=4 * period(mode) - alone + EARLY_LATENCY,
                         mixed_margin=4 * period(mode) - mixed + EARLY_LATENCY))
    return longest, rows


def us(cycles):
    return f"{cycles / DEC_CLK_MHZ:.1f}"


def main():
    parser = argparse.ArgumentParser(description="decoder backlog after a burst on every slice of a decoder")
    parser.add_argument("--cap", type=int, default=ldpc_gen.CREDIT_MAX)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("margins", help="worst latency and parser-hold margin per mode, both variants")
    timeline = commands.add_parser("timeline", help="frame-level timeline over every allowed pair")
    timeline.add_argument("--slots", type=int, default=16)
    timeline.add_argument("--variant", choices=["a", "b"], default="a")
    timeline.add_argument("--steps", type=int, default=6)
    timeline.add_argument("--rows", type=int, default=12)
    arguments = parser.parse_args()

    if arguments.command == "margins":
        for variant in "ab":
            longest, rows = margins(variant, arguments.cap)
            print(f"variant {variant}, cap {arguments.cap}, longest frame {longest} cycles")
            print("| Mode | E on full credit | Cycles | Frame period (us) | Latency, one mode (us) | Margin | "
                  "Latency, worst pair (us) | Margin |")
            print("|---|---|---|---|---|---|---|---|")
            for row in rows:
                print(f"| {mode_name(row['mode'])} | {row['limit']} | {row['cycles']:,} | {us(row['period'])} | "
                      f"{us(row['alone'])} | {us(row['alone_margin'])} | {us(row['mixed'])} | "
                      f"{us(row['mixed_margin'])} |")
            print()
        return 0

    rows = []
    modes = allowed(arguments.variant)
    for first in modes:
        for other in modes:
            mix = (first, other, other)
            (_, latency, peak, wait, phases) = worst(mix, arguments.cap, arguments.slots, arguments.steps)
            hold = [4 * period(m) - (latency[n] - EARLY_LATENCY) for n, m in enumerate(mix)]
            rows.append((min(hold), mix, latency, peak, wait, hold))
    rows.sort()
    print(f"cap {arguments.cap}, {arguments.slots} slots, variant {arguments.variant}")
    for _, mix, latency, peak, wait, hold in rows[:arguments.rows]:
        print(f"{mode_name(mix[0]):14s} beside 2 x {mode_name(mix[1]):14s} latency "
              f"{us(latency[0]):>6s} {us(latency[1]):>6s} us, hold margin {us(hold[0]):>6s} {us(hold[1]):>6s} us, "
              f"slots {peak:2d}, slot wait {max(wait, 0)}")
    longest = max(max(r[4], 0) for r in rows)
    print(f"most slots {max(r[3] for r in rows)}, longest slot wait {longest} cycles, "
          f"{'beyond' if longest > DEMAP_WAIT else 'within'} the demappers' {DEMAP_WAIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
