HyperRAM controller
===================

``hyperram_ctrl`` connects the merger to the 64 Mbit HyperRAM that holds the slice
rings. It takes commands and write data in ``core_clk``, runs one HyperBus
transaction per command in ``hram_clk`` at 100 MHz DDR, and returns read data in
``core_clk`` in command order. Commands run in the order in which they were queued.
The controller does not reorder or merge them, so the merger decides the order of
reads and writes.

Design
------

Every path between ``core_clk`` and ``hram_clk`` goes through ``rtl/common`` cells,
reset as one crossing by ``crossing_reset``:

==================  ==========================  ====================================
Path                Cell                        Depth
==================  ==========================  ====================================
commands            ``async_fifo``, 29 bits     4 entries, distributed RAM
write data          ``async_fifo``, 32 bits     128 words, one EBR
read data           ``async_fifo``, 33 bits     16 words, distributed RAM
write done          ``pulse_sync``              one toggle per write
device ready        ``sync_bits``               level
training settings   ``handshake_sync``, 21      held value
training state      ``async_fifo``, 34 bits     4 entries, distributed RAM, one word
                                                per input and one for the status
training start      ``pulse_sync``              one toggle per request
training events     ``pulse_sync``              one toggle per event, three cells
==================  ==========================  ====================================

The outputs that registers of other resets take in ``clk`` (``restart``, ``ready``,
``write_done``, ``ev_strobe_error``, ``ev_train_failed`` and ``ev_align_moved``) are
registers without a clear, one behind the crossing, that take the ``clk`` side's clear
as data, so they change only at a clock edge (specification, Resets). ``ready`` is
therefore one cycle later than the level that the controller's own ready outputs
follow.

A write command is held in ``core_clk`` until all of its words are in the write
FIFO, and only then passed to ``hram_clk``. The engine therefore never waits for
data inside a burst. The words can be sent before or after their command, but the
words of one command must not wait for a later command to be accepted. At most 128
words can be ahead of their commands.

The requester's receive buffers ahead of ``cmd_*`` and ``wdata_*`` (the shell's
``boundary_rx`` cells) take their reset from ``buffer_rst_n``. It falls with the
``clk`` side of the crossing reset (at once for ``rst_n``, at the second ``clk``
edge after ``hram_rst_n`` asserts, or the third if the catching flip-flop resolves
late) and rises 4 ``clk`` cycles after the crossing leaves reset, which is
after ``restart`` has reached the merger through its two boundary registers. Words
that the merger sent before it saw ``restart`` are therefore dropped in those
buffers, together with the words still in the core's relays, and never run after
the restart. With the buffers on ``rst_n`` alone, a ``hram_clk`` reset in traffic
left a command and 16 write words in them, and every later record was written 16
words off.

The engine in ``hram_clk`` takes one command at a time, and training and tracking
take it between commands. All pins are driven from ``ODDRX1F`` cells, except the
tristate enables and ``hr_reset_n``, which come from flip-flops. DQ and CS# are launched on ``hram_clk`` and CK and CK# on
``hram_clk90``, so every CK edge falls in the middle of a DQ half cycle. The
CK enable is set in ``hram_clk`` and taken over on the falling edge of
``hram_clk90``, which leaves 7.5 ns for that path.

Transactions
~~~~~~~~~~~~

A transaction of N words is laid out in ``hram_clk`` cycles as below. CK runs only
in the command, latency and data cycles. CS# falls in the middle of the setup cycle
and rises in the middle of the finish cycle, so CS# is low for 7.5 ns before the
first CK edge and after the last one.

==========  =========================  ==========================================
Cycles      Phase                      Pins
==========  =========================  ==========================================
1           setup                      CS# falls mid-cycle, DQ driven, no CK
3           command-address            CA bytes 47:40 to 7:0, two per clock
12          latency (memory only)      write: DQ driven with 0, read: DQ released
2N          write data                 byte 0 of each word first, RWDS driven low
2N          read data                  DQ and RWDS driven by the device
1           finish (2 for a read)      CS# rises mid-cycle, no CK
2           recovery                   CS# high
==========  =========================  ==========================================

The first data byte is transferred on the rising CK edge of the 16th clock after
CS# falls, which is 12 clocks after the last command-address clock. RWDS is driven
low from the last two latency clocks to the end of a write, so no byte is masked.
A write of N words takes 19 + 2N cycles and a read 20 + 2N cycles. CS# is high for
3 cycles (30 ns) between transactions.

