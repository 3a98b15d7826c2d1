# Reset domains inside one clock

`flow/check_reset_domains.py` reads a synthesized netlist and fails on every
pair of registers of one clock, both with an asynchronous clear, where the
sink takes the source through logic and the source's clear has a source that
the sink's clear lacks. A register of the same clock counts as a synchronous
source only where it reaches the clear through LUTs alone. `make
reset-domains` runs it on both variants, and `make ci` includes it.

| RTL | Variant A | Variant B |
|---|---|---|
| a0f4ef0, crossing sides cleared by either reset at once | 574 pairs in 106 lines | same |
| 3b298c2, `side_reset` with the far reset caught and taken in one stage | 18 pairs in 5 lines | same |
| 8e76237, own reset straight into the side, HyperRAM buffers and soft reset at an edge | 6 pairs in 3 lines | not run |
| 80a5a6b and later, no clear on the side's own registers | 0 pairs | 0 pairs (4e5ed43) |
| d55b1a9, far catch from the released register, unmerged release registers, soft reset from one register | 0 pairs | 0 pairs |

On a0f4ef0 the check found the three places of the fault (the demapper's
read side into its word registers, 228 pairs; the parser's `in_ready` into
the receive buffer in front of it, 42 pairs; the MAC FIFO's `wready` into the
shell's stream buffer, 9 pairs) and the same hazard in the core sides of the
link, HyperRAM and timestamp crossings, the parser's record output, the MAC
event crossings and the HyperRAM device block.

The 18 pairs left on 3b298c2 had a clear launched at an edge but passed on
through another register's clear (the HyperRAM buffers' release counter, the
MAC's nested receive crossing), which nothing times, and the HyperRAM device
block, which follows the pin and PLL A only, beside a controller cleared by
SOFT_RESET bit 2 at a time set by `core_clk`. The release counter now takes
the crossing's clear as data, bit 2 passes a synchronizer into `hram_clk`, and
the registers of `side_reset` carry no clear, so a side is held by its own
reset directly and by the other domain's reset through a register launched at
an edge.

    check_reset_domains: passed, 13091 registers with an asynchronous clear, 303 reset relays,
    47 clears launched by a register of their own clock, 0 synchronizer entries allowed, 0 failing pairs in 0 lines
    check_reset_domains: passed, 13567 registers with an asynchronous clear, 297 reset relays,
    47 clears launched by a register of their own clock, 0 synchronizer entries allowed, 0 failing pairs in 0 lines

On d55b1a9:

    check_reset_domains: passed, 13102 registers with an asynchronous clear, 313 reset relays,
    47 clears launched by a register of their own clock, 0 synchronizer entries allowed, 0 failing pairs in 0 lines
    check_reset_domains: passed, 13578 registers with an asynchronous clear, 307 reset relays,
    47 clears launched by a register of their own clock, 0 synchronizer entries allowed, 0 failing pairs in 0 lines

A first try on the way to d55b1a9 drove each side's clear from one register
cleared by the own reset (no LUT between it and the side). The check failed on
it (21 pairs in 6 lines): the soft reset's synchronizer, a register of
`hram_clk`, then reached the HyperRAM controller's registers only through
that register's clear, which the check does not count as launched at an edge,
and the routed check would not have timed that path either. The side's clear
stays `own_rst_n && released`, and only the far catch takes the released
register alone.

Registers without an asynchronous clear are not checked, as source or as
sink. The routed timing of the 47 clears launched at an edge, which nextpnr
does not time, is checked by `flow/check_crossings.py` from the launch and
cleared lines of the routed dump (results in `runs/pnr_a.md` and
`runs/pnr_b.md`).

## Benches under the new rule

A far domain's reset now reaches a crossing side at the second edge of the
side's clock (the third if the catching flip-flop resolves late), so a port
stays ready for those cycles. On 3b298c2 this failed the HyperRAM controller
bench ("buffer_rst_n high during a reset" in the two `clk` cycles after a
`hram_clk` reset, and read data delivered after the bench had dropped its open
reads), the MAC bench ("ts_ready high during a reset") and `a_ci` and `b_ci`
("the MAC takes a packet word while its crossing is in reset"). The benches
were changed to allow the port up to the third edge, to drop what it moves in
that window with the crossing, and to fail when the side is not cleared by
the fourth edge; each was seen failing with the window set to zero and one
edge and with an RTL copy cleared two edges late.

The first version of `side_reset` released a side four cycles after its own
reset, and `link_rx` then lost the eighth message after a capture-side reset
(the first one the specification lets it deliver). The side now leaves reset
two cycles after its own reset, as before, and `link_rx` passes (21,354
checks).

## Routed timing of the launched clears

`flow/check_crossings.py` first timed a launched clear into every register of
the clock behind the cleared register that the same launch did not clear. On
the routed runs of 4e5ed43 (runs 53 and 18) that failed on 13,521 to 16,484
paths per seed. On seed 1 of variant A (14,419 failing lines), sorted by the
sink's clear in the synthesized netlist of the same RTL:

| Sink | Failing paths |
|---|---|
| no clear (data registers of the side, read-back holds of the register file) | 13,097 |
| synchronous clear from logic (`LSR_OVER_CE`) | 828 |
| asynchronous clear of another reset, or of the same reset through a copy | 37 |
| the cleared register's own clear pin too late | 0 |

4,635 of them came from one `dec_seen` register that synthesis had made of
the six demappers' registers, whose `keep` sat on the variable. The 37 were
the parsers' events (core reset) behind the parse side (`ev_packet_lost`,
up to 11.44 ns), the status LED behind a link's `aligned`, the link core
side and the MAC's `out_enable` reached through the core reset's
synchronizer and the MAC's output copy, which the check did not see as
cleared by the same launch.

