# The 32-lane LDPC decoder

No netlist with the 64-lane decoders routed on the LFE5U-85F: router2 stalled at 79% of the logic cells, and the two decoders held 49% of the cells and of the routed input pins, spread over the shifter, the lane arithmetic, the minimum search and the check state (`runs/pnr_a.md`, Cause and Routed input pins by unit). Each decoder now has 32 lanes and reads every layer in two passes of 32 check rows. The code, the matrices, the layer order, the fixed-point formats, the eight frame slots and the ports of `ldpc_decoder` are those of the 64-lane decoder, and the output equals `model/ldpc.py` at the same iteration count.

The datapath changes were made in one step and pass the unit benches bit for bit:

- one rotator from the 576-bit APP word to 32 lanes, in steps of 16, 4 and 1 lanes that keep 47, 35 and 32 lanes, with its first step taken straight from the block RAM outputs instead of behind a plain register, which also takes one cycle out of the read path (P = 10);
- each pass writes its half of the word (8 of the 16 APP block RAMs); a load word writes both halves in one cycle, its upper lanes bypassing the adder;
- check state, edge signs and Q buffer per pass and 32 lanes, 4 lane groups of 8 lanes with their `keep_register` copies;
- the information bits are unloaded through a 64-bit hard-decision rotator of their own, one read per word.

## Size

Synthesis of variant A with `make synth-a pack-a` (3 min 48 s for synthesis), of variant B with `make synth-b pack-b`, and of one decoder alone with the flow's settings (`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --pack-only`). Routed input pins from `flow/pin_count.py` on the synthesized netlists:

```
python3 flow/pin_count.py build/synth/a/c2rx_top_a.json
python3 flow/pin_count.py ldpc_decoder.json --within 'u_datapath.'
```

"After" is the RTL of commit 91e6d07. "Before" is the RTL of commit c13fd75, synthesized again here on commit 4416617; run 38 packed the same netlist to the same 66,163 cells. The pin total of the 64-lane netlist is 285,192 here, against the 285,393 of `runs/pnr_a.md`, which was counted on the netlist of commit b5a0e7c.

| | Logic cells | Flip-flops | EBR | Routed input pins |
|---|---|---|---|---|
| one decoder alone, before | 16,900 | 14,684 | 41 | 68,763 |
| one decoder alone, after | 10,840 | 9,474 | 31 | 45,062 |
| decoder 0 in variant A, before | | 14,622 | 41 | 69,345 |
| decoder 0 in variant A, after | | 9,423 | 31 | 45,211 |
| variant A, before | 66,163 (79.1%) | 57,525 | 188 | 285,192 |
| variant A, after | 54,470 (65.1%) | 47,121 | 168 | 237,197 |
| variant B, after | 55,761 (66.7%) | 47,627 | 168 | 241,968 |

Variant A loses 11,693 logic cells and 47,995 routed input pins, against about 11,000 and 40,000 expected. Variant B lands at 66.7% of the logic cells, at the two thirds that closure aims for. The pins per cell of a decoder stay at 4.2 (4.07 before, 4.16 after, in the decoder alone), because the rotator shrank with the lanes:

| Part of the datapath | Pins before | Pins after |
|---|---|---|
| rotator (`shifted1`, `shifted2`, `aligned`) | 14,912 | 8,402 |
| APP write word | 4,928 | 3,698 |
| R old, Q and magnitude (`r_old_magnitude`, `q_sum_raw`, `q_word`, `magnitude`) | 11,559 | 5,816 |
| minimum search (`minimum1`, `minimum2`) | 4,627 | 2,312 |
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
| commit 91e6d07 | 1 | 133.96 MHz | APP block RAM output to `shifted1`, 4.62 ns logic and 2.84 ns routing |
| commit 91e6d07 | 2 | 133.42 MHz | APP block RAM output to `shifted1`, 4.62 ns logic and 2.87 ns routing |

```
Info:   clk-to-q  4.26  4.26 Source u_core.g_decoder[0].u_decoder.u_datapath.u_app_high.memory.0.2.DOB6
Info:      setup  0.00  7.42 Source u_core.g_decoder[0].u_decoder.u_datapath.shifted1_TRELLIS_FF_Q_150.DI
Info: Max frequency for clock 'clk': 134.79 MHz (PASS at 120.00 MHz)
```

The first rotation step has no register in front of it, so the block RAM's 4.26 ns clock to output is on its path. It still leaves 0.8 to 0.9 ns at 120 MHz with the routing of the region, and it is the worst path of both seeds on the final RTL.