The command-address word is built from the byte address A of the command:

=========  ==========================================================
CA bits    Value
=========  ==========================================================
47         1 for a read, 0 for a write
46         0 (memory space)
45         1 (linear burst)
44:16      word address bits 21:3, that is A[22:4]
15:3       0
2:0        word address bits 2:0, that is A[3:1]
=========  ==========================================================

Bit 0 of the byte address is ignored. The design uses 64-byte aligned addresses and
at most 48 words (192 bytes), and a linear burst never wraps. The controller does
not pause a burst, so it relies on a device that inserts no wait states at row
boundaries.

Initialization
~~~~~~~~~~~~~~

The device is initialized after ``device_rst_n`` ends, which the shell takes from
the reset pin and the lock of PLL A, so at power-up and after the reset pin.
``hr_reset_n`` is held low for 100 cycles (1 us), then released, and the controller
waits ``POWER_UP_CLOCKS`` cycles (150 us by default) before the first transaction.
It then writes CR0 with a register write: CA 0x6000_0100_0000 (register space,
CR0), no latency, and one data clock carrying 0x8F then 0x1F. The read capture is
trained next, and ``ready`` rises a few ``core_clk`` cycles after the training
passes. No command is accepted before.

A reset of ``hram_clk`` alone (SOFT_RESET bit 2) leaves ``device_rst_n`` high. The
device keeps CR0, RESET# stays high, and the controller only trains the read capture
again, so ``ready`` returns about 80 us after the reset ends instead of about 230 us.

==========  =======  ====================================================
CR0 bits    Value    Meaning
==========  =======  ====================================================
15          1        normal operation (no deep power-down)
14:12       000      default drive strength
11:8        1111     reserved, written as 1
7:4         0001     initial latency 6 clocks (100 MHz)
3           1        fixed latency, always 2 × 6 = 12 clocks
2           1        legacy wrapped burst (unused, all bursts are linear)
1:0         11       32-byte wrap length (unused)
==========  =======  ====================================================

Read capture
~~~~~~~~~~~~

Read data is captured in the I/O cells on ``hram_clk``. Each DQ pin and the RWDS pin
passes through its own ``DELAYF`` into an ``IDDRX1F`` clocked by ``hram_clk``, in
the same I/O cell as the pin's ``ODDRX1F``. RWDS is not used as a clock. It is
sampled like a DQ bit, and its samples mark which half-cycles carry data. No read
path runs through fabric routing before the first flip-flop, so the capture timing
depends only on the I/O cell, the delay setting and the device.

Every input has its own delay tap (0 to 127) and its own byte alignment:

=========  ==========================================================================
Alignment  First byte of each pair
=========  ==========================================================================
0          sampled on a rising edge of ``hram_clk``, second byte on the next falling
           edge
1          sampled on a falling edge of ``hram_clk``, second byte on the next rising
           edge
=========  ==========================================================================

Both alignments are brought to the same fabric cycle, so the data of a read are
taken at a fixed cycle after the command whatever the alignment. Let t0 be the
rising edge of ``hram_clk90`` that launches the CK rising edge of the first data
clock. Alignment 0 samples byte 0 on the ``hram_clk`` rising edge at t0 + 7.5 ns
and alignment 1 on the falling edge at t0 + 12.5 ns, each less the tap delay. At
the same tap, alignment 1 samples every byte 5 ns later than alignment 0.

A data pair is valid when its two RWDS samples are 1 and 0 (the device raises RWDS
with the byte of each CK rising edge). A read in which any pair has other RWDS
samples is a strobe error. Its words are still delivered, the last one with
``rdata_error``, ``ev_strobe_error`` pulses once for the read, and a tracking round
(see Read training) runs after the transaction in progress.

The collector joins two pairs into a word (first byte in bits 31:24) and pushes it
into the read FIFO. A read runs exactly 2N data clocks for N words, and no byte is
discarded. The last byte is sampled up to 1.25 clocks after the last CK edge, so
CS# is held low for one more cycle after a read and rises 1.75 clocks after that
edge, while the device still drives the last byte and RWDS.

Read training
-------------

