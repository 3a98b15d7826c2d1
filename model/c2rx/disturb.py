from . import modes

# domains that a top-level case can reset alone, with the SOFT_RESET bit of each
SOFT_BITS = {"core": 0, "dec": 1, "hram": 2, "eth": 3, "ts": 4,
             "cap0": 5, "cap1": 6, "cap2": 7, "cap3": 8, "cap4": 9, "cap5": 10}
DOMAINS = tuple(SOFT_BITS) + ("eth_rx", "pin")
COMMANDS = {"reset": 8, "start": 9, "stop": 10}

# points that a top-level case can hold back, as the testbench forces them
STALL_POINTS = ("mac", "parser")

# the register file and every group restart after these
RESTARTS = ("core", "pin")

# margins around a reset in which packets may be lost, in seconds
FRAME_MARGIN_S = 1e-3
MAC_MARGIN_S = 150e-6
DATAGRAM_S = 500e-6
CONFIG_S = 1e-3

# a SOFT_RESET write over SPI asserts its reset within this time of its start
SPI_WRITE_S = 6e-6


def check_case(case, slices):
    for reset in case["resets"]:
        if reset.get("domain") not in DOMAINS:
            raise ValueError(f"reset {reset} names no known domain")
        if reset.get("at_ms", -1) <= 0 or reset.get("length_us", 0) <= 0:
            raise ValueError(f"reset {reset} needs at_ms and length_us above 0")
        if reset["domain"].startswith("cap") and int(reset["domain"][3]) not in slices:
            raise ValueError(f"reset {reset} is on a link that carries no slice")
        if reset.get("block_start") and not reset["domain"].startswith("cap"):
            raise ValueError(f"reset {reset} asks for a lost BLOCK_START on a domain without a link")
    for broadcast in case["broadcasts"]:
        if broadcast.get("command") not in COMMANDS or broadcast.get("at_ms", -1) <= 0:
            raise ValueError(f"broadcast {broadcast} needs a command of {sorted(COMMANDS)} and at_ms")
    for silent in case["silent"]:
        if silent not in slices:
            raise ValueError(f"silent slice {silent} is in no group")
    for group in case["groups"]:
        if all(s in case["silent"] for s in group):
            raise ValueError(f"group {group} has no slice that delivers")
    if any(at <= 0 for at in case["arp_ms"]):
        raise ValueError("arp_ms times must be above 0")
    for stall in case["stalls"]:
        if stall.get("point") not in STALL_POINTS:
            raise ValueError(f"stall {stall} names no known point")
        if stall.get("at_ms", -1) <= 0 or stall.get("length_us", 0) <= 0:
            raise ValueError(f"stall {stall} needs at_ms and length_us above 0")
        if stall["point"] == "parser" and stall.get("slice") not in slices:
            raise ValueError(f"stall {stall} holds a parser of no slice in a group")
        # the figures that the testbench checks the hold against
        wanted = ("store_us", "margin_us", "slots_us") if stall["point"] == "parser" else ("wait_us",)
        if any(stall.get(figure, 0) <= 0 for figure in wanted):
            raise ValueError(f"stall {stall} needs {' and '.join(wanted)} above 0")
        if stall["point"] == "parser" and 0 < stall.get("stop_us", 0) <= stall["store_us"]:
            raise ValueError(f"stall {stall} expects a stop from a hold shorter than its store time")