## Loading and unloading cycles

The iteration limit of a mode is G = min(20, floor((7,200 − L) / (C + S)), floor((7.5 c − L) / (C + S))), where L is the decoder time that loading and unloading take per frame. The long decoder bench (`python3 tests/run.py --only ldpc_decoder_long`) loads each allowed mode from all three slices with frames that run to their limit, on three seeds (the slices started up to 200 cycles apart, input gaps of 0, 14 and 3%), and measures the cycles per frame over the middle half of 300 frames. L is the figure above G (C + S). The bench first timed the last three quarters, which let the last frames unload at once into an idle decoder and read L up to 100 cycles too low, so it now leaves the last quarter out.

Loading and unloading take idle cycles that the schedule steals after a layer once a word or an unload read has waited 16 cycles. With the steals of the 64-lane decoder (4 cycles, at most once in 48) L came to 85 to 151 cycles on 256, 1024 and 4096-QAM, over the 134 that the 64-lane bench had measured at most. At full load the slots are full, so as a rule one slice is loading while the others wait for a slot, and its input register refills only every second cycle, so most write cycles of a 4-cycle steal found no word. The settings were swept on 256, 1024 and 4096-QAM, three seeds of 200 frames each, worst L over the 11 modes:

| Steal | At most once in | Worst L |
|---|---|---|
| 4 cycles | 48 | 151 |
| 2 cycles | 48 | 94 |
| 1 cycle | 16 | 91 |
| 1 cycle | 32 | 85 |
| 1 cycle | 48 | 85 |
| as long as the words waiting, 4 while unload reads wait | 32 | 100 |
| the same | 48 | 100 |
| the same | 64 | 104 |

One cycle at most once in 32 (commit 0c46383) passed the decoder benches, but the top-level cases `a_basic` and `a_ci` then failed:

```
17834120000 top_a: FAIL counter 04bc reads 8, expected 0 to 0
18404120000 top_a: FAIL counter 04bc reads 5, expected 0 to 0
```

Counter 0x4BC is the crossing drop of slice 2. In traffic the demapper sends a block of 12 words and then waits, and the blocks of three slices can come together, so up to 36 words must be written within about 1,200 cycles. One write cycle in 32 takes 1,150 cycles for them, past the demappers' margin. The steal is now as long as the words that wait for the write port (the staging register and the slices' input registers, 1 to 4 cycles), and 4 cycles while unload reads wait, because unload reads use every stolen cycle. `a_basic` then passed (248 checks, 477 s). At full load this costs L up to 99 instead of 85, and the figures of the sweep and of the long bench now agree within a few cycles (for example 100 and 99 at 1024-QAM 4/5).

L is set to the largest figure of the three seeds and half of it again, rounded up to a multiple of 8 (`LOAD_CYCLES` in `model/ldpc_gen.py`, `load_cycles()` in the package), and the long bench fails a mode whose measured L exceeds it. It was seen to fail with the L of 4096-QAM 9/10 set to 20 in a copy of the package (`FAIL constellation 4 rate 4: 48.0 loading cycles per frame over the 20 of the limit`). The last run of the long bench, on the final limits:

```
PASS  ldpc_decoder_long    5837017 passed, 0 failed (768 s)
```

