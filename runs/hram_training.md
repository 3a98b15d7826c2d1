# HyperRAM read capture in the I/O cells

The read path of `hyperram_ctrl` was rebuilt so that DQ and RWDS are sampled by `IDDRX1F` on `hram_clk` behind a trained `DELAYF` (review findings V1 and R11). Three kinds of run decided the design: the shell placed and routed with the real pins, the controller alone out of context, and simulation of the controller against a HyperRAM model whose CK-to-data delay was set and drifted.

## Shell with the real pins

The routing command of `tests/cases/flow/make_samples.sh` was run on the shell with its registered stand-in core (`tests/cases/flow/shell_top.sv`, nextpnr 0.11.1, seed 1, `constraints/c2rx.lpf`, `--write` added to read the packed cells).

The first route, with `hr_dq` driven by an inferred tristate buffer, packed `DELAYF`, `IDDRX1F` and `ODDRX1F` into each pin's SIOLOGIC, but the tristate enable came from one fabric flip-flop through an inverter LUT (`hr_rwds$tr_io$invert_T`). The enables are now one `FD1S3BX` per pin with `keep` and `syn_useioff` driving the T input of a `BB` instance, and the DDR cells take the same reset, because nextpnr refused an I/O logic with two LSR signals (`IOLOGIC 'b$IOL' has conflicting LSR signals`) and Yosys merged the nine equal enables into one when they were plain registers (`Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`). `hr_reset_n` went into its I/O logic as an output register.

In the final route every DQ and RWDS pin has one SIOLOGIC in mode `IDDRX1_ODDRX1` with `TSREG.OUTREGMODE=FF` and its MOVE, LOADN and DIRECTION inputs connected (9 of 9), and the pad nets end there:

```
u_shell.u_hyperram.g_pin[0].g_dq.u_pad$IOL SIOLOGIC X54/Y0/SIOLOGICA IDDRX1_ODDRX1 TSREG=FF
u_shell.u_hyperram.g_pin[8].g_rwds.u_pad$IOL SIOLOGIC X65/Y0/SIOLOGICA IDDRX1_ODDRX1 TSREG=FF
hr_reset_n$tr_io$IOL SIOLOGIC X56/Y0/SIOLOGICB IREG_OREG OUTREG=FF
io  u_shell.u_hyperram.delayed[0]  u_shell.u_hyperram.g_pin[0].g_dq.u_pad  TRELLIS_IO  O  ...u_pad$IOL  SIOLOGIC  PADDI  0.050
```

`python3 flow/io_budget.py` on that route gives the read budget as met on all nine inputs:

```
hyperram read    hr_dq[0] margin for x 2.15 to 8.65 ns          0.688 ns in [  0.000,   2.500]  margin   0.688 ns  ok
hyperram read    drift per tracking round                       0.010 ns in [  0.000,   0.025]  margin   0.010 ns  ok
```

The same check fails on the routed delays of the shell of commit c922246, where DQ left the I/O logic for fabric flip-flops clocked by RWDS (`FAIL hyperram read hr_dq[0] capture: input leaves the I/O logic unregistered`), and on figures with a CK-to-data delay up to 9 ns, an RWDS-to-DQ uncertainty of 1.5 ns or a drift of 0.5 ns/s (`tests/flow/test_checks.py`).

| Shell route | `hram_clk` | Read budget | Tristate registers in I/O logic |
|---|---|---|---|
| first RTL, inferred tristate | 55.28 / 61.46 MHz | met | 0 of 9 |
| final RTL | 107.25 MHz | met, 0.688 ns | 9 of 9 |

`core_clk` (79.15 MHz) and `eth_clk` (106.77 MHz) miss in both shell routes, as the shell has no regions in this build.

## Controller out of context

`python3 flow/ooc.py --only hyperram_ctrl` places the controller alone at 133 MHz. The flow now removes `syn_useioff` there, because nextpnr cannot pack I/O registers without pads. Each attempt moved the critical path of `hram_clk` into one more registered step of the training sequencer:

