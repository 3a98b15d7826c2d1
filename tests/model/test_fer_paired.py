import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import channel, fer_paired, ldpc  # noqa: E402

BUILD = os.path.join(ROOT, "build", "model")
SIM = os.path.join(BUILD, "ldpc_sim")

# Points in the waterfall whose frames stop clean below the first limit, between the two limits and
# never, and one (256-QAM 2/3) with a frame that is right but not clean after iteration 19.
PAIRED_RUNS = [(4, 4, 35.5, 24, 2, (6, 12)), (2, 0, 19.5, 24, 1, (10, 20))]


@pytest.fixture(scope="module")
def simulator():
    result = subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "model", "c"), f"BUILD={BUILD}"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return SIM


def run(simulator, constellation, rate, es_n0_db, frames, seed, limit, *extra):
    command = [simulator, "-g", ldpc.GEN_DIR, "-c", str(constellation), "-r", str(rate), "-e", str(es_n0_db),
               "-f", str(frames), "-S", str(seed), "-i", str(limit), *extra]
    return subprocess.run(command, check=True, capture_output=True, text=True).stdout


def read_dump(path, rate, constellation):
    code = ldpc.code(rate)
    cells = ldpc.N // channel.BITS_PER_CELL[constellation]
    record = np.dtype([("header", "<i4", 4), ("cell_i", "<i2", cells), ("cell_q", "<i2", cells),
                       ("llr", "i1", ldpc.N), ("info", "u1", code.K), ("codeword", "u1", ldpc.N),
                       ("decoded", "u1", code.K), ("app", "<i2", ldpc.N)])
    return np.fromfile(path, dtype=record)


def mismatches(records, frames, rate, limits):
    """Frames whose paired record disagrees with model/ldpc.py at one of the limits."""
    code = ldpc.code(rate)
    found = []
    for n, frame in enumerate(frames):
        record = records[n:n + 1]
        for limit in limits:
            iterations, wrong, undetected = (v[0] for v in fer_paired.at_limit(record, limit))
            bits, model_iterations, model_ok = code.decode(frame["llr"], limit)
            model_wrong = bool((bits != frame["info"]).any())
            if (model_iterations, model_wrong, model_ok and model_wrong) != (iterations, wrong, undetected):
                found.append((n, limit))
            elif model_ok != (0 < record["first_clean"][0] <= limit):
                found.append((n, limit))
    return found


@pytest.fixture(scope="module")
def paired_runs(simulator, tmp_path_factory):
    folder = tmp_path_factory.mktemp("paired")
    runs = []
    for constellation, rate, es_n0_db, frames, seed, limits in PAIRED_RUNS:
        records_path = folder / f"fer_{constellation}_{rate}.bin"
        dump_path = folder / f"dump_{constellation}_{rate}.bin"
        run(simulator, constellation, rate, es_n0_db, frames, seed, limits[0], "-P", str(records_path),
            "-d", str(dump_path))
        header, records = fer_paired.read_records(str(records_path))
        runs.append((constellation, rate, es_n0_db, limits, header, records, read_dump(dump_path, rate,
                                                                                          constellation)))
    return runs


def test_paired_records_match_model(paired_runs):
    stops = set()
    for constellation, rate, es_n0_db, limits, header, records, frames in paired_runs:
        assert (header["constellation"], header["rate"], header["limit"]) == (constellation, rate, limits[0])
        assert len(records) == len(frames) == PAIRED_RUNS[0][3]
        code = ldpc.code(rate)
        for record, frame in zip(records, frames):
            assert (code.encode(frame["info"]) == frame["codeword"]).all()
            csi = frame["header"][3]
            assert csi == record["csi"]
            assert (channel.demap(frame["cell_i"], frame["cell_q"], csi, constellation) == frame["llr"]).all()
            first = int(record["first_clean"])
            stops.add("never" if first == 0 else "early" if first <= limits[0] else
                      "between" if first <= limits[1] else "late")
        assert mismatches(records, frames, rate, limits) == []
    assert {"never", "early", "between"} <= stops


def test_comparison_catches_a_wrong_record(paired_runs):
    constellation, rate, es_n0_db, limits, header, records, frames = paired_runs[0]
    tampered = records.copy()
    slow = np.nonzero(tampered["first_clean"] > limits[0])[0][0]
    tampered["first_clean"][slow] -= 1
    assert mismatches(tampered, frames, rate, limits)

    tampered = records.copy()
    tampered["right"] ^= 1 << (limits[0] - 1)
    assert mismatches(tampered, frames, rate, limits)


