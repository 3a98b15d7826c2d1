import json
import math
import os

import numpy as np

from . import bbframe, disturb, interleave, modes, qam
from .. import channel, ldpc
from .link import LOCK_MESSAGES, LinkStream, Message, block_start_data, cell_data, split_cell
from .merger import Merger
from . import stats
from .udp import UdpFramer, default_stream, format_bytes

CELL_RATE = 4e6
LINK_BIT_RATE = 200e6
CORE_CLOCK = 100e6
REFERENCE = 27e6
LEAD_IDLE_S = 100e-6
DECODE_LATENCY_S = 50e-6
LINK_RESET_LOSS_S = 5e-3
RELEASE_MARGIN_S = 2e-3

DEFAULTS = {
    "variant": "A",
    "seed": 1,
    "ts_scale": 10,
    "delay_ms": 105.0,
    "headend_ppm": 0.0,
    "load": 0.9,
    "split": "round_robin",
    "rtp": True,
    "iscr_start": 0,
    "ts_start_ms": 0.2,
    "min_datagrams": 1,
    "events": [],
    "resets": [],
    "stalls": [],
    "broadcasts": [],
    "silent": [],
    "arp_ms": [],
    "delay_band_us": None,
    "late_limit_us": None,
    "flag_losses": False,
    "disabled_groups": [],
    "stats": None,
    "slice_modes": None,
}
REQUIRED = ("groups", "constellation", "rate", "es_n0_db", "skew_ms", "link_ppm", "traffic_ms")
EVENTS = ("bad_mode", "outage", "lock", "stop", "noise", "packet_crc", "bad_frames", "hard_frames", "shift")
OUTAGE_STARTS = ("lock", "silence")
OUTAGE_ENDS = ("lock", "block_start")
HARD_FRAME_DRAWS = 2000
SILENCE_MARGIN = 1.1
SPLITS = ("round_robin", "load", "capacity")


def load_case(path):
    with open(path) as handle:
        return prepare_case(json.load(handle), path)


def prepare_case(description, path="case"):
    case = dict(DEFAULTS)
    case.update(description)
    case["name"] = case.get("name") or os.path.splitext(os.path.basename(path))[0]
    missing = [field for field in REQUIRED if field not in case]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    if case["variant"] not in ("A", "B"):
        raise ValueError(f"variant {case['variant']} is neither A nor B")
    case["variant_index"] = 0 if case["variant"] == "A" else 1
    slices = sorted(s for group in case["groups"] for s in group)
    if not slices or len(set(slices)) != len(slices) or not set(slices) <= set(range(6)):
        raise ValueError("groups must hold slices 0 to 5, each in one group at most")
    if len(case["groups"]) > 3:
        raise ValueError("at most three groups")
    for field in ("skew_ms", "link_ppm"):
        if len(case[field]) <= slices[-1]:
            raise ValueError(f"{field} has no entry for slice {slices[-1]}")
    for event in case["events"]:
        if event.get("type") not in EVENTS or event.get("slice") not in slices:
            raise ValueError(f"event {event} has an unknown type or slice")
    disturb.check_case(case, slices)
    check_link_events(case)
    check_stats_case(case)
    if case["variant"] == "A" and len(case["groups"]) != 1:
        raise ValueError("variant A has one group")
    if not modes.mode_allowed(case["variant_index"], case["constellation"], case["rate"]):
        raise ValueError("mode not allowed in this variant")
    case["modes"] = slice_modes(case, slices)
    disturb.check_slots(case, frame_period)
    check_split(case)
    delay = delay_units(case["delay_ms"])
    if not modes.DELAY_MIN <= delay <= modes.DELAY_MAX:
        raise ValueError(f"delay {delay} outside {modes.DELAY_MIN}..{modes.DELAY_MAX}")
    return case


def slice_modes(case, slices):
    """(constellation, rate) of every slice, the case's own where slice_modes gives none."""
    listed = case["slice_modes"]
    if listed is None:
        listed = []
    if not isinstance(listed, list) or len(listed) > 6:
        raise ValueError("slice_modes must be a list of at most six entries")
    out = {}
    for s in slices:
        entry = listed[s] if s < len(listed) else None
        if entry is None:
            out[s] = (case["constellation"], case["rate"])
            continue
        if not isinstance(entry, list) or len(entry) != 2:
            raise ValueError(f"slice_modes entry {entry} of slice {s} is not [constellation, rate]")
        if not modes.mode_allowed(case["variant_index"], *entry):
            raise ValueError(f"mode {entry} of slice {s} not allowed in this variant")
        out[s] = tuple(entry)
    return out


def frame_period(case, slice_number):
    return modes.cells_per_frame(case["modes"][slice_number][0]) / CELL_RATE


def block_period(case, slice_number):
    return modes.block_length(case["modes"][slice_number][0]) / CELL_RATE


def slice_capacity(case, slice_number):
    """Payload bits per second that the frames of a slice carry after their headers."""
    constellation, rate = case["modes"][slice_number]
    return (modes.info_bits(rate) - 80) * modes.FRAMES_PER_BLOCK[constellation] / block_period(case, slice_number)


def check_split(case):
    if case["split"] not in SPLITS:
        raise ValueError(f"split {case['split']} is none of {', '.join(SPLITS)}")
    if case["split"] == "capacity":
        return
    # an even split overloads the slower members of a group, and one by queue level lets them lag by
    # a few of their blocks
    for group in case["groups"]:
        if len({slice_capacity(case, s) for s in group if s not in case["silent"]}) > 1:
            raise ValueError(f"group {group} mixes capacities, so its split must be capacity")


