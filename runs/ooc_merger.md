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

