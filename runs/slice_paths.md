# Slice paths: message decode, frame mode, parser header and distance

The release's full-size runs left three seeds short of `core_clk` on paths inside a
slice. Seeds 2 and 3 of variant A (runs 49 and 50 of `runs/pnr_a.md`, 98.27 and
99.46 MHz) end on the deinterleaver's message decode into `read_start`, ten LUT levels
with short nets. Seed 2 of variant B (runs 14 and 15 of `runs/pnr_b.md`, 96.30 MHz)
ends on a demapper's frame mode into its distance registers, and run 46 of
`runs/pnr_a.md` named the same registers' enable from the cell counter. Both causes
were cut, and then the two slice paths that limited slice 4 out of context after them.
The full-size runs were not repeated on this RTL.

## Cause

The deinterleaver decided everything about a link message in the cycle after its
boundary register. `mode_allowed` and the length table read data bits 31:24, the
sequence number was compared with 16 bits of the last one plus one, and the silence
and SYNC-fall counters were compared with their limits. All of these met in `lose`,
`continue_run` and `cut_stored`, which cleared the frame position. Yosys names the
frame position's flip-flops after the cone of `read_start` that they feed, which is
why the routed report gives `read_start` as the end. `read_start` itself compared the
position with the frame length of the stored constellation less one.

In the demapper the end of a cell compared `bit_index` with a count decoded from
`frame_constellation`, the end of a block compared `cell_index` with 63 or 95, the end
of a frame compared `block_index` with a second decoded count, and the queue's empty
flag compared its pointers. All of them gate `pop` and `take_cell`, which load
`distance_i`, `distance_q` and most of the sequencer.

## Fix

* The deinterleaver has a decode stage behind its boundary register. It holds the
  message, its command flags, the allowed pair, the block length and its last index,
  whether the length equals the current block's, and whether the sequence number
  follows. A BLOCK_START in the block state sets the number that the message behind it
  must carry, so the compare takes that number from the decode stage. The silence
  time-out and the SYNC fall are flagged a cycle ahead, and `link_sync` passes one
  more flip-flop so that the fall keeps its place among the messages. The frame
  position clears only on an accepted BLOCK_START, because after a cut nothing is read
  out before the next one. The last cell of a frame is flagged a cell ahead, and
  `read_start` is the inverse of `output_frame_open`. The dropped-block count follows the two cut flags
  instead of a two-bit sum. A cell now leaves 5 cycles after its CELL message instead
  of 4 (`doc/units/deinterleaver.rst`, Operation).
* The demapper loads its frame-mode decode when a frame starts and registers the end
  of a cell, of a block and of a frame a step ahead, and the queue's empty flag is a
  flip-flop. Its cycles are unchanged.
* After these two, the parser limited slice 4 on seven of eight runs, from
  `parse_rate` through the rate's field limit and the DFL compare into the header
  check at the CRC byte. The DFL and SYNCD rules are now checked as the last SYNCD byte
  arrives, and the CRC byte only compares the CRC.
* The demapper then limited every run, on its distance arithmetic (a negation and a
  subtraction in series) and on its multiplier. The next distance 2^k − |d| is now
  one carry chain, 2^k + d for a negative d and 2^k + ~d + 1 otherwise, equal modulo
  2^13.

## Logic levels

`flow/logic_depth.py` on each unit synthesized alone with the Yosys script of
`flow/ooc.py`, before (commit 7d2a8c1) and after. Each row is the deepest flip-flop of
one block, in LUT levels with a carry chain as one level.