def delay_units(delay_ms):
    return math.ceil(delay_ms * 1e-3 * REFERENCE / 16 - 1e-6)


def slice_delay(case, slice_number):
    return LEAD_IDLE_S + case["skew_ms"][slice_number] * 1e-3 / case["ts_scale"]


# headend

def headend(case):
    headend_rate = 1 + case["headend_ppm"] * 1e-6
    traffic = case["traffic_ms"] * 1e-3
    scale = case["ts_scale"]

    blocks = {}
    packets = {}
    for group_number, group in enumerate(case["groups"]):
        adapters = {s: bbframe.ModeAdapter(matype2=group_number) for s in group}
        # a silent member never locks, so the headend's packets go to the others
        senders = [s for s in group if s not in case["silent"]]
        period = {s: block_period(case, s) for s in group}
        capacity = {s: slice_capacity(case, s) for s in group}
        count = {s: 1 + math.ceil((traffic - slice_delay(case, s)) / period[s]) for s in group}
        for s in group:
            blocks[s] = []

        # fsum, so that members of one mode give load × capacity × members to the last bit
        packet_rate = math.fsum(case["load"] * capacity[s] for s in senders) / bbframe.UPL
        sent = []
        number = 0
        start = case["ts_start_ms"] * 1e-3
        shifts = {event["slice"]: event for event in case["events"] if event["type"] == "shift"}
        corrupt = {(event["slice"], event["block"]) for event in case["events"] if event["type"] == "packet_crc"}
        assigned = {s: 0 for s in senders}
        order = sorted((block * period[s], block, group.index(s), s) for s in group for block in range(count[s]))
        for formed, block, _, s in order:
            while start + number / packet_rate <= formed:
                arrival = start + number / packet_rate
                ticks = math.floor(arrival * REFERENCE * scale / 16)
                iscr = (case["iscr_start"] + ticks) % modes.ISCR_MODULUS
                if case["split"] == "load":
                    target = min(senders, key=lambda s: (adapters[s].queued_bits(), s))
                elif case["split"] == "capacity":
                    target = min(senders, key=lambda s: ((assigned[s] + 1) / capacity[s], s))
                else:
                    target = senders[number % len(senders)]
                assigned[target] += 1
                packet = bbframe.ts_packet(group_number, number, 0x100 + group_number, case["seed"])
                # the packet goes into the next block that its slice forms, or a later one
                due = len(blocks[target])
                if target in shifts and 0 <= due - shifts[target]["block"] < shifts[target].get("blocks", 1 << 30):
                    iscr = (iscr - shifts[target]["units"]) % modes.ISCR_MODULUS
                adapters[target].add(packet, iscr)
                sent.append((number, iscr, target, packet))
                number += 1

            # a payload byte of the newest queued packet is flipped after its CRC-8 was taken
            if (s, block) in corrupt and len(adapters[s].queue) >= bbframe.UP_BYTES:
                adapters[s].queue[-100] ^= 0x01
            constellation, rate = case["modes"][s]
            blocks[s].append([adapters[s].frame(rate) for _ in range(modes.FRAMES_PER_BLOCK[constellation])])
        packets[group_number] = sent
    return blocks, packets, headend_rate


def channel_csi(case, constellation):
    # without an Es/N0 every cell lies on its point
    if case["es_n0_db"] is None:
        return 255
    return channel.csi_for(channel.sigma2_for(constellation, case["es_n0_db"]))


def modulate_block(case, slice_number, frames, rng, spoiled=(), hard=None, block=0):
    constellation, rate = case["modes"][slice_number]
    code = ldpc.code(rate)
    csi = channel_csi(case, constellation)
    hard = hard or {}
    cells = []
    for index, frame in enumerate(frames):
        if index in spoiled:
            # random cells, which no decoding turns into a codeword
            cells.extend(noise_cells(case, slice_number, modes.cells_per_frame(constellation), rng))
            continue
        codeword = code.encode(bbframe.frame_to_bits(frame))
        bits = interleave.interleave_bits(codeword, constellation)
        i_levels, q_levels = qam.map_bits(bits, constellation)
        if index in hard:
            cells.extend(hard_frame_cells(case, slice_number, block, index, i_levels, q_levels, hard[index]))
            continue
        if case["es_n0_db"] is None:
            noise = np.zeros((2, len(i_levels)))
        else:
            noise = rng.normal(0, math.sqrt(channel.sigma2_for(constellation, case["es_n0_db"])), (2, len(i_levels)))
        i_raw = qam.to_raw(i_levels, constellation, noise[0])
        q_raw = qam.to_raw(q_levels, constellation, noise[1])
        cells.extend(cell_data(int(i), int(q), csi) for i, q in zip(i_raw, q_raw))
    return interleave.interleave_block(cells)


def hard_frame_cells(case, slice_number, block, index, i_levels, q_levels, event):
    """Cells of a frame whose first clean iteration is exactly the event's iteration count.

    Noise is drawn at the event's Es/N0 from a generator of its own, one draw after another,
    and the frame is decoded by the receiver model's own path until a draw fits."""
    constellation, rate = case["modes"][slice_number]
    wanted = event["iterations"]
    sigma2 = channel.sigma2_for(constellation, event["es_n0_db"])
    csi = channel.csi_for(sigma2)
    for draw in range(HARD_FRAME_DRAWS):
        rng = np.random.default_rng([case["seed"], slice_number, block, index, draw])
        noise = rng.normal(0, math.sqrt(sigma2), (2, len(i_levels)))
        i_raw = qam.to_raw(i_levels, constellation, noise[0])
        q_raw = qam.to_raw(q_levels, constellation, noise[1])
        cells = [cell_data(int(i), int(q), csi) for i, q in zip(i_raw, q_raw)]
        fields = np.array([split_cell(data) for data in cells])
        llrs = interleave.deinterleave_llrs(qam.demap(fields[:, 0], fields[:, 1], fields[:, 2], constellation),
                                            constellation)
        _, used, ok = ldpc.code(rate).decode(llrs, wanted)
        if ok and used == wanted:
            return cells
    raise RuntimeError(f"slice {slice_number}: no noise draw in {HARD_FRAME_DRAWS} at {event['es_n0_db']} dB makes "
                       f"frame {index} of block {block} clean first at iteration {wanted}")


