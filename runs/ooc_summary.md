# Out-of-context timing in regions and boxes

`make ooc` (`flow/ooc.py`) timed every core unit inside its own rectangle of `flow/floorplan.py` and the shell units in the shell-only build with the real pins, until the boxes of the section In boxes of their own replaced those rectangles for this timing. The figures below come from the RTL of commit b3375e8 and the flow of commit 75eaef6, with Yosys 0.69 and nextpnr-ecp5 0.11.1 on seeds 1 and 2. That flow placed the shell with the static placer and every core unit with the heap placer, and the flow now uses the heap placer for the shell as well.

## Method

A core unit is synthesized alone and its cells are renamed to their names in the full netlist (`u_core.g_decoder[0].u_decoder.` and so on). The pre-place hook `flow/ooc_region.py` creates the unit's rectangle, constrains every logic cell to it and locks the unit's block RAMs and multipliers to the sites that `floorplan.py` picks when it is given every block RAM and multiplier of the full netlist of the same variant (`build/synth/<variant>/c2rx_top_<variant>.json`). The three units of a slice share one region in the full design, so they are placed together (`ooc_slice` in `flow/ooc_units.sv`: deinterleaver, demapper, receive buffer and parser). The decoders are placed in both decoder regions.

The shell-only build joins the shell netlist of `flow/synth_shell.sh` with a core stand-in (`flow/ooc_standins.sv`, every core port on a flip-flop) as `flow/synth.sh` joins the real core, and it is placed with `constraints/c2rx.lpf` (real pins and I/O standards) and the ten shell regions. The paths from the I/O cells into each region are part of each clock's figure there, and `flow/io_delays.py` lists the routed delay of every net that leaves or enters an I/O cell.

`floorplan.py` cannot be imported as it stands, because executing it runs its whole pre-place step. `flow/ooc_floorplan.py` therefore takes only the part of the file up to its last function (imports, `REGIONS`, `UNITS` and the functions) and calls `attribute`, `place_block_rams` and `place_multipliers` from there, so the table is not copied.

Every clock is constrained a third above its nominal rate, and the MAC clocks at 167 MHz as planned (166.7 MHz would be a third above 125 MHz). The LPF's port clocks are raised by a pre-pack script, and each PLL output is set from the `FREQUENCY_PIN` attribute of its cell. nextpnr runs with `--timing-allow-fail` so that a miss still gives its figure, and `flow/ooc.py` then fails on every clock below its target, on a clock without a target or without a figure, and on every run that fails or runs past its time limit.

| Clock | Nominal | Target |
|---|---|---|
| `core_clk` (`clk` of a unit), `hram_clk`, `hram_clk90`, `link_clk[0..5]`, `hr_rwds` | 100 MHz | 133.3 MHz |
| `dec_clk` | 90 MHz | 120.0 MHz |
| `eth_clk`, `eth_clk90`, `rgmii_rxc` | 125 MHz | 167.0 MHz |
| `ts_clk` (`ref_27m`) | 27 MHz | 36.0 MHz |

## Checks

A region that cannot hold its unit must fail the run. `ooc_region.py` refuses a rectangle with fewer LUT or flip-flop sites than the unit has cells before placement starts, and the pre-route hook `flow/ooc_check.py` fails the run if any constrained cell lies outside its rectangle or any block RAM or multiplier is off its site. `tests/flow/test_ooc.py` shows each of these failing on a small unit (a 64-bit counter and one block RAM, `tests/cases/flow/ooc_small.sv`): a 4-tile-wide region that holds its cells but not its 32-cell carry chain makes the heap placer stop with `Unable to find legal placement`, a one-tile region is refused before placement, and a run without the region hook fails the check.

Every run uses the heap placer, which keeps the cells inside their regions while it spreads them. The static placer spreads over the whole die and moves the cells into their regions only when it legalises, and on the 4-tile region above it loops (stopped after 300 s in strict legalisation) where the heap placer stops with the error. Where both finished, on slice0 A seed 1, the static placer reached 142.7 MHz on `clk` and the heap placer 139.5 MHz. Nearly full regions kept both placers busy for over half an hour (below), so every nextpnr run of `flow/ooc.py` has a time limit (`--timeout`, 3600 s unless given) and a run that reaches it fails.

## Results

Every slice and merger A meet their targets on both seeds. The decoders and the shell did not finish placement in their regions, so they have no figure, and merger B does not fit its region. The run was `python3 flow/ooc.py --only slice0 slice1 slice2 slice3 slice4 slice5 merger shell --jobs 2 --timeout 2400` (the decoder runs are described below). It took 66 minutes and ended with `ooc: 4 clocks or runs missed` and exit status 1.