def check_slots(case, frame_period):
    """A parser hold's slot time must be two frame periods of the fastest slice on its decoder."""
    for stall in case["stalls"]:
        if stall["point"] != "parser":
            continue
        decoder = stall["slice"] // 3
        periods = [frame_period(case, s) for s in case["modes"] if s // 3 == decoder]
        slots_us = 2 * min(periods) * 1e6
        if abs(stall["slots_us"] - slots_us) > 0.05:
            raise ValueError(f"stall {stall} gives slots_us {stall['slots_us']}, and its decoder's slices "
                             f"give 2 P = {slots_us:.1f}")


def packet_checks(case):
    return bool(case["resets"] or case["stalls"]) or case["flag_losses"]


def loss_windows(case, block_s):
    """(slice or -1, released from, to, delivered from, to, marked, restart) for every packet
    that a reset may lose.

    A packet may be lost when its model release time and the time at which the
    model's parser hands it on both fall in their ranges. marked is 1 where the
    gap must be flagged on a later packet of the group. restart is the start of
    a core or pin reset, from which on the flag may come, and -1 otherwise.
    """
    never, ever = -1e3, 1e3
    windows = []
    for reset in case["resets"]:
        domain = reset["domain"]
        start = reset["at_ms"] * 1e-3
        end = start + reset["length_us"] * 1e-6
        if domain.startswith("cap"):
            # the cut block and the stored block it was reading out are both dropped
            windows.append((int(domain[3]), never, ever, start - 2 * block_s, end + 3 * block_s, 1, -1))
        elif domain in ("dec", "hram"):
            windows.append((-1, never, ever, start - FRAME_MARGIN_S, end + FRAME_MARGIN_S, 1, -1))
        elif domain == "eth":
            # the MAC drops the datagram it was building or sending, and the merger is not told
            windows.append((-1, start - DATAGRAM_S, end + MAC_MARGIN_S, never, ever, 0, -1))
        elif domain in RESTARTS:
            # the rings are cleared, and the deinterleavers need two blocks before they deliver
            windows.append((-1, start - DATAGRAM_S, ever, never, end + CONFIG_S + 3 * block_s, 1, start))
    return windows


def record_windows(case, block_s):
    """(slice or -1, delivered from, to) of the parser records whose flags a reset may change."""
    windows = []
    for reset in case["resets"]:
        domain = reset["domain"]
        start = reset["at_ms"] * 1e-3
        end = start + reset["length_us"] * 1e-6
        if domain.startswith("cap"):
            windows.append((int(domain[3]), start - 2 * block_s, end + 3 * block_s))
        elif domain in ("dec", "hram"):
            # a HyperRAM restart holds the records back, and the decoders can drop frames meanwhile
            windows.append((-1, start - FRAME_MARGIN_S, end + FRAME_MARGIN_S))
        elif domain in RESTARTS:
            windows.append((-1, start - FRAME_MARGIN_S, end + CONFIG_S + 3 * block_s))
    return windows


def reset_gaps(case, times):
    """Positions of the records of one slice, delivered at times in seconds, that carry the gap flag
    of a dec_clk reset.

    A slice with no record in the reset's record window has its first record after the reset
    just past the window. Otherwise that record lies in the window, where the flag is not compared.
    """
    positions = set()
    for reset in case["resets"]:
        if reset["domain"] != "dec":
            continue
        start = reset["at_ms"] * 1e-3
        end = start + reset["length_us"] * 1e-6
        later = [position for position, time in enumerate(times) if time >= start - FRAME_MARGIN_S]
        if later and times[later[0]] > end + FRAME_MARGIN_S:
            positions.add(later[0])
    return positions


def check_block_start_resets(case, slice_number, messages, times):
    """A link reset marked block_start must hold its link in reset over a BLOCK_START."""
    for reset in case["resets"]:
        if not reset.get("block_start") or reset["domain"] != f"cap{slice_number}":
            continue
        start = reset["at_ms"] * 1e-3 + SPI_WRITE_S
        end = reset["at_ms"] * 1e-3 + reset["length_us"] * 1e-6
        starts = [time for time, (_, message) in zip(times, messages)
                  if message.command == modes.CMD_BLOCK_START and start <= time <= end]
        if not starts:
            raise ValueError(f"reset {reset} holds no BLOCK_START of link {slice_number} in reset")


def marker_windows(case, hold_s):
    """(from, to) in which every group must send a datagram with the RTP marker."""
    windows = []
    for reset in case["resets"]:
        if reset["domain"] in ("ts",) + RESTARTS:
            start = reset["at_ms"] * 1e-3
            end = start + reset["length_us"] * 1e-6
            windows.append((start, end + (hold_s if reset["domain"] == "ts" else 1e3)))
    return windows


def affected_slices(case, slices):
    """Slices whose own counters a reset can move."""
    out = set()
    for reset in case["resets"]:
        domain = reset["domain"]
        if domain.startswith("cap"):
            out.add(int(domain[3]))
        elif domain in ("dec", "hram") + RESTARTS:
            out |= set(slices)
    return out


def adjust_counters(case, counters, groups, slices, counter_of):
    """Widen the model's counter ranges by what the specification states for each reset."""
    if not case["resets"]:
        return counters
    slice_counter, group_counter, global_counter = counter_of
    domains = [reset["domain"] for reset in case["resets"]]
    restarted = any(domain in RESTARTS for domain in domains)
    affected = affected_slices(case, slices)
    table = {address: [low, high] for address, low, high in counters}
    order = [address for address, _, _ in counters]

    def put(address, low, high):
        if address not in table:
            order.append(address)
        table[address] = [low, high]

    if restarted:
        # the counters restart with the core, so only the counts that the restart itself fixes are kept
        table = {}
        order = []
        for group_number in range(len(groups)):
            put(group_counter(group_number, 3), 1, 1)
        for s in slices:
            put(slice_counter(s, 14), 0, 0)
        put(global_counter(10), 0, 0)
        put(global_counter(1), 1, 1)
        return [(address, table[address][0], table[address][1]) for address in order]

    for s in affected:
        put(slice_counter(s, 11), 0, None)
        for event in (0, 1):
            # a capture side that restarts in HUNT can lock onto zeros inside message data
            if any(domain == f"cap{s}" for domain in domains):
                put(slice_counter(s, event), 0, None)
        # a relock over a BLOCK_START drops the block in progress and the stored block
        low, high = table.get(slice_counter(s, 5), [0, 0])
        low += 2 * sum(1 for reset in case["resets"] if reset["domain"] == f"cap{s}" and reset.get("block_start"))
        put(slice_counter(s, 5), low, None if high is None else high + 3 * domains.count(f"cap{s}") +
            2 * sum(domain in ("dec", "hram") for domain in domains))
        low, high = table.get(slice_counter(s, 10), [0, 0])
        put(slice_counter(s, 10), low, None if high is None else high + 2 * len(domains))
        low, high = table.get(slice_counter(s, 13), [0, 0])
        put(slice_counter(s, 13), low, None if high is None else high + 1)
        drops = domains.count(f"cap{s}")
        put(slice_counter(s, 15), drops, drops + 3 * domains.count("dec") + 3 * domains.count("hram"))
    for group_number, group in enumerate(groups):
        touched = any(s in affected for s in group) or "ts" in domains or "eth" in domains
        if not touched:
            continue
        put(group_counter(group_number, 0), 0, None)
        put(group_counter(group_number, 2), 0, None)
        low, _ = table.get(group_counter(group_number, 1), [0, 0])
        put(group_counter(group_number, 1), low + domains.count("ts"), None)
        put(group_counter(group_number, 3), 1 + domains.count("ts"), 1 + domains.count("ts"))
    hram = domains.count("hram")
    put(global_counter(1), 1 + hram, 1 + hram)
    if hram:
        put(global_counter(2), 0, None)
        put(global_counter(3), 0, None)
    eth = domains.count("eth")
    put(global_counter(7), 0, eth)
    dec = domains.count("dec")
    if dec:
        put(global_counter(11), dec, dec)
    return [(address, table[address][0], table[address][1]) for address in order]


def case_lines(case, scale):
    lines = []
    for reset in case["resets"]:
        lines.append(f"reset {reset['domain']} {reset['at_ms'] * 1e3:.3f} {reset['length_us']:.3f}")
    for broadcast in case["broadcasts"]:
        lines.append(f"broadcast {COMMANDS[broadcast['command']]} {broadcast['at_ms'] * 1e3:.3f}")
    for at in case["arp_ms"]:
        lines.append(f"arp {at * 1e3:.3f}")
    for stall in case["stalls"]:
        lines.append(f"stall {stall['point']} {stall.get('slice', -1)} {stall['at_ms'] * 1e3:.3f} "
                     f"{stall['length_us']:.3f} {stall.get('store_us', 0):.3f} {stall.get('margin_us', 0):.3f} "
                     f"{stall.get('slots_us', 0):.3f} {stall.get('stop_us', 0):.3f} {stall.get('wait_us', 0):.3f}")
    return lines
