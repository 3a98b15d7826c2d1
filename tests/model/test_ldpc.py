import itertools
import os
import re
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import channel, ldpc, ldpc_gen, ldpc_vectors  # noqa: E402

BUILD = os.path.join(ROOT, "build", "model")
SIM = os.path.join(BUILD, "ldpc_sim")
PACKAGE = os.path.join(ROOT, "rtl", "gen", "ldpc_tables_pkg.sv")
VECTORS = os.path.join(ROOT, "tests", "cases", "ldpc")
RATES = range(5)


def pipeline_settings():
    with open(os.path.join(ldpc.GEN_DIR, "ldpc_rate0.txt")) as f:
        f.readline()
        match = re.search(r"pipe_write_delay (\d+), read_after_write (\d+)", f.readline())
    assert match, "table does not state its pipeline settings"
    return int(match.group(1)), int(match.group(2))


def timeline_violations(layers, pipe, read_after, iterations=3):
    """Reads that would see a stale value, over consecutive iterations of the given schedule."""
    violations = []
    last_write = {}
    start = 0
    passes = ldpc_gen.PASSES
    for iteration in range(iterations):
        for row, gap, edges in layers:
            for p in range(passes):
                for j, (column, _) in enumerate(edges):
                    if column in last_write and start + p * len(edges) + j < last_write[column] + read_after:
                        violations.append((iteration, row, column))
            for i, (column, _) in enumerate(edges):
                last_write[column] = start + passes * len(edges) + pipe + i
            start += passes * len(edges) + gap
    return violations


def schedule_starts(layers, pipe, iterations):
    """First read cycle of every layer when the write port takes one circulant per cycle."""
    starts = []
    start = 0
    port_free = -(1 << 30)
    for iteration in range(iterations):
        for l, (_, gap, edges) in enumerate(layers):
            degree = len(edges)
            start = max(start, port_free - degree - pipe)
            starts.append(start)
            port_free = start + (ldpc_gen.PASSES + 1) * degree + pipe
            if l == len(layers) - 1 and iteration < iterations - 1:
                port_free += 1
            start += ldpc_gen.PASSES * degree + gap
    return starts


def schedule_overhead(layers, pipe):
    starts = schedule_starts(layers, pipe, 4)
    count = len(layers)
    period = {starts[(k + 1) * count] - starts[k * count] for k in range(3)}
    assert len(period) == 1, "schedule has no steady period"
    return period.pop() - sum(ldpc_gen.PASSES * len(edges) + gap for _, gap, edges in layers)


def four_cycles(base):
    count = 0
    for r1, r2 in itertools.combinations(range(base.shape[0]), 2):
        common = np.nonzero((base[r1] >= 0) & (base[r2] >= 0))[0]
        for c1, c2 in itertools.combinations(common, 2):
            if (base[r1, c1] - base[r1, c2] + base[r2, c2] - base[r2, c1]) % 64 == 0:
                count += 1
    return count


# tables