def noise_cells(case, slice_number, count, rng):
    csi = channel_csi(case, case["modes"][slice_number][0])
    values = rng.integers(-2048, 2048, (2, count))
    return [cell_data(int(i), int(q), csi) for i, q in zip(values[0], values[1])]


def link_messages(case, slice_number, blocks, headend_rate, rng):
    constellation, rate = case["modes"][slice_number]
    length = modes.block_length(constellation)
    cell_period = 1 / (CELL_RATE * headend_rate)
    start = slice_delay(case, slice_number)
    events = [event for event in case["events"] if event["slice"] == slice_number]
    bad_mode = {event["block"]: event for event in events if event["type"] == "bad_mode"}
    outage = {event["block"]: event for event in events if event["type"] == "outage"}
    status = {(event["block"], event["cells"]) for event in events if event["type"] == "lock"}
    stop = {event["block"]: event for event in events if event["type"] == "stop"}
    noise_from = min((event["block"] for event in events if event["type"] == "noise"), default=len(blocks))
    spoiled = {}
    hard = {}
    for event in events:
        if event["type"] == "bad_frames":
            spoiled.setdefault(event["block"], set()).update(event["frames"])
        if event["type"] == "hard_frames":
            hard.setdefault(event["block"], {}).update({frame: event for frame in event["frames"]})

    if slice_number in case["silent"]:
        return []
    out = [(start, Message(slice_number, modes.CMD_LOCK, 1))]
    resume = 0
    ended_by_lock = True
    for number, frames in enumerate(blocks):
        due = start + number * length * cell_period
        if number < resume:
            continue
        if number == resume and number and ended_by_lock:
            out.append((due, Message(slice_number, modes.CMD_LOCK, 1)))

        announced = (constellation, rate)
        if number in bad_mode:
            announced = (bad_mode[number]["constellation"], bad_mode[number]["rate"])
            cells = [int(value) for value in rng.integers(0, 1 << 32, length)]
        elif number >= noise_from:
            cells = noise_cells(case, slice_number, length, rng)
        else:
            cells = modulate_block(case, slice_number, frames, rng, spoiled.get(number, ()), hard.get(number), number)
        out.append((due, Message(slice_number, modes.CMD_BLOCK_START, block_start_data(*announced, number))))

        count = len(cells)
        if number in outage:
            count = outage[number]["cells"]
            resume = number + outage[number]["blocks"]
            ended_by_lock = outage[number].get("end", "lock") == "lock"
        if number in stop:
            count = stop[number]["cells"]
        for index in range(count):
            if (number, index) in status:
                out.append((due + index * cell_period, Message(slice_number, modes.CMD_LOCK, 1)))
            out.append((due + index * cell_period, Message(slice_number, modes.CMD_CELL, cells[index])))
        if number in outage and outage[number].get("start", "lock") == "lock":
            out.append((due + count * cell_period, Message(slice_number, modes.CMD_LOCK, 0)))
        if number in outage and outage[number].get("start") == "silence":
            # the time-out must fire well inside the silence, whatever the clocks
            silence = (outage[number]["blocks"] * length - count) * cell_period
            if silence < SILENCE_MARGIN * interleave.TIMEOUT_CYCLES / CORE_CLOCK:
                raise ValueError(f"slice {slice_number}: the silence after block {number} lasts "
                                 f"{silence * 1e6:.0f} us, too short for the time-out")
        placed = {(b, c) for b, c in status if b == number and c < count}
        status -= placed
        if number in stop:
            break
    if status:
        raise ValueError(f"slice {slice_number}: LOCK events at (block, cell) {sorted(status)} fall on no cell sent")
    return out


def link_stream(case, slice_number, messages):
    bit_rate = LINK_BIT_RATE * (1 + case["link_ppm"][slice_number] * 1e-6)
    stream = LinkStream()
    position = 0
    times = []

    # a receiver locks on its eighth good message, so the front-end sends
    # seven LOCK messages ahead of its first one; a silent one sends nothing
    if messages:
        for _ in range(LOCK_MESSAGES - 1):
            stream.message(Message(slice_number, modes.CMD_LOCK, 1))
            position += 42

    for due, message in messages:
        wanted = max(position, math.ceil(due * bit_rate - 1e-9))
        stream.idle(wanted - position)
        stream.message(message)
        times.append(wanted / bit_rate)
        position = wanted + 42
    stream.idle(64)
    return stream, times


# receiver