| Mode | G | C + S | Cycles per frame, seeds 1, 2, 3 | Frame period | L measured | L set |
|---|---|---|---|---|---|---|
| 16-QAM 2/3 | 20 | 328 | 6,642.0 on each | 7,200 | 82 | 128 |
| 16-QAM 3/4 | 20 | 334 | 6,776.0, 6,775.8, 6,776.0 | 7,200 | 96 | 144 |
| 16-QAM 4/5 | 20 | 340 | 6,899.0 on each | 7,200 | 99 | 152 |
| 16-QAM 5/6 | 20 | 344 | 6,976.0 on each | 7,200 | 96 | 144 |
| 16-QAM 9/10 | 20 | 352 | 7,130.0, 7,130.1, 7,130.0 | 7,200 | 91 | 144 |
| 64-QAM 2/3 | 14 | 328 | 4,674.0 on each | 4,800 | 82 | 128 |
| 64-QAM 3/4 | 13 | 334 | 4,438.0, 4,437.8, 4,438.0 | 4,800 | 96 | 144 |
| 64-QAM 4/5 | 13 | 340 | 4,519.0 on each | 4,800 | 99 | 152 |
| 64-QAM 5/6 | 13 | 344 | 4,568.0 on each | 4,800 | 96 | 144 |
| 64-QAM 9/10 | 13 | 352 | 4,666.0, 4,666.2, 4,666.0 | 4,800 | 91 | 144 |
| 256-QAM 2/3 | 10 | 328 | 3,362.0 on each | 3,600 | 82 | 128 |
| 256-QAM 3/4 | 10 | 334 | 3,436.0, 3,435.8, 3,436.0 | 3,600 | 96 | 144 |
| 256-QAM 4/5 | 10 | 340 | 3,499.0 on each | 3,600 | 99 | 152 |
| 256-QAM 5/6 | 10 | 344 | 3,536.0 on each | 3,600 | 96 | 144 |
| 256-QAM 9/10 | 9 | 352 | 3,245.0 on each | 3,600 | 77 | 120 |
| 1024-QAM 3/4 | 8 | 334 | 2,768.0, 2,767.9, 2,768.0 | 2,880 | 96 | 144 |
| 1024-QAM 4/5 | 8 | 340 | 2,819.0 on each | 2,880 | 99 | 152 |
| 1024-QAM 5/6 | 7 | 344 | 2,500.0 on each | 2,880 | 92 | 144 |
| 1024-QAM 9/10 | 7 | 352 | 2,535.0, 2,535.3, 2,535.0 | 2,880 | 72 | 112 |
| 4096-QAM 5/6 | 6 | 344 | 2,136.0 on each | 2,400 | 72 | 112 |
| 4096-QAM 9/10 | 6 | 352 | 2,185.0, 2,185.4, 2,185.1 | 2,400 | 74 | 112 |

The measured L of 1024-QAM 5/6 is that of its final limit of 7; at 8 iterations it measured 96. The limits are those of the plan: 6 at 4096-QAM, 7 at 1024-QAM 9/10, 8 at 1024-QAM 4/5 and 3/4 and 10 at 256-QAM 2/3. The tightest is 1024-QAM 4/5, which keeps 8 iterations up to L = 160 (8 × 340 + 152 = 2,872 of 2,880 cycles, 2,819 measured). 1024-QAM 5/6 would get 8 with L up to 128, and the 96 measured there would allow it only with a margin of a third.

At full load unloading runs only in idle read cycles, and the words of a frame are spread over 340 to 940 cycles on average, depending on the mode, and 1,600 at most. This was measured with a copy of the bench in the build folder, 120 frames per mode on 256, 1024 and 4096-QAM, and is not one of the committed benches. With one-cycle steals it had been 1,500 to 2,900 cycles.

## Vectors

`python3 model/ldpc_vectors.py` chooses its frames against the limits of the 64-lane decoder (`SEARCH_LIMITS`) and writes the results at the new limits, so the channel LLRs of every frame are unchanged. Against commit 4416617, 16 of the 21 files changed: in every file the limit on the `F` lines, and the `E` and `D` lines of the frames that now reach their limit. The five 16-QAM files are unchanged, because their limit stays 20. In 64-QAM 5/6 and 9/10 and 256-QAM 3/4 only the third frame changed, and the second frame still converges within the new limit. In the other 13 files the second and third frames changed, and both now stop at the limit without converging (the third frame of 256-QAM 9/10 keeps its bits). `make vectors` (the unit cases of the other units) changed no file.

## Benches run

| Command | Result |
|---|---|
| `python3 tests/run.py --build build/t --only ldpc_decoder` | PASS, 408,433 passed, 0 failed (66 s) |
| `python3 tests/run.py --build build/tl --only ldpc_decoder_long` | PASS, 5,837,017 passed, 0 failed (768 s) |
| `python3 tests/run.py --build build/t --only decoder_parser` | PASS, 4 passed, 0 failed (39 s) |
| `python3 tests/run.py --build build/top3 --only top_a --only top_b` (quick cases) | `a_basic` 248, `a_ci` 604, `b_basic` 270, `b_ci` 403 passed, 0 failed (about 400 s of CPU each) |
| `python3 -m pytest tests/model -q` | 90 passed (15 s) |
| `python3 -m pytest tests/flow -q` | 91 passed (133 s, on commit 0c46383) |
| `make lint` | clean (on commit 0c46383) |
| `flow/faults.py` with F1, F3 and F4 | F3, the early-stop fault in `ldpc_datapath.sv`, caught by `ldpc_decoder` in 59 s (on commit 0c46383) |

