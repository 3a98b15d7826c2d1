# Baseband frame parser paths at 105 MHz

`flow/endpoint_slack.py --clock core_clk --period 9.524 --margin 0` on the eight routed results of release 1.1 (run 50 of `runs/pnr_a.md` and run 15 of `runs/pnr_b.md`) lists parser register inputs below 105 MHz on all eight seeds, in the twelve groups of the table below. The worst are on A seed 3, and the lock path on B seed 4:

    core_clk: 52129 register inputs, 53 failing, worst slack -0.530 ns
     -0.517 ns   17  u_core.g_parser[3].u_parser.current_byte -> u_core.g_parser[3].u_parser.header_crc
     -0.494 ns    9  u_core.g_parser[3].u_parser.current_byte -> u_core.g_parser[3].u_parser.up_position
     -0.458 ns    5  u_core.g_parser[3].u_parser.current_byte -> u_core.g_parser[3].u_parser.frame_marked
    core_clk: 53294 register inputs, 52 failing, worst slack -0.445 ns
     -0.211 ns    1  u_core.g_slice[5].u_deinterleaver.locked -> u_core.g_parser[5].u_parser.emit_flags

## Cause

The end names are those that Yosys' `autoname` gave the flip-flops after a nearby net, so they do not name the registers. The failing inputs were traced along their routed paths and back to their source lines in the netlist of `make synth-a`, which has the cell names of the release. They end in three blocks of the parser: the packet state (`up_position`, `consuming`, `pending_valid`, `gap`), the lost packet estimate (`phase`, `lost_held`, `field_due`) and the parse state (`released`, `parse_state`). Every start is one of two causes.

* The header decision. At header byte 9 the parser compared `current_byte` with the header CRC-8, decoded the longest field from `parse_rate`, and compared DFL and SYNCD (`data_length`, `sync_distance`) with it and with each other, in four to five LUT levels. The result then drove the loss, the state and the estimate through another five. On A seed 3 the path has 10 LUTs (1.8 ns) and 7.8 ns of routing.
* The lock. `flush` is the rising edge of the deinterleaver's `locked`, decoded in `c2rx_core` and taken straight into the parser's `take_byte`, which gates every register of those blocks. On B seed 4 the wire from the deinterleaver alone takes 1.2 ns.

## Fix

* The header checks are taken with header byte 8, one byte ahead, into registers (`header_match`, `fields_valid`, `field_empty`, `sync_none`, `sync_skip`). The CRC-8 byte is taken from the entry that holds byte 8. The longest field is decoded into `field_limit` in START.
* `flush` is registered at the parser's input, so the wire from the deinterleaver ends in a flip-flop, and it acts one cycle after its pulse.
* The CRC-8 is computed as one XOR per bit over `{data, crc}`, from masks that the serial form gives at elaboration. The serial loop had mapped to a chain of nine LUTs from `current_byte` to `packet_crc`.
* The field ends on the registered `field_last`, and the loss and completion decisions read registered copies of `up_position != 0` and `up_position == 190` (`partial`, `completing`). A simulation check holds the copies equal to `up_position`.
* The position flags count the bytes left to SYNCD and to the end of the field down from the header, so each flag compares a counter with a constant. Before, two additions and a comparison ran in series.

The ports are unchanged except that `flush` acts one cycle later (`doc/units/bb_parser.rst`, Packets). Both parser benches were also run by hand against the release RTL, with the release's `flush` delayed by one cycle. Every port agreed in every cycle, over 194,696 cycles in `bb_parser` and 306,846 in `bb_parser_spec`. A further run of `bb_parser` with a `flush` pulse every 300 to 3,000 cycles in traffic (about 100 pulses in 183,000 cycles) also agreed, while the bench's own expectations failed there, as they must. The comparison reported mismatches when the header CRC check was taken out of the new RTL. It is not committed, because it needs a copy of the old RTL.

## LUT levels

The levels are those of `build/synth/a/c2rx_core.json` from `make synth-a` (Yosys 0.69), after the change on commit 3a94c94. They are counted as `flow/logic_depth.py` counts them, with a carry chain as one level, from each start register into the parser's registers, over all six parsers. The "before" counts come from the RTL of the release.