The device's CK-to-data delay spans most of a bit between parts and drifts with
temperature and voltage, so the delay taps and alignments are found by reading a
known pattern. Training runs after every release of the crossing reset, once the
device is configured, and again whenever tracking loses a window or the host asks
for it. ``ready`` stays low until a training has passed.

Figures
~~~~~~~

The following figures are assumed. None is taken from a data sheet of the part on
the board.

================================  ===============  ==================================================
Figure                            Value            Use
================================  ===============  ==================================================
``DELAYF`` step                   25 ps per tap    128 taps, 0 to 3.175 ns
CK-to-data delay (tCKD, tCKDS)    1.0 to 5.5 ns    spread between parts, DQ and RWDS alike
Round trip outside the device     1.0 to 3.0 ns    CK output buffer and trace, DQ trace and input
                                                   buffer
Drift of the CK-to-data delay     0.1 ns/s         temperature and supply, at most
Eye half-width at the pins (h)    1.65 ns          half of the 5 ns bit less 0.8 ns of DQ and RWDS
                                                   uncertainty on each side and the 0.1 ns setup of
                                                   ``IDDRX1F``, as in ``doc/io_budgets.rst``
================================  ===============  ==================================================

With x = tCKD + round trip, byte 0 is centred at t0 + x + 2.5 ns. The sampling
point can be placed at the centre of the bit when x lies between 1.825 and
5.0 ns with alignment 0 (tap (5.0 ns - x) / 25 ps) or between 6.825 and 10.0 ns
with alignment 1 (tap (10.0 ns - x) / 25 ps). The assumed x of 2.0 to 8.5 ns lies
inside this span. Between 5.0 and 6.825 ns the window of each alignment is cut by
an end of the delay range, and training takes the longer one. Alignment 0 then
passes taps 0 to (5.0 ns - x + h) / 25 ps and alignment 1 taps
(10.0 ns - x - h) / 25 ps to 127.

Training sets the tap at the middle of the window it sees, so in a cut window the
tap lies half the window from the inner edge, which is the only measured edge. The
least sampling margin is 4 taps (100 ps) from the tap to every window edge inside
the range: one tap because each edge is found to within a tap, one because tracking
follows an edge a round late, one for drift between rounds (below a tap at the
default interval) and one for the rounding of the middle. A window whose tap lies
closer than that to an edge inside the range is not usable, and an input without
a usable window fails the training.

In the gap, alignment 0 keeps the margin for x up to 5.0 ns + h - 2 × 0.1 ns and
alignment 1 from 6.825 ns - h + 2 × 0.1 ns, so every x between 1.825 ns and
10.0 ns can be trained while h is at least 1.1125 ns. With the assumed h of 1.65 ns
the least margin lies at the middle of the gap (x = 5.9125 ns), where both windows
are 30 taps long and the tap lies 15 taps (0.375 ns) from the inner edge. A smaller
eye opens a band of x around 5.9 ns where training fails every time and ``ready``
never rises (x from 5.8 to 6.025 ns at h = 1.0 ns). The training then reports the
failure rather than run with a tap 50 ps from the edge of the eye.

A coarse step that moves the sampling point out of the gap, for example a
selectable CK phase with the write window budgeted at each phase, is not built.
The band above is therefore covered only by the assumed eye, and the margin in the
gap is the one given here. ``flow/io_budget.py`` trains every x of the assumed
range by the same rule and finds the least margin of 0.275 ns there (15 taps less
the 4 of ``MIN_MARGIN``).

Pattern
~~~~~~~

The pattern is 16 words (64 bytes) at byte address 0x7FFF80, word address
0x3FFFC0, the last 128 bytes of the device, which no slice ring reaches. It is the
PRBS7 sequence x^7 + x^6 + 1 from a register of seven ones: each step outputs bit 6
and shifts in bit 6 XOR bit 5. Byte m is made of output bits 8m to 8m + 7, the
first in bit 7. The first bytes are 0xFE, 0x04, 0x18, 0x51, 0xE4, 0x59, 0xD4, 0xFA
and the last is 0xAF. Every DQ bit then sees a sequence that differs from itself
shifted by one to three half-cycles in 27 or more of the 64 places, so a wrong
alignment or a sample one bit away never passes.

A training read is one 16-word read of the pattern with every input set to the
tap under test. An input passes at that tap in an alignment when all 64 of its
samples match: bit i of every byte for DQ i, and 1, 0, 1, 0 and so on for RWDS.
Both alignments of all nine inputs are judged on every training read. The words
of a training read are not passed to the read FIFO.

