# Core regions sized for the 32-lane netlist, placed as constraints

The region sizes and the changes of `flow/floorplan.py` that these runs used
(the new core rectangles, the shell's memories placed first, the refusal of
a region over its sites or narrower than its longest carry chain, the match
of the 32-lane APP memories in the pairing step, and `FLOORPLAN_REGIONS=core`
or a list of units) were not kept. Nothing legalised with every region, and
the 33-column decoder regions cost `dec_clk` even as block RAM locks alone,
so the committed script keeps the earlier core regions, which act through the
locked block RAMs only (runs 43 to 45 of `runs/pnr_a.md`).

The core's regions in `flow/floorplan.py` were sized again from the packed
counts of `make synth-a synth-b` on commit 40ef5ab (the RTL of commit
cc4fc0a): variant A packs to 57,201 logic cells (68.4%) and variant B to
58,492 (69.9%), 168 block RAMs and 6 multipliers in both. Every run below
used seed 2, timing-driven placement, `--router2-alt-weights` and
`ALLOW_FAIL=1` from `flow/pnr.sh`, without the shell lock, on a machine
loaded by other jobs.

## Sizing

The fill report of the dry run, for both netlists:

    FLOORPLAN_DRY=1 FLOORPLAN_REPORT=build/dry/<v>/floorplan.txt nextpnr-ecp5 --85k --package CABGA554 \
      --speed 8 --json build/synth/<v>/c2rx_top_<v>.json --lpf constraints/c2rx.lpf --pre-place flow/floorplan.py

| Unit | Tiles (x, y) | Tiles | LUT A | Fill A | LUT B | Fill B |
|---|---|---|---|---|---|---|---|
| slice1 | 2-39, 2-21 | 722 | 2,507 | 43.4% | 2,500 | 43.3% |
| merger | 14-38, 23-69 | 1,100 | 5,538 | 62.9% | 6,832 | 77.6% |
| slice2 | 2-20, 71-93 | 418 | 2,504 | 74.9% | 2,500 | 74.8% |
| slice0 | 21-38, 71-93 | 396 | 2,505 | 79.1% | 2,500 | 78.9% |
| slice3 | 39-46, 23-81 | 440 | 2,511 | 71.3% | 2,494 | 70.9% |
| decoder0 | 47-79, 23-69 | 1,452 | 10,873 | 93.6% | 10,861 | 93.5% |
| decoder1 | 80-112, 23-69 | 1,452 | 10,862 | 93.5% | 10,880 | 93.7% |
| slice4 | 47-85, 71-81 | 429 | 2,500 | 72.8% | 2,507 | 73.0% |
| slice5 | 86-124, 71-81 | 429 | 2,510 | 73.1% | 2,506 | 73.0% |
| regs (shell, fixed) | 39-116, 83-93 | 858 | 6,380 | 92.9% | 6,380 | 92.9% |

The other shell regions are at 17 to 56%, and 1,161 LUTs in A and 1,183 in
B belong to no unit. The dry run placed all 168 block RAMs and 6
multipliers on sites of their regions in both variants.

The die's average fill cannot be reached. The shell's fixed regions take
3,617 of the 10,455 tiles for 13,730 LUTs (47%), so the core's regions hold
42,310 LUTs in A and 43,580 in B on 6,838 tiles, 77.3% and 79.7%. The
top-left island can hold only one region and has the 16 block RAM sites of
one slice (the merger would need 96% in A and 118% in B), the lower-left
block has the sites of two slices, and the column between the left links has
11 sites, enough for the merger but not for a decoder. Three slices in the
strip under the decoders would need 99.2% of its 946 tiles, more than its
86 columns can split. The third right-hand slice therefore takes eight
columns beside the merger across all four block RAM rows, and the decoders
share the remaining 66 columns of the band at 93.5%. `doc/floorplan.rst`
gives the shapes.

The first dry run with these regions failed on the block RAM plan:

    RuntimeError: floorplan: hyperram has 1 block RAMs and 0 free sites

Decoder0 had less spare than the HyperRAM controller and took every free
site of row 22 above its region. The shell's memories now take their sites
first. The dry run also refuses a region over its sites or narrower than
its longest carry chain. It was seen to fail on a copy of the script with
decoder0 narrowed to x 51 to 79 and the timestamp to six columns (exit
status 125):

    RuntimeError: floorplan: decoder0 has 10861 cells for 10208 sites; timestamp is 6 tiles wide for a carry chain of 52 LUTs

## Legalisation with every region (R13)

    env FLOORPLAN=1 FLOORPLAN_REGIONS=all ALLOW_FAIL=1 flow/pnr.sh <v> 2 build/synth/<v>/c2rx_top_<v>.json build/pnr_regions/<v>2
    env FLOORPLAN=1 FLOORPLAN_REGIONS=all ALLOW_FAIL=1 PLACER=heap flow/pnr.sh <v> 2 ...
    env FLOORPLAN=1 FLOORPLAN_REGIONS=link0,link1,link2,link3,link4,link5,hyperram,mac,timestamp,merger,slice0,slice1,slice2,slice3,slice4,slice5 \
      ALLOW_FAIL=1 flow/pnr.sh <v> 2 ...