def receive(case, messages, times, stopped=False):
    model = interleave.Deinterleaver(case["variant_index"])
    output_times = []
    previous = None
    for time, (_, message) in zip(times, messages):
        if previous is not None:
            model.idle(int((time - previous) * CORE_CLOCK))
        previous = time
        model.message(message)
        output_times.extend([time] * (len(model.outputs) - len(output_times)))
    if stopped:
        # the watchdog of the link receiver ends SYNC well before the time-out
        model.link(False)
    for length, stride, addresses in model.addresses:
        if not interleave.is_permutation(addresses, length):
            raise RuntimeError(f"block with stride {stride} does not write a permutation of 0..{length - 1}")

    parser = bbframe.Parser()
    parser.events = []
    delivered = []
    failed = 0
    iterations = {}
    decoded = []
    flushes = list(model.flushes)
    lock_rises = list(model.lock_rises)
    # iteration credit of the slice, cleared when locked rises and before a
    # frame after a loss. The decoder clears it only for a frame cut short at
    # its input, which makes no difference while frames stop below G.
    pool = ldpc.IterationPool()
    for frame in interleave.frames_from_outputs(model.outputs, output_times):
        # the end of an outage travels with the next frame read out, so its
        # flush reaches the parser ahead of that frame whatever the timing
        time = frame["time"]
        counted = (parser.packet_crc, parser.lost)
        while flushes and flushes[0] <= frame["start"]:
            parser.flush()
            flushes.pop(0)
        while lock_rises and lock_rises[0] <= frame["start"]:
            lock_rises.pop(0)
            pool.clear()
        if frame["mark"]:
            pool.clear()
        constellation, rate = frame["constellation"], frame["rate"]
        cells = [split_cell(data) for data in frame["cells"]]
        i_raw = np.array([cell[0] for cell in cells])
        q_raw = np.array([cell[1] for cell in cells])
        csi = np.array([cell[2] for cell in cells])
        llrs = interleave.deinterleave_llrs(qam.demap(i_raw, q_raw, csi, constellation), constellation)
        info, used, ok, limit = pool.decode(llrs, constellation, rate)
        iterations[used] = iterations.get(used, 0) + 1
        decoded.append((used, ok, limit))
        failed += not ok
        before = len(parser.records)
        parser.frame(rate, ok, bbframe.bits_to_words(info), frame["mark"])
        for record in parser.records[before:]:
            delivered.append((time + DECODE_LATENCY_S, record))
        if (parser.packet_crc, parser.lost) != counted:
            parser.events.append((time + DECODE_LATENCY_S, parser.packet_crc - counted[0], parser.lost - counted[1]))
    return delivered, model, parser, failed, iterations, decoded


def slice_counter(slice_number, event):
    return 0x400 + 4 * (16 * slice_number + event)


def group_counter(group_number, event):
    return 0x400 + 4 * (96 + 8 * group_number + event)


def global_counter(event):
    return 0x400 + 4 * (120 + event)


