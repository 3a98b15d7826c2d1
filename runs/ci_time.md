# CI wall time

`.ci/run` on a clean clone of commit 90d73fb passed in 97 minutes 10 seconds. The planted faults took most of it, because `flow/faults.py` ran the controls and then the ten faults one after another, and the control of `top_b` and the check of F10 (`python3 tests/run.py --jobs 1 --only top_b`) took about 2,000 s each. The stages were timed alone on a clone of commit 30badc3, on a machine that was shared with 8 to 17 single-core place-and-route runs of other work (load average 2 at the start, 15 to 35 later).

## Where the top_b time went

| Step of `--only top_b` | Time |
|---|---|
| Verilator build, 2 jobs, `-Os` | 210 s |
| `b_basic`, case generation and simulation (22 ms simulated) | 39 s and 996 s |
| `b_ci`, case generation and simulation (20 ms simulated) | 36 s and 984 s |
| Whole bench, 721 checks | 2,264 s |

Simulation is 87% of the bench. The two cases ran one after the other, and the C++ was compiled at Verilator's default `-Os`. The same binary was timed on 2 ms of `b_basic` (`+time_limit_ms=2`) at each optimisation level, all four side by side:

| `OPT_FAST` | Build, 6 jobs | 2 ms of `b_basic` |
|---|---|---|
| `-Os` (default) | | 77 s |
| `-O2` | 74 s | 53 s |
| `-O2`, runtime library also `-O2` | 93 s | 56 s |
| `-O3`, runtime library `-O2` | 72 s | 50 s |

`-O3` is within the spread of `-O2`, so `-O2` is used. With `-O2`, 4 compiler jobs for a bench that builds alone or has top-level cases, and the two cases side by side, `--only top_b` took 783 s with the same 721 checks (`b_basic` 643 s, `b_ci` 568 s), and the case logs are the same apart from their wall times.

## Jobserver

In the first CI run of the new stage order (commit 579a7db), synthesis of both variants started 120 s after the shell netlist was written and `boundary-refuses` started 220 s after lint ended. Every Verilator build had joined the jobserver of `make -j6 ci` and held its tokens. Under a foreign jobserver the bench's make reported:

```
make: cannot open jobserver /tmp/no_such_fifo: No such file or directory
make: warning: jobserver unavailable: using -j1.  Add '+' to parent make rule.
```

`tests/run.py` now drops `MAKEFLAGS` and `MFLAGS` for the build, so that Verilator's own `-j` holds.

## Stages

Before, each stage was run alone with `make <stage>`. After, the stages ran together under `.ci/run` on a clean clone of commit 3c04398 with an empty HOME, and each figure is the time from the start of `make -j6 ci` to the end of the stage.

| Stage | Before, alone | After, in `.ci/run` |
|---|---|---|
| `pins` | 0.3 s | 178 s |
| `lint` (both variants) | 24 s | 170 s |
| `boundary-refuses` | 2 s | 176 s |
| `synth-shell` | 143 s | 649 s |
| `synth-a`, `synth-b` | 526 s, 639 s | 1,797 s, 1,772 s |
| `pack-a`, `pack-b` | 38 s, 39 s | 1,828 s, 1,798 s |
| `pytest` of `tests/model` and `tests/flow` | 344 s | 554 s (flow), 713 s (model) |
| Quick benches (`--jobs 6` before) | 2,490 s (`top_a` 1,919 s, `top_b` 2,211 s) | 2,210 s (`top_a` 1,750 s, `top_b` 1,842 s), 39 passed |
| `faults` | not timed whole (two `top_b` runs of 2,264 s and 17 checks of 60 to 290 s in sequence) | 871 s, 10 of 10 caught |
| Whole `.ci/run` | 97 min 10 s (commit 90d73fb) | 36 min 50 s, passed |

The machine was loaded with 17 place-and-route runs of other work during the run after (load average 36 to 44), so every stage there ran slower than alone. The top-level simulations had about 55% of a core each, and the quick benches were the last stage to end. In that run F10 was caught by `top_b` in 836 s and its control passed in 864 s. The 20-minute aim was not met on that machine, and no run was made on an unloaded one.

## Failure of the faults runner

A table in `/tmp` with three rows, one of them a pin move checked by the `relay_chain_0` bench, which cannot see it:

```
faults: D2 site_to_neighbour    constraints/c2rx.lpf: MISSED by 'python3 tests/run.py --jobs 1 --only relay_chain_0' in 11 s
faults: 2 passed, 1 failed
```

The exit status was 1. With a check that fails on the unchanged tree (`python3 tests/run.py --jobs 1 --only hyperram_ctrl && false`), the fault is reported as caught and not counted:

```
faults: control 'python3 tests/run.py --jobs 1 --only hyperram_ctrl && false' fails on the unchanged tree, so it cannot judge a fault
faults: D2 increment_constant   rtl/shell/hyperram_ctrl.sv: caught by 'python3 tests/run.py --jobs 1 --only hyperram_ctrl && false' in 143 s
faults: D2 is not counted, because its control 'python3 tests/run.py --jobs 1 --only hyperram_ctrl && false' failed
faults: 2 passed, 1 failed
```

With `--timeout 30` the `hyperram_ctrl` control and its fault were ended with their simulators, the fault was judged `NO VERDICT` and the run failed (`faults: 1 passed, 2 failed`).

