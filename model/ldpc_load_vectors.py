#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import ldpc, ldpc_vectors  # noqa: E402

CELLS_PER_BLOCK = [64, 64, 96, 64, 64]
SEEDS = [1, 2]
FRAMES_PER_MODE = 3
PACED_FRAMES = 6
SATURATED_FRAMES = 12
MIXED_PACED_FRAMES = [3, 9, 9]
BELOW_THRESHOLD_DB = 3.0
STEP_DOWN_DB = 0.5
ATTEMPTS = 20

# Es/N0 in dB at FER 1e-4 and each mode's budget (the specification, Decoding margins)
THRESHOLD_DB = [
    [10.08, 11.12, 11.89, 12.47, 13.78],
    [15.1, 16.43, 17.47, 18.00, 19.44],
    [20.32, 22.00, 22.87, 23.47, 25.12],
    [None, 26.79, 28.18, 28.88, 30.79],
    [None, None, None, 34.25, 36.41],
]

# seed 2 spaces the words as the crossing does, 12 words in 216 dec_clk cycles
# (the specification, Blocking between slices), and seed 1 offers them back to back
WORD_SPACING = {1: 1, 2: 18}

# the 16-QAM frame of the mixed case completes this many cycles before the two
# 4096-QAM frames, which complete together
MIXED_LEADS = [30, 600, 2400]

# backlog cases: every slice fills its credit with early stops, then fails one frame
# in the same frame period as the others, and goes on with failing and easy frames
EASY_ABOVE_THRESHOLD_DB = 1.0
EASY_FRAMES = 4
BACKLOG_OFFSETS = {1: [0, 37, 74], 2: [37, 74, 0]}
# frames of each slice before its burst frame, after it failing, and then easy, chosen
# so that the burst frames of every slice complete within 74 cycles of each other
BACKLOG_PLAN = {
    "qam4096_9_10": [((4, 4), 5, 6, 3)] * 3,
    "qam4096_5_6": [((4, 3), 5, 6, 3)] * 3,
    "mixed_qam16_9_10_qam4096_9_10": [((0, 4), 1, 2, 1), ((0, 4), 1, 2, 1), ((4, 4), 5, 6, 3)],
    "mixed_qam64_5_6_qam4096_9_10": [((1, 3), 2, 3, 1), ((1, 3), 2, 3, 1), ((4, 4), 5, 6, 3)],
}


def frame_period(constellation):
    # one slice at 4 Mcells/s in dec_clk cycles of 90 MHz
    return ldpc.CELLS_PER_FRAME[constellation] * 45 // 2


def blocks_per_frame(constellation):
    return ldpc.CELLS_PER_FRAME[constellation] // CELLS_PER_BLOCK[constellation]


def failing_frames(constellation, rate, rng):
    """Frames that find no clean iteration in 20, so they run to any limit."""
    code = ldpc.code(rate)
    limit = ldpc.max_iterations(constellation, rate)
    frames = []
    es_n0_db = THRESHOLD_DB[constellation][rate] - BELOW_THRESHOLD_DB
    for _ in range(ATTEMPTS * FRAMES_PER_MODE):
        llr = ldpc_vectors.frame_llr(code, constellation, es_n0_db, rng)
        _, iterations, ok = code.decode(llr, ldpc.MAX_ITERATIONS)
        if ok:
            es_n0_db -= STEP_DOWN_DB
            continue
        bits, iterations, ok = code.decode(llr, limit)
        assert not ok and iterations == limit
        frames.append((constellation, rate, limit, llr, bits))
        if len(frames) == FRAMES_PER_MODE:
            return frames, es_n0_db
    raise RuntimeError(f"{ldpc_vectors.mode_name(constellation, rate)}: no frame fails at 20 iterations")


def easy_frames(constellation, rate, rng):
    """Frames that stop clean at least two iterations below G, so they earn credit."""
    code = ldpc.code(rate)
    guaranteed = ldpc.max_iterations(constellation, rate)
    frames = []
    for _ in range(ATTEMPTS * EASY_FRAMES):
        llr = ldpc_vectors.frame_llr(code, constellation, THRESHOLD_DB[constellation][rate] + EASY_ABOVE_THRESHOLD_DB,
                                     rng)
        _, iterations, ok = code.decode(llr, ldpc.MAX_ITERATIONS)
        if ok and iterations <= guaranteed - 2:
            frames.append(llr)
            if len(frames) == EASY_FRAMES:
                return frames
    raise RuntimeError(f"{ldpc_vectors.mode_name(constellation, rate)}: too few early stops")


