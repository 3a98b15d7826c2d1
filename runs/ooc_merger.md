# Out-of-context timing of the bonding merger

The merger (`rtl/core/merger.sv` with `merger_reader.sv`, variant A) was synthesized and placed alone at 133 MHz, a third above the 100 MHz `core_clk`. Yosys 0.69 and nextpnr-ecp5 were used with the default seed.

```
export TMPDIR=/tmp
yosys -p 'read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/c2rx_pkg.sv rtl/common/ram_dp.sv rtl/core/merger_reader.sv rtl/core/merger.sv --top merger; synth_ecp5 -nowidelut -top merger -json merger.json; stat'
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json merger.json --freq 133 --report report.json
```

## Attempts

LUT4, CCU2C, FF, EBR (DP16KD) and LUT RAM (TRELLIS_DPR16X4) are Yosys counts. TRELLIS_COMB is the nextpnr utilisation. Fmax is the final routed figure.

| Attempt | Change | LUT4 | CCU2C | FF | EBR | LUT RAM | MULT | TRELLIS_COMB | Fmax |
|---|---|---|---|---|---|---|---|---|---|
| 1 | first RTL, oldest lost record found by a 16-entry search of the write tracking FIFO | 7,647 | 1,234 | 2,236 | 3 | 17 | 1 | 10,875 | 20.65 MHz |
| 2 | ISCR log in one EBR, read slice by slice after a restart | 3,164 | 1,161 | 1,904 | 4 | 24 | 1 | 6,236 | 52.25 MHz |
| 3 | ring base from a table, read selection registered | 3,173 | 1,176 | 1,923 | 4 | 24 | 0 | 6,273 | 58.07 MHz |
| 4 | admission compares registered one cycle ahead | 3,156 | 1,175 | 1,952 | 4 | 24 | 0 | 6,254 | 63.71 MHz |
| 5 | time base step detected from the input and registered | 3,158 | 1,170 | 1,975 | 4 | 24 | 0 | 6,246 | 72.63 MHz |
| 6 | absence taken from the registered hold test, slice membership of an admission registered | 3,181 | 1,171 | 1,976 | 4 | 24 | 0 | 6,275 | 75.60 MHz |
| 7 | prefetch wants of all slices registered before the choice | 3,167 | 1,171 | 2,067 | 4 | 24 | 0 | 6,261 | 78.93 MHz |
| 8 | admission operands registered before the compares | 3,227 | 1,172 | 2,182 | 4 | 24 | 0 | 6,323 | 86.01 MHz |
| 9 | ring counts select precomputed neighbours | 3,175 | 1,233 | 2,182 | 4 | 24 | 0 | 6,441 | 79.64 MHz |
| 10 | slice, group and presence of an admission registered with its operands | 3,250 | 1,233 | 2,214 | 4 | 24 | 0 | 6,516 | 84.10 MHz |
| 11 | restart counts registered before they are added to the pulse backlog | 3,269 | 1,232 | 2,224 | 4 | 24 | 0 | 6,533 | 86.70 MHz |
| 12 | absence waits for an admission in the same cycle instead of stalling it | 3,260 | 1,220 | 2,224 | 4 | 24 | 0 | 6,496 | 97.03 MHz |
| 12 | the same netlist placed with seeds 1 and 2 | 3,260 | 1,220 | 2,224 | 4 | 24 | 0 | 6,496 | 101.10 / 94.08 MHz |
| 13 | admission outcome registered and applied one cycle later, gap mark fed from a registered offer, winner merged one-hot, command addresses formed a stage ahead, restart absence and restart counts registered | 3,279 | 1,325 | 2,582 | 4 | 24 | 0 | 6,793 | 108.79 / 98.63 MHz |
| 14 | time base step known a cycle ahead, slew boundary moved out of the apply cycle, arrival error in its own stage | 3,256 | 1,325 | 2,696 | 4 | 24 | 0 | 6,770 | 114.92 / 116.02 MHz |
| 15 | round-robin arbiters without a modulo, equality in `later` taken from the operands | 3,688 | 1,298 | 2,700 | 4 | 24 | 0 | 7,136 | 129.67 / 139.53 MHz |
| 16 | entry counts of both tracking FIFOs kept as registers | 3,736 | 1,296 | 2,706 | 4 | 24 | 0 | 7,180 | 145.65 / 140.21 MHz |
| 17 | tracking pointers cut to four bits, hold test reads a per-slice copy of its group's horizon | 3,738 | 1,288 | 2,728 | 4 | 24 | 0 | 7,150 | 143.37 / 141.78 MHz |