Training
~~~~~~~~

#. Write the pattern with one 16-word write to 0x7FFF80.
#. Load every ``DELAYF`` to tap 0.
#. Run one training read at each tap from 0 to 127, stepping every delay up by one
   tap between reads.
#. For each input and alignment, take the window as the longest run of passing
   taps (the lowest on a tie), from its low edge ``lo`` to its high edge ``hi``.
   The alignment with the longer window is chosen, alignment 0 on a tie. The
   chosen window is not usable when it is shorter than 4 taps or when its middle
   tap lies closer than 4 taps to an edge inside the range (``lo`` above 0 or
   ``hi`` below 127).
#. Set each input's tap to floor((lo + hi) / 2), its alignment to the chosen one,
   and its entry edge (see Tracking) from the other alignment's window if that
   window touches the end of the range at which it enters.
#. Step every delay down from tap 127 to its tap.

Training passes when every input has a usable window. Each tap takes a 52-cycle read, a
step and about 6 cycles of settling, and the records of one tap are updated while
the read of the next is set up (see Serial unit). The window check and choice then
take about 30 cycles and the final step down up to 256 cycles, so a training takes
about 7,900 ``hram_clk`` cycles (79 us), besides waiting for the engine to finish
its current transaction. The controller's simulation measures 7,832 to 7,978 cycles.

Tracking
~~~~~~~~

Tracking follows drift during traffic. It runs one round every ``train_interval``
microseconds (100,000 by default) while ``train_enable`` is 1, counted from the end
of the previous round, and also right after a strobe error. A round waits for the
current transaction to end and then holds the bus until it is done.

For each input, a round keeps the window ``lo`` to ``hi`` of its current alignment
and the entry edge of the other alignment. As the data move later, the window of
alignment 0 leaves the range at tap 0 and the window of alignment 1 enters at
tap 127. As they move earlier, alignment 1 leaves at tap 127 and alignment 0
enters at tap 0. The entry edge is the inner edge of the other alignment's window
at its entry end (the lowest passing tap of alignment 1 counted from tap 127, or
the highest passing tap of alignment 0 counted from tap 0), or none when the end
tap itself fails.

A round makes six training reads. On each, every input is set to one of its own
six probe taps, and each edge is tested at itself and at the next tap outward,
clamped to the range:

=====  =======================================================  ====================
Probe  Tap                                                      Alignment judged
=====  =======================================================  ====================
1      ``lo``                                                   current
2      ``lo`` - 1 (0 when ``lo`` is 0)                          current
3      ``hi``                                                   current
4      ``hi`` + 1 (127 when ``hi`` is 127)                      current
5      entry edge, or the entry end when there is none          other
6      one tap inward of the entry edge (the entry end when     other
       there is none)
=====  =======================================================  ====================

An input in alignment 0 takes its probes in the order 2, 1, 3, 4, 6, 5 and an
input in alignment 1 in the order 5, 6, 2, 1, 3, 4, so that its taps rise through
the round.

The updates are made after the six reads:

* An edge whose own tap failed moves one tap inward. Otherwise, when its outward
  tap passed and lies outside the window, it moves one tap outward. Each edge
  therefore moves at most one tap per round.
* The entry edge moves one tap toward its entry end when its own tap failed (and
  becomes none when it was at the end), and one tap inward when the inward tap
  passed. When there is none and the end tap passed, the entry edge is the end
  tap.
* When the current window is gone (``lo`` above ``hi``) and the other alignment
  has an entry edge, or when the other alignment's window (from the entry edge to
  the entry end) is more than 4 taps longer than the current one, the input moves
  to the other alignment: the window becomes that one, and the entry edge becomes
  the inner edge of the old window if that window touched its exit end (tap 0 for
  alignment 0, tap 127 for alignment 1), or none. ``ev_align_moved``
  pulses once for a round in which any input moved.
* The tap is set to floor((lo + hi) / 2).

Once an edge reaches the end of the range, its true position is beyond it, and
the window shrinks from the other side as the drift goes on. The other alignment's
window grows from the opposite end by the same amount, because the two windows
are a half bit (200 taps) apart, so the input moves over before its own window is
lost. A window is lost when ``lo`` passes ``hi`` and the other alignment has no
window either. A lost window starts a full training.

