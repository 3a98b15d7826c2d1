I/O timing budgets
==================

Every external interface of the shell has a timing budget that is checked on the
routed design. ``flow/io_delays.py`` runs inside nextpnr after routing and writes the
routed delay of every net that leaves or enters an I/O cell, its I/O logic or a global
clock buffer. ``flow/io_budget.py`` reads that file and the figures table below, works
out each budget and fails when a margin is negative, when a net it needs is missing,
or when the file is cut off. Every figure that does not come from the routed delays
is listed once, in the figures table, and marked with its source.

Method
------

A source-synchronous input is captured by an ``IDDRX1F`` clocked from the forwarded
clock. The budget takes the clock lag at the I/O logic, the clock path delay less the
data path delay, and compares it with the window in which the data bit is valid at
the pins, from -(bit/2 - skew) + setup to bit/2 - skew - hold for a clock centred in
the bit. The clock path is the routed pad-to-buffer net, the primary clock network
and the routed net to the I/O logic. The data path is the routed pad net and the
input delay cell (taps times the tap delay).

The HyperRAM read has no forwarded clock. DQ and RWDS are sampled on ``hram_clk`` in
their own I/O logic, and training places the sample (see Read training in
``doc/units/hyperram_ctrl.rst``). The budget first requires that the pad net of every
DQ and RWDS input reaches exactly one I/O logic cell and no fabric cell, and that
the cell is clocked by ``hram_clk``. It then takes x, the time from the
``hram_clk90`` edge that launches a CK edge to the start of the data bit at the I/O
logic: the device's CK-to-data delay and the board round trip from the figures, plus
the difference of the two routed PLL-to-buffer nets, the routed CK output net and
the routed DQ pad net. Alignment 0 puts the sample at the centre of the bit for x
from ``hyperram.sample`` - bit/2 - 127 taps to ``hyperram.sample`` - bit/2, and
alignment 1 for the same span one bit later. The budget trains every x of the range
that the figures give, in steps of 1 ps, by the controller's rule: the passing taps
of each alignment are those whose sample lies inside the eye (bit - 2 ×
``hyperram.read_skew`` - setup - hold), the longer window is chosen (alignment 0 on
a tie) and the tap is set to the middle of that window. The margin at x is the
distance from that sample to the nearer eye edge less ``hyperram.least_margin``
taps, which covers the edge found to within a tap, tracking a round late, drift
between rounds and the rounding of the middle. Where a window is cut by an end of
the delay range, the middle lies half the window from its inner edge, so the worst
x lies in the gap between the two alignments. A negative margin is also where the
controller refuses the window and training fails. The drift in one
tracking interval must stay below one tap.

A forwarded-clock output drives data and clock from ``ODDRX1F`` cells on two outputs
of one PLL. The budget takes the time from a data change to the following clock edge
at the pins (the PLL phase, the difference of the two routed PLL-to-buffer nets and
the difference of the two routed I/O-logic-to-pad nets) and requires the receiver's
setup and hold plus the output skew on both sides.

nextpnr gives the primary clock network no delay, and it has no model of the input
and output buffers. The budgets therefore carry the clock insertion delay as the
figure ``global.insertion``, taken as 0 ns as in nextpnr's model. The real insertion
delay from a PCLK pin is larger and is not known from the routed design, so every
input budget below is only as good as that figure. This is the main limit of the
check and applies to the link, RGMII receive and HyperRAM read budgets alike.

Budgets
-------

===================  ===========================================================
Interface            Budget
===================  ===========================================================
Link capture         100 MHz forwarded clock, 5 ns bits on both edges, captured
                     by ``IDDRX1F`` in the I/O cell. The front-end centres the
                     clock in the bit. ``DATA_DELAY`` taps on the data.
HyperRAM read        DQ and RWDS are sampled by ``IDDRX1F`` on ``hram_clk`` in
                     their own I/O logic, behind a ``DELAYF`` whose tap and
                     byte alignment are trained.
HyperRAM write       DQ and CS# from ``hram_clk``, CK from ``hram_clk90``, 2.5 ns
                     later, so every CK edge falls in the middle of a DQ bit.
RGMII transmit       TXD and TX_CTL from ``eth_clk``, TXC from ``eth_clk90``, 2 ns
                     later. The PHY adds no delay.
RGMII receive        The PHY centres RXC in the data (internal delay on), and
                     ``IDDRX1F`` captures RXD and RX_CTL.
SPI                  SCK, CS_N and MOSI are sampled together by ``core_clk``
                     through two flip-flops, the first of CS_N and MOSI in
                     their I/O cells, and pass a third before the frame
                     logic. MISO comes from an I/O cell register on the
                     falling SCK edge.
Timestamp broadcast  One bit per ``ts_clk`` cycle from a flip-flop clocked by
                     the 27 MHz reference, sampled by the front-ends on their
                     copy of the reference.
