# Full-size place and route of variant A

Variant A was synthesized whole (shell and core joined as separate netlists) and placed and routed on the LFE5U-85F-8 in CABGA554 with the real LPF. Run 19 (commit 5d1c1ae, seed 2) is the first that routed completely: router2 reached zero overused wires, router1 found the routing legal, the bitstream packed, hold has no failing input, and every clock-to-clock connection is within its bound. No clock domain apart from the HyperRAM, timestamp and one link capture domain meets its frequency, and that run used `--timing-allow-fail`. Runs 1 to 18 did not finish routing and were stopped by hand.

The first runs used these commands:

```
make synth-a
flow/pnr.sh a <seed> build/synth/a/c2rx_top_a.json build/pnr/a/seed<seed>
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json c2rx_top_a.json --lpf constraints/c2rx.lpf
    --placer static --router router2 --seed <seed> --report report.json --textcfg c2rx_top_a.config
    --placed-svg placement.svg --post-route flow/io_delays.py --log pnr.log
```

No `--timing-allow-fail` and no `--lpf-allow-unconstrained` were used.

## Run 1: early netlist, router1

The first run took the units as they stood part way through their design (the merger's first RTL and an early decoder). Packing failed at once:

```
ERROR: IOLOGIC 'hr_dq[7]$tr_io$IOL' has conflicting clocks 'hr_rwds$TRELLIS_IO_IN' and 'u_shell.hram_clk'
```

An ECP5 I/O cell takes one clock, and each DQ pin held both the RWDS-clocked IDDRX1F and the `hram_clk` ODDRX1F. Read capture moved to fabric flip-flops (review finding V1 follows from this). The top level also held a `$not` cell, because the join of the two netlists maps nothing, so the interrupt inverter moved into the shell. The run was repeated with both fixes. Placement estimates were `core_clk` 21.17 MHz and `dec_clk` 57.84 MHz, which pointed at the merger's first RTL (20.65 MHz alone). router1 had 235,158 overused wires after 125,000 iterations, and the run was stopped.

## Runs 2 and 3: complete RTL, router2, seeds 1 and 2

The netlist came from the working tree as it stood before commit de8a952: the RTL of commit 04b5b96, except that the three decoder files (`ldpc_decoder.sv`, `ldpc_schedule.sv`, `ldpc_datapath.sv`) were an earlier working version than the one committed in de8a952, so this netlist is not in the history.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 69,035 | 83,640 | 82% |
| TRELLIS_FF | 51,682 | 83,640 | 61% |
| DP16KD | 182 | 208 | 87% |
| MULT18X18D | 6 | 156 | 3% |
| TRELLIS_RAMW (LUT RAM) | 659 | 10,455 | 6% |
| EHXPLLL | 3 | 4 | 75% |
| DCCA (global clocks) | 15 | 56 | 26% |
| TRELLIS_IO | 53 | 365 | 14% |

Placement (static placer) took about 16 minutes. Its estimates, seed 1:

```
Max frequency for clock                  '$glbnet$core_clk': 60.35 MHz (FAIL at 100.00 MHz)
Max frequency for clock                   '$glbnet$dec_clk': 55.95 MHz (FAIL at 90.00 MHz)
Max frequency for clock           '$glbnet$u_shell.eth_clk': 150.88 MHz (PASS at 125.00 MHz)
Max frequency for clock '$glbnet$link_clk[4]$TRELLIS_IO_IN': 89.81 MHz (FAIL at 100.00 MHz)
Max frequency for clock '$glbnet$link_clk[3]$TRELLIS_IO_IN': 95.11 MHz (FAIL at 100.00 MHz)
Max frequency for clock          '$glbnet$u_shell.hram_clk': 145.43 MHz (PASS at 100.00 MHz)
```

router2 did not converge. The overused wires fell to about 41,000 and then rose again:

| Iteration | Seed 1 overused | Seed 2 overused |
|---|---|---|
| 1 | 111,078 | 111,277 |
| 3 | 56,343 | 60,297 |
| 6 | 41,143 | 49,893 |
| 7 | 41,525 | 51,624 |
| 9 | 45,262 | |
| 12 | 57,466 | |

Seed 2 was stopped at iteration 7 after 33 minutes of routing and seed 1 at iteration 12 after 40 minutes, with the congestion growing.

The logic of these runs was spread evenly over the whole die, because no floorplan regions were set.

## Runs 4 to 6: commit fdc84c2, variant A on seeds 1 and 2, variant B on seed 1

These ran `make synth-a synth-b` and `make pnr-a SEEDS="1 2"`, `make pnr-b SEEDS=1` on a clean clone of commit fdc84c2 (the complete RTL before the merger was pipelined). Variant A used 69,027 logic cells (82%) and variant B 71,129 (85%), both with 182 EBRs.

| Clock | A seed 1 | A seed 2 | B seed 1 | Target |
|---|---|---|---|---|
| `core_clk` | 44.35 | 67.24 | 50.00 | 100 |
| `dec_clk` | 76.77 | 66.10 | 43.45 | 90 |
| `eth_clk` | 114.90 | 111.31 | 89.66 | 125 |
| `hram_clk` | 145.20 | 153.78 | 137.97 | 100 |
| worst `link_clk[k]` | 88.87 | 61.68 | 56.50 | 100 |

The figures are the placer's estimates in MHz. Routing again fell and then rose:

| Iteration | A seed 1 overused | A seed 2 overused | B seed 1 overused |
|---|---|---|---|
| 1 | 103,433 | 108,366 | 133,905 |
| 4 | 41,289 | 40,767 | |
| 8 | 34,446 | 31,760 | |
| 11 | 39,468 | 35,401 | |
| 12 | | 38,147 | |

All three were stopped after about 50 minutes of routing. The estimates vary by up to 50% between seeds for the same netlist, which shows that placement, not the logic depth of any unit, sets these paths: every unit meets a third above its clock alone (`runs/ooc_summary.md`). The small link capture domains fall to 56 to 89 MHz when their few cells are placed far from their pins, which a floorplan region at each link removes.

## Run 7: floorplan regions, commit 0989945, variant A seed 1

`flow/floorplan.py` (pre-place; at commit 0989945 `flow/pnr.sh` always applied it, and it now needs `FLOORPLAN=1`) put each decoder in a band of 43 columns beside the centre, the three slices of each side in the outer 48 columns, and each link receiver in a 16 by 25 tile region at its pins. The same netlist as runs 4 to 6 was used.

```
floorplan: 30309 cells in decoder0
floorplan: 30436 cells in decoder1
floorplan: 13795 cells in slices_left
floorplan: 13691 cells in slices_right
floorplan: 603 cells in link0
```

The static placer ended its 601 iterations with more overlap than without regions, and strict legalisation had not finished after 30 minutes, when the run was stopped:

| | Without regions (run 4) | With regions (run 7) |
|---|---|---|
| LUT overlap at the end of global placement | 10.0% | 13.9% |
| FF overlap at the end of global placement | 2.1% | 8.9% |
| strict legalisation | finished | not finished after 30 min |

The regions as drawn leave too little room where the decoder bands overlap the slice regions, because each decoder band must also hold about a third of its FFs. Wider bands or regions by EBR row are the next attempt.

## Runs 8 to 10: commit c33eab2, placers and a heat map

The netlist of commit c33eab2 packs to 69,607 logic cells (83%) and 182 EBRs. Run 8 repeated the release settings on seed 1 with `--router2-heatmap`, and runs 9 and 10 tried the heap placer.

The static placer ends global placement with 9.8% of the logic cells overlapping, and strict legalisation then adds 455,531 to a wire length of 608,756 (75%). The refinement brings it back to 871,302. Routing fell to 53,741 overused wires at iteration 6 and rose again. The heat map of iteration 2 shows congestion spread over the whole die, on every wire type (H01/V01 to H06/V06), not at the EBR pins. By net, 37.5% of the overuse was in the decoder datapaths and 17.9% in the deinterleavers, whose 6,812 nets are only 10% of the logic.

The heap placer stopped at once (`Unable to find legal placement for cell 'u_core.g_parser[0].u_parser.parse_rst_n_TRELLIS_FF_Q' after 10001 attempts`), and with `--placer-heap-cell-placement-timeout 0` it printed nothing more in 30 minutes.

## Runs 11 to 13: block RAMs locked by unit

`flow/floorplan.py` now locks every block RAM to a site chosen by unit and leaves the logic free. Region constraints on the logic had not legalised (run 7), while locked RAMs always do. Each decoder takes two upper rows with APP word k above Q buffer word k, and each deinterleaver's 13 banks sit side by side in one lower row near its slice's other memories.

| Run | Netlist | Settings | Placed wire length | Fewest overused wires |
|---|---|---|---|---|
| 8 | c33eab2 | release, seed 1 | 871,302 | 53,741 (iteration 6) |
| 11 | c33eab2 | RAMs locked, seed 1 | 800,495 | 31,634 (iteration 8) |
| 11 | c33eab2 | RAMs locked, seed 2 | 756,514 | 22,986 (iteration 9) |
| 12 | c33eab2 | RAMs locked, seed 1, `--router2-alt-weights` | 800,495 | 25,460 (iteration 29, still falling slowly) |
| 13 | c33eab2 | RAMs locked, seed 1, router1 | 800,495 | 160,259 arcs left after 268,000 |

With the RAMs locked, the deinterleavers' share of the overuse fell to 10%, and 57% was left in the decoder datapaths, most in the upper right, where decoder 1 shares a narrower quadrant (24 RAM columns against 28) with the MAC and HyperRAM logic.

## Runs 14 to 18: a smaller netlist, a second RAM plan and wire-length placement

Two changes took the logic down: comparisons of up to 8 bits map to LUTs (`flow/compare_map.v`), because nextpnr adds a carry cell at both ends of every carry chain, and the parser's record buffer moved from 64 LUT RAMs per slice to an EBR. The netlist of commit ead59a1 packs to 65,350 logic cells (78%) and 188 EBRs (90%). A second RAM plan (`fp_b`, now in `flow/floorplan.py`) moves decoder 1 left of its old columns and the right slices' memories into the columns it freed, so both decoders have room of about the same width.

| Run | Netlist | Settings | Placed wire length | Overused wires |
|---|---|---|---|---|
| 14 | ead59a1 | RAMs locked, seed 2 | 679,443 | fewest 11,146 (iteration 12), then rising |
| 15 | ead59a1 | `fp_b`, seeds 1 and 2 | 680,081 and 695,863 | fewest 13,200 and 15,569, then rising |
| 16 | ead59a1 | RAMs locked, heap placer | 842,132 after 12 placer iterations (30 min) | stopped before routing |
| 17 | ead59a1 | `fp_b`, seeds 1 and 2, `--router2-alt-weights` | 680,081 and 695,863 | fewest 9,254 and 11,338, stopped at iteration 71 |
| 18 | ead59a1 | `fp_b`, seed 2, `--no-tmdriv --router2-alt-weights` | 571,299 | fewest 89 at iteration 1,697, stopped at 1,732 |
| 18 | ead59a1 | RAMs locked, seed 1, the same options | 612,454 | fewest 1,057 at iteration 385, stopped at 440 |
| 18 | ead59a1 | `fp_b`, seed 1, the same options | 585,214 | fewest 686 at iteration 561, stopped at 706 |

Wire-length placement (`--no-tmdriv`) gave the largest single gain: the legalisation step added 201,058 to the placed wire length instead of 316,231, and the refined placement was 16% shorter. Timing-driven placement pulls the critical decoder paths together, which is where the congestion was. The alternate router2 weights keep the overuse falling where the default weights turn back up after about ten iterations on every netlist tried.

Run 18 on seed 2 came within 89 overused wires after 1,697 iterations and was stopped once run 19 had routed.

## Run 19: commit 5d1c1ae, routed

The decoder now takes its min-sum offset before the minimum search, which removes two clamped subtractors per lane (16,059 logic cells per decoder instead of 17,414). Seeds 1, 2 and 3 ran side by side from `make synth-a` on commit 5d1c1ae:

```
FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a <seed> c2rx_top_a.json <out>
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json c2rx_top_a.json --lpf constraints/c2rx.lpf
    --placer static --router router2 --seed <seed> --no-tmdriv --router2-alt-weights --timing-allow-fail
    --pre-place flow/floorplan.py --post-route flow/io_delays.py --post-route flow/crossings_dump.py
    --post-route flow/shell_place_dump.py --report report.json --sdf timing.sdf --textcfg c2rx_top_a.config
```

`--timing-allow-fail` was used, because no clock was expected to meet yet and the routed delays were wanted for the checks. Seed 2 placed in about 10 minutes (wire length 548,885) and router2 reached zero overused wires at iteration 1,011 after 2,332 s; router1 then found the routing legal. `ecppack --compress` packed the bitstream (1,779,843 bytes). The script's own `ecppack` step did not run, because `flow/pnr.sh` was edited in place while the run was going; the two steps after nextpnr were run by hand on its outputs.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 62,626 | 83,640 | 74% |
| TRELLIS_FF | 52,694 | 83,640 | 63% |
| DP16KD | 188 | 208 | 90% |
| MULT18X18D | 6 | 156 | 3% |
| TRELLIS_RAMW (LUT RAM) | 275 | 10,455 | 2% |
| EHXPLLL | 3 | 4 | 75% |
| DCCA (global clocks) | 15 | 56 | 26% |
| TRELLIS_IO | 53 | 365 | 14% |

Routed frequencies from `report.json`:

| Clock | Achieved | Target | |
|---|---|---|---|
| `core_clk` | 67.48 MHz | 100 MHz | fails |
| `dec_clk` | 69.83 MHz | 90 MHz | fails |
| `eth_clk` | 66.56 MHz | 125 MHz | fails |
| `eth_rx_clk` (RXC) | 114.73 MHz | 125 MHz | fails |
| `hram_clk` | 114.06 MHz | 100 MHz | met |
| `hram_clk90` | 346.98 MHz | 100 MHz | met |
| `rwds` | 329.16 MHz | 100 MHz | met |
| `ts_clk` | 201.37 MHz | 27 MHz | met |
| `link_clk[0]` to `[5]` | 110.07, 90.48, 108.65, 94.98, 101.55, 90.03 MHz | 100 MHz | three fail |

The critical paths are made of routing. `dec_clk`: 14.32 ns, of which 13.21 ns routing, from `sign_q` to `minimum2` in decoder 0. `eth_clk`: 15.02 ns, 13.91 ns routing, inside the MAC transmitter. The link domains: 9 to 11 ns, 6.5 to 9.5 ns routing, from the data pin's I/O logic to the deframer. `core_clk`: 14.82 ns over 71 steps, 11.81 ns routing, from the counter index of the register file into the MAC configuration crossing, so this path is also long in logic.

Checks on the routed delays:

```
hold   118539 register inputs, worst slack 0.215 ns at u_core.g_slice[4].u_demap.frame_rate_TRELLIS_FF_Q_3.DI, 0 failing
table  48 crossings listed, 48 seen in this design, 1448 clock-to-clock connections
```

`flow/check_crossings.py` first reported 141 failures. 139 were the demapper and parser descriptors, values held by a request and acknowledge pair that the crossing table did not list yet, and two were a reset assertion into the `eth_clk` synchronizer of the MAC at 8.3 ns against one period of 8.0 ns. The table gained the two descriptor rows and a bound of two destination periods for reset assertion (commit 2b815e5), and the check then passed on every crossing; it still fails, correctly, on the seven clocks above. Hold uses nextpnr's delays, which give the primary clock network no delay, so clock skew is not in it. `flow/io_budget.py` fails on the HyperRAM read (its figure at the RWDS capture flip-flops is −2.37 to −4.11 ns against a window of 0.80 to 3.97 ns, review finding V1) and on SPI (MOSI late sample by 0.15 ns and MISO by 1.8 ns, finding C2); every other interface meets its budget with the assumed figures of `doc/io_budgets.rst`.

Seed 1 of the same run routed as well, after 2,899 iterations and 7,185 s of router2, and its bitstream packed. Hold and the crossings pass as on seed 2, and its clocks are slower: `core_clk` 44.05, `dec_clk` 55.52, `eth_clk` 50.84, RXC 110.02 and `hram_clk` 112.21 MHz, with the links at 93.58 to 106.55 MHz. Seed 3 was still routing when the runs were stopped, at 451 overused wires after 2,658 iterations. A run of seed 2 on the netlist of commit 54edf95, in which MDIO is an input and the join of shell and core keeps the shell registers that variant A leaves unread, was at 210 overused wires after 1,335 iterations when it was stopped; it was meant as the shell reference for variant B.

## Run 20: a third RAM plan, routed

Run 20 used the netlist of run 19 on seed 2 with a variant of the RAM plan (`fp_c`): the MAC's four RAMs beside the RGMII pins at the right of the upper row, and two of decoder 1's small memories moved next to the spine. It routed too, after 1,786 iterations and 3,578 s of router2, and its bitstream packed (`flow/pnr.sh` ran to the end). Hold and the crossings pass as in run 19 (118,539 inputs, worst slack 0.215 ns; 1,448 connections in 48 crossings), and the I/O budgets fail as in run 19.

| Clock | Run 19 | Run 20 | Target |
|---|---|---|---|
| `core_clk` | 67.48 | 60.46 | 100 |
| `dec_clk` | 69.83 | 65.30 | 90 |
| `eth_clk` | 66.56 | 89.61 | 125 |
| `eth_rx_clk` | 114.73 | 121.86 | 125 |
| `hram_clk` | 114.06 | 91.19 | 100 |
| worst `link_clk[k]` | 90.03 | 84.70 | 100 |

Moving the MAC's RAMs to its pins helped `eth_clk` and cost `hram_clk`, whose logic now shares the upper centre with decoder 1's memories. The committed plan stays that of run 19.

The placement picture of run 20 was replaced by that of run 35 (below).

## Runs 21 to 27: timing-driven placement and unit regions

These runs used the netlist of commit c922246 (the RTL of run 19 with the shell registers kept, 62,644 logic cells after packing) on seed 2, each started by hand with the `nextpnr-ecp5` command of `flow/pnr.sh` and `--timing-allow-fail`. Runs 23 to 27 used the region plan of `flow/floorplan.py` (`doc/floorplan.rst`), whose block RAM sites follow the regions; runs 21 and 22 kept the block RAM plan of run 19.

| Run | Placer | Timing-driven | Regions | Outcome |
|---|---|---|---|---|
| 21 | static | yes | none | placed (HPWL 604,635); router2 at 3,588 overused wires after 200 iterations, stopped |
| 22 | heap | yes | none | placed after about 60 min, 2,195 s of it in strict legalisation (wire length 636,053); 12,880 overused after 16 iterations, stopped |
| 23 | heap | yes | all units | the first analytic iteration had not ended after 45 min, stopped |
| 24 | static | yes | all units | global placement diverged: overlap 30.5% at iteration 1,408 (run 27: 9.8% at iteration 544), stopped |
| 25 | heap | yes | all units, variant B | stopped: the merger needs 114% of its region |
| 26 | static | yes | shell units only | strict legalisation had not ended after 40 min (run 27: under a minute), stopped |
| 27 | static | yes | none | placed normally with the new block RAM sites, stopped to free the machine |

The router's progress shows what timing-driven placement costs in routing demand. Run 19, placed by wire length on the same plan, had 2,635, 1,527 and 933 overused wires after 50, 100 and 200 iterations and finished after 1,011; run 21 had 5,396, 4,504 and 3,588. Its placement estimates were much better (`core_clk` 77.96, `dec_clk` 73.56, `eth_clk` 103.46 MHz against run 19's routed 67.48, 69.83 and 66.56), but at this density its routing would take several times the 40 minutes of run 19, if it converges at all.