The first run of the new long bench failed: its 20 rounds of interleaved frames with gaps and stalls took longer than the bench's fixed drain limit of 3,000,000 cycles, because frames now take twice as long per iteration, and the frames still in flight were counted as lost. The limit now scales with the frames sent. The generator refuses a table that breaks the two-pass order: with the rate 2/3 gap lowered from 4 to 3 it stops with `3 ordering errors in the two-pass timeline, first: layer 6 pass 0 reads group 33 at 106, 0 cycles after its last write`, and so it does with P = 11 against the committed gaps.

## Not checked

The top-level cases beyond the quick set (the stall, reset and 256-QAM cases of `tests/cases/top`) and the full-size place and route were not run on this RTL. No bench drives the decoder at the real arrival rate of one block per slice every 16 µs apart from the four top-level quick cases, so L is known only at full load. The frame error rates at the new limits are not measured, and the specification's margins table still gives those of the 64-lane limits. The specification's blocking and latency figures (Blocking between slices) were worked out for the 64-lane decoder and were not worked again.

## Sixteen frame slots and the serial pool

The iteration pool's cap K (`CREDIT_MAX`) is 2,408 cycles, seven iterations of 344, for every mode. Eight frame slots do not hold the backlog that three slices can build on full credit, so the APP memory now has sixteen slots: each half is 1,024 × 288, 16 DP16KD in the 1,024 × 18 mode, and the slot indices, queues, pointers, tokens and APP addresses are a bit wider. The edge signs keep 512 × 32, because they are addressed by the read index within the iteration and only one frame is decoded at a time.

The old pool formed the extension as a quotient of the credit and settled over −2 to +2 iterations in one cycle, and out of context that path (`pool_rate` into `pool_stop`) held the decoder at 107 to 116 MHz against 120. With K = 2,408 a quotient and a settlement over 19 iterations would have been longer still. The pool now copies the credit into a 14-bit working register at the take, raises the limit by one iteration per cycle while the register covers it, and settles with one refund of I per unused iteration per cycle, then the overshoot and the clamp (`doc/units/ldpc_decoder.rst`, Iteration pool). The limit reaches the schedule at most 11 cycles after the take, and the settlement ends at most 22 cycles after the frame's result. The schedule takes a raise only in the frame's second iteration.

### Size

One decoder alone is the netlist that `flow/ooc.py` synthesizes for `decoder0`, with its nextpnr utilisation. The variants were packed with `make pack-a pack-b`. Routed input pins are from `flow/pin_count.py`. "Before" is the RTL of commit 7d2a8c1, synthesized from an export of that commit, and "after" that of commit 66e90fe.

| | Logic cells | Flip-flops | EBR | Routed input pins |
|---|---|---|---|---|
| one decoder alone, before | 10,889 | 9,592 | 31 | 45,930 |
| one decoder alone, after | 10,952 | 9,642 | 47 | 46,748 |
| decoder 0 in variant A, before | | 9,541 | 31 | 45,829 |
| decoder 0 in variant A, after | | 9,591 | 47 | 46,616 |
| decoder 0 in variant B, before | | 9,541 | 31 | 45,899 |
| decoder 0 in variant B, after | | 9,591 | 47 | 46,640 |
| variant A, before | 57,066 (68.2%) | 49,252 | 168 | 246,483 |
| variant A, after | 57,211 (68.4%) | 49,352 | 200 | 248,420 |
| variant B, before | 58,397 (69.8%) | 49,764 | 168 | 251,484 |
| variant B, after | 58,527 (70.0%) | 49,864 | 200 | 253,199 |

A decoder grows by 63 logic cells, 50 flip-flops and 818 pins. The core is synthesized as one netlist, so the other units moved by a few pins as well without a change of their RTL (the merger from 19,323 to 19,601). `make synth-a` maps the APP halves to DP16KD with 18-bit ports, and `flow/check_copies.py` passes on both variants.

### Out of context

`python3 flow/ooc.py --only decoder0 --variants a --seeds 1 2 --jobs 2 --box 17,23,58,69` at 120 MHz, on the same box before and after. The box is 42 tiles wide and spans rows 23 to 69, between block RAM rows 22 and 70, which holds the decoder at 74% fill (10,889 and 10,952 LUT cells in 14,784 sites) and 19 block RAM columns on each row. The block RAMs are locked to the sites that `flow/floorplan.py` gives the full netlist of each revision.

