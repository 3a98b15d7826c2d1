from . import modes
from .bbframe import record_iscr

MODULUS = modes.ISCR_MODULUS
HALF = MODULUS // 2


class Merger:
    def __init__(self, slices, delay, hold=modes.HOLD_LIMIT):
        self.slices = list(slices)
        self.delay = delay
        self.hold = hold
        self.hold_times = []

        # (time, slice, unwrapped ISCR) of every admission and (time, slice) of every late drop
        self.admissions = []
        self.drops = []

    def run(self, deliveries):
        # times are in ISCR units of the local time base
        deliveries = sorted(deliveries, key=lambda item: item[0])
        queues = {s: [] for s in self.slices}
        latest = {s: None for s in self.slices}
        # members start absent and join with their first record, so one that never
        # delivers never holds the group
        absent = {s: True for s in self.slices}
        offset = None
        last = None
        release_point = None
        # every group start flags a gap, the first after reset included
        gap = True
        released = []
        late = 0
        index = 0
        now = 0.0

        def unwrap(iscr):
            nonlocal last
            last = iscr if last is None else last + ((iscr - last + HALF) % MODULUS) - HALF
            return last

        while True:
            while index < len(deliveries) and deliveries[index][0] <= now:
                time, slice_number, record = deliveries[index]
                index += 1
                value = unwrap(record_iscr(record))
                if offset is None:
                    offset = time - value
                # a present slice whose ISCR does not rise is discontinuous
                stale = not absent[slice_number] and latest[slice_number] is not None \
                    and value <= latest[slice_number]
                if stale or (release_point is not None and value <= release_point):
                    late += 1
                    gap = True
                    self.drops.append((time, slice_number))
                    continue
                self.admissions.append((time, slice_number, value))
                absent[slice_number] = False
                queues[slice_number].append((value, record))
                if latest[slice_number] is None or value > latest[slice_number]:
                    latest[slice_number] = value

            heads = [(queues[s][0][0], s) for s in self.slices if queues[s]]
            if not heads:
                if index >= len(deliveries):
                    break
                now = deliveries[index][0]
                continue
            value, slice_number = min(heads)
            due = value + offset + self.delay
            # the head's own slice counts as delivered, because its ISCRs only rise
            blocking = [s for s in self.slices if s != slice_number and not absent[s]
                        and (latest[s] is None or latest[s] <= value)]
            if now >= due and not blocking:
                record = queues[slice_number].pop(0)[1]
                released.append((now, record, gap or bool((record[47] >> 24) & modes.FLAG_GAP)))
                gap = False
                release_point = value
                continue
            if now >= due + self.hold:
                for s in blocking:
                    absent[s] = True
                self.hold_times.append(now)
                gap = True
                continue
            next_times = [due if now < due else due + self.hold]
            if index < len(deliveries):
                next_times.append(deliveries[index][0])
            now = max(now, min(next_times))
        return released, late