def test_frame_seed_draws_the_frame_again(simulator, paired_runs, tmp_path):
    constellation, rate, es_n0_db, limits, header, records, frames = paired_runs[0]
    for n in (0, len(records) - 1):
        dump = tmp_path / f"again_{n}.bin"
        run(simulator, constellation, rate, es_n0_db, 1, int(records["seed"][n]), 20, "-d", str(dump))
        again = read_dump(dump, rate, constellation)[0]
        assert (again["llr"] == frames[n]["llr"]).all() and (again["info"] == frames[n]["info"]).all()
        first = int(records["first_clean"][n])
        assert tuple(again["header"][1:3]) == ((first, 1) if first else (20, 0))


def test_summary_counts_errors_at_the_counting_limit(simulator, tmp_path):
    constellation, rate, limit = 4, 4, 6
    records_path = tmp_path / f"fer_{constellation}_{rate}.bin"
    output = run(simulator, constellation, rate, 35.5, 300, 11, limit, "-s", "0.25", "-t", "35.75", "-x", "20",
                 "-P", str(records_path))
    (tmp_path / f"fer_{constellation}_{rate}.txt").write_text(output)
    result = fer_paired.evaluate(str(records_path), limit)
    assert [row["es_n0"] for row in result["points"]] == [35.5, 35.75]
    assert all(row["seconds"] is not None for row in result["points"])
    assert result["points"][0]["g"][0] == 20

    (tmp_path / f"fer_{constellation}_{rate}.txt").write_text(output.replace("  20  ", "  21  ", 1))
    with pytest.raises(ValueError, match="does not match"):
        fer_paired.evaluate(str(records_path), limit)
    with pytest.raises(ValueError, match="counted at 6"):
        fer_paired.evaluate(str(records_path), 5)

    (tmp_path / f"fer_{constellation}_{rate}.txt").write_text(output)
    higher = fer_paired.evaluate(str(records_path), 8)
    assert higher["points"][0]["g"][0] <= 20


def test_loss_interval_holds_the_loss():
    # FER at G ten times that at the 64-lane budget, and the pool as good as the budget
    points = []
    for es_n0, wrong_budget, wrong_g in ((30.0, 50, 500), (30.25, 1, 10), (30.5, 1, 2)):
        classes = np.zeros(8, dtype=np.int64)
        classes[7] = wrong_budget
        classes[4] = wrong_g - wrong_budget
        classes[0] = 50000 - wrong_g
        points.append({"es_n0": es_n0, "frames": 50000, "classes": classes})
    g = fer_paired.crossing([30.0, 30.25, 30.5], [500 / 5e4, 10 / 5e4, 2 / 5e4])[0]
    budget = fer_paired.crossing([30.0, 30.25, 30.5], [50 / 5e4, 1 / 5e4, 1 / 5e4])[0]
    interval = fer_paired.loss_interval(points, 500)
    assert interval["g"][0] < g - budget < interval["g"][1]
    assert interval["pool"][0] <= 0 <= interval["pool"][1]


# records and the pool rule

def records_of(first_clean, right=None, centi_db=3000):
    records = np.zeros(len(first_clean), dtype=fer_paired.RECORD)
    records["first_clean"] = first_clean
    records["centi_db"] = centi_db
    records["index"] = np.arange(len(first_clean))
    if right is None:
        last = np.where(records["first_clean"] > 0, records["first_clean"], 20).astype(np.int64)
        right = np.where(records["first_clean"] > 0, 1 << (last - 1), 0)
    records["right"] = right
    return records


def test_fixed_limit_outcome():
    # clean at 3, clean at 9, never clean but right after 19 and 20, clean at 2 with wrong bits
    records = records_of([3, 9, 0, 2], right=[1 << 2, 1 << 8, 3 << 18, 0])
    iterations, wrong, undetected = fer_paired.at_limit(records, 6)
    assert iterations.tolist() == [3, 6, 6, 2]
    assert wrong.tolist() == [False, True, True, True]
    assert undetected.tolist() == [False, False, False, True]
    iterations, wrong, undetected = fer_paired.at_limit(records, 20)
    assert iterations.tolist() == [3, 9, 20, 2]
    assert wrong.tolist() == [False, False, False, True]


