import math

from . import modes

SLEW_WINDOW = 10000
STATS_BASE = 0x100
STATS_STEP = 0x40

# register offsets in a group's block, with the field width of each count
PACKETS, CRC, FRAME_LOSS, MERGER_DROP, MAC_DROP = 0x04, 0x08, 0x0C, 0x10, 0x14
JITTER_LATE, JITTER_EARLY, JITTER_COUNT, JITTER_LIMIT = 0x18, 0x1C, 0x20, 0x24
COUNTS = {PACKETS: ("packet", 0xFFFFFF), CRC: ("crc", 0xFFFF), FRAME_LOSS: ("frame_loss", 0xFFFF),
          MERGER_DROP: ("merger_drop", 0xFFFF), MAC_DROP: ("mac_drop", 0xFFFF)}
ERRORS = ("crc", "frame_loss", "merger_drop", "mac_drop")
LIMIT_RESET = 0x03FFFFF0
WRAPPED = 0x80000000
MEASURED = 0x40000000


def block_address(group, offset):
    return STATS_BASE + STATS_STEP * group + offset


def limit_register(units):
    return (16 * units) & 0x03FFFFF0


def deviations(admissions, phase=0.0, window=SLEW_WINDOW, acquire=None):
    """Arrival deviation of every admission that the merger measures.

    admissions are (now, slice, x) in time order, now in ISCR units of the
    local time base and x the unwrapped ISCR. The first one starts the group.
    Window boundaries lie where now + phase is a multiple of the window, or,
    with acquire given, ACQUIRE lasts that many units from the group start.
    Returns (index, e) for the admissions made in TRACK.
    """
    out = []
    offset = None
    track_from = None
    boundary = None
    smallest = None
    for index, (now, _, iscr) in enumerate(admissions):
        now = math.floor(now)
        if offset is None:
            offset = now - iscr
            if acquire is None:
                first = (math.floor((now + phase) / window) + 1) * window - phase
            else:
                first = now + acquire - window
            track_from = first + window
            boundary = first
            continue

        # slew at each boundary passed, with the smallest e of the window that ended
        while boundary <= now:
            if boundary > track_from and smallest is not None:
                offset += (smallest > 0) - (smallest < 0)
            smallest = None
            boundary += window

        e = now - iscr - offset
        if now < track_from:
            if e < 0:
                offset = now - iscr
            continue
        out.append((index, e))
        smallest = e if smallest is None else min(smallest, e)
    return out