Because each input's probe taps rise through the round, each delay sweeps the
range at most once up and once back, 2 × 128 steps of 2 clocks. With 6 reads of
52 clocks, about 10 cycles of settling per read and about 30 cycles for the two
passes of the update, a round holds the bus for at most about 990 ``hram_clk``
cycles (9.9 us). The longest round measured in the controller's simulation took 962
cycles from the claim of the bus.

Interval
~~~~~~~~

Each edge follows at most one tap (25 ps) per round. At the assumed drift of
0.1 ns/s an edge moves one tap in 250 ms, and the default interval of 100 ms
leaves a factor of 2.5. Intervals from 20 us to 1 s can be set. A bench that
drifts the delay quickly must keep the drift below one tap per interval.

Bandwidth
~~~~~~~~~

One round in 100 ms takes 990 cycles in 10,000,000, 0.01 % of the bus time. At the
shortest interval of 20 us, rounds would take 33 % of it (990 cycles in every
2,990). Training after a reset takes about 79 us once, before ``ready`` rises. These
figures are counted in the Rates section below.

No passing window
~~~~~~~~~~~~~~~~~

When training ends with an input that has no usable window:

* ``ready`` stays low (STATUS bit 15 reads 0), so no command is accepted, and
  commands already accepted wait in their FIFOs,
* ``train_status`` shows the failure and the inputs without a window,
* ``ev_train_failed`` pulses once, which sets IRQ_STATUS bit 4 and counts global
  event 12,
* after 1 ms (100,000 cycles) the controller trains again from the pattern write,
  and repeats this until a training passes or the domain is reset.

A training started by the host or by a lost window also holds ``ready`` low until
it passes. Commands accepted before it run after it, and no command is dropped.

Serial unit
~~~~~~~~~~~

The pass check of each training read and the delay stepping are built once per
input, because all nine inputs are sampled and moved at once. The rest of
training and tracking is done by one unit that serves the inputs in turn, one per
cycle, through a pipeline of up to five stages. It runs in passes of 9 cycles:

============  ===============================================  ================================
Pass          Work for each input                              Runs
============  ===============================================  ================================
evaluate      run and best window of both alignments           after each sweep read, while the
                                                               next tap is set up
check         whether the input has a window                   after the sweep
choose        alignment, window, entry edge and tap            after a check that passed
targets       delay target for the next probe read             at the claim and during each
                                                               probe read
judge         new edges, lost window, move to the other        after the sixth probe read
              alignment
update        new window, alignment, entry edge and tap        after a judge without a lost
                                                               window
============  ===============================================  ================================

The sweep records (run length, best low edge and best length of each input and
alignment) and the window state of each input are held in distributed RAM. The
alignments and the delay targets stay in flip-flops, because the collector and the
delay lines use all nine at once. The delays are held while the targets of the
next probe are written, so they still change only between training reads. The
judge pass covers every input before the update writes any, so a lost window
leaves the state of all inputs as it was.

Registers and status
~~~~~~~~~~~~~~~~~~~~

The host sees training through the registers HRAM_TRAIN_CONTROL, HRAM_TRAIN_PERIOD,
HRAM_TRAIN_STATUS and HRAM_TAP[0..8] at 0x0B0 to 0x0DC (``doc/interface.rst``),
through global events 12 (training failed) and 13 (alignment moved), and through
IRQ_STATUS bit 4. The controller side of them:

=======================  ===  ======  ============================================================
Port                     Dir  Width   Meaning
=======================  ===  ======  ============================================================
``train_enable``         in   1       tracking rounds run while 1
``train_interval``       in   20      microseconds between rounds, 20 to 1,000,000
``train_start``          in   1       one-cycle pulse, starts a full training
``train_status``         out  12      bit 0 trained, bit 1 training running, bit 2 last training
                                      failed, bits 11:3 inputs without a usable window in that
                                      training
``train_taps``           out  9 × 32  per input, as HRAM_TAP
``ev_strobe_error``      out  1       one pulse per read with a pair not marked 1, 0 by RWDS
``ev_train_failed``      out  1       one pulse per failed training
``ev_align_moved``       out  1       one pulse per round in which an input moved
=======================  ===  ======  ============================================================