| Region | Variant | Clock | Seed 1 | Seed 2 | Target | Result | Worst path ends in (seed 1; seed 2) |
|---|---|---|---|---|---|---|---|
| slice0 | A | `clk` | 139.5 | 145.9 | 133.3 | met | parser; demapper |
| slice0 | A | `dec_clk` | 172.9 | 185.1 | 120.0 | met | receive buffer; demapper |
| slice0 | B | `clk` | 145.0 | 140.0 | 133.3 | met | demapper; demapper |
| slice0 | B | `dec_clk` | 174.1 | 193.8 | 120.0 | met | receive buffer; demapper |
| slice1 | A | `clk` | 148.2 | 145.5 | 133.3 | met | demapper; parser |
| slice1 | A | `dec_clk` | 176.6 | 188.7 | 120.0 | met | receive buffer; demapper |
| slice1 | B | `clk` | 145.6 | 142.6 | 133.3 | met | parser; deinterleaver |
| slice1 | B | `dec_clk` | 181.9 | 186.9 | 120.0 | met | demapper; demapper |
| slice2 | A | `clk` | 139.8 | 146.0 | 133.3 | met | deinterleaver; deinterleaver |
| slice2 | A | `dec_clk` | 180.4 | 187.0 | 120.0 | met | receive buffer; demapper |
| slice2 | B | `clk` | 144.1 | 139.4 | 133.3 | met | demapper; deinterleaver |
| slice2 | B | `dec_clk` | 183.5 | 182.9 | 120.0 | met | receive buffer; demapper |
| slice3 | A | `clk` | 138.0 | 145.0 | 133.3 | met | deinterleaver; demapper |
| slice3 | A | `dec_clk` | 187.7 | 185.1 | 120.0 | met | receive buffer; demapper |
| slice3 | B | `clk` | 135.9 | 145.0 | 133.3 | met | demapper; deinterleaver |
| slice3 | B | `dec_clk` | 195.6 | 190.0 | 120.0 | met | demapper; demapper |
| slice4 | A | `clk` | 144.8 | 144.5 | 133.3 | met | parser; parser |
| slice4 | A | `dec_clk` | 197.0 | 195.7 | 120.0 | met | demapper; demapper |
| slice4 | B | `clk` | 149.8 | 147.2 | 133.3 | met | demapper; demapper |
| slice4 | B | `dec_clk` | 197.1 | 192.0 | 120.0 | met | demapper; demapper |
| slice5 | A | `clk` | 142.5 | 138.2 | 133.3 | met | parser; demapper |
| slice5 | A | `dec_clk` | 182.9 | 185.5 | 120.0 | met | receive buffer; receive buffer |
| slice5 | B | `clk` | 145.5 | 143.1 | 133.3 | met | demapper; demapper |
| slice5 | B | `dec_clk` | 185.3 | 193.0 | 120.0 | met | demapper; receive buffer |
| merger | A | `clk` | 148.3 | 147.3 | 133.3 | met | merger |

Fmax is in MHz after routing. Each slice region holds 2,415 LUT cells (2,412 in variant B), 2,008 flip-flops, 16 block RAMs and one multiplier, at 46% (slice4) to 76% (slices 0, 2 and 3) fill, and the merger's region holds 7,125 LUT cells and 2,728 flip-flops at 88%. The closest figure is slice3 B on seed 1, 2.6 MHz above the target, where 4.9 of the 7.4 ns path are routing. Seed 1 report lines:

```
slice3 B  ooc region slice3 77 71 94 93: 2412 LUT, 2008 FF, 3168 sites, fill 76.1%
slice3 B  Info: Max frequency for clock     'clk': 135.94 MHz (PASS at 133.33 MHz)
slice3 B  ooc check: 4450 cells inside their regions
merger A  ooc region merger 42 2 94 21: 7125 LUT, 2728 FF, 8056 sites, fill 88.4%
merger A  Info: Max frequency for clock 'clk': 148.28 MHz (PASS at 133.33 MHz)
```

## Slices on the RTL of this revision

The slices were timed again on the core RTL of commit fe2a789 (the deinterleaver with the link SYNC state and the BLOCK_START sequence check, and the datapath resets removed), on a clone of commit 05d316c: `make synth-a synth-b`, then `python3 flow/ooc.py --work build/ooc --only slice0 slice1 slice2 slice3 slice4 slice5 --jobs 3 --timeout 2400`. It took 10 minutes and ended with `ooc: every clock met`. A slice region now holds 2,458 LUT cells and 2,034 flip-flops (2,415 and 2,008 before), at 73.5 to 77.6% fill in the four narrow regions. Figures in MHz, seeds 1 and 2:

| Slice | `clk` A | `dec_clk` A | `clk` B | `dec_clk` B |
|---|---|---|---|---|
| slice0 | 142.35, 138.77 | 182.15, 181.23 | 140.41, 146.26 | 185.91, 190.01 |
| slice1 | 142.78, 145.35 | 186.57, 185.12 | 140.19, 146.33 | 191.90, 192.42 |
| slice2 | 134.44, 145.75 | 183.55, 183.69 | 145.50, 139.59 | 176.40, 171.79 |
| slice3 | 138.45, 140.27 | 181.98, 186.85 | 139.84, 143.14 | 185.12, 189.25 |
| slice4 | 142.49, 148.08 | 194.93, 194.14 | 148.63, 146.43 | 191.98, 197.01 |
| slice5 | 144.26, 139.90 | 196.23, 169.29 | 145.33, 140.13 | 184.81, 184.74 |