| Path (worst slack at 105 MHz, inputs) | Ends in | Before | After |
|---|---|---|---|
| `current_byte` to "header_crc" (−0.517 ns, 17) | lost packet estimate | 9 to 10 | not connected |
| `current_byte` to "up_position" (−0.494 ns, 9) | packet state | 9 to 10 | 2 to 4 (`crc_match`) |
| `current_byte` to "frame_marked" (−0.458 ns, 5) | packet state, estimate | 9 to 10 | 2 to 4 |
| `current_byte` to "released" (−0.326 ns, 13) | estimate, parse state | 9 to 10 | not connected |
| `parse_rate` to "up_position" (−0.325 ns, 6) | packet state | 10 | not connected |
| `data_length` to "up_position" (−0.312 ns, 3) | packet state | 9 to 10 | not connected |
| `locked` to "frame_marked" (−0.303 ns, 1) | packet state | 9 to 10 | 1 (into `flush_taken`) |
| `parse_rate` to "packet_bad" (−0.278 ns, 3) | packet and parse state | 10 | not connected |
| `sync_distance` to "up_position" (−0.267 ns, 4) | packet state | 8 to 9 | not connected |
| `locked` to "emit_flags" (−0.211 ns, 1) | packet state | 9 to 10 | 1 (into `flush_taken`) |
| `data_length` to "frame_marked" (−0.149 ns, 1) | packet state | 9 to 10 | not connected |
| `sync_distance` to "frame_good" (−0.139 ns, 1) | packet state | 8 to 9 | not connected |

After the change, `current_byte` reaches at most 7 levels (the header checks), `data_length` 6, `sync_distance` 4 and `parse_rate` 2. The "released" and `locked` rows of variant B were counted on variant A, whose parser is the same RTL. Over all parser flip-flops of the netlist:

| Levels | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|
| Before | 301 | 34 | 116 | 50 | 2 |
| After | 175 | 64 | 64 | 35 | 0 |

    before  depth 10: 38 at rtl/core/bb_parser.sv:400.3
    after   depth 10: 30 at rtl/core/bb_parser.sv:465.3

The deepest parser cones left are those of `take_byte` into the packet state and the estimate, at 9 to 10 levels, as before. They start in the parser's own control registers, such as `emit_start` and the crossing reset, and none of them was among the listed paths. The parser synthesized alone with the same passes has no flip-flop deeper than 6 levels (8 before). Inside the core they come out deeper, because ABC maps the whole core at once and lets a cone grow up to the delay of the longest path anywhere in it. The count also moves by a level from one netlist to the next. On commit 134750b, which differs only in the reset of the two counters, the same cones had 8 to 9 levels and no parser flip-flop was at 10. The parsers together gained 135 LUT4, 144 flip-flops and 12 carry cells (41,106, 49,409 and 4,631 in variant A).

## Out of context

`python3 flow/ooc.py --only slice3 --variants a --seeds 1 2 --box 79,60,102,81` placed the slice with its parser before and after, with the same box. The region of `flow/floorplan.py` holds only 1,848 LUT and flip-flop sites for the slice (`runs/ooc_summary.md`, On the release RTL). The box has 4,032 sites and was 62.6% full before and 62.5% after. The parser's figure is the latest arrival at any of its `clk` registers in nextpnr's net timings (`--detailed-timing-report`). The target is 133.33 MHz (7.50 ns).

| | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| Slice `clk` (MHz) | 141.26 | 140.96 | 148.02 | 146.16 |
| Worst `clk` path in | deinterleaver | demapper | deinterleaver | deinterleaver |
| Parser, latest arrival (ns) | 6.99 | 6.98 | 6.35 | 6.07 |
| Parser block | packet state | position flags | header checks | record output |
| Slice `dec_clk` (MHz) | 185.49 | 192.86 | 198.65 | 198.57 |

    slice3 A     clk     1   141.26   133.33  met  (g_slice[3].u_deinterleaver, 5.4 of 7.1 ns routing)
    slice3 A     clk     1   148.02   133.33  met  (g_slice[3].u_deinterleaver, 2.1 of 6.8 ns routing)

The parser's latest arrival into the packet state fell from 6.99 and 6.72 ns to 5.83 and 5.51 ns. Its `dec_clk` side was not changed.

## Benches

`bb_parser` (19,306 checks), `bb_parser_spec` and `decoder_parser` pass. `bb_parser_spec` gained five cases, one for each header rule, and now makes 187 checks. In each case one frame breaks exactly one rule (wrong CRC-8 byte, DFL not a multiple of 8, DFL above K − 80, SYNCD not a multiple of 8, SYNCD equal to DFL). With each rule taken out of the RTL in turn, its case failed alone (for example `FAIL header with DFL above K - 80: 0 header errors counted, expected 1`). Before these cases, no bench had a header whose CRC-8 byte was its only fault, and both parser benches still passed with the CRC check removed. The simulation check of `partial` and `completing` stopped the bench when `completing` was planted wrong.

`python3 tests/run.py --quick --jobs 3` on commit 3a94c94 ended with `tests: 39 passed, 0 failed`, among them `top_a` (852 checks in `a_basic` and `a_ci`) and `top_b` (721 checks in `b_basic` and `b_ci`).

## Not checked

Full-size place and route was not run, so the target of a median `core_clk` 5% above 105 MHz over four seeds is not shown here. Variant B was synthesized (`make synth-b`) and counted after the change only. There the same start registers reach the same blocks, within a level of variant A. The top-level cases other than `a_basic`, `a_ci`, `b_basic` and `b_ci` and the netlist tests were not run.
