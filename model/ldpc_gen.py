#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import random
import sys

import numpy as np

Z = 64
COLUMNS = 60
RATE_NAMES = ["2/3", "3/4", "4/5", "5/6", "9/10"]
RATE_ROWS = [20, 15, 12, 10, 6]
RATE_CIRCULANTS = [161, 166, 169, 171, 175]
CONSTELLATION_NAMES = ["16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM"]
CELLS_PER_FRAME = [960, 640, 480, 384, 320]
MAX_ITERATIONS = 20
MIN_ITERATIONS = 4
PASSES = 2
SCHEDULE_OVERHEAD = 2
# one 4096-QAM frame period of a slice, the longest that any frame may decode
FRAME_CYCLES_LIMIT = 7200

# loading and unloading cycles per frame of each allowed mode (constellation, rate): the largest
# figure of the long decoder bench on three seeds and half of it again, rounded up to a multiple
# of 8 (runs/ldpc_decoder_32.md)
LOAD_CYCLES = {
    (0, 0): 128, (0, 1): 144, (0, 2): 152, (0, 3): 144, (0, 4): 144,
    (1, 0): 128, (1, 1): 144, (1, 2): 152, (1, 3): 144, (1, 4): 144,
    (2, 0): 128, (2, 1): 144, (2, 2): 152, (2, 3): 144, (2, 4): 120,
    (3, 1): 144, (3, 2): 152, (3, 3): 144, (3, 4): 112,
    (4, 3): 112, (4, 4): 112,
}
MAX_GAP = 31
PIPE_WRITE_DELAY = 10

# iteration pool: the most credit a slice may hold, in cycles, seven iterations at rate 5/6
CREDIT_MAX = 2408
# ldpc_schedule: cycles from a read's decision to its read address, and from the last write of an
# iteration to the stop request in the schedule
READ_DELAY = 5
STOP_DELAY = 3
# most idle cycles that ldpc_schedule adds at a layer end for loading and unloading (a steal
# takes 1 to 4 by the words waiting), and their least spacing (runs/ldpc_decoder_32.md)
STEAL_CYCLES = 4
STEAL_HOLDOFF = 32
SEED = 20261221
MATRIX_ATTEMPTS = 3
WEIGHT_CANDIDATES = 64
WEIGHT_TARGET = 64

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def mode_allowed(constellation, rate):
    if constellation == 4:
        return rate in (3, 4)
    if constellation == 3:
        return rate >= 1
    return True


