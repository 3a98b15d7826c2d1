# Logic cells of the LDPC decoder

Variant A packed to 69,760 of 83,640 logic cells (83.4%) and router2 did not converge, with the overuse in the two decoder regions (`runs/pnr_a.md`, runs 31 to 33). The two decoders held about 44% of the cells, so the decoder was cut at the causes of its LUT count, with every decoded word, iteration count and early stop unchanged. The algorithm, the code tables, `PIPE_WRITE_DELAY`, `READ_AFTER_WRITE` and every pipeline latency are as before.

## Where the LUTs went

Each lane function was synthesized alone for one lane group (8 lanes, registered inputs and outputs) with the flow's settings (`synth_ecp5 -nowidelut` with `flow/compare_map.v`) and multiplied by 8. The shifter figure is the difference of `ldpc_datapath` synthesized with and without its three shifter stages. Figures are per decoder.

| Function | LUT4 before | CCU2C before | LUT4 after | CCU2C after |
|---|---|---|---|---|
| Barrel shifter, three stages of 576 bits | 4,431 | 0 | 3,456 | 0 |
| R old select | 624 | 0 | 624 | 0 |
| Q = APP − R old | 384 | 320 | 0 | 384 |
| Q saturation | 832 | 0 | 704 | 0 |
| Magnitude `max(min(\|Q\|, 31) − 1, 0)` | 896 | 192 | 896 | 0 |
| Minimum search | 1,416 | 0 | 1,024 | 0 |
| R new select | 584 | 0 | 584 | 0 |
| Load multiplexer in front of the APP adder | 576 | 0 | 8 | 0 |
| APP add, saturation and hard-decision change | 1,152 | 320 | 832 | 384 |
| Check-state write multiplexer (128 bits, 8:1) | 768 | 0 | 640 | 0 |
| Side pipelines (sideband, tokens, hard decisions) | 0 | 0 | 0 | 0 |
| Rotation state of the schedule (`ldpc_schedule` total) | 664 | 50 | 583 | 50 |

The side pipelines are flip-flops only. The two adds had five CCU2C each before, and nextpnr added a sixth as a feed-in cell when packing, because their carry in was a signal. The new adds make the carry in themselves, so their packed size is unchanged. The staging multiplexer of `ldpc_decoder` (384 bits, 3:1) takes 768 LUT4, two per bit, which is the least a 3:1 multiplexer with a binary select needs in LUT4s, and it was left as it was.

The shifter cost 975 LUT4 more than its six binary levels. Every lane group has its own registered copy of the selects, so the first level of each 4:1 step, which neighbouring bits share in a plain binary tree, was built again for each group: 144, 108 and 81 first-level bits per group for the steps of 16, 4 and 1 lanes.

## Changes

| Change | Cells saved |
|---|---|
| Each 4:1 shifter step as two LUT4s per bit (`ldpc_select4`): the first passes `select[0]` on when `select[1]` is set, so no level is shared | 975 LUT4 |
| Q and the APP update on six CCU2C each (`ldpc_signed_add`): the magnitude is inverted by input C of each carry cell's LUT and the carry in is made in the first half cell, as nextpnr's feed-in cell does | 6 LUT4 per lane in the Q add, 5 in the APP add with its saturation |
| The load word is ored into the APP adder through input B of the carry cells, with Q held at 0 by the register's reset in a load cycle and the load word held at 0 in a decoder write | 9 LUT4 per lane, 6 flip-flops more |
| The two compares of the minimum search as chains of four LUT4s (`ldpc_below`) that also take the layer start, so each gives its register enable directly; the search runs in every cycle, which removes the `update` flag and its copy per group | 6 LUT4 per lane |
| Magnitude decrement as a borrow chain in LUTs in place of a three-cell carry chain | 3 CCU2C per lane |
| Q saturation written bit by bit | 2 LUT4 per lane |
| Check-state write data as an and-or under a one-hot beat select | 128 LUT4 |
| First read of each column group marked from a table built at elaboration, in place of 64 known flags and their 64:1 lookup | 81 LUT4, 61 flip-flops |

The three cell modules have a behavioural branch, which the benches simulate, and a `SYNTHESIS` branch with the cells. `tests/flow/test_ldpc_cells.py` proves each pair equal for every input with Yosys's own `LUT4` and `CCU2C` models, and a cell with a changed `INIT` fails each proof (three refusal tests, run and failing as they must).

The minimum search may now update in an idle cycle after a layer. The state of a layer is taken (hold register, parity) in the cycle after its last edge, before such an update lands, and each layer starts from its first edge, which rewrites every register of the search. Reads within a layer are issued in consecutive cycles, so no idle cycle falls inside a layer.

