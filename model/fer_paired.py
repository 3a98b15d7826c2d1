#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import ldpc, ldpc_gen  # noqa: E402

CONSTELLATION_NAMES = ["16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM"]
FER_TARGET = 1e-4
CREDIT_CAP = ldpc.CREDIT_MAX
LOAD_SHARE = 0.05

# iterations of the 64-lane decoder at full load, as swept before the lanes were halved
BUDGET_64_LANES = {
    (0, 0): 20, (0, 1): 20, (0, 2): 20, (0, 3): 20, (0, 4): 20,
    (1, 0): 20, (1, 1): 20, (1, 2): 20, (1, 3): 20, (1, 4): 20,
    (2, 0): 20, (2, 1): 20, (2, 2): 20, (2, 3): 19, (2, 4): 19,
    (3, 1): 16, (3, 2): 16, (3, 3): 15, (3, 4): 15,
    (4, 3): 13, (4, 4): 12,
}

# Es/N0 of FER 0.5 in the 64-lane sweep, in dB; the paired sweep starts 1 dB below
FER_HALF_64_LANES = {
    (0, 0): 9.25, (0, 1): 10.25, (0, 2): 11.00, (0, 3): 11.50, (0, 4): 12.75,
    (1, 0): 14.25, (1, 1): 15.50, (1, 2): 16.50, (1, 3): 17.25, (1, 4): 18.50,
    (2, 0): 19.00, (2, 1): 20.75, (2, 2): 21.75, (2, 3): 22.50, (2, 4): 24.00,
    (3, 1): 25.75, (3, 2): 27.00, (3, 3): 27.75, (3, 4): 29.50,
    (4, 3): 33.00, (4, 4): 35.00,
}

HEADER = np.dtype([("tag", "S8"), ("constellation", "<i4"), ("rate", "<i4"), ("limit", "<i4"),
                   ("circulants", "<i4"), ("seed", "<u8")])
RECORD = np.dtype([("centi_db", "<i2"), ("first_clean", "u1"), ("csi", "u1"), ("index", "<u4"),
                   ("seed", "<u8"), ("right", "<u4")])
TAG = b"C2FERP01"


def mode_name(constellation, rate):
    return f"{CONSTELLATION_NAMES[constellation]} {ldpc.RATE_NAMES[rate]}"


def allowed_modes():
    return [(c, r) for c in range(5) for r in range(5) if ldpc.mode_allowed(c, r)]


def cycles_per_iteration(rate):
    # the tables give both passes of every layer and the gaps
    return ldpc.code(rate).cycles_per_iteration + ldpc_gen.SCHEDULE_OVERHEAD


def load_cycles(constellation):
    return LOAD_SHARE * 7.5 * ldpc.CELLS_PER_FRAME[constellation]


def formula_limit(constellation, rate):
    usable = 7.5 * ldpc.CELLS_PER_FRAME[constellation] - load_cycles(constellation)
    return min(ldpc.MAX_ITERATIONS, math.floor(usable / cycles_per_iteration(rate) + 1e-9))


def guaranteed_limits(source="auto", overrides=()):
    """Guaranteed iterations G of every allowed mode and the source they came from."""
    model = {mode: ldpc.max_iterations(*mode) for mode in allowed_modes()}
    if source == "auto":
        source = "formula" if model == BUDGET_64_LANES else "model"
    if source == "model":
        limits = model
    elif source == "formula":
        limits = {mode: formula_limit(*mode) for mode in allowed_modes()}
    else:
        raise ValueError(f"unknown limit source {source}")

    limits = dict(limits)
    for text in overrides:
        match = re.fullmatch(r"(\d):(\d)=(\d+)", text)
        if not match:
            raise ValueError(f"bad override {text}, expected CONSTELLATION:RATE=ITERATIONS")
        constellation, rate, value = (int(v) for v in match.groups())
        if (constellation, rate) not in limits or not 1 <= value <= ldpc.MAX_ITERATIONS:
            raise ValueError(f"bad override {text}")
        limits[(constellation, rate)] = value
        source += f", {text}"
    return limits, source


