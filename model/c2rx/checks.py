import argparse
import sys

import numpy as np

from . import bbframe, interleave, modes, qam, system
from .. import channel, ldpc
from .link import LOCK_MESSAGES, LinkReceiver, LinkStream, Message, block_start_data


def bit_spreading(constellation, rule=None):
    index = interleave.frame_bit_index(constellation, rule)
    groups = index // modes.Z
    worst = max(np.bincount(row, minlength=modes.COLUMN_GROUPS).max() for row in groups)
    permutation = np.array_equal(np.sort(index.ravel()), np.arange(modes.N))
    return worst == 1 and permutation, worst, permutation


def bit_index_32(constellation, cell, bit):
    # the 32-cell 256-QAM block that finding R4 rejected, kept as a bad input
    m = modes.bits_per_cell(constellation)
    words = 32 * m // modes.Z
    block, c = divmod(cell, 32)
    group = block * words + (bit + c) % words
    return 64 * group + 2 * c + bit // words


def address_permutations(length, g=modes.INTERLEAVER_G, blocks=None):
    period = interleave.stride_period(length, g)
    count = blocks or period or 64
    j = np.arange(length, dtype=np.int64)
    failures = 0
    for stride in interleave.stride_sequence(length, count, g):
        if not interleave.is_permutation((stride * j) % length, length):
            failures += 1
    return failures == 0, count, failures, period


def deinterleaver_round_trip(constellation, blocks=3, g=modes.INTERLEAVER_G):
    length = modes.block_length(constellation)
    model = interleave.Deinterleaver()
    sent = []
    for block in range(blocks):
        data = [(block << 16) | n for n in range(length)]
        sent.append(data)
        model.message(Message(0, modes.CMD_BLOCK_START, block_start_data(constellation, modes.RATE_9_10, block)))
        for cell in interleave.interleave_block(data, g):
            model.message(Message(0, modes.CMD_CELL, cell))
    out = [item[1] for item in model.outputs if item[0] == "C"]
    expected = [cell for block in sent[:-1] for cell in block]
    written = all(interleave.is_permutation(addresses, size) for size, _, addresses in model.addresses)
    return out == expected and written and len(model.addresses) == blocks


def ldpc_round_trip(rate, rng, flip=False):
    code = ldpc.code(rate)
    info = rng.integers(0, 2, code.K).astype(np.uint8)
    codeword = code.encode(info)
    llr = np.where(codeword == 1, -20, 20)
    decoded, iterations, ok = code.decode(llr, 20)
    if flip:
        decoded = decoded.copy()
        decoded[0] ^= 1
    return ok and np.array_equal(decoded, info), iterations


def qam_round_trip(constellation, rng, bad_table=False):
    m = modes.bits_per_cell(constellation)
    bits = rng.integers(0, 2, (2000, m))
    i_levels, q_levels = qam.map_bits(bits, constellation)
    if bad_table:
        i_levels = -i_levels
    llrs = qam.demap(qam.to_raw(i_levels, constellation), qam.to_raw(q_levels, constellation),
                     np.full(2000, 64), constellation)
    return bool(np.array_equal((llrs < 0).astype(int), bits))


def demapper_agrees(constellation, rng):
    cells = modes.cells_per_frame(constellation)
    i_raw = rng.integers(-2048, 2048, cells)
    q_raw = rng.integers(-2048, 2048, cells)
    csi = rng.integers(0, 256, cells)
    mine = interleave.deinterleave_llrs(qam.demap(i_raw, q_raw, csi, constellation), constellation)
    theirs = channel.demap(i_raw, q_raw, csi, constellation)
    return bool(np.array_equal(mine, theirs))


def link_round_trip(rng, corrupt=False):
    stream = LinkStream()
    stream.idle(8)
    sent = []
    for _ in range(200):
        message = Message(1, int(rng.choice([1, 2, 3])), int(rng.integers(0, 1 << 32)))
        sent.append(message)
        stream.message(message)
        stream.idle(int(rng.integers(0, 4)))
    bits = stream.bits()
    if corrupt:
        bits[8 + 41] = 1
    # the messages ahead of the eighth are used to lock and are not delivered
    return LinkReceiver(1).run(bits).messages == sent[LOCK_MESSAGES - 1:]