| RTL | Seed | Fmax | Worst path |
|---|---|---|---|
| before | 1 | 109.79 MHz | `pool_rate` into a credit register through `pool_stop`, 3.37 ns logic and 5.73 ns routing |
| before | 2 | 106.09 MHz | the same, 3.26 ns logic and 6.16 ns routing |
| after | 1 | 123.35 MHz | APP block RAM output to the first rotation step (`shifted1`), 4.62 ns logic and 3.48 ns routing |
| after | 2 | 124.78 MHz | the same, 4.62 ns logic and 3.39 ns routing |

```
before, seed 1
Info:   clk-to-q  0.40  0.40 Source u_core.g_decoder[0].u_decoder.pool_rate_TRELLIS_FF_Q.Q
Info: 3.37 ns logic, 5.73 ns routing
Warning: Max frequency for clock 'clk': 109.79 MHz (FAIL at 120.00 MHz)
after, seed 1
Info:   clk-to-q  4.26  4.26 Source u_core.g_decoder[0].u_decoder.u_datapath.u_app_high.memory.0.1.DOB3
Info:      setup  0.00  8.11 Source u_core.g_decoder[0].u_decoder.u_datapath.shifted1_TRELLIS_FF_Q_163.DI
Info: 4.62 ns logic, 3.48 ns routing
```

The decoder meets 120 MHz again on both seeds, on the path that limited it before the pool. The 1,024 × 18 mode reads on the DOB pins with 4.26 ns from clock to output, as the DOB half of the 512 × 36 mode did before. A single block RAM of each mode placed alone gave 4.26 ns on DOB and 4.10 ns on DOA of the 36-bit word.

### Block RAM sites

The decoders need 94 of the 95 sites that rows 22 and 46 keep once the merger (4), the HyperRAM controller (1) and the MAC (4) have theirs, and the rows along each decoder region hold only 43 or 42 of them. `flow/floorplan.py` therefore lets each decoder choose after every other unit, from its three rows across its half of the die, split at x 61, and stacks the two APP halves in the same 16 columns of rows 22 and 46. The other units keep the sites they had. On the new netlist the previous site choice stopped with `floorplan: decoder1 has 47 block RAMs and 43 free sites`, and a flow test that places variant A's 200 block RAMs on the device's sites fails on it.

### Vectors

`python3 model/ldpc_vectors.py` kept every frame and every earlier result. The 16 vector files of the modes with G < 20 gained the results at the limits from G + 3 up to the highest limit of full credit (20 or 25 results per file), and the five 16-QAM files are unchanged, because G = H = 20. In `pool.stream` 80 of the 117 frames get a higher limit and 16 of them a different iteration count or ok. `python3 tests/model/pool_vectors.py` kept the frames, events and offsets of every case, and changed the written expectations only: the limit where the credit now buys more iterations, the iterations and ok of the frames whose first clean iteration lies between the old and the new limit, and the credit after every frame whose credit now goes beyond 800. The planted case still differs from the reference in one frame.

The earlier cases left most counts beyond G unreached, because their frames seldom fail on full credit. A new case, `every_limit`, runs every allowed mode in turn on the three slices, each with a run of its frames chosen by a search over the credit so that some frame ends after every count from G to the highest limit that full credit gives. `tests/model/test_pool_cases.py` now fails when the cases leave such a count out, and it lists 19 modes with missing counts when `every_limit` is left out. Counts from G, as the written expectations give them:

| Mode | G | Full credit | `pool.stream` | Pool cases | Never reached |
|---|---|---|---|---|---|
| 16-QAM 2/3 | 20 | 20 | 20 | 20 | |
| 16-QAM 3/4, 4/5, 5/6, 9/10 | 20 | 20 | none | 20 | |
| 64-QAM 2/3 | 14 | 20 | 15 to 17 | 14 to 20 | |
| 64-QAM 3/4, 4/5, 5/6 | 13 | 20 | none | 13 to 20 | |
| 64-QAM 9/10 | 13 | 19 | 13 | 13 to 19 | 20 |
| 256-QAM 2/3 | 10 | 17 | 10 to 12 | 10 to 17 | 18 to 20 |
| 256-QAM 3/4, 4/5, 5/6 | 10 | 17 | none | 10 to 17 | 18 to 20 |
| 256-QAM 9/10 | 9 | 15 | 11 | 9 to 15 | 16 to 20 |
| 1024-QAM 3/4 | 8 | 15 | none | 8 to 15 | 16 to 20 |
| 1024-QAM 4/5 | 8 | 15 | 8 to 10 | 8 to 15 | 16 to 20 |
| 1024-QAM 5/6 | 7 | 14 | none | 7 to 14 | 15 to 20 |
| 1024-QAM 9/10 | 7 | 13 | 7 to 9, 11, 13 | 7 to 13 | 14 to 20 |
| 4096-QAM 5/6 | 6 | 13 | 6 to 9, 13 | 6 to 13 | 14 to 20 |
| 4096-QAM 9/10 | 6 | 12 | 7, 8, 10 | 6 to 12 | 13 to 20 |