===================  ===========================================================

In the SPI budgets each pin's path is its routed pad net less the routed ``core_clk``
net to its sampling register. A ``core_clk`` edge that comes at least the setup time
after an SCK edge takes it cleanly, so the first such edge comes at most one period
plus the setup after the SCK edge. Only the edge before it can fall inside the setup
and hold window, and when that edge resolves to the new level, the SCK edge is taken
earlier, not later. MOSI is taken by the same edge as SCK, so its sample lies between
the SCK rise less the hold time and one period plus the setup after it, shifted by the
difference of the two paths. That must fall inside the 20 ns of MOSI setup and hold.
The edge that takes the CS_N fall must come no later than the one that takes the
first SCK rise 30 ns later. The last SCK rise must be taken at least one edge before
the CS_N rise, which follows it by at least the SCK high time.

MISO is launched by SCK itself. The SCK input buffer, the routed net to its clock
buffer, the primary clock network, the register and the output buffer must stay
within the 15 ns that ``doc/interface.rst`` gives for the MISO change. The host then
has the shortest SCK low time of 30 ns, less that change, the board delay each way
and its own setup. The bit that the MISO register takes is set in ``core_clk``,
three periods after the earliest and four periods plus the setup after the latest
``core_clk`` edge that can take the SCK fall, plus the routed path to the I/O cell.
The third period is the register between the samples and the frame logic.
It must change after the register's hold at this falling edge and settle before its
setup at the next, one SCK period later.

The timestamp budget requires the output to change after the front-ends' hold time
and before their setup time, each widened by the skew between the two copies of the
reference. The fixed latency of the broadcast follows from this.

Figures
-------

Sources: specification (``doc/specification.rst``, ``doc/interface.rst`` and the
unit documents), design (RTL parameters and PLL settings), nextpnr (the speed-8
timing model that nextpnr 0.11 uses for the LFE5U-85F, read from its SDF output),
assumed (not taken from a data sheet of the parts on the board, to be replaced when
the parts are fixed). Values are in ns unless the meaning gives another unit.

==========================  ========  =============  ==========================================
Figure                      Value     Source         Meaning
==========================  ========  =============  ==========================================
``global.insertion``        0.000     nextpnr        primary clock network delay
``delay.tap``               0.025     assumed        ``DELAYG`` and ``DELAYF`` delay per tap
``link.bit``                5.000     specification  link bit time
``link.skew``               0.500     assumed        front-end clock-to-data skew at the pins,
                                                     each side, board included
``link.taps``               0         design         ``DATA_DELAY`` of ``link_rx``
``iddr.setup``              0.100     nextpnr        I/O register setup
``iddr.hold``               0.000     nextpnr        I/O register hold
``register.setup``          0.000     nextpnr        flip-flop setup
``register.hold``           0.232     nextpnr        flip-flop hold
``register.clock_to_q``     0.395     nextpnr        flip-flop clock to output, slowest
``hyperram.bit``            5.000     specification  HyperRAM bit time at 100 MHz DDR
``hyperram.read_skew``      0.800     assumed        uncertainty of each DQ and RWDS change
                                                     at the pins, each side
``hyperram.ckd_min``        1.000     assumed        CK-to-data delay of the device, fastest
``hyperram.ckd_max``        5.500     assumed        CK-to-data delay of the device, slowest
``hyperram.trip_min``       1.000     assumed        buffers and traces from CK out to data in,
                                                     shortest
``hyperram.trip_max``       3.000     assumed        the same, longest
``hyperram.taps``           128       design         ``DELAYF`` taps
``hyperram.sample``         7.500     design         alignment 0 samples byte 0 this long after
                                                     the ``hram_clk90`` edge that launches its CK
``hyperram.drift``          0.100     assumed        drift of the CK-to-data delay, in ns per
                                                     second
``hyperram.interval``       0.100     design         tracking interval, in seconds
``hyperram.least_margin``   4         design         taps kept between the trained tap and an
                                                     eye edge, ``MIN_MARGIN`` of the controller
