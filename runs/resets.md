# Datapath resets and local reset copies

## Cause

At 81% of the logic cells variant A did not route (`runs/pnr_a.md`, Cause). The
architecture asks for resets on control state and valid flags only, and for registered
copies of wide control nets, but most units still reset their data. In the netlist of
commit 706bb6a, 22,840 of the 57,208 flip-flops of variant A had their LSR connected, and
the inverter of the core reset drove 5,464 of them in the merger, all six
deinterleavers, the parsers' record outputs and the core's boundary registers, from the
top band to the bottom band of the die. The six parsers' parse-side synchronizers and the
six demappers' core-side resets had been merged by Yosys into single nets of 1,800 and
1,014 flip-flops across the slice band, because the two flip-flops of `reset_sync` carry
`keep` on the variable only.

## Fix

Registers that are only read under a valid flag, a state or a count, which is itself
reset, moved into `always_ff` blocks without a reset branch in the decoders (hold fields,
staging register, slot and queue contents, output word, read and write pipeline fields,
memory addresses, lane-control copies, rotation flags), the demappers (cell values, first
LLR stage), the parsers (frame fields, fetched word, header fields and CRC, packet CRCs,
gather and ISSY registers, record data, output word), the MAC (FIFO data, loader fields,
configuration copies, transmitter bytes, addresses, frame fields, CRC, received byte),
the register file (SPI shift registers, address and words, fetch data, pending high
halves, counter pipeline fields), the timestamp unit (broadcast shift register, commands,
counter snapshot) and the link receivers (FIFO output, `msg`). `keep_register`,
`async_fifo` and `handshake_sync` got parameters that leave the reset out where the
caller asks, with the old behaviour as default, so the HyperRAM controller is unchanged.
Control state, valid flags, read counters, the configuration registers of the register
map and every register that a top-level reset case reads keep theirs.