def deviation_ranges(admissions, window=SLEW_WINDOW, steps=20):
    """Deviations over every ACQUIRE length that the specification allows.

    ACQUIRE ends at the second window boundary after the group start, 1 to 2
    windows later, and the phase of the windows is not given. Returns, for each
    admission measured under some length, (index, lowest e, highest e, measured
    under every length).
    """
    lengths = [window + window * step // steps for step in range(1, steps + 1)]
    seen = {}
    for length in lengths:
        for index, e in deviations(admissions, window=window, acquire=length):
            low, high, count = seen.get(index, (e, e, 0))
            seen[index] = (min(low, e), max(high, e), count + 1)
    return [(index, low, high, count == len(lengths)) for index, (low, high, count) in sorted(seen.items())]


class Interval:
    """Events of one group, each with a model time and a time uncertainty."""

    def __init__(self):
        self.events = []

    def add(self, time, kind, value=1, spread=0.0):
        self.events.append((time, kind, value, spread))

    def total(self, kind):
        return sum(least_count(value) for _, k, value, _ in self.events if k == kind)

    def split(self, kind, begin, end):
        # events surely inside (begin, end] and events that may be inside; a deviation is
        # (lowest, highest, surely measured)
        sure, maybe = [], []
        for time, k, value, spread in self.events:
            if k != kind:
                continue
            certain = value[2] if kind == "deviation" and isinstance(value, tuple) else True
            if time - spread > begin and time + spread <= end and certain:
                sure.append(value)
            if time + spread > begin and time - spread <= end:
                maybe.append(value)
        return sure, maybe


def count_row(offset, full, low, high):
    if high > full and low != high:
        raise ValueError(f"count of register {offset:02X} may or may not wrap, {low} to {high}")
    if high > full:
        return offset, full, 0, low & full, high & full
    return offset, full, 0, low, high


def least_count(value):
    # a count is a number, or a (low, high) range where a reset leaves it open
    return value[0] if isinstance(value, tuple) else value


def most_count(value):
    return value[1] if isinstance(value, tuple) else value


def magnitude(value):
    return 2 ** 21 if value == -2 ** 21 else abs(value)


def least(low, high):
    return 0 if low <= 0 <= high else min(magnitude(low), magnitude(high))


def most(low, high):
    return max(magnitude(low), magnitude(high))


def snapshot(interval, begin, end, limit_units, jitter_spread):
    """Expected (offset, mask, signed, low, high) of the registers of one snapshot.

    high None means no upper bound. The deviation peaks carry the model's
    arrival uncertainty, jitter_spread units on either side.
    """
    # counts run modulo their width, and bit 31 is set once a count has passed its width
    rows = []
    for offset, (kind, full) in COUNTS.items():
        sure, maybe = interval.split(kind, begin, end)
        low, high = sum(least_count(v) for v in sure), sum(most_count(v) for v in maybe)
        rows.append(count_row(offset, full, low, high))
        rows.append((offset, WRAPPED, 0, int(low > full), int(high > full)))

    sure, maybe = interval.split("deviation", begin, end)
    measured = 1 if sure else 0 if not maybe else None
    rows.append((JITTER_COUNT, MEASURED, 0, measured if measured is not None else 0,
                 measured if measured is not None else 1))

    sure = [value if isinstance(value, tuple) else (value, value, True) for value in sure]
    maybe = [value if isinstance(value, tuple) else (value, value, True) for value in maybe]
    late_low = max(0, max(low for low, _, _ in sure) - jitter_spread) if sure else 0
    late_high = max(0, max(high for _, high, _ in maybe) + jitter_spread) if maybe else 0
    early_low = min(0, min(low for low, _, _ in maybe) - jitter_spread) if maybe else 0
    early_high = min(0, min(high for _, high, _ in sure) + jitter_spread) if sure else 0
    rows.append((JITTER_LATE, 0xFFFFFFFF, 1, 16 * late_low, 16 * late_high))
    rows.append((JITTER_EARLY, 0xFFFFFFFF, 1, 16 * early_low, 16 * early_high))

    count_low = sum(1 for low, high, _ in sure if least(low, high) > limit_units + jitter_spread)
    count_high = sum(1 for low, high, _ in maybe if most(low, high) > limit_units - jitter_spread)
    rows.append(count_row(JITTER_COUNT, 0xFFFF, count_low, count_high))
    rows.append((JITTER_COUNT, WRAPPED, 0, int(count_low > 0xFFFF), int(count_high > 0xFFFF)))
    rows.append((JITTER_LIMIT, 0xFFFFFFFF, 0, limit_register(limit_units), limit_register(limit_units)))
    return rows


def run_ops(intervals, ops, limits, jitter_spread):
    """Expected snapshot registers for a list of (time, group, control) writes.

    Returns (op index, group, offset, mask, signed, low, high) rows. Events before
    the first clear count from the start of the run.
    """
    cleared = {group: -math.inf for group in intervals}
    rows = []
    for index, (time, group, control) in enumerate(ops):
        if group not in intervals:
            continue
        if control & 1:
            for row in snapshot(intervals[group], cleared[group], time, limits[group], jitter_spread):
                rows.append((index, group) + row)
        if control & 2:
            cleared[group] = time
    return rows


def counter_totals(interval, limit_units, jitter_spread=0):
    """Errors of the whole run, and the range of deviations over the limit."""
    errors = sum(interval.total(kind) for kind in ERRORS)
    sure, maybe = interval.split("deviation", -math.inf, math.inf)
    sure = [value if isinstance(value, tuple) else (value, value, True) for value in sure]
    maybe = [value if isinstance(value, tuple) else (value, value, True) for value in maybe]
    over_low = sum(1 for low, high, _ in sure if least(low, high) > limit_units + jitter_spread)
    over_high = sum(1 for low, high, _ in maybe if most(low, high) > limit_units - jitter_spread)
    return errors, (over_low, over_high)


def limit_from_us(limit_us, scale):
    return max(0, min(modes.ISCR_MODULUS - 1, round(limit_us * 1e-6 * 27e6 * scale / 16)))