@pytest.mark.parametrize("rate", RATES)
def test_base_matrix_structure(rate):
    code = ldpc.code(rate)
    base = code.H
    rows = code.M
    assert (base >= 0).sum() == ldpc_gen.RATE_CIRCULANTS[rate]
    assert code.K == 64 * (60 - rows)
    assert ((base[:, :60 - rows] >= 0).sum(axis=0) == 3).all()
    row_info = (base[:, :60 - rows] >= 0).sum(axis=1)
    assert (row_info == row_info[0]).all()

    parity = base[:, 60 - rows:]
    expected = np.full((rows, rows), -1)
    expected[0, 0] = 1
    expected[rows // 2, 0] = 0
    expected[rows - 1, 0] = 1
    for j in range(1, rows):
        expected[j - 1, j] = 0
        expected[j, j] = 0
    assert (parity == expected).all()
    assert four_cycles(base) == 0


def test_four_cycle_check_catches_a_planted_cycle():
    base = ldpc.code(4).H.copy()
    c1, c2 = 0, 1
    r1, r2 = np.nonzero((base[:, c1] >= 0))[0][:2]
    base[r1, c2] = 5
    base[r2, c2] = (base[r2, c1] - base[r1, c1] + 5) % 64
    assert four_cycles(base) > 0


@pytest.mark.parametrize("rate", RATES)
def test_schedule_has_no_stale_read(rate):
    pipe, read_after = pipeline_settings()
    layers = ldpc.code(rate).layers
    assert sorted(row for row, _, _ in layers) == list(range(ldpc.RATE_ROWS[rate]))
    assert all(0 <= gap <= 31 for _, gap, _ in layers)
    assert timeline_violations(layers, pipe, read_after) == []


@pytest.mark.parametrize("rate", RATES)
def test_gaps_are_minimal(rate):
    pipe, read_after = pipeline_settings()
    layers = ldpc.code(rate).layers
    for l, (row, gap, edges) in enumerate(layers):
        if gap:
            shorter = list(layers)
            shorter[l] = (row, gap - 1, edges)
            assert timeline_violations(shorter, pipe, read_after), f"gap of layer {row} can shrink"


def test_stale_read_check_catches_a_longer_pipeline():
    pipe, read_after = pipeline_settings()
    assert timeline_violations(ldpc.code(0).layers, pipe + 4, read_after)


@pytest.mark.parametrize("rate", RATES)
def test_schedule_overhead_is_budgeted(rate):
    pipe, _ = pipeline_settings()
    layers = ldpc.code(rate).layers
    overhead = schedule_overhead(layers, pipe)
    assert overhead == ldpc_gen.schedule_overhead([edges for _, _, edges in layers], [gap for _, gap, _ in layers])
    assert overhead <= ldpc_gen.SCHEDULE_OVERHEAD


def test_overhead_check_catches_a_short_layer():
    pipe, _ = pipeline_settings()
    layers = list(ldpc.code(4).layers)
    row, gap, edges = layers[2]
    layers[2] = (row, gap, edges[:-2])
    assert schedule_overhead(layers, pipe) > ldpc_gen.SCHEDULE_OVERHEAD
    assert ldpc_gen.schedule_overhead([e for _, _, e in layers], [g for _, g, _ in layers]) > \
        ldpc_gen.SCHEDULE_OVERHEAD


def test_iteration_budget():
    for constellation in range(5):
        for rate in RATES:
            iterations = ldpc.max_iterations(constellation, rate)
            if ldpc.mode_allowed(constellation, rate):
                frame = iterations * (ldpc.code(rate).cycles_per_iteration + ldpc_gen.SCHEDULE_OVERHEAD) + \
                    ldpc_gen.LOAD_CYCLES[(constellation, rate)]
                assert iterations >= 1, (constellation, rate)
                assert frame <= min(15 * ldpc.CELLS_PER_FRAME[constellation] // 2, ldpc_gen.FRAME_CYCLES_LIMIT)
            else:
                assert iterations == 0


def test_package_matches_tables():
    with open(PACKAGE) as f:
        text = f.read()
    assert text.startswith("// generated by")
    entries = {int(i): (int(last), int(column), int(shift), int(gap)) for i, last, column, shift, gap in
               re.findall(r"10'd(\d+): entry = '\{1'b(\d), 6'd(\d+), 6'd(\d+), 5'd(\d+)\};", text)}
    def function_table(name):
        body = re.search(rf"function automatic logic \[4:0\] {name}\(.*?endfunction", text, re.S).group(0)
        return {(int(c), int(r)): int(v) for c, r, v in
                re.findall(r"\{4'd(\d), 4'd(\d)\}: iterations = 5'd(\d+);", body)}

    def int_array(name):
        return [int(v) for v in re.search(rf"{name} \[5\] = '\{{([^}}]*)\}}", text).group(1).split(",")]

    iterations = function_table("max_iterations")
    ceilings = function_table("iteration_ceiling")
    cycles = [int(v) for v in re.search(r"CYCLES_PER_ITERATION \[5\] = '\{([^}]*)\}", text).group(1).split(",")]
    bases = [int(v) for v in re.search(r"RATE_BASE \[5\] = '\{([^}]*)\}", text).group(1).split(",")]
    pipe, read_after = pipeline_settings()
    assert f"PIPE_WRITE_DELAY = {pipe};" in text and f"READ_AFTER_WRITE = {read_after};" in text
    assert f"SCHEDULE_OVERHEAD = {ldpc_gen.SCHEDULE_OVERHEAD};" in text

    index = 0
    for rate in RATES:
        code = ldpc.code(rate)
        assert bases[rate] == index
        assert cycles[rate] == code.cycles_per_iteration
        for row, gap, edges in code.layers:
            for k, (column, shift) in enumerate(edges):
                last = k == len(edges) - 1
                assert entries.pop(index) == (int(last), column, shift, gap if last else 0)
                index += 1
    assert not entries
    assert f"TABLE_SIZE = {index};" in text

    for constellation in range(5):
        for rate in RATES:
            assert iterations.pop((constellation, rate), 0) == ldpc.max_iterations(constellation, rate)
            assert ceilings.pop((constellation, rate), 0) == ldpc.iteration_ceiling(constellation, rate)
    assert not iterations and not ceilings

    assert int_array("ITERATION_CYCLES") == [ldpc.iteration_cycles(rate) for rate in RATES]
    assert int_array("STOP_OVERSHOOT") == [ldpc.stop_overshoot(rate) for rate in RATES]
    assert f"CREDIT_MAX = {ldpc.CREDIT_MAX};" in text


# iteration pool

def test_pool_figures():
    for constellation in range(5):
        for rate in RATES:
            if not ldpc.mode_allowed(constellation, rate):
                assert ldpc.iteration_ceiling(constellation, rate) == 0
                continue
            guaranteed = ldpc.max_iterations(constellation, rate)
            ceiling = ldpc.iteration_ceiling(constellation, rate)
            cycles = ldpc.iteration_cycles(rate)
            assert ldpc_gen.MIN_ITERATIONS <= guaranteed <= ceiling <= ldpc.MAX_ITERATIONS
            assert ceiling * cycles + ldpc_gen.LOAD_CYCLES[(constellation, rate)] <= ldpc_gen.FRAME_CYCLES_LIMIT
            assert 0 < ldpc.stop_overshoot(rate) < cycles
            # the decoder's credit registers and its working credit, which takes a refund of up to
            # 19 unused iterations, and an extension of one iteration per cycle that raises the
            # limit within the second iteration
            assert ldpc.CREDIT_MAX < 2 ** 12
            assert ldpc.CREDIT_MAX + (ldpc.MAX_ITERATIONS - 1) * cycles < 2 ** 14
            assert min(ldpc.CREDIT_MAX // cycles, ceiling - guaranteed) + 4 < cycles


def test_stop_overshoot_covers_every_steal_choice():
    for rate in RATES:
        code = ldpc.code(rate)
        layers = [edges for _, _, edges in code.layers]
        gaps = [gap for _, gap, _ in code.layers]
        plain, _ = ldpc_gen.stop_timeline(layers, gaps, ldpc_gen.PIPE_WRITE_DELAY, ())
        worst = ldpc.stop_overshoot(rate)
        # the stop comes within two steal spacings, so two steals at most delay it
        assert plain <= worst <= plain + 2 * ldpc_gen.STEAL_CYCLES
        # the stop comes after the hold between iterations and within the next iteration
        assert plain > ldpc_gen.SCHEDULE_OVERHEAD


def test_pool_rule_by_hand():
    # 4096-QAM 9/10: G = 6, I = 352, O = 62, H = 20
    assert (ldpc.max_iterations(4, 4), ldpc.iteration_cycles(4), ldpc.stop_overshoot(4)) == (6, 352, 62)
    assert ldpc.CREDIT_MAX == 2408
    pool = ldpc.IterationPool()
    assert pool.limit(4, 4) == 6
    pool.settle(4, 4, 6, 2, True)
    assert pool.credit == 4 * 352 - 62
    assert pool.limit(4, 4) == 9
    pool.settle(4, 4, 9, 9, True)
    assert pool.credit == 1346 - 3 * 352
    assert pool.limit(4, 4) == 6
    pool.settle(4, 4, 6, 6, False)
    assert pool.credit == 290
    pool.settle(4, 4, 6, 5, True)
    assert pool.credit == 290 + 352 - 62
    assert pool.limit(4, 4) == 7
    pool.settle(4, 4, 7, 6, True)
    assert pool.credit == 580 - 62
    pool.settle(4, 4, 7, 1, True)
    assert pool.credit == 518 + 5 * 352 - 62
    assert pool.limit(4, 4) == 12
    pool.settle(4, 4, 12, 1, True)
    assert pool.credit == 2408
    assert pool.limit(4, 4) == 12
    pool.settle(4, 4, 12, 12, False)
    assert pool.credit == 2408 - 6 * 352
    # a mode change keeps the cycles: 256-QAM 9/10 has I = 352, G = 9
    assert pool.limit(2, 4) == 9
    pool.settle(2, 4, 9, 3, True)
    assert pool.credit == 296 + 6 * 352 - 62
    assert pool.limit(4, 4) == 12
    # 64-QAM 2/3 (G = 14, I = 328) is cut to H = 20 on full credit
    assert pool.limit(2, 4) == 15
    pool.settle(2, 4, 15, 1, True)
    assert pool.credit == 2408
    assert pool.limit(1, 0) == 20
    pool.clear()
    assert pool.credit == 0 and pool.limit(4, 4) == 6


def test_pool_refuses_impossible_frames():
    pool = ldpc.IterationPool()
    with pytest.raises(ValueError):
        pool.settle(4, 4, 6, 7, True)
    with pytest.raises(ValueError):
        pool.settle(4, 4, 6, 5, False)
    with pytest.raises(ValueError):
        pool.decode(np.zeros(ldpc.N, dtype=np.int64), 4, 0)


def test_pool_stays_in_range():
    rng = np.random.default_rng(5)
    modes = [(c, r) for c in range(5) for r in RATES if ldpc.mode_allowed(c, r)]
    pool = ldpc.IterationPool()
    for _ in range(5000):
        constellation, rate = modes[rng.integers(len(modes))]
        guaranteed = ldpc.max_iterations(constellation, rate)
        limit = pool.limit(constellation, rate)
        assert guaranteed <= limit <= min(ldpc.iteration_ceiling(constellation, rate),
                                          guaranteed + ldpc.CREDIT_MAX // ldpc.iteration_cycles(rate))
        if rng.random() < 0.3:
            iterations, ok = limit, False
        else:
            iterations, ok = int(rng.integers(1, limit + 1)), True
        pool.settle(constellation, rate, limit, iterations, ok)
        assert 0 <= pool.credit <= ldpc.CREDIT_MAX
        if rng.random() < 0.02:
            pool.clear()


# encoder and decoder

@pytest.mark.parametrize("rate", RATES)
def test_encoder_and_noiseless_decode(rate):
    code = ldpc.code(rate)
    rng = np.random.default_rng(rate)
    info = rng.integers(0, 2, code.K).astype(np.uint8)
    codeword = code.encode(info)
    assert not code.syndrome(codeword).any()
    bits, iterations, ok = code.decode(np.where(codeword == 1, -20, 20), 20)
    assert ok and iterations == 1 and (bits == info).all()


def test_decoder_reports_failure_on_noise():
    code = ldpc.code(0)
    rng = np.random.default_rng(5)
    bits, iterations, ok = code.decode(rng.integers(-31, 32, code.N), 9)
    assert not ok and iterations == 9


def test_channel_mapping_is_gray():
    for constellation in range(5):
        k = channel.BITS_PER_CELL[constellation] // 2
        levels = channel.axis_levels(k)
        order = np.argsort(levels)
        assert sorted(levels) == list(range(-(1 << k) + 1, 1 << k, 2))
        for a, b in zip(order[:-1], order[1:]):
            assert bin(int(a) ^ int(b)).count("1") == 1
        index = channel.bit_index(constellation)
        assert sorted(index.reshape(-1)) == list(range(ldpc.N))
        assert all(len(set(cell // 64)) == len(cell) for cell in index)


@pytest.fixture(scope="module")
def simulator():
    result = subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "model", "c"), f"BUILD={BUILD}"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return SIM


def read_dump(path, rate, constellation):
    code = ldpc.code(rate)
    cells = ldpc.N // channel.BITS_PER_CELL[constellation]
    record = np.dtype([("header", "<i4", 4), ("cell_i", "<i2", cells), ("cell_q", "<i2", cells),
                       ("llr", "i1", ldpc.N), ("info", "u1", code.K), ("codeword", "u1", ldpc.N),
                       ("decoded", "u1", code.K), ("app", "<i2", ldpc.N)])
    return np.fromfile(path, dtype=record)


def simulator_limits(simulator):
    """Iteration limit and cycles per iteration that the C simulator prints for every allowed mode."""
    limits = {}
    for constellation in range(5):
        for rate in RATES:
            if not ldpc.mode_allowed(constellation, rate):
                continue
            result = subprocess.run([simulator, "-g", ldpc.GEN_DIR, "-c", str(constellation), "-r", str(rate),
                                     "-e", "40", "-f", "1"], check=True, capture_output=True, text=True)
            match = re.search(r", (\d+) iterations, (\d+) \+ (\d+) cycles per iteration,", result.stdout)
            assert match, f"no budget line from the simulator: {result.stdout[:200]}"
            limits[(constellation, rate)] = tuple(int(v) for v in match.groups())
    return limits


def test_c_model_budget(simulator):
    for (constellation, rate), (limit, cycles, overhead) in simulator_limits(simulator).items():
        assert cycles == ldpc.code(rate).cycles_per_iteration
        assert overhead == ldpc_gen.SCHEDULE_OVERHEAD
        assert limit == ldpc.max_iterations(constellation, rate), (constellation, rate)


# Modes and Es/N0 points in the waterfall, so that clean, slow and failed frames all occur.
# The seeds are picked so that most runs hold a frame in which a layer passes its checks
# while an APP value changes sign, because a decoder that ignores sign changes differs
# from the model only on such frames.
BIT_EXACT_RUNS = [
    (0, 0, 9.0, 40, 14), (1, 1, 15.5, 40, 1), (2, 2, 21.5, 40, 22), (2, 4, 24.0, 40, 124),
    (3, 3, 27.5, 40, 15), (4, 3, 33.0, 40, 9), (4, 4, 35.0, 40, 27), (0, 4, 12.75, 40, 3),
]


def test_c_model_is_bit_exact(simulator, tmp_path):
    outcomes = set()
    frames = 0
    for constellation, rate, es_n0_db, count, seed in BIT_EXACT_RUNS:
        dump = tmp_path / f"dump_{constellation}_{rate}.bin"
        subprocess.run([simulator, "-g", ldpc.GEN_DIR, "-c", str(constellation), "-r", str(rate),
                        "-e", str(es_n0_db), "-f", str(count), "-S", str(seed),
                        "-d", str(dump)], check=True, capture_output=True)
        records = read_dump(dump, rate, constellation)
        assert len(records) == count

        code = ldpc.code(rate)
        limit = ldpc.max_iterations(constellation, rate)
        for record in records:
            cells, iterations, ok, csi = record["header"]
            assert (code.encode(record["info"]) == record["codeword"]).all()
            llr = channel.demap(record["cell_i"], record["cell_q"], csi, constellation)
            assert (llr == record["llr"]).all()
            app, model_iterations, model_ok = code.decode_app(llr, limit)
            assert (model_iterations, model_ok) == (iterations, bool(ok)), (constellation, rate, frames)
            assert (app == record["app"]).all(), (constellation, rate, frames)
            assert ((app[:code.K] < 0) == record["decoded"]).all(), (constellation, rate, frames)
            outcomes.add((bool(ok), iterations < limit))
            frames += 1
    assert frames >= 300
    assert {(True, True), (False, False)} <= outcomes


# committed vectors

def vector_files():
    return sorted(f for f in os.listdir(VECTORS) if f.endswith(".vec"))


def test_vector_set_is_complete():
    expected = {ldpc_vectors.mode_name(c, r) + ".vec" for c, r in ldpc_vectors.allowed_modes()}
    assert set(vector_files()) == expected


@pytest.mark.parametrize("name", vector_files())
def test_vectors_match_model(name):
    frames = ldpc_vectors.read_vectors(os.path.join(VECTORS, name))
    outcomes = set()
    for constellation, rate, guaranteed, llr, results in frames:
        assert guaranteed == ldpc.max_iterations(constellation, rate)
        assert ldpc_vectors.mode_name(constellation, rate) + ".vec" == name
        assert sorted(results) == ldpc_vectors.pool_limits(constellation, rate)
        for limit, (iterations, ok, bits) in results.items():
            model_bits, model_iterations, model_ok = ldpc.code(rate).decode(llr, limit)
            assert (model_iterations, model_ok) == (iterations, ok)
            assert (model_bits == bits).all()
            outcomes.add((ok, iterations < limit, iterations > guaranteed))
    assert (True, True, False) in outcomes and (False, False, False) in outcomes
    if ldpc.iteration_ceiling(constellation, rate) > guaranteed:
        assert (True, False, True) in outcomes


def test_pool_stream_matches_model(tmp_path):
    for name in vector_files():
        os.symlink(os.path.join(VECTORS, name), tmp_path / name)
    written = ldpc_vectors.write_pool_streams(str(tmp_path))
    with open(written) as a, open(os.path.join(VECTORS, "pool.stream")) as b:
        assert a.read() == b.read()


def test_pool_stream_extends_and_clears():
    limits = set()
    clears = 0
    with open(os.path.join(VECTORS, "pool.stream")) as f:
        for line in f:
            fields = line.split()
            if fields and fields[0] == "S":
                constellation, rate = (int(v) for v in re.search(r"F (\d) (\d)", open(
                    os.path.join(VECTORS, fields[2] + ".vec")).read()).groups())
                limits.add(int(fields[4]) - ldpc.max_iterations(constellation, rate))
            elif fields and fields[0] == "C":
                clears += 1
    assert limits == set(range(ldpc.CREDIT_MAX // min(ldpc.iteration_cycles(rate) for rate in RATES) + 1))
    assert clears > 9