The core reset now reaches each slice region (deinterleaver, demapper and parser) and the
merger through a kept registered copy, asserted with it and released one cycle later, so
the merged synchronizers are split per slice as well. The decoder's control state takes a
third copy beside those of its schedule and datapath, each demapper's output register a
copy of the decoder reset, the register file one copy and each link receiver's crossing
detector one. `flow/copies.tsv` counts 26 new copy flip-flops in ten groups. Each copy
delays the release of its logic by one cycle, which is before any transfer can reach it
(the decoder's `in_ready` now rises in the third cycle after release), and every reset
case at the top level that passed before passes with it.

Without its reset, the schedule's stage2 register was folded by Yosys with the unload rate
registers into the address of the small rotation table, which then became a block RAM in
each decoder (190 EBR after the first step). The rate registers keep their reset for that
reason, and the count is back at 188.

## Commands

    make synth-a synth-b pack-a pack-b
    python3 flow/reset_report.py build/synth/a/c2rx_top_a.json
    python3 flow/reset_report.py build/synth/b/c2rx_top_b.json

`flow/reset_report.py` counts the flip-flops with a connected LSR by unit (by source file,
because Yosys names an output register after the net that it drives) and by reset net,
split into asynchronous resets and synchronous set or reset functions, and the slices that
the flip-flops need at two per slice of one control set. The logic cells come from the
`Device utilisation` lines of `pack.log`. nextpnr gives no slice count after packing, so
the slice figure is that lower bound from the synthesized netlist.

## Results

Columns: commit 706bb6a, the reset removal (a4310ee), the local copies (4f0b92e, with the
rate-register fix 0742ab1) and the write pipeline flags (f211d93).

| Variant A | Before | No datapath reset | Local copies | Final |
|---|---|---|---|---|
| LUT4 | 49,959 | 49,026 | 49,559 | 49,550 |
| CCU2C | 5,387 | 5,387 | 5,387 | 5,387 |
| FF | 57,208 | 56,909 | 56,992 | 56,992 |
| EBR | 188 | 190 | 188 | 188 |
| FF with LSR connected | 22,840 | 17,329 | 17,412 | 17,174 |
| of them asynchronous reset | 18,016 | 12,089 | 12,172 | 11,924 |
| of them synchronous set or reset | 4,824 | 5,240 | 5,240 | 5,250 |
| distinct reset nets | 771 | 808 | 850 | 852 |
| largest reset net | 5,464 | 5,104 | 2,525 | 2,525 |
| control sets | 2,618 | 2,607 | 2,666 | 2,668 |
| slices for the flip-flops | 29,470 | 29,323 | 29,378 | 29,379 |
| TRELLIS_COMB packed | 67,896 (81.2%) | 67,095 | 67,628 | 67,619 (80.8%) |

| Variant B | Before | No datapath reset | Local copies | Final |
|---|---|---|---|---|
| LUT4 | 51,782 | 50,742 | 51,274 | 51,330 |
| CCU2C | 5,563 | 5,563 | 5,563 | 5,563 |
| FF | 57,806 | 57,507 | 57,590 | 57,590 |
| EBR | 188 | 190 | 188 | 188 |
| FF with LSR connected | 23,434 | 17,923 | 18,006 | 17,768 |
| of them asynchronous reset | 18,610 | 12,683 | 12,766 | 12,518 |
| largest reset net | 6,058 | 5,698 | 3,051 | 3,051 |
| slices for the flip-flops | 29,775 | 29,628 | 29,684 | 29,685 |
| TRELLIS_COMB packed | 70,135 (83.9%) | 69,227 | 69,759 | 69,815 (83.5%) |

By unit in variant A, flip-flops with LSR connected (asynchronous in brackets):

| Unit | Before | Final |
|---|---|---|
| each decoder | 3,008 (1,275) | 2,083 (315) |
| six slices, deinterleaver and demapper | 3,159 (3,123) | 2,746 (2,710) |
| six parsers | 2,551 (2,545) | 1,056 (774) |
| MAC | 2,017 (1,809) | 932 (652) |
| register file and MDIO | 2,374 (1,268) | 2,055 (947) |
| six link receivers | 1,184 | 751 |
| timestamp | 391 | 331 (325) |
| merger, HyperRAM controller (not changed) | 2,525, 1,231 | 2,525, 1,231 |

The widest reset nets of variant A before and after:

    5464  u_core.rst_n_LUT4_D_1_Z  (merger 2525, slice 1784, core other 696, parser 459)
    1860  u_shell.core_rst_n_LUT4_D_Z  (regs 1266, shell other 520, link 28, hyperram 27)
    1800  u_core.g_parser[0].u_parser.parse_rst_n_LUT4_D_Z  (parser 1800)
    1052  u_core.dec_rst_n_LUT4_D_Z  (decoder0 376, decoder1 366, core other 138, slice 100)

    2525  u_core.u_merger.read_track.0.0_WRE_LUT4_Z_C_LUT4_D_Z  (merger 2524, core other 1)
     792  u_shell.u_regs.regs_rst_n_LUT4_D_Z  (regs 785, shell other 3, link 3, mac 1)
     709  u_core.rst_n_LUT4_D_Z  (core other 696, parser 6, slice 6, merger 1)
     701  u_shell.core_rst_n_LUT4_D_Z  (shell other 505, regs 144, hyperram 27, mac 14)

The 2,525 are the merger's own copy, whose loads are all in the merger, and the 792 the register
file's copy, most of them configuration registers whose reset values the register map
states. The remaining core and shell nets drive the boundary registers and relays of
`c2rx_core` and `c2rx_shell`, most of them data, which this change did not touch.

The asynchronous reset pins fell by a third, and the widest reset net that spans
units now has 709 loads against 5,464. The packed logic cells fell by only 277 in
variant A and 320 in B, and the slices that the flip-flops need did not fall, because a
register that loses its reset keeps its flip-flop and its clock enable, and Yosys maps a
constant load of a now reset-free register (a CRC or a byte default cleared at a packet
start) onto a synchronous LSR, which added 426 synchronous set or reset pins. The gain is in routed
connections and in the span of the reset nets, which only a place-and-route run can show.

## Tests

| Run | Result | Command |
|---|---|---|
| quick set on 4f0b92e | 34 passed, 0 failed | `python3 tests/run.py --build build/tests --quick --jobs 3` |
| decoder benches on f211d93 | `ldpc_decoder` 409,636 checks, `decoder_parser` 4 | `python3 tests/run.py --build build/tests --only ldpc_decoder --only decoder_parser` |
| `top_a` quick cases on f211d93 | 852 passed, 0 failed | `python3 tests/run.py --build build/tests --only top_a` |
| `top_b` quick cases on f211d93 | 671 passed, 0 failed | `python3 tests/run.py --build build/tests --only top_b` |
| reset cases of variant A on f211d93 | `a_reset_core` 3,165, `a_reset_links` 871, `a_reset_shell` 860, `a_reset_dec_rgmii` 643 checks, none failed; `a_reset_hram` fails as listed (3 failed, no packet released) | `python3 tests/run.py --build build/tests_ra1 --only top_a --case "tests/cases/top/a_reset_core.json tests/cases/top/a_reset_links.json"` and the same for the other three |
| reset cases of variant B on f211d93 | `b_reset_core` 2,078, `b_reset_links` 563, `b_reset_shell` 603, `b_reset_dec_rgmii` 510 checks, none failed; `b_reset_hram` fails as listed | `python3 tests/run.py --build build/tests_rb --only top_b --case "tests/cases/top/b_reset_*.json"` (five names) |
| four-state run, variant A netlist of f211d93 | 74,496 passed, 0 failed | `python3 tests/netlist.py four-state --variant a` |
| copy check, final netlists | 10 groups, 474 copy flip-flops in A and in B | `make synth-a synth-b` |
| copy check, `keep` taken out of `keep_register` | fails, 9 of 10 groups too few (`slice_reset` 1 of 6, `link_reset` 0 of 6, `ldpc_rotation` 12 of 96) | `flow/synth.sh a` on an export of f211d93 with `keep` removed, then `flow/check_copies.py` |
| copy check, new table on the netlist of 706bb6a | fails, 6 of 10 groups too few | `python3 flow/check_copies.py --table flow/copies.tsv <netlist of 706bb6a>` |
| copy unit tests | 5 passed | `python3 -m pytest -q tests/flow/test_copies.py` |
| reset report on a netlist without flip-flops, and on a missing file | fails with exit 1 in both (`no TRELLIS_FF`, `cannot read`) | `python3 flow/reset_report.py <file>` |
| boundary check | 499 nets in A, 563 in B, all registered on both sides | `make synth-a synth-b` |
| planted faults | 7 of 7 caught, F3 and F6 on lines in changed files | `make faults` |
| lint | clean in both variants | `make lint` |

The quick set on 4f0b92e ran while the decoder's write pipeline was being changed, so
its decoder and top-level benches were run again on f211d93 (rows above). The last
commit of the change, 4e08875, differs from f211d93 in comments only. The four-state
run drives idle links, so it shows only that no control output is unknown after reset.
`b_reset_hram` stops release after 4 frames with 101 failed checks, the listed mode; the
verification record gives 263 failed checks at b4a2cb7, and the case was not run on
706bb6a for a count from just before this change.

## Not checked

No placement or routing was run on these netlists, so the effect on routing demand and
timing is not measured. The out-of-context runs (`make ooc`), the netlist smoke test
(which did not build on these netlists at the time) and the full-length runs were not repeated. The
merger, the deinterleavers, the HyperRAM controller, the MDIO registers and the boundary
registers of `c2rx_core` and `c2rx_shell` keep their resets, and they now hold most of
the asynchronous reset pins that remain.
