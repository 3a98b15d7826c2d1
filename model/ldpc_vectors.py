#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import channel, ldpc  # noqa: E402

CONSTELLATION_FILE_NAMES = ["qam16", "qam64", "qam256", "qam1024", "qam4096"]
RATE_FILE_NAMES = ["2_3", "3_4", "4_5", "5_6", "9_10"]
SEED = 4021
ERASED_SHARE_OF_PARITY = 0.2

# a little below the waterfall of the lowest rate, in dB
START_ES_N0_DB = [7.0, 12.0, 17.0, 23.0, 31.0]

# Frames are chosen against the iteration limits of the 64-lane decoder, so that a change of the
# limits changes the expected results of the frames that reach it and leaves the frames as they are.
SEARCH_LIMITS = {
    (0, 0): 20, (0, 1): 20, (0, 2): 20, (0, 3): 20, (0, 4): 20,
    (1, 0): 20, (1, 1): 20, (1, 2): 20, (1, 3): 20, (1, 4): 20,
    (2, 0): 20, (2, 1): 20, (2, 2): 20, (2, 3): 19, (2, 4): 19,
    (3, 1): 16, (3, 2): 16, (3, 3): 15, (3, 4): 15,
    (4, 3): 13, (4, 4): 12,
}


def mode_name(constellation, rate):
    return f"{CONSTELLATION_FILE_NAMES[constellation]}_{RATE_FILE_NAMES[rate]}"


def allowed_modes():
    return [(c, r) for c in range(5) for r in range(5) if ldpc.mode_allowed(c, r)]


def frame_llr(code, constellation, es_n0_db, rng, erase=0.0):
    info = rng.integers(0, 2, code.K).astype(np.uint8)
    codeword = code.encode(info)
    sigma2 = channel.sigma2_for(constellation, es_n0_db)
    cell_i, cell_q = channel.awgn(codeword, constellation, sigma2, rng)
    llr = channel.demap(cell_i, cell_q, channel.csi_for(sigma2), constellation)
    if erase:
        llr[rng.random(llr.shape) < erase] = 0
    return llr