| Attempt | Change | `hram_clk` |
|---|---|---|
| 1 | first RTL | 118.16 MHz |
| 2 | longer alignment registered before the choice | 111.81 MHz |
| 3 | tracking update split into edges, lengths and new window | 117.43 MHz |
| 4 | round start registered | 121.17 MHz |
| 5 | sweep run and best run updated in separate cycles | 110.63 MHz |
| 6 | delay movement flag registered, two cycles of settling | 118.41 MHz |
| 7 | run against best run compared a cycle ahead | 121.36 MHz |
| 8 | missing windows registered before the choice | 139.80 MHz, met |

Attempt 8 meets every clock (`clk` 135.35 MHz, `hram_clk90` 517.06 MHz). Yosys counts 4,032 LUT4, 760 CCU2C, 2,769 flip-flops and one EBR, against 582 logic cells and 535 flip-flops before the change (`runs/ooc_summary.md`). Most of the growth is the 18 sweep run trackers, the per-input tracking update and the 300-bit state copy to `core_clk`. The area has not been reduced.

## Simulation

A development bench (not committed) drove the controller against a copy of `tb/models/hyperram_model.sv` with a settable CK-to-data delay, 48-word writes and reads of distinct records and every word checked. Training passed with the data read back correctly for delays of 1.0 to 11.0 ns and failed as specified at 14.0 ns (no window on any input, `train_status` 0xFFC, `ready` low, 3 failed attempts in 3 ms, one `ev_train_failed` pulse each). With a 20 us interval, a delay drifting by 0.5 ps/us from 2.0 to 11.0 ns and back from 11.0 to 2.0 ns gave 265,632 words each way with no error and no strobe error, each run with one round that moved inputs to the other alignment. At 2 ps/us, above the one tap per round that tracking follows, 6,000 of 40,608 words were wrong and 32 strobe errors were seen.

Two faults of the simulation models were found on the way. Verilator keeps only the last pending intra-assignment delay, so the `DELAYF` model gives every edge its own process there. The HyperRAM model's forked `drive_read_byte` shares its locals between overlapping calls in Verilator, so with a CK-to-data delay plus skew above 5 ns it drives the next byte's data; the development copy schedules its pin changes from one process instead. The committed model is unchanged.

Measured in the same bench, a training takes 8,062 to 8,190 `hram_clk` cycles and a tracking round 778 to 948.

The existing `hyperram_ctrl` bench fails on the training transactions and on reads without the 4 extra bytes; with those two expectations changed in a copy it passes 25,854 checks with none failed, including the resets of each side in traffic. `top_a` (246 checks) and `top_b` (268 checks) pass with `python3 tests/run.py --build build/tests --only top_a` and `--only top_b`.

## Variant A synthesis and packing

`make pack-a` synthesized and packed variant A with the new controller. Yosys gives 50,743 LUT4, 55,286 flip-flops, 5,871 CCU2C, 188 EBR, 20 `IDDRX1F` and 18 `ODDRX1F`, against 46,620 LUT4 and 52,782 flip-flops in the README's table. The boundary check passed (499 boundary nets, all registered on both sides), and nextpnr packed the nine `DELAYF` cells into the I/O logic of their pins (`IOLOGIC component u_shell.u_hyperram.g_pin[0].u_delay connected to PIO Bel X54/Y0/PIOA`). Variant B was not synthesized in this change.

## Serial training datapath

The first read training built the window search, the edge tracking and the alignment choice once per input for all nine inputs, and copied the whole training state (300 bits) to `core_clk` through one `handshake_sync`. The controller grew from 582 logic cells to 4,792, and the full design packed to 85 % of the logic cells. The datapath was rebuilt around one serial unit that serves the inputs one per cycle. The sweep records and the window state moved into distributed RAM, the records of a tap are updated while the read of the next tap is set up, and the probe targets of the next read are written while the current read runs, with the delay steps held. The training state now crosses as one 34-bit word per input (and one for the status) through a four-entry `async_fifo`, into the same `train_taps` and `train_status` registers, and `spi_regs` reads those registers without its own copy.

The first placement of the new controller missed `hram_clk` at 120.39 MHz on the record update, which read the record RAM through an address multiplexer and wrote it back in the same cycle. The read and the write were split into two pipeline stages on the unit's own index. The next placement missed at 131.61 MHz on the path from the status compare through the word multiplexer into the FIFO RAM, and the word now waits in a register. The one after that missed `clk` at 131.82 MHz on the write FIFO level path, which this change does not touch. Moving the window state from flip-flops into distributed RAM removed enough logic that every clock then met.