The closest is slice2 A on seed 1, 1.1 MHz above its 133.33 MHz target, on a parser path with 4.9 of 7.4 ns in routing. The merger, the decoders and the shell were not run on this RTL here.

## Misses

The merger and the shell were timed again later: the merger meets 133.33 MHz in its region on seeds 1 to 4 in both variants (`runs/ooc_merger.md`, last section), and the shell, placed anywhere on the die because its regions cannot hold the HyperRAM controller, meets every clock a third above its rate on seeds 1 to 4 (`runs/shell_mac_timing.md`, "Every shell fix together"). The misses below are those of the RTL of commit b3375e8.

**Decoders.** Each decoder packs to 16,549 LUT cells and 14,853 flip-flops, 85.5% of the sites of `decoder0` and 84.0% of `decoder1`. With the heap placer, no decoder run finished its first placement iteration. A later run of both on seed 1 (`python3 flow/ooc.py --only decoder0 decoder1 --variants a --seeds 1 --jobs 2 --timeout 2400`) ended with `nextpnr ran past 2400 s` for each, still in that iteration, and earlier runs on seeds 1 and 2 were stopped by hand after 4 to 22 minutes. The static placer on `decoder0` ran 17 minutes of global placement with its overlap held at 32 to 35% of the LUT cells (it ends at about 20% for a slice), and was stopped too. Grouped by clock, clock enable and set or reset net, the decoder's flip-flops alone need 7,643 of the region's 9,680 slices (79%, two flip-flops per slice, `python3 flow/ooc_control_sets.py build/ooc/decoder0_a/decoder0.json`), and each of those slices must also take its two LUTs, so the region is likely too full to legalise. The decoder out of context therefore has no figure in its region, and the whole-die figure below is the last one.

**Merger, variant B.** The merger of variant B packs to 9,366 LUT cells and 3,254 flip-flops, 116% of the 8,056 LUT sites of its region, so `ooc_region.py` refuses it before placement on both seeds:

```
ooc region merger 42 2 94 21: 9366 LUT, 3254 FF, 8056 sites, fill 116.3%
ooc_floorplan.FloorplanError: region merger has 8056 LUT and FF sites for 9366 cells
```