## Causes

Attempt 1 searched the write tracking FIFO for the oldest lost record of every slice in the restart cycle and compared the results in a chain, which gave a path of about 50 ns and 4,800 extra LUTs. The ISCR of each admitted record is now written to a small log in EBR, indexed by slice and ring index, and read for one slice per cycle after the restart.

In attempt 2 the ring base address was `slice × 1,397,952`, which Yosys mapped to a MULT18X18D on the path from the prefetch choice to the command register. The base now comes from a table of six constants, and the prefetch choice is registered.

Attempts 3 to 12 each removed the path that the report named: the prefetch test feeding the read command, the arrival error with its two subtractions feeding the admission decision, the time base step detector feeding every stall, the absence test feeding the admission stall, and the sum of pending prefetch buffers feeding the retry counter. For attempt 12 the same-cycle order of an arrival and an expiring hold was reversed, and `release.m` was run again with it and passed. Attempt 9 is slower than attempt 8 with a change that shortens logic, which shows that the figures vary by several MHz with placement alone.

From attempt 13 on, each netlist was placed with seeds 1 and 2 side by side, and the Fmax column gives both.

```
export TMPDIR=/tmp
yosys -p 'read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/c2rx_pkg.sv rtl/common/*.sv rtl/core/merger_reader.sv rtl/core/merger.sv --top merger; synth_ecp5 -nowidelut -top merger -json merger.json; stat'
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json merger.json --freq 133 --report report1.json --seed 1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json merger.json --freq 133 --report report2.json --seed 2
```

Attempt 12 had about 830 endpoints more than nine LUT levels deep, most of them behind `decide_now`. In attempt 13 the decision only fills a set of `apply_*` registers, and the state is written from them in the next cycle. A pick and an absence are held back while an admission is prepared or applied. The same attempt took the overflow and scan candidates of the gap mark into one registered offer with a single compare, moved the gap flag of each slice into the second evaluation stage and merged the winner's fields with an or, formed the read address in a third fetch stage and the write address during admission, and registered the restart absence, the fallback of the newest ISCR and the restart counts for the cycle after `hr_restart`. The ISCR log is now indexed by admission count, because the ring index modulo 32 aliases across the end of a ring of 7,281 records when 18 records are pending.

Attempt 13 still cancelled an apply on every stall, which put the stall term back in front of the per-slice enables. In attempt 14 the time base passes three registers, so a step is known one cycle before `now` takes it and the decision stalls for it. A slew boundary that falls in an apply cycle is handled one cycle later. Only `hr_restart` cancels an apply now. The arrival error got its own preparation stage, because two subtractions and a signed compare in one cycle had become the next path.

In attempt 15 the critical paths of both seeds ran through the round-robin arbiters. `(last + step) % 6` with a register `last` had been built as adders and a remainder. The arbiters now select one of six fixed priority orders. `later` takes equality from its operands beside the subtraction, which removes the zero test behind the carry chain but adds about 430 LUT4.

In attempt 16 the path ran from the read tracking pointers through the full test (`wr - rd == 16`) into `load_read` and the command register. Both tracking FIFOs now keep an entry count, so full is its top bit and empty a five-input test.

Variant B, placed after attempt 16, reached only 103.51 MHz on seed 1. Its path was the hold test, where the horizon of the slice's group passes a three-way multiplexer ahead of two carry chains. In attempt 17 each slice keeps a registered copy of its group's horizon for the hold test. The copy is one cycle older than the horizon of the release test, and an absence already needs three quiet cycles after any event that moves an offset, so the test never sees a stale copy. In variant A the copies are equal and Yosys merges them.

## Result

The merger meets the 133 MHz out-of-context target on seeds 1 and 2. It was not placed inside the full design, so its margin at 100 MHz against placement noise there is not yet shown. The final report lines of attempt 17 were:

```
seed 1
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:    2728/  83640     3%
Info: 	        TRELLIS_COMB:    7150/  83640     8%
Info: Max frequency for clock 'clk': 143.37 MHz (PASS at 133.00 MHz)
seed 2
Info: Max frequency for clock 'clk': 141.78 MHz (PASS at 133.00 MHz)
```

| Figure | Attempt 12 | Attempt 17 |
|---|---|---|
| Fmax, seed 1 | 101.10 MHz | 143.37 MHz |
| Fmax, seed 2 | 94.08 MHz | 141.78 MHz |
| LUT4 | 3,260 | 3,738 |
| CCU2C | 1,220 | 1,288 |
| TRELLIS_FF | 2,224 | 2,728 |
| TRELLIS_COMB | 6,496 | 7,150 |

The critical path on both seeds (6.97 ns and 7.05 ns) is still the hold test of the first evaluation stage: the silence `hold_horizon - newest`, its compare with `HOLD_LIMIT` and the or of all slices into `hold_any`.

Variant B (`-G VARIANT=1` to `read_slang`) was placed with the same commands. After attempt 17 it has 5,582 LUT4, 1,464 CCU2C, 3,254 TRELLIS_FF and 9,410 TRELLIS_COMB, and reaches 139.18 MHz on seed 1 and 131.80 MHz on seed 2 (103.51 MHz on seed 1 after attempt 16). Seed 2 misses 133 MHz by 0.07 ns.

The LUT use of variant A (3,738 LUT4 and 1,288 CCU2C, 7,150 TRELLIS_COMB after attempt 17) is above the 4,000 LUTs that the requirements estimate for the merger, and variant B is higher still. The timing work of attempts 13 to 17 added about 480 LUT4 and 500 flip-flops. The carry cells come mostly from the 22-bit wrap-around comparisons of the evaluation (30 pairwise key compares, the due, pacing and hold tests per slice). EBR use is 4 of the 8 planned.

Both variants were linted and simulated. The full design was not placed with this merger.

No testbench puts `hr_restart` in the cycle in which an admission is applied. A copy of attempt 16 without the cancel (`apply_now = apply_valid`) passed `merger` and failed `merger_spec_a` only on its known case 5 line, so that path is unchecked by simulation.

## With the comparison map

After comparisons of up to 8 bits were mapped to LUTs (`flow/compare_map.v`, commit 77fce92), variant B of the merger was synthesized again with the map (`-G VARIANT=1`, the commands of `flow/ooc.py`) and without it, on the RTL of commit 5d1c1ae, and placed out of context at 133 MHz on seeds 1 and 2.

| Variant B | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|
| without the map | 9,410 | 139.18 MHz | 131.80 MHz |
| with the map | 9,366 | 127.96 MHz | 107.98 MHz |

The map costs the merger up to 24 MHz in variant B, while it gained the decoder 8 MHz. The critical path with the map runs from `jump_next` to `pick_gap` (9.26 ns, 7.61 ns of it routing, seed 2). Leaving the merger out of the map was tried and not kept. `read_slang` hands the core to Yosys as one flat module, so a selection by module name (`* merger* %d`) excludes nothing in `flow/synth.sh`, and the selection must name the merger's cells (`*/*u_merger.*`). That was not run again at full size before this record. Out of context, with the merger unmapped, it reached 149.5 MHz in variant A, and `spi_regs` reached 144.0 MHz. The map still applies to every unit, as in runs 19 and 20 of `runs/pnr_a.md`.


## Cells cut, variant B at 133 MHz

On commit 65ff3b5 the merger packed to 8,869 LUT cells in variant A and 10,894 in variant B, which is 110% and 135% of the 8,056 sites of its region, and neither variant met 133 MHz placed anywhere on the die. It had grown with the gap marks per slice and the repeat of a flagged read. Each netlist below was synthesized alone with the parameters of `c2rx_core.sv` and the flow's settings, and placed with the static placer of the earlier attempts on seeds 1 and 2:

```
yosys -p 'read_verilog -lib +/ecp5/cells_bb.v; read_slang flow/ecp5_blackbox.sv rtl/c2rx_pkg.sv rtl/common/ram_dp.sv rtl/core/merger_reader.sv rtl/core/merger.sv -G VARIANT=1 --top merger; synth_ecp5 -nowidelut -noflatten -top merger -run begin:coarse; proc; techmap -map flow/compare_map.v; synth_ecp5 -nowidelut -noflatten -top merger -run coarse:; stat; write_json merger.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json merger.json --freq 133 --seed 1
```

Each LUT cell of the first netlist was charged to the always block of the flip-flops that it feeds. The main state update took 43%, then the second evaluation stage, the admission preparation, the prefetch choice and the first evaluation stage. The 22-bit wrap-around comparisons were the largest single item: 36 gap-mark compares and 30 pairwise key compares in the second stage, 12 release and catch-up compares and 6 hold tests, each with a 22-bit equality test beside its carry chain.

| Step | Commit | Change | A: LUT4 / CCU2C / FF | B: LUT4 / CCU2C / FF | LUT cells A / B | A seed 1 / 2 | B seed 1 / 2 |
|---|---|---|---|---|---|---|---|
| 0 | 65ff3b5 | start | 4,607 / 1,655 / 2,925 | 6,268 / 1,809 / 3,415 | 8,869 / 10,894 | 127.13 / 127.16 | 106.08 / 117.91 |
| 1 | df32c7e | gap marks compared with the released key only, pairs k < m only, round-robin from two priority searches | 3,932 / 1,160 / 2,859 | 5,428 / 1,314 / 3,357 | 7,024 / 8,884 | 130.60 / 135.17 | 120.60 / 122.62 |
| 2 | 7de1cc0 | one offset adder per group, next write index once per admission, one mark compare per offer, hold test one slice per cycle | 3,991 / 943 / 2,916 | 5,511 / 1,053 / 3,304 | 6,561 / 8,341 | 133.32 / 128.12 | 117.37 / 122.99 |
| 3 | f0cf821 | release and catch-up test on the winner in a fourth stage, silence registered ahead of the hold compare, drop wants registered | 3,792 / 833 / 2,928 | 4,826 / 987 / 3,384 | 6,102 / 7,500 | 129.99 / 140.63 | 117.41 / 114.47 |
| 4 | 2e5ddd6 | `later` from the sign of b − a, pair order from one carry chain with the tie as carry-in | 3,396 / 848 / 2,928 | 4,383 / 1,002 / 3,384 | 5,736 / 7,087 | 151.65 / 145.45 | 132.17 / 126.68 |
| 5 | 13f5f08 | pick registered, record taken in the next cycle | 3,388 / 848 / 2,961 | 4,383 / 1,002 / 3,395 | 5,728 / 7,087 | 147.78 / 126.74 | 141.76 / 127.93 |
| 6 | d27a373 | one adder per ring count and pending count | 3,270 / 764 / 2,961 | 4,274 / 918 / 3,395 | not placed | | |
| 7 | d010213 | write index rewound from the borrow of one subtraction | 3,214 / 764 / 2,961 | 4,183 / 918 / 3,395 | 5,326 / 6,659 | 148.41 / 146.74 | 138.33 / 139.92 |

Fmax is in MHz after routing. In step 1 the gap marks, which every slice had compared with every other slice's key, are compared with the key of the released packet in the cycle after the take, so `ts_gap` and the two group events come a cycle later and still ahead of the first word. Step 3 moved the release and catch-up compares from the six slices to the winner of each group, which needs a fourth evaluation stage and a quiet window of four cycles before a pick. Step 4 changed `later` at exactly half the ISCR range, where a value now counts as later; `formal/murphi/release.m` takes the same definition. The tie-break of the pair order is the carry-in of the subtraction, so the evaluation has no equality test left.

The worst paths moved with each step. On the start netlist of B (seed 1, 9.43 ns, 7.95 ns of it routing) the path ran from `jump_next` through `decide_now` and `pick_now` to the enables of the group registers. After step 2 it was the hold test of B, a subtraction and a compare in one cycle, and after step 4 the pick, whose choice drove the take of every slice in the same cycle. Step 5 registers the pick and takes the record in the next cycle, which an `hr_restart` in that cycle cancels. After step 7 the worst path of both variants and seeds runs from the read tracking count through `read_end` and the fill of a prefetch buffer (B: 7.22 ns, 5.57 ns routing, seed 1). The figures move by up to 20 MHz between seeds and between netlists that differ by a few cells (step 5, variant A), so each single figure above says little on its own.