def write_top_case(path, out):
    case = load_case(path)
    os.makedirs(out, exist_ok=True)
    header = f"# generated by python3 -m model.gen_vectors --top {path}, do not edit"
    summary = [f"case {case['name']}, variant {case['variant']}"]
    blocks, packets, headend_rate = headend(case)
    scale = case["ts_scale"]
    to_units = REFERENCE * scale / 16
    kinds = {s: {event["type"] for event in case["events"] if event["slice"] == s} for s in blocks}

    deliveries = {}
    statistics = {}
    for slice_number in sorted(blocks):
        rng = np.random.default_rng([case["seed"], slice_number])
        messages = link_messages(case, slice_number, blocks[slice_number], headend_rate, rng)
        stream, times = link_stream(case, slice_number, messages)
        disturb.check_block_start_resets(case, slice_number, messages, times)
        with open(os.path.join(out, f"link{slice_number}.msg"), "w") as handle:
            handle.write(header + "\n")
            for line in stream.lines():
                handle.write(line + "\n")
        stopped = "stop" in kinds[slice_number]
        delivered, model, parser, failed, iterations, decoded = receive(case, messages, times, stopped)
        frames = sum(iterations.values())
        check_hard_frames(case, slice_number, decoded, summary)
        spoiled = spoiled_frames(case, slice_number)
        if failed and "noise" not in kinds[slice_number] and failed != spoiled:
            raise RuntimeError(f"slice {slice_number}: {failed} of {frames} frames did not decode, "
                               f"{spoiled} spoiled")
        deliveries[slice_number] = delivered
        flagged = disturb.reset_gaps(case, [time for time, _ in delivered])
        with open(os.path.join(out, f"records{slice_number}.txt"), "w") as handle:
            handle.write(header + "\n")
            for position, (time, record) in enumerate(delivered):
                number = int.from_bytes(bbframe.record_packet(record)[4:8], "big")
                flags = (record[47] >> 24) | (modes.FLAG_GAP if position in flagged else 0)
                handle.write(f"{number} {flags:02X} {time * 1e6:.3f}\n")
        statistics[slice_number] = {"deinterleaver": model.counts(), "parser": parser.counts(), "failed": failed,
                                    "lost": parser.lost, "events": parser.events}
        summary.append(f"slice {slice_number}: {len(messages)} messages, {frames} frames, {failed} failed, "
                       f"{parser.packets} packets, {parser.packet_crc} packet CRC errors, iterations {dict(sorted(iterations.items()))}, "
                       f"deinterleaver {model.counts()}")

    # a link that carries no slice idles on its nominal clock
    for slice_number in sorted(set(range(6)) - set(blocks)):
        stream = LinkStream()
        stream.idle(64)
        with open(os.path.join(out, f"link{slice_number}.msg"), "w") as handle:
            handle.write(header + "\n")
            for line in stream.lines():
                handle.write(line + "\n")

    traffic_end = case["traffic_ms"] * 1e-3
    holds_allowed = any(kinds[s] & {"stop", "noise"} for s in kinds)
    counters = []
    ports = []
    delay = delay_units(case["delay_ms"])
    last_release = 0.0
    total_holds = 0
    hold_s = modes.HOLD_LIMIT * 16 / (REFERENCE * scale)
    table = bool(case["resets"] or case["stalls"] or case["broadcasts"] or case["silent"] or case["arp_ms"]
                 or case["delay_band_us"] or case["late_limit_us"] or case["flag_losses"])
    mergers = {}
    shifted = {event["slice"] for event in case["events"] if event["type"] == "shift"}
    for group_number, group in enumerate(case["groups"]):
        merger = Merger(group, delay)
        released, late = merger.run([(time * to_units, s, record)
                                     for s in group for time, record in deliveries[s]])
        mergers[group_number] = (merger, list(released))
        if late and not shifted & set(group):
            raise RuntimeError(f"group {group_number}: {late} packets late in the model")
        limit = (traffic_end - RELEASE_MARGIN_S) * to_units
        holds = sum(1 for time in merger.hold_times if time <= limit)
        if holds and not holds_allowed:
            raise RuntimeError(f"group {group_number}: the model holds the group")

        # each hold leaves a backlog that the design releases at twice the group rate, not at once
        limit -= holds * modes.HOLD_LIMIT
        released = [item for item in released if item[0] <= limit]
        released = released[:len(released) - len(released) % modes.PACKETS_PER_DATAGRAM]
        gaps = sum(1 for _, _, gap in released if gap)
        total_holds += holds
        if not case["events"] and gaps != 1:
            raise RuntimeError(f"group {group_number}: {gaps} gaps, only the group start expected")

        sent = {packet: number for number, _, _, packet in packets[group_number]}
        order = [sent.get(bbframe.record_packet(record)) for _, record, _ in released]
        if None in order or len(set(order)) != len(order):
            raise RuntimeError(f"group {group_number}: released packets that were not sent or twice")
        # shifted timestamps move a slice's packets against the others, so only ISCR order holds there
        if order != sorted(order) and not shifted & set(group):
            raise RuntimeError(f"group {group_number}: released packets out of the headend's order")
        order = sorted(order)
        missing = order[-1] + 1 - len(order) if order else 0
        if missing and not case["events"]:
            raise RuntimeError(f"group {group_number}: {missing} packets missing")

        framer = UdpFramer(streams=[default_stream(g) for g in range(3)])
        framer.streams[group_number].rtp = case["rtp"]
        for _, record, gap in released:
            framer.packet(group_number, bbframe.record_packet(record), gap)
        with open(os.path.join(out, f"expected_group{group_number}.txt"), "w") as handle:
            handle.write(header + "\n")
            for datagram in framer.datagrams:
                if datagram.marker:
                    handle.write("GAP\n")
                handle.write(format_bytes(datagram.payload) + "\n")
        datagrams = len(framer.datagrams)
        enabled = group_number not in case["disabled_groups"]
        if datagrams < case["min_datagrams"] and enabled:
            raise RuntimeError(f"group {group_number}: {datagrams} datagrams, {case['min_datagrams']} wanted")
        if table:
            origin = {id(record): (s, time) for s in group for time, record in deliveries[s]}
            with open(os.path.join(out, f"packets_group{group_number}.txt"), "w") as handle:
                handle.write(header + "\n")
                for now, record, gap in released:
                    slice_number, delivered = origin[id(record)]
                    number = int.from_bytes(bbframe.record_packet(record)[4:8], "big")
                    handle.write(f"{number} {slice_number} {delivered * 1e6:.3f} {now / to_units * 1e6:.3f} "
                                 f"{int(gap)}\n")
            if case["flag_losses"]:
                kept = set(order)
                with open(os.path.join(out, f"lost_group{group_number}.txt"), "w") as handle:
                    handle.write(header + "\n")
                    for number, _, target, _ in packets[group_number]:
                        if order[0] < number < order[-1] and number not in kept:
                            handle.write(f"{number} {target}\n")
        first = released[0][0] / to_units
        last_release = max(last_release, released[-1][0] / to_units)
        summary.append(f"group {group_number}: {len(released)} packets in {datagrams} datagrams, "
                       f"{gaps} gap(s), {holds} hold(s), first release {first * 1e3:.2f} ms, last {released[-1][0] / to_units * 1e3:.2f} ms, "
                       f"packets {order[0]}..{order[-1]} of {len(packets[group_number])} sent, {missing} missing")
        if enabled:
            ports.append((group_number, 5000 + group_number))

        counters.append((group_counter(group_number, 0), len(released), None))
        counters.append((group_counter(group_number, 1), gaps, gaps))
        counters.append((group_counter(group_number, 2), datagrams, None) if enabled else
                        (group_counter(group_number, 2), 0, 0))
        counters.append((group_counter(group_number, 3), 1, 1))
        for s in group:
            counts = statistics[s]["deinterleaver"]
            from_slice = {id(record) for _, record in deliveries[s]}
            packets_in = sum(1 for _, record, _ in released if id(record) in from_slice)
            for event in (0, 1, 2, 14, 15):
                counters.append((slice_counter(s, event), 0, 0))
            late_drops = sum(1 for _, dropped in merger.drops if dropped == s)
            counters.append((slice_counter(s, 12), late_drops, late_drops))

            # taken from the model's parser, which follows the frames after lost blocks
            parsed = statistics[s]["parser"]
            counters.append((slice_counter(s, 9), parsed["header_crc"], parsed["header_crc"]))
            counters.append((slice_counter(s, 10), parsed["packet_crc"], parsed["packet_crc"]))
            counters.append((slice_counter(s, 4), counts["block_bad_mode"], counts["block_bad_mode"]))
            counters.append((slice_counter(s, 5), counts["block_dropped"], counts["block_dropped"]))
            if "noise" in kinds[s]:
                counters.append((slice_counter(s, 7), 1, None))
                counters.append((slice_counter(s, 8), 1, None))
            elif "bad_frames" in kinds[s]:
                spoiled = spoiled_frames(case, s)
                counters.append((slice_counter(s, 7), spoiled, spoiled))
                counters.append((slice_counter(s, 8), spoiled, None))
            else:
                counters.append((slice_counter(s, 7), 0, 0))
                counters.append((slice_counter(s, 8), 0, 0))
            absent = 1 if kinds[s] & {"stop", "noise"} else 0
            counters.append((slice_counter(s, 13), absent, absent))
            counters.append((slice_counter(s, 11), packets_in, None))

    run_ms = (last_release + 1e-3 + total_holds * hold_s) * 1e3

    for event in (2, 3, 6, 7, 10):
        counters.append((global_counter(event), 0, 0))
    extra = [f"records {s}" for s in sorted(blocks)]
    block_s = max(block_period(case, s) for s in blocks)
    for window in disturb.record_windows(case, block_s):
        extra.append(f"record_window {window[0]} {window[1] * 1e6:.3f} {window[2] * 1e6:.3f}")
    if table:
        # new kinds of case only, so that the earlier cases keep their files
        slices = sorted(s for group in case["groups"] for s in group)
        counters = disturb.adjust_counters(case, counters, case["groups"], slices,
                                           (slice_counter, group_counter, global_counter))
        # the testbench gives a TS_RESET in the first cycle after every ts_clk reset, and sends
        # an ARP request in the first cycle after every reset of the RGMII receive domain
        domains = [reset["domain"] for reset in case["resets"]]
        commands = len(case["broadcasts"]) + domains.count("ts")
        replies = len(case["arp_ms"]) + domains.count("eth_rx")
        if not any(domain in disturb.RESTARTS for domain in domains):
            counters.append((global_counter(8), commands, commands))
            counters.append((global_counter(9), commands, commands))
            counters.append((global_counter(5), replies, replies))
        extra.append("packet_table 1")
        if disturb.packet_checks(case):
            extra.append("check packets")
        if case["flag_losses"]:
            extra.append("flag_model_losses 1")
        for window in disturb.loss_windows(case, block_s):
            extra.append(f"loss {window[0]} " + " ".join(f"{value * 1e6:.3f}" for value in window[1:5])
                         + f" {window[5]} {window[6] * 1e6 if window[6] >= 0 else -1:.3f}")
        for start, end in disturb.marker_windows(case, hold_s):
            extra.append(f"marker {start * 1e6:.3f} {end * 1e6:.3f}")
        if case["delay_band_us"]:
            extra.append(f"delay_band {case['delay_band_us']:.3f}")
        if case["late_limit_us"]:
            extra.append(f"late_limit {case['late_limit_us']:.3f}")
        extra.extend(disturb.case_lines(case, scale))
        if any(reset["domain"] in disturb.RESTARTS for reset in case["resets"]):
            # a new group start can take its offset from a later member
            run_ms += (max(case["skew_ms"]) / scale) + 2 * hold_s * 1e3
        elif case["resets"] or case["stalls"]:
            run_ms += hold_s * 1e3

    if case["stats"] is not None:
        rows, lines, final_s, totals = stats_expectations(case, statistics, mergers, to_units, summary)
        if final_s:
            run_ms = max(run_ms, final_s * 1e3 + 1.0)
            for group_number, (errors, (over, _)) in totals.items():
                counters.append((group_counter(group_number, 4), errors, errors))
                counters.append((group_counter(group_number, 5), over, over))
            counters = after_traffic_counters(case, counters, kinds)
        with open(os.path.join(out, "stats.txt"), "w") as handle:
            handle.write(header + "\n")
            for line in lines + rows:
                handle.write(line + "\n")

    config = write_config(case, delay)
    with open(os.path.join(out, "config.txt"), "w") as handle:
        handle.write(header + "\n")
        for address, value in config:
            handle.write(f"{address:03X} {value:08X}\n")
    with open(os.path.join(out, "counters.txt"), "w") as handle:
        handle.write(header + "\n")
        for address, low, high in counters:
            handle.write(f"{address:03X} {low} {'-' if high is None else high}\n")
    with open(os.path.join(out, "case.txt"), "w") as handle:
        handle.write(header + "\n")
        handle.write(f"variant {case['variant']}\n")
        handle.write(f"ts_scale {scale}\n")
        handle.write(f"ref_period_ps {1e12 / (REFERENCE * scale):.3f}\n")
        for s in range(6):
            period = 2e12 / (LINK_BIT_RATE * (1 + (case["link_ppm"][s] if s in blocks else 0) * 1e-6))
            handle.write(f"link{s}_period_ps {period:.4f}\n")
        for s in sorted(blocks):
            if "stop" in kinds[s]:
                handle.write(f"stop_link {s}\n")
        for group_number, port in ports:
            handle.write(f"group{group_number}_port {port}\n")
        for line in extra:
            handle.write(line + "\n")
        if case["stats"] is not None:
            handle.write("stats 1\n")
        handle.write(f"run_ms {run_ms:.3f}\n")
    summary.append(f"run until {run_ms:.2f} ms of simulated time")
    return summary