def layer_order(rows):
    """Cyclic row order that keeps rows sharing a parity group apart in time."""
    linked = [(j - 1, j) for j in range(1, rows)]
    linked += [(0, rows // 2), (0, rows - 1), (rows // 2, rows - 1)]
    weight = {1: 100, 2: 10, 3: 1}

    def cost(order):
        position = {row: k for k, row in enumerate(order)}
        total = 0
        for a, b in linked:
            d = abs(position[a] - position[b])
            total += weight.get(min(d, rows - d), 0)
        return total

    rng = random.Random(SEED)
    order = list(range(0, rows, 2)) + list(range(1, rows, 2))
    best = cost(order)
    for _ in range(5000):
        i, j = rng.sample(range(1, rows), 2)
        order[i], order[j] = order[j], order[i]
        trial = cost(order)
        if trial <= best:
            best = trial
        else:
            order[i], order[j] = order[j], order[i]
    return order


def parity_entries(rows):
    info = COLUMNS - rows
    entries = {(0, info): 1, (rows // 2, info): 0, (rows - 1, info): 1}
    for j in range(1, rows):
        entries[(j - 1, info + j)] = 0
        entries[(j, info + j)] = 0
    return entries


def choose_rows(rows, info, order, rng):
    """Row triples of the information groups, each row getting the same count."""
    per_row = 3 * info // rows
    position = {row: k for k, row in enumerate(order)}

    def distance(a, b):
        d = abs(position[a] - position[b])
        return min(d, rows - d)

    triples = list(itertools.combinations(range(rows), 3))
    adjacency = {}
    for t in triples:
        near = 0
        for a, b in itertools.combinations(t, 2):
            if distance(a, b) == 1:
                near += 4 if rows < 10 else 20
            elif distance(a, b) == 2:
                near += 1
        adjacency[t] = near

    for _ in range(1000):
        left = {row: per_row for row in range(rows)}
        pairs = {}
        chosen = []
        for k in range(info):
            remaining = info - k
            must = [row for row in range(rows) if left[row] == remaining]
            best = None
            for t in triples:
                if any(left[row] == 0 for row in t) or any(row not in t for row in must):
                    continue
                balance = sum(pairs.get(p, 0) ** 2 for p in itertools.combinations(t, 2))
                score = balance + adjacency[t] * (2.0 if rows > 8 else 0.3) + rng.random()
                if best is None or score < best[0]:
                    best = (score, t)
            if best is None:
                break
            t = best[1]
            chosen.append(t)
            for row in t:
                left[row] -= 1
            for p in itertools.combinations(t, 2):
                pairs[p] = pairs.get(p, 0) + 1
        if len(chosen) == info:
            rng.shuffle(chosen)
            return chosen
    raise RuntimeError(f"no balanced row assignment for {rows} rows")


def pair_paths(entries_by_row_pair, x, y, rows, exclude):
    """Histogram of shift sums over two-edge paths y -> r3 -> x through distinct columns."""
    histogram = np.zeros(Z, dtype=np.int64)
    for r3 in range(rows):
        if r3 in (x, y):
            continue
        first = entries_by_row_pair.get((y, r3), [])
        second = entries_by_row_pair.get((r3, x), [])
        for c2, d2 in first:
            for c3, d3 in second:
                if c2 != c3 and c2 != exclude and c3 != exclude:
                    histogram[(d2 + d3) % Z] += 1
    return histogram


def solve_parity(syndrome):
    """Parity groups that cancel an information syndrome (rows x Z bits), through the dual diagonal."""
    rows = len(syndrome)
    parity = np.zeros_like(syndrome)
    parity[0] = np.bitwise_xor.reduce(syndrome, axis=0)
    parity[1] = syndrome[0] ^ np.roll(parity[0], -1)
    for row in range(1, rows - 1):
        parity[row + 1] = syndrome[row] ^ parity[row]
        if row == rows // 2:
            parity[row + 1] ^= parity[0]
    return parity


def parity_responses(rows):
    responses = np.zeros((rows, rows, Z), dtype=bool)
    for row in range(rows):
        syndrome = np.zeros((rows, Z), dtype=bool)
        syndrome[row, 0] = True
        responses[row] = solve_parity(syndrome)
    return responses


def build_matrix(rows, rng):
    info = COLUMNS - rows
    order = layer_order(rows)
    entries = parity_entries(rows)

    # column lists per ordered row pair, with the shift difference s(x)-s(y)
    by_pair = {}

    def add_column(column, shifts):
        for x, y in itertools.permutations(shifts, 2):
            by_pair.setdefault((x, y), []).append((column, (shifts[x] - shifts[y]) % Z))

    columns = {}
    for (row, column), shift in entries.items():
        columns.setdefault(column, {})[row] = shift
    for column, shifts in columns.items():
        add_column(column, shifts)

    responses = parity_responses(rows)
    rolled = []
    for column, triple in enumerate(choose_rows(rows, info, order, rng)):
        a, b, e = triple
        # cost over (s_b, s_e) with s_a fixed, since only differences matter
        s_a = rng.randrange(Z)
        s = np.arange(Z)
        delta_ab = (s_a - s[:, None]) % Z * np.ones((1, Z), dtype=np.int64)
        delta_ae = (s_a - s[None, :]) % Z * np.ones((Z, 1), dtype=np.int64)
        delta_be = (s[:, None] - s[None, :]) % Z
        four = np.zeros((Z, Z), dtype=bool)
        six = np.zeros((Z, Z), dtype=np.int64)
        for (x, y), delta in (((a, b), delta_ab), ((a, e), delta_ae), ((b, e), delta_be)):
            used = np.zeros(Z, dtype=bool)
            for _, d in by_pair.get((x, y), []):
                used[d] = True
            four |= used[delta]
            six += pair_paths(by_pair, x, y, rows, column)[(-delta) % Z]
        cost = np.where(four, 1 << 30, six)
        if cost.min() >= 1 << 30:
            raise RuntimeError(f"no 4-cycle-free shifts for column {column}")

        # among the candidates with the fewest 6-cycles, keep the one whose codewords of one
        # or two information bits (with any lane offset) are heaviest
        flat = [(int(cost[i, j]), rng.random(), i, j) for i in range(Z) for j in range(Z) if cost[i, j] < 1 << 30]
        flat.sort()
        best = None
        for six_count, _, s_b, s_e in flat[:WEIGHT_CANDIDATES]:
            shifts = {a: s_a, b: int(s_b), e: int(s_e)}
            response = np.zeros((rows, Z), dtype=bool)
            for row, shift in shifts.items():
                response ^= np.roll(responses[row], -shift, axis=1)
            flat_response = response.reshape(-1)
            weight = 1 + int(flat_response.sum())
            own = np.stack([np.roll(response, t, axis=1).reshape(-1) for t in range(1, Z)])
            weight = min(weight, 2 + int((own ^ flat_response).sum(axis=1).min()))
            if rolled:
                weight = min(weight, 2 + int((np.stack(rolled) ^ flat_response).sum(axis=2).min()))
            score = (min(weight, WEIGHT_TARGET), -six_count)
            if best is None or score > best[0]:
                best = (score, shifts, response)
        shifts, response = best[1], best[2]
        rolled.append(np.stack([np.roll(response, t, axis=1).reshape(-1) for t in range(Z)]))
        for row, shift in shifts.items():
            entries[(row, column)] = shift
        add_column(column, shifts)

    return entries


def light_codeword_weight(entries, rows):
    """Smallest weight of a codeword with one or two information bits."""
    responses = parity_responses(rows)
    parity = []
    for column in range(COLUMNS - rows):
        response = np.zeros((rows, Z), dtype=bool)
        for row in range(rows):
            if (row, column) in entries:
                response ^= np.roll(responses[row], -entries[(row, column)], axis=1)
        parity.append(response.reshape(-1))
    weight = 1 + min(int(p.sum()) for p in parity)
    stacked = np.stack(parity)
    for column, response in enumerate(parity):
        shaped = response.reshape(rows, Z)
        for t in range(Z):
            distance = (stacked[column:] ^ np.roll(shaped, t, axis=1).reshape(-1)).sum(axis=1)
            if t == 0:
                distance[0] = 1 << 30
            weight = min(weight, 2 + int(distance.min()))
    return weight


def four_cycles(entries, rows):
    count = 0
    row_entries = [{c: s for (r, c), s in entries.items() if r == row} for row in range(rows)]
    for r1, r2 in itertools.combinations(range(rows), 2):
        common = sorted(set(row_entries[r1]) & set(row_entries[r2]))
        for c1, c2 in itertools.combinations(common, 2):
            total = row_entries[r1][c1] - row_entries[r1][c2] + row_entries[r2][c2] - row_entries[r2][c1]
            if total % Z == 0:
                count += 1
    return count


def six_cycles(entries, rows):
    by_pair = {}
    columns = {}
    for (row, column), shift in entries.items():
        columns.setdefault(column, {})[row] = shift
    for column, shifts in columns.items():
        for x, y in itertools.permutations(shifts, 2):
            by_pair.setdefault((x, y), []).append((column, (shifts[x] - shifts[y]) % Z))
    count = 0
    for r1, r2, r3 in itertools.combinations(range(rows), 3):
        for c1, d1 in by_pair.get((r1, r2), []):
            for c2, d2 in by_pair.get((r2, r3), []):
                if c2 == c1:
                    continue
                for c3, d3 in by_pair.get((r3, r1), []):
                    if c3 != c1 and c3 != c2 and (d1 + d2 + d3) % Z == 0:
                        count += 1
    return count


def compute_gaps(layers, pipe, read_after, iterations=3):
    """Smallest per-layer stalls that order every read after the last write of its group."""
    count = len(layers)
    gaps = [0] * count
    while True:
        raised = False
        last_write = {}
        start = 0
        for _ in range(iterations):
            for l, layer in enumerate(layers):
                need = max((last_write.get(c, -(1 << 30)) + read_after - j
                            for j, (c, _) in enumerate(layer)), default=start)
                if need > start:
                    gaps[(l - 1) % count] += need - start
                    raised = True
                    break
                d = len(layer)
                for i, (c, _) in enumerate(layer):
                    last_write[c] = start + PASSES * d + pipe + i
                start += PASSES * d + gaps[l]
            if raised:
                break
        if not raised:
            return gaps


def layer_starts(layers, gaps, pipe, iterations):
    """First read cycle of every layer, with the holds of the decoder schedule.

    A layer is held until its first write follows the last write of the layer before on the one
    write port, and the last layer of an iteration keeps one more write cycle free for the
    early-stop decision."""
    count = len(layers)
    starts = []
    start = 0
    port_free = -(1 << 30)
    for iteration in range(iterations):
        for l, layer in enumerate(layers):
            d = len(layer)
            start = max(start, port_free - d - pipe)
            starts.append(start)
            port_free = start + (PASSES + 1) * d + pipe + (1 if l == count - 1 else 0)
            start += PASSES * d + gaps[l]
    return starts


def stop_timeline(layers, gaps, pipe, steals):
    """Cycles from the last read of a clean iteration to the end of its frame in the schedule.

    The stop reaches the schedule a fixed time after the iteration's last write. The frame ends
    then if no layer is being read, and otherwise with the last read of that layer. steals maps
    the layer ends, 0 for the clean iteration's last layer and k for layer k - 1 of the next,
    that get a load or unload steal to its idle cycles. Returns the cycles and the steal times."""
    cycles, times, _ = stop_reach(layers, gaps, pipe, steals)
    return cycles, times


def stop_reach(layers, gaps, pipe, steals):
    """stop_timeline, with the last layer end whose steal still matters."""
    count = len(layers)
    d = len(layers[-1])
    start = layer_starts(layers, gaps, pipe, 2)[-1]
    last = start + PASSES * d - 1
    stop = last + READ_DELAY + d + pipe + STOP_DELAY
    port_free = start + (PASSES + 1) * d + pipe + 1
    boundary = last
    times = []
    for k in range(count):
        following = boundary + 1 + gaps[k - 1]
        if k in steals:
            following += steals[k]
            times.append(boundary)
        d = len(layers[k])
        following = max(following, port_free - d - pipe)
        if stop <= following:
            return max(stop, boundary + 1) - last, times, k
        boundary = following + PASSES * d - 1
        if stop <= boundary:
            return boundary - last, times, k
        port_free = following + (PASSES + 1) * d + pipe + (1 if k == count - 1 else 0)
    raise RuntimeError("the stop does not reach the schedule within an iteration")


def stop_overshoot(layers, gaps, pipe):
    """Worst cycles from the last read of a clean iteration to the end of its frame (O).

    Every choice of steals and of their lengths that keeps their spacing is tried. Those before
    the clean iteration's last layer end are left free, which can only raise the figure."""

    def worst_after(steals, first):
        cycles, times, reach = stop_reach(layers, gaps, pipe, steals)
        if any(b - a < STEAL_HOLDOFF for a, b in zip(times, times[1:])):
            return 0
        for end in range(first, reach + 1):
            for length in range(1, STEAL_CYCLES + 1):
                cycles = max(cycles, worst_after({**steals, end: length}, end + 1))
        return cycles

    return worst_after({}, 0)


def timeline_errors(layers, gaps, pipe, read_after, iterations=3):
    """Reads and writes of the two-pass timeline that break the order the decoder relies on."""
    errors = []
    starts = layer_starts(layers, gaps, pipe, iterations)
    last_write = {}
    writes = set()
    for k, start in enumerate(starts):
        l = k % len(layers)
        layer = layers[l]
        d = len(layer)
        for p in range(PASSES):
            for j, (c, _) in enumerate(layer):
                read = start + p * d + j
                if read < last_write.get(c, -(1 << 30)) + read_after:
                    errors.append(f"layer {l} pass {p} reads group {c} at {read}, "
                                  f"{read - last_write[c]} cycles after its last write")
                first_write = start + d + pipe + j
                if p > 0 and read >= first_write:
                    errors.append(f"layer {l} pass {p} reads group {c} at {read}, "
                                  f"not before the first pass writes it at {first_write}")
        for p in range(PASSES):
            for j, (c, _) in enumerate(layer):
                write = start + (p + 1) * d + pipe + j
                if write in writes:
                    errors.append(f"layer {l} pass {p} writes group {c} at {write}, "
                                  f"a cycle the write port already uses")
                writes.add(write)
                last_write[c] = write
    return errors


def check_timeline(layers, gaps, pipe, read_after, iterations=3):
    errors = timeline_errors(layers, gaps, pipe, read_after, iterations)
    if errors:
        raise RuntimeError(f"{len(errors)} ordering errors in the two-pass timeline, first: {errors[0]}")


def order_columns(entries, rows, pipe, read_after, rng, steps):
    order = layer_order(rows)
    member = [set(c for (r, c) in entries if r == row) for row in order]
    layers = []
    for l, row in enumerate(order):
        near = [member[(l + k) % rows] for k in (-2, -1, 1, 2)]

        # groups the next layers need go first, those the previous layers wrote go last
        def key(c):
            return 2 * (c in near[1]) + (c in near[0]) - 2 * (c in near[2]) - (c in near[3]), rng.random()

        columns = sorted(member[l], key=key)
        layers.append([(c, entries[(row, c)]) for c in columns])

    def cost(candidate):
        gaps = compute_gaps(candidate, pipe, read_after)
        return 100 * sum(gaps) + max(gaps)

    current = cost(layers)
    best = (current, [list(layer) for layer in layers])
    for step in range(steps):
        if best[0] == 0:
            break
        temperature = 60.0 * (1.0 - step / steps) + 1e-3
        l = rng.randrange(rows)
        i, j = rng.sample(range(len(layers[l])), 2)
        layers[l][i], layers[l][j] = layers[l][j], layers[l][i]
        trial = cost(layers)
        if trial <= current or rng.random() < math.exp((current - trial) / temperature):
            current = trial
            if trial < best[0]:
                best = (trial, [list(layer) for layer in layers])
        else:
            layers[l][i], layers[l][j] = layers[l][j], layers[l][i]
    return order, best[1]


def schedule_overhead(layers, gaps):
    """Cycles per iteration that the decoder schedule adds to the table's circulants and gaps."""
    # ldpc_schedule holds a layer until its writes can follow those of the layer before on the
    # one write port, and leaves one idle write cycle after the last layer of an iteration
    count = len(layers)
    extra = 0
    for l in range(count):
        busy = len(layers[l]) + (1 if l == count - 1 else 0)
        extra += max(0, busy - len(layers[(l + 1) % count]) - gaps[l])
    return extra


def iteration_cycles(layers, gaps):
    return PASSES * sum(len(layer) for layer in layers) + sum(gaps)


def max_iterations(constellation, rate, cycles_per_iteration):
    """Guaranteed iterations of a mode, from the cycles per iteration of its table without S."""
    if not mode_allowed(constellation, rate):
        return 0
    cycles = cycles_per_iteration + SCHEDULE_OVERHEAD
    load = LOAD_CYCLES[(constellation, rate)]
    cap = min(MAX_ITERATIONS, (FRAME_CYCLES_LIMIT - load) // cycles)
    # three slices of 4 Mcells/s on the 90 MHz clock leave 7.5 cycles per cell
    return min(cap, (15 * CELLS_PER_FRAME[constellation] // 2 - load) // cycles)


def iteration_ceiling(constellation, rate, cycles_per_iteration):
    """Most iterations a frame of the mode may run with pool credit (H)."""
    if not mode_allowed(constellation, rate):
        return 0
    cycles = cycles_per_iteration + SCHEDULE_OVERHEAD
    return min(MAX_ITERATIONS, (FRAME_CYCLES_LIMIT - LOAD_CYCLES[(constellation, rate)]) // cycles)


def generate(pipe, read_after, steps):
    result = []
    for rate, rows in enumerate(RATE_ROWS):
        # separate generators per rate and per step keep every matrix independent of the pipeline settings
        candidates = []
        for attempt in range(MATRIX_ATTEMPTS):
            entries = build_matrix(rows, random.Random(SEED + 1000 * rate + attempt))
            candidates.append((-light_codeword_weight(entries, rows), six_cycles(entries, rows), attempt, entries))
        light, six, _, entries = min(candidates, key=lambda c: c[:3])
        rng = random.Random(SEED + 1000 * rate + 999)
        assert len(entries) == RATE_CIRCULANTS[rate]
        columns = {}
        for (row, column) in entries:
            columns[column] = columns.get(column, 0) + 1
        assert all(columns[c] == 3 for c in range(COLUMNS - rows))
        assert four_cycles(entries, rows) == 0
        order, layers = order_columns(entries, rows, pipe, read_after, rng, steps)
        gaps = compute_gaps(layers, pipe, read_after)
        check_timeline(layers, gaps, pipe, read_after)
        assert max(gaps) <= MAX_GAP
        overhead = schedule_overhead(layers, gaps)
        starts = layer_starts(layers, gaps, pipe, 4)
        periods = {starts[(k + 1) * rows] - starts[k * rows] for k in range(3)}
        if periods != {iteration_cycles(layers, gaps) + overhead}:
            raise RuntimeError(f"rate {RATE_NAMES[rate]}: the simulated schedule takes {sorted(periods)} cycles "
                               f"per iteration, not C + {overhead}")
        if overhead > SCHEDULE_OVERHEAD:
            raise RuntimeError(f"rate {RATE_NAMES[rate]}: the decoder schedule adds {overhead} cycles per "
                               f"iteration, more than SCHEDULE_OVERHEAD = {SCHEDULE_OVERHEAD}")
        overshoot = stop_overshoot(layers, gaps, pipe)
        if overshoot >= iteration_cycles(layers, gaps) + SCHEDULE_OVERHEAD:
            raise RuntimeError(f"rate {RATE_NAMES[rate]}: a clean stop overshoots by {overshoot} cycles, "
                               f"a whole iteration")
        result.append({
            "rate": rate,
            "rows": rows,
            "entries": entries,
            "order": order,
            "layers": layers,
            "gaps": gaps,
            "six_cycles": six,
            "light_weight": -light,
            "cycles": iteration_cycles(layers, gaps),
            "overhead": overhead,
            "overshoot": overshoot,
        })
    return result


def command_line(pipe, read_after):
    return f"python3 model/ldpc_gen.py --pipe-write-delay {pipe} --read-after-write {read_after}"


def write_text(codes, pipe, read_after, directory):
    os.makedirs(directory, exist_ok=True)
    for code in codes:
        path = os.path.join(directory, f"ldpc_rate{code['rate']}.txt")
        with open(path, "w") as f:
            f.write(f"# generated by {command_line(pipe, read_after)}, do not edit\n")
            f.write(f"# rate {RATE_NAMES[code['rate']]}, pipe_write_delay {pipe}, "
                    f"read_after_write {read_after}, passes {PASSES}\n")
            f.write("# each layer is read in two passes, rows 0 to 31 and then 32 to 63: pass p reads entry j "
                    "at T + p d + j and writes it at T + (p + 1) d + P + j, and the next layer starts at "
                    "T + 2 d + gap\n")
            for row, layer, gap in zip(code["order"], code["layers"], code["gaps"]):
                pairs = " ".join(f"{c}:{s}" for c, s in layer)
                f.write(f"layer {row} gap {gap} {pairs}\n")


def iteration_table(codes):
    table = []
    for constellation in range(5):
        for rate in range(5):
            cycles = codes[rate]["cycles"]
            table.append((constellation, rate, max_iterations(constellation, rate, cycles),
                          iteration_ceiling(constellation, rate, cycles), mode_allowed(constellation, rate)))
    return table


def write_package(codes, pipe, read_after, path):
    bases = []
    base = 0
    for code in codes:
        bases.append(base)
        base += RATE_CIRCULANTS[code["rate"]]
    size = base

    def array(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"

    lines = [
        f"// generated by {command_line(pipe, read_after)}, do not edit",
        "package ldpc_tables_pkg;",
        "",
        f"  localparam int PIPE_WRITE_DELAY = {pipe};",
        f"  localparam int READ_AFTER_WRITE = {read_after};",
        f"  localparam int PASSES = {PASSES};",
        f"  localparam int TABLE_SIZE = {size};",
        "",
        f"  localparam int RATE_BASE [5] = {array(bases)};",
        f"  localparam int RATE_CIRCULANTS [5] = {array(RATE_CIRCULANTS)};",
        f"  localparam int RATE_LAYERS [5] = {array(RATE_ROWS)};",
        f"  localparam int CYCLES_PER_ITERATION [5] = {array(c['cycles'] for c in codes)};",
        f"  localparam int SCHEDULE_OVERHEAD = {SCHEDULE_OVERHEAD};",
        f"  localparam int ITERATION_CYCLES [5] = {array(c['cycles'] + SCHEDULE_OVERHEAD for c in codes)};",
        f"  localparam int STOP_OVERSHOOT [5] = {array(c['overshoot'] for c in codes)};",
        f"  localparam int CREDIT_MAX = {CREDIT_MAX};",
        f"  localparam int STEAL_CYCLES = {STEAL_CYCLES};",
        f"  localparam int STEAL_HOLDOFF = {STEAL_HOLDOFF};",
        "",
        "  typedef struct packed {",
        "    logic       layer_last;",
        "    logic [5:0] column;",
        "    logic [5:0] shift;",
        "    logic [4:0] gap;",
        "  } ldpc_entry_t;",
        "",
        "  function automatic ldpc_entry_t ldpc_entry(input logic [9:0] index);",
        "    ldpc_entry_t entry;",
        "    case (index)",
    ]
    index = 0
    for code in codes:
        lines.append(f"      // rate {RATE_NAMES[code['rate']]}")
        for layer, gap in zip(code["layers"], code["gaps"]):
            for k, (column, shift) in enumerate(layer):
                last = k == len(layer) - 1
                lines.append(f"      10'd{index}: entry = '{{1'b{int(last)}, 6'd{column}, "
                             f"6'd{shift}, 5'd{gap if last else 0}}};")
                index += 1
    lines += [
        "      default: entry = '0;",
        "    endcase",
        "    return entry;",
        "  endfunction",
        "",
        "  function automatic logic [4:0] max_iterations(input logic [3:0] constellation,",
        "                                                input logic [3:0] rate);",
        "    logic [4:0] iterations;",
        "    case ({constellation, rate})",
    ]
    for constellation, rate, iterations, _, allowed in iteration_table(codes):
        if allowed:
            lines.append(f"      {{4'd{constellation}, 4'd{rate}}}: iterations = 5'd{iterations};")
    lines += [
        "      default: iterations = 5'd0;",
        "    endcase",
        "    return iterations;",
        "  endfunction",
        "",
        "  function automatic logic [4:0] iteration_ceiling(input logic [3:0] constellation,",
        "                                                   input logic [3:0] rate);",
        "    logic [4:0] iterations;",
        "    case ({constellation, rate})",
    ]
    for constellation, rate, _, ceiling, allowed in iteration_table(codes):
        if allowed:
            lines.append(f"      {{4'd{constellation}, 4'd{rate}}}: iterations = 5'd{ceiling};")
    lines += [
        "      default: iterations = 5'd0;",
        "    endcase",
        "    return iterations;",
        "  endfunction",
        "",
        "  function automatic int load_cycles(input logic [3:0] constellation, input logic [3:0] rate);",
        "    case ({constellation, rate})",
    ]
    for (constellation, rate), load in sorted(LOAD_CYCLES.items()):
        lines.append(f"      {{4'd{constellation}, 4'd{rate}}}: return {load};")
    lines += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
    ]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the LDPC base matrices and decoder schedule.")
    parser.add_argument("--pipe-write-delay", type=int, default=PIPE_WRITE_DELAY)
    parser.add_argument("--read-after-write", type=int, default=1)
    parser.add_argument("--search-steps", type=int, default=100000)
    parser.add_argument("--text-dir", default=os.path.join(HERE, "gen"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "gen", "ldpc_tables_pkg.sv"))
    args = parser.parse_args()

    codes = generate(args.pipe_write_delay, args.read_after_write, args.search_steps)
    write_text(codes, args.pipe_write_delay, args.read_after_write, args.text_dir)
    write_package(codes, args.pipe_write_delay, args.read_after_write, args.package)

    print("rate   layers  circulants  6-cycles  light weight  gaps                                      "
          "cycles/iteration  schedule overhead  stop overshoot")
    for code in codes:
        print(f"{RATE_NAMES[code['rate']]:<6} {code['rows']:>6}  {len(code['entries']):>10}  "
              f"{code['six_cycles']:>8}  {code['light_weight']:>12}  "
              f"{' '.join(str(g) for g in code['gaps']):<40}  {code['cycles']:>16}  {code['overhead']:>17}  "
              f"{code['overshoot']:>14}")
    print()
    print(f"constellation  rate  cycles/frame  cycles/iteration + {SCHEDULE_OVERHEAD}  load cycles  iterations  "
          f"ceiling  allowed")
    short = []
    for constellation, rate, iterations, ceiling, allowed in iteration_table(codes):
        cells = CELLS_PER_FRAME[constellation]
        load = LOAD_CYCLES.get((constellation, rate))
        print(f"{CONSTELLATION_NAMES[constellation]:<13}  {RATE_NAMES[rate]:<4}  {cells * 15 // 2:>12}  "
              f"{codes[rate]['cycles'] + SCHEDULE_OVERHEAD:>20}  {load if allowed else '':>11}  {iterations:>10}  "
              f"{ceiling:>7}  {'yes' if allowed else 'no'}")
        if allowed and iterations < MIN_ITERATIONS:
            short.append((constellation, rate, iterations))
    # the pool raises a frame's limit during its second iteration, when the
    # schedule has already decided whether the third is the last
    for constellation, rate, iterations in short:
        print(f"error: {CONSTELLATION_NAMES[constellation]} {RATE_NAMES[rate]} gets {iterations} iterations, "
              f"fewer than {MIN_ITERATIONS}", file=sys.stderr)
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
