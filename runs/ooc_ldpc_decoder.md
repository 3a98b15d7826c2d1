# Out-of-context timing of the LDPC decoder

`ldpc_decoder` was synthesized and placed alone at 120 MHz, a third above the 90 MHz `dec_clk`, at full size (64 lanes, all five rates, eight frame slots) with the committed tables (P = 11, R = 1). Yosys 0.69 and nextpnr-ecp5 0.11.1 were used with the default seed.

```
export TMPDIR=/tmp
yosys -p 'read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/c2rx_pkg.sv rtl/gen/ldpc_tables_pkg.sv rtl/core/ldpc_ram.sv rtl/core/ldpc_schedule.sv rtl/core/ldpc_datapath.sv rtl/core/ldpc_decoder.sv --top ldpc_decoder; synth_ecp5 -nowidelut -top ldpc_decoder -json ldpc_decoder.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json ldpc_decoder.json --freq 120 --report report.json --detailed-timing-report
```

Synthesis takes about 80 s and place and route about 10 min.

## Result

| LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | MULT18X18D | LUT RAM | Fmax |
|---|---|---|---|---|---|---|---|
| 12,696 | 1,563 | 17,912 | 14,645 | 41 | 0 | 28 | 124.35 MHz |

LUT4, CCU2C and LUT RAM (TRELLIS_DPR16X4) are Yosys counts, TRELLIS_COMB and FF are the nextpnr utilisation. The final report lines were:

```
Info:   clk-to-q  0.40  0.40 Source u_datapath.write_fetch_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.04 Source u_datapath.r_new_magnitude[0]_TRELLIS_FF_Q_49.DI
Info: 1.29 ns logic, 6.75 ns routing
Info: Max frequency for clock 'clk': 124.35 MHz (PASS at 120.00 MHz)
Info: [   291,    658) |+
Info:               DP16KD:      41/    208    19%
Info:           TRELLIS_FF:   14645/  83640    17%
Info:         TRELLIS_COMB:   17912/  83640    21%
```

The worst path is the write position of the write-back fanned out to the R new select of all 64 lanes, with 6.75 ns of its 8.04 ns in routing. The worst slack is +0.29 ns.

The 41 EBRs are the APP memory (16), the Q buffer (18), the check state (4), the edge signs (2) and the table ROM (1). The planned budget of 21 per decoder leaves out the Q buffer. The derivation is in `doc/units/ldpc_decoder.rst`. The LUT count is about twice the requirements' estimate of 9,000 per decoder. The barrel shifter alone is 3,456 LUT4 (six binary levels of 576 bits), and the per-lane arithmetic is about 90 LUT4 and 12 CCU2C per lane.

## Failed attempts and fixes

The first run reached 62.81 MHz. The worst path went from the head of the decode queue through the slot record to a multiplier (`rate * 20`, the index of the layer tables) and on to `degree`. The table index became a concatenation, the next frame is now taken into registers before it starts, and the table values of the next two layers are looked up a layer ahead. The per-lane arithmetic was rewritten at the same time (one carry chain for each add or subtract of a signed magnitude, saturation from the sign bits, binary shifter levels), which took the netlist from 13,626 LUT4 and 2,767 CCU2C to 12,156 and 1,549.

```
Info:      logic  3.07  10.78 Source u_schedule.iteration_end_LUT4_Z_C_..._CCU2C_S0  (mul2dsp.v)
ERROR: Max frequency for clock 'clk': 62.81 MHz (FAIL at 120.00 MHz)
```

The second run reached 89.44 MHz. The loader chose a slice and then indexed its word counter with the choice. The words are now classified when they enter their hold register, and each slice updates its own counter.

The third run reached 99.81 MHz. The round-robin choice drove the 384-bit multiplexer in front of the staging register, with one net of 4.05 ns across the die. The choice is now made a cycle ahead and registered. The same run showed the check-state memory output driving the prefetch register directly, the early-stop decision gating the memory write enable in the cycle of the last write, and the issue decision of the schedule at 8 ns. The check-state output gained a register, with the prefetch started one stage earlier. The early-stop decision gained a register, and the schedule leaves one idle write cycle between iterations so that it still comes before the next iteration's first write. The issue conditions became registered flags.