def find_frames(constellation, rate, rng):
    """Three frames: an early stop, a slow convergence with erasures, and a failure."""
    code = ldpc.code(rate)
    limit = SEARCH_LIMITS[(constellation, rate)]
    frames = []

    es_n0_db = 40.0
    while True:
        llr = frame_llr(code, constellation, es_n0_db, rng)
        bits, iterations, ok = code.decode(llr, limit)
        if ok and iterations <= 2:
            frames.append(llr)
            break
        es_n0_db += 1.0

    erase = ERASED_SHARE_OF_PARITY * code.M / ldpc.COLUMNS
    slow = None
    fail_point = START_ES_N0_DB[constellation]
    for attempt in range(1200):
        es_n0_db = START_ES_N0_DB[constellation] + 0.25 * (attempt // 6)
        llr = frame_llr(code, constellation, es_n0_db, rng, erase)
        bits, iterations, ok = code.decode(llr, limit)
        if ok and iterations >= min(6, limit - 1):
            slow = llr
            break
        if not ok:
            fail_point = es_n0_db
    if slow is None:
        raise RuntimeError(f"{mode_name(constellation, rate)}: no slowly converging frame found")
    frames.append(slow)

    for attempt in range(20):
        llr = frame_llr(code, constellation, fail_point - 1.0 - attempt, rng, erase)
        bits, iterations, ok = code.decode(llr, limit)
        if not ok:
            frames.append(llr)
            return frames
    raise RuntimeError(f"{mode_name(constellation, rate)}: no failing frame found")


def find_extended_frames(constellation, rate):
    """Frames that first come out clean one and two iterations beyond the guarantee G.

    They come from their own generator, so the frames found before stay as they are."""
    code = ldpc.code(rate)
    guaranteed = ldpc.max_iterations(constellation, rate)
    wanted = [n for n in (guaranteed + 1, guaranteed + 2) if n <= ldpc.iteration_ceiling(constellation, rate)]
    rng = np.random.default_rng([SEED, constellation, rate])
    erase = ERASED_SHARE_OF_PARITY * code.M / ldpc.COLUMNS
    found = {}
    for attempt in range(4000):
        if len(found) == len(wanted):
            break
        es_n0_db = START_ES_N0_DB[constellation] + 0.25 * ((attempt // 8) % 40)
        llr = frame_llr(code, constellation, es_n0_db, rng, erase)
        _, iterations, ok = code.decode(llr, max(wanted, default=0))
        if ok and iterations in wanted and iterations not in found:
            found[iterations] = llr
    if len(found) != len(wanted):
        raise RuntimeError(f"{mode_name(constellation, rate)}: no frame clean at iterations "
                           f"{sorted(set(wanted) - set(found))}")
    return [found[n] for n in wanted]


def pool_limits(constellation, rate):
    """The limits that a frame of the mode can get from the pool, G to min(H, G + floor(K / I))."""
    guaranteed = ldpc.max_iterations(constellation, rate)
    top = min(ldpc.iteration_ceiling(constellation, rate),
              guaranteed + ldpc.CREDIT_MAX // ldpc.iteration_cycles(rate))
    return list(range(guaranteed, top + 1))


def word_hex(llr_group):
    value = 0
    for lane, llr in enumerate(llr_group):
        value |= (int(llr) & 0x3F) << (6 * lane)
    return f"{value:096x}"


def bits_hex(bit_group):
    value = 0
    for lane, bit in enumerate(bit_group):
        value |= int(bit) << lane
    return f"{value:016x}"


def write_mode(directory, constellation, rate, frames):
    code = ldpc.code(rate)
    guaranteed = ldpc.max_iterations(constellation, rate)
    path = os.path.join(directory, mode_name(constellation, rate) + ".vec")
    with open(path, "w") as f:
        f.write(f"# generated by python3 model/ldpc_vectors.py, do not edit\n")
        f.write("# F constellation rate G, 60 L lines of channel LLRs, then for every limit E that the\n")
        f.write("# iteration pool can give: E limit iterations ok, and the K/64 D lines of that result\n")
        for llr in frames:
            f.write(f"F {constellation} {rate} {guaranteed}\n")
            for group in llr.reshape(-1, ldpc.Z):
                f.write(f"L {word_hex(group)}\n")
            for limit in pool_limits(constellation, rate):
                bits, iterations, ok = code.decode(llr, limit)
                f.write(f"E {limit} {iterations} {int(ok)}\n")
                for group in bits.reshape(-1, ldpc.Z):
                    f.write(f"D {bits_hex(group)}\n")
    return path


def read_vectors(path):
    """Frames of a vector file as (constellation, rate, G, llr, results), where results maps every
    limit E to (iterations, ok, bits)."""
    frames = []
    current = None
    result = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "F" and len(fields) == 4:
                current = {"mode": tuple(int(v) for v in fields[1:]), "llr": [], "results": {}}
                frames.append(current)
                result = None
            elif kind == "L" and current is not None and len(fields) == 2 and len(fields[1]) == 96:
                value = int(fields[1], 16)
                current["llr"] += [((value >> (6 * lane)) & 0x3F) - (((value >> (6 * lane)) & 0x20) << 1)
                                   for lane in range(ldpc.Z)]
            elif kind == "E" and current is not None and len(fields) == 4:
                limit = int(fields[1])
                if limit in current["results"]:
                    raise ValueError(f"{path}:{number}: second result for limit {limit}")
                result = [int(fields[2]), bool(int(fields[3])), []]
                current["results"][limit] = result
            elif kind == "D" and result is not None and len(fields) == 2 and len(fields[1]) == 16:
                value = int(fields[1], 16)
                result[2] += [(value >> lane) & 1 for lane in range(ldpc.Z)]
            else:
                raise ValueError(f"{path}:{number}: cannot parse: {line.strip()}")
    out = []
    for frame in frames:
        constellation, rate, guaranteed = frame["mode"]
        code = ldpc.code(rate)
        if len(frame["llr"]) != ldpc.N or not frame["results"]:
            raise ValueError(f"{path}: incomplete frame")
        results = {}
        for limit, (iterations, ok, bits) in frame["results"].items():
            if len(bits) != code.K:
                raise ValueError(f"{path}: {len(bits)} decoded bits for limit {limit}")
            results[limit] = (iterations, ok, np.array(bits, dtype=np.uint8))
        out.append((constellation, rate, guaranteed, np.array(frame["llr"]), results))
    return out


# Streams of frames per slice for the decoder bench, each checked against the pool of its slice
# alone: (title, {slice: [(mode file, frame index) or None for a clear]}). Frame indices are those
# of the vector files: 0 stops early, 1 converges slowly, 2 fails, 3 and 4 are clean one and two
# iterations beyond G.
POOL_STREAMS = [
    ("one slice failing beside two near their threshold, 1024-QAM 9/10", {
        0: [("qam1024_9_10", 2)] * 10,
        1: [("qam1024_9_10", i) for i in (0, 0, 3, 0, 4, 4, 0, 0, 0, 2, 4, 0, 0, 0, 0, 0, 0, 0, 4, 3)],
        2: [("qam1024_9_10", i) for i in (4, 0, 0, 0, 0, 3, 1, 0, 2, 0, 0)] + [None]
           + [("qam1024_9_10", i) for i in (0, 4, 0, 0, 0, 4)],
    }),
    ("a 16-QAM slice beside two 4096-QAM slices", {
        0: [("qam16_2_3", i) for i in (1, 0, 2, 1, 0)],
        1: [("qam4096_9_10", i) for i in (0, 0, 0, 3, 4, 0, 0, 4, 2, 0, 0, 0, 3, 0, 4, 4)],
        2: [("qam4096_5_6", i) for i in (0, 0, 4, 0, 0, 0, 0, 4, 3, 1, 0, 0, 2, 2, 0, 0, 0, 0, 4)],
    }),
    ("mode changes and clears within a slice", {
        0: [("qam256_5_6", 0)] * 3 + [("qam4096_5_6", 4), ("qam64_3_4", 0), ("qam1024_4_5", 4),
                                       ("qam1024_4_5", 3), None, ("qam1024_4_5", 4), ("qam256_9_10", 0),
                                       ("qam256_9_10", 0), ("qam256_9_10", 4), None, None, ("qam64_9_10", 3)],
        1: [("qam64_2_3", i) for i in (0, 0, 0, 4, 3, 1, 2, 0, 0, 0, 4)],
        2: [("qam256_2_3", 0), None, ("qam256_2_3", 4), ("qam256_2_3", 0), ("qam256_2_3", 0),
            ("qam256_2_3", 0), ("qam256_2_3", 3), ("qam256_2_3", 4)],
    }),
]


def write_pool_streams(directory):
    """Expected limit, iterations and ok of every frame of the streams, from each slice's pool."""
    files = {}
    path = os.path.join(directory, "pool.stream")
    lines = ["# generated by python3 model/ldpc_vectors.py, do not edit",
             "# S slice mode-file frame E iterations ok: a frame and its expected result; C slice: a clear",
             "# while the slice has no frame in the decoder; each stream starts with every credit at 0"]
    for title, streams in POOL_STREAMS:
        lines.append(f"# {title}")
        lines += [f"C {slice_number}" for slice_number in range(3)]
        for slice_number, items in sorted(streams.items()):
            pool = ldpc.IterationPool()
            for item in items:
                if item is None:
                    pool.clear()
                    lines.append(f"C {slice_number}")
                    continue
                name, index = item
                if name not in files:
                    files[name] = read_vectors(os.path.join(directory, name + ".vec"))
                constellation, rate, _, llr, _ = files[name][index]
                _, iterations, ok, limit = pool.decode(llr, constellation, rate)
                lines.append(f"S {slice_number} {name} {index} {limit} {iterations} {int(ok)}")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the LDPC decoder test vectors.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases", "ldpc"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(SEED)
    for constellation, rate in allowed_modes():
        frames = find_frames(constellation, rate, rng)
        frames += find_extended_frames(constellation, rate)
        path = write_mode(args.out, constellation, rate, frames)
        summary = []
        for llr in frames:
            _, iterations, ok = ldpc.code(rate).decode(llr, ldpc.MAX_ITERATIONS)
            summary.append(f"{iterations}{'' if ok else '!'}")
        print(f"{os.path.basename(path):<20} G {ldpc.max_iterations(constellation, rate):>2}, "
              f"first clean iteration {' '.join(summary)}")
    print(write_pool_streams(args.out))


if __name__ == "__main__":
    main()