def write_config(case, delay):
    enable = 0
    groups = 0
    for group_number, group in enumerate(case["groups"]):
        for s in group:
            enable |= 1 << s
            groups |= group_number << (6 + 2 * s)
    config = [(0x018, enable | (groups if case["variant"] == "B" else 0))]
    for group_number in range(len(case["groups"])):
        base = 0x040 + 0x20 * group_number
        config.append((base + 0x0, delay))
        config.append((base + 0x4, 0xEF000001 + group_number))
        config.append((base + 0x8, ((5000 + group_number) << 16) | (5000 + group_number)))
        config.append((base + 0x10, 0x0100))
        config.append((base + 0x14, 0x5E000001 + group_number))
        enable = 0 if group_number in case["disabled_groups"] else 1
        config.append((base + 0xC, enable | (2 if case["rtp"] else 0)))
    if case["stats"] is not None:
        # the limit of every group block, those that variant A lacks included
        for group_number in range(3):
            units = stats_limit(case, group_number)
            config.append((stats.block_address(group_number, stats.JITTER_LIMIT), stats.limit_register(units)))
    return config


# group statistics

def spoiled_frames(case, slice_number):
    return sum(len(event["frames"]) for event in case["events"]
               if event["type"] == "bad_frames" and event["slice"] == slice_number)