The first read of a column group in the first iteration finds it as loaded (rotation 0), and every other read finds the rotation of its last write. This holds because the first iteration is always read in full: an early stop comes from the result of a whole iteration, and the stop is acted on at a layer start.

The start condition of a layer after a layer end compared `(iteration end ? degree + 1 : degree) <= next degree`. Both outcomes are now compared ahead, and the late early-stop decision only selects one. This moved the critical path of run 6 but did not raise its figure.

## Decoder alone

Yosys 0.69 with the settings of `flow/synth.sh` (`read_slang` of the decoder files, `synth_ecp5 -nowidelut -noflatten -run begin:coarse`, `proc`, `techmap -map flow/compare_map.v`, `synth_ecp5 -nowidelut -noflatten -run coarse:`), logic cells from `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only`, Fmax from `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed 1` (heap placer, router1).

| Run | Commit | Change | LUT4 | CCU2C | FF | EBR | Logic cells | Fmax, seed 1 |
|---|---|---|---|---|---|---|---|---|
| 0 | 65ff3b5 | starting RTL | 13,474 | 911 | 14,684 | 41 | 16,414 | 141.66 MHz |
| 1 | 58cd390 | saturation, magnitude, search enables, one-hot write select | 13,059 | 720 | 14,692 | 41 | 15,365 | not run |
| 2 | 667e819 | adds on carry cells | 12,307 | 848 | 14,692 | 41 | 14,869 | not run |
| 3 | 562741b | load word ored into the APP adder | 11,786 | 848 | 15,076 | 41 | 14,348 | 146.48 MHz |
| 4 | 5bb8dd7 | minimum search on LUT chains | 11,557 | 848 | 15,068 | 41 | 14,119 | 139.70 MHz |
| 5 | 524af72 | shifter from LUT pairs | 10,642 | 849 | 15,068 | 41 | 13,210 | 140.08 MHz |
| 6 | 292cb2c | start condition compared ahead | 10,616 | 849 | 15,068 | 41 | 13,184 | 138.16 MHz |
| 7 | 817036a | first-read table | 10,528 | 849 | 15,007 | 41 | 13,096 | 145.69 MHz |

On seed 2 the starting RTL reached 135.63 MHz and run 7 146.52 MHz, and on seed 3 135.54 and 150.20 MHz. Without `flow/compare_map.v` (a plain `synth_ecp5 -nowidelut -noflatten` of each module alone) the figures are:

| Module | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| `ldpc_decoder`, start | 12,904 | 1,175 | 14,684 | 41 |
| `ldpc_decoder`, run 7 | 10,540 | 859 | 15,007 | 41 |
| `ldpc_datapath`, start | 11,137 | 1,100 | 12,270 | 40 |
| `ldpc_datapath`, run 7 | 8,833 | 780 | 12,654 | 40 |
| `ldpc_schedule`, start | 674 | 58 | 592 | 1 |
| `ldpc_schedule`, run 7 | 584 | 60 | 531 | 1 |

Runs 4 to 6 fell below the 141.66 MHz of the start on seed 1, each on a path of the schedule that the change had not touched:

```
run 4  Source u_schedule.stage3_TRELLIS_FF_Q_20.Q ... Sink u_schedule.stage4_rotation_TRELLIS_FF_Q_3.LSR   7.16 ns, 2.12 ns logic
run 5  Source u_datapath.done_tag_LUT4_C_Z_TRELLIS_FF_DI.Q ... (early stop to the start condition)         7.14 ns, 1.65 ns logic
run 6  Source u_schedule.stage3_TRELLIS_FF_Q_19.Q ... Sink u_schedule.stage4_rotation_TRELLIS_FF_Q_2.LSR   7.24 ns, 1.94 ns logic
```

The first was the 64:1 lookup of the known flags in front of the rotation register, which run 7 removes. Run 7's worst path is the unload rotation table of the schedule, which was also the worst path of seed 2 in `runs/ooc_ldpc_decoder.md`:

```
Info:   clk-to-q  0.40  0.40 Source u_schedule.stage2_TRELLIS_FF_Q_15.Q
Info:      setup  0.00  6.86 Source u_schedule.unload_delta_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 5.21 ns routing
Info: Max frequency for clock 'clk': 145.69 MHz (PASS at 120.00 MHz)
```

In run 0 the worst path was the minimum search of a lane (magnitude to the enable of min2, 7.06 ns). In runs 3 to 7 no lane path is the worst one.

## Variant A