The fourth run met 120 MHz at 121.92 MHz, with the rotation lookup of the schedule as the worst path and a worst slack of 131 ps. The fifth run, after small changes, fell to 118.54 MHz on a different path (the loader's round-robin mask), which showed that the margin did not survive placement noise. The remaining long paths were shortened: the round-robin choice is formed for both outcomes and selected last, the Q stage was split into add and saturate (the stage that held the memory output a second cycle was moved there, so P stays 11), and the check-state write data and the parity reduction of a layer gained registers.

The sixth run reached 128.80 MHz and 125.13 MHz on seed 2, but used 42 EBRs. Registering the unload rotation lookup had let Yosys infer that 320-entry table as a ROM in a block RAM, and a gate in front of the register was folded into a read-port reset (seventh and eighth runs, 118.76 and 132.00 MHz, both with 42 EBRs). A negation between the table and its register keeps it in logic.

| Run | Change | Fmax | Worst slack | EBR |
|---|---|---|---|---|
| 1 | first netlist | 62.81 MHz (fail) | −7.59 ns | 41 + 1 multiplier |
| 2 | frame start and layer tables registered, lane arithmetic | 89.44 MHz (fail) | −2.85 ns | 41 |
| 3 | loader classification at entry | 99.81 MHz (fail) | −1.69 ns | 41 |
| 4 | registered pick, prefetch, early stop, issue flags | 121.92 MHz | +0.13 ns | 41 |
| 5 | staging and lookup changes | 118.54 MHz (fail) | −0.10 ns | 42 |
| 6 | late-selected pick, Q stage split, check write register | 128.80 MHz | +0.57 ns | 42 |
| 7 | unload table gated | 118.76 MHz (fail) | | 42 |
| 8 | parity reduction registered | 132.00 MHz | +0.76 ns | 42 |
| 9 | unload table kept in logic | 124.35 MHz | +0.29 ns | 41 |

## Lane-group copies (runs 10 and 11)

Out of context the decoder had margin, but in run 19 of `runs/pnr_a.md` (the whole of variant A, seed 2) `dec_clk` reached 69.83 MHz against 90. Its worst path was a control register of decoder 0's minimum search whose net crossed the die twice before it reached the clock enables of the minimum registers in all 64 lanes:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_decoder[0].u_decoder.u_datapath.sign_q_LUT4_D_B_TRELLIS_FF_Q.Q
Info:    routing  4.96  5.35 Net ...minimum2[1]_TRELLIS_FF_Q_155_DI_LUT4_Z_D_LUT4_D_C[1] (13,56) -> (44,16)
Info:    routing  5.18  10.71 Net ...minimum1[0]_TRELLIS_FF_Q_25_CE_LUT4_Z_D_LUT4_Z_C[0] (44,16) -> (2,49)
Info:      setup  0.00  14.32 Source u_core.g_decoder[0].u_decoder.u_datapath.minimum2[0]_TRELLIS_FF_Q_72.CE
Info: 1.12 ns logic, 13.21 ns routing
```

Every control that reaches all lanes now comes from a registered copy per group of 8 lanes: the rotation selects of the three shifter stages, the R old select and the load of the working check state, the minimum-search start, continue and position, the load of the layer's new state, and the R new and write-back selects. The layer start and continue of the minimum search are decoded before the copy, so each lane sees two flip-flops of its own group and no shared gate. Each copy is registered from the stage before the register it stands for, which adds no cycle, so P stays 11 and the iteration table of the specification is unchanged. The schedule and the datapath take registered copies of the reset, and the sideband of the read pipeline, the layer tokens, the result fields and the schedule's read outputs other than the flags lost their reset. The copies are `keep_register` instances (`rtl/common/keep_register.sv`), which put `keep` and a `register_copy` name on the flip-flop cells.

On the committed RTL `tb/ldpc_decoder` passed (409,144 checks) and so did the quick top-level cases `top_a` (246 checks) and `top_b` (268 checks), run with `python3 tests/run.py --only ldpc_decoder`, `--only top_a` and `--only top_b`. Because resets were removed, the four-state run was repeated on the synthesized netlist of variant A (`python3 tests/netlist.py four-state --netlist build/synth/a/c2rx_top_a.json`) and passed with 74,512 checks. Its links are idle, so it shows only that no unknown value reaches a control output after reset.

Run 10 also took the reset off the schedule's four issue stages. It reached 140.08 MHz on the default seed and 133.37 MHz on seed 2 but used 42 EBRs: without a reset on stage 2, Yosys merged the stage's column register into the address of the unload rotation table and put the table in a block RAM. The reset on that register had prevented this, while the negation behind the table only keeps the output register out. The issue stages keep their reset in run 11, the committed netlist.

Run 11 was `python3 flow/ooc.py --only ldpc_decoder --work build/ooc_final2` (default seed), and the same netlist with the same command line plus `--seed 2`, because `flow/ooc.py` has no seed option.

| | Before (commit 5d1c1ae, default seed) | Run 11, default seed | Run 11, seed 2 |
|---|---|---|---|
| Fmax | 134.23 MHz | 134.50 MHz | 134.07 MHz |
| TRELLIS_COMB | 16,059 | 16,549 | 16,549 |
| TRELLIS_FF | 14,645 | 14,853 | 14,853 |
| DP16KD | 41 | 41 | 41 |
| Yosys LUT4, CCU2C | not recorded | 13,681, 911 | 13,681, 911 |

```
Info:   clk-to-q  0.40  0.40 Source u_datapath.magnitude[1]_TRELLIS_FF_Q_36.Q
Info:    routing  2.23  2.63 Net u_datapath.magnitude[1][5] (69,40) -> (103,41)
Info:    routing  1.74  7.43 Net u_datapath.minimum2[1]_TRELLIS_FF_Q_150_DI_LUT4_Z_C_LUT4_Z_D_LUT4_D_Z[1] (105,40) -> (104,62)
Info:      setup  0.00  7.43 Source u_datapath.minimum_index[4]_TRELLIS_FF_Q_6.CE
Info: 1.48 ns logic, 5.96 ns routing
Info: Max frequency for clock 'clk': 134.50 MHz (PASS at 120.00 MHz)
```

On the default seed the worst path is now inside one lane, from its magnitude register through the 5-bit comparisons (six LUT levels with the comparison map) to the clock enable of the minimum registers. On seed 2 it is the unload rotation lookup of the schedule (7.46 ns, 5.04 ns routing). Out of context the copies change little, because the unit alone is placed compactly and its control nets stay short. Their purpose is the full design, where the decoder is spread over its region.

`flow/check_copies.py` counts the copies in the netlist. With a table for one decoder (half of `flow/copies.tsv`) it passed on the netlist of run 11 with 226 copy flip-flops of 14,853. The same synthesis with `keep` removed from `keep_register` failed, because `opt_merge` folded each group's copies into one flip-flop, and the reset copies into the decoder's own ready flag:

```
copies: ldpc_rotation            6 flip-flops, at least 48 wanted, TOO FEW
copies: ldpc_r_old               7 flip-flops, at least 56 wanted, TOO FEW
copies: ldpc_search              8 flip-flops, at least 64 wanted, TOO FEW
copies: ldpc_write               7 flip-flops, at least 56 wanted, TOO FEW
copies: ldpc_reset               0 flip-flops, at least 2 wanted, TOO FEW
copies: 5 of 5 groups have fewer copies than the table wants; were they merged?
```

The check also passed on the same netlist after `nextpnr-ecp5 --out-of-context --pack-only --write`, because nextpnr keeps the cell attributes. In the flow, `make synth-a` runs it after the boundary check, and on variant A it counted every copy of both decoders:

```
synth build/synth/a: LUT4 47701, TRELLIS_FF 53199, CCU2C 5116, DP16KD 188, MULT18X18D 6, TRELLIS_DPR16X4 275, EHXPLLL 3, IDDRX1F 11, ODDRX1F 17, DELAYG 14
boundary: 499 boundary nets, all registered on both sides
copies: ldpc_rotation           96 flip-flops, at least 96 wanted, ok
copies: ldpc_r_old             112 flip-flops, at least 112 wanted, ok
copies: ldpc_search            128 flip-flops, at least 128 wanted, ok
copies: ldpc_write             112 flip-flops, at least 112 wanted, ok
copies: ldpc_reset               4 flip-flops, at least 4 wanted, ok
copies: 5 groups, 452 copy flip-flops of 53199
```

The README's synthesis of commit db67dcf had 46,620 LUT4 and 52,782 flip-flops. No RTL changed between that commit and this change, so the two decoders account for the 1,081 LUT4 and 417 flip-flops added. `make synth-b` passed the check with the same 452 copies, at 49,511 LUT4, 53,789 flip-flops and 188 EBRs (48,483, 53,372 and 188 in the README).

## Not checked

The lane-group copies have not been through a full-size place and route, so their effect on `dec_clk` in the whole design is not known, and the 90 MHz of run 19 is not shown to be met. Copies of the table ROM and APP memory addresses were not made. The run 9 netlist was also placed with `--seed 2` and reached 135.72 MHz, and the netlists of runs 6 and 8 reached 125.13 and 128.68 MHz with seed 2, so placement alone moves Fmax by about 10%. No other seeds were run. Hold time is not reported by nextpnr-ecp5. The unit was not placed in its floorplan region beside the other decoder and the slice pipelines, where routing will be longer. With two decoders the design's EBR count grows by 40 over the planned 158, which leaves 10 of 208 free.