def check_hard_frames(case, slice_number, decoded, summary):
    """A hard frame must take exactly its iterations as its limit E, on the credit that its slice holds."""
    constellation = case["modes"][slice_number][0]
    for event in case["events"]:
        if event["type"] != "hard_frames" or event["slice"] != slice_number:
            continue
        for frame in event["frames"]:
            number = event["block"] * modes.FRAMES_PER_BLOCK[constellation] + frame
            if number >= len(decoded):
                raise RuntimeError(f"slice {slice_number}: hard frame {frame} of block {event['block']} never decoded")
            used, ok, limit = decoded[number]
            if not ok or used != event["iterations"] or limit != event["iterations"]:
                raise RuntimeError(f"slice {slice_number}: hard frame {frame} of block {event['block']} took {used} "
                                   f"iterations ({'clean' if ok else 'failed'}) under a limit of {limit}, "
                                   f"not {event['iterations']} at its limit")
            summary.append(f"slice {slice_number}: hard frame {frame} of block {event['block']} clean at its limit "
                           f"of {limit} iterations")


def check_link_events(case):
    for event in case["events"]:
        if event["type"] == "outage":
            if event.get("start", "lock") not in OUTAGE_STARTS or event.get("end", "lock") not in OUTAGE_ENDS:
                raise ValueError(f"event {event} needs a start of {' or '.join(OUTAGE_STARTS)} and an end of "
                                 f"{' or '.join(OUTAGE_ENDS)}")
            if event.get("blocks", 0) < 1:
                raise ValueError(f"event {event} needs blocks of 1 or more")
        if event["type"] == "lock" and (event.get("block", -1) < 0 or event.get("cells", 0) < 1):
            raise ValueError(f"event {event} needs a block and cells above 0")


def check_stats_case(case):
    for event in case["events"]:
        if event["type"] in ("packet_crc", "bad_frames", "hard_frames", "shift") and event.get("block", -1) < 0:
            raise ValueError(f"event {event} needs a block")
        if event["type"] in ("bad_frames", "hard_frames") and not event.get("frames"):
            raise ValueError(f"event {event} names no frame")
        if event["type"] == "hard_frames":
            if not 1 <= event.get("iterations", 0) <= 20 or "es_n0_db" not in event:
                raise ValueError(f"event {event} needs iterations from 1 to 20 and es_n0_db")
            # frames are counted from the start of the link, so nothing on it may be lost
            if any(other["slice"] == event["slice"] and other["type"] in ("bad_mode", "outage", "stop", "noise")
                   for other in case["events"]):
                raise ValueError(f"event {event} on a slice that loses blocks")
        if event["type"] == "shift" and not 0 < abs(event.get("units", 0)) < modes.ISCR_MODULUS // 2:
            raise ValueError(f"event {event} needs units of a shift")
    for group in case["disabled_groups"]:
        if not 0 <= group < len(case["groups"]):
            raise ValueError(f"disabled group {group} is not a group of the case")
    described = case["stats"]
    if described is None:
        return
    if any(reset["domain"] in disturb.RESTARTS for reset in case["resets"]):
        raise ValueError("statistics are not modelled across a core or pin reset")
    for op in described.get("ops", []):
        if op.get("at_ms", -1) <= 0 or op.get("control") not in (1, 2, 3):
            raise ValueError(f"statistics write {op} needs at_ms above 0 and a control of 1, 2 or 3")
        if any(group >= len(case["groups"]) for group in op.get("groups", [])):
            raise ValueError(f"statistics write {op} names a group that the case lacks")


def stats_limit(case, group_number):
    limit = case["stats"].get("limit_ms")
    if limit is None:
        return stats.LIMIT_RESET // 16
    if isinstance(limit, list):
        limit = limit[group_number] if group_number < len(limit) else limit[-1]
    return min(0x3FFFFF, math.floor(limit * 1e-3 * REFERENCE / 16 + 1e-9))


