import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pool_reference  # noqa: E402
from pool_reference import Figures, Result, SliceCredit, run_stream  # noqa: E402

# 1024-QAM 9/10, 16-QAM 2/3 and 64-QAM 2/3 with the generated figures, and a mode whose H cuts the credit
QAM1024_9_10 = Figures(cycles=352, guaranteed=7, most=20, overshoot=62)
QAM16_2_3 = Figures(cycles=328, guaranteed=20, most=20, overshoot=37)
QAM64_2_3 = Figures(cycles=328, guaranteed=14, most=20, overshoot=37)
SHORT_CAP = Figures(cycles=352, guaranteed=7, most=8, overshoot=62)
REFUSED = Figures(cycles=352, guaranteed=0, most=0, overshoot=0)

# worked by hand from the specification
WORKED = [
    (("frame", QAM1024_9_10, 3), Result(7, 3, True, 1346)),       # 4 x 352 - 62
    (("frame", QAM1024_9_10, 1), Result(10, 1, True, 2408)),      # 1,346 + 6 x 352 - 62 = 3,396, capped
    (("frame", QAM1024_9_10, 13), Result(13, 13, True, 296)),     # 2,408 / 352 gives 6, stops at E, no overshoot
    (("frame", QAM1024_9_10, 9), Result(7, 7, False, 296)),       # 296 buys no iteration
    (("frame", QAM1024_9_10, 5), Result(7, 5, True, 938)),        # 296 + 2 x 352 - 62
    (("frame", QAM1024_9_10, None), Result(9, 9, False, 234)),    # 938 - 2 x 352
    (("frame", QAM1024_9_10, 2), Result(7, 2, True, 1932)),       # 234 + 5 x 352 - 62
    (("frame", QAM1024_9_10, 10), Result(12, 10, True, 814)),     # clean below E: 1,932 - 3 x 352 - 62
    (("frame", QAM1024_9_10, 9), Result(9, 9, True, 110)),        # clean at E: 814 - 2 x 352
    (("clear",), None),
    (("frame", QAM1024_9_10, 8), Result(7, 7, False, 0)),
    (("frame", QAM1024_9_10, 2), Result(7, 2, True, 1698)),
    (("frame", REFUSED, 2), None),
    (("frame", QAM16_2_3, None), Result(20, 20, False, 1698)),    # H holds a 16-QAM frame at 20
    (("frame", SHORT_CAP, 9), Result(8, 8, False, 1346)),         # H = 8 below G + 4
    (("frame", QAM1024_9_10, 20), Result(10, 10, False, 290)),    # 1,346 - 3 x 352
    (("frame", QAM1024_9_10, 1), Result(7, 1, True, 2340)),       # 290 + 6 x 352 - 62
    (("frame", QAM64_2_3, None), Result(20, 20, False, 372)),     # 14 + 7 cut to H, 2,340 - 6 x 328
]


def worked_errors(cap):
    events = [event for event, _ in WORKED]
    results = run_stream(events, cap)
    return [(index, seen, wanted) for index, (seen, (_, wanted)) in enumerate(zip(results, WORKED))
            if seen != wanted]


def test_worked_stream():
    assert worked_errors(pool_reference.CREDIT_MAX) == []


def test_worked_stream_rejects_a_cap_one_higher():
    errors = worked_errors(2409)
    assert errors, "a reference that caps the credit at 2,409 must disagree with the worked stream"
    assert errors[0][0] == 1 and errors[0][1].credit == 2409


def test_refused_mode_keeps_the_credit():
    credit = SliceCredit()
    credit.frame(QAM1024_9_10, 4)
    before = credit.credit
    assert credit.frame(REFUSED, 3) is None
    assert credit.credit == before


def test_mode_change_keeps_cycles():
    credit = SliceCredit()
    credit.frame(QAM1024_9_10, 5)
    assert credit.credit == 2 * 352 - 62
    # 642 cycles are one 1024-QAM iteration, and also one of 328 cycles
    assert credit.frame(Figures(328, 10, 20, 37), 11) == Result(11, 11, True, 642 - 328)


@pytest.mark.parametrize("seed", range(20))
def test_random_streams_keep_the_rules(seed):
    rng = np.random.default_rng(seed)
    modes = [QAM1024_9_10, QAM16_2_3, SHORT_CAP, Figures(344, 6, 20, 38), Figures(328, 14, 20, 37)]
    credit = SliceCredit()
    for _ in range(400):
        if rng.random() < 0.05:
            credit.clear()
            continue
        figures = modes[int(rng.integers(len(modes)))]
        first_clean = None if rng.random() < 0.2 else int(rng.integers(1, 21))
        before = credit.credit
        result = credit.frame(figures, first_clean)
        assert 0 <= result.credit <= pool_reference.CREDIT_MAX
        assert figures.guaranteed <= result.limit <= figures.most
        assert result.limit == min(figures.most, figures.guaranteed + before // figures.cycles)
        assert 1 <= result.iterations <= result.limit
        assert result.ok or result.iterations == result.limit
        if result.ok:
            assert result.iterations == first_clean
        else:
            assert first_clean is None or first_clean > result.limit


def test_most_iterations_rule():
    assert pool_reference.most_iterations(352, 134) == 20
    assert pool_reference.most_iterations(400, 134) == 17
    assert pool_reference.most_iterations(352, 7200 - 352 * 19) == 19