def bbframe_round_trip(rate, rng, corrupt=False):
    adapter = bbframe.ModeAdapter()
    parser = bbframe.Parser()
    sent = []
    for number in range(12):
        while adapter.queued_bits() < modes.info_bits(rate) * 0.8:
            packet = bbframe.ts_packet(0, len(sent), 0x100)
            adapter.add(packet, len(sent) * 7)
            sent.append(packet)
        frame = bytearray(adapter.frame(rate))
        if corrupt and number == 5:
            frame[200] ^= 1
        parser.frame(rate, True, bbframe.bits_to_words(bbframe.frame_to_bits(frame)))
    got = [bbframe.record_packet(record) for record in parser.records]
    return got == sent[:len(got)] and len(got) >= len(sent) - 3


MIXED_GROUP = {"variant": "A", "groups": [[0, 1, 2, 3, 4, 5]], "constellation": modes.QAM4096,
               "rate": modes.RATE_9_10, "slice_modes": [[modes.QAM16, modes.RATE_9_10], None,
                                                        [modes.QAM16, modes.RATE_9_10]],
               "es_n0_db": 38.0, "skew_ms": [0.0] * 6, "link_ppm": [0] * 6, "traffic_ms": 8.0, "load": 1.0}


def split_follows_capacity(split):
    """Packets sent to each member and not yet carried by its frames at the end, in packets of one of its blocks."""
    case = system.prepare_case(dict(MIXED_GROUP, split="capacity"))
    case["split"] = split
    blocks, packets, _ = system.headend(case)
    worst = 0.0
    for s in range(6):
        constellation, rate = case["modes"][s]
        parser = bbframe.Parser()
        for frame in (frame for block in blocks[s] for frame in block):
            parser.frame(rate, True, bbframe.bits_to_words(bbframe.frame_to_bits(frame)))
        sent = sum(1 for _, _, target, _ in packets[0] if target == s)
        block = (modes.info_bits(rate) - 80) * modes.FRAMES_PER_BLOCK[constellation] / (8 * bbframe.UP_BYTES)
        worst = max(worst, (sent - len(parser.records)) / block)
    return worst <= 1.0, worst


def refuses_mode(variant, slice_modes):
    try:
        system.prepare_case(dict(MIXED_GROUP, variant=variant, slice_modes=slice_modes, split="capacity"))
    except ValueError:
        return True
    return False


def margin_sweep(constellation, rate, points, frames=150, seed=5):
    code = ldpc.code(rate)
    budget = ldpc.max_iterations(constellation, rate)
    rng = np.random.default_rng(seed)
    rows = []
    for es_n0 in points:
        sigma2 = channel.sigma2_for(constellation, es_n0)
        csi = channel.csi_for(sigma2)
        failed = 0
        used = []
        for _ in range(frames):
            info = rng.integers(0, 2, code.K).astype(np.uint8)
            bits = interleave.interleave_bits(code.encode(info), constellation)
            i_levels, q_levels = qam.map_bits(bits, constellation)
            noise = rng.normal(0, np.sqrt(sigma2), (2, len(i_levels)))
            i_raw = qam.to_raw(i_levels, constellation, noise[0])
            q_raw = qam.to_raw(q_levels, constellation, noise[1])
            llrs = qam.demap(i_raw, q_raw, np.full(len(i_raw), csi), constellation)
            decoded, iterations, ok = code.decode(interleave.deinterleave_llrs(llrs, constellation), budget)
            failed += not ok or not np.array_equal(decoded, info)
            used.append(iterations)
        rows.append((es_n0, csi, failed, frames, float(np.mean(used)), max(used), budget))
    return rows


def run_margins(out=print):
    out("decoding margin of the top-level modes, 150 frames per point")
    out("mode            Es/N0  CSI  failed  mean it.  most it.  budget")
    for constellation, rate, points in ((modes.QAM4096, modes.RATE_9_10, (35, 36, 37, 38)),
                                        (modes.QAM1024, modes.RATE_3_4, (26, 27, 28, 29)),
                                        (modes.QAM16, modes.RATE_9_10, (12, 14, 16))):
        name = f"{modes.CONSTELLATION_NAMES[constellation]} {modes.RATE_NAMES[rate]}"
        for es_n0, csi, failed, frames, mean, most, budget in margin_sweep(constellation, rate, points):
            out(f"{name:<14} {es_n0:>4} dB {csi:>4} {failed:>4}/{frames} {mean:>8.2f} {most:>9} {budget:>7}")