def stats_expectations(case, statistics, mergers, to_units, summary):
    described = case["stats"]
    spread = described.get("spread_us", 300.0) * 1e-6
    jitter_spread = math.ceil(described.get("jitter_spread_us", 40.0) * 1e-6 * to_units)
    intervals = {}
    limits = {}
    last_release = 0.0
    for group_number, group in enumerate(case["groups"]):
        interval = stats.Interval()
        merger, released = mergers[group_number]
        for s in group:
            for time, crc_errors, lost in statistics[s]["events"]:
                if crc_errors:
                    interval.add(time, "crc", crc_errors, spread)
                if lost:
                    interval.add(time, "frame_loss", lost, spread)
        for time, _ in merger.drops:
            interval.add(time / to_units, "merger_drop", 1, spread)
        for reset in case["resets"]:
            # a link reset drops up to two packets in hand at the marked frame, within a few blocks
            if reset["domain"].startswith("cap") and int(reset["domain"][3]) in group:
                start = reset["at_ms"] * 1e-3
                window = LINK_RESET_LOSS_S
                interval.add(start + window / 2, "frame_loss", (0, 2), window / 2)
        for now, _, _ in released:
            interval.add(now / to_units, "packet", 1, spread)
            if group_number in case["disabled_groups"]:
                interval.add(now / to_units, "mac_drop", 1, spread)
        admissions = merger.admissions
        for index, low, high, certain in stats.deviation_ranges(admissions):
            interval.add(admissions[index][0] / to_units, "deviation", (low, high, certain), spread)
        intervals[group_number] = interval
        limits[group_number] = stats_limit(case, group_number)
        if released:
            last_release = max(last_release, released[-1][0] / to_units)

    # the last snapshot comes once every record has been released and every member has been
    # marked absent, so the groups are idle
    hold_s = modes.HOLD_LIMIT / to_units
    final = described.get("final", True)
    final_s = described.get("final_ms", (last_release + hold_s + 1e-3) * 1e3) * 1e-3
    ops = []
    for op in described.get("ops", []):
        for group_number in op.get("groups", range(len(case["groups"]))):
            ops.append((op["at_ms"] * 1e-3, group_number, op["control"], op.get("ranges", [])))
    if final:
        for group_number in range(len(case["groups"])):
            ops.append((final_s, group_number, 1, []))
    ops.sort(key=lambda op: op[0])
    if final and (final_s <= ops[-1][0] - 1e-9 or final_s <= last_release):
        raise ValueError(f"statistics write at {ops[-1][0] * 1e3:.3f} ms after the last release")

    # a write is applied when its last bit is in, a few microseconds after it starts
    applied = [(time + disturb.SPI_WRITE_S, group, control) for time, group, control, _ in ops]
    rows = stats.run_ops(intervals, applied, limits, jitter_spread)

    lines = []
    for index, (time, group, control, _) in enumerate(ops):
        lines.append(f"stats_op {index} {time * 1e6:.3f} {group} {control}")
    if case["variant"] == "A":
        # the blocks of groups 1 and 2 read 0 after a snapshot, a clear and a limit write
        index = len(ops)
        first = ops[0][0]
        for group_number in (1, 2):
            lines.append(f"stats_op {index} {first * 1e6:.3f} {group_number} 3")
            for offset in range(0x04, 0x28, 4):
                rows.append((index, group_number, offset, 0xFFFFFFFF, 0, 0, 0))
            index += 1

    lines.sort(key=lambda line: float(line.split()[2]))
    inexact = []
    for index, group_number, offset, mask, signed, low, high in rows:
        if low == high or offset in (stats.JITTER_LATE, stats.JITTER_EARLY):
            continue
        where = f"write {index} group {group_number} register {offset:02X} mask {mask:X}: {low} to {high}"
        names = {stats.PACKETS: "packets", stats.CRC: "crc", stats.FRAME_LOSS: "frame_loss",
                 stats.MERGER_DROP: "merger_drop", stats.MAC_DROP: "mac_drop", stats.JITTER_COUNT: "jitter_count"}
        if index < len(ops) and mask not in (stats.WRAPPED, stats.MEASURED) and names[offset] in ops[index][3]:
            inexact.append(where)
            continue
        raise RuntimeError(f"statistics expectation not exact, {where}; move the write away from the events")
    if inexact:
        summary.append("statistics ranges in traffic: " + "; ".join(inexact))
    for group_number, interval in intervals.items():
        measured = [value[0] for _, kind, value, _ in interval.events if kind == "deviation"]
        summary.append(f"group {group_number} statistics: {len(interval.split('packet', -1e9, 1e9)[0])} released, "
                       f"{interval.total('crc')} CRC, {interval.total('frame_loss')} frame loss, "
                       f"{interval.total('merger_drop')} merger drops, {interval.total('mac_drop')} MAC drops, "
                       f"{len(measured)} deviations from {min(measured, default=0)} to {max(measured, default=0)} "
                       f"units, limit {limits[group_number]}")
    totals = {group_number: stats.counter_totals(interval, limits[group_number], jitter_spread)
              for group_number, interval in intervals.items()}
    for group_number, (_, (low, high)) in (totals.items() if final else ()):
        if low != high:
            raise RuntimeError(f"group {group_number}: {low} to {high} deviations over the limit in the whole run")
    out_rows = [f"stats_expect {index} {group_number} {stats.block_address(group_number, offset):03X} {mask:08X} "
                f"{signed} {low} {high}" for index, group_number, offset, mask, signed, low, high in rows]
    summary.append(f"statistics: {len(ops)} writes, last at {ops[-1][0] * 1e3:.3f} ms")
    return out_rows, lines, final_s if final else 0.0, totals if final else {}


def after_traffic_counters(case, counters, kinds):
    """Counters read after the links have fallen silent and every member is absent."""
    table = {address: [low, high] for address, low, high in counters}
    order = [address for address, _, _ in counters]
    for group_number, group in enumerate(case["groups"]):
        # the holds at the end of the traffic flag gaps that the compared stream does not hold
        table[group_counter(group_number, 1)][1] = None
        for s in group:
            if s in case["silent"]:
                continue
            if "stop" not in kinds[s]:
                # a link that goes idle drops the block that it stored
                low, high = table[slice_counter(s, 5)]
                table[slice_counter(s, 5)] = [low + 1, None if high is None else high + 1]
            table[slice_counter(s, 13)] = [1, 1]
    return [(address, table[address][0], table[address][1]) for address in order]
