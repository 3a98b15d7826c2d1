Clocking and resets
===================

``clk_reset`` (file ``rtl/shell/clocking.sv`` is not used, because ``clocking`` is a
SystemVerilog keyword and cannot name a module) makes the PLL clocks from the 25 MHz
board oscillator, passes the 27 MHz reference through as ``ts_clk``, and gives every
clock domain its own reset. Each reset is asserted asynchronously and released
synchronously by a two-flip-flop ``reset_sync`` in its own clock.

PLLs
----

Three ``EHXPLLL`` run from ``osc_25m`` with feedback from ``CLKOP``. The ECP5 limits are a
phase detector frequency of at least 3.125 MHz and a VCO of 400 to 800 MHz.

===  ========  ======  =========  =======  =======  =======  ==========================
PLL  CLKI_DIV  PFD     CLKFB_DIV  CLKOP    VCO      Divider  Outputs
===  ========  ======  =========  =======  =======  =======  ==========================
A    1         25 MHz  4          100 MHz  600 MHz  6        ``core_clk`` (CLKOP),
                                                             ``hram_clk`` (CLKOS),
                                                             ``hram_clk90`` (CLKOS2)
B    5         5 MHz   18         90 MHz   630 MHz  7        ``dec_clk`` (CLKOP)
C    1         25 MHz  5          125 MHz  625 MHz  5        ``eth_clk`` (CLKOP),
                                                             ``eth_clk90`` (CLKOS)
===  ========  ======  =========  =======  =======  =======  ==========================

The output frequency is 25 MHz × CLKFB_DIV / CLKI_DIV, the VCO is that times the
output divider, and every other output of the same PLL divides the VCO by its own
divider. For PLL B, 25 / 5 × 18 = 90 MHz and 90 × 7 = 630 MHz.

A phase step is one VCO period for ``CPHASE`` and an eighth of it for ``FPHASE``. Only the
difference between two outputs of one PLL matters:

* ``hram_clk90``: CPHASE 3, FPHASE 4 against 2, 0 is 1.5 VCO periods, 1.5 × 1.667 ns =
  2.5 ns, a quarter of 10 ns.
* ``eth_clk90``: CPHASE 3, FPHASE 2 against 2, 0 is 1.25 VCO periods, 1.25 × 1.6 ns =
  2.0 ns, a quarter of 8 ns.

The divider and phase values are those that the Trellis ``ecppll`` tool gives for the
same frequencies and phases. Every output carries a ``FREQUENCY_PIN`` attribute, so
nextpnr constrains the generated clocks. The PLL ``RST`` and ``STDBY`` inputs are tied
low, so the reset pin never stops a clock.

``ts_clk`` is ``ref_27m`` directly. The link clocks and ``eth_rx_clk`` come from their
own pins and only enter this block for their resets.

Ports
-----

=================  ====  ===============================================================
Port               Dir   Description
=================  ====  ===============================================================
``osc_25m``        in    25 MHz oscillator, PLL input pin
``ref_27m``        in    27 MHz reference, PCLK pin
``rst_pad_n``      in    board reset, asynchronous
``soft_reset``     in    [11:0] from SOFT_RESET, ``core_clk``
``core_clk``       out   100 MHz
``hram_clk``       out   100 MHz
``hram_clk90``     out   100 MHz, 2.5 ns after ``hram_clk``
``dec_clk``        out   90 MHz
``eth_clk``        out   125 MHz
``eth_clk90``      out   125 MHz, 2.0 ns after ``eth_clk``
``ts_clk``         out   27 MHz, from ``ref_27m``
``pll_locked``     out   [2:0] LOCK of PLL C, B, A, asynchronous
``cap_clk``        in    [5:0] link clocks, for their resets
``eth_rx_clk``     in    RGMII receive clock, for its reset
``*_rst_n``        out   domain resets, see below
=================  ====  ===============================================================

Resets
------

Every domain reset is asserted while any of its sources is active and is released at
the second rising edge of its own clock after the last source has gone.

==================  ===============  ===============  ============  ===================
Reset               Clock            PLL lock         SOFT_RESET    Pad ``rst_pad_n``
==================  ===============  ===============  ============  ===================
``core_rst_n``      ``core_clk``     A                bit 0         yes
``dec_rst_n``       ``dec_clk``      B                bit 1         yes
``hram_rst_n``      ``hram_clk``     A                bit 2         yes
``eth_rst_n``       ``eth_clk``      C                bit 3         yes
``eth_rx_rst_n``    ``eth_rx_clk``   none             bit 11        yes
``ts_rst_n``        ``ts_clk``       none             bit 4         yes
``cap_rst_n[k]``    ``cap_clk[k]``   none             bit 5 + k     yes
==================  ===============  ===============  ============  ===================