| `python3 flow/ooc.py --only hyperram_ctrl` | LUT4 | CCU2C | DPR16X4 | FF | nextpnr comb | `hram_clk` | `clk` |
|---|---|---|---|---|---|---|---|
| before (commit 91c183f) | 4,032 | 760 | 16 | 2,769 | 6,392 | 139.80 MHz | 135.35 MHz |
| after | 1,743 | 228 | 45 | 1,714 | 2,681 | 142.0 MHz | 141.8 MHz |

`hram_clk90` is 542.3 MHz after the change. The 29 more `TRELLIS_DPR16X4` hold the two sweep record RAMs (12), the window and centre RAMs (8) and the word FIFO (9).

| `make synth-a` | LUT4 | CCU2C | LUT4 + CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|
| before | 52,343 | 5,937 | 58,280 | 439 | 58,616 |
| after | 49,920 | 5,387 | 55,307 | 468 | 57,202 |

The boundary check passed after the change (498 boundary nets, all registered on both sides). `spi_regs` alone drops from 2,811 to 2,511 flip-flops in Yosys. Its out-of-context placement fails before and after the change on `Failed to pack flipflop 'u_frame.mosi_pin_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC`, so no Fmax was obtained for it.

`tb/hyperram_ctrl/train_timing.sh DIR PLUSARGS` builds the controller bench with a monitor that counts `hram_clk` cycles from `T_LOAD` to `T_RUN` for each training and from the claim of the bus to `T_RUN` for each round. With the plusargs of `hyperram_ctrl_long`:

| Run | Trainings | Training cycles | Rounds | Round cycles from the claim |
|---|---|---|---|---|
| before | 74 | 8,058 to 8,206 | 574 | 699 to 941 |
| after | 74 | 7,832 to 7,978 | 570 | 719 to 962 |

A training became about 225 cycles shorter, and a round up to 21 cycles longer for the judge and update passes, which run over all nine inputs in turn. The controller document now gives about 7,900 cycles (79 us) per training and at most about 990 cycles (9.9 us) per round, so rounds at the 20 us interval take 33 % of the bus instead of 32 %.

The benches were run with `python3 tests/run.py --build build/tests --only NAME`:

| Bench | Result |
|---|---|
| `hyperram_ctrl` | 291,060 passed, 0 failed |
| `hyperram_ctrl_long` | 683,200 passed, 0 failed |
| `hyperram_regs` | 84 passed, 0 failed |
| `hyperram_untrained_early` | 130 passed, 0 failed |
| `hyperram_untrained_late` | 288 passed, 0 failed |
| `top_a` (a_basic and a_ci) | 852 passed, 0 failed |
| `top_b` (b_basic and b_ci) | 671 passed, 0 failed |

Three faults were planted in copies of the new RTL and `hyperram_ctrl` was run on each. The tie rule of the sweep records turned to keep the highest run failed 19 checks (`input 8 entry edge flag 0 at 4.500 ns, 1 expected`). Removing the hold of the delay steps during the claim and the probe reads failed 100 checks with wrong read data. Not marking an input's word for sending when its centre is written passed, because with the present pipeline every word is sent after its centre is written, so that mark only guards later changes in timing.

Variant B was not synthesized, and no placement of the whole design was run, so `flow/check_crossings.py` has not been run on the changed `u_train_state` rows of `flow/crossings.tsv`.

## The budget at the trained tap

The margin above was counted from the reachable tap nearest the centre of the bit, while training sets the tap at the middle of the window that it sees, which in the gap between the two alignments lies half a cut window from its inner edge. `flow/io_budget.py` now trains every CK-to-data delay of the assumed range in 1 ps steps by the controller's rule (longer window, alignment 0 on a tie, middle tap) and subtracts the controller's 4-tap least margin. On the same routed dump (`tests/cases/flow/shell.io_delays`) the least margin is 0.275 ns on all nine inputs, at the middle of the gap:

```
hyperram read    hr_dq[0] margin for x 2.15 to 8.65 ns          0.275 ns in [  0.000,   2.500]  margin   0.275 ns  ok
```

With an RWDS and DQ uncertainty of 1.45 ns (eye half-width 1.05 ns) the earlier count still passed with 0.038 ns, and the new one fails, as the controller does when it refuses a 6-tap window (`tests/flow/test_checks.py`).