Neither placer honours the regions as constraints here. The static placer ignores them in global placement and enforces them only in strict legalisation, which then searches outward from each cell's solver position at random; with every unit constrained its global placement diverged, and with only the shell's ten small regions its legalisation did not finish. The heap placer honours regions while spreading, but its first iteration did not finish. The regions therefore act through the locked block RAMs and multipliers only, and `flow/region_check.py` reports after placement how many of each unit's cells lie inside its rectangle.

## Run 28: the region plan's block RAM sites, placed by wire length

Run 28 used the netlist of commit a9204ea (run 19's RTL with the lock rule, the lost-block marking, the receive buffers and the decoder's control copies, 64,159 logic cells) on seed 2, placed by wire length with the new block RAM sites and no region constraints (`FLOORPLAN=1 FLOORPLAN_REGIONS=none TIMING_DRIVEN=0 PLACER=static ALLOW_FAIL=1 flow/pnr.sh a 2 ...`). Placement took about 15 minutes (HPWL 574,797). The placement estimates met every link clock at 140 to 197 MHz after the capture pipelining (run 19: three links at 90 to 95 MHz routed), while `core_clk` (47.6), `dec_clk` (60.2), `eth_clk` (58.2) and RXC (100.2) missed. Routing was slower than run 19: 4,915, 3,013 and 1,805 overused wires after 50, 100 and 200 iterations, with 4% more wires in use.

After placement `flow/region_check.py` gave the share of each unit's logic cells inside its rectangle: the decoders 76.9% and 73.5%, the slices 48.5 to 74.8%, the merger 68.1%, and the shell units 0 to 32.7%. The link regions, six tiles wide, held none of their cells, which the placer spread towards the core, but every link clock still met its frequency in the estimates, because the capture logic is pipelined from its I/O cell.

Its shell placement (`shell_placement.txt`, written before routing) is the reference of variant B's run 3 (`runs/pnr_b.md`), whose 19,511 shell cells `flow/compare_shell.py` found placed alike.

## Run 29: the netlist of commit 3ef8823

Run 29 used the netlists with every change of this revision (trained HyperRAM capture, SPI and MDIO, MAC and register-file pipelining, relays on the record buses), seed 2, by wire length. The design now packs to 71,754 logic cells (85.8%) and 58,603 flip-flops, against 64,159 (76.7%) in run 28; the HyperRAM controller alone grew by about 6,000 LUTs. Two runs were started, one with the block RAM plan of run 19 and one with that of the regions. Both finished global placement normally, but strict legalisation of 86,732 cells had not ended after 60 minutes (run 28: under a minute), when the first was stopped; the second was stopped after 75 minutes, still legalising. Variant B packs to 73,991 logic cells (88.5%).

## Run 30: the netlist of commit 513d5d8

With the HyperRAM training serving its nine inputs in turn, variant A packs to 67,896 logic cells (81.2%) and 57,208 flip-flops, and it legalised (`FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a 2 ...`, HPWL 706,393 after legalisation). The placement estimates met every link clock (139.2 to 181.4 MHz), `hram_clk90` and `ts_clk`, and missed `hram_clk` (95.49 MHz, in the training unit), RXC (109.21), `eth_clk` (96.70), `dec_clk` (46.23) and `core_clk` (45.83). Router2 had 5,864 overused wires after 187 iterations when the records were written (run 28: 3,013 after 100), and the run was stopped with the session. Its shell placement is the reference of variant B's run 4.