Counts above the highest limit of full credit cannot occur with K = 2,408, so no vector reaches them. The decoder bench also sends every frame of the vector files under its own run of the pool model, so the counts it meets are not only those of `pool.stream`.

### Checks seen failing

Each new check was run once on a copy with a fault:

| Copy | Result |
|---|---|
| `CREDIT_MAX` = 9,000 in the package | Verilator and `read_slang` refuse to elaborate: `ldpc pool credit cap or iteration length does not fit the pool registers` |
| the raise sent at the next iteration end of the read pipeline | `ldpc_decoder` stops: `ldpc_schedule: the limit is raised in iteration 3, after the last iteration was chosen` |
| no refund in the settlement | `ldpc_decoder` stops: `ldpc_decoder: slice 0 settles below 0, 0 cycles less an overshoot of 49` |
| `every_limit.pool` left out | `test_a_missing_count_is_seen` finds 19 modes with counts missing |
| the previous block RAM site choice | `test_decoders_hold_47_block_rams_with_the_app_halves_stacked` fails |

### Full size

`env FLOORPLAN=1 ALLOW_FAIL=1 flow/pnr.sh a 1 build/synth/a/c2rx_top_a.json build/pnr_try/a1` placed and routed variant A on seed 1 with the shell placed freely, as the reference run places it, in about 45 minutes on a loaded machine. The pre-place script locked 200 block RAMs and 6 multipliers, and every clock met its target:

| Clock | Fmax | Target |
|---|---|---|
| `dec_clk` | 106.61 MHz | 90 |
| `core_clk` | 100.13 MHz | 100 |
| `eth_clk` | 160.54 MHz | 125 |
| `hram_clk` | 124.97 MHz | 100 |
| links | 155.38 to 206.91 MHz | 100 |

`flow/io_budget.py` and `flow/check_crossings.py` passed on its routed delays. The release's seed 1 had `dec_clk` at 94.13 MHz and `core_clk` at 102.02 MHz, so `core_clk` here meets with 0.13% to spare. This run is a placement check only. It was not repeated with the shell locked or on other seeds, and it does not stand for the four-seed closure rule.

### Benches run

| Command | Result |
|---|---|
| `python3 tests/run.py --only ldpc_decoder` | PASS, 463,217 passed, 0 failed |
| `python3 tests/run.py --only ldpc_pool --only ldpc_pool_planted --only ldpc_pool_dropped_queued --only ldpc_pool_refused` | `ldpc_pool` 104,415, `ldpc_pool_dropped_queued` 7,242 and `ldpc_pool_refused` 4,715 passed, 0 failed; `ldpc_pool_planted` fails as planted (2 failures) |
| `python3 tests/run.py --only ldpc_load --only decoder_parser` | `ldpc_load` 676,689 and `decoder_parser` 4 passed, 0 failed |
| `python3 tests/run.py --only ldpc_decoder_long` | PASS, 6,078,524 passed, 0 failed (756 s) |
| `python3 tests/run.py --quick --jobs 3` | 39 benches pass (`top_a` 852 and `top_b` 721 checks) |
| `python3 -m pytest -q tests/model` | 297 passed |
| `python3 -m pytest -q tests/flow` | 106 passed |
| `make lint` | clean |

### Not checked

The full-size run used seed 1 of variant A only. Variant B was packed but not placed, and its 200 block RAMs were only given their sites by the site choice of `flow/ooc.py` on its netlist, which put every unit's memories where variant A's go. The HyperRAM and parser hold figures of the specification (Blocking between slices) were not worked again for the backlog of the new cap, and no bench runs three slices that fail together on full credit. The frame error rates at K = 2,408 were not measured here. `make coverage`, the netlist tests and the planted faults of `flow/faults.tsv` were not run.