def backlog_streams(plan, seed):
    """Each slice's frames and the model's result for each, in the slice's order.

    Returns the distinct (llr, result) pairs and per slice the list of their indices.
    """
    results = []
    keys = {}
    streams = []
    for slice_index, (mode, before, failing, after) in enumerate(plan):
        constellation, rate = mode
        rng = np.random.default_rng([seed, 16, slice_index, constellation, rate])
        easy = easy_frames(constellation, rate, rng)
        hard, _ = failing_frames(constellation, rate, rng)
        hard = [frame[3] for frame in hard]
        order = ([("easy", k % len(easy)) for k in range(before)] + [("hard", 0)]
                 + [("hard", 1 + k % (len(hard) - 1)) for k in range(failing)]
                 + [("easy", k % len(easy)) for k in range(after)])

        pool = ldpc.IterationPool()
        stream = []
        for position, (kind, choice) in enumerate(order):
            llr = easy[choice] if kind == "easy" else hard[choice]
            credit = pool.credit
            bits, iterations, ok, limit = pool.decode(llr, constellation, rate)
            if position == before:
                top = min(ldpc.iteration_ceiling(constellation, rate),
                          ldpc.max_iterations(constellation, rate) + ldpc.CREDIT_MAX // ldpc.iteration_cycles(rate))
                if credit != ldpc.CREDIT_MAX or limit != top or ok:
                    raise RuntimeError(f"slice {slice_index}: the burst frame has credit {credit}, limit {limit}, "
                                       f"ok {ok}, and should fail at {top} on full credit")
            key = (slice_index, kind, choice, iterations)
            if key not in keys:
                keys[key] = len(results)
                results.append((constellation, rate, llr, iterations, ok, bits))
            stream.append(keys[key])
        streams.append(stream)
    return results, streams


def write_sequence_case(path, slices, frames, streams):
    with open(path, "w") as f:
        f.write("# generated by python3 model/ldpc_load_vectors.py, do not edit\n")
        for index, (constellation, rate, offset, spacing) in enumerate(slices):
            f.write(f"S {index} {constellation} {rate} {frame_period(constellation)} "
                    f"{blocks_per_frame(constellation)} {offset} {spacing} {len(streams[index])}\n")
        f.write("T 0\n")
        for constellation, rate, llr, iterations, ok, bits in frames:
            f.write(f"F {constellation} {rate} {ldpc.max_iterations(constellation, rate)}\n")
            for group in llr.reshape(-1, ldpc.Z):
                f.write(f"L {ldpc_vectors.word_hex(group)}\n")
            f.write(f"E {iterations} {int(ok)}\n")
            for group in bits.reshape(-1, ldpc.Z):
                f.write(f"D {ldpc_vectors.bits_hex(group)}\n")
        for index, stream in enumerate(streams):
            for frame in stream:
                f.write(f"Q {index} {frame}\n")


def write_case(path, slices, saturated, frames):
    with open(path, "w") as f:
        f.write("# generated by python3 model/ldpc_load_vectors.py, do not edit\n")
        for index, (constellation, rate, offset, spacing, count) in enumerate(slices):
            f.write(f"S {index} {constellation} {rate} {frame_period(constellation)} "
                    f"{blocks_per_frame(constellation)} {offset} {spacing} {count}\n")
        f.write(f"T {saturated}\n")
        for constellation, rate, limit, llr, bits in frames:
            f.write(f"F {constellation} {rate} {limit}\n")
            for group in llr.reshape(-1, ldpc.Z):
                f.write(f"L {ldpc_vectors.word_hex(group)}\n")
            f.write(f"E {limit} 0\n")
            for group in bits.reshape(-1, ldpc.Z):
                f.write(f"D {ldpc_vectors.bits_hex(group)}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the full-load cases of the LDPC decoder.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "ldpc_load"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    found = {}
    for seed in SEEDS:
        for constellation, rate in ldpc_vectors.allowed_modes():
            rng = np.random.default_rng([seed, constellation, rate])
            frames, es_n0_db = failing_frames(constellation, rate, rng)
            found[(seed, constellation, rate)] = frames
            period = frame_period(constellation)
            if seed == 1:
                # the three slices complete their frames within a few cycles of each other
                offsets = [0, 37, 74]
            else:
                offsets = [int(v) for v in rng.integers(0, period, 3)]
            slices = [(constellation, rate, offset, WORD_SPACING[seed], PACED_FRAMES) for offset in offsets]
            name = f"{ldpc_vectors.mode_name(constellation, rate)}_seed{seed}.load"
            write_case(os.path.join(args.out, name), slices, SATURATED_FRAMES, frames)
            print(f"{name:<24} limit {frames[0][2]:>2}  Es/N0 {es_n0_db:5.2f} dB  offsets {offsets}")

    slow = found[(1, 0, 0)]
    fast = found[(1, 4, 4)]
    for lead in MIXED_LEADS:
        slices = [(0, 0, 0, WORD_SPACING[1], MIXED_PACED_FRAMES[0]),
                  (4, 4, lead, WORD_SPACING[1], MIXED_PACED_FRAMES[1]),
                  (4, 4, lead + 11, WORD_SPACING[1], MIXED_PACED_FRAMES[2])]
        name = f"mixed_qam16_2_3_qam4096_9_10_lead{lead}.load"
        write_case(os.path.join(args.out, name), slices, 0, slow + fast)
        print(f"{name:<24} 16-QAM frame {lead} cycles ahead")

    for name, plan in BACKLOG_PLAN.items():
        for seed in SEEDS:
            frames, streams = backlog_streams(plan, seed)
            slices = [(mode[0], mode[1], offset, WORD_SPACING[seed])
                      for (mode, _, _, _), offset in zip(plan, BACKLOG_OFFSETS[seed])]
            case = f"backlog_{name}_seed{seed}.load"
            write_sequence_case(os.path.join(args.out, case), slices, frames, streams)
            iterations = [[frames[index][3] for index in stream] for stream in streams]
            print(f"{case:<24} iterations per slice {iterations}")


if __name__ == "__main__":
    main()