## Synthesis beside the shell, and the last bench

Each core is now synthesized beside the shell and joined with it in a stage of its own (`synth-core-a`, `synth-core-b`), so the core synthesis no longer waits for the shell netlist. The joined netlists of both variants equal those of the one-step flow apart from source paths. `eth_mac_spec`, which generates the largest C++ of the unit benches, was also given four compiler jobs and started right after the top-level benches.

`.ci/run` ran on clean clones with an empty HOME on an otherwise idle machine, which is faster than the one of the runs above:

| Commit | Whole `.ci/run` | `top_a` | `top_b` | `eth_mac_spec` | F10 |
|---|---|---|---|---|---|
| 103f6ab (before) | 599 s | 529 s | 585 s | 214 s | 447 s |
| 2dc9db0 (both changes) | 641 s | 573 s | 639 s | 257 s | 469 s |
| 3e06b2c (synthesis split only) | 727 s | 636 s | 685 s | | |

A run of commit cc50468 (both changes) beside four out-of-context place-and-route runs took 688 s. On this machine `top_b` ends last, within a few seconds of the whole run, so the synthesis chain is not on the critical path and splitting it gains nothing here. The early `eth_mac_spec` build was taken back, because it competes with the two top-level benches for cores and cannot shorten a run that they end. The run after that, with the synthesis split alone, took 727 s, so the three runs differ by no more than the spread between repeated runs of the same kind, and none of the changes is shown to have made CI faster or slower. The synthesis split is kept, because it shortens `make synth` and the place-and-route chain where synthesis is alone. Shortening CI further needs a shorter `top_b`, whose two cases run side by side after its build.


## Sixteen frame slots and the stall cases

A clean clone of commit 2864739, with the sixteen-slot decoder, the new pool and stall cases and the path cuts, passed `.ci/run` with an empty HOME in 944 s (15 min 44 s), beside the eight full-size runs of runs 51 and 16 of `runs/pnr_a.md` and `runs/pnr_b.md` and other benches (load average about 20 to 25 on 15 cores). All 10 planted faults were caught, F10 by `top_b` in 522 s. The time on an idle machine was not measured on this RTL.

## Relock and reset-domain checks

A clean clone of commit 7b89c84 ran `.ci/run` with an empty HOME in 815 s (13 min 36 s) beside the locked seeds of runs 53 and 18, and failed: every bench, the planted faults (10 caught), synthesis, packing and the new reset-domain stage passed, but `tests/flow/test_reset_domains.py::test_project_table_reads` still expected the project's table to hold an entry row, which the last RTL change had made unneeded and which had been removed. The test now checks that the table parses and allows none of the test netlist's entries. A clean clone of commit 3f5ae3e then passed in 938 s (15 min 38 s) beside the release checks and two top-level case runs, with all 39 benches and all 10 planted faults. A clean clone of commit 003b5c9, with the model's gap flag after a `dec_clk` reset, passed in 749 s (12 min 29 s) on a machine with no other runs, with all 39 benches and all 10 planted faults.

## Far catch and the clear check on registers of another reset

A clean clone of commit f0c5174 (RTL of 134e80d, the crossing dump of format 3) passed `.ci/run` with an empty HOME in 677 s (11 min 17 s), beside one routing run of variant B: all 39 benches, all 10 planted faults (F10 by `top_b` in 488 s), 163 flow tests and 349 model tests, and the reset-domain stage on both netlists.

## Crossing outputs that take their side's clear as data

A clean clone of commit 98b20a4 (RTL of 58c964d) passed `.ci/run` with an empty HOME in 631 s (10 min 31 s), beside the release checks' coverage run: all 39 benches, all 10 planted faults (F10 by `top_b` in 464 s), 163 flow tests and 349 model tests, and the reset-domain stage on both netlists.

## A copy that met a vanishing cache file

A clean clone of commit 7b6ecf1 (documents only since 1fc27aa, which had passed in 680 s) failed `.ci/run` with an empty HOME in 606 s. All 39 benches passed and nine planted faults were caught, but the control copy for F9 failed: `flow/faults.py` copied the tree while the flow tests, which `make ci` runs beside it, were writing a byte-code cache in `tests/flow/__pycache__`, and the copy met a temporary file that had already been renamed. The control then counted as failing on the unchanged tree, and F9 had no verdict. Commit 7b6ecf1's successor leaves `__pycache__` and `.pytest_cache` out of the fault copies, which are never an input of a check, and a flow test checks that (seen failing with the old patterns).

## Kept copies for long routes

A clean clone of commit 29bf1da (RTL of 98479d3 with comment changes) passed `.ci/run` with an empty HOME in 776 s (12 min 56 s), beside the release checks' coverage and full-length runs: all 39 benches, all 10 planted faults (F10 by `top_b` in 586 s), 164 flow tests and 349 model tests, and the reset-domain stage on both netlists.

A clean clone of commit 1aad4f3 (the same RTL, with the run records and README of runs 57 and 22) passed `.ci/run` with an empty HOME in 668 s (11 min 8 s) on an otherwise idle machine: all 39 benches, all 10 planted faults (F10 by `top_b` in 466 s), 164 flow tests and 349 model tests.