Inputs are numbered 0 to 7 for DQ 0 to 7 and 8 for RWDS. ``train_status`` and
``train_taps`` are ``clk`` flip-flops fed from ``hram_clk`` through a FIFO of
34-bit words, each carrying an index and either one input's HRAM_TAP value or the
status. The word of an input is sent after every write to its state, and the status
word once the status has changed and no input word is waiting, so a status never
reaches ``clk`` ahead of the windows it belongs to. Every word is written whole,
and the words of one training or round arrive within about 0.3 us. The windows,
taps and alignments change only at the end of a training or a round.

Parameters
----------

===================  =======  =====================================================
Parameter            Default  Meaning
===================  =======  =====================================================
``POWER_UP_CLOCKS``  15000    ``hram_clk`` cycles from RESET# high to the CR0 write
``RETRY_CLOCKS``     100000   ``hram_clk`` cycles from a failed training to the next
===================  =======  =====================================================

Ports
-----

=========================  =====  ==============  ===============================================
Port                       Dir    Clock           Description
=========================  =====  ==============  ===============================================
``hram_clk``               in     (clock)         100 MHz
``hram_clk90``             in     (clock)         100 MHz, 90 degrees after ``hram_clk``
``hram_rst_n``             in     ``hram_clk``    HyperRAM domain reset
``device_rst_n``           in     ``hram_clk``    device reset from the reset pin and PLL A, never
                                                  asserted without ``hram_rst_n``
``clk``                    in     (clock)         ``core_clk``
``rst_n``                  in     ``clk``         core domain reset
``cmd_valid``              in     ``clk``         command request
``cmd_ready``              out    ``clk``         command accepted when both are 1
``cmd_write``              in     ``clk``         1 for a write
``cmd_addr``               in     ``clk``         byte address, bit 0 ignored
``cmd_words``              in     ``clk``         32-bit words, 1 to 48
``wdata_valid``            in     ``clk``         write word request
``wdata_ready``            out    ``clk``         word accepted when both are 1
``wdata``                  in     ``clk``         byte 0 in bits 31:24, first on DQ
``rdata_valid``            out    ``clk``         one cycle per read word, no back-pressure
``rdata``                  out    ``clk``         read word, same byte order as ``wdata``
``rdata_error``            out    ``clk``         with the last word of a read, the read had a strobe
                                                  error. Like ``rdata``, only valid with
                                                  ``rdata_valid``
``write_done``             out    ``clk``         one pulse per write, in command order
``restart``                out    ``clk``         one pulse after each crossing reset
``ready``                  out    ``clk``         device initialized and read capture trained
``buffer_rst_n``           out    ``clk``         reset of the requester's receive buffers, low from
                                                  the ``clk`` side's crossing reset to 4 cycles after
                                                  its release