def run(out=print, bad=True):
    rng = np.random.default_rng(7)
    failures = []

    def report(name, passed, detail=""):
        out(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if not passed:
            failures.append(name)

    def report_bad(name, passed, detail=""):
        out(f"{'caught' if not passed else 'MISSED'}  {name}{'  ' + detail if detail else ''}")
        if passed:
            failures.append("bad input " + name)

    out("bit spreading (R4), every allowed mode of variant A, which includes those of B")
    for constellation, rate in modes.allowed_modes(0):
        passed, worst, permutation = bit_spreading(constellation)
        c = modes.cells_per_bit_block(constellation)
        report(f"{modes.CONSTELLATION_NAMES[constellation]:>8} {modes.RATE_NAMES[rate]:>4}",
               passed, f"C = {c}, W = {modes.words_per_bit_block(constellation)}, "
                       f"most bits of one cell in one group {worst}, permutation {permutation}")

    out("deinterleaver address sequence, one period of S(k) per block length")
    for length in sorted({modes.block_length(constellation) for constellation in range(5)}):
        passed, blocks, failed, period = address_permutations(length)
        report(f"L = {length}", passed, f"{blocks} blocks, period of S {period}, {failed} not a permutation")
    for constellation in range(5):
        report(f"in-place round trip {modes.CONSTELLATION_NAMES[constellation]}",
               deinterleaver_round_trip(constellation))

    out("round trips")
    for rate in range(5):
        passed, iterations = ldpc_round_trip(rate, rng)
        report(f"LDPC encode and decode rate {modes.RATE_NAMES[rate]}", passed, f"{iterations} iteration(s)")
    for constellation in range(5):
        report(f"QAM map and hard demap {modes.CONSTELLATION_NAMES[constellation]}",
               qam_round_trip(constellation, rng))
        report(f"demapper equals model/channel.py {modes.CONSTELLATION_NAMES[constellation]}",
               demapper_agrees(constellation, rng))
        report(f"Gray axis map {modes.CONSTELLATION_NAMES[constellation]}",
               qam.check_gray(modes.bits_per_cell(constellation) // 2))
    passed, worst = split_follows_capacity("capacity")
    report("capacity split of two 16-QAM and four 4096-QAM members", passed,
           f"largest backlog {worst:.2f} blocks of its member")
    report("4096-QAM member refused in variant B", refuses_mode("B", [None, [modes.QAM4096, modes.RATE_9_10]]))
    report("link message framing", link_round_trip(rng))
    for rate in range(5):
        report(f"baseband frame and parser rate {modes.RATE_NAMES[rate]}", bbframe_round_trip(rate, rng))

    if bad:
        out("bad inputs, each must be caught")
        passed, worst, _ = bit_spreading(modes.QAM256, bit_index_32)
        report_bad("256-QAM with 32-cell blocks", passed, f"most bits of one cell in one group {worst}")
        passed, blocks, failed, _ = address_permutations(6400, g=1030, blocks=8)
        report_bad("G = 1030 at L = 6400", passed, f"{failed} of {blocks} blocks not a permutation")
        report_bad("deinterleaver fed with G = 1033", deinterleaver_round_trip(modes.QAM4096, g=1033))
        report_bad("LDPC decoded bit flipped", ldpc_round_trip(4, rng, flip=True)[0])
        report_bad("QAM map with I mirrored", qam_round_trip(modes.QAM64, rng, bad_table=True))
        report_bad("link bit flipped in the idle bit", link_round_trip(rng, corrupt=True))
        report_bad("baseband frame byte flipped", bbframe_round_trip(4, rng, corrupt=True))
        passed, worst = split_follows_capacity("round_robin")
        report_bad("even split of two 16-QAM and four 4096-QAM members", passed,
                   f"largest backlog {worst:.2f} blocks of its member")
        report_bad("allowed 4096-QAM member of variant A", refuses_mode("A", [None, [modes.QAM4096, modes.RATE_9_10]]))

    out(f"{len(failures)} failure(s)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the model's own checks.")
    parser.add_argument("--no-bad", action="store_true", help="skip the bad-input runs")
    parser.add_argument("--margins", action="store_true", help="also sweep Es/N0 for the top-level modes")
    args = parser.parse_args()
    failures = run(bad=not args.no_bad)
    if args.margins:
        run_margins()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
