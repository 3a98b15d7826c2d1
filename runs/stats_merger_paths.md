# Statistics and merger paths out of context

The group statistics of the register file and the bonding merger were timed out
of context before and after the changes of commits ffb1b71 and 238c61d, with
the flow of `flow/ooc.py` as it stands (heap placer, every clock a third above
its rate, `core_clk` at 133.33 MHz). The netlists came from `make synth-a
synth-b` in the same tree. Before is commit 7d2a8c1, the RTL of the release.

```
python3 flow/ooc.py --work build/ooc_before --only shell --no-shell-regions --seeds 1 2 --jobs 2
python3 flow/ooc.py --work build/ooc_before_ma --only merger --variants a --seeds 1 2 --jobs 2
python3 flow/ooc.py --work build/ooc_before_mb --only merger --variants b --seeds 1 2 --jobs 2 --box 2,2,54,21
```

The after runs used the same commands with other work folders. Merger B does
not fit its region of `flow/floorplan.py` (6,810 cells for 5,776 sites), so it
was placed in the box x 2 to 54, y 2 to 21, which has the 8,056 sites of the
merger's earlier region and takes it to 84.5% fill. Merger A was placed in its
own region (94.9% fill).

## Group statistics

On seed 1 the path ran from a group's membership register through seven LUTs
of the masked event count into the carry chain of the dropped-packet sum, and
from its carry out through the wrap flag into the snapshot register:

```
clk-to-q  0.40  0.40  u_shell.u_regs.u_stats.member[2]_TRELLIS_FF_Q_1.Q
routing   1.58  6.34  ... -> u_shell.u_regs.u_stats.gen_group[2].drop_CCU2C_S1_2$CCU2_COMB0.A
logic     0.33  7.36  u_shell.u_regs.u_stats.next_LUT4_Z_16_D_CCU2C_S0$CCU2_COMB0.F
setup     0.00  8.59  u_shell.u_regs.u_stats.held[2]_TRELLIS_FF_Q_99.M
Warning: Max frequency for clock '$glbnet$core_clk': 116.39 MHz (FAIL at 133.33 MHz)
```

The slice events were registered on entry, but the membership mask and the
popcount of six slices were left in front of each counter's adder. The fix
masks and sums each group's events in the entry register, with the membership
that the counting cycle had used (the decode of the settings in that cycle), so
every event is still counted in the same cycle and the member register is gone.

With that alone (`build/ooc_after`) `core_clk` fell to 113.03 and 118.74 MHz.
The next path ran from the write decode of the register file (`apply_stats_field`,
`hit_stats`) through the snapshot or clear test of a deviation
(`deviation_waits`) and the limit test into the carry chain of the deviation
count. Two changes followed. The register file now decodes a snapshot and a
clear strobe per group into flip-flops in the cycle in which it decodes the
address, which is the cycle that `apply_valid` is loaded, and the deviation
count is incremented ahead and the late `over` only selects the sum. With the
strobes alone (`build/ooc_after2`) seed 1 reached 132.57 MHz on the clear strobe
through `deviation_waits` into the deviation count, and seed 2 met at 138.20.
With both, the statistics are off the limiting paths:

```
Info: Max frequency for clock '$glbnet$core_clk': 134.01 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 134.57 MHz (PASS at 133.33 MHz)
```

The limiting paths after the change are the counter engine's pick of group 8
into its pending count (seed 1, 7.46 ns, 5.60 ns of it routing) and the
read-back of a snapshot field through the group and field multiplexer into
`stats_held` (seed 2, 7.43 ns, seven LUTs). Nothing seen at the ports or
registers changed, so `doc/interface.rst` and `model/c2rx/stats.py` were not
changed.

## Merger

On seed 1 of variant A the path ran from `time_jump` and `apply_valid` through
the or of the nine terms that hold a drop back (`drop_blocked`), the drop
decision and the take of the slice into the clock enable of a slice register
of the state update. Yosys named the first LUTs after `jump_next` and
`decide_now`, which gave the path its name in `runs/ooc_summary.md`:

```
clk-to-q  0.40  0.40  u_core.u_merger.jump_next_TRELLIS_FF_DI.Q
logic     0.18  1.03  u_core.u_merger.decide_now_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
logic     0.18  3.81  u_core.u_merger.drop_now_LUT4_Z_A_LUT4_A.F
logic     0.18  6.94  u_core.u_merger.fetch_want_LUT4_Z_3_D_LUT4_Z_A_TRELLIS_FF_Q_CE_LUT4_Z.F
setup     0.00  7.53  ..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2.CE
Warning: Max frequency for clock 'clk': 132.75 MHz (FAIL at 133.33 MHz)
```

Seed 2 had the same path at 7.11 ns. Every term of `drop_blocked` except
`hr_restart` is a register, so the merger now keeps `drop_held`, which is
registered from the next value of each of them (the preparation, the decision,
the pick, the coming time step, the scan and the restart wait), and forms
`drop_blocked` from `drop_held`, `hold_any` and `hr_restart`. A drop happens in
exactly the cycles it did before. `hold_any` stays a term of its own, because
the first form took the expired hold test into `drop_held` too and put the
silence subtraction in front of it. That form gave merger A 150.01 and 145.37
MHz, but merger B 130.98 MHz on seed 1, on the hold test into `drop_held`.