``hyperram.ck_phase``       2.500     design         ``hram_clk90`` after ``hram_clk``
``hyperram.write_setup``    1.000     assumed        device setup of DQ and CS# to CK
``hyperram.write_hold``     1.000     assumed        device hold of DQ and CS# to CK
``output.skew``             0.200     assumed        output skew between pins of one bank
``rgmii.bit``               4.000     specification  RGMII bit time at 1000 Mb/s
``rgmii.tx_phase``          2.000     design         ``eth_clk90`` after ``eth_clk``
``rgmii.tx_setup``          1.000     assumed        PHY setup to TXC
``rgmii.tx_hold``           1.000     assumed        PHY hold after TXC
``rgmii.rx_valid``          1.200     assumed        RXD valid each side of RXC at the pins
``spi.core_period``         10.000    design         ``core_clk`` period
``spi.sck_period``          80.000    specification  shortest SCK period (12.5 MHz)
``spi.sck_high``            30.000    specification  shortest SCK high time
``spi.sck_low``             30.000    specification  shortest SCK low time
``spi.cs_lead``             30.000    specification  CS_N falling to the first SCK rising edge
``spi.mosi_setup``          20.000    specification  MOSI setup before SCK rising
``spi.mosi_hold``           20.000    specification  MOSI hold after SCK rising
``spi.miso_change``         15.000    specification  SCK falling to MISO change, at the pins
``spi.host_setup``          5.000     assumed        host setup of MISO
``io.clock_to_out``         0.500     assumed        I/O cell output register clock to
                                                     output (nextpnr gives none)
``lvcmos33.input``          1.500     assumed        3.3 V input buffer delay
``lvcmos33.output``         3.000     assumed        3.3 V output buffer delay
``lvds.output``             1.500     assumed        LVDS output buffer delay
``board.flight``            1.000     assumed        board trace delay
``ts.bit``                  37.037    specification  one period of 27 MHz
``ts.reference_skew``       2.000     assumed        skew between the reference copies
``ts.frontend_setup``       2.000     assumed        front-end setup of the broadcast
``ts.frontend_hold``        2.000     assumed        front-end hold of the broadcast
==========================  ========  =============  ==========================================

The flip-flop setup of 0 ns and hold of 0.232 ns are nextpnr's figures as it writes
them in the SDF. They look exchanged against common FPGA practice, so both the
budgets and ``flow/check_crossings.py`` should be read with that in mind.

Results
-------

The budgets have been run on the shell alone, routed with a registered stand-in for
the core (``tests/cases/flow/shell_top.sv`` through ``tests/cases/flow/make_samples.sh``,
nextpnr 0.11.1, seed 1, the real constraints), with the trained HyperRAM read capture
and the SPI registers in their I/O cells. The worst pin or path of each interface:

=========================  ==============  ==================  ===========  ======
Interface                  Value (ns)      Window (ns)         Margin (ns)  Result
=========================  ==============  ==================  ===========  ======
Link capture               0.200           -1.900 to 2.000     1.800        met
HyperRAM read (trained)    0.275           0 to 2.500          0.275        met
HyperRAM write             2.500           1.200 to 3.800      1.300        met
RGMII transmit             2.000           1.200 to 2.800      0.800        met
RGMII receive              0.200           -1.100 to 1.200     1.000        met
SPI MOSI sample, latest    13.270          -20.000 to 20.000   6.730        met
SPI CS_N around SCK        16.730          at least 0          16.730       met
SPI MISO change            7.421           at most 15.000      7.579        met
SPI MISO register input    36.669          3.821 to 83.721     32.848       met
Timestamp broadcast        7.450           4.000 to 33.037     3.450        met
=========================  ==============  ==================  ===========  ======

Every DQ and RWDS pad net ends in its own SIOLOGIC, which holds the ``DELAYF``, the
``IDDRX1F``, the ``ODDRX1F`` and the tristate register of the pin, so the read window
rests on the I/O cell and the trained delay alone. Its margin is set by the gap between
the two alignments (x between 5.0 and 6.825 ns), where the sample can only come within
0.9125 ns of the centre of the bit. The same check on the routed delays of an earlier
shell, which captured DQ on RWDS in fabric flip-flops
(``tests/cases/flow/shell_rwds_clock.io_delays``), fails on every DQ and RWDS input, as
the flow tests show.

The SPI budgets failed before the SPI change by 0.94 ns (MOSI) and 3.0 ns (MISO) on the
shell, and by 0.15 and 1.8 ns on the full-size run 19 of ``runs/pnr_a.md``. The MISO
miss was real, because a ``core_clk`` register three cycles behind the SCK edge cannot
meet a 30 ns low time, and MISO now comes from a register in its I/O cell clocked by
the falling SCK edge. The MOSI miss came from the old budget itself, which added a
second ``core_clk`` period for a metastable first sample. The SCK sampling register is
the one SPI register in the fabric, and its pad net sets the MOSI margin.

The routed shell of the table predates the third SPI flip-flop. Its MISO register input
row is the check on the same routed delays with that flip-flop counted, which moves both
bounds one ``core_clk`` period later and leaves the other SPI rows as they were.

Running the check
-----------------

The hook is run by ``flow/pnr.sh`` and writes ``io_delays.txt`` beside the report.
The check is run as::

    python3 flow/io_budget.py build/pnr/a/seed1/io_delays.txt

It prints one line per pin with the value, the window and the margin, and exits with
1 when a budget fails and with 2 when it cannot run.