def read_records(path):
    """Header and frame records of one paired run, checked for shape and order."""
    size = os.path.getsize(path)
    if size < HEADER.itemsize or (size - HEADER.itemsize) % RECORD.itemsize:
        raise ValueError(f"{path}: {size} bytes is not a header and whole records")
    with open(path, "rb") as f:
        header = np.fromfile(f, dtype=HEADER, count=1)[0]
        records = np.fromfile(f, dtype=RECORD)
    if header["tag"] != TAG:
        raise ValueError(f"{path}: not a paired record")
    if len(records) == 0:
        raise ValueError(f"{path}: no frames")

    first_clean = records["first_clean"].astype(np.int64)
    if (first_clean > ldpc.MAX_ITERATIONS).any():
        raise ValueError(f"{path}: first clean iteration above {ldpc.MAX_ITERATIONS}")
    last = np.where(first_clean > 0, first_clean, ldpc.MAX_ITERATIONS)
    if (records["right"].astype(np.int64) >> last).any():
        raise ValueError(f"{path}: outcome recorded past the last iteration")

    starts = np.nonzero(np.diff(records["centi_db"].astype(np.int64)))[0] + 1
    for point in np.split(records, starts):
        if (point["index"] != np.arange(len(point))).any():
            raise ValueError(f"{path}: frames of {point['centi_db'][0] / 100:.2f} dB out of order")
    if len(set(records["centi_db"][np.r_[0, starts]])) != len(starts) + 1:
        raise ValueError(f"{path}: an Es/N0 point appears twice")
    return header, records


def right_after(records, iterations):
    return (records["right"].astype(np.int64) >> (iterations - 1)) & 1 == 1


def at_limit(records, limit):
    """Iterations, frame error and undetected error of every frame with a fixed limit."""
    first_clean = records["first_clean"].astype(np.int64)
    clean = (first_clean > 0) & (first_clean <= limit)
    iterations = np.where(clean, first_clean, limit)
    wrong = ~right_after(records, iterations)
    return iterations, wrong, wrong & clean


