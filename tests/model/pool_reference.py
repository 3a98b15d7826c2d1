import collections
import os
import sys

CREDIT_MAX = 2408
MOST_ITERATIONS = 20
LONGEST_FRAME = 7200

Figures = collections.namedtuple("Figures", "cycles guaranteed most overshoot")
Result = collections.namedtuple("Result", "limit iterations ok credit")


class SliceCredit:
    """Credit of one slice, in dec_clk cycles."""

    def __init__(self, cap=CREDIT_MAX):
        self.cap = cap
        self.credit = 0

    def clear(self):
        self.credit = 0

    def frame(self, figures, first_clean):
        """Decode one frame whose first clean iteration is first_clean (None if none in 20).

        A frame of a refused mode (no guaranteed iteration) returns None and
        leaves the credit as it is.
        """
        if figures.guaranteed == 0:
            return None
        limit = min(figures.most, figures.guaranteed + self.credit // figures.cycles)
        ok = first_clean is not None and first_clean <= limit
        iterations = first_clean if ok else limit

        # a clean stop before the limit has issued part of the next iteration's reads
        spent = iterations * figures.cycles + (figures.overshoot if ok and iterations < limit else 0)
        credit = min(self.cap, self.credit + figures.guaranteed * figures.cycles - spent)
        if credit < 0:
            raise ValueError(f"credit {credit} below zero after a frame of {iterations} iterations "
                             f"with {self.credit} cycles of credit")
        self.credit = credit
        return Result(limit, iterations, ok, credit)


def run_stream(events, cap=CREDIT_MAX):
    """Results of one slice's stream.

    Each event is ("frame", figures, first_clean) or ("clear",). A frame that
    is aborted or cut short at the input is a clear at its place. The result
    list has one entry per event: a Result for a decoded frame, None for a
    frame of a refused mode or a clear.
    """
    slice_credit = SliceCredit(cap)
    results = []
    for event in events:
        if event[0] == "frame":
            results.append(slice_credit.frame(event[1], event[2]))
        elif event[0] == "clear":
            slice_credit.clear()
            results.append(None)
        else:
            raise ValueError(f"unknown event {event[0]!r}")
    return results


def most_iterations(cycles, load_cycles):
    return min(MOST_ITERATIONS, (LONGEST_FRAME - load_cycles) // cycles)


def generated_figures():
    """I, G, H and O of every allowed mode, from the generated model at run time.

    I and H are also derived here, from the tables and the loading allowance,
    and a difference from the generated figure is an error.
    """
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if root not in sys.path:
        sys.path.insert(0, root)
    from model import ldpc, ldpc_gen

    missing = [name for name in ("iteration_cycles", "iteration_ceiling", "stop_overshoot") if not hasattr(ldpc, name)]
    if missing:
        raise LookupError(f"model/ldpc.py has no {', '.join(missing)}, so I, H and O cannot be read")
    figures = {}
    for constellation in range(5):
        for rate in range(5):
            if not ldpc.mode_allowed(constellation, rate):
                continue
            cycles = ldpc.iteration_cycles(rate)
            guaranteed = ldpc.max_iterations(constellation, rate)
            most = ldpc.iteration_ceiling(constellation, rate)
            overshoot = ldpc.stop_overshoot(rate)
            derived_cycles = ldpc.code(rate).cycles_per_iteration + ldpc_gen.SCHEDULE_OVERHEAD
            derived_most = most_iterations(derived_cycles, ldpc_gen.LOAD_CYCLES[(constellation, rate)])
            if (cycles, most) != (derived_cycles, derived_most):
                raise ValueError(f"mode {constellation}/{rate}: the model gives I = {cycles} and H = {most}, "
                                 f"the tables give {derived_cycles} and {derived_most}")
            if not 0 < overshoot < cycles:
                raise ValueError(f"rate {rate}: O = {overshoot} is not within one iteration")
            figures[(constellation, rate)] = Figures(cycles, guaranteed, most, overshoot)
    return figures