| Unit, registers | Before | After |
|---|---|---|
| deinterleaver, frame position (the routed report's `read_start`) | 6 | 5 |
| deinterleaver, block state | 6 | 5 |
| deinterleaver, read pipeline (`read_start`, `read_abort`) | 6 | 5 |
| deinterleaver, events | 6 | 5 |
| deinterleaver, decode stage | – | 5 |
| deinterleaver, SYNC fall | 4 (3 in B) | 5 |
| demapper, sequencer | 7 | 4 |
| demapper, distance registers and first LLR stage | 6 | 4 |
| demapper, frames in flight | 6 | 4 |
| parser, deepest `clk` flip-flop | 8 (4 of them) | 8 (2) |

The deinterleaver's figures are those of both variants unless noted. ABC maps a whole
unit at once, so a block's count can move by one or two levels when another block
changes. The demapper's sequencer read 6 after its own change and 4 after the distance
change, which does not touch it, and its `dec_clk` side, which no change touched, read
between 4 and 6. The parser's header fix takes two carry chains off the path, which
the count shows as at most one level each. On the whole slice as `flow/ooc.py`
synthesizes it, 165 `clk` flip-flops of variant A and 100 of B sat at seven or eight
levels before, and 22 and 43 after.

## Out of context

`make synth-a synth-b`, then
`python3 flow/ooc.py --work build/ooc --only slice4 --variants ab --seeds 1 2 --jobs 4
--box 102,71,124,93` on the release RTL and on each step. The box is slice 4's columns
with the rows up to 93, which out of context hold only the slice (4,048 LUT and
flip-flop sites, 61 to 62% full). Every run ended with `ooc: every clock met`. Fmax in
MHz against 133.33 (`clk`) and 120 (`dec_clk`):

| Variant, seed | Before | Decode and frame mode | Parser header | Distance | `dec_clk` before | `dec_clk` after |
|---|---|---|---|---|---|---|
| A, 1 | 137.95 parser | 135.45 parser | 149.03 demapper | 149.05 demapper | 193.24 | 194.06 |
| A, 2 | 148.52 parser | 143.14 parser | 146.16 demapper | 145.31 deinterleaver | 190.99 | 195.12 |
| B, 1 | 147.36 parser | 145.50 parser | 150.58 demapper | 146.35 parser | 195.85 | 195.69 |
| B, 2 | 141.20 parser | 146.26 demapper | 148.04 demapper | 144.78 parser | 192.38 | 191.64 |

The columns are the release RTL (commit 7d2a8c1) and the RTL of commits 7c6c7c2,
82702d8 and db4ce7b, each with the unit that ends the worst path. The slice packs to
2,526 LUT cells and 2,058 flip-flops in variant A before and 2,471 and 2,136 after.

The worst arrival at each group of `clk` flip-flops, read from the net timings of
nextpnr's report (clock to output included, no setup in its model), shows where each
step acted:

| Flip-flops | Before | Decode and frame mode | Parser header | Distance |
|---|---|---|---|---|
| deinterleaver, all but the EBR read select | 6.41 to 6.91 | 5.39 to 6.77 | 5.48 to 5.91 | 5.49 to 6.88 |
| deinterleaver, EBR read select | 6.35 to 6.67 | 6.33 to 6.59 | 6.31 to 6.48 | 6.32 to 6.41 |
| demapper, distance registers | 6.42 to 6.80 | 6.34 to 6.77 | 6.55 to 6.84 | 5.77 to 6.26 |
| demapper, multiplier product | 6.54 to 6.72 | 6.69 to 6.84 | 6.54 to 6.76 | 6.65 to 6.78 |
| demapper, the rest | 5.75 to 6.38 | 5.34 to 6.44 | 5.69 to 6.02 | 5.34 to 5.72 |
| parser | 6.73 to 7.25 | 6.79 to 7.38 | 6.50 to 6.70 | 6.69 to 6.91 |

The figures are ns over the four runs of each column. Unchanged logic moves by up to
0.3 ns between columns (the parser between the last two), so only larger steps are
the RTL's. The two highest deinterleaver figures after the change end on the same
block state flip-flop (B seed 2 in the second column, A seed 2 in the last), and the
second runs from the cell decode through the end of a block (`count == final_count`)
with 5.05 of its 6.88 ns in routing.

Report lines of the limiting paths before (A seed 1) and after (B seed 2 and A seed 1):

```
Info: Max frequency for clock     'clk': 137.95 MHz (PASS at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source u_core.g_parser[4].u_parser.frame_good_LUT4_C_Z_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info: 2.99 ns logic, 4.26 ns routing

Info: Max frequency for clock     'clk': 144.78 MHz (PASS at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source u_core.g_parser[4].u_parser.released_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info: 2.97 ns logic, 3.93 ns routing

Info: Max frequency for clock     'clk': 149.05 MHz (PASS at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source u_core.g_slice[4].u_demap.s2_distance_TRELLIS_FF_Q_9.Q
Info:      setup  0.00  6.71 Source u_core.g_slice[4].u_demap.s3_product_TRELLIS_FF_Q_19.M
Info: 3.46 ns logic, 3.25 ns routing
```

Three paths now end within 0.2 ns of each other: the demapper's multiplier into
`s3_product`, the deinterleaver's block end into its block state, and the parser's
position flags, where `before_start` adds one to the next data index and then compares
it with SYNCD (two carry chains). They were left, because each needs a change of its
own and the slice keeps at least 11.4 MHz over its target.

The multiplier path is the MULT18X18D's own delay of about 3.5 ns and the route to
the multiplier row outside the slice band. Taking it into the multiplier's registers
needs the primitive instantiated and one more LLR stage.

## Tests

| Run | Result |
|---|---|
| `python3 tests/run.py --quick --jobs 4 --case-jobs 1` on commit 7c6c7c2 | 39 passed, 0 failed (`top_a` 852 checks, `top_b` 721) |
| the same on commit 82702d8 | 39 passed, 0 failed |
| the same on commit 400f63c | 39 passed, 0 failed (`top_a` 852 checks, `top_b` 721) |
| `deinterleaver`, `deinterleaver_spec_a`, `_b`, `deinterleaver_outage_a`, `_b`, `_core` | 119,743, 96, 72, 776, 776 and 777 checks passed |
| `slice_demap`, `decoder_parser`, `bb_parser`, `bb_parser_spec` | 2,322, 4, 19,306 and 181 checks passed |
| `make lint`, `make synth-a synth-b` | pass, with the boundary check (542 and 608 nets registered on both sides) and the copy check |
| `flow/faults.py` on F2, F4 and F9 | all three caught |

The new spec bench cases were seen to fail on bad designs: the deinterleaver case with
the decode stage comparing against the stored number only (12,805 and 13,061 failures
in `deinterleaver_spec_a` and `_b`), and the parser case with the field checks left
out of `header_valid` (11 failures). Both pass on the release RTL, the deinterleaver
bench with its latency set back to 4. Before the parser case, `bb_parser`, `bb_parser_spec`
and `decoder_parser` all passed without the field checks (the top-level benches were
not tried). Planted fault F2 in `flow/faults.tsv` follows its rewritten line,
`assign timeout = !message_valid && silent_last;`.

## Not checked

The full-size place and route of both variants was not run on this RTL, so the misses
of runs 50 and 15 are not yet shown to be gone. Only slice 4 was timed out of context,
on seeds 1 and 2, and hold is not reported there. `make ci` was not run as a whole:
lint, the quick set, synthesis with the boundary and copy checks and the planted
faults F2, F9 and F4 (the constraint fault that `flow/faults.py` asks for) were run,
packing and the other planted faults were not. The
logic levels come from one ABC mapping each and move with unrelated changes, as noted
above.

The parser change of commit 82702d8 met a rework of the parser's header checks made at the same time (`runs/parser_paths.md`), which takes every header rule with byte 8 and also takes the rate decode and the field compares off the CRC byte's path. The two cannot both stand, so the merged RTL carries the parser of that rework, and the figures of this record for the two runs after 82702d8 are those of a parser that is no longer in the design.