**Shell.** The shell-only build did not legalise in its regions. With the static placer both seeds ended global placement at about 20% overlap and were still in `Strict legalising 12458 cells...` when the 2400 s limit stopped them. Seed 1 was then placed by hand with the heap placer and the same hooks, which `flow/ooc.py` now uses, and nextpnr stopped after 33 minutes:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_4$CCU2_COMB0' of type 'TRELLIS_COMB' after 52864904 attempts, check constraints and utilisation.
```

So no shell clock has a figure yet, and the paths from the I/O cells into the regions remain untimed. The fill of the shell regions, from `ooc_region.py`, and the slices that their flip-flops need (`python3 flow/ooc_control_sets.py build/ooc/synth/shell/c2rx_shell_only.json`) point at the link regions beside banks 7 and 2 and at the register file:

| Region | Tiles | LUT | FF | Fill | Slices for the flip-flops |
|---|---|---|---|---|---|
| link0 | 54 | 281 | 369 | 85% | 194 of 216 (90%) |
| link1 | 54 | 273 | 368 | 85% | 194 of 216 (90%) |
| link3 | 54 | 283 | 373 | 86% | 196 of 216 (91%) |
| link4 | 78 | 266 | 365 | 59% | 192 of 312 (62%) |
| link2, link5 | 132 | 285, 272 | 377, 368 | 36%, 35% | 38%, 37% |
| hyperram | 133 | 794 | 710 | 75% | 69% |
| mac | 570 | 3,171 | 3,416 | 75% | 76% |
| regs | 513 | 3,665 | 1,968 | 89% | 49% |
| timestamp | 138 | 467 | 391 | 42% | 36% |

Each link region of 6 by 9 tiles holds two clock domains (`link_clk[k]` and `core_clk`) in 26 flip-flop groups, and 90% of its slices are needed for the flip-flops alone. Only the region sizes of `flow/floorplan.py` can change that, and they were not changed here.

## On the release RTL

`make ooc` ran on commit 292e9b1, whose RTL is that of the release (commit 0e141bc), with the netlists of both variants from `make synth` and the regions of `flow/floorplan.py` as they stand. It ended after 646 s with `ooc: 26 clocks or runs missed`. The shell-only build could not be joined, because the core stand-in lacked the statistics ports that the core gained with the group statistics. With the stand-in given those ports (commit 099e0ed, and a flow test that compares its ports with the core's), the shell ran alone on seeds 1 to 4 (`python3 flow/ooc.py --work build/ooc --only shell --seeds 1 2 3 4 --jobs 4`) and failed to place on every seed.

| Unit | Seed 1 | Seed 2 | Cause |
|---|---|---|---|
| slice0 A | `clk` 144.55, `dec_clk` 182.72 | no legal placement | a full region: the heap placer found no site for a parser flip-flop |
| slice0 B | no legal placement | `clk` 144.89, `dec_clk` 195.43 | as above |
| slice1 A | `clk` 140.90, `dec_clk` 191.98 | `clk` 147.10, `dec_clk` 177.21 | met |
| slice1 B | `clk` 145.79, `dec_clk` 187.09 | `clk` 143.60, `dec_clk` 187.27 | met |
| slice2 to slice5, A and B | refused | refused | 1,848 or 2,024 LUT and FF sites for 2,516 to 2,526 cells |
| decoder0 A | 109.58 | 110.49 | the iteration pool's stop limit, 3.35 ns logic and 5.77 ns routing |
| decoder1 A | 107.08 | 116.35 | as above |
| merger A | 132.75 | 140.57 | the jump decision, 1.65 ns logic and 5.88 ns routing |
| merger B | refused | refused | 5,776 LUT and FF sites for 6,810 cells |
| shell, seeds 1 to 4 | no legal placement | no legal placement | register file region 95.4% full |

The figures are MHz against 133.33 (`clk`) and 120 (`dec_clk`). The slice regions were made lower when the shell regions were sized beside their pins (commit 66b8423), after the slice runs above, and the register file's region was sized before the group statistics were added to it, so both now hold less than their units. At full size the regions act only through the locked block RAMs (`runs/pnr_regions.md`), so these refusals do not touch runs 50 and 15 of the full-size records. The decoder's path from `pool_rate` into `pool_stop` (the limit E of the iteration pool, a carry chain and four LUT levels) came with the pool, after the decoder's in-region figures of 133.96 and 133.42 MHz. At full size `dec_clk` meets 90 MHz on every seed of runs 50 and 15 (90.66 to 97.30 MHz). No region and no RTL was changed after this run, because either would change the netlist or the block RAM sites of the release.

Without the shell's regions (`python3 flow/ooc.py --work build/ooc_noregions --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 4`, 620 s) the shell-only build places and routes on all four seeds. Every shell clock meets its target except `core_clk`:

| Clock | Target | Seeds 1 to 4 |
|---|---|---|
| `core_clk` | 133.33 | 116.39, 123.64, 117.26, 126.10 (missed) |
| `eth_clk` | 167 | 189.04 to 197.94 |
| RXC | 167 | 196.08 to 232.40 |
| `hram_clk` | 133.33 | 141.56 to 149.90 |
| links | 133.33 | 206.48 to 301.20 |
| `ts_clk` | 36 | 219.83 to 238.89 |

The MAC buffer's reads keep 3.81 to 4.19 ns of margin behind the DP16KD output register. The `core_clk` path on seed 1 runs from a group's membership register of the statistics (`u_stats.member[2]`) through eight LUT levels into the carry chain of that group's dropped-packet sum, 5.9 of 8.6 ns of it routing. At full size `core_clk` meets 100 MHz on the seeds of runs 50 and 15, but the statistics leave the shell without the third of margin that the other shell clocks have.

The statistics and the merger were changed after this run, and their paths and figures before and after are in `runs/stats_merger_paths.md`.



## In boxes of their own

The floorplan regions tile the die, so on the release RTL they no longer held slices 2 to 5, merger B or the register file. Every unit is now timed in a box of its own instead (`doc/floorplan.rst`, Out-of-context boxes). `flow/ooc.py --count` packed every unit and the shell-only build and wrote their LUT and flip-flop counts, longest carry chains and locked block RAM and multiplier sites, and `flow/ooc_boxes.py` sized the boxes of `flow/ooc_boxes.tsv` from them at about 75% fill, over each unit's median tile in the release's reference runs (variant A seed 1, variant B seed 4). The full-size rectangles of `flow/floorplan.py`, which choose the locked sites, did not change.

`make ooc` then ran on the release RTL with the flow of commit 21744f4, on seeds 1 and 2 with four jobs. It took 72 minutes and ended with `ooc: 8 clocks or runs missed` and exit status 2. Figures in MHz after routing:

| Unit | Variant | Clock | Seed 1 | Seed 2 | Target | Result |
|---|---|---|---|---|---|---|
| slice0 | A | `clk` | 132.38 | 131.06 | 133.33 | missed |
| slice0 | A | `dec_clk` | 186.85 | 191.83 | 120.00 | met |
| slice0 | B | `clk`, `dec_clk` | 144.68, 176.93 | 146.48, 194.59 | 133.33, 120.00 | met |
| slice1 | A | `clk`, `dec_clk` | 145.43, 196.97 | 144.78, 184.47 | 133.33, 120.00 | met |
| slice1 | B | `clk`, `dec_clk` | 141.38, 180.57 | 151.98, 195.12 | 133.33, 120.00 | met |
| slice2 | A | `clk`, `dec_clk` | 137.16, 171.44 | 138.60, 185.01 | 133.33, 120.00 | met |
| slice2 | B | `clk`, `dec_clk` | 145.24, 190.44 | 144.63, 163.77 | 133.33, 120.00 | met |
| slice3 | A | `clk`, `dec_clk` | 142.82, 196.23 | 142.07, 191.64 | 133.33, 120.00 | met |
| slice3 | B | `clk`, `dec_clk` | 138.75, 178.03 | 139.80, 198.57 | 133.33, 120.00 | met |
| slice4 | A | `clk`, `dec_clk` | 139.12, 195.24 | 134.92, 197.01 | 133.33, 120.00 | met |
| slice4 | B | `clk`, `dec_clk` | 138.87, 192.64 | 144.22, 185.91 | 133.33, 120.00 | met |
| slice5 | A | `clk`, `dec_clk` | 140.85, 175.56 | 145.07, 176.43 | 133.33, 120.00 | met |
| slice5 | B | `clk`, `dec_clk` | 145.96, 181.79 | 144.51, 184.64 | 133.33, 120.00 | met |
| decoder0 | A | `clk` (`dec_clk`) | 112.85 | 105.53 | 120.00 | missed |
| decoder1 | A | `clk` (`dec_clk`) | 109.78 | 108.81 | 120.00 | missed |
| merger | A | `clk` | 145.35 | 149.30 | 133.33 | met |
| merger | B | `clk` | 141.90 | 146.99 | 133.33 | met |
| shell | | every clock | no figure | no figure | | nextpnr ran past 3600 s |

Every core unit now places and routes in its box, merger B and slices 2 to 5 included, and `flow/ooc_check.py` found every cell inside its box and every block RAM and multiplier on its full-size site. The misses are those of the RTL:

* The decoders miss on the iteration pool's stop limit, as in their regions. Decoder0 runs from `pool_rate` into the carry chain of `pool_stop` (8.86 ns, 5.6 of it routing, on seed 1), and decoder1 from `pool_rate` and `pool_stop` on into the slot selection (`slot_slice`, 9.11 and 9.19 ns, 17 and 18 LUT levels with the carry cells).
* Slice0 A misses by 0.95 and 2.27 MHz on the parser's frame check. Its worst path runs from `parse_rate` through a carry compare and the `frame_good` logic into the enable of `up_position`, 7.6 ns with 5.2 ns of routing on both seeds. In its region it met on seed 1 (144.55 MHz). Slice0 B meets with the same box.
* The shell-only build did not finish the heap placer's first iteration on either seed within the 3600 s limit, so no shell clock has a figure, and the statistics' drop sum (116.39 to 126.10 MHz without regions, above) could not be timed in the boxes.

The shell's boxes are at 74.1 to 75.0% fill by LUT or flip-flop count, but its units have many clocks, resets and enables, and a slice holds two flip-flops only when they share them. Counted against the boxes (`python3 flow/ooc_control_sets.py build/ooc/synth/shell/c2rx_shell_only.json --boxes a`), the flip-flops alone need 80 to 81% of the slices of every link box, 77% of the MAC and timestamp boxes, 51% of the HyperRAM box and 48% of the register file's, before the LUTs that share those slices. The regions that placed the shell before gave the links a third and the HyperRAM controller and MAC about half of their tiles, and the controller failed at 62% and 78% and a link at 51% and 70% (`runs/shell_mac_timing.md`). The rule of about 75% therefore does not legalise the shell units with nextpnr 0.11.1, and the shell stays without an in-box figure (known issue 5).

Boxes of `flow/ooc_boxes.tsv`, with the fill of the packed count and the span of the locked sites:

| Unit | Variant | Box (x, y) | LUT | FF | Fill | Locked sites (x, y) |
|---|---|---|---|---|---|---|
| decoder0 | A | 11-62, 22-60 | 10,889 | 9,592 | 74.8% | 15-62, 22-46 |
| decoder1 | A | 64-118, 22-57 | 10,889 | 9,592 | 75.0% | 64-111, 22-46 |
| merger | A | 2-35, 2-30 | 5,481 | 3,099 | 74.6% | 6-13, 22 |
| merger | B | 2-39, 2-33 | 6,810 | 3,535 | 74.7% | 6-13, 22 |
| slice0 | A, B | 21-37, 58-85 | 2,526, 2,516 | 2,058 | 74.3%, 74.0% | 22-37, 58-82 |
| slice1 | A, B | 3-19, 58-85 | 2,526, 2,516 | 2,058 | 74.3%, 74.0% | 4-19, 58-82 |
| slice2 | A, B | 40-58, 58-83 | 2,526, 2,516 | 2,058 | 72.3%, 72.0% | 40-58, 58-82 |
| slice3 | A, B | 82-100, 58-83 | 2,526, 2,516 | 2,058 | 72.3%, 72.0% | 82-100, 58-82 |
| slice4 | A, B | 105-121, 58-85 | 2,526, 2,516 | 2,058 | 74.3%, 74.0% | 105-120, 58-82 |
| slice5 | A, B | 60-80, 58-82 | 2,526, 2,516 | 2,058 | 68.3%, 68.1% | 60-80, 58-82 |
| regs | shell | 52-103, 72-93 | 6,547 | 4,218 | 74.9% | 80, 82 |
| mac | shell | 82-120, 5-22 | 2,411 | 3,723 | 74.6% | 114-120, 22 |
| hyperram | shell | 45-69, 2-22 | 2,850 | 1,787 | 75.0% | 58, 22 |
| timestamp | shell | 114-124, 85-90 | 333 | 391 | 74.1% | none |
| link0, link1, link2 | shell | 3-12; 37-42, 25-30, 55-61 | 255 to 259 | 357, 358 | 74.4 to 74.6% | none |
| link3, link4, link5 | shell | 114-123; 37-42, 25-30, 55-61 | 258, 260 | 357 to 359 | 74.4 to 74.8% | none |

Slice5's locked sites span 21 columns and 22 logic rows, so its box is their bounding box at 68%. The slices' boxes reach down to row 58 for the demapper's multiplier. Seed 1 report lines:

```
slice0 A  ooc region slice0 21 58 37 85: 2526 LUT, 2058 FF, 3400 sites, fill 74.3%, longest carry chain 26 LUT
slice0 A  Warning: Max frequency for clock     'clk': 132.38 MHz (FAIL at 133.33 MHz)
merger B  ooc region merger 2 2 39 33: 6810 LUT, 3535 FF, 9120 sites, fill 74.7%, longest carry chain 28 LUT
decoder0 A  ooc region decoder0 11 22 62 60: 10889 LUT, 9592 FF, 14560 sites, fill 74.8%, longest carry chain 16 LUT
decoder0 A  Warning: Max frequency for clock 'clk': 112.85 MHz (FAIL at 120.00 MHz)
shell     nextpnr ran past 3600 s
```

Against the regions on the same RTL (above, On the release RTL), worst of seeds 1 and 2:

| Unit | In its region | In its box |
|---|---|---|
| slice0 A, `clk` | 144.55 (seed 2 not placed) | 131.06 |
| slice0 B, `clk` | 144.89 (seed 1 not placed) | 144.68 |
| slice1 A, B, `clk` | 140.90, 143.60 | 144.78, 141.38 |
| slices 2 to 5, A and B, `clk` | refused | 134.92 to 145.96 |
| decoder0, decoder1 | 109.58, 107.08 | 105.53, 108.81 |
| merger A | 132.75 | 145.35 |
| merger B | refused | 141.90 |
| shell | no legal placement (register file region 95.4% full) | ran past 3600 s |

Not checked: hold is not reported out of context, the decoders were run in variant A only, and the shell boxes were run on seeds 1 and 2 only. The boxes of the slices, the decoders and the merger were not tried at any other fill.

## Before and after

The earlier figures (commit 34adf82, the decoder and merger after commit 5d1c1ae) were placed out of context anywhere on the die with the static placer, on the default seed, with fabric stand-ins for the I/O cells of the link receiver, the HyperRAM controller and the MAC. They are kept here for comparison. The in-region figures of the slices are a few MHz below the whole-die figures of their units, because a slice's three units now share 400 to 660 tiles.

| Unit | Clock | Whole die | In its region, worst of seeds 1 and 2 |
|---|---|---|---|
| `deinterleaver` | `clk` | 143.9 | 135.9 (worst slice, all three units together) |
| `slice_demap` | `clk` | 157.8 | as above |
| `slice_demap` | `dec_clk` | 198.5 | 172.9 (worst slice) |
| `bb_parser` | `clk` | 153.1 | as `deinterleaver` |
| `bb_parser` | `dec_clk` | 294.7 | as `slice_demap` |
| `ldpc_decoder` | `clk` | 134.2 | not placed |
| `merger` A | `clk` | 147.0 | 147.3 |
| `merger` B | `clk` | 107.98 (seed 2) | does not fit |
| `link_rx` | `pad_clk` | 181.8 | not placed |
| `hyperram_ctrl` | `hram_clk` | 179.3 | not placed |
| `eth_mac` | `eth_clk`, `eth_rx_clk` | 168.8, 178.9 | not placed |
| `spi_regs` | `clk` | 137.1 | not placed |
| `timestamp` | `ts_clk` | 248.1 | not placed |

## Not checked

Hold is not reported out of context. The decoders, merger B and the shell have no in-region figure, so the paths from the I/O cells into the shell regions are still untimed, and R12 stays open. The core stand-in of the shell-only build places its boundary flip-flops freely, so the shell's paths to the core are not timed at the density of the full design. The demapper's multiplier sits on the multiplier row nearest its slice, outside the slice band (there is none inside), as in the full run, and `floorplan.py` chooses those sites in the order of the cell list, which can differ from nextpnr's order in the full run when two slices are equally near a site. Both decoders were placed with the netlist of variant A only, because their RTL is the same in both variants.

## Present RTL, boxes by flip-flop tiles

The RTL of commit 26f51a2 (the 47-block-RAM decoder and the timing cuts in the slices, parser, merger and group statistics) was timed in new boxes. `make synth-a synth-b`, `flow/ooc.py --count` and `flow/ooc_boxes.py` sized them over the full-size runs of variant A seed 1 and variant B seed 4. Those runs were synthesized from commit 4704eae, whose core RTL is older, so the tile dump was named from netlists of that commit, synthesized apart, and the counts came from the present netlists. Every core box keeps its rule, and the decoders hold their 47 locked sites at 74.8 and 74.9% fill (`doc/floorplan.rst`, Out-of-context boxes).

The shell's boxes were then sized from the tiles that their flip-flops take, because nextpnr-ecp5 legalises a tile only when every flip-flop in it shares clock and set or reset. Boxes sized by count had left the link flip-flops 88 to 92% of their tiles. With the new boxes they take 71 to 75%, the MAC's 74% and the timestamp's 71%.

The core units ran with `python3 flow/ooc.py --work build/ooc --jobs 3 --only decoder0 decoder1 merger slice0 slice1 slice2 slice3 slice4 slice5 --seeds 1 2` on the flow of commit f2def9c, in 20 minutes, and ended with `ooc: 2 clocks or runs missed`. The region hook gained its tile count while they ran, and no core box changed with it. The shell ran apart with `--only shell --seeds 1 2 --jobs 2` on the boxes of commit 2a793bf and ended with `ooc: 2 clocks or runs missed`. These are the runs of `make ooc`, split in two. Figures in MHz after routing:

| Unit | Variant | Clock | Seed 1 | Seed 2 | Target | Result |
|---|---|---|---|---|---|---|
| decoder0 | A | `clk` (`dec_clk`) | 131.46 | 125.82 | 120.00 | met |
| decoder1 | A | `clk` (`dec_clk`) | 129.48 | 125.64 | 120.00 | met |
| merger | A | `clk` | 139.00 | 154.30 | 133.33 | met |
| merger | B | `clk` | 131.23 | 145.43 | 133.33 | missed on seed 1 |
| slice0 | A | `clk`, `dec_clk` | 159.31, 197.12 | 155.35, 193.50 | 133.33, 120.00 | met |
| slice0 | B | `clk`, `dec_clk` | 155.11, 168.92 | 160.64, 195.69 | 133.33, 120.00 | met |
| slice1 | A | `clk`, `dec_clk` | 157.06, 195.12 | 159.49, 183.18 | 133.33, 120.00 | met |
| slice1 | B | `clk`, `dec_clk` | 156.37, 173.94 | 156.57, 179.82 | 133.33, 120.00 | met |
| slice2 | A | `clk`, `dec_clk` | 149.39, 198.45 | 150.40, 175.16 | 133.33, 120.00 | met |
| slice2 | B | `clk`, `dec_clk` | 146.09, 171.56 | 148.52, 197.75 | 133.33, 120.00 | met |
| slice3 | A | `clk`, `dec_clk` | 145.94, 190.69 | 146.28, 197.75 | 133.33, 120.00 | met |
| slice3 | B | `clk`, `dec_clk` | 147.51, 198.77 | 147.49, 198.45 | 133.33, 120.00 | met |
| slice4 | A | `clk`, `dec_clk` | 158.60, 195.12 | 154.04, 194.21 | 133.33, 120.00 | met |
| slice4 | B | `clk`, `dec_clk` | 154.99, 196.97 | no legal placement | 133.33, 120.00 | missed on seed 2 |
| slice5 | A | `clk`, `dec_clk` | 142.94, 183.62 | 146.80, 188.15 | 133.33, 120.00 | met |
| slice5 | B | `clk`, `dec_clk` | 147.73, 180.47 | 148.63, 190.04 | 133.33, 120.00 | met |
| shell | | every clock | ran past 3600 s | no legal placement | | missed |

Merger B misses on seed 1 by 2.10 MHz, from `decide_now` through the admission and `drop_overflow` terms into the carry chain of `pending`, 7.62 ns with 5.68 ns of routing and seven logic steps. Its box is 54 tiles wide and 21 logic rows high over the merger's median tile, and it meets on seed 2. Slice4 B on seed 2 stopped in the heap placer's legaliser at 74.6% fill, with its flip-flops in 284 of 414 tiles, and it routed on seed 1 in the same box. The decoders now meet on both seeds. Their worst path on seed 2 runs from `r_new_magnitude` into `app_write_data_high` (7.95 ns, 5.8 ns of it routing), and the pool's stop limit no longer leads.

```
merger B  ooc region merger 3 2 56 24: 6789 LUT, 3572 FF, 9072 sites, fill 74.8%, longest carry chain 28 LUT
merger B  Warning: Max frequency for clock 'clk': 131.23 MHz (FAIL at 133.33 MHz)
slice4 B  ooc region slice4 105 58 122 83: 2472 LUT, 2159 FF, 3312 sites, fill 74.6%, longest carry chain 26 LUT, flip-flops in 284 of 414 tiles
slice4 B  ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
shell     ooc region link4 115 24 122 32: 256 LUT, 358 FF, 576 sites, fill 75.0%, longest carry chain 12 LUT, flip-flops in 54 of 72 tiles
shell     ooc region mac 82 4 120 22: 2414 LUT, 3723 FF, 5304 sites, fill 74.2%, longest carry chain 36 LUT, flip-flops in 492 of 663 tiles
```

On seed 2 the heap placer's first iteration legalised in 11.6 s, where it had not finished within an hour in the earlier boxes, and the run stopped with the error above 12 minutes after it started. Seed 1 did not finish that first iteration within the 3600 s limit. To find which boxes fail, seed 2 was placed again by hand with only some shell boxes applied and the other units left free. The register file's box alone placed. The link and timestamp boxes together, the link boxes alone, and the MAC and HyperRAM boxes together stayed in the legaliser of a later iteration and were stopped after 10 to 21 minutes. With `--placer-heap-cell-placement-timeout 300000` they named the cell that found no site:

```
ERROR: Unable to find legal placement for cell 'u_shell.g_link[4].u_link.u_xrst_seen.q_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
ERROR: Unable to find legal placement for cell 'u_shell.u_mac.config_core_TRELLIS_FF_Q_59' of type 'TRELLIS_FF' after 10001 attempts
```

The link flip-flop is alone in its clock and reset group. Link4 has eleven such groups, six of them of one to four flip-flops, and the MAC has 37, nine of one flip-flop. The spreading step puts a few flip-flops of some group in nearly every tile of a box, and the legaliser rips up one cell at a time. A flip-flop whose group has no tile of its own left then finds no compatible site, however much room the box has by count. Sizing by tiles is therefore necessary but not enough at about 75%. Each small group also needs a tile kept free of the others, which the heap placer does not do. Boxes with more spare tiles, or the small reset groups merged in the RTL, were not tried.

Against the release RTL in boxes (section In boxes of their own), worst of seeds 1 and 2:

| Unit | Release RTL | Present RTL |
|---|---|---|
| slice0 A, `clk` | 131.06 | 155.35 |
| slices 0 to 5, A and B, `clk` | 131.06 to 145.96 | 142.94 to 160.64 (slice4 B seed 2 not placed) |
| decoder0, decoder1 | 105.53, 108.81 | 125.82, 125.64 |
| merger A | 145.35 | 139.00 |
| merger B | 141.90 | 131.23 |
| shell | ran past 3600 s | no legal placement |

Not checked: hold is not reported out of context, the decoders ran in variant A only, and no seed beyond 2 was tried. The hand-placed runs of subsets used a copy of the region hook outside the repository, stopped before routing and ran on seed 2 only. Whether the tile rule holds in the full design was checked on the shell of the reference run of variant A seed 1, where none of the 3,012 tiles with shell flip-flops mixes two clock and reset pairs.

## Kept copies for long routes (commit 98479d3)

Commit 98479d3 gave each decoder eight kept copies of the APP read address, one per group of four APP block RAMs, and the merger a kept copy of its input slice for the admission's operands. Synthesis folds the merger's `input_slice` into that copy, so the merger still has one register there. Both decoders and both mergers were timed again in their boxes on seed 1 only, with `python3 flow/ooc.py --work build/ooc_copies --only decoder0 decoder1 merger --variants ab --seeds 1 --jobs 4 --timeout 3000` (about 7 minutes), which ended with `ooc: 1 clocks or runs missed`. The slices and the shell were not run on this RTL.

| Unit | Variant | Clock | Seed 1 | Target | Result |
|---|---|---|---|---|---|
| decoder0 | A | `clk` (`dec_clk`) | 127.02 | 120.00 | met |
| decoder1 | A | `clk` (`dec_clk`) | 128.67 | 120.00 | met |
| merger | A | `clk` | 136.46 | 133.33 | met |
| merger | B | `clk` | 133.30 | 133.33 | missed by 0.03 MHz |

```
decoder0 A   seed 1  ooc region decoder0 2 22 60 55: 10929 LUT, 9712 FF, 14632 sites, fill 74.7%, longest carry chain 18 LUT, flip-flops in 1257 of 1829 tiles
merger B     seed 1  ooc region merger 3 2 56 24: 6789 LUT, 3575 FF, 9072 sites, fill 74.8%, longest carry chain 28 LUT, flip-flops in 460 of 1134 tiles
merger B     Warning: Max frequency for clock 'clk': 133.30 MHz (FAIL at 133.33 MHz)
```

Merger B misses on the path of the section above, from `decide_now` through `admit_now` and the ring-overflow term into the carry chain of `pending` (7.50 ns, 5.52 ns of it routing), which the copy would not touch. Decoder 0's worst path ends at the pool's `pool_step` clear and decoder 1's runs from an APP block RAM output of the first group of the upper half into `hard_far` (7.8 ns); neither passes a read address copy. The decoders ran in variant A only, as their RTL is the same in both variants.