Tried without effect and not kept:

* The write index given back one slice per scan cycle through one shared subtraction, after a restart. It saved 50 CCU2C and added 113 LUT4 in variant A for the multiplexers and the counts kept for the scan.
* The buffer states written as one next state per buffer instead of by indexed assignments: 4 LUT4 fewer.
* A count per slice of the written records not yet queued for prefetch, in place of the test `used > pending + queued`: 12 CCU2C and 5 LUT4 fewer and 78 flip-flops more in variant A, 29 LUT4 more in variant B.

The hold test for one slice per cycle (step 2) saved 105 CCU2C and added 98 LUT4 in variant A, so it is mostly kept for the shorter path of step 3.

In its region with `flow/ooc.py` (heap placer, block RAMs locked to the merger's sites, target 133.33 MHz):

```
python3 flow/ooc.py --work build/ooc --only merger --jobs 3
```

| Netlist | Variant | LUT cells | Flip-flops | Fill | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| 65ff3b5 | A | 8,869 | 2,925 | 110.1% | refused | refused |
| 65ff3b5 | B | 10,894 | 3,415 | 135.2% | refused | refused |
| d010213 | A | 5,326 | 2,961 | 66.1% | 153.40 | 156.84 |
| d010213 | B | 6,659 | 3,395 | 82.7% | 137.34 | 136.93 |

```
ooc region merger 42 2 94 21: 10894 LUT, 3415 FF, 8056 sites, fill 135.2%
ooc_floorplan.FloorplanError: region merger has 8056 LUT and FF sites for 10894 cells
ooc region merger 42 2 94 21: 6659 LUT, 3395 FF, 8056 sites, fill 82.7%
merger B     clk                                   1   137.34   133.33  met  (u_merger, 5.6 of 7.3 ns routing)
merger B     clk                                   2   136.93   133.33  met  (u_merger, 5.8 of 7.3 ns routing)
ooc: every clock met
```

Both variants now meet the 133 MHz target out of context, placed anywhere and in their region, on seeds 1 and 2. Placed anywhere with the static placer, the netlists of step 7 reached 144.63 and 141.40 MHz in variant A and 131.67 and 136.35 MHz in variant B on seeds 3 and 4, so variant B misses the target on seed 3 by 0.08 ns. Seeds 3 and 4 in the region are given in the next section.

On the RTL of step 7, `merger`, `merger_spec_a`, `merger_spec_b`, `merger_restart` and the quick top-level cases `a_basic`, `a_ci`, `b_basic` and `b_ci` passed (`python3 tests/run.py --build build/tests --only ...`), and `make lint` is clean.

The take of a pick that `hr_restart` cancels is checked by a sweep of the restart over the release of one record in `merger_restart` (`restart_around_release`). A copy of the merger whose take ignores the restart failed it at 5 cycles before the first word of the record (`6 releases, 2 records never released`), and the merger passes it with 210 checks. The full design was not synthesized and placed again with this merger, so the fill of the whole die and the regions of `doc/floorplan.rst` still give the figures of commit ff77d07.

## Seeds 3 and 4 in the region

The merger was placed in its region on seeds 3 and 4 with the flow above. Its netlists come from the RTL of commit 081bb79, the last RTL change, whose merger sources are unchanged since commit d010213, so the cell counts and fills are those of step 7. The block RAM sites come from the full netlists of the same tree (`build/synth/a/c2rx_top_a.json` and `build/synth/b/c2rx_top_b.json`), which were not built again.

```
python3 flow/ooc.py --work build/ooc_s7 --only merger --variants ab --seeds 3 4 --jobs 2
```

The run took 2 minutes 22 seconds and ended with `ooc: 1 clocks or runs missed` and exit status 1. Every cell was inside the region and every block RAM on its site (`ooc check: 8311 cells inside their regions` in variant A, 10,078 in variant B).

| Variant | LUT cells | Flip-flops | Fill | Seed | Fmax | Target | Result | Path, routing of total |
|---|---|---|---|---|---|---|---|---|
| A | 5,326 | 2,961 | 66.1% | 3 | 149.66 | 133.33 | met | `scan_slice` to a `fetch_want` enable, 5.21 of 6.68 ns |
| A | 5,326 | 2,961 | 66.1% | 4 | 143.91 | 133.33 | met | `decide_now` to a `fetch_want` enable, 5.47 of 6.95 ns |
| B | 6,659 | 3,395 | 82.7% | 3 | 132.64 | 133.33 | missed | input half to `operand_member`, 6.06 of 7.54 ns |
| B | 6,659 | 3,395 | 82.7% | 4 | 138.18 | 133.33 | met | input half to `operand_member`, 5.76 of 7.24 ns |

Fmax is in MHz after routing. In the region, variant B meets the target on seeds 1, 2 and 4 and misses it on seed 3 by 0.04 ns, as it did on seed 3 placed anywhere (by 0.08 ns). Variant A meets it on all four seeds.

Both paths of variant B start at a flip-flop of the input halves (named after `free_half` by Yosys) and run through `arrived_slice` (on seed 4 after `arrived_half`) and the group lookup `arrived_group` to the membership bit `member[arrived_group][arrived_slice]` that `operand_member` takes. They have six LUT levels, and their routing runs across most of the region's width and partly back. On seed 3 the net into the last `arrived_group` LUT alone takes 2.28 ns:

```
Info:      logic  0.18  2.42 Source u_core.u_merger.arrived_group_LUT4_Z_D_LUT4_Z_2.F
Info:    routing  2.28  4.70 Net arrived_group_LUT4_Z_D[2] (89,9) -> (54,6)
Info:      logic  0.18  4.88 Source u_core.u_merger.arrived_group_LUT4_Z.F
Info:    routing  1.03  5.91 Net arrived_group[0] (54,6) -> (69,6)
Info: 1.48 ns logic, 6.06 ns routing
Warning: Max frequency for clock 'clk': 132.64 MHz (FAIL at 133.33 MHz)
```

This is not the worst path of step 7 placed anywhere (the read tracking count through `read_end`), so variant B has at least two paths within a few percent of the target. The paths of variant A run from `scan_slice` or `decide_now` through `jump_next`, `take_now` and `drop_now` into the enable of a prefetch register, also at six LUT levels. Hold is not reported out of context.

## Admission operands and hold test, variant B on four seeds

The paths of variant B on seeds 3 and 4 in the region (previous section) ran from the half states through `arrived_slice` and the group lookup `arrived_group` into the membership bit `member[arrived_group][arrived_slice]` of `operand_member`, six LUT levels. The last lines of seed 3 on commit 987cb07:

```
Info:      logic  0.18  7.42 Source u_core.u_merger.operand_member_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:    routing  0.12  7.54 Net operand_member_TRELLIS_FF_Q_DI (68,6) -> (68,6)
Info: 1.48 ns logic, 6.06 ns routing
Warning: Max frequency for clock 'clk': 132.64 MHz (FAIL at 133.33 MHz)
```

Commit 38981fe takes the admitted half and slice from the grant registers (`input_half`, `input_slice`) instead of decoding them from the half states. A half enters `HALF_DECIDE` only at the end of the record that `input_half` is filling, and no slice is granted while either half is in `HALF_DECIDE`, so in every cycle with a half in `HALF_DECIDE` it is `input_half` and its slice is `input_slice`. In the other cycles the operand registers still load, but `operand_valid` is low and nothing downstream uses them. The membership bit is now `own_member[k] = member[group_of[k]][k]`, a function of slice k's own enable and group, selected by the slice alone. No decision moves to another cycle, so `release.m` and `buffer_pipeline.m` are unchanged.

With that change alone (the command below on commit 38981fe), variant A reached 149.95, 143.00, 142.39 and 153.66 MHz and variant B 139.20, 147.02, 143.10 and 132.84 MHz on seeds 1 to 4, so B missed the target on seed 4 (5.3 of 7.5 ns routing). That path ran from `hold_slice` through the group lookup and the horizon multiplexer (four LUT levels) into the 22-bit subtraction of `hold_silence`. Commit 3374c6d registers the hold test's operands instead: the horizon of the slice's group, its newest ISCR and the newest ISCR plus `HOLD_LIMIT`. The test in the next stage forms the silence and the silence less `HOLD_LIMIT` side by side and takes expiry from their signs, since `HOLD_LIMIT` ≤ silence < 2^21 holds exactly when neither is negative. The operands are sampled in the cycle in which the silence was sampled before, so expiry is seen in the same cycle. The sum register resets to `HOLD_LIMIT` so that the first test after a reset also matches the old one. Commit 3374c6d also takes `own_member` for the membership tests of the first evaluation stage.

Before committing, a copy of the merger with a simulation monitor was run through `merger`, `merger_spec_a`, `merger_spec_b` and `merger_restart`. The monitor compared the old half and slice selection and membership bit with the new ones in every cycle with a half in `HALF_DECIDE` (174,268 cycles), and the old silence and expiry with the new ones in every cycle out of reset (56,557,112 cycles, 40,496,085 of them expired). It found no difference. The monitor was not committed.

```
python3 flow/ooc.py --work build/ooc --only merger --variants ab --seeds 1 2 3 4 --jobs 4 --netlist-a /work/main/build/synth/a/c2rx_top_a.json --netlist-b /work/main/build/synth/b/c2rx_top_b.json
```

The run before the change (commit 987cb07, the same command with `--work build/ooc_before`) ended with `ooc: 1 clocks or runs missed`, and the run on commit 3374c6d with `ooc: every clock met`. The block RAM sites come from the full netlists of `/work/main/build/synth`, which were not built again.

| Variant | Seed | Before, MHz | After, MHz | Path after, routing of total |
|---|---|---|---|---|
| A | 1 | 153.40 | 141.94 | read tracking count (`read_data_now`) into a register of the state update, 5.39 of 7.05 ns |
| A | 2 | 156.84 | 140.04 | read tracking count into the state update, 5.49 of 7.14 ns |
| A | 3 | 149.66 | 151.42 | read tracking count into the state update, 4.95 of 6.60 ns |
| A | 4 | 143.91 | 146.71 | read tracking count into the state update, 5.16 of 6.82 ns |
| B | 1 | 137.34 | 146.16 | `pending` through the prefetch extend test into a registered want, 4.32 of 6.84 ns |
| B | 2 | 136.93 | 140.86 | a take register into a register of the state update, 5.62 of 7.10 ns |
| B | 3 | 132.64 | 146.80 | read tracking count into a register of the state update, 5.16 of 6.81 ns |
| B | 4 | 138.18 | 143.08 | hold operands through the silence subtraction into `hold_a`, 5.11 of 6.99 ns |

The target is 133.33 MHz. Variant A has no group lookup, and its figures moved by placement alone, down to 140.04 MHz on seed 2. Variant B now meets the target on all four seeds with at least 0.40 ns of slack.

| Netlist | Variant | LUT4 | CCU2C | FF | LUT cells | Fill |
|---|---|---|---|---|---|---|
| 987cb07 | A | 3,214 | 764 | 2,961 | 5,326 | 66.1% |
| 3374c6d | A | 3,207 | 776 | 3,005 | 5,347 | 66.4% |
| 987cb07 | B | 4,183 | 918 | 3,395 | 6,659 | 82.7% |
| 3374c6d | B | 4,156 | 930 | 3,439 | 6,660 | 82.7% |

On commit 3374c6d, `python3 tests/run.py --build build/tests --jobs 4 --only merger --only merger_spec_a --only merger_spec_b --only merger_restart --only top_a --only top_b` passed:

```
PASS  merger               132763 passed, 0 failed (26 s)
PASS  top_a                851 passed, 0 failed (903 s)
PASS  top_b                673 passed, 0 failed (1018 s)
PASS  merger_spec_a        219 passed, 0 failed (145 s)
PASS  merger_spec_b        37 passed, 0 failed (40 s)
PASS  merger_restart       210 passed, 0 failed (114 s)
tests: 6 passed, 0 failed
```

`make lint` is clean. The top-level benches were run on commit 3374c6d only, and commit 38981fe was simulated only with the monitor copy of the four merger benches. `make model` was not run, because no decision changed its cycle and rumur is not installed on this machine. No latency or documented figure changed, so `tests/flow` was not run. The full design was not synthesized or placed with this merger, and hold is not reported out of context.
