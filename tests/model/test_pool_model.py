import glob
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)
sys.path.insert(0, HERE)

import pool_reference  # noqa: E402
from model import ldpc  # noqa: E402
from test_pool_cases import load, mode_stream, with_figures  # noqa: E402

CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "ldpc_pool", "*.pool")))


def model_pool():
    pool = getattr(ldpc, "IterationPool", None)
    assert pool is not None, "model/ldpc.py has no IterationPool"
    return pool()


def model_stream(stream):
    """Limit, iterations, ok and credit of each frame under the decoder's model."""
    pool = model_pool()
    results = []
    for event in stream:
        if event[0] == "clear":
            pool.clear()
            results.append(None)
            continue
        _, (constellation, rate), first_clean = event
        if not ldpc.mode_allowed(constellation, rate):
            results.append(None)
            continue
        limit = pool.limit(constellation, rate)
        ok = first_clean is not None and first_clean <= limit
        iterations = first_clean if ok else limit
        pool.settle(constellation, rate, limit, iterations, ok)
        results.append(pool_reference.Result(limit, iterations, ok, pool.credit))
    return results


def reference_stream(stream, figures, cap=pool_reference.CREDIT_MAX):
    return pool_reference.run_stream(with_figures(stream, figures), cap)


def random_stream(seed, figures):
    rng = np.random.default_rng(seed)
    modes = sorted(figures) + [(4, 0), (3, 0)]
    stream = []
    for _ in range(300):
        if rng.random() < 0.04:
            stream.append(("clear",))
            continue
        mode = modes[int(rng.integers(len(modes)))] if rng.random() < 0.3 else modes[seed % len(figures)]
        guaranteed = figures[mode].guaranteed if mode in figures else 1
        first_clean = None if rng.random() < 0.15 else int(np.clip(rng.normal(guaranteed - 2, 2.5), 1, 20))
        stream.append(("frame", mode, first_clean))
    return stream


@pytest.fixture(scope="module")
def figures():
    return pool_reference.generated_figures()


@pytest.mark.parametrize("seed", range(12))
def test_random_streams_agree(seed, figures):
    stream = random_stream(seed, figures)
    assert model_stream(stream) == reference_stream(stream, figures)


@pytest.mark.parametrize("path", CASES, ids=os.path.basename)
def test_case_streams_agree(path, figures):
    case = load(path)
    for slice_index, events in case["events"].items():
        stream, _ = mode_stream(case, events)
        assert model_stream(stream) == reference_stream(stream, figures), f"slice {slice_index}"


@pytest.mark.parametrize("path", [p for p in CASES if "converge" in p], ids=os.path.basename)
def test_model_decodes_the_case_frames_as_the_reference(path):
    case = load(path)
    for slice_index, events in case["events"].items():
        pool = model_pool()
        for event in events:
            if event[0] != "F":
                assert event[0] in ("W", "G"), "this comparison takes streams of frames only"
                continue
            _, index, limit, iterations, ok, _ = event
            frame = case["frames"][index]
            bits, seen_iterations, seen_ok, seen_limit = pool.decode(np.array(frame["llr"]), *frame["mode"])
            assert (seen_limit, seen_iterations, seen_ok) == (limit, iterations, bool(ok)), \
                f"slice {slice_index} frame {index}"
            assert (np.asarray(bits) == np.array(case["outputs"][(index, iterations)])).all()


def test_a_wrong_cap_is_seen(figures):
    stream = random_stream(0, figures)
    assert model_stream(stream) != reference_stream(stream, figures, cap=pool_reference.CREDIT_MAX + 1)