`make synth-a pack-a` on commit 817036a, and `flow/synth.sh a` with `flow/pack.sh a` on an export of commit 65ff3b5 for the start, which gave the README's figures exactly.

| | LUT4 | CCU2C | FF | EBR | LUT RAM | Logic cells packed |
|---|---|---|---|---|---|---|
| core, start (`core_stat.txt`) | 42,863 | 4,591 | 46,143 | 182 | 334 | |
| core, run 7 | 37,015 | 4,463 | 46,789 | 182 | 334 | |
| whole variant A, start | 50,613 | 5,833 | 57,511 | 188 | 491 | 69,760 (83.4%) |
| whole variant A, run 7 | 44,765 | 5,705 | 58,157 | 188 | 491 | 63,144 (75.5%) |

`make synth-b pack-b` on the same commit, against the README's figures for the starting RTL:

| | LUT4 | CCU2C | FF | EBR | Logic cells packed |
|---|---|---|---|---|---|
| core, run 7 (`core_stat.txt`) | 38,595 | 4,617 | 47,351 | 182 | |
| whole variant B, start | 52,219 | 5,987 | 58,073 | 188 | 71,730 (85.8%) |
| whole variant B, run 7 | 46,345 | 5,859 | 58,719 | 188 | 65,088 (77.8%) |

In both variants the boundary check and the copy check passed. `ldpc_search` has 112 copies now (7 bits in each of 8 groups of 2 decoders), and `flow/copies.tsv` says so.

## Tests

On commit 817036a (the RTL of run 7), and for the netlist tests on a netlist of the final commit, whose RTL differs from it in comments only:

| Command | Result |
|---|---|
| `python3 tests/run.py --build build/tests --only ldpc_decoder` | pass, 409,636 checks (the same count after every step) |
| `python3 tests/run.py --build build/tests --only ldpc_decoder_long` | pass, 4,015,132 checks, 682 s |
| `python3 tests/run.py --build build/tests --only decoder_parser` | pass, 4 checks |
| `python3 tests/run.py --build build/tests --only top_a --only top_b` | pass, 851 and 673 checks (`a_basic`, `a_ci`, `b_basic`, `b_ci`) |
| `make lint` | clean |
| `python3 -m pytest -q tests/flow` | 86 passed, among them the six of `test_ldpc_cells.py` |
| `python3 tests/netlist.py smoke --variant a` on the netlist of `make synth-a` | pass, 114 checks, 9 datagrams compared with the model (1,135 s) |
| `python3 tests/netlist.py four-state --variant a` on the same netlist | pass, 74,496 checks (495 s) |

The netlist smoke test is the only run that simulates the cells of the three lane modules, through Yosys's models of `LUT4` and `CCU2C`.

## Tried without a saving

- Q and the APP update as `negative ? value − magnitude : value + magnitude`: `synth_ecp5` runs no `opt_share`, so two carry chains were built with a multiplexer behind them (80 CCU2C and 72 LUT4 per 8 lanes against 40 and 48).
- The compares of the search written as a two-bit group and a three-bit group for ABC (171 LUT4 per 8 lanes against 166), and the search enables without the `update` flag in behavioural code (168). ABC maps a 5-bit compare to seven LUTs for depth, and only the hand chain reached 128.
- Saturation placed by hand as ten LUT4s: 80 LUT4 fewer in `ldpc_datapath`, where ABC had already done better than alone. It was not kept.
- The check-state write data as an 8:1 multiplexer in LUT4s needs five LUTs per bit either way. A hold register that shifts its beats out was not built, because its load or shift multiplexer would cost a LUT per hold bit (1,024).

## Not run

No full-size place and route of either variant was made with this RTL, so whether variant A now routes is not known. The decoder was timed out of context on seeds 1 to 3 only, with the default placer, not inside its floorplan region, and hold time was not reported. Variant B's netlist smoke test was not run.

## Placed at full size, and taken out

The full design was placed with these changes and those of the merger and the MAC (run 34 of `runs/pnr_a.md`, 71.3% of the logic cells), and router2 had twice the overuse of the same design with the earlier decoder (run 35, 79.3%) at every iteration from the tenth on. The decoder's routed connections barely fell (83,706 input pins against 84,742 per decoder in the packed netlists), while its cells fell by a fifth, and the static placer gives each unit an area in proportion to its cells, so the decoder's connections were packed into less area. The selects of the 4:1 steps, which now drive both LUTs of each bit, the one-hot write beat and the magnitudes that feed both compare chains added overuse of their own. The RTL was therefore reverted to that of the earlier decoder, and the changes stay in the history (the merge before the revert) with this record.