``train_enable``           in     ``clk``         see Read training
``train_interval``         in     ``clk``         see Read training
``train_start``            in     ``clk``         see Read training
``train_status``           out    ``clk``         see Read training
``train_taps``             out    ``clk``         see Read training
``ev_strobe_error``        out    ``clk``         see Read training
``ev_train_failed``        out    ``clk``         see Read training
``ev_align_moved``         out    ``clk``         see Read training
``hr_ck``, ``hr_ck_n``     out    ``hram_clk90``  HyperRAM clock, low (CK# high) when idle
``hr_cs_n``                out    ``hram_clk``    chip select
``hr_reset_n``             out    ``hram_clk``    device reset, low for 1 us after ``device_rst_n``
``hr_rwds``                inout  ``hram_clk``    read data strobe, sampled as data; write mask
                                                  out (always 0)
``hr_dq``                  inout  ``hram_clk``    data
``ev_crossing_reset``      out    ``clk``         same pulse as ``restart``
=========================  =====  ==============  ===============================================

Every output in ``clk`` is a flip-flop, and the inputs in ``clk`` are registered
before any logic. ``cmd_ready`` is high at most every other cycle, so at most one
command is accepted per two cycles. ``wdata_ready`` stays high while the write FIFO
has room for 4 more words. ``write_done`` pulses after the last byte of the write
has been driven on DQ. The words of a read arrive at ``rdata_valid`` about every
other cycle, and the requester must have room for the whole read before it sends
the command.

Rates
-----

A record is 192 bytes, one command of 48 words. A write then takes 115 cycles (96
data cycles, 83.5 %) and a read 116 cycles (82.8 %), from the transaction layout
above. With 100 MHz and 2 bytes per cycle, mixed traffic moves 1.33 Gb/s of
records.

Each transport packet is written once and read once. At 259.2 Mb/s of payload, and
counting every payload byte as a 191-byte user packet, there are at most 169,634
packets/s. Records then take 0.52 Gb/s, and the bus is busy 39.2 % of the time
(169,634 × (1.15 us + 1.16 us)). During catch-up after a hold, reads run at twice
the group rate, which is 0.78 Gb/s of records and 58.9 % busy
(169,634 × 1.15 us + 2 × 169,634 × 1.16 us).
Tracking adds 0.01 % at the default interval (see Read training).

A tracking round holds the bus for up to 9.9 us. Commands wait behind it as they
wait behind queued writes.

The longest transaction is a read of 48 words, with CS# low for 113 cycles
(1.13 us), below the 4 us that the device's refresh allows.

Resets and restart
------------------

``crossing_reset`` joins ``rst_n`` and ``hram_rst_n``. Either reset clears the
FIFOs, the write-done and training crossings, the held command, the transaction
engine and the training state, its own side at once and the other side at an edge of
that side's clock, and both sides are released in their own clocks after both resets
have ended (specification, Resets). Every ``DELAYF`` is loaded to tap 0 during the reset.
The device initialization (RESET#, power-up wait, CR0) follows ``device_rst_n`` only.

==========================  ==================================================================
Event                       Outcome
==========================  ==================================================================
``rst_n`` alone             the transaction in progress is cut (CS# rises), every command
                            accepted and not completed is dropped, with the words in the
                            receive buffers ahead of the ports, ``restart`` pulses once,
                            the read capture is trained again, so ``ready`` returns about
                            80 us after the release
``hram_rst_n`` alone        the same, with no RESET# pulse, so ``ready`` returns about 80 us
                            after the release (78.7 us in the controller bench)
``device_rst_n``            the same, and the device is reset and configured before the
                            training, so ``ready`` returns after about 230 us (229.7 us in
                            the controller bench)
power-up                    ``restart`` pulses once after the first release
first cycle after reset     a command or word offered in the first cycle after ``ready``
                            rises is accepted normally
==========================  ==================================================================

After ``restart`` no ``write_done`` pulse and no read word belongs to a command that
was accepted before it. A cut write leaves the addressed bytes undefined, so the
requester must treat every record without its ``write_done`` as lost and repeat
every read that did not complete. Write data already in the write FIFO is dropped
with its commands, and words sent after ``restart`` belong to new commands.

Clock crossings
---------------

=====================  ================  ================================================
From                   To                Method
=====================  ================  ================================================
``clk``                ``hram_clk``      commands and write data, ``async_fifo``;
                                         training settings, ``handshake_sync``;
                                         training start, ``pulse_sync``
``hram_clk``           ``clk``           read data, ``async_fifo``; write done and
                                         training events, ``pulse_sync``; ready,
                                         ``sync_bits``; training state,
                                         ``async_fifo``
``hram_clk``           ``hram_clk90``    CK enable, falling edge, 7.5 ns, not timed by
                                         nextpnr because the two clocks are distinct nets
=====================  ================  ================================================

The read capture has no crossing. RWDS is sampled in ``hram_clk`` like DQ, and the
``DELAYF`` controls (load, move, direction) are driven from ``hram_clk`` flip-flops
and change only between training reads, never during the data phase of a read.

Assumptions
-----------

The following figures are taken from common 64 Mbit HyperRAM data sheets and have
not been checked against the chosen part.

* The device counts the 12 latency clocks from the clock after the command-address
  phase. A part that counts from inside the command-address phase would take write
  data one clock early.
* RWDS is driven low by the device through the read latency and toggles once per
  clock in the data phase, with no pause at row boundaries.
* CS# high for 30 ns between transactions is enough. Several parts ask for 35 to
  40 ns (tRWR) at 100 MHz, which would need one more recovery cycle per command
  (about 0.8 % of bandwidth).
* The read figures of the Read training section (tap step, CK-to-data delay,
  round trip and drift) are assumed.
* The ``DELAYF`` changes its delay by one tap on each rising edge of MOVE, up for
  DIRECTION 0 and down for DIRECTION 1, and returns to ``DEL_VALUE`` (0) while LOADN
  is low. One step every 2 ``hram_clk`` cycles is assumed to be allowed.