| Unit | Cells | Inside its region |
|---|---|---|
| decoders | 31,282 and 31,290 | 79.2% and 77.7% |
| slices | 4,406 to 4,548 | 49.9 to 75.9% |
| merger | 9,313 | 56.7% |
| MAC, register file, HyperRAM | 6,722, 5,813, 4,703 | 26.3%, 15.9%, 6.1% |
| links, timestamp | 641 to 728 | 0% |

Run 30's picture is replaced by that of run 33 below; it showed the same arrangement.

## Run 31: run 30 routed longer, with a heat map

Run 31 repeated run 30 on the same netlist (commit 706bb6a, whose RTL is that of 513d5d8) with `--router2-heatmap` added, so its placement is run 30's (HPWL 706,393). Router2 ran for about 2.5 hours and stalled near 5,000 overused wires:

| Iteration | 1 | 50 | 100 | 200 | 300 | 400 | 468 |
|---|---|---|---|---|---|---|---|
| Overused wires | 59,793 | 9,119 | 6,570 | 6,208 | 5,230 | 5,365 | 5,071 |

The run was stopped at iteration 468. `flow/heatmap.py` sums the router's tables by unit (by net name) and by band of rows:

| Iteration | Decoder 0 | Decoder 1 | Merger | MAC | Six slices | Rest |
|---|---|---|---|---|---|---|
| 30 | 32.6% | 22.9% | 9.3% | 3.8% | 19.7% | 11.7% |
| 468 | 32.1% | 26.6% | 10.6% | 5.4% | 11.4% | 13.9% |

| Rows | 0 to 19 (merger, MAC, HyperRAM) | 20 to 33 (below the APP row 22) | 34 to 69 | 70 to 94 (slices) |
|---|---|---|---|---|
| Share at iteration 42 | 18.0% | 38.0% | 24.3% | 19.7% |
| Share at iteration 468 | 26.0% | 31.6% | 30.1% | 12.3% |

The overuse sits in the decoders, most of it in the 14 rows under block RAM row 22, where both decoders keep their 576-bit APP words at the upper edge of their regions, and in the top band that the merger, MAC and HyperRAM controller share.

![router2 overuse at iteration 468 of run 31, blue to red](pnr_a_heat.png)

Seed 1 of the same netlist had 13,231 overused wires at iteration 39 and was stopped to free its core. A run of seed 2 with `--router router1` was stopped before routing, because router1 left 160,259 arcs after 268,000 iterations in run 13.

## Run 32: the APP words in the middle of the decoder regions

If the APP-side congestion comes from the memories sitting on the region's edge, moving the APP words to row 46, in the middle of each decoder region, lets the datapath spread on both sides; the Q buffer words take row 22 instead (`FLOORPLAN_APP_ROW=lower`, `flow/floorplan.py`). Same netlist and seed as run 31. Strict legalisation took about 35 minutes (run 31: under a minute) and ended at HPWL 889,813 (run 31: 706,393), and the routing demand grew:

| Router2 | Iteration 1 | Iteration 2 | Iteration 3 |
|---|---|---|---|
| Run 31 | 59,793 | 43,332 | 33,896 |
| Run 32 | 67,908 | 56,723 | 50,242 |

At iteration 3 the decoders held 39,416 and 28,781 overused wires (run 31: 19,986 and 16,643). The lane logic packs around its memories whichever row they take, and the middle row leaves the region's upper band to logic that must then reach row 46 across the lane logic. The run was stopped, and the committed plan keeps the APP words in the upper row.

## Synthesis settings

Three settings of the core's synthesis were compared on the RTL of commit 706bb6a (`synth_ecp5` on `c2rx_core` of variant A alone):

| Setting | LUT4 | CCU2C | PFUMX | FF |
|---|---|---|---|---|
| committed (`-nowidelut -noflatten`) | 42,241 | 4,155 | 0 | 46,003 |
| `-abc9` added | 42,241 | 4,155 | 0 | 46,003 |
| flattened before synthesis | 42,241 | 4,155 | 0 | 46,003 |
| wide LUTs allowed | 42,313 | 4,221 | 7,224 | 46,159 |

`-abc9` is already the default of this Yosys, and flattening finds nothing to share across unit boundaries. Wide LUTs fold 4:1 multiplexers into PFUMX cells but keep the LUT4 count, so none of the three frees logic cells.

## Run 33: this revision's netlist on four seeds

The netlist of commit ff77d07 adds the fixes of review findings A1, A3, A5 and A9, the reset of the shell's HyperRAM receive buffers with the controller's crossing, the merger's gap marks per slice, and the removal of datapath resets with local reset copies (`runs/resets.md`). Variant A packs to 69,772 logic cells (83.4%), 57,398 flip-flops and 188 EBRs, against 67,896 in run 30; the merger grew by about 1,600 LUTs (the gap marks per slice and the read repeat), the MAC by 450 and the register file by 390, while the decoders shrank by about 110 each. Seeds 1 to 4 were placed side by side (`FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a <seed> ...`):

| Seed | HPWL after legalisation | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | Router2 at iteration 50 |
|---|---|---|---|---|---|---|---|---|
| 1 | 708,680 | 49.97 | 47.31 | 78.61 | 113.03 | 81.09 | 145.43 | 12,315 |
| 2 | 735,404 | 48.61 | 48.45 | 75.31 | 114.64 | 70.77 | 120.45 | 14,260 |
| 3 | 723,776 | 47.16 | 46.23 | 74.61 | 117.05 | 73.68 | 141.60 | 12,666 |
| 4 | 724,606 | 48.46 | 47.17 | 75.66 | 100.37 | 70.77 | 135.65 | 13,555 |

Frequencies are the placement estimates in MHz; `hram_clk90` and `ts_clk` meet theirs on every seed. The estimates of `eth_clk` and `hram_clk` fell from 96.70 and 95.49 MHz in run 30; the shell-only build of the same commit (the shell with a registered stand-in core, routed, `doc/design_review.rst` row R12) met both at 113.25 and 139.72 MHz, so the loss is in the full-die placement of the shell's logic (the MAC, register file and HyperRAM controller keep 8 to 34% of their cells in their regions), not in their logic depth. The unit fill after placement (seed 2, `flow/region_check.py`): decoders 79.4% and 77.1% of their cells inside their regions, slices 46.4 to 80.0%, merger 52.0% (11,179 cells), MAC, register file and HyperRAM controller 33.7%, 21.8% and 8.2%, links and timestamp 0%.

Router2 did not converge on any seed. When the records were written, seed 1 had 8,960 overused wires after 189 iterations (run 31: 6,208 after 200) and seed 2 11,143 after 158; seeds 3 and 4 were stopped at 11,201 after 91 and 11,812 after 82 iterations to free cores for the release checks, and seeds 1 and 2 were stopped with the session.

## Run 34: fewer logic cells in the decoders, the merger and the MAC

The decoder was rebuilt for fewer LUTs with the same output (`runs/ldpc_decoder_cells.md`: hand-mapped 4:1 shifter steps of two LUTs per bit, carry-cell adds that take the load word in their LUTs, compare chains in the minimum search and a one-hot check-write select), the merger took its release tests per group and its pair orders with one carry chain each (`runs/ooc_merger.md`), and the MAC was pipelined (`runs/shell_mac_timing.md`). The netlist of the RTL of commit 6b53c98 with the decoder of commit 292cb2c, the merger of commit d010213 and the shell of commit aeee900 packs to 59,634 logic cells in variant A (71.3%) and 60,907 in variant B (72.8%), with 58,219 and 58,725 flip-flops. Seeds 1 and 2 were placed by wire length as committed and seeds 3 and 4 with `TIMING_DRIVEN=1`:

| Router2 overused wires | Iteration 1 | 5 | 10 | 20 | 30 |
|---|---|---|---|---|---|
| Run 33, seed 1 (83.4%) | 61,195 | 26,674 | 19,387 | 14,673 | 13,351 |
| Run 34, seed 1 | 65,804 | 39,446 | 33,634 | 30,541 | 29,668 |
| Run 34, seed 2 | 65,390 | 38,502 | 32,830 | 29,387 | 28,363 |
| Run 34, seed 4, timing-driven | 64,408 | 38,559 | 31,087 | 26,093 | 24,579 |

The placement's wire length rose from 628,272 (run 33 seed 1) to 751,550, and the overuse doubled from the tenth iteration on. The router's heat map at iteration 3 (`flow/heatmap.py`, seed 2 repeated with `--router2-heatmap`) put 62% of the overuse in the decoders, 32,547 wires in decoder 0 against 19,986 in run 31. The nets that grew are the magnitudes that now feed both compare chains (864 to 2,324), the hold registers behind the one-hot write select (749 to 1,784, and 1,003 on the select itself) and the select copies of the shifter (2,861, each now driving both LUTs of every bit), while the outputs of the shifter's first two stages fell (4,122 to 3,322). The decoder's connections hardly fell: 83,706 LUT and flip-flop input pins per decoder against 84,742, for a fifth fewer cells. The static placer gives each unit an area in proportion to its cells, so the decoders' connections were packed into 11% less area. The runs were stopped after 22 to 50 iterations, the decoder was reverted (commit 081bb79), and the merger and MAC changes were kept.

## Run 35: the smaller merger and the pipelined MAC

The netlist of commit 1ca43cd (the decoder as in run 33, the merger and MAC of run 34) packs to 66,290 logic cells in variant A (79.3%) and 67,492 in variant B (80.7%), 57,476 and 57,982 flip-flops, 188 EBRs, 6 multipliers, 3 PLLs and 15 global clocks. Seeds 1 to 4 of variant A were placed by wire length with the floorplan's block RAM sites (`FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a <seed> ...`), side by side, about 20 minutes each:

| Seed | HPWL | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | Overused at 10 | at 50 | at 100 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 627,905 | 44.83 | 46.49 | 88.58 | 104.42 | 101.50 | 166.17 | 14,778 | 7,536 | 5,162 |
| 2 | 642,307 | 44.83 | 48.60 | 100.76 | 122.47 | 101.50 | 137.97 | 15,818 | 7,860 | 6,066 |
| 3 | 606,919 | 46.24 | 52.38 | 100.15 | 131.46 | 91.17 | 131.23 | 14,486 | 6,455 | 4,622 |
| 4 | 629,266 | 45.85 | 47.31 | 92.65 | 119.06 | 84.93 | 161.45 | 15,805 | 7,272 | 5,849 |

Frequencies are the placement estimates in MHz. On seed 1 the overuse is 76% of run 33's at iteration 10, 61% at 50 and 52% at 100 (run 33: 19,387, 12,315 and 9,973), so the 3,500 cells that left the merger and the top band helped where the decoders' did not. 
Router2 did not converge on any seed. Seeds 2 and 4 stalled near 4,400 and 4,900 overused wires and were stopped after 238 and 137 iterations to free cores. Seed 1 went down to 1,775 at iteration 996 and stood at 2,695 after 1,156 iterations; seed 3 went down to 807 at iteration 1,772 and stood at 1,057 after 1,807 iterations, about 4.5 hours of routing, when both were stopped before the session ended.

## Run 36: heat map of the netlist of commit 5a52aca