def test_pool_earns_caps_and_spends_per_slice():
    # G = 6 at 354 cycles per iteration: 1,062 cycles earned and 800 kept, two iterations bought (92 left),
    # none, 354 earned, one bought, none
    records = records_of([3, 8, 0, 5, 0, 0])
    iterations, wrong, undetected, extended = fer_paired.with_pool(records, 6, 354, 20, cap=800)
    assert iterations.tolist() == [3, 8, 6, 5, 7, 6]
    assert wrong.tolist() == [False, False, True, False, True, True]
    assert extended.tolist() == [False, True, False, False, True, False]

    # the ceiling stops a frame with credit left
    assert fer_paired.with_pool(records_of([1, 0]), 6, 354, 20, cap=800)[0].tolist() == [1, 8]
    assert fer_paired.with_pool(records_of([1, 0]), 6, 354, 7, cap=800)[0].tolist() == [1, 7]

    # a charge at every clean stop leaves less than one iteration after the second frame
    iterations = fer_paired.with_pool(records_of([4, 0]), 6, 354, 20, cap=800, overshoot=0)[0]
    assert iterations.tolist() == [4, 8]
    iterations = fer_paired.with_pool(records_of([4, 0]), 6, 354, 20, cap=800, overshoot=100)[0]
    assert iterations.tolist() == [4, 7]

    # the overshoot is paid below the limit only: the second frame is clean at its limit of 8 and keeps 92
    iterations = fer_paired.with_pool(records_of([3, 8, 4, 0]), 6, 354, 20, cap=800, overshoot=100)[0]
    assert iterations.tolist() == [3, 8, 4, 7]
    iterations = fer_paired.with_pool(records_of([3, 7, 4, 0]), 6, 354, 20, cap=800, overshoot=100)[0]
    assert iterations.tolist() == [3, 7, 4, 8]


def test_crossing():
    assert fer_paired.crossing([30.0, 30.25], [1e-3, 1e-5]) == pytest.approx((30.125, 30.125))
    assert fer_paired.crossing([30.0, 30.25, 30.5], [1e-2, 2e-4, 0.0]) == (30.25, 30.5)
    assert fer_paired.crossing([30.0, 30.25], [1e-3, 2e-4]) == (30.25, None)
    assert fer_paired.crossing([30.0, 30.25], [1e-4, 0.0]) == (None, 30.0)
    assert fer_paired.difference((30.2, 30.2), (30.0, 30.0)) == pytest.approx((0.2, 0.2))
    assert fer_paired.loss_verdict((0.2, 0.2)) == "yes"
    assert fer_paired.loss_verdict((0.05, 0.05)) == "no"
    assert fer_paired.loss_verdict((0.0, 0.25)) == "open"
    assert fer_paired.loss_verdict(None) == "open"
    assert fer_paired.loss_verdict((0.2, 0.2), (0.05, 0.3)) == "yes?"
    assert fer_paired.loss_verdict((0.05, 0.05), (0.0, 0.08)) == "no"
    assert fer_paired.loss_verdict((0.2, 0.4)) == "yes"


def test_limits_follow_the_model():
    limits, source = fer_paired.guaranteed_limits("auto")
    assert source == "model"
    assert {(4, 4): 6, (4, 3): 6, (3, 4): 7, (3, 3): 7, (3, 2): 8, (3, 1): 8, (2, 0): 10}.items() <= limits.items()
    assert limits == {mode: ldpc.max_iterations(*mode) for mode in fer_paired.allowed_modes()}
    limits, source = fer_paired.guaranteed_limits("model", ["4:4=5"])
    assert limits[(4, 4)] == 5 and "4:4=5" in source
    with pytest.raises(ValueError):
        fer_paired.guaranteed_limits("model", ["4:2=5"])


def test_bad_records_are_refused(tmp_path):
    header = np.zeros(1, dtype=fer_paired.HEADER)
    header["tag"] = fer_paired.TAG
    good = records_of([3, 0, 5])

    path = tmp_path / "fer_4_4.bin"
    path.write_bytes(header.tobytes() + good.tobytes())
    assert len(fer_paired.read_records(str(path))[1]) == 3

    path.write_bytes(header.tobytes() + good.tobytes()[:-1])
    with pytest.raises(ValueError, match="whole records"):
        fer_paired.read_records(str(path))

    bad = good.copy()
    bad["right"][0] = 1 << 5
    path.write_bytes(header.tobytes() + bad.tobytes())
    with pytest.raises(ValueError, match="past the last iteration"):
        fer_paired.read_records(str(path))

    bad = good.copy()
    bad["index"][2] = 7
    path.write_bytes(header.tobytes() + bad.tobytes())
    with pytest.raises(ValueError, match="out of order"):
        fer_paired.read_records(str(path))

    bad = good.copy()
    bad["first_clean"][1] = 21
    path.write_bytes(header.tobytes() + bad.tobytes())
    with pytest.raises(ValueError, match="above 20"):
        fer_paired.read_records(str(path))


def test_report_fails_without_every_mode(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "fer_paired.py"), "report", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "no records for 16-QAM 2/3" in result.stderr