A further reset in ``hram_clk``, ``hram_device_rst_n``, follows PLL A's lock and
the reset pad only, and starts the HyperRAM device's own power-up sequence
(RESET#, the 150 µs wait and the CR0 write). A reset of ``hram_clk`` alone by
SOFT_RESET bit 2 restarts the controller and its training without it
(``doc/units/hyperram_ctrl.rst``). Because the device block and the controller
share ``hram_clk``, bit 2 passes a two-flip-flop synchronizer (``u_hram_soft``)
and one more register (``hram_live``), and clears ``hram_rst_n`` at the
third ``hram_clk`` edge after the bit is set; the pad and PLL A act at once.
The bit enters the synchronizer as it leaves the register file, with no
logic ahead of the first stage, and ``hram_rst_n`` comes from
``hram_live`` alone, so the controller's crossing catches it with no logic
between. The synchronizer starts in reset, so ``hram_rst_n`` leaves reset
three edges after the pad and PLL reset at the earliest.

The RGMII receive clock comes from the PHY, so its reset waits for no PLL. Inside the
MAC the receive crossing joins ``eth_rx_rst_n`` with the MAC's other resets, so a
reset of ``eth_clk`` also holds the receive parser (``doc/units/eth_mac.rst``).

Bit 0 comes from the register file as a 16-cycle pulse, because the register file is
itself reset by ``core_rst_n``. The other bits are levels held while 1. Because the
register file is cleared by a core reset, a core reset also ends every other soft
reset.

Inside the units a domain reset reaches only control state, counters, valid flags and
the registers whose reset value the register map states. Where a reset net would span
regions, each region takes a registered copy, asserted with the domain reset and
released one cycle after it. The copies are ``keep_register`` instances, counted by
``flow/check_copies.py`` against ``flow/copies.tsv``.

==================  =====  ============================================================
Copy                Count  Reset and what it drives
==================  =====  ============================================================
``slice_reset``     6      ``core_rst_n``: deinterleaver, demapper and parser of a slice
``merger_reset``    1      ``core_rst_n``: the merger
``regs_reset``      1      ``core_rst_n``: register file, SPI port and event counters
``link_reset``      6      ``core_rst_n``: crossing-reset detector of a link receiver
``ldpc_reset``      6      ``dec_rst_n``: control, schedule and datapath of a decoder
``demap_reset``     6      ``dec_rst_n``: output register of a demapper
``parser_reset``    6      ``dec_rst_n``: receive buffer, lost-frame marks and decoder side
                           of a parser
==================  =====  ============================================================

A domain whose clock is not running stays in reset until its clock runs, since the
release needs two edges. A stopped link clock therefore keeps the last state of its
``cap_rst_n``, and the crossings of that link are reset from the core side when needed.

Simulation models
-----------------

``sim/ecp5`` contains behavioural models of the ECP5 cells used by the shell. They are
for simulation only, and synthesis uses the black boxes. They carry ``timeunit 1ns``, so
Verilator needs ``--timescale 1ns/1ps`` for the files without one.

==============  ========================================================================
Model           Behaviour
==============  ========================================================================
``IDDRX1F``     samples ``D`` on both edges of ``SCLK`` and presents the pair at the next
                rising edge, ``Q0`` the rising-edge bit and ``Q1`` the falling-edge bit
                that followed it
``ODDRX1F``     registers ``D0`` and ``D1`` at the rising edge and drives ``D0`` while
                ``SCLK`` is high and ``D1`` while it is low
``DELAYG``      transport delay of ``DEL_VALUE`` × ``TAP_NS`` (0.025 ns, assumed)
``EHXPLLL``     measures the ``CLKI`` period, asserts ``LOCK`` after 32 stable input
                periods (parameter ``LOCK_INPUT_CYCLES``), then runs every enabled output
                at the divided frequency with the ``CPHASE``/``FPHASE`` offset against the
                feedback output; ``LOCK`` falls and the outputs stop at 0 when ``RST`` or
                ``STDBY`` is high or ``CLKI`` has no edge for 1.5 periods
==============  ========================================================================

The ``EHXPLLL`` model takes the feedback path from ``FEEDBK_PATH`` and ignores the
``CLKFB`` pin, the dynamic phase ports and the output enables. The lock time of a real
PLL is longer than the model's 1.28 us at 25 MHz.
