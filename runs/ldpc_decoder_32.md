# The 32-lane LDPC decoder

No netlist with the 64-lane decoders routed on the LFE5U-85F: router2 stalled at 79% of the logic cells, and the two decoders held 49% of the cells and of the routed input pins, spread over the shifter, the lane arithmetic, the minimum search and the check state (`runs/pnr_a.md`, Cause and Routed input pins by unit). Each decoder now has 32 lanes and reads every layer in two passes of 32 check rows. The code, the matrices, the layer order, the fixed-point formats, the eight frame slots and the ports of `ldpc_decoder` are those of the 64-lane decoder, and the output equals `model/ldpc.py` at the same iteration count.

The datapath changes were made in one step and pass the unit benches bit for bit:

- one rotator from the 576-bit APP word to 32 lanes, in steps of 16, 4 and 1 lanes that keep 47, 35 and 32 lanes, with its first step taken straight from the block RAM outputs instead of behind a plain register, which also takes one cycle out of the read path (P = 10);
- each pass writes its half of the word (8 of the 16 APP block RAMs); a load word writes both halves in one cycle, its upper lanes bypassing the adder;
- check state, edge signs and Q buffer per pass and 32 lanes, 4 lane groups of 8 lanes with their `keep_register` copies;
- the information bits are unloaded through a 64-bit hard-decision rotator of their own, one read per word.

## Size

Synthesis of variant A with `make synth-a pack-a` (3 min 48 s for synthesis), and of one decoder alone with the flow's settings (`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --pack-only`). Routed input pins from `flow/pin_count.py` on the synthesized netlists:

```
python3 flow/pin_count.py build/synth/a/c2rx_top_a.json
python3 flow/pin_count.py ldpc_decoder.json --within 'u_datapath.'
```

"Before" is the RTL of commit c13fd75, synthesized again here on commit 4416617; run 38 packed the same netlist to the same 66,163 cells. The pin total of the 64-lane netlist is 285,192 here, against the 285,393 of `runs/pnr_a.md`, which was counted on the netlist of commit b5a0e7c.

| | Logic cells | Flip-flops | EBR | Routed input pins |
|---|---|---|---|---|
| one decoder alone, before | 16,900 | 14,684 | 41 | 68,763 |
| one decoder alone, after | 10,826 | 9,471 | 31 | 45,016 |
| decoder 0 in variant A, before | | 14,622 | 41 | 69,345 |
| decoder 0 in variant A, after | | 9,411 | 31 | 45,100 |
| variant A, before | 66,163 (79.1%) | 57,525 | 188 | 285,192 |
| variant A, after | 54,416 (65.1%) | 47,115 | 168 | 237,013 |
| variant B, after | 55,779 (66.7%) | 47,621 | 168 | 242,098 |

Variant A loses 11,747 logic cells and 48,179 routed input pins, against about 11,000 and 40,000 expected. Variant B lands at 66.7% of the logic cells, at the two thirds that closure aims for. The pins per cell of a decoder stay at 4.2 (4.07 before, 4.16 after), because the rotator shrank with the lanes:

| Part of the datapath | Pins before | Pins after |
|---|---|---|
| rotator (`shifted1`, `shifted2`, `aligned`) | 14,912 | 8,402 |
| APP write word | 4,928 | 3,744 |
| R old, Q and magnitude (`r_old_magnitude`, `q_sum_raw`, `q_word`, `magnitude`) | 11,559 | 5,784 |
| minimum search (`minimum1`, `minimum2`) | 4,627 | 2,315 |
| check-state registers (`prefetch`, `current`, `hold`) | 6,144 | 3,072 |
| unload hard decisions (`hard_far`, `hard_near`, `unload_word`) | | 1,660 |

The rotator keeps only the lanes that the next step needs, so the planned 14,912 pins of a rotator over all 64 lanes did not stay. The EBRs per decoder are APP 16, Q buffer 9, check state 4, edge signs 1 and table ROM 1. The column of each edge in flight went into LUT RAM (8 more `TRELLIS_RAMW`), because with it the Q buffer would need a tenth EBR. `flow/check_copies.py` passes on both variants with the new counts in `flow/copies.tsv` (250 copies in 10 groups), and fails with the 64-lane counts on the new netlist (`ldpc_rotation 48 flip-flops, at least 96 wanted, TOO FEW`).

## Out of context

`python3 flow/ooc.py --work build/ooc --only decoder0 --variants a --seeds 1 2 --jobs 2 --timeout 2400` placed and routed the decoder inside its region with its block RAMs on the sites of the full netlist, at 120 MHz. Each run took about 5 minutes for both seeds. The 64-lane decoder never finished placement in this region (`runs/ooc_summary.md`).