A register without an asynchronous clear belongs to no reset domain, as in
`flow/check_reset_domains.py`: after any reset its value is arbitrary until it
is loaded again. The check now times only the registers with an asynchronous
clear of another reset, which run on while the side is in reset, and counts
the others. The dump names every register behind each clear, through the
clears of copies and synchronizers, so a register cleared through a copy of
the same reset is held with the side. The RTL moved the parsers' events into
the parse side's reset and takes the status LED from the registered
`link_sync`. Whether a register without a clear is loaded before its value
is used after a reset in traffic is argued, not checked (known issues).

## Clears that leave a side

On runs 55 and 20 (commit 134e80d) the check failed on seeds 1 and 2 of A,
and the paths within 1.5 ns of the period all had one shape: a side's
released register launches its clear, the clear reaches a register of the
side that passes the side's state on, and from that register's output the
path runs into a register of another reset, such as the register file's
event input or the boundary copies. nextpnr times the clear as far as the
clear pin but not the step from there to the output, so neither placement nor
routing worked on these paths. The worst path of each group, read with the
check's threshold lowered (ns, against 10 ns):

| Seed | link 1 events | parser record start | HyperRAM outputs | time stamp outputs |
|---|---|---|---|---|
| A 1 | 10.099 | 9.474 | 8.709 | 9.062 |
| A 2 | 10.018 | 9.302 | 8.843 | 8.490 |
| A 3 | 9.726 | 7.564 | 8.347 | 9.014 |
| A 4 | 9.299 | 9.504 | 9.146 | 9.300 |
| B 1 | 9.420 | 8.671 | 9.482 | 8.755 |
| B 2 | 9.807 | 8.236 | 8.900 | 8.721 |
| B 3 | 9.782 | 8.882 | 8.400 | 8.014 |

Link 1 was the worst on six of the seven seeds: its pins lie far from the
register file, and its core side spans the distance. The HyperRAM column is
the events, `restart` and `ready` except on B 2 and B 3, where it is the read
FIFO's `rdata_error` and `rdata_valid`; those come from the FIFO's read side
and were left with their clear, so the check goes on timing them.

Commit 58c964d gives these registers no clear. Each takes the side's clear as
data in the side's clock (`ev_command <= core_xrst_n && command_core`), so
the path from the launching register to it is one that nextpnr times, and it
changes only at clock edges. Its input is 0 once the clear's data path
arrives, whatever the cleared register before it does, and that arrival is
timed. The parser's record output gates the start once more with the clear,
so that a record never starts in the cycle in which the clear lands, as
before. `make reset-domains` passes on that commit (13,066 and 13,542
registers with an asynchronous clear in A and B, 47 launched clears, no
failing pair), and so does the quick set.

On runs 56 and 21 (commit 58c964d) the check passes on all eight seeds. The
worst launched clear into a register of another reset is 7.824 to 9.555 ns,
on the HyperRAM read FIFO's `rdata_valid` and `rdata_error`, which kept their
clear, and on the parsers' events; the paths through the changed registers
no longer appear, because nextpnr times them as data paths of their clocks.
The limiting path of each seed that misses a clock (B 1 and B 4) passes none
of them.

On runs 57 and 22 (commit 98479d3, kept copies for three long routes) the
netlist check passes on both variants (13,069 and 13,545 registers with an
asynchronous clear, 47 launched clears, no failing pair), and the routed
check passes on all eight seeds, with the worst clear at 6.249 to 9.042 ns
against 10 ns.
