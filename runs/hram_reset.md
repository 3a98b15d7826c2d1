# HyperRAM reset alone and read training margin

The top-level cases `a_reset_hram` and `b_reset_hram` reset `hram_clk` alone (SOFT_RESET bit 2, 5 us) in traffic. Both failed on commit 706bb6a: variant A released no packet after the reset and variant B stopped after a few datagrams. Three changes made them pass: the shell's HyperRAM receive buffers are reset with the controller's crossing, a `hram_clk` reset alone no longer resets the device (review finding A1), and the merger keeps its gap marks per slice. The same work added the training margin rule of review finding A2.

## Words left in the shell's buffers

A wrapper around `tb_top` (built by hand with the runner's Verilator command, not committed) printed the shell's `boundary_rx` fill and every command that the controller passed to `hram_clk`, on the generated `a_reset_hram` case:

```
5247700000 TRACE restart 2: shell cmd buffer 1, wdata buffer 16, core cmd relay v=0 wdata relay v=1
5248840000 TRACE merger cmd write=1 addr=2abf40 wtrack 0 rtrack 0
5477750000 TRACE ready rises
5478260000 TRACE push cmd write=1 addr=2abf40 words=48 data_count=48
5478740000 TRACE push cmd write=1 addr=2abf40 words=48 data_count=48
```

The write to 0x2ABF40 that the reset cut was still in the command buffer with 16 of its words, behind them the merger's new write of the same record. The controller ran both, so the old command took the 16 old words and 32 new ones, every later record was written 16 words off, and one write completion too many reached the merger. The buffers were reset by `core_clk` alone. They now take `buffer_rst_n` from the controller, which falls with the crossing reset and rises 4 cycles after it, after `restart` has passed the two boundary registers to the merger. With that change alone `a_reset_hram` passed (861 checks, commit e6c7cc6).

## Restart without the device reset

The controller reset the device (RESET#, 150 us wait, CR0) after every `hram_rst_n`. It now does so only after `device_rst_n`, which the shell takes from the reset pin and PLL A. `hyperram_ctrl` measures the restarts from the release to `ready`:

```
830433000 hyperram_ctrl: hram_clk reset alone: ready 78.7 us after the release
1369085000 hyperram_ctrl: device reset: ready 229.7 us after the release
```

With `+device_with_hram` the bench resets the device with each `hram_clk` reset, and the new checks fail (`RESET# pulsed 1 times after a hram_clk reset alone`, `ready 229.7 us after a hram_clk reset alone, limit 85.0 us`). A copy of the controller with `buffer_rst_n` tied to the crossing reset fails the bench's `buffer_rst_n high before the restart pulse`.

## Gap marks in the merger

On the two changes above `b_reset_hram` failed one check:

```
19999160000 top_b: FAIL group 1 packet 50 of slice 4 lost, and no marker in datagrams 7 to 7
```

A second trace of the merger showed `pending '{0, 0, 0, 0, 'h2, 0}` at the restart and one scan offer, the ISCR of slice 4's oldest lost record. The merger kept one gap mark per group at that ISCR, so a packet of slice 1 between the two lost records carried the flag and the second loss had none. The scan now reads each slice's newest lost record, the marks are kept per slice, and a released packet clears every mark it passes. The restart case of `merger_spec_a` now checks the gap after the newest lost record of each slice, and fails on the earlier merger (`first packet past the newest lost record of slice 0 (ISCR 1212302) without ts_gap`).

Yosys (`synth_ecp5` of the merger alone) gives the cost of the marks:

| Merger alone | LUT4 | CCU2C | FF |
|---|---|---|---|
| variant A, before | 4,065 | 1,288 | 2,728 |
| variant A, after | 4,550 | 1,658 | 2,890 |
| variant B, before | 5,784 | 1,464 | 3,254 |
| variant B, after | 6,039 | 1,812 | 3,380 |

## Training margin

A training now fails on an input whose middle tap lies within 4 taps of a window edge inside the range. The controller bench trains at an eye of 1.0 ns half-width (model skew 1.5 ns) and x = 5.84 ns, where DQ passes taps 0 to 4 only. Every DQ input is reported without a usable window (status bits 11:3 0x0FF), and the retry at a wide eye passes. With the margin set to 0 the same case trains at tap 2 and fails (`narrow eye: training status 001, every DQ input without a usable window expected`).

## Results

| Case | Before | After (commit be4b7c8) |
|---|---|---|
| `a_reset_hram` | 103 passed, 3 failed, no packet (706bb6a) | 861 passed |
| `b_reset_hram` | 263 failed, release stops (b4a2cb7, `doc/verification.rst`) | 602 passed, 2 of 161 packets of group 1 lost in the window |
| `hyperram_ctrl` | 291,060 passed (513d5d8) | 293,335 passed |
| quick set (`tests/run.py --quick --jobs 3`) | | 34 passed, `top_a` 852 and `top_b` 671 checks |

On the same RTL every other top-level case ran again and passes, so all 26 cases of `tests/cases/top` pass:

| Case | Checks | Case | Checks |
|---|---|---|---|
| `a_broadcast` | 276 | `b_broadcast_qam256` | 251 |
| `a_faults` | 286 | `b_faults` | 252 |
| `a_lost_block` | 857 | `b_reset_core` | 2,078 |
| `a_noise` | 386 | `b_reset_dec_rgmii` | 510 |
| `a_relock` | 288 | `b_reset_links` | 563 |
| `a_reset_core` | 3,165 | `b_reset_shell` | 603 |
| `a_reset_dec_rgmii` | 643 | `b_silent` | 305 |
| `a_reset_links` | 871 | | |
| `a_reset_shell` | 860 | | |
| `a_silent` | 288 | | |
| `a_skew` | 202 | | |
| `a_smoke` | 114 | | |
| `a_stop` | 380 | | |

`top_a_hram_early` and `top_a_hram_late` pass with 248 checks each, `top_b_hram_early` and `top_b_hram_late` with 270 each, `top_a_hram_untrained` fails as it must (159 failed checks), and `hyperram_ctrl_long` passes with 685,390. `make lint` is clean, and `make -j2 synth pack` passes with the boundary and copy checks:

```
synth build/synth/a: LUT4 50674, TRELLIS_FF 57375, CCU2C 5759, DP16KD 188, MULT18X18D 6, TRELLIS_DPR16X4 468, EHXPLLL 3, IDDRX1F 20, ODDRX1F 18, DELAYG 6
synth build/synth/b: LUT4 52199, TRELLIS_FF 57937, CCU2C 5913, DP16KD 188, MULT18X18D 6, TRELLIS_DPR16X4 468, EHXPLLL 3, IDDRX1F 20, ODDRX1F 18, DELAYG 6
boundary: 563 boundary nets, all registered on both sides
```

Not run: the coarse step out of the gap between the alignments is not built, so an eye below 1.1125 ns half-width fails to train for x around 5.9 ns. The merger's added comparisons have not been placed, routed or timed out of context. The planted-fault script was not run. Its HyperRAM fault F7 was applied by hand to a copy and is still caught by `hyperram_ctrl` (19 failures). The full-length runs, the netlist smoke test and `top_b_hram_untrained` were not run again.