| RTL | Seed | Fmax | Worst path |
|---|---|---|---|
| commit 49bc9d2 | 1 | 131.25 MHz | APP block RAM output to the first step of the hard-decision rotator, 4.62 ns logic (4.26 ns of it the block RAM's clock to output) and 3.00 ns routing |
| commit 49bc9d2 | 2 | 123.92 MHz | a magnitude to the clock enable of `minimum2`, 1.65 ns logic and 6.41 ns routing |
| commit 05027ef | 1 | 134.79 MHz | APP block RAM output to the first rotation step (`shifted1`), 4.62 ns logic and 2.80 ns routing |
| commit 05027ef | 2 | 127.93 MHz | `minimum1` to the clock enable of `minimum2`, 1.65 ns logic and 6.16 ns routing |

```
Info:   clk-to-q  4.26  4.26 Source u_core.g_decoder[0].u_decoder.u_datapath.u_app_high.memory.0.2.DOB6
Info:      setup  0.00  7.42 Source u_core.g_decoder[0].u_decoder.u_datapath.shifted1_TRELLIS_FF_Q_150.DI
Info: Max frequency for clock 'clk': 134.79 MHz (PASS at 120.00 MHz)
```

The first rotation step has no register in front of it, so the block RAM's 4.26 ns clock to output is on its path. It still leaves 0.9 ns at 120 MHz on seed 1 with the routing of the region, and the worst path of seed 2 lies in the minimum search.

## Loading and unloading cycles

The iteration limit of a mode is G = min(20, floor((7,200 − L) / (C + S)), floor((7.5 c − L) / (C + S))), where L is the decoder time that loading and unloading take per frame. The long decoder bench (`python3 tests/run.py --only ldpc_decoder_long`) loads each allowed mode from all three slices with frames that run to their limit, on three seeds (the slices started up to 200 cycles apart, input gaps of 0, 14 and 3%), and measures the cycles per frame over the middle half of 300 frames. L is the figure above G (C + S).

The first measurements, with the steal settings of the 64-lane decoder (4 idle cycles after 16 cycles of waiting, at most once in 48 cycles), gave 85 to 151 cycles on 256, 1024 and 4096-QAM, over the 134 that the 64-lane bench had measured at most. At full load the slots are full, so as a rule one slice is loading while the others wait for a slot, and its input register refills every second cycle: most write cycles of a 4-cycle steal found no word. The settings were swept on 256, 1024 and 4096-QAM, three seeds of 200 frames each (worst L over the 11 modes):

| Idle cycles per steal | At most once in | Patience | Worst L |
|---|---|---|---|
| 4 | 48 | 16 | 151 |
| 2 | 48 | 16 | 94 |
| 1 | 16 | 16 | 91 |
| 1 | 24 | 16 | 85 |
| 1 | 32 | 16 | 85 |
| 1 | 48 | 16 | 85 |

One cycle at most once in 32 was kept. The same settings give different L in different runs of the same mode (50 for 1024-QAM 9/10 in the long bench, 85 in the sweep's shorter loads), so L is set with a wide margin: twice the largest figure of the three seeds, rounded up to a multiple of 8 (`LOAD_CYCLES` in `model/ldpc_gen.py`). The last run of the long bench, on the final limits:

```
PASS  ldpc_decoder_long    5836117 passed, 0 failed (649 s)
```

| Mode | G | C + S | Cycles per frame, seeds 1, 2, 3 | Frame period | L measured | L set |
|---|---|---|---|---|---|---|
| 16-QAM 2/3 | 20 | 328 | 6,618.0, 6,618.9, 6,618.2 | 7,200 | 59 | 120 |
| 16-QAM 3/4 | 20 | 334 | 6,760.0 on each | 7,200 | 80 | 160 |
| 16-QAM 4/5 | 20 | 340 | 6,877.0 on each | 7,200 | 77 | 160 |
| 16-QAM 5/6 | 20 | 344 | 6,960.0 on each | 7,200 | 80 | 160 |
| 16-QAM 9/10 | 20 | 352 | 7,090.0 on each | 7,200 | 50 | 104 |
| 64-QAM 2/3 | 14 | 328 | 4,650.0, 4,650.8, 4,650.1 | 4,800 | 59 | 120 |
| 64-QAM 3/4 | 13 | 334 | 4,422.0 on each | 4,800 | 80 | 160 |
| 64-QAM 4/5 | 13 | 340 | 4,485.0 on each | 4,800 | 65 | 136 |
| 64-QAM 5/6 | 13 | 344 | 4,536.0 on each | 4,800 | 64 | 128 |
| 64-QAM 9/10 | 13 | 352 | 4,610.0, 4,610.8, 4,610.2 | 4,800 | 35 | 72 |
| 256-QAM 2/3 | 10 | 328 | 3,338.0, 3,338.8, 3,338.2 | 3,600 | 59 | 120 |
| 256-QAM 3/4 | 10 | 334 | 3,405.0 on each | 3,600 | 65 | 136 |
| 256-QAM 4/5 | 10 | 340 | 3,450.0 on each | 3,600 | 50 | 104 |
| 256-QAM 5/6 | 10 | 344 | 3,480.0 on each | 3,600 | 40 | 80 |
| 256-QAM 9/10 | 9 | 352 | 3,210.0, 3,212.8, 3,210.6 | 3,600 | 45 | 96 |
| 1024-QAM 3/4 | 8 | 334 | 2,724.0 on each | 2,880 | 52 | 104 |
| 1024-QAM 4/5 | 8 | 340 | 2,764.1, 2,764.5, 2,764.0 | 2,880 | 45 | 96 |
| 1024-QAM 5/6 | 8 | 344 | 2,796.0, 2,797.1, 2,796.3 | 2,880 | 46 | 96 |
| 1024-QAM 9/10 | 7 | 352 | 2,510.0, 2,513.4, 2,511.0 | 2,880 | 50 | 104 |
| 4096-QAM 5/6 | 6 | 344 | 2,112.0, 2,114.6, 2,114.0 | 2,400 | 51 | 104 |
| 4096-QAM 9/10 | 6 | 352 | 2,160.0, 2,150.0, 2,161.0 | 2,400 | 49 | 104 |

The L figures used for the limits before this run were the 134 cycles of the 64-lane bench in every mode. With the final figures every limit is as before except 1024-QAM 5/6, which went from 7 to 8 (8 × 344 + 96 = 2,848 of 2,880 cycles). The guarantees of the plan hold: 6 at 4096-QAM, 7 at 1024-QAM 9/10, 8 at 1024-QAM 4/5 and 3/4 and 10 at 256-QAM 2/3. 1024-QAM 4/5 keeps its 8 iterations up to L = 160.

At full load unloading runs only in idle read cycles, and the words of a frame are spread over 1,500 to 2,900 cycles (4,700 at most when a frame waits behind another's unload), against up to 900 with 64 lanes. This was measured with a copy of the bench in the build folder, 120 frames per mode on 256, 1024 and 4096-QAM, and is not one of the committed benches.

## Vectors

`python3 model/ldpc_vectors.py` chooses its frames against the limits of the 64-lane decoder (`SEARCH_LIMITS`) and writes the results at the new limits, so the channel LLRs of every frame are unchanged. 16 of the 21 files changed: in every file the limit on the `F` lines, and the `E` and `D` lines of the frames that now reach their limit. The five 16-QAM files are unchanged, because their limit stays 20. In 64-QAM 5/6 and 9/10 and 256-QAM 3/4 only the third frame changed, and the second frame still converges within the new limit. In the other 13 files the second and third frames changed, and both now stop at the limit without converging (the third frame of 256-QAM 9/10 keeps its bits). `make vectors` (the unit cases of the other units) changed no file.

## Benches run

| Command | Result |
|---|---|
| `python3 tests/run.py --build build/t --only ldpc_decoder` | PASS, 408,055 passed, 0 failed (80 s) |
| `python3 tests/run.py --build build/tl --only ldpc_decoder_long` | PASS, 5,836,117 passed, 0 failed (649 s) |
| `python3 tests/run.py --build build/t --only decoder_parser` | PASS, 4 passed, 0 failed (56 s) |
| `python3 -m pytest tests/model -q` | 90 passed (16 s) |

The first run of the new long bench failed: its 20 rounds of interleaved frames with gaps and stalls took longer than the bench's fixed drain limit of 3,000,000 cycles, because frames now take twice as long per iteration, and the frames still in flight were counted as lost. The limit now scales with the frames sent. The generator refuses a table that breaks the two-pass order: with the rate 2/3 gap lowered from 4 to 3 it stops with `3 ordering errors in the two-pass timeline, first: layer 6 pass 0 reads group 33 at 106, 0 cycles after its last write`, and so it does with P = 11 against the committed gaps.

## Not checked

The top-level benches (`top_a`, `top_b`) and the full-size place and route were not run on this RTL. The bench at the real arrival rate, one block per slice every 16 µs, was not run here, so L is known only at full load. The frame error rates at the new limits are not measured, and the specification's margins table still gives those of the 64-lane limits. The specification's blocking and latency figures (Blocking between slices) were worked out for the 64-lane decoder and were not worked again.