def with_pool(records, limit, cycles, ceiling, cap=CREDIT_CAP, overshoot=0):
    """Iterations, frame error, undetected error and extension flag of every frame of one slice in stream order.

    The rule is the decoder's: the limit is E = min(H, G + floor(C / I)) from the credit C left by the slice's
    earlier frames, and the credit after a frame of n iterations is min(cap, C + (G - n) I), less the overshoot
    O when the frame stopped clean below E.
    """
    first_clean = records["first_clean"].astype(np.int64)
    iterations = np.empty(len(records), dtype=np.int64)
    credit = 0
    for n, k in enumerate(first_clean.tolist()):
        frame_limit = min(ceiling, limit + credit // cycles)
        clean = 0 < k <= frame_limit
        used = k if clean else frame_limit
        credit += (limit - used) * cycles
        if clean and used < frame_limit:
            credit -= overshoot
        if credit < 0:
            raise ValueError(f"credit {credit} below 0")
        credit = min(cap, credit)
        iterations[n] = used

    clean = (first_clean > 0) & (first_clean <= iterations)
    wrong = ~right_after(records, iterations)
    return iterations, wrong, wrong & clean, iterations > limit


def points_of(records):
    centi = records["centi_db"]
    return [(value / 100.0, records[centi == value]) for value in sorted(set(centi.tolist()))]


def crossing(es_n0, fer, target=FER_TARGET):
    """Es/N0 at the target FER, linear in log FER between the last point above it and the next one.

    Returns (low, high): equal when interpolated, a range when the point at or below the target has no
    error, (None, x) when the first point is already at or below it and (x, None) when no point reaches it.
    """
    for j, value in enumerate(fer):
        if value <= target:
            break
    else:
        return es_n0[-1], None
    if j == 0:
        return None, es_n0[0]
    if fer[j] == 0:
        return es_n0[j - 1], es_n0[j]
    x0, x1 = es_n0[j - 1], es_n0[j]
    y0, y1 = math.log10(fer[j - 1]), math.log10(fer[j])
    value = x0 + (math.log10(target) - y0) * (x1 - x0) / (y1 - y0)
    return value, value


def read_summary(path):
    """Per-point lines of the simulator's text output: frames, errors at its counting limit, seconds."""
    points = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 10:
                raise ValueError(f"{path}: bad line: {line.strip()}")
            points[round(float(fields[0]) * 100)] = (int(fields[2]), int(fields[3]), float(fields[9]))
    if not points:
        raise ValueError(f"{path}: no points")
    return points


def midpoint(value):
    return None if None in value else (value[0] + value[1]) / 2


def loss_interval(points, replicates, seed=1):
    """5th and 95th percentiles of the losses at G and with the pool, resampling the frames of every point.

    Each frame falls in one of 8 classes (wrong at G, at the 64-lane budget, with the pool), and every
    replicate draws each point's classes again from their observed shares. A zero-error point counts at
    the middle of its range, and a replicate that does not bracket the target is dropped.
    """
    rng = np.random.default_rng(seed)
    es_n0 = [row["es_n0"] for row in points]
    draws = np.stack([rng.multinomial(row["frames"], row["classes"] / row["frames"], size=replicates)
                      for row in points], axis=1)
    masks = {"g": [4, 5, 6, 7], "budget": [2, 3, 6, 7], "pool": [1, 3, 5, 7]}
    errors = {name: draws[:, :, mask].sum(axis=2) for name, mask in masks.items()}
    frames = np.array([row["frames"] for row in points])
    losses = {"g": [], "pool": []}
    for n in range(replicates):
        crossings = {name: midpoint(crossing(es_n0, errors[name][n] / frames)) for name in masks}
        for name in losses:
            if crossings[name] is not None and crossings["budget"] is not None:
                losses[name].append(crossings[name] - crossings["budget"])
    return {name: tuple(np.percentile(values, [5, 95])) if values else None for name, values in losses.items()}


def open_mode(path, limit):
    """Mode and records of one paired run, checked against the committed tables and G."""
    header, records = read_records(path)
    constellation, rate = int(header["constellation"]), int(header["rate"])
    mode = (constellation, rate)
    if mode not in BUDGET_64_LANES:
        raise ValueError(f"{path}: {mode_name(*mode)} is not an allowed mode")
    if header["circulants"] != ldpc.code(rate).cycles_per_iteration:
        raise ValueError(f"{path}: written with other tables ({header['circulants']} circulants and gaps)")
    # a sweep that stopped on FER at its counting limit may not reach the target at a lower G
    if header["limit"] > limit:
        raise ValueError(f"{path}: counted at {header['limit']} iterations, G is {limit}")
    return header, records, mode


def pool_rule(mode):
    """Cycles per iteration I, ceiling H and overshoot O of the decoder's pool for one mode."""
    return cycles_per_iteration(mode[1]), ldpc.iteration_ceiling(*mode), ldpc.stop_overshoot(mode[1])


def evaluate(path, limit, cap=CREDIT_CAP, replicates=0):
    header, records, mode = open_mode(path, limit)
    constellation, rate = mode
    cycles, ceiling, overshoot = pool_rule(mode)
    budget = BUDGET_64_LANES[mode]
    result = {"mode": mode, "limit": limit, "budget": budget, "cycles": cycles, "ceiling": ceiling,
              "seed": int(header["seed"]), "points": []}

    summary_path = os.path.splitext(path)[0] + ".txt"
    summary = read_summary(summary_path) if os.path.exists(summary_path) else None
    for es_n0, point in points_of(records):
        at_g = at_limit(point, limit)
        at_budget = at_limit(point, budget)
        pooled = with_pool(point, limit, cycles, ceiling, cap=cap, overshoot=overshoot)
        row = {"es_n0": es_n0, "frames": len(point), "seconds": None}
        for name, (iterations, wrong, undetected) in (("g", at_g), ("budget", at_budget), ("pool", pooled[:3])):
            row[name] = (int(wrong.sum()), float(iterations.mean()), int(undetected.sum()))
        row["extended"] = int(pooled[3].sum())
        row["g_only"] = int((at_g[1] & ~at_budget[1]).sum())
        row["budget_only"] = int((at_budget[1] & ~at_g[1]).sum())
        row["classes"] = np.bincount(4 * at_g[1] + 2 * at_budget[1] + pooled[1], minlength=8)

        if summary is not None:
            key = round(es_n0 * 100)
            counted = int(at_limit(point, int(header["limit"]))[1].sum())
            if key not in summary or summary[key][:2] != (len(point), counted):
                raise ValueError(f"{summary_path}: {es_n0:.2f} dB does not match the records")
            row["seconds"] = summary[key][2]
        result["points"].append(row)
    if summary is not None and len(summary) != len(result["points"]):
        raise ValueError(f"{summary_path}: {len(summary)} points, records hold {len(result['points'])}")

    es_n0 = [row["es_n0"] for row in result["points"]]
    for name in ("g", "budget", "pool"):
        fer = [row[name][0] / row["frames"] for row in result["points"]]
        result[f"cross_{name}"] = crossing(es_n0, fer)
    result["interval"] = loss_interval(result["points"], replicates) if replicates else {"g": None, "pool": None}
    return result


def difference(a, b):
    """Interval of a - b for two crossings, or None when either is not bounded."""
    if None in a or None in b:
        return None
    return a[0] - b[1], a[1] - b[0]


def format_crossing(value):
    low, high = value
    if low is None:
        return f"below {high:.2f}"
    if high is None:
        return f"above {low:.2f}"
    if low == high:
        return f"{low:.2f}"
    return f"{low:.2f} to {high:.2f}"


def format_interval(value):
    return "n/a" if value is None else f"{value[0]:+.2f} to {value[1]:+.2f}"


def format_difference(value):
    if value is None:
        return "open"
    low, high = value
    if abs(high - low) < 1e-9:
        return f"{low:+.2f}"
    return f"{low:+.2f} to {high:+.2f}"


def loss_verdict(value, interval=None, margin=0.1):
    """yes or no by the figure, with a question mark when its 90% interval spans the margin."""
    if value is None:
        return "open"
    if value[0] <= margin + 1e-9 < value[1] + 1e-9 and value[0] != value[1]:
        return "open"
    verdict = "yes" if value[0] > margin + 1e-9 else "no"
    if interval is not None and interval[0] <= margin + 1e-9 < interval[1]:
        verdict += "?"
    return verdict


def report(results, source, cap):
    lines = [f"G from {source}; pool cap {cap} cycles per slice, the decoder's overshoot at a clean stop "
             "below the limit, one slice per Es/N0 point", ""]
    lines.append("| Mode | G | 64-lane | Pool ceiling | Es/N0 at 1e-4, G (dB) | 64-lane (dB) | Pool (dB) "
                 "| G - 64-lane (dB) | 90% interval | Pool - 64-lane (dB) | 90% interval "
                 "| Mean iterations at last point, G / 64-lane / pool "
                 "| Undetected, G / 64-lane / pool | Loss over 0.1 dB, G / pool | CPU seconds |")
    lines.append("|" + "---|" * 15)
    for result in results:
        at_g = difference(result["cross_g"], result["cross_budget"])
        pooled = difference(result["cross_pool"], result["cross_budget"])
        last = result["points"][-1]
        undetected = [sum(row[name][2] for row in result["points"]) for name in ("g", "budget", "pool")]
        seconds = [row["seconds"] for row in result["points"]]
        lines.append(
            f"| {mode_name(*result['mode'])} | {result['limit']} | {result['budget']} | {result['ceiling']} "
            f"| {format_crossing(result['cross_g'])} | {format_crossing(result['cross_budget'])} "
            f"| {format_crossing(result['cross_pool'])} | {format_difference(at_g)} "
            f"| {format_interval(result['interval']['g'])} | {format_difference(pooled)} "
            f"| {format_interval(result['interval']['pool'])} "
            f"| {last['g'][1]:.2f} / {last['budget'][1]:.2f} / {last['pool'][1]:.2f} "
            f"| {undetected[0]} / {undetected[1]} / {undetected[2]} "
            f"| {loss_verdict(at_g, result['interval']['g'])} / {loss_verdict(pooled, result['interval']['pool'])} "
            f"| {'n/a' if None in seconds else f'{sum(seconds):.0f}'} |")

    lines += ["", "| Mode | Es/N0 (dB) | Frames | Errors at G | at 64-lane | with pool | Wrong at G only "
              "| Wrong at 64-lane only | Extended by the pool |", "|" + "---|" * 9]
    for result in results:
        for row in result["points"]:
            lines.append(f"| {mode_name(*result['mode'])} | {row['es_n0']:.2f} | {row['frames']} | {row['g'][0]} "
                         f"| {row['budget'][0]} | {row['pool'][0]} | {row['g_only']} | {row['budget_only']} "
                         f"| {row['extended']} |")
    return "\n".join(lines)


def cap_losses(path, limit, caps):
    """Loss of the pool against the 64-lane budget at FER 1e-4 for every cap, from one mode's records."""
    _, records, mode = open_mode(path, limit)
    cycles, ceiling, overshoot = pool_rule(mode)
    points = points_of(records)
    es_n0 = [value for value, _ in points]
    budget = crossing(es_n0, [at_limit(point, BUDGET_64_LANES[mode])[1].mean() for _, point in points])
    losses = {}
    for cap in caps:
        fer = [with_pool(point, limit, cycles, ceiling, cap=cap, overshoot=overshoot)[1].mean()
               for _, point in points]
        losses[cap] = difference(crossing(es_n0, fer), budget)
    return mode, losses


def cap_table(found, limits, caps, jobs):
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(cap_losses, found[mode], limits[mode], caps) for mode in allowed_modes()]
        rows = [future.result() for future in futures]
    lines = ["| Mode | G | H | " + " | ".join(f"K = {cap:,}" for cap in caps) + " |",
             "|" + "---|" * (len(caps) + 3)]
    worst = {cap: [] for cap in caps}
    for mode, losses in rows:
        lines.append(f"| {mode_name(*mode)} | {limits[mode]} | {ldpc.iteration_ceiling(*mode)} | "
                     + " | ".join(format_difference(losses[cap]) for cap in caps) + " |")
        for cap in caps:
            worst[cap].append((losses[cap], mode))
    over = []
    for cap in caps:
        count = sum(1 for value, _ in worst[cap] if loss_verdict(value) != "no")
        over.append(str(count))
    lines.append("| Modes over 0.1 dB or open | | | " + " | ".join(over) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="paired frame error rates at G, the 64-lane budget and the pool")
    parser.add_argument("--limits", choices=["auto", "model", "formula"], default="auto",
                        help="G from model/ldpc.py, from the architecture's formula, or model unless it still "
                             "gives the 64-lane budget")
    parser.add_argument("--limit", action="append", default=[], metavar="C:R=G", help="override G of one mode")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("modes", help="lines of constellation, rate, first Es/N0 and G for the sweep")
    evaluation = commands.add_parser("report", help="tables from the records of a sweep")
    evaluation.add_argument("directory")
    evaluation.add_argument("--cap", type=int, default=CREDIT_CAP, help="credit cap per slice in cycles")
    evaluation.add_argument("--replicates", type=int, default=2000,
                            help="resamples for the interval of each loss, 0 for none")
    caps = commands.add_parser("caps", help="loss against the 64-lane budget for a list of credit caps")
    caps.add_argument("directory")
    caps.add_argument("caps", nargs="+", type=int)
    caps.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    limits, source = guaranteed_limits(arguments.limits, arguments.limit)
    if arguments.command == "modes":
        for mode in allowed_modes():
            print(mode[0], mode[1], f"{FER_HALF_64_LANES[mode] - 1.0:.2f}", limits[mode])
        return 0

    paths = sorted(glob.glob(os.path.join(arguments.directory, "fer_*_*.bin")))
    found = {}
    for path in paths:
        match = re.fullmatch(r"fer_(\d)_(\d)\.bin", os.path.basename(path))
        if match:
            found[tuple(int(v) for v in match.groups())] = path
    missing = [mode_name(*mode) for mode in allowed_modes() if mode not in found]
    if missing:
        print(f"error: no records for {', '.join(missing)}", file=sys.stderr)
        return 1

    if arguments.command == "caps":
        print(cap_table(found, limits, arguments.caps, arguments.jobs))
        return 0

    results = [evaluate(found[mode], limits[mode], arguments.cap, arguments.replicates) for mode in allowed_modes()]
    print(report(results, source, arguments.cap))

    open_modes = [mode_name(*r["mode"]) for r in results
                  if any(None in r[f"cross_{name}"] for name in ("g", "budget", "pool"))]
    if open_modes:
        print(f"error: FER 1e-4 not bracketed in {', '.join(open_modes)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