Seed 1 of the netlist of commit 5a52aca (run 35's with the register index decode and the ARP position decode, 66,220 logic cells) was placed and routed with `--router2-heatmap`. It went down to 2,164 overused wires at iteration 649 and stood at 2,517 after 836 iterations when it was stopped. `flow/heatmap.py` at iteration 836 puts 60% of the overuse in the decoders (decoder 0 1,566, decoder 1 1,448 of 5,034), and the top right ninth of the die, where decoder 1 meets the MAC below block RAM row 22, holds the most (1,010).

![router2 overuse at iteration 836 of run 36, blue to red](pnr_a_heat36.png)

The placement picture of run 35 was replaced by that of run 45. Its unit fill after placement (`flow/region_check.py`, seed 1): decoders 78.7% and 76.0% of their cells inside their regions, slices 44.3 to 72.6%, merger 57.4%, MAC, register file and HyperRAM controller 27.5%, 19.4% and 7.9%, links and timestamp 0%.

## Routed input pins by unit

`flow/pin_count.py` counts the input pins that need general routing in a synthesized netlist: every LUT, carry and flip-flop input except clocks, carry-ins and the inputs of the slice's own wide-function multiplexers. It was run on the netlist of variant A from `make synth-a` on commit b5a0e7c (RTL of commit 5a52aca).

```
python3 flow/pin_count.py build/synth/a/c2rx_top_a.json
python3 flow/pin_count.py build/synth/a/c2rx_top_a.json --within 'u_core.g_decoder[0].u_decoder.u_datapath.'
```

| Unit | Routed input pins | Share |
|---|---|---|
| decoder 0, decoder 1 | 69,405, 69,401 | 24.3% each |
| six slices | 11,284 to 11,463 each | 23.9% together |
| merger | 19,069 | 6.7% |
| register file, MAC, HyperRAM controller | 15,776, 15,093, 11,153 | 14.7% together |
| top level, timestamp, six link receivers | 17,187 | 6.0% |
| total | 285,393 | |

The datapath holds 58,303 of a decoder's pins. The three shifter stages (`shifted1`, `shifted2`, `aligned`) take 14,912 of them, the lane arithmetic from APP − R to Q and the R magnitudes 12,543, the minimum search 9,850, the three 1,024-bit check-state registers (`prefetch`, `hold`, `current`) 6,144 and the APP write word 4,928. No single part holds most of the pins, so a cut that leaves the 64 lanes in place takes at most a few percent off the decoder.

Wide LUTs do not help. The same core synthesized without `-nowidelut` maps 2,371 PFUMX cells into each decoder, and its routed pins rise to 74,424 and 74,682 (7.2% and 7.6% more), select inputs of the PFUMX cells included. The total rose from 285,393 to 295,618. The trial used a copy of `flow/synth.sh` without the option and was not kept.

## Run 37: the heap placer by wire length

The heap placer had not been run by wire length on this design. With the block RAM sites of the floorplan (`FLOORPLAN=1 ALLOW_FAIL=1 PLACER=heap flow/pnr.sh a 1 ...`) on the netlist above, it stopped in its first legalisation after about four minutes:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'u_core.g_decoder[1].u_decoder.u_datapath.q_word_TRELLIS_FF_Q_467' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

`--placer-heap-beta 0.82`, which caps the density at about the die's average fill so that the decoders would be spread as far as the rest, stopped at the same cell, and so did `--placer-heap-cell-placement-timeout 100000` (the log still gave 10,000 attempts per cell). With `--placer-heap-cell-placement-timeout 0` (no limit) it printed nothing after `Running main analytical placer.` for 90 minutes and was stopped by its time limit, as run 8 did on an older netlist. The heap placer therefore does not place this design by wire length, and the static placer stays the committed one.

## Run 38: the netlist with the shell and merger paths pipelined

The netlist of commit c13fd75 adds the shell and merger changes of `runs/shell_mac_timing.md` and `runs/ooc_merger.md` (MAC buffer register, sequence number and receive FCS check, HyperRAM record update, SPI frame relay, stream buffer permission, merger admission operands and hold test). Variant A packs to 66,163 logic cells (79.1%) and 57,525 flip-flops, against 66,220 and 57,488 in run 36. Seeds 1 to 4 were placed by wire length with the floorplan's block RAM sites, side by side (`FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a <seed> ...`), in about 15 minutes each:

| Seed | HPWL after legalisation | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | Overused at 10 | at 50 | at 100 | at 200 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 713,412 | 49.20 | 50.42 | 99.57 | 145.45 | 85.84 | 109.79 | 15,473 | 7,627 | 5,913 | 4,213 |
| 2 | 721,716 | 49.35 | 49.64 | 97.12 | 140.39 | 91.69 | 137.65 | 16,631 | 8,851 | 6,866 | 5,339 |
| 3 | 708,603 | 48.61 | 59.76 | 95.96 | 140.39 | 109.79 | 153.52 | 15,092 | 7,428 | 5,946 | 3,476 |
| 4 | 690,347 | 49.20 | 48.02 | 100.82 | 123.23 | 114.48 | 137.97 | 14,846 | 6,575 | 4,852 | 3,542 |

Frequencies are the placement estimates in MHz; `hram_clk90` and `ts_clk` meet theirs on every seed. The shell's clocks meet a third above their rates in the shell-only build, but here `eth_clk` is estimated at 96 to 101 MHz and `hram_clk` at 86 to 114 MHz, because the static placer spreads the shell's cells over the top band of the full design as in run 35 (the MAC, register file and HyperRAM controller keep a quarter or less of their cells in their regions). The router's progress is that of run 35 within about a tenth (run 35 seed 1: 14,778, 7,536 and 5,162 at iterations 10, 50 and 100). Router2 did not converge on any seed in about an hour of routing, after which the runs were stopped for the release checks: the fewest overused wires were 2,662 (seed 1, iteration 546), 3,663 (seed 2, 391), 1,929 (seed 3, 541) and 1,045 (seed 4, 749), and the last figures 2,866, 4,114, 2,987 and 2,130 after 569, 397, 649 and 936 iterations. No routed figure, hold check or crossing check exists for this netlist.

## Run 39: the 32-lane decoder, by wire length

The netlist of commit cfa883b has the 32-lane decoder (`runs/ldpc_decoder_32.md`) and nothing else new. Variant A packs to 54,447 logic cells (65.1%) against 66,163 in run 38, with 47,115 flip-flops and 168 block RAMs. Seeds 1 and 2 ran side by side with the settings of run 38 (`FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a <seed> ...`, static placer, `--no-tmdriv`, `--router2-alt-weights`). Both routed: router2 reached zero overused wires after 772 and 1,003 iterations (883 s and 1,621 s), router1 found the routing legal, and `ecppack` packed the bitstream. This is the first routed full-size netlist since run 19.

| Seed | HPWL | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|---|
| 1 | 478,454 | 70.01 | 80.55 | 101.90 | 134.95 | 102.88 | 200.76 | 172.83 |
| 2 | 487,927 | 61.87 | 84.02 | 100.56 | 135.87 | 103.19 | 200.36 | 151.47 |

Routed frequencies in MHz from the log; `hram_clk90` meets on both. The critical paths are wire between placed cells. `core_clk` (seed 2, 16.16 ns) runs from the shell's reset flip-flop through the inverter that Yosys puts in front of every asynchronous reset to the LSR pins of 718 core flip-flops, with 12.37 ns of routing; on seed 1 (14.28 ns) the same holds for the register file's reset. `dec_clk` (seed 1, 12.41 ns) carries the APP write data 20 tile rows to block RAM row 22, and `eth_clk` (9.81 ns) crosses 75 tiles inside the MAC, which the wire-length placer spreads over the top band.

Checks on the routed delays (`flow/check_crossings.py`, `flow/io_budget.py`), the same on both seeds:

```
hold   106665 register inputs, worst slack 0.215 ns at u_core.g_parser[4].u_parser.hold_last_TRELLIS_FF_Q.DI, 0 failing
table  56 crossings listed, 55 seen in this design, 1584 clock-to-clock connections
io_budget: passed, 0 failures
```

Every listed crossing is within its bound. The crossing check fails only on the three clocks above.

## Run 40: the same netlist, timing-driven

Seeds 3 and 4 of the same netlist ran with timing-driven placement (`TIMING_DRIVEN=1`, otherwise as run 39). With the decoders at a third fewer connections the routing no longer doubles as in run 21: 7,468 overused wires at iteration 10, 510 at 100, zero at 353 and 523 (678 s and 977 s of routing).

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|
| 3 | 94.59 | 90.78 | 157.90 | 193.61 | 136.18 | 125.45 | 229.73 |
| 4 | 88.68 | 105.01 | 167.53 | 186.85 | 132.03 | 134.63 | 237.87 |

Every clock but `core_clk` meets its target on both seeds. The `core_clk` path of seed 3 (10.57 ns) is the reset again: the shell's `core_rst_n` through its inverter to the LSR of a boundary register of `group_delay`, 9.71 ns of routing. `dec_clk` on seed 3 (11.02 ns) runs from the frame mark queue in the core to the enable of a decoder input register, 9.31 ns of routing. Hold, crossings and I/O budgets pass as in run 39.

The fix that followed gives the `core_clk` reset one registered copy per unit in the shell and the core (13 copy groups in `flow/copies.tsv`) and takes the reset off the boundary data registers, so that no reset net crosses the die (commit bf4e6d5).

## Run 41: the reset copies and the group statistics

The netlist of commit 09f004b (synthesized from the tree of commit bf4e6d5 with the statistics of the register file, the 32-lane decoder and the reset copies) packs to 56,515 logic cells (67.6%), 2,068 more than run 40 for the group statistics. Seeds 1 and 2 ran timing-driven (`FLOORPLAN=1 ALLOW_FAIL=1 TIMING_DRIVEN=1`), on a machine loaded with about 25 other jobs. Both routed, after 393 and 577 iterations.

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|
| 1 | 80.57 | 94.49 | 145.73 | 163.24 | 122.50 | 146.09 | 241.90 |
| 2 | 81.06 | 105.94 | 146.80 | 169.81 | 124.35 | 156.23 | 235.85 |

The reset no longer limits `core_clk`. Its critical path on both seeds is new logic of the group statistics: from an event register of the register file through the group membership, the per-cause sums and the error backlog into the backlog's synchronous reset, ten LUT levels and a carry chain, 12.34 ns with 3.13 ns of logic. Hold (109,627 register inputs, worst slack 0.215 ns), the crossings and the I/O budgets pass on both seeds. The statistics now register every event once on entry and the error sum once more ahead of the backlog (commits 09f004b and 8acc754).

## Run 42: the shell placed once, from `make pnr`

`ALLOW_FAIL=1 make -j2 pnr` on commit 99eaab7 (the statistics registered on entry, the parser fix, the MAC buffer on the block RAM's output register; 56,555 logic cells) placed and routed the reference run, seed 2, with timing-driven placement, wrote its shell placement (26,672 cells) and then ran seeds 1, 3 and 4 with the shell locked to it, side by side on a machine loaded by about 20 other jobs. All four routed.

| Seed | Router2 iterations | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|---|
| 2 (reference) | 466 | 84.41 | 92.17 | 160.85 | 156.54 | 132.63 | 146.65 | 208.38 |
| 1 | 506 | 85.15 | 98.53 | 156.81 | 171.61 | 134.28 | 146.41 | 211.10 |
| 3 | 614 | 86.36 | 96.93 | 132.87 | 153.56 | 135.28 | 135.43 | 223.76 |
| 4 | 343 | 89.13 | 100.19 | 153.87 | 172.27 | 124.33 | 135.52 | 207.86 |

Only `core_clk` fails. Its paths are wire inside units that the placer spreads: the merger's admission from the record receive buffers (seeds 1 and 2, 11.74 and 11.85 ns with 9.91 and 10.37 ns of routing across 40 tile rows) and the event counters of the register file (seeds 3 and 4, 11.58 and 11.22 ns with 9.61 and 9.42 ns of routing). On all four seeds hold passes (109,745 register inputs, worst slack 0.215 ns), every listed crossing is within its bound, the I/O budgets pass and `flow/compare_shell.py` finds all 26,672 shell cells placed alike. The lock of variant B first failed on a constant driver that the packer paired with a shell flip-flop only in B; `flow/shell_lock.py` now moves that flip-flop's constant to M (commit 66e115e).

## Run 43: the merger's input registered, from `make pnr`

Runs 43 to 46, like run 12 of `runs/pnr_b.md`, were made on commits that are not in the history. Their sources entered it again as commits 0e141bc (the RTL of runs 45, 46 and 12) to 9fe553b (the flow and records), and run 47 repeated runs 46 and 12 on commit 9fe553b.

`ALLOW_FAIL=1 make -j2 pnr` on the netlist with the pool, the merger's record input registered, the register file's group select behind a register, the group settings read ahead of the variant mask, and the shell regions of `doc/floorplan.rst` locking the shell's block RAMs packed 56,970 logic cells (68.1%), 49,002 flip-flops and 168 EBRs. The reference run, seed 2, routed after 671 iterations (35 minutes on a machine loaded with about 25 jobs):

| Clock | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|
| placement estimate | 86.77 | 107.60 | 133.21 | 128.22 | 99.02 | 102.15 | 196.93 |
| routed | 80.85 | 81.60 | 118.88 | 127.19 | 114.33 | 140.75 | 226.40 |

The merger's admission no longer appears. Each failing path is one long net after a register with a wide fan-out, routed around congestion: the register file's slot index into the capture multiplexers of a counter group (8.30 ns for 13 columns and 12 rows), a decoder's load pick into the select of its 384-bit staged word (10.54 ns), and the MAC's job slot into the destination address multiplexer (5.14 ns). Hold passes (110,873 register inputs, worst slack 0.215 ns), every listed crossing is within its bound, and the I/O budgets pass. The locked seeds placed with `core_clk` estimated at 86.77 MHz on every seed of A and two of B, the register file's path in the locked shell, and were stopped before routing ended.

The fix gives each group of 16 event counters its own registered copy of the slot (`counter_pick`, 45 flip-flops) and each decoder eight copies of its load pick, one per 48 bits of the word (`ldpc_load_pick`, 32 flip-flops), both listed in `flow/copies.tsv`. The counter memory is read two cycles later, so that the same two counters as before are in flight.

## Run 44: four reference candidates

The netlist with the slot copies of the event counters and the decoders' load pick copies (57,110 logic cells, 68.3%, 49,060 flip-flops) ran on seeds 1 to 4 without a shell lock, side by side, as candidates for the reference (`env FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a <seed> <netlist> <out>`, 45 to 60 minutes each on a machine loaded with about 15 jobs). All four routed, after 1,208, 765, 668 and 636 iterations.

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|
| 1 | 84.58 | 86.79 | 123.12 | 192.53 | 128.32 | 142.03 | 188.96 |
| 2 | 95.98 | 88.64 | 138.75 | 170.47 | 127.84 | 146.46 | 192.23 |
| 3 | 91.71 | 100.10 | 118.68 | 176.37 | 116.25 | 147.99 | 215.05 |
| 4 | 90.69 | 94.11 | 143.23 | 167.87 | 128.73 | 133.14 | 211.91 |

The fan-outs of run 43 are gone, and seed 4 fails `core_clk` alone. The limiting paths:

* `dec_clk`, seeds 1 and 2 (11.52 and 11.28 ns): the decoder's `consume`, the enable of all 384 bits of the staged word, 9.6 to 9.9 ns of routing in one net. Seed 3 meets with the same net at 8.79 ns.
* `core_clk`, seeds 2 and 4 (10.42 and 11.03 ns): a parser's packet CRC-8, the byte select of the frame-store word and the CRC update in 8 LUT levels with 8.2 to 9.0 ns of routing inside the slice.
* `core_clk`, seed 3 (10.90 ns): the register file's reset through one LUT to the event counters' `clearing` register, 8.42 ns of routing across the die.
* `core_clk`, seed 1 (11.82 ns): the core's boundary register of `hr_restart` into the merger's read logic, 5.21 ns of routing from the HyperRAM side to the merger at the left edge.
* `eth_clk`, seeds 1 and 3 (8.12 and 8.43 ns): the MAC's job slot selecting a stream's destination address into the job registers, 5.1 to 5.4 ns of routing.

Hold passes on every seed (110,988 register inputs, worst slack 0.215 ns), every listed crossing is within its bound and the I/O budgets pass. The next revision gives each load pick copy its own valid flags, so that every 48 bits of the staged word have a local enable, gives the counters a reset copy of their own, and picks the MAC's stream settings one cycle ahead into registers beside the configuration. The parser's CRC and the merger's restart input are not changed.

## Run 45: every clock met on seed 1

The netlist of the RTL of commit 0e141bc (the decoders' pick copies with their own enables, the counters' reset copy, the MAC's stream settings picked a cycle ahead and the parser's registered byte; 57,066 logic cells, 68.2%, 49,252 flip-flops, 168 EBRs) ran as four reference candidates, each through `make pnr-shell REFERENCE_SEED=<seed> ALLOW_FAIL=1`, side by side on a machine loaded with about 15 jobs (40 to 55 minutes each).

| Seed | Iterations | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|---|
| 1 | 737 | **101.48** | **93.25** | **133.76** | 166.14 | 128.01 | 137.32 | 195.12 |
| 2 | 518 | 86.38 | 98.43 | 160.13 | 179.31 | 124.75 | 147.80 | 193.91 |
| 3 | 869 | 98.66 | 92.19 | 133.14 | 171.70 | 114.48 | 151.06 | 180.96 |
| 4 | 585 | 75.60 | 65.17 | 147.45 | 153.75 | 115.33 | 159.11 | 168.83 |

Seed 1 meets every clock: `check_crossings.py` passes with no failure (every clock at its target, 111,369 register inputs without a hold failure, worst slack 0.215 ns, every listed crossing within its bound) and `io_budget.py` passes. Its worst `core_clk` path (9.85 ns) is the register file's read-back of the group settings, whose select runs 6.59 ns to the MAC region. Seed 3 misses `core_clk` by 0.14 ns, on the merger's group start logic from the core's boundary register of the slice enables (8.48 ns of routing). The other two fail on the core's boundary register of `hr_restart` into the merger's read logic (seeds 2 and 4, 4.3 and 6.2 ns to the merger at the left edge, 11.58 and 13.23 ns in all) and, on seed 4, a demapper's `shift_in` into the enable of its decoder-side output word, 14.95 ns of routing across the die. Hold, crossings and I/O budgets pass on every seed.

The placement picture of this run was replaced by that of run 51.

Seed 1 became the committed reference seed (`REFERENCE_SEED` in the Makefile), so `make pnr` takes its run as the reference and locks every other run to its shell.

## Run 46: `make pnr` with seed 1 as the reference

`ALLOW_FAIL=1 make -j2 pnr` on the sources of commit 9fe553b took run 45's seed 1 as its reference (its stage was up to date) and placed seeds 2 to 4 of variant A and seeds 1 to 4 of variant B with the shell locked to its dump, side by side with seed 1 run again without `--timing-allow-fail` (`env FLOORPLAN=1 flow/pnr.sh a 1 ...`). That run ended with exit status 0, its bitstream packed, and its frequencies equal run 45's to the last digit, so the reference meets every clock without the flag. The locked runs:

| Seed | Iterations | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|---|
| 2 | 742 | 96.33 | 91.89 | 133.23 | 168.27 | 117.25 | 128.82 | 181.65 |
| 3 | 703 | 92.84 | 92.53 | 143.39 | 171.14 | 116.58 | 140.94 | 211.42 |
| 4 | 767 | 88.88 | 91.73 | 133.10 | 159.87 | 120.79 | 136.82 | 185.32 |

Only `core_clk` fails, on three paths. Seed 4 fails on the register file's read-back of the group settings (11.25 ns): its field select runs 7.28 ns into the MAC region, where the packer put the multiplexer beside the MAC's copy of the settings, and back. That path is in the locked shell, and seed 1 meets it at 9.85 ns only because its core cells leave that wire free. Seed 2 fails on a statistics write (10.38 ns): the applied field of a register write through the deviation wait into a group's peak counter, 3.02 ns of routing in its first net. Seed 3 fails on a demapper's enable of its distance registers from its cell counter (10.77 ns, 8.94 ns of routing). Every run placed all 26,854 shell cells where the reference has them (the pre-route check and `flow/compare_shell.py`), hold passes (111,369 register inputs, worst slack 0.215 ns), every listed crossing is within its bound and the I/O budgets pass.

`make pnr` ended with status 2, since `flow/report.py` found the missed targets:

    report: 3 clock or hold targets missed in build/pnr/a
    report: 4 clock or hold targets missed in build/pnr/b

## Run 47: run 46 repeated on commit 9fe553b

`ALLOW_FAIL=1 make -j2 pnr` on a clone of commit 9fe553b, with an empty build folder, synthesized both variants, placed the reference (seed 1, 60 minutes) and then the seven locked runs side by side (68 to 110 minutes each, beside CI and simulations). Every run reproduced its figure of runs 45, 46 and 12 to the last digit, with the same router2 iteration counts (737 for the reference, 742, 703 and 767 for seeds 2 to 4 of A, 950, 798, 937 and 1,541 for seeds 1 to 4 of B), so synthesis and nextpnr gave the same result from the same sources. `make pnr` stopped at `flow/report.py` on the missed targets, and the routed checks were then run by hand on all eight results: `flow/compare_shell.py` finds all 26,854 shell cells placed as in the reference on every run, `flow/io_budget.py` passes on every run, and `flow/check_crossings.py` passes outright on A seed 1 and B seed 1 and fails on the others only on the missed clocks.

## Run 48: shorter enables, four reference candidates, reverted

Commit 90d73fb shortened the paths that runs 45 and 46 name on the seeds that miss: the demapper's cell registers loaded on every pop, with its bits per cell registered and its output word shifted by eight copies of `shift_in`, each decoder's hold words took eight copies of their full flag per slice, the merger registered its group membership, and the register file read the group settings back from its own copy and decoded the statistics control a cycle ahead (57,112 logic cells in A). Its benches and CI passed. Its netlist ran as four reference candidates (`make pnr-shell REFERENCE_SEED=<seed> ALLOW_FAIL=1`, side by side with CI and the top-level cases):

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link |
|---|---|---|---|---|---|---|
| 1 | 98.28 | 93.72 | 125.55 | 166.56 | 115.71 | 132.49 |
| 2 | 92.38 | 95.17 | 134.54 | 129.40 | 126.15 | 121.62 |
| 3 | 93.55 | 100.85 | 145.45 | 169.20 | 122.58 | 141.02 |
| 4 | 93.14 | 94.42 | 136.86 | 168.12 | 104.68 | 135.87 |

No candidate meets `core_clk`, against one of four in run 45, so no reference came of it, and the RTL went back to that of commit 0e141bc. The limiting paths of these candidates were not read before the runs were stopped. The first synthesis of this change also showed that `read_slang` leaves a net undriven when it is read before its declaration (the decoder's local reset in the new copies, 48 nets per variant), which the benches did not see. `flow/synth.sh` and `flow/synth_shell.sh` now fail on any net that Yosys reports used without a driver, and the check failed on that netlist (`synth: undriven nets in the core of variant a`).

## Run 49: timing-driven rip-up in the router

`flow/endpoint_slack.py` reads every `core_clk` register input from a routed SDF. On the seeds of run 47 that miss, it finds only 25 to 85 failing inputs each, in small groups (the register file's statistics and read-back, a demapper's enables, the merger behind the boundary register of `hr_restart`, a parser and a deinterleaver), and one net of the locked shell, the register file's group field into its read-back multiplexer, took 2.88, 4.57, 6.20 and 7.28 ns on seeds 3, 2, 1 and 4 between the same two placed cells. The placement estimate of `core_clk` was 79.18 to 79.49 MHz on every seed, so the placement does not tell the seeds apart, and the spread comes from the routing of a few critical nets through congestion.

The same netlists (synthesized from commit 9fe553b, RTL of 0e141bc) ran again with `--tmg-ripup`, which makes router2 rip up and reroute the arcs that fail timing (`env FLOORPLAN=1 ALLOW_FAIL=1 PNR_OPTIONS="--tmg-ripup --detailed-timing-report" flow/pnr.sh a <seed> ...`, seeds 2 to 4 with the shell locked to run 47's seed 1). Seed 1 ran without a lock and placed the shell exactly as before, since placement does not depend on the router. The packed design is that of run 45 (57,066 logic cells, 49,252 flip-flops, 168 EBRs, 6 multipliers, 3 PLLs, 15 global clocks). All eight runs of this record and of run 14 of `runs/pnr_b.md` went side by side with about 20 other jobs (load average 20 to 44 on 15 cores), and router2 took 5,586 to 7,645 s.

| Seed | Iterations | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|---|
| 1 | 803 | **102.02** | **94.13** | **131.58** | 165.43 | 124.30 | 135.54 | 187.48 |
| 2 | 479 | 98.27 | 92.46 | 143.60 | 166.56 | 128.40 | 128.83 | 190.80 |
| 3 | 673 | 99.46 | 90.66 | 126.47 | 156.86 | 130.53 | 139.76 | 189.39 |
| 4 | 637 | **103.16** | **91.07** | **160.23** | 166.69 | 123.46 | 138.91 | 187.51 |

Against run 47, `core_clk` rose from 101.48, 96.33, 92.84 and 88.88 MHz, and seeds 1 and 4 meet every clock. On both, `flow/check_crossings.py` passes with no failure (111,369 register inputs without a hold failure, worst slack 0.215 ns, every listed crossing within its bound), `flow/io_budget.py` passes, and `flow/compare_shell.py` finds all 26,854 shell cells placed as in run 47's seed 1. The two seeds that miss are close:

    seed 2  core_clk: 52129 register inputs, 5 failing, worst slack -0.176 ns
            -0.176 ns    3  u_core.g_slice[4].u_deinterleaver.lose -> u_core.g_slice[4].u_deinterleaver.read_start
    seed 3  core_clk: 52129 register inputs, 10 failing, worst slack -0.054 ns
            -0.054 ns    2  u_core.g_slice[4].u_deinterleaver.in_data -> u_core.g_slice[4].u_deinterleaver.read_start

Both run through the deinterleaver's message decode into its read start, ten LUT levels with short nets, which rip-up cannot shorten. Their hold, crossings, I/O budgets and shell placement pass as on the others. The placement picture of run 45 is also that of seed 1 here, whose placement and picture file are the same. `flow/pnr.sh` now routes with `--tmg-ripup` (`TMG_RIPUP=0` turns it off), and `flow/report.py` passes when the committed seed and one other meet every target.

These runs used `--timing-allow-fail`. Seeds 1 and 4 then ran again on the committed flow without it (`env FLOORPLAN=1 flow/pnr.sh a <seed> ...`, seed 4 with the shell locked, router2 3,509 and 2,877 s with four runs on the machine). Both ended with "Program finished normally", every clock passing and the bitstream packed, after the same 803 and 637 iterations and with the same frequencies to the last digit. The routed checks pass on both again, and every shell cell is placed alike.

A candidate RTL change was prepared beside these runs from the same endpoint lists: the demapper's end-of-cell, end-of-block and frame-mode decode registered a cycle ahead, four copies of the boundary register of `hr_restart` for the parts of the merger, and the merger's group membership registered. Its benches passed (`slice_demap`, `merger`, `merger_spec_a`, `merger_spec_b`, `merger_restart`, `decoder_parser`, `deinterleaver_outage_a`, `top_a`, `top_b`), but its eight runs were stopped early in routing once the runs above met, and it was not kept.

## Run 50: `make release` from a clean clone

`make release` ran on a clean clone of commit eeff42d (RTL of 0e141bc, the flow with `--tmg-ripup`), with an empty build folder. It synthesized both variants (57,066 logic cells and 49,252 flip-flops after packing in A, as in run 45), placed and routed seed 1 of A as the reference and then seeds 2 to 4 of A and 1 to 4 of B with the shell locked to it, all without `--timing-allow-fail`, beside the simulations of the release at a lower priority. Synthesis of the shell and both variants took 4 minutes. The reference then took 38 minutes (router2 1,517 s) and the seven locked runs, side by side, 27 to 39 minutes each (router2 1,033 to 1,781 s), so place and route with its checks ended 78 minutes after synthesis.

| Seed | Iterations | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` |
|---|---|---|---|---|---|---|---|---|
| 1 | 803 | **102.02** | **94.13** | **131.58** | 165.43 | 124.30 | 135.54 | 187.48 |
| 2 | 479 | 98.27 | 92.46 | 143.60 | 166.56 | 128.40 | 128.83 | 190.80 |
| 3 | 673 | 99.46 | 90.66 | 126.47 | 156.86 | 130.53 | 139.76 | 189.39 |
| 4 | 637 | **103.16** | **91.07** | **160.23** | 166.69 | 123.46 | 138.91 | 187.51 |

Every figure and iteration count equals run 49, and the placement picture of seed 1 is the same file as that of run 45. The synthesized netlists differ from those of run 49 only in source paths. Seeds 2 and 3 ended with nextpnr's timing error, which writes the report, the routed delays and the post-route dumps and returns status 1, so `flow/pnr.sh` stopped before packing their bitstreams and `flow/report.py` listed them as missed. On seeds 1 and 4, `flow/check_crossings.py` passes (111,369 register inputs, worst hold slack 0.215 ns, every listed crossing within its bound) and the bitstreams pack. `flow/io_budget.py` passes and `flow/compare_shell.py` finds all 26,854 shell cells placed alike on all four seeds. The report ended with `report: build/pnr/a meets every target on seeds 1, 4 of 4`.

    seed 1  $glbnet$core_clk      102.02 MHz  target  100.00 MHz  met
    seed 2  $glbnet$core_clk       98.27 MHz  target  100.00 MHz  MISSED
    seed 3  $glbnet$core_clk       99.46 MHz  target  100.00 MHz  MISSED
    seed 4  $glbnet$core_clk      103.16 MHz  target  100.00 MHz  met

## Run 51: sixteen frame slots, the serial pool and the first path cuts

`make -j2 -k pnr` on commit 4704eae: the decoders with sixteen frame slots and the serial iteration pool (K = 2,408), the deinterleaver's message decode stage, the demapper's frame-mode decode registered ahead, the first parser cuts (header checks with byte 8) and a registered copy of the decoder reset for each parser (`runs/slice_paths.md`, `runs/parser_paths.md`, `runs/ldpc_decoder_32.md`). The committed seeds were those of the Makefile before the run (A 1, B 4). Seed 1 of A placed the shell as the reference, and seeds 2 to 4 of A and 1 to 4 of B were locked to it, without `--timing-allow-fail`, beside other work on the machine (load 11 to 60). The whole target took 1 h 44 min, the reference about 47 min of it. Packed, variant A has 57,011 logic cells, 49,892 flip-flops, 521 LUT RAMs, 200 of 208 EBRs, 6 multipliers, 3 PLLs and 15 global clocks (68.1% of the logic cells).

| Seed | Iterations | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | Worst link | `ts_clk` | Router2 (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,128 | **103.35** | **105.06** | **146.93** | 168.32 | 113.95 | 154.23 | 203.54 | 2,210 |
| 2 | 1,026 | 99.28 | 105.90 | 137.97 | 180.15 | 114.98 | 155.30 | 170.56 | 1,990 |
| 3 | 603 | **101.73** | **107.65** | **138.66** | 179.37 | 114.74 | 147.08 | 186.85 | 1,385 |
| 4 | 752 | **103.56** | **109.82** | **153.78** | 160.64 | 114.98 | 144.07 | 208.20 | 1,772 |
| Median | | 102.54 | 106.78 | 142.79 | 173.85 | 114.86 | | 195.19 | |

    median core_clk           102.54 MHz  target  100.00 MHz  readiness  105.00 MHz  NOT READY
    median dec_clk            106.78 MHz  target   90.00 MHz  readiness   94.50 MHz  ready
    report: build/pnr/a meets every target on seeds 1, 3, 4 of 4

Seeds 1, 3 and 4 meet every clock and pack. Seed 2 misses `core_clk` by 0.07 ns and ended on nextpnr's timing error. Hold passes on all four (113,843 register inputs, worst slack 0.215 ns), `flow/check_crossings.py` passes on the seeds that meet, `flow/io_budget.py` passes on all four and `flow/compare_shell.py` finds all 26,854 shell cells placed alike. Against the release (run 50), the median of `dec_clk` rose from 91.77 to 106.78 MHz, because the pool's stop limit and the decoder reset into the parsers are gone, and that of `core_clk` from 100.74 to 102.54 MHz, still short of the 105 MHz of readiness. The median of `hram_clk` fell from 126.35 to 114.86 MHz and that of `eth_clk` rose from 137.59 to 142.79 MHz. `hram_clk` is now limited by the HyperRAM controller's training state into itself (seed 1, -0.276 ns at 117.6 MHz), and the shell's placement changed with the new reference, so its margin is below that of the release, against the readiness rule.

At 105 MHz (`flow/endpoint_slack.py --period 9.524`) only 2 to 7 register inputs of each seed fail, all of them in the merger and the register file:

    seed 1  -0.152 ns    1  u_core.u_merger.input_slice -> u_core.u_merger.operand_full
    seed 2  -0.549 ns    3  u_core.restart -> u_core.ev_retry_read
    seed 2  -0.134 ns    1  u_core.u_merger.u_prefetch.memory -> u_core.u_merger.u_out_reader.skid_data
    seed 3  -0.306 ns    2  u_core.restart -> u_core.ev_retry_read
    seed 4  -0.132 ns    1  u_shell.u_regs.fetch_decoded -> u_shell.u_regs.named_held

The core's boundary register of the HyperRAM restart fans out into the merger, the merger's prefetch LUT RAM feeds its output skid, and the register file's read-back ends in its held value. The merger's registered membership and drop hold-off and the statistics' entry sums were not yet in this netlist (run 52).

The placement picture of this file (now that of run 55) is drawn by `flow/placement_png.py --units` from the reference run: decoder 0 red, decoder 1 orange, slices 0 to 2 blue, slices 3 to 5 cyan, merger green, shell purple, shaded by the share of used bels per tile; the light lines are the block RAM and multiplier rows. Each decoder's 47 block RAMs take rows 22 and 46 across its half of the die.

## Run 52: the merger's and the statistics' cuts

`make -j2 -k pnr` on a clean clone of commit 26f51a2, which adds to run 51 the merger's registered membership and drop hold-off, the statistics' per-group entry sums and strobes, and the later parser and slice cuts (`runs/stats_merger_paths.md`, `runs/parser_paths.md`, `runs/slice_paths.md`). The committed seeds were unchanged. The reference seed 1 packed to 56,990 logic cells, 49,967 flip-flops and 200 EBRs. Router2 needed 2,364 iterations and 5,303 s to reach no overuse: the overused wires fell to 75 by iteration 561 and then swung between 34 and 403 for 1,800 iterations, while run 51's reference converged after 1,128. It met every clock: `core_clk` 100.38 MHz, `dec_clk` 108.03, `eth_clk` 153.52, RXC 187.23, `hram_clk` 132.14, worst link 158.10, `ts_clk` 175.84.

The seven locked runs then routed beside the benches (router2 739 to 1,337 iterations). Variant A meets every clock on all four seeds, for the first time, and variant B's committed seed 4 misses.

| Seed | `core_clk` | `dec_clk` | `eth_clk` |
|---|---|---|---|
| 1 | **100.38** | **108.03** | **153.52** |
| 2 | **103.05** | **105.83** | **146.24** |
| 3 | **104.81** | **113.56** | **155.21** |
| 4 | **106.33** | **109.23** | **160.51** |
| Median | 103.93 | 108.63 | 154.36 |

    median core_clk           103.93 MHz  target  100.00 MHz  readiness  105.00 MHz  NOT READY
    median dec_clk            108.63 MHz  target   90.00 MHz  readiness   94.50 MHz  ready
    median hram_clk           131.15 MHz  target  100.00 MHz
    report: build/pnr/a meets every target on seeds 1, 2, 3, 4 of 4

The median of `hram_clk` is back above the release's (131.15 against 126.35 MHz), so its fall in run 51 came with that shell placement. The routed checks of these runs were run by `make pnr` and its log ends on variant B's report; they were not read one by one for this record.

## Cause

With the 64-lane decoders the design outgrew the routing of this device with these tools (runs 19 to 38): the overuse sat in the decoders under the block RAM row of their APP words and in the top band, and the netlists at 79% and more of the logic cells stalled in router2. The 32-lane decoders cut a third of the decoders' cells and routed input pins, and every netlist since run 39 routes at 67 to 68% of the logic cells.

What limited the clocks after that was wire between cells of one unit, or between a register with a wide fan-out and its loads, routed around congestion, because the unit regions act only through the locked block RAMs (`runs/pnr_regions.md`: the regions as constraints do not legalise). Each limiting path was read in the routed report and given a register or a copy at its cause: the reset into 718 core and 726 shell flip-flops (run 40), the statistics' error sum (run 41), the merger's record input and the register file's group select (run 42), the counters' slot and the decoders' load pick (run 43), the decoders' staged-word enable, the counters' reset, the MAC's stream settings and the parser's CRC byte (run 44). With these, seed 1 of run 45 meets every clock, with and without `--timing-allow-fail`, and so does seed 1 of variant B locked to its shell (run 12 of `runs/pnr_b.md`), but none of the three other seeds of A (run 46). The paths that limit them are of the same kind: the register file's read-back of the group settings through the MAC region and a statistics write, a demapper's enables from its cell counter, the merger's read logic behind the core's boundary register of `hr_restart` and its group start behind the slice enables, and in B the decoder input hold's enable. Run 49 showed that most of the spread between seeds came from the router: with timing-driven rip-up the failing inputs of the missed seeds fell to 5 and 10, and seeds 1 and 4 meet every clock.

## Next steps

The remaining misses of seeds 2 and 3 are the deinterleaver's message decode into its read start, which wants a pipeline stage between the decode of a link message and the start of a read.

## Not checked

Clock skew on the primary clock network (nextpnr models none), and the I/O buffers' own delays, which nextpnr does not model.

## Run 53: the relock bit and the reset domains

`make -j2 -k pnr` on a clean clone of commit 4e5ed43, with an empty build. Against run 52 the RTL adds the relock bit beside the lost-frame mark (deinterleaver, demapper, decoder queue, parser store) and `side_reset`, which clears each side of a crossing at once by its own domain's reset and at an edge of its own clock by the other's; the HyperRAM controller takes SOFT_RESET bit 2 through a synchronizer (`runs/reset_domains.md`). The flow adds the launch and cleared lines to the routed dump and their timing to `flow/check_crossings.py`. The committed seeds were unchanged (A 1, B 4).

The reference seed 1 packed to 57,331 logic cells, 50,381 flip-flops, 533 LUT RAMs, 200 EBRs, 6 multipliers, 3 PLLs and 15 global clocks. The static placer estimated `core_clk` at 92.27 MHz; router2 needed 2,116 iterations (2,924 s), oscillating between about 60 and 200 overused wires from iteration 400 to 2,000, as in run 52. The three locked seeds routed beside variant B's four and the release checks.

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | router2 |
|---|---|---|---|---|---|---|
| 1 | **104.13** | **110.22** | **148.35** | **142.33** | **111.21** | 2,116 it, 2,924 s |
| 2 | **107.04** | **108.60** | **157.21** | **139.37** | **115.92** | 844 it, 1,895 s |
| 3 | **100.79** | **105.91** | **148.65** | **139.37** | **110.45** | 461 it, 1,190 s |
| 4 | **105.50** | **106.18** | **154.99** | **139.98** | **104.85** | 746 it, 1,717 s |
| Median | 104.82 | 107.39 | 151.82 | 139.68 | 110.83 | |

    median core_clk           104.82 MHz  target  100.00 MHz  readiness  105.00 MHz  NOT READY
    median dec_clk            107.39 MHz  target   90.00 MHz  readiness   94.50 MHz  ready
    median hram_clk           110.83 MHz  target  100.00 MHz
    report: build/pnr/a meets every target on seeds 1, 2, 3, 4 of 4

Every seed meets every clock without `--timing-allow-fail` and packs, with no hold violation (114,910 register inputs, worst slack 0.215 ns on seed 1). `flow/io_budget.py` passes on all four and `flow/compare_shell.py` finds all 27,050 shell cells placed as in the reference. The `core_clk` median is 0.18 MHz short of readiness. `hram_clk` fell to a median of 110.83 MHz, below the release's 126.35.

`flow/check_crossings.py` fails on every seed, on two kinds of line that the new checks brought and on one new crossing:

    clears 4434 registers cleared at an edge of their own clock from 42 launching registers, 57347 paths into registers
      cleared with them and 5229 memory pins behind them not timed, worst 17.792 ns against 10.000 ns on
      u_core.g_slice[5].u_demap.dec_seen_TRELLIS_FF_Q -> u_core.g_slice[2].u_demap.cell_busy_LUT4_C_Z_TRELLIS_FF_CE
      -> u_core.g_slice[2].u_demap.distance_i_TRELLIS_FF_Q_11.DI
    check_crossings: FAILED, 14057 failures

| Seed | clear paths over one period | crossing lines |
|---|---|---|
| 1 | 13,962 | 95 |
| 2 | 14,024 | 95 |
| 3 | 14,698 | 95 |
| 4 | 14,730 | 95 |

* **Clears launched at an edge.** The route of the clear net, clock-to-output, the clear's step to the output (taken as clock-to-output, since the SDF has no such arc) and the path behind the cleared register exceed one period. The worst launches are wide: synthesis merged the six demappers' `dec_seen` registers into one, which clears all six core sides (4,635 failing paths on seed 1), and one `released` register clears the MAC's whole `eth_clk` side (3,530), each parser's core side (331 to 1,264) and the HyperRAM controller's sides. The fix is a launching copy per region, kept apart like the other reset copies of `flow/copies.tsv`, so that each clear net stays short; it was not made or run.
* **Reset assertion through two LUTs.** The far catch of each `side_reset` takes the far side's clear, which is its own reset ANDed with its release register, and the packer puts an inverter behind it, so the `reset` rule (one LUT) fails on every crossing (94 lines). The AND's inputs never move in opposite directions in one cycle, so the assertion does not glitch, but nothing here checks that. Taking the far side's release register alone, a flip-flop, would meet the rule; it was not made or run.
* **The soft reset's synchronizer.** `u_clk_reset.u_hram_soft` takes the inverted SOFT_RESET bit 2, so a LUT stands ahead of its first stage (1 line). It should take the bit itself and invert after the second stage; it was not made or run.

The clock crossings listed before (56 of the 58 rows seen) and hold pass on every seed.


## Run 54: the far catch from the released register, the clear check on registers of another reset

Commit b52c9d7 against run 53: the far side of each crossing catches the other side's released register with no logic between, the registers of `side_reset` and each demapper's `dec_seen` carry `keep` on their process (so six `dec_seen` registers are no longer one), SOFT_RESET bit 2 enters its synchronizer uninverted and `hram_rst_n` comes from one register, the parsers' events take the parse side's reset, and the status LED takes `link_sync`. The routed dump (format 3) names the registers behind each clear, and `flow/check_crossings.py` times a launched clear only into registers with an asynchronous clear of another reset (`runs/reset_domains.md`).

`make -j2 -k pnr` from the build of the earlier synthesis placed the reference seed 1 (router2 1,044 iterations, 2,678 s). It packed to 57,425 logic cells, 50,413 flip-flops, 533 LUT RAMs and 200 EBRs and missed `core_clk`:

    ERROR: Max frequency for clock '$glbnet$core_clk': 98.87 MHz (FAIL at 100.00 MHz)

    routing  3.28  3.67 Net u_core.hr_rdata_valid_TRELLIS_FF_DI_Q[2] (48,15) -> (6,20)
                          Sink u_core.u_merger.read_data_now_LUT4_Z.C
    ...
    setup    0.00 10.11 Source u_core.u_merger.fetch_want_LUT4_Z_2_C_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q_1.DI
    1.48 ns logic, 8.64 ns routing

The path starts at the core's boundary register of `hr_restart`, placed 42 columns from the merger, and runs through the merger's read logic to its fetch decision (six LUTs), the family named in the Cause section. Make then stopped, because every other run waits for the reference. Its shell placement was complete, so the seven other runs were started by hand with the Makefile's settings and the shell locked to it (`env FLOORPLAN=1 SHELL_LOCK=build/pnr/a/seed1/shell_placement.txt flow/pnr.sh <variant> <seed> ...`, without `--timing-allow-fail`), side by side with the release checks.

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | router2 |
|---|---|---|---|---|---|---|
| 1 (reference) | 98.87 | **110.25** | **126.69** | **139.98** | **127.49** | 1,044 it, 2,678 s |
| 2 | **103.24** | **111.62** | **125.82** | **132.50** | **128.88** | 438 it |
| 3 | **106.22** | **107.49** | **165.15** | **150.92** | **129.62** | 496 it |
| 4 | **106.21** | **107.79** | **135.81** | **136.13** | **118.50** | 803 it |
| Median | 104.73 | 109.02 | 131.25 | 138.05 | 128.18 | |

    median core_clk           104.73 MHz  target  100.00 MHz  readiness  105.00 MHz  NOT READY
    report: committed seed 1 misses its targets in build/pnr/a

Seeds 2 to 4 meet every clock and pack. Hold passes on all four (114,943 register inputs, worst slack 0.215 ns), `flow/io_budget.py` passes and `flow/compare_shell.py` finds all 27,089 shell cells placed as in the reference.

`flow/check_crossings.py` finds no far catch through more than one LUT and no LUT ahead of a synchronizer any more. Its clear check passes on seeds 1, 3 and 4 and fails on seed 2 on one path:

    clears 4458 registers cleared at an edge of their own clock from 47 launching registers, 57872 paths into
      registers cleared with them, 48768 paths into registers without an asynchronous clear and 5229 memory pins
      behind them not timed, worst 9.193 ns against 10.000 ns on
      u_shell.g_link[1].u_link.u_crossing_reset.u_b.released_q_TRELLIS_FF_Q -> u_shell.g_link[1].u_link.aligned_TRELLIS_FF_Q
      -> u_shell.u_regs.u_status.meta_TRELLIS_FF_Q_13.M                                            (seed 1)
    FAIL clear u_shell.g_link[1].u_link.u_crossing_reset.u_b.released_q_TRELLIS_FF_Q -> u_shell.g_link[1].u_link.aligned_TRELLIS_FF_Q
      -> u_shell.u_regs.u_status.meta_TRELLIS_FF_Q_13.M (core_clk): 10.494 ns against 10.000 ns     (seed 2)

The status word took the links' `aligned` bits from the link's core side, whose clear is launched at a `core_clk` edge, straight into the register file's synchronizer across the die. The paths within 1.5 ns of the period on seeds 1 to 3 are all clears of a link's, the timestamp's or a parser's core side into a boundary register, an event register or the status LED.

Two changes followed, in commits cb862ac and 134e80d: a kept copy of the core's `hr_restart` boundary register feeds the merger's read logic alone, and the status word takes `link_sync`, the boundary copy beside the core.

## Run 55: the merger's restart copy and the status bits from the boundary

`make -j2 -k pnr` on commit 134e80d (run 54's RTL with the kept copy of the core's `hr_restart` boundary register for the merger's read logic and the status word's link bits from `link_sync`), with its own empty build folder, beside the release checks and the last seeds of run 54. The committed seeds were unchanged (A 1, B 4). The reference seed 1 packed to 57,367 logic cells, 50,413 flip-flops, 533 LUT RAMs and 200 EBRs, and router2 needed 833 iterations (1,748 s).

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | router2 |
|---|---|---|---|---|---|---|
| 1 (reference) | **103.40** | **113.37** | **133.74** | **156.35** | **124.19** | 833 it, 1,748 s |
| 2 | **106.18** | **112.01** | **151.17** | **162.81** | **135.30** | 753 it, 1,463 s |
| 3 | **101.18** | **106.81** | **135.94** | **143.43** | **131.42** | 1,204 it, 2,237 s |
| 4 | **106.87** | **107.10** | **141.68** | **155.13** | **131.18** | 707 it, 1,403 s |
| Median | 104.79 | 109.55 | 138.81 | 155.74 | 131.30 | |

    median core_clk           104.79 MHz  target  100.00 MHz  readiness  105.00 MHz  NOT READY
    median dec_clk            109.55 MHz  target   90.00 MHz  readiness   94.50 MHz  ready
    median hram_clk           131.30 MHz  target  100.00 MHz
    report: build/pnr/a meets every target on seeds 1, 2, 3, 4 of 4

Every seed meets every clock without `--timing-allow-fail` and packs, with no hold violation (114,943 register inputs, worst slack 0.215 ns). `flow/io_budget.py` passes on all four and `flow/compare_shell.py` finds all 27,108 shell cells placed as in the reference. The `core_clk` median is 0.21 MHz short of readiness, and `hram_clk` is back above the release's 126.35.

`flow/check_crossings.py` passes on seeds 3 and 4. On seeds 1 and 2 one path fails, by 0.099 and 0.018 ns:

    clears 4458 registers cleared at an edge of their own clock from 47 launching registers, 57857 paths into
      registers cleared with them, 48666 paths into registers without an asynchronous clear and 5229 memory pins
      behind them not timed, worst 10.099 ns against 10.000 ns
    FAIL clear u_shell.g_link[1].u_link.u_crossing_reset.u_b.released_q_TRELLIS_FF_Q -> u_shell.g_link[1].u_link.ev_command_TRELLIS_FF_Q
      -> u_shell.g_link[1].u_link.ev_command_TRELLIS_FF_DI.M (core_clk): 10.099 ns against 10.000 ns

Link 1's core side is cleared through its own reset's AND and an inverter, with 6.99 ns of route to its farthest register, because that side's registers lie between the link's pins and the core. The path behind it runs from the side's `ev_command` register into the register file's event input register (`events_q`, regs reset). The shell is placed alike in every run, so the same path is within 0.2 ns of the period on the other seeds. Taking the link events into the register file from a register beside the register file that is cleared with the link's core side, or giving that side's clear a copy placed at its registers, would remove it; neither was made or run, because a further full run did not fit.

![placement of run 55 seed 1, coloured by unit](pnr_a_placement.png)

The picture is drawn by `flow/placement_png.py --units` from the reference run, in the colours given under run 51.

## Run 56: crossing outputs that take their side's clear as data

`make -j2 -k pnr` on commit 58c964d (run 55's RTL, with the registers through which a crossing side passes its state to registers of another reset given no clear and the side's clear as data: the links' outputs, the HyperRAM controller's `restart`, `ready`, `write_done` and events, the time stamp's running flag and events, the parser's record start; `runs/reset_domains.md`, Clears that leave a side). Build folder of the main clone, whose results were those of commit b52c9d7, so every stage ran again. The committed seeds were unchanged (A 1, B 4). The reference seed 1 packed to 57,255 logic cells, 50,421 flip-flops, 533 LUT RAMs and 200 EBRs.

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | router2 |
|---|---|---|---|---|---|---|
| 1 (reference) | **105.16** | **93.12** | **146.39** | **155.40** | **126.76** | 1,956 it, 3,810 s |
| 2 | **100.12** | **108.64** | **126.41** | **172.15** | **126.44** | 1,911 it, 2,824 s |
| 3 | **107.17** | **115.23** | **132.54** | **167.17** | **118.82** | 1,474 it, 2,557 s |
| 4 | **104.88** | **105.71** | **142.84** | **159.72** | **104.05** | 1,099 it, 1,947 s |
| Median | 105.02 | 107.17 | 137.69 | 163.44 | 122.63 | |

    median core_clk           105.02 MHz  target  100.00 MHz  readiness  105.00 MHz  ready
    median dec_clk            107.17 MHz  target   90.00 MHz  readiness   94.50 MHz  ready
    report: build/pnr/a meets every target on seeds 1, 2, 3, 4 of 4

Every seed meets every clock without `--timing-allow-fail` and packs, with no hold violation (114,915 register inputs, worst slack 0.215 ns). `flow/io_budget.py` passes on all four and `flow/compare_shell.py` finds all 27,091 shell cells placed as in the reference. The `core_clk` median reaches readiness, for the first time among the runs whose report gives the median (runs 51 to 56).

`flow/check_crossings.py` passes on all four seeds:

    clears 4422 registers cleared at an edge of their own clock from 47 launching registers, 57110 paths into
      registers cleared with them, 46894 paths into registers without an asynchronous clear and 5187 memory pins
      behind them not timed, worst 8.319 ns against 10.000 ns

The worst launched clear into a register of another reset is 8.319, 8.139, 7.824 and 8.197 ns on seeds 1 to 4 (the HyperRAM read FIFO's `rdata_error` into its boundary register, and the parsers' events), against 10.099 to 9.299 ns on the same class of paths in run 55. The worst clear overall is on seed 4, 9.786 ns from `hram_live` to the clear pins of the controller's delay-step registers in `hram_clk`, a path that nextpnr times as well.

Router2 needed more iterations than in run 55 (1,099 to 1,956 against 707 to 1,204). The reference's `dec_clk` of 93.12 MHz is one net: decoder 1's schedule register `read_address[1]` at (118,31) to an APP block RAM's address pin at (91,46), 10.17 ns of route. The other three seeds keep `dec_clk` above 105 MHz.

![placement of run 56 seed 1, coloured by unit](pnr_a_placement.png)

The picture is drawn by `flow/placement_png.py --units` from the reference run, in the colours given under run 51.

## Run 57: kept copies for three long routes

`make -j2 -k pnr` on commit 98479d3, in the build folder of the main clone, whose results were those of run 56, so every stage ran again. The RTL differs from run 56's in three sets of kept copies: eight copies of each decoder's APP read address, one per group of four block RAMs, two copies of the register file's group read select, and a copy of the merger's granted slice for its admission. Commit c2ad4b1 changes comments only, and its netlists are those of this run (synthesized apart and compared). The committed seeds were unchanged (A 1, B 4). The reference seed 1 packed to 57,377 logic cells, 50,569 flip-flops, 533 LUT RAMs and 200 EBRs.

| Seed | `core_clk` | `dec_clk` | `eth_clk` | RXC | `hram_clk` | router2 |
|---|---|---|---|---|---|---|
| 1 (reference) | **111.82** | **110.98** | **157.31** | **146.78** | **129.87** | 1,053 it, 2,128 s |
| 2 | **112.75** | **107.90** | **130.11** | **158.60** | **132.47** | 693 it, 1,390 s |
| 3 | **110.13** | **98.14** | **146.09** | **156.15** | **133.07** | 796 it, 1,495 s |
| 4 | **112.74** | **108.79** | **137.21** | **154.58** | **126.34** | 703 it, 1,375 s |
| Median | 112.28 | 108.34 | 141.65 | 155.37 | 131.17 | |

    median core_clk           112.28 MHz  target  100.00 MHz  readiness  105.00 MHz  ready
    median dec_clk            108.34 MHz  target   90.00 MHz  readiness   94.50 MHz  ready
    report: build/pnr/a meets every target on seeds 1, 2, 3, 4 of 4

Every seed meets every clock without `--timing-allow-fail` and packs, with no hold violation (115,069 register inputs, worst slack 0.215 ns). `flow/io_budget.py` passes on all four, `flow/compare_shell.py` finds all 27,103 shell cells placed as in the reference, and `flow/check_crossings.py` passes on all four, with the worst launched clear at 8.373, 8.580, 6.273 and 6.262 ns against 10 ns:

    clears 4422 registers cleared at an edge of their own clock from 47 launching registers, 57075 paths into
      registers cleared with them, 46894 paths into registers without an asynchronous clear and 5187 memory pins
      behind them not timed, worst 8.373 ns

On run 56 the reference's `dec_clk` was 93.12 MHz on decoder 1's `read_address` to an APP block RAM, 10.17 ns of route. With the copies the reference has 2.100 ns of slack on `dec_clk`, and the read address copies have 6.51 ns or more of slack into their block RAMs (6.99 ns on seed 3). The limit of seeds 1, 2 and 4 is now the APP block RAM's 4.26 ns clock-to-output with 3.7 to 4.1 ns of route into the first rotation step. On seed 3 it is decoder 1's `app_write_address[0]` at (108,49) to a block RAM at (87,22), one net with 9.59 ns of route. The write address has the shape that the read address had, one register for the block RAMs of both rows, and no copy.

The register file's read-back is off the limiting paths: its two select copies have 2.09 ns of slack into `group_held` on the reference. The routed netlist shows that synthesis folded three bits of the statistics field select into the second copy and the merger's `input_slice` into its copy, because each pair has the same inputs and only the copy carries `keep`. The merger therefore keeps one register for the record inputs and the admission, as before. The reference's `core_clk` limit is the demapper's clear into parser 3's record memory write (8.94 ns, 7.29 ns of it route), and seeds 3 and 4 run from the core's `read_restart` copy into the merger's fetch logic.

![placement of run 57 seed 1, coloured by unit](pnr_a_placement.png)

The picture is drawn by `flow/placement_png.py --units` from the reference run, in the colours given under run 51.
