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