The full-size paths of run 12 of `runs/pnr_b.md` (seed 3 from the core's
boundary register of the slice groups into the ring keys, seed 4 into the
admission operands) both start at `slice_group` or `slice_enable`, which the
merger decoded without a register into `group_of`, `member` and `own_member`
and used in the evaluation, the admission operands and the gap flags. The
merger now decodes them into registers, so a setting reaches the merger one
cycle later and every stage still reads the same membership. The settings
change only while the slices concerned are absent (`doc/units/merger.rst`,
Requirements on neighbours), and the unit document says so.

## Results

Fmax after routing in MHz, target 133.33 for `core_clk` and `clk`.

| Run | Seed 1 | Seed 2 | Limiting path after |
|---|---|---|---|
| shell `core_clk` before | 116.39 | 123.64 | |
| shell `core_clk` after | 134.01 | 134.57 | counter pick (seed 1), statistics read-back (seed 2) |
| merger A before | 132.75 | 140.57 | |
| merger A after | 138.50 | 146.84 | read tracking count into the read command (seed 1), pending count into the prefetch want (seed 2) |
| merger B, box, before | 147.43 | 142.65 | |
| merger B, box, after | 147.17 | 141.12 | |

Every other shell clock met its target before and after (after: `eth_clk`
199.56 and 197.01 MHz against 167, `hram_clk` 148.50 and 156.84). Merger A has
5,471 LUT cells and 3,106 flip-flops after against 5,481 and 3,099 before,
merger B 6,789 and 3,572 against 6,810 and 3,535.

Logic levels ahead of each flip-flop (`flow/logic_depth.py`, a carry chain is
one level), on the shell-only netlist (`build/*/synth/shell/c2rx_shell_only.json
--top c2rx_top`) and on the merger netlists (`build/*/merger_?/merger.json --top
merger`):

| Netlist | Before | After |
|---|---|---|
| shell, `core_clk` | 23 flip-flops at 8 levels and 109 at 7; the statistics' live values 9 at 8 and 6 at 7 | 10 at 8 and 137 at 7; the statistics at 6 levels at most |
| merger A | 165 at 7, 158 of them in the state update | 49 at 7 |
| merger B | 116 at 7, 112 in the state update | 53 at 7 |

## Checks

Both changes keep every decision in its cycle, so every bench must pass
unchanged. On commit 238c61d, `python3 tests/run.py --quick --jobs 3` passed
(`tests: 39 passed, 0 failed`), among them `merger` with 280,602 checks,
`merger_spec_a` 245, `merger_spec_b` 40, `merger_restart` 261, `spi_regs` 129,
`spi_regs_b` 131, `spi_regs_spec_a` 327, `spi_regs_spec_b` 328, `top_a` 852
and `top_b` 721 (with `b_ci` 451). The statistics cases passed as well:
`a_stats`, `a_faults` (322) and `a_noise` with 1,134 checks in all, and
`b_stats` (290) and `b_faults` (306), run with `--only top_a` or `--only top_b`
and `--case`. The check counts were not compared with runs on the release RTL.

The benches were also run on a copy of the tree with two simulation monitors,
which were not committed. One compared `drop_held` in every cycle out of reset
with the or of the registers that it stands for. The other rebuilt the former
event and membership registers of the statistics and compared their masked
sums with the new entry registers in every cycle. `merger`, `merger_spec_a`,
`merger_spec_b`, `merger_restart`, the four register benches and the top-level
cases `b_stats`, `b_ci` and `b_faults` (1,047 checks) passed with both monitors
quiet, on the statistics before the strobe change. Each monitor was seen to
fail once on a copy with a planted fault. Without the pick term in `drop_held`,
`merger` stopped after 124.8 us with `MONITOR drop_held differs at 124785000`,
and without the membership mask of the frame-loss sum, `b_ci` stopped after
7.34 ms with `MONITOR group_stats events differ at 7342810000`.

The planted fault F10 follows its line into the new membership decode in
`flow/faults.tsv`. `flow/faults.py` on a table of F1, F4 and F10 alone (`--jobs
2 --first top_`) passed its controls and caught all three, F10 by `top_b` in
398 s.
`make lint` is clean.

## Not checked

Seeds 3 and 4 were not run. The merger was not placed at full size, so the
paths of run 12 are cut at their cause but not timed again. Out of context the
merger's inputs are ports, and the core's boundary register is not there. The shell
was placed without its regions, which cannot hold the register file with the
statistics. Hold is not reported out of context.

## Restart copies and the prefetch register, not kept

The full-size runs 51 and 16 (`runs/pnr_a.md`, `runs/pnr_b.md`) still fail a few `core_clk` inputs at 105 MHz in the merger: the core's boundary register of the HyperRAM restart into the prefetch queues' state (-0.549 ns on A seed 2), the prefetch LUT RAM into the out reader's skid, and the arrived slice's ring count into the admission operand. A change gave the merger four registered copies of the restart (one each for the command and write side, the read tracking, the slice pointers and the admission control, 43, 18, 318 and 11 inputs against 351 on the one register), read the prefetch RAM through the block RAM's output register with a skid one word deeper, and registered the ring count ahead of its compare. Every merger and register bench and the quick set passed on it. Out of context merger A then reached 128.06 and 135.19 MHz on seeds 1 and 2, against 141.66 and 148.48 on the same box (2,2 to 54,22) before, on the read-word count into a slice's buffer state (5 LUTs, 6.51 ns of routing), and merger B 139.33 and 137.93 against 145.50 and 137.32. Because merger A lost its out-of-context margin, the change was not merged. Its full-size effect was not measured.