| Attempt | Placer | Regions | Outcome |
|---|---|---|---|
| 1 | static | all, A and B | global placement stalled: logic overlap 31.8% (A) and 32.7% (B) at iteration 500, then 37.2% and 38.2% at iteration 1,500; stopped after about 10 minutes |
| 2 | heap | all, B | first strict legalisation failed after 2.5 minutes on a register file flip-flop (region 92.9%) |
| 2 | heap | all, A | first strict legalisation failed after 5 minutes on a decoder1 flip-flop (region 93.5%) |
| 3 | static | merger only, A and B | placed and routed, merger 99.9% inside its region |
| 4 | static | all but the register file and the decoders (16 regions, none above 79.1%), B | global placement reached its legalisation threshold at iteration 653; strict legalisation failed after about 19 minutes: `Unable to find legal placement for all cells, design is probably at utilisation limit.` |
| 4 | static | the same, A | strict legalisation had not ended after 18 minutes, stopped |

Without regions, or with the merger's alone, the static placer's overlap
falls below 10% near iteration 540 (run 27 of `runs/pnr_a.md`, and attempt 3
here at iterations 533 and 540). With every region it stops falling near a third, which fits a placer
that holds each cell inside its region while the density force pushes the
93% regions outward. The heap placer's errors:

    ERROR: Unable to find legal placement for cell 'u_shell.reg_group_delay_LUT4_Z_24_D_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
    ERROR: Unable to find legal placement for cell 'u_core.g_decoder[1].u_decoder.u_datapath.q_word_TRELLIS_FF_Q_52' of type 'TRELLIS_FF' after 10001 attempts

The register file's region is part of the fixed shell. It was sized with
4,776 LUTs, before the group statistics, and now holds 6,380. No layout within
the rules above brings the decoders below 93.5%, so R13 is not met, and the cause lies in the shell's regions as much as in the
core's. No run placed every cell inside its region, so the placer's estimate
per clock with every region has no figure.

## Routed runs with the merger's region

With only the merger constrained (`FLOORPLAN_REGIONS=merger`), both variants
placed and routed; every block RAM and multiplier sat on the new plan, and
the other units were free:

    env FLOORPLAN=1 FLOORPLAN_REGIONS=merger ALLOW_FAIL=1 flow/pnr.sh a 2 build/synth/a/c2rx_top_a.json build/pnr_regions/merger_a2
    env FLOORPLAN=1 FLOORPLAN_REGIONS=merger ALLOW_FAIL=1 flow/pnr.sh b 2 build/synth/b/c2rx_top_b.json build/pnr_regions/merger_b2

Routed maximum frequencies in MHz ("Max frequency" after "Routing complete"),
beside run 42 of variant A (seed 2, the reference, no regions) and run 11 of
variant B (seed 2, shell locked to run 42). To tell the region from the new
block RAM plan, variant A also ran on the new plan without any region
(`env FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a 2 ...`, column "A no region"):

| Clock | Target | A run 42 | A merger region | A no region | B run 11 | B merger region |
|---|---|---|---|---|---|---|
| `core_clk` | 100 | 84.41 | 88.14 | 93.19 | 81.16 | 87.00 |
| `dec_clk` | 90 | 92.17 | 80.71 | 76.73 | 100.26 | 82.24 |
| `eth_clk` | 125 | 160.85 | 123.85 | 129.30 | 131.42 | 118.86 |
| RXC | 125 | 156.54 | 141.82 | 136.78 | 164.15 | 154.89 |
| `hram_clk` | 100 | 132.63 | 127.67 | 122.29 | 134.99 | 120.64 |
| worst link | 100 | 146.65 | 158.55 | 142.29 | 134.32 | 132.07 |
| `ts_clk` | 27 | 208.38 | 204.12 | 217.16 | 226.04 | 205.09 |
| router2 iterations | | 466 | 506 | 550 | 663 | 810 |

Router2 took 1,175 s in A and 1,484 s in B, and 1,332 s in A without a region. The placer's estimates before
routing were 75.44 and 70.19 MHz for `core_clk`, 78.72 and 89.45 for
`dec_clk` and 116.96 and 97.06 for `eth_clk`. After placement
`flow/region_check.py` found 99.9% of the merger's cells inside its region
in both variants (8,702 cells in A, 10,431 in B); the free units lay 0 to
74% inside theirs (the link receivers 0 to 3%).

Worst paths after routing:

| Run | Clock | Source | Sink | Logic ns | Routing ns |
|---|---|---|---|---|---|---|
| A | `core_clk` | `g_parser[3].u_parser.sync_distance` | `g_parser[3].u_parser.released` enable logic | 2.92 | 8.42 |
| A | `dec_clk` | `g_decoder[1]` `load_accept` | `g_decoder[1]` `stage_word` enable | 0.57 | 11.81 |
| A | `eth_clk` | `u_mac.eth_xrst_n` | `u_mac` event synchronizer reset | 0.86 | 7.21 |
| B | `core_clk` | `u_stream_in.tail` | `u_shell.ts_ready` | 1.85 | 9.64 |
| B | `dec_clk` | `g_decoder[1]` `pool_rate` | `g_decoder[1]` `pool_stop` logic | 3.34 | 8.82 |
| B | `eth_clk` | `u_mac.eth_xrst_n` | `u_mac.u_tx.read_address` reset | 0.86 | 7.55 |
| A, no region | `core_clk` | `u_stream_in.tail` | `u_stream_in.tail` | 1.65 | 9.08 |
| A, no region | `dec_clk` | `g_decoder[1]` `write_rnew_valid` | `g_decoder[1]` `stage_word` enable | 0.57 | 12.46 |

    Info:    routing  2.59  2.98 Net u_core.g_parser[3].u_parser.released_..._LUT4_Z_D[0] (36,17) -> (30,8)
    Info:    routing 10.92 12.39 Net u_core.g_decoder[1].u_decoder.consume (118,53) -> (89,4)
    Info:    routing  3.41 ...  Net u_shell.u_stream_in.tail ... (98,52) -> (114,11)

Checks on the routed delays, the same on both variants:

    python3 flow/check_crossings.py build/pnr_regions/merger_<v>2/crossings.txt --sdf build/pnr_regions/merger_<v>2/timing.sdf
    hold   110359 register inputs, worst slack 0.215 ns, 0 failing (A; 111524 in B)
    table  57 crossings listed, 56 seen in this design, 1590 clock-to-clock connections
    check_crossings: FAILED, 3 failures          (core_clk, dec_clk and eth_clk only)
    python3 flow/io_budget.py build/pnr_regions/merger_<v>2/io_delays.txt
    io_budget: passed, 0 failures

Every listed crossing is within its bound, and hold passes. The run without
a region gives the same hold figure, fails the crossing check on `core_clk`
and `dec_clk` only, and passes the I/O budgets.

## What the runs show

The merger's region takes the merger off the critical list in both
variants, and its worst path moves to a unit left free: in A a parser whose
cells lie in slice1's island (ten LUT levels and a carry chain, 8.42 ns of
routing), in B the MAC's stream input, whose route crosses 41 rows twice. On
the same block RAM plan and seed without any region, variant A reached
93.19 MHz, on the same stream input path (9.08 ns of routing between y 5 and
y 53). So the region did not raise `core_clk` in A, and the gain in B
against run 11 cannot be told from the change of plan, because B without a
region on the new plan did not finish routing: it was stopped at router2
iteration 300 with 1,174 overused wires (2,498 and 1,593 at iterations 100
and 200, against 781 and 191 with the merger's region).

The new plan costs `dec_clk`: 76.73 to 82.24 MHz in all three runs against
92.17 and 100.26 in runs 42 and 11. In both runs of A the worst path is
decoder1's `consume` enable to its input hold (`stage_word`), routed 10.9 and
11.2 ns from the die's right edge at y 53 and 61 to the top band, and in B it
is decoder1's pool limit logic with 8.82 ns of routing. The 33-column regions
spread each decoder's 31 memories over rows 22, 46 and 70, and its logic
follows them. `eth_clk`
misses in both runs with the merger's region on the MAC's reset net, which
the placer drew to y 41.

The records therefore support run 42's placement for closure: the block RAMs
locked to the 49- and 50-column decoder regions of that plan, where
`dec_clk` meets, and no logic region. The sizes committed here are the only
rectangular ones that fit the core around the fixed shell, but they narrow
the decoders, and `make pnr` (`FLOORPLAN=1`) uses their block RAM plan. A
logic region shortens the paths of the unit that it holds and moves the limit
to the next unit that spreads, so it helps only once every unit is held, and
around the fixed shell that is out of reach with these placers: with dense
regions the static placer's global placement stalls, with sixteen regions of
at most 79.1% its legalisation fails, and the heap placer fails at 92.9% and
93.5%. The shell's regions take 35% of the die at 47% fill while the register
file's is full, so they have to be sized again (the link blocks at 17 to 34%
and the MAC's at 48% hold the spare area) before R13 can pass, and that needs
the shell-only build, which checks them.

## Not run or not checked

* Every configuration ran on seed 2 only, without the shell lock; run 42
  gave 84.41 to 89.13 MHz of `core_clk` over four seeds, so the gain in A is
  within the spread of seeds.
* The netlists include the iteration pool (649 logic cells more in A than
  run 42's).
* No run placed every cell in its region, so R13 is not met, and the placer's
  estimate per clock with every region has no figure.
* `FLOORPLAN=1` without `FLOORPLAN_REGIONS` now locks the block RAMs to the
  new plan, which `make pnr` uses; the decoders' memories lie over three rows
  without the APP pairing. Before this change the pairing step found no APP
  memory in these netlists, which name them `u_app_low` and `u_app_high`;
  whether run 42's netlist did the same was not checked.
* The decoders were not timed out of context in the new 33-column regions,
  and the routed input pins per region (`flow/pin_count.py`) were not taken.
* `flow/compare_shell.py` was not run, because the shell was not locked.
* The heap placer's attempts per cell were left at 10,000.
