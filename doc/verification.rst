Verification
============

The testbenches in ``tb/`` are written from ``doc/specification.rst``, the
unit documents in ``doc/units/`` and ``doc/interface.rst``. The RTL is read
only for its port lists, so that a bench checks the documents and not the
code it runs against. Every bench is self-checking. It counts each check,
prints ``<bench>: N passed, M failed`` once at the end, and ends with
``$finish`` when M is 0 and N is not, and with ``$fatal`` otherwise. Every
bench has a watchdog on simulated time (plusarg ``+time_limit_us`` or
``+time_limit_ms``), and a bench that cannot read its vectors stops with
``$fatal`` before the summary line.

Running
-------

``tests/run.py`` builds each bench with Verilator (``--binary --timing``)
in ``build/tests/<bench>/`` and runs it. Packages are given by name
(``rtl/c2rx_pkg.sv``, ``rtl/gen/*.sv``, ``tb/common/*.sv``), and the modules
below the unit under test are found by name in ``rtl/common``, ``rtl/shell``,
``rtl/core``, ``rtl/top`` and, for units with I/O primitives, ``sim/ecp5``.

======================  ==============================================================
Option                  Effect
======================  ==============================================================
``--quick``             the CI set (default)
``--full``              every bench, with the long runs and every top-level case
``--only NAME``         one bench, may be repeated
``--jobs N``            benches built and run at once (default 8)
``--build-jobs N``      compiler jobs of each build (default 4 for a bench that runs
                        alone or has top-level cases, 1 otherwise)
``--case-jobs N``       top-level cases of one bench run at once (default 2)
``--coverage``          line coverage of the RTL, merged into ``build/tests/coverage``
``--list``              the benches and their sets
======================  ==============================================================

The generated C++ is compiled at ``-O2`` (Verilator's ``OPT_FAST``) rather
than Verilator's default ``-Os``, because the top-level benches spend most of
their time in simulation and run 1.46 times as fast at ``-O2``. The top-level
benches are started first, since they run longest.

The runner prints one line per bench, PASS, FAIL or ERROR with the bench's
own counts, and then ``tests: N passed, M failed`` over benches. It exits
non-zero when a bench fails, errors, times out or has no summary line, when a
vector folder or top-level case is missing, and when a build fails. A bench
that reports no passed check is a failure.

Plusargs common to the benches:

=======================  =======================================================
Plusarg                  Meaning
=======================  =======================================================
``+vectors=<file>``      list of vector files, written by the runner
``+case=<folder>``       top-level case folder
``+seed=<n>``            seed of the bench's main process
``+verilator+seed+<n>``  seed of every process
``+max_messages=<n>``    failure lines printed (default 40, all are counted)
``+flip_expected``       inverts one expected value, used to show that the
                         bench fails
=======================  =======================================================

Benches
-------

=================  ==================  ===============================================  ======================
Bench              Unit                Stimulus                                         Covers
=================  ==================  ===============================================  ======================
ldpc_decoder       ``ldpc_decoder``    ``tests/cases/ldpc/*.vec``, three slices         LDPC code, budgets,
                                       interleaved                                      R8, resets
hyperram_model     behavioural model   HyperBus master in the bench                     R2 (model side)
hyperram_ctrl      ``hyperram_ctrl``   records to the HyperRAM model                    R2, R7, S4
link_rx            ``link_rx``         ``tests/cases/link*/*.msg`` and random traffic   link message, R5, R7
deinterleaver      ``deinterleaver``   ``tests/cases/deint/*.txt``                      interleaver block, S3
slice_demap        ``slice_demap``     ``tests/cases/demap/*.txt``                      demapper, bit
                                                                                        interleaver, R4, R7
bb_parser          ``bb_parser``       ``tests/cases/parser/*.txt``                     baseband frame, record
merger             ``merger``          records from the bench, HyperRAM port model      release, R5, R6, S4
eth_mac            ``eth_mac``         ``tests/cases/mac/*.txt``                        output stream, ARP
spi_regs,          ``spi_regs``        SPI frames from the bench                        register map, R1
spi_regs_b
timestamp          ``timestamp``       commands from the bench                          broadcast, R6, R7
top_a, top_b       ``c2rx_top``        ``tests/cases/top/*.json`` through the model     output stream, R1 to
                                                                                        R8, V4, resets
=================  ==================  ===============================================  ======================

LDPC decoder
~~~~~~~~~~~~

Every frame of every vector file is sent on a randomly chosen slice input,
with 30% of the ``in_valid`` cycles idle and 30% of the ``out_ready`` cycles
low, in two shuffled rounds. Each output frame is matched to the oldest
frame sent on its ``out_slice``, and every word, ``out_ok``,
``out_iterations`` and ``out_rate`` (checked on every word), ``out_first``
and ``out_last`` are compared. The frame events are counted per slice:
``ev_frame_ok`` and ``ev_frame_failed`` must equal the ok and failed frames,
and so must ``ev_frame_max_iter`` the failed frames, because a frame without
a clean iteration always ends at its limit. The bench also checks that the vectors hold every
allowed pair of variant A and at least one frame that does not converge.

Each vector frame holds one result for every limit that the iteration pool
can give it (G to G + 2, at most H). The bench runs the pool rule of the unit
document on each slice's frames in the order they are sent and expects the
result at the limit that the rule gives. Clears from ``credit_clear`` and cut
frames are sent only when every earlier frame of the slice has come out, so
that each falls between two frames of the slice. ``tests/cases/ldpc/pool.stream``
holds three runs of three slices with the limit, iterations and ``ok`` that
``model/ldpc.py`` gives each frame from its slice's stream alone: one slice
whose frames all fail beside two near their threshold at 1024-QAM 9/10 (R14),
a 16-QAM slice beside two 4096-QAM slices (R17), and mode changes and clears
within a slice. The bench checks that its own rule agrees with the model on
every frame of these runs, and that some frames run beyond G.

Three resets are asserted at random points of a busy run. During reset
``in_ready`` and ``out_valid`` must be low. Every slice offers the first word
of a new frame in the first cycle after the reset ends, and only those
frames may come out afterwards.

A directed phase then cuts one frame per slice in each way the unit
document lists: an ``in_abort`` transfer after 30 words, an ``in_first``
after 12 words, an ``in_last`` on the 7th word, and a whole frame announcing
4096-QAM at 2/3, which has no iterations. Each is followed by a whole frame,
and only the whole frames may come out.

For the rate check the frame with the most iterations of each mode (a
frame that does not converge where the vectors have one) is sent back to
back on all three inputs with no stall. The interval between output frames,
measured over the last three quarters of 24 frames, must not exceed the
cycles per frame of the specification, 28,800 / m ``dec_clk`` cycles for m
bits per cell (2,400 at 4096-QAM).

The pool bench (``tb_ldpc_pool``) checks the iteration pool against a
reference written from the unit document alone
(``tests/model/pool_reference.py``). Its cases in ``tests/cases/ldpc_pool/``
are written by ``tests/model/pool_vectors.py`` from frames whose first clean
iteration is known, and each is run twice, once paced at the frame rate and
once with every frame offered back to back. They cover three slices
converging near threshold, a slice whose frames all fail, mode changes,
frames dropped at the input with and without a frame of the slice queued
ahead, refused frames, resets, and ``credit_clear`` between and inside
frames. In the case ``every_limit`` every allowed mode takes a turn on one of
the slices, with frames chosen so that in each mode some frame ends after
every iteration count from G to the highest limit that full credit gives
(``doc/units/ldpc_decoder.rst``, Figures), and a model test fails when the
cases leave a count out. A planted case with one expected count off by one
must fail.

Every pool case names the credit cap it was written for (2,408 cycles), and
the bench fails when ``CREDIT_MAX`` in the table package differs. The
following cases start each failing frame on full credit, so that frames run
up to the top limit min(H, G + floor(K / I)), which is G + 7 at 328 to 344
cycles per iteration and G + 6 at 352.

===========================  ===============================================================
Case                         Stimulus
===========================  ===============================================================
``ladder_a``, ``ladder_b``,  one mode per slice: 4096-QAM 5/6, 1024-QAM 9/10 and 256-QAM 2/3;
``ladder_c``                 64-QAM 2/3, 4096-QAM 9/10 and 64-QAM 5/6; 1024-QAM 4/5, 256-QAM
                             9/10 and 64-QAM 9/10. For every count n from G − 1 to the top
                             limit the slice refills its credit with early stops, a frame
                             stops clean at n, and a frame that never converges follows and
                             runs to the limit that the rest of the credit buys, so every
                             limit from G to the top is met. Then come a failing frame on
                             full credit, a frame clean one iteration beyond the top limit,
                             and two frames clean exactly at a limit that part of the credit
                             buys. At 64-QAM 2/3 the limit stops at H = 20, below G + 7.
``burst_full_credit``        three slices at 4096-QAM 5/6 fill their credit and each fails a
                             frame in the same frame period (offsets 0, 37 and 74 cycles),
                             three times, followed by frames near threshold
``mode_change_full_credit``  each slice carries full credit from a mode of 352 cycles per
                             iteration to one of 328 and back (4096-QAM 9/10 and 256-QAM 2/3,
                             1024-QAM 9/10 and 64-QAM 2/3, 64-QAM 9/10 and 16-QAM 2/3), with
                             failing frames, frames clean at the new mode's top limit and
                             frames one iteration short of the old mode's
``pool_timing``              slice 0 stops clean at iteration 2 on full credit at 64-QAM 2/3
                             (limit 20), the longest settlement, while slices 1 and 2 fail on
                             full credit with seven raises at 256-QAM 2/3 and 4096-QAM 5/6,
                             the shortest iteration and the smallest G
===========================  ===============================================================

The limit of a frame is not seen at the ports, so it is checked through the
iterations of the frames that run to it. The generator checks every frame of
these cases against the pool of ``model/ldpc.py`` as well as the reference,
and ``tests/model/test_pool_model.py`` decodes them again with the model's
pool and compares the information bits.

The decoder asserts in simulation that a take never finds the settlement of
the frame before it unfinished, and the schedule that no raise comes after
the second iteration. A copy of the decoder that refunds one iteration per
20 cycles stops on the first assertion in ``pool_timing`` alone of the pool
cases, and a copy that takes 42 cycles per raise step stops on the second
in the cases that raise by seven iterations at 328 or 334 cycles per
iteration, ``pool_timing`` among them.

The load bench (``tb_ldpc_load``) sends every allowed mode on three slices
at 4 Mcells/s, with frames that never converge, and checks every word,
``out_iterations`` and ``out_ok``. A block is late when its last word is not
taken within one block period of its last cell (16 µs, which leaves the
demapper's 13.6 µs after a 2.4 µs transfer). Its backlog cases
(``backlog_*.load``, from ``model/ldpc_load_vectors.py``) give each slice a
list of frames whose results the model's pool gives from the slice's own
stream. Each slice fills its credit with frames that stop at least two
iterations below G, then fails one frame on full credit, with the last
blocks of the three failing frames within 74 cycles of each other, and goes
on with failing frames (six at 4096-QAM, two or three at 16-QAM and 64-QAM)
and a few early stops.

=============================================  ================================================
Cases                                          Modes of slices 0, 1 and 2
=============================================  ================================================
``backlog_qam4096_9_10_seed1`` and ``_seed2``  4096-QAM 9/10 on all three, failing frames at 12
``backlog_qam4096_5_6_seed1`` and ``_seed2``   4096-QAM 5/6 on all three, failing frames at 13
``backlog_mixed_qam16_9_10_qam4096_9_10_*``    16-QAM 9/10, 16-QAM 9/10 and 4096-QAM 9/10
``backlog_mixed_qam64_5_6_qam4096_9_10_*``     64-QAM 5/6 (20 iterations on full credit),
                                               64-QAM 5/6 and 4096-QAM 9/10
=============================================  ================================================

Seed 1 offers the words back to back with slice 2's failing frame last, and
seed 2 spaces them 18 cycles apart as the crossing does, with slice 1's
failing frame last. No block may be late and no frame lost, the events must
match the clean and failed frames, and the bench prints the worst latency of
each slice, from the last input word of a frame to its last output word, for
comparison with the specification (Blocking between slices).

On the sixteen-slot RTL with the cap of 2,408 cycles every backlog case
passes, with no block late and no frame lost. The worst latencies, over the
slices of each case, are:

=============================================  =================  =================  ==============
Case                                           Seed 1             Seed 2             Latest block
=============================================  =================  =================  ==============
``backlog_qam4096_9_10``                       13,835 (153.7 µs)  14,330 (159.2 µs)  1,133 of 1,440
``backlog_qam4096_5_6``                        13,871 (154.1 µs)  14,309 (159.0 µs)  713 of 1,440
``backlog_mixed_qam16_9_10_qam4096_9_10``      18,923 (210.3 µs)  19,495 (216.6 µs)  834 of 1,440
``backlog_mixed_qam64_5_6_qam4096_9_10``       19,011 (211.2 µs)  19,358 (215.1 µs)  885 of 1,440
=============================================  =================  =================  ==============

Latencies are in ``dec_clk`` cycles. The last column gives the cycle, after
its last cell, in which the latest block of either seed was taken, against
the block period. In the mixed cases the worst latency is that of a 4096-QAM
frame. The figures exceed the specification's 92 µs for one mode and 202 µs
for the worst mix, which do not count frames that run beyond G on credit.

HyperRAM model
~~~~~~~~~~~~~~

``tb/models/hyperram_model.sv`` is a 64 Mbit HyperRAM with the 1.8 V pins
(CK, CK#, CS#, RWDS, DQ[7:0], RESET#). A transaction is 6 command-address
bytes on the first 3 clocks, latency, and data. With CR0 set for fixed
latency the data phase starts on the clock after 3 + 2 × LC clocks (clock 16
for LC = 6). Register writes have no latency and carry one word. Reads drive
RWDS low from the clock before the data and toggle it once per byte that the
controller clocks out, so a burst ends on a falling edge and the strobe stops
with CK. DQ changes together with RWDS and is invalid for 0.6 ns on either
side of each RWDS edge, as at the pins of the device, so a controller that
samples DQ on an undelayed RWDS edge reads wrong data. During write data RWDS
is the byte mask. Memory reads return, for bytes never written, a pattern
derived from the address.

The model reports each of these as a failure of the bench:

* a memory access before a CR0 write, and a CR0 value other than fixed
  latency with 6 clocks, reserved bits 11:8 set and deep power down off
* CS# low for more than 4 µs
* CS# falling with CK high, CS# rising with CK high, CK# not the complement
  of CK, a CK period under 10 ns
* a wrapped burst, reserved command-address bits, an address past the device
* a register write of more than one word, a burst ending inside a word
* DQ or RWDS driven by the controller in the last two latency clocks of a read
* DQ setup or hold under 1 ns at CK in the command and write phases
* a CS# access earlier than 150 µs after power-up or 200 ns after RESET#
  rises, and a RESET# pulse shorter than 200 ns
* CS# high for less than 30 ns between transactions

The 30 ns is the 3 recovery clocks of the specification. The 150 µs,
200 ns, 1 ns and 0.6 ns figures are assumed for a 1.8 V device at 100 MHz
and are not taken from a data sheet. Zero-width pulses on CS#, which come
from the simulation models of the output registers, are filtered by 50 ps.
The model does not drive RWDS during the command phase and does not model
refresh collisions, because fixed latency covers them.

The ``hyperram_model`` bench drives the model from a behavioural master in
the bench. It checks writes and reads of 128 bytes with the 4 extra read
bytes of R2, 132 RWDS edges for 132 bytes, masked writes, the backdoor, and
that an undelayed RWDS edge samples invalid data. It then commits 11 protocol
errors and checks that the model flags each.

HyperRAM controller
~~~~~~~~~~~~~~~~~~~

The controller runs against the model with ``core_clk`` 300 ppm slow against
``hram_clk``, so that every phase of the crossing is met. The bench checks:

* CR0 is written before ``ready``
* 24 back-to-back reads of 8 records loaded through the backdoor (R2)
* 300 records of 48 words (and some of 1 to 47 words) written and read at
  random 192-byte slots, with 20% gaps on ``wdata_valid``
* each command is one device transaction at the command's address that
  moves exactly 4 × ``cmd_words`` bytes. The training writes and reads of
  16 words at word address 0x3FFFC0 are counted apart, and any other size
  there fails.
* 64 record writes and 64 reads back to back at no less than 97.5 MB/s,
  which is the 0.78 Gb/s of catch-up in the specification
* ``hram_clk`` reset alone and ``core_clk`` reset alone, twice each, in
  mid-traffic, with a new command offered before the release edge. While
  either reset is asserted ``cmd_ready`` and ``wdata_ready`` must be low,
  no ``write_done`` or read data may arrive for a command given before the
  reset, and ``restart`` must pulse once after each reset.
  Protocol errors of the transaction cut by the reset are counted, not
  reported.
* after all resets every record still known reads back, and sits in the
  model at its byte address with byte 0 in bits 31:24

The read training cases are described under Read training, lock and
buffers below. The controller bench no longer passes ``+rwds_lag_ps``,
because RWDS is sampled like DQ and its CK-to-data delay is the same.

Link receiver
~~~~~~~~~~~~~

Six receivers (``LINK`` 0 to 5) share one line, so that every message is
meant for one of them and is a wrong address for the other five. A
bit-level reference of the lock rule of the specification (Link alignment)
runs on the bits as they are put on the line and predicts, per receiver, the
delivered messages, the framing and command counts and ``aligned``. Bits
change a quarter period before their edge, rising-edge bit first. The bench
runs:

* the model's vector files, each after a reset of the capture side and 64
  idle bits, compared with their ``.exp`` lists and counts
* 4,000 random messages at nominal rate and at −100 and +100 ppm, sent in
  runs of 1 to 40 messages for one address so that every receiver locks,
  with 60% of the gaps a single idle bit, 3% wrong addresses, 3% reserved
  commands and 2% framing errors
* the link clock stopped for 20 µs in the middle of a message: ``aligned``
  must be low 1 µs after the stop and no message may be made up
* three resets of ``cap_clk`` alone in mid-traffic. The capture side leaves
  reset 2 cycles after ``cap_rst_n`` (``doc/units/link_rx.rst``), and its
  first cycle carries the idle bit ahead of a run of 8 messages for one
  address, the eighth of which must be delivered. ``ev_crossing_drop`` must
  count one per reset.
* three resets of ``core_clk`` alone in mid-traffic, with no crossing drop
  counted and no ``msg_valid`` during reset

Each message must reach ``msg_valid`` within 15 ``core_clk`` cycles of its last
data bit. Messages on the line while a reset was asserted, and messages
still in the FIFO when it started, may be lost but never altered. After a
stopped clock and after a core reset the bench sends 256 idle bits and one
message with a reserved command before new traffic, so that every receiver
and the reference are in HUNT, and the receiver's own recovery time is not
checked.

Deinterleaver, demapper and parser
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These benches replay the model's unit vectors and compare the ordered
output with the expected lines and the final counts.

* ``deinterleaver`` holds one instance per variant and feeds the one that the
  file's ``V`` line names. Messages come 0 to 3 idle cycles apart plus the
  file's ``I`` lines, and ``run_4096.txt`` is also sent one message per cycle.
  A reset in the middle of that file is followed by the file again from its
  first message in the first cycle after the reset. ``outage_end`` must come
  in the cycle of a ``frame_abort``, and with every abort that finds no frame
  open, because a cut aborts only inside a frame. Its pulses in each file must
  equal the outage ends that the bench counts from the messages by the rules
  of Deinterleaver, Outage. A LOCK with locked = 0, a reset and a LOCK with
  locked = 1 must then give none.
* ``slice_demap`` sends one cell every 21 to 30 cycles, one burst of 16
  back-to-back cells, and stalls ``word_ready`` on 30% of cycles. A word on
  offer must not change until it is taken. Words of an aborted frame must
  end with ``word_abort``. A reset of each side alone cuts a 4096-QAM frame,
  a frame starts in the first cycle after the reset and another follows. The
  first may be lost, because cells that reach the crossing before it leaves
  reset are dropped, but it must not be wrong. After the ``dec_clk`` reset
  one crossing drop must be counted. ``frame_relock`` and ``frame_mark`` are
  set on some vector frames and carry noise on the cycles without
  ``frame_start``. ``word_relock`` and ``word_mark`` are compared on the first
  word of every frame delivered outside the reset cases, and ``word_relock``
  must be 0 on every other word, aborts included. A frame with relock and one
  without are then dropped by an abort, an unexpected start, a crossing
  overflow (``word_ready`` held low) and a queue overrun (cells 2 cycles apart
  up to the first drop counted), each before and after the dropped frame's
  first word was given out. The next frame must carry the relock exactly when
  the dropped frame had it, and always the mark, and one crossing drop must be
  counted for the last two causes.
* ``bb_parser`` offers words with 20% gaps, stalls ``rec_ready`` on 25% of
  cycles and drives ``in_relock`` on the first word of the frame after each
  ``U``, with noise on the other words. A record word on offer must not
  change. Every file is sent a second time with each frame restarted once:
  its first 5 words go ahead of it without ``in_last``, and this cut frame
  carries the frame's relock in its place. After a reset of each side alone
  the file is sent again from its first frame, and the records must equal
  the file's, with flag bits 0 and 2 of the first record not compared after
  the ``dec_clk`` reset. A cut frame with ``in_relock`` followed by a reset
  of either side must leave no relock flag, which is then compared after the
  ``dec_clk`` reset too.

Merger
~~~~~~

The bench drives ``time_base`` itself at 4 counts per ``core_clk`` cycle, so
an ISCR unit takes 4 cycles, and sets D to 3,000 units so that a case runs
in a few milliseconds. Six record sources offer each record when its
arrival time has come, with 20% gaps, and a HyperRAM port model accepts
commands in order (70% ``hr_cmd_ready``), takes write data after its command,
pulses ``hr_write_done`` and returns read data after 12 cycles. Every released
packet must be a record that was sent, word for word, released once, on
stream 0, in rising ISCR order. The cases are:

* six slices with skews up to 600 units, 180 packets: no packet before its
  release time (ISCR + offset + D, offset from the earliest member), only the
  first packet flagged, one reacquire, no late or overflow count, and the
  packet and gap events equal to the packets seen
* one of two slices falls silent: the group holds, the slice is marked
  absent once, the next packet is flagged and every packet of the other
  slice comes out
* ``hr_restart`` a few cycles after a write command is accepted: at least one
  record is lost and counted, every other packet comes out, at most 4 reads
  are repeated
* the time base steps back by 1,000,000 units with ``time_restart``: no packet
  is late, exactly one more gap and one more reacquire (protocol-model case 6)
* slice 1 joins after the group started from slice 0, its packets 900 units
  earlier against their ISCR: nothing dropped, one gap (case 1, scaled)
* slice 1 runs D + ``HOLD_LIMIT`` + 3,000 units behind: every packet it
  delivers is dropped as late and none is released, and every packet of
  slice 0 comes out (case 4, scaled)
* the headend ISCR count steps back by 1 s with both slices present: packets
  are dropped as late, both slices are marked absent once, and a second group
  start follows, with ISCR order kept on either side of it (case 2)
* ``rst_n`` in mid-traffic, then new records from the first cycle after it:
  the first packet afterwards is a group start

* arrival deviations: two slices 300 units apart with the time base at 16
  cycles per unit, 20 packets of slice 1 with ISCRs 500 units low, of which
  exactly 6 are dropped as late, and slice 0's ISCRs 200 units high from
  packet 700 on. Each ``jitter_valid`` belongs to the newest record taken,
  because no record is granted while one waits for its decision. The offset
  that a deviation implies (now from 7 cycles before ``jitter_valid``, less the
  ISCR and e) must equal the group start's to within the start's own latency
  and then change only by one unit at a time, at least a window apart, in the
  direction of the smallest e of the window before. ACQUIRE must take 10,000
  to 20,000 units, every record admitted after it must give a deviation, and
  the extremes must be those of the shifted packets (795 to 806 and −205 to
  −195 units).
* after the ``hr_restart`` case, ``ev_record_lost`` summed over the slices
  must equal ``ev_lost_write``, its last pulse must come within 24 cycles of
  the restart, and no slice may lose more records than it has unreleased.

The newest packet of each member but one waits for a later packet of the
others or for their absence, so each case waits for all packets but that
many. Protocol-model cases 3, 5 and 7 to 10 of ``doc/units/merger.rst`` are
not run as such, and the times of the absences are not measured.

Ethernet MAC
~~~~~~~~~~~~

The bench replays ``tests/cases/mac``: configuration from ``OWN`` and
``STREAM``, packets with 25% gaps on ``ts_valid``, and ARP requests driven on
the RGMII receive pins, centred on a receive clock 50 ppm off the transmit
clock. ``rgmii_receiver`` checks preamble, SFD and FCS and keeps each frame.
Datagram frames and ARP replies are compared in order with the ``E`` lines,
``xx`` not compared, and the datagram, frame, reply and receive-drop events
are counted. ``streams.txt`` is then run through a ``core_clk`` reset, after
which the file is sent again from its first word in the first cycle after
the release, and through an ``eth_clk`` reset, after which the packet in
flight is finished, at most one loader drop is counted and the file is sent
again. Frames cut on the wire by a reset are counted, not reported.

Register port
~~~~~~~~~~~~~

``spi_regs`` and ``spi_regs_b`` run the register file of variant A and B
through ``spi_host``, which sends the frames of ``doc/interface.rst`` (Registers) in SPI
mode 0 at 12.5 MHz. ``ev_refused`` is looped into its counter input as at
the top level. The bench checks the reset value of every register of the
map and of the matching outputs, group registers reading 0 in variant A,
the refusal of GROUP_DELAY at 177,187, 236,251 and 237,938 (141 ms) and
of a value with upper bits set, with the register kept, ``ev_refused``
pulsed and IRQ_STATUS bit 0 set, the acceptance of both limits, the
interrupt with its enable and its write-1 clear, TS_COMMAND passed on
once for 9 and refused for 5 and while ``ts_busy`` is 1, a burst frame of six
group registers and their outputs, GROUP_DEST_IP of group 1 written with a
word and then its complement between writes of groups 0 and 2, with every
group read back and seen on ``dest_ip`` (0 for the groups that variant A
lacks), the SLICE_CONFIG group fields (refused with a group of 3 in variant
B), STATUS, the high words captured with the low word, counters of single
pulses and of an input high in every cycle for 1,000 cycles, a counter
clear, a frame with an unknown first byte, the SOFT_RESET levels and the
16-cycle pulse of bit 0, and the reset values again after a core reset, with
a write frame that starts in the first cycle after it. MISO must be 0 from
the fourth cycle after CS_N rises.

Timestamp
~~~~~~~~~

The broadcast output is sampled on ``ts_clk`` and must carry 41 bits
(start bit, address 15, command, data 0) and at least one idle bit. A
command is applied at the edge at which the line returns to 0 after its last
data bit. The counter must read 0 and be stopped after TS_RESET, must not be
ahead of the edges since that apply edge of TS_START nor more than 6 behind
(the snapshot lag), and must stop on TS_STOP at exactly the number of edges
between the two apply edges less one. ``ev_broadcast`` and ``ev_event`` must
pulse together, the low 4 bits of the time base must be 0, and the time base
must not step back but after a ``ts_clk`` reset. A reset of ``ts_clk`` alone
in the middle of a broadcast must keep the output low, read 0 on the counter
and the time base during the reset, pulse ``time_restart`` once and restart
the time base. ``command_busy`` must be high while ``rst_n`` is
low, and a command offered while it is low must be broadcast.

Top level
~~~~~~~~~

``tb/top/tb_top.sv`` wraps ``c2rx_top`` (``VARIANT`` 0 or 1). The runner writes
each case with ``python3 -m model.gen_vectors --top tests/cases/top/<case>.json
--out build/cases/<case>`` and passes the folder. The bench drives the six
links from ``link<k>.msg`` at their own periods (``link_player``), the
reference at the case's scaled period, the 25 MHz oscillator and RXC. After
reset and 200 µs for the HyperRAM it writes ``config.txt`` over SPI
(``spi_host``) and starts all links at once. ``rgmii_receiver`` checks the
preamble, SFD, FCS, IPv4 header checksum and UDP length of every frame and
hands each UDP payload on. Payloads are compared in order per group with
``expected_group<g>.txt``, ``xx`` not compared, and the RTP marker must be set
exactly on the datagrams after a ``GAP`` line. The bench passes when every
expected datagram has been seen, no frame had a bad FCS, and every counter
in ``counters.txt`` read over SPI lies in its range. Datagrams after the last
expected one are not compared. The HyperRAM model runs with the same RWDS
lag as in ``hyperram_ctrl``.

The relock flag reaches no output pin, so the bench also reads the records
that the merger writes to HyperRAM. When a write transaction ends, every
record whose last byte it wrote is taken from the HyperRAM model (ring *k*
from byte *k* × 1,397,952, 192 bytes per record, the packet number in bytes
4 to 7 and the flags in byte 188). Transactions cut by a reset are left out.
At the end each record is compared with the record table of its slice
(``records<k>.txt``): it must be a packet that the model's parser gives, the
packet numbers of a slice must rise, and the flags must equal the model's.
Inside a ``record_window``, and in the delivery window of a parser hold that
may lose frames, flag bits 0 and 2 are not compared. Every slice that the
model gives records must have written one. The quick set runs ``a_basic``, ``a_ci``,
``b_basic`` and ``b_ci``, and ``--full`` runs every case. ``a_basic`` takes
about 6 minutes of wall time and ``b_basic`` about 7. ``a_ci`` and ``b_ci``
took 390 to 410 s of processor time each on a shared machine, so each top
bench of the quick set runs for about 13 to 14 minutes after its build.
``.ci/run`` was not run again after they were added.

Cases with resets, broadcasts, silent members or ARP requests also get a
packet table from the model (``packets_group<g>.txt``: headend packet number,
slice, time at which the model's parser delivers it, model release time and
gap flag, one line per released packet). The bench then times every datagram
against the model's release of its last packet. The model's release times
run early or late by a constant share of its assumed decoding latency, so the
checks use the spread of this offset over a case (``delay_band``) or its
largest value (``late_limit``), never its absolute value.

A case description (``tests/cases/top/<case>.json``) can add these keys to
those of ``doc/units/model.rst``. Any of them makes the model write the
packet table, and ``resets``, ``stalls`` and ``flag_losses`` turn on the
packet checks.

=================  ===========================================================
Key                Meaning
=================  ===========================================================
``resets``         list of ``domain`` (``cap0`` to ``cap5``, ``core``, ``dec``,
                   ``hram``, ``eth``, ``eth_rx``, ``ts``, ``pin``), ``at_ms``
                   after the links start, ``length_us``, and for a link
                   ``block_start``, which asks that a BLOCK_START of the
                   link lie between 6 µs after ``at_ms`` and the end of
                   ``length_us`` and raises the slice's lower bound of
                   blocks dropped by 2
``broadcasts``     list of ``command`` (``reset``, ``start``, ``stop``) and
                   ``at_ms``
``silent``         slices that never send a message. The headend splits the
                   group's packets over the other members
``arp_ms``         times of ARP requests for the own address
``delay_band_us``  largest spread of the release offset over the case
``late_limit_us``  largest release offset of any datagram
``flag_losses``    every packet that the model loses must leave a flagged gap
``stalls``         list of ``point`` (``mac`` or ``parser`` with ``slice``),
                   ``at_ms``, ``length_us`` and the figures it is checked
                   against: ``wait_us`` for ``mac``, ``store_us``,
                   ``margin_us``, ``slots_us`` and optionally ``stop_us``
                   for ``parser`` (see Held output and records)
``slice_modes``    list by slice of ``[constellation, rate]``, or ``null``
                   for the case's own mode. Each slice's blocks are formed
                   at its own block period
``split``          ``capacity`` hands each packet to the member with the
                   fewest packets for its capacity, as a headend loads a
                   group whose members differ in mode. A group that mixes
                   capacities is refused with any other split
=================  ===========================================================

Group statistics
^^^^^^^^^^^^^^^^

A case with ``stats 1`` in ``case.txt`` reads ``stats.txt`` (``doc/units/model.rst``,
Group statistics). At each listed time the bench writes STATS_CONTROL of the
group, and after a snapshot it reads the block from STATS_PACKETS to
JITTER_LIMIT in one burst and compares every listed field with its range. The
group counters of events 4 and 5 are read with the other counters at the
end. The bench waits for the last write before it ends, so such a case runs
until its groups are idle.

============================  ==========================================================
Case                          Statistics checked
============================  ==========================================================
``a_stats``                   clear at 9.5 ms after a packet CRC error, snapshot at 16.4
                              ms in the hold of stopped slice 4 after 14 late drops of
                              slice 3 and 26 deviations over the limit, snapshot and
                              clear at 17.55 ms in the same hold after a failed frame
                              of slice 2, snapshot of the idle group; the blocks of
                              groups 1 and 2 read 0
``b_stats``                   the same in groups 0 and 1, each with its own writes
                              inside its own hold; group 2 cleared at 4 ms and disabled, so every
                              released packet is a MAC drop, with a limit that counts
                              the deviations of its later slice
``a_noise``                   clear at 3 ms, snapshot of the idle group: the failed-frame
                              estimate over 240 noisy frames
``a_faults``, ``b_faults``    clear at 3 ms, snapshot of the idle groups: the packets
                              lost at marked frames and flushes
``b_ci``                      clear at 3 ms and snapshot and clear at 13 ms, before the
                              first release: the packet of the refused block of slice 4
                              counts in group 1 alone, and the ``cap_clk[3]`` reset
                              allows 0 to 2 in group 0
============================  ==========================================================

On the RTL of commit 983b787 merged with these benches, each case ran alone
through the runner on a machine with a load average of about 25: ``a_stats``
passes with 390 checks (1,207 s), ``a_faults`` with 322 (1,100 s),
``b_faults`` with 306 (1,193 s) and ``b_ci`` with 451 (646 s). Every count
of these cases is exact except the ``cap_clk[3]`` range of ``b_ci`` (read 2).
``b_stats`` fails 2 checks: STATS_FRAME_LOSS of group 1 reads 1 in the
snapshot at 20.28 ms where 3 are due, and the group 1 counter of event 4
reads 2 where 4 are due. ``a_noise`` fails the same way, with
STATS_FRAME_LOSS 1 where 532 are due. In both, the failed frames follow an
empty data field (DFL 0, SYNCD 0xFFFF), after which the parser counts the
waiting packet and starts no estimate. Both cases are listed misses.

The checks were seen to fail. Before the RTL was merged, the statistics
registers read 0, and ``a_stats`` failed 30 checks and ``b_stats`` 51: every
nonzero statistics field and the counters of events 4 and 5, and the block
drops and absences of the idle groups, which the model then added, while the
blocks of groups 1 and 2 of variant A passed. A copy of the tree with planted fault F10 (slice
membership inverted in the register file) fails ``b_ci`` with STATS_FRAME_LOSS
2 in group 1 and 3 in group 2, where 1 and 0 are due. The merger bench failed
14 checks when the deviation was taken from the time base one cycle earlier,
on the 4 of 498 deviations whose now crosses a unit in that cycle.

Packet checks
^^^^^^^^^^^^^

Where the model cannot say which packets a reset loses, the case asks for
packet checks (``check packets``) instead of the datagram comparison. The
bench splits each datagram into its seven packets and reads the headend
number from bytes 4 to 7 of each. Then:

* every packet must equal the model's packet of that number and group
  (a packet of another group is a failure), and numbers must rise
* every packet of the model that did not arrive must lie in a loss window
  of a reset (``loss`` lines: slice or any, a range of model release times
  moved by the first datagram's offset, and a range of delivery times). A
  lost packet outside every window is a failure, so slices and groups that
  a reset does not reach must come through whole.
* where the window asks for a flag, a datagram with the RTP marker must lie
  between the first datagram after the lost packet and the datagram that
  carries the next packet of the same slice, where the parser sets its gap
  flag. After a core or pin reset the merger flags a packet dropped at
  admission on the next release in time, which can come before the lost
  packet's place in the stream, so for those two the range starts at the
  first datagram after the reset. A lost packet with no later packet of its
  slice in the checked stream is counted in a note, and its flag is not
  required, because the slice's next packet comes past the model's last
  packet, where the check ends. Such a loss still explains a marker from the
  first datagram after it up to the first datagram that carries a packet past
  the model's last one, the last datagram checked, in which the slice's next
  packet can come at the earliest.
* every marker needs a cause: a packet that the model flags, a lost packet
  as above, or a ``marker`` window, and a ``marker`` window must hold a
  marked datagram of every group
* the group packet and datagram counters must be at least what reached the
  wire since the last core reset

The check ends when every group has passed the model's last packet number,
or at ``run_ms``, and datagrams that start past the model's last packet are
not checked. A case with ``flag_losses`` also lists the packets that the
model's own receiver loses (``lost_group<g>.txt``). None of them may arrive,
and each must leave a marker from the first datagram after it to the one
that carries the next packet of its slice.

Resets of one domain
^^^^^^^^^^^^^^^^^^^^

A case lists resets by domain, start and length. The bench drives
SOFT_RESET over SPI (a level for bits 1 to 10, the 16-cycle pulse of bit 0),
the ``reset_n`` pin, or, for the RGMII receive domain, which has no reset
input of its own at the top level today, a ``force`` of
``u_clk_reset.eth_rx_rst_n``. It waits for the domain's synchronized reset to
assert and to be released, polled every nanosecond, and then makes an access
in the first clock cycle after the release:

========================  =============================================================
Reset                     Access after the release and checks
========================  =============================================================
``cap_clk[k]`` (bits 5    the link carries message bits in every cycle; SOFT_RESET and
to 10)                    GROUP_DELAY read back unchanged
``dec_clk`` (bit 1),      frames and commands from the running traffic; SOFT_RESET
``hram_clk`` (bit 2),     and GROUP_DELAY read back unchanged
``eth_clk`` (bit 3)
``ts_clk`` (bit 4)        an SPI frame writing TS_COMMAND 8 starts in the first
                          ``core_clk`` cycle, and its broadcast must follow
``core_clk`` (bit 0),     an SPI frame starts in the first ``core_clk`` cycle and must
reset pin                 read GROUP_DELAY at its reset value 202,500, then SOFT_RESET
                          reads 0 and the bench writes ``config.txt`` again. During a
                          pin reset a read frame must return 0.
RGMII receive (forced)    an ARP request sent inside the reset must not be answered,
                          and one started in the first RXC cycle after it must be
========================  =============================================================

In every case the bench asserts, sampling between clock edges, that no port
or crossing takes a transfer while the logic behind it is in reset: no
message leaves a link receiver while its ``cap_clk`` or ``core_clk`` side is
in reset, MISO stays 0 and the shell boundary buffers, the merger's record
inputs, the HyperRAM controller and the MAC are not ready during the resets
of their crossings, no decoder or parser input is ready while ``dec_clk`` is
in reset, HyperRAM CS_N does not fall and no RGMII frame starts while the
controller or the MAC is in reset, and the broadcast line stays low while
``ts_clk`` is in reset. For the reset of the far domain of a crossing the
side is allowed its three clock edges (specification, Resets): a link may
still deliver, the HyperRAM controller and the MAC may still take a command
or a word, CS_N may fall and a frame may start up to the third edge of the
side's clock after that reset asserts, what is taken then counts as dropped
with the crossing, and the bench fails when the side's ready has not fallen
after that edge. Frames cut on the wire by an ``eth_clk``, core or pin
reset, and HyperRAM transactions cut by a ``hram_clk``, core or pin reset,
are counted, not reported, until 50 µs after the release.

The model gives each reset the loss window and the counter ranges that the
specification states, and keeps the exact model counts of every slice and
group that the reset does not reach:

=================  ================================  ====================================
Reset              Packets that may be lost          Counters
=================  ================================  ====================================
``cap_clk[k]``     slice k, delivered from two       slice k crossing drop exactly 1 per
                   blocks before to three blocks     reset, blocks dropped up to 3 more,
                   after, gap flagged                packet CRC up to 2 more, absent up
                                                     to 1, framing and command errors
                                                     not bounded
``dec_clk``        any slice, delivered within       decoder crossing reset (global 11)
                   1 ms, gap flagged                 exactly 1, crossing drops up to 3
                                                     per slice
``hram_clk``       any slice, delivered within       HyperRAM crossing reset exactly 1
                   1 ms, gap flagged                 more, lost writes and read retries
                                                     not bounded
``eth_clk``        any slice, released from 500 µs   MAC packet drop at most 1, packet
                   before to 150 µs after, no flag   and datagram counters not bounded
``ts_clk``         none, a marked datagram within    reacquire exactly 1 more per group,
                   20 ms (scaled) of the reset       gaps at least 1 more
``core_clk``,      any packet released from 500 µs   restart: reacquire exactly 1 per
reset pin          before the reset and delivered    group, HyperRAM crossing reset 1,
                   before three blocks and 1 ms      ring overflow and refused writes 0
                   after it, group start flagged
=================  ================================  ====================================

The margins are the deinterleaver's two-block loss (a cut block and the
stored block it was reading out), the decoder queue and the HyperRAM
reinitialization of about 151 µs, and the datagram being built when the MAC
is reset (seven packets take about 50 µs in variant A and 240 µs in a
group of variant B). The delivery times are the model's, which lead or lag
the design by up to about 300 µs. The windows are wider than what a single
reset can lose, so these cases show that losses stay near their reset and on
the slices that it reaches, not their exact extent. The 500 µs first used
for ``dec_clk`` was 27 µs short for one packet in ``a_reset_dec_rgmii``.

Broadcasts
^^^^^^^^^^

A case can send TS_COMMAND writes in traffic. The bench decodes
``ts_broadcast`` between ``ts_clk`` edges and checks each message bit by bit
against the message format of the XCOM reference document ("XCOM: Full Mesh
Network Synchronization and Low-Latency Communication for QICK (Quantum
Instrumentation Control Kit)", section Operation and Validation), as the
specification extends it: a start bit, address 15, the command sent by the
host, 32 data bits of 0 and at least one idle bit. Each command must appear
within 20 µs of its write, none may appear that the host did not send, and
after TS_RESET the aligned counter must read 0 twice while after TS_START it
must count. The broadcast and timestamp event counters must equal the
commands sent. The output of a broadcast case is compared datagram by
datagram, so no packet may be lost and no marker added, and the release
delay may spread by at most ``delay_band``.

Held output and records
^^^^^^^^^^^^^^^^^^^^^^^

A case can hold back the merger's output or one parser's records
(``stalls``), to measure the blocking between slices that the specification
works out (Blocking between slices). The bench applies each hold with a
``force`` and measures, in every cycle of the clock concerned, the longest run
in which a word is on offer and not taken at each decoder output, each
demapper output and each parser record output. It prints these figures for
the traffic before each hold and for the hold and the 500 µs after it.

==========  ====================================================  ==================================================
Point       Forced low                                            Start
==========  ====================================================  ==================================================
``mac``     ``ts_ready`` between the shell's receive buffer and   at ``at_ms``
            the core, as a full MAC buffer holds it
``parser``  the permission of the first relay stage of the        at the first word of the next frame that enters
            slice's record bus, so the parser's ``rec_ready``     the parser after ``at_ms``, and H is counted from
            falls and the words on the way still find room        that frame's arrival
==========  ====================================================  ==================================================

An output hold must leave at most 5 words sent (3 + 2R with R = 1), no decoder
output may wait longer than 1 µs and no parser record longer than ``wait_us``
(54 µs, the specification's longest wait of a parser in service), and no
packet may be lost. For a parser hold of length H, with the store time T
(``store_us``), the slot time S (``slots_us``) and the demapper margin M
(``margin_us``):

* the parser's ``rec_ready`` stays low from 100 ns after the force
* the decoder stops for at most max(0, H − T) + 1 µs, and not earlier than
  T − 1 µs after the held frame arrived
* where the case gives the hold F (``stop_us``) from which the store is
  full, a hold longer than F must stop the decoder for more than 1 µs
* a slice whose demapper waited longer than M + 1 µs must count a crossing
  drop, and one that waited less than M − 1 µs must count none
* when H > T + S + M, frames of the three slices of that decoder may be
  lost. Their packets delivered from 1 ms before the hold to 1 ms after it
  may then be missing, each with its gap flagged, a slice that lost any of
  them must count a crossing drop, and their packet and crossing drop
  counters and the group packet, gap and datagram counters are not bounded.
  Otherwise no packet may be lost, and every counter keeps the model's
  range.

A loss is not required beyond T + S + M, because the specification gives
that figure as the shortest hold that can lose a frame, not as one that
must. F is given only where the stimulus is the specification's worst case,
since elsewhere the fifth frame can come much later than T.

Packets of the other decoder's slices may never be lost. The 1 µs covers the
few cycles in which a receive buffer of the decoder output withholds its
permission in normal flow (0.08 µs in every run below). The plusargs
``+wait_tolerance_us`` and ``+output_in_flight`` override the 1 µs and the
5 words, to show that the checks fail.

Each case takes T and M from the specification (Blocking between slices).
The held frame's latency is D(own) + 2 D(other) + 1,600 cycles with
D = E I + L, at the limit E that the frames of the held decoder reach on
their slices' credit in the case. In every stall case these slices build
full credit on frames that stop after one to four iterations, and the model
gives their frames E = G + floor(2,408 / I) from the third frame on. M is
the demappers' margin, 13.6 µs in variant A and 14.0 µs in B. S is two frame
periods at the shortest period of the held decoder's slices, 160 µs with a
4096-QAM slice on it and 192 µs with 1024-QAM, and the model refuses a case
whose ``slots_us`` differs from its modes' figure. The one-mode cases run one
mode on all three slices of the held decoder:

======================  =============  ==  ===========================  ======  ======  ======  =========
Cases                   Mode           E   Latency (cycles, µs)         T (µs)  M (µs)  S (µs)  T + S + M
======================  =============  ==  ===========================  ======  ======  ======  =========
``a_stall_parser_*``    4096-QAM 9/10  12  3 · 4,336 + 1,600 =          162.7   13.6    160     336.3
                                           14,608, 162.3
``b_stall_parser_*``    1024-QAM 9/10  13  3 · 4,688 + 1,600 =          215.0   14.0    192     421.0
                                           15,664, 174.0
======================  =============  ==  ===========================  ======  ======  ======  =========

With the cap of 800 cycles these cases took the margins at G without a
burst, 233 µs in A and 285 µs in B. The holds of 240 to 262 µs (A) and 295
and 310 µs (B) now lie between T and T + S + M, where the decoder may stop
and no frame may be lost, and the holds of 600 and 700 µs lie beyond
T + S + M.

Flow checks
-----------

``make test`` also runs the pytest files of ``tests/flow``, on samples
committed in ``tests/cases/flow``. ``test_checks.py`` runs
``flow/check_crossings.py`` and ``flow/io_budget.py`` on dumps of small
routed designs, good and bad: a bus crossed without a synchronizer, a LUT
ahead of a synchronizer, a path over one destination period, a hold
violation, a wrong clock period, a missed HyperRAM window, a clear launched
at an edge of its own clock that settles too late at a register of another
reset behind the cleared register, a register cleared through a copy of the
reset that no longer names the launching register, a missing cell figure,
and cut-off or unreadable dumps, each of which must fail. The clear check
times the registers behind a cleared register that have an asynchronous
clear of another reset; registers that the same launch clears, directly or
through a copy or synchronizer of the reset, and registers without an
asynchronous clear are counted and not timed, as in
``flow/check_reset_domains.py``. ``test_reset_domains.py`` runs
``flow/check_reset_domains.py`` on small netlists written by hand. A
synchronized crossing reset passes, and a register with an asynchronous
clear that takes data, an enable or a LUT RAM read address from a register
of its own clock cleared by another domain's reset fails, as do an
unmatched ``reset_entry`` row and an unreadable netlist. ``make
reset-domains``, a stage of ``make ci``, runs the same check on the netlist
of each variant. ``test_shell_lock.py`` compares
shell placement dumps and runs the lock end to end on a small design with a
shell and two cores, and ``test_compare_map.py`` proves
``flow/compare_map.v`` equal to the comparisons it replaces with a Yosys
equivalence check and shows that a map without the equality term fails it.

Planted faults
~~~~~~~~~~~~~~

``make faults`` applies each active row of ``flow/faults.tsv`` to a copy of
the tree and runs the row's check, and runs every check once on an unchanged
copy as its control. The controls and the faults run side by side, six at a
time (``--jobs``), each in its own copy with its own ``build/``, and the
checks of the top-level benches start first (``--first``). A fault counts
only when the control of its check passed. A fault counts as caught only
when its check runs to a failing verdict (a ``tests:`` summary with
failures, or a pin plan difference); a traceback, a missing Verilator or a
check that prints no verdict is reported as ``NO VERDICT`` and fails the
run. Before that rule, a run whose copies were taken while the tree held
merge conflict markers in ``tests/run.py`` counted F3 to F9 as caught in
under a second each. A check that runs past ``--timeout`` (2,400 s) is ended
with every process below it and is judged ``NO VERDICT`` as well.
``tests/flow/test_fault_verdict.py`` shows the rule on crashed, silent,
timed-out and failing checks. F8 (merger) and F9 (deinterleaver) were drawn
by ``flow/faults.py --draw`` in the files of the read repeat and the outage
rules before any run. On a clone of commit 9a0723d all 9 are caught, in 0 to
157 s each. F10 was drawn the same way in ``rtl/shell/group_stats.sv``, the
group statistics of the register file, with ``top_b`` as its check. No bench
reads the statistics block or group events 4 and 5 yet, so ``top_b`` does
not catch it, and ``make faults`` fails on that row until the top-level
cases check the statistics.

Results
-------

The quick set ran under ``.ci/run`` on a clean clone of commit 3d044b4, and
every bench passed. The long benches ran by hand on earlier commits with the
same RTL of their unit.

====================  ======  =============================================================
Bench                 Result  Note
====================  ======  =============================================================
ldpc_decoder          pass    409,144 checks
ldpc_decoder_long     pass    4,015,174 checks; 1024-QAM 5/6 takes 2,729 of 2,880 cycles
                              per frame at 15 iterations (it needed 2,902 at 16 before the
                              budget counted the schedule's two extra cycles)
hyperram_model        pass
hyperram_ctrl         pass    see Read training, lock and buffers for the present run
hyperram_ctrl_long    pass    as above
link_rx               pass    longest delivery 98 ns after the last data bit
link_rx_long          pass    200,000 messages per clock setting
deinterleaver         pass
slice_demap           pass    frames offered in the first cycle after a reset are lost,
                              which the unit document allows
bb_parser             pass
merger                pass
eth_mac               pass
spi_regs, spi_regs_b  pass
timestamp             pass    ``command_busy`` is now 1 in reset (it first failed here)
top_a                 pass    ``a_basic``, 76 datagrams bit-exact, counters in range
top_b                 pass    ``b_basic``, three groups bit-exact, counters in range
====================  ======  =============================================================

The top-level fault cases ran by hand on commit 34adf82, outside the
runner, each about 8 minutes: ``a_stop`` (378 checks), ``a_noise`` (384) and
``a_skew`` (200) pass. ``a_faults`` and ``b_faults`` first failed one
counter check each: the packet CRC error counter of one slice (0x468 and
0x528) read 1 where the model allowed 0. The model was wrong. When a block is
refused, the last packet of the block before it waits for its CRC, which
comes from the first packet of the block after it, so it fails, is dropped
and is counted, as ``doc/units/bb_parser.rst`` requires. The expected header
and packet CRC counts now come from the model's own parser, and the model
also applies the parser flush that each relock gives (a new case,
``a_relock``, has an outage right after a complete block). Regenerating the
earlier cases changed only those two counters. On commit ead59a1,
``a_faults`` (284 checks) and ``b_faults`` (250) pass, and ``a_relock``
(286) passes with the new model and fails from datagram 29 with the old
one. A copy of the parser with its packet CRC event tied to 0 fails
``a_faults`` on counter 0x468. Without the
RWDS lag, every packet read back from the HyperRAM model is wrong, as in
``hyperram_ctrl``.

Top-level cases
~~~~~~~~~~~~~~~

On the release RTL (a clone of commit c1e6dcf, whose RTL is that of fe2a789)
all 36 cases of ``tests/cases/top`` ran in eight groups side by side, each
group with ``python3 tests/run.py --only top_a`` or ``top_b`` and ``--case``
naming its cases. 34 pass, and ``a_stall_parser_262`` and
``b_stall_parser_310`` fail as listed misses; the groups took 42 to 58 minutes each on a
loaded machine. The table below gives the run of each case before that.

Each case below ran on its own, outside the runner, with the bench built by
``tests/run.py`` and the case folder written by the model, three at a time
on a shared machine (wall times of 6.5 to 17 minutes each, ``a_ci`` 390 s and
``b_ci`` 409 s on the last run). The
commit is the one whose bench and model ran. Checks count every passed
comparison, packet, counter and assertion sample that reported.

======================  ====================================================  ========================================
Case                    What it checks                                        Last run
======================  ====================================================  ========================================
``a_ci``                quick set: refused block, outage, ``cap_clk[0]`` and  pass, 604 checks, 44 of 490 packets lost
                        ``eth_clk`` resets, two ARP requests, links at ±100   in windows, 4d481d9
                        ppm
``b_ci``                quick set: the same in three groups, ``cap_clk[3]``   pass, 401 checks, 37 of 280 packets lost
                        reset                                                 in windows, 4d481d9
``a_reset_links``       SOFT_RESET bits 5 to 10, each ``cap_clk[k]`` alone,   pass, 871 checks, 245 of 756 packets
                        0.8 ms apart                                          lost in windows, b4a2cb7 (1)
``b_reset_links``       the same in variant B                                 pass, 517 checks, 95 of 147 packets of
                                                                                      group 2 lost in windows, 9d3b6a0 (5)
``a_reset_shell``       ``eth_clk`` (bit 3) and ``ts_clk`` (bit 4) alone, a   pass, 860 checks, b4a2cb7
                        TS_RESET in the first cycle after the ``ts_clk``
                        reset
``b_reset_shell``       the same in variant B                                 pass, 603 checks, b4a2cb7
``a_reset_hram``        ``hram_clk`` alone (bit 2)                            pass, 861 checks, 1 of 756 packets lost
                                                                              in the window, e91235a
``b_reset_hram``        the same in variant B                                 pass, 602 checks, 2 of 161 packets of
                                                                              group 1 lost in the window, with the
                                                                              gap marks per slice
``a_reset_dec_rgmii``   ``dec_clk`` alone (bit 1), and the RGMII receive      pass, 643 checks, fedeed9 (3)
                        domain alone (forced) with ARP requests inside and
                        after it
``b_reset_dec_rgmii``   the same in variant B                                 pass, 510 checks, fedeed9 (3)
``a_reset_core``        SOFT_RESET bit 0 at 4.5 ms and the reset pin at 19    pass, 3,165 checks, 1855858
                        ms, SPI frames in the first cycle after each
``b_reset_core``        the same in variant B, the pin at 20 ms               pass, 2,078 checks, 9e2a862
``a_broadcast``         TS_RESET, TS_START, TS_RESET, TS_START in traffic,    pass, 276 checks, 1b4cbe0
                        datagrams exact (R6)
``b_broadcast_qam256``  256-QAM 2/3 in three groups (R4), with TS_RESET,      pass, 251 checks, 1855858
                        TS_START, TS_STOP, TS_START
``a_silent``            slice 3 silent from power-up, late limit 20 ms (V4)   pass, 288 checks, 1b4cbe0
``b_silent``            slice 4 of group 1 silent from power-up (V4)          pass, 305 checks, 1b4cbe0
``a_lost_block``        a refused block whose loss the CRC byte misses,       pass, 857 checks, 3ef8823 (3)
                        every lost packet flagged
``a_relock_start``      ``cap_clk[2]`` reset for 10 µs over a BLOCK_START     pass, 861 checks, 81 of 756 packets
                        (A5), 2 or 3 blocks dropped on slice 2                lost in windows, 507bff2 (4)
``b_relock_start``      the same on ``cap_clk[4]`` in variant B               pass, 602 checks, 507bff2
``a_stall_mac``         ``ts_ready`` held low for 67 µs at 14.5 ms and 200    pass, 792 checks, no packet lost (9)
                        µs at 16 ms, 4096-QAM 9/10 at load 1.0
``a_stall_parser_240``  parser 1 held for 240 µs from a frame's arrival,      pass, 779 checks, no frame lost (9)
                        between T = 162.7 µs and T + S + M = 336.3 µs
``a_stall_parser_250``  the same for 250 µs                                   pass, 779 checks, no frame lost (9)
``a_stall_parser_262``  the same for 262 µs                                   pass, 779 checks, no frame lost (9)
``a_stall_parser_600``  the same for 600 µs, beyond T + S + M                 pass, 780 checks, no frame lost (9)
``b_stall_mac``         the output holds of ``a_stall_mac`` in three groups   pass, 596 checks, no packet lost (9)
                        of variant B at 1024-QAM 9/10, at 15 and 16.5 ms
``b_stall_parser_295``  parser 4 held for 295 µs, between T = 215.0 µs and    pass, 583 checks, no frame lost (9)
                        T + S + M = 421.0 µs
``b_stall_parser_310``  the same for 310 µs                                   pass, 583 checks, no frame lost (9)
``b_stall_parser_700``  the same for 700 µs, beyond T + S + M                 pass, 584 checks, no frame lost (9)
======================  ====================================================  ========================================

(1) The bench lacked the ``+plant_in_reset`` and timing override plusargs,
which the case does not use. (2) With
the gap flag range from the reset for every reset, which 4d481d9 narrowed
again, so the flags of these losses were checked more loosely than the
table above says. (3) On the merged RTL: the lost-block marking of the parser,
the RGMII receive reset of the MAC and the decoder crossing reset event
(commit fedeed9) made these cases pass, and they left the list of misses.
The first runs, on the RTL before those changes, are described below.
(4) With the deinterleaver of commit 706bb6a, which ignores ``link_sync`` and
the sequence number, the case fails on counter 0x494 (0 blocks dropped, 2 to
3 expected) with 41 packets lost. On commit 507bff2 ``a_reset_links`` passes
with 303 of 756 packets lost in its windows, more than before because every
link reset now drops two blocks. (5) Passed on commit 9e2a862. Since every
link reset drops two blocks, the resets of links 2 and 5 lose packets 59 to
146 of group 2, up to the model's last packet. The next packets of those
slices (153 to 156) share the marked datagram 7 with packets 54, 56 and 58.
The marker is right, because the specification puts the gap flag on the
next record of a slice after a lost block and the RTP marker on the first
datagram after the gap. The bench found no cause for it on commit 3eafcc4,
since the lost packets have no later packet of their slice in the checked
stream, and the case was a listed miss. The check now takes such a loss as
the cause of a marker up to the first datagram past the model's last packet
(Packet checks), and the case passes with the bench of commit 8e37c44 on the
RTL of 9d3b6a0. ``a_ci`` (603 checks) and ``b_ci`` (403) pass with the same
bench. The other top-level cases were not run again after the change.
(6) Through the runner (``python3 tests/run.py --build build/tests --only
top_a --case "tests/cases/top/a_stall_*.json"``, and the same for ``top_b``),
each case in 370 to 410 s of wall time, both benches side by side on a shared
machine (1,641 s and 1,651 s for the four cases of each, with the build).
(7) With the store figures of the 32-lane decoder (233 µs in A, 285 µs in
B), through the runner on a 32-lane RTL that is not in the history, in four groups side by side with
the mix cases. With 233 µs the 250 µs hold lies over the margin of variant
A, loses nothing and is a listed miss, and the 240 µs case takes its place
under the margin. Every other ``a_*`` and ``b_*`` case ran on a
later such RTL in seven groups (``--case`` with five or six files each, 2,573 to
4,241 s per group): all pass but the listed misses.
All 49 cases, these and the worst-mix cases, ran again on the RTL
of commit 0e141bc (with the last timing changes) in ten groups, 1,949 to
3,335 s each: all pass but the seven listed misses.
(8) On the decoder with sixteen frame slots, the serial iteration pool and
K = 2,408 (RTL of commit 66e90fe), with T at the limit E of full credit
(Held output and records). Every ``a_stall_*`` and ``b_stall_*`` case ran
through the runner in three calls per variant with two cases at a time
(``python3 tests/run.py --build build/ta --only top_a --build-jobs 2
--case-jobs 2 --case "..."``), 1,094 and 1,116 s for four cases, 1,745 and
1,770 s for seven and eight, and 304 and 305 s for one, each with the build,
on a shared machine. The other top-level cases were not run on this RTL.
(9) On the RTL of commit 8dcc5f2 (the sixteen-slot decoder of note 8 with the
later parser changes), with the checks of T + S + M and F (Held output and
records). All 27 ``a_stall_*`` and ``b_stall_*`` cases ran through the runner
in one call per variant, the two calls side by side with two cases at a time
(``python3 tests/run.py --build build/ta --only top_a --jobs 1 --build-jobs 2
--case-jobs 2 --case "tests/cases/top/a_stall_*.json"``, and the same for
``top_b``), 2,190 s for the 14 cases of A and 2,149 s for the 13 of B, each
with the build, on a shared machine. Every case passes, and
none is a listed miss. The quick set (``python3 tests/run.py --quick --jobs
2 --build-jobs 2 --case-jobs 2``) passed on commit cc349dc, 39 benches with
``a_basic``, ``a_ci``, ``b_basic`` and ``b_ci`` among them. The other
top-level cases were not run on this RTL.

Notes on the runs:

* ``a_reset_hram`` and ``b_reset_hram`` first showed a miss that no unit
  bench saw: after a ``hram_clk`` reset alone at 5 ms, variant A never
  released a packet and variant B stopped after a few datagrams. A trace
  of the top-level bench showed a command and 16 write words left in the
  shell's receive buffers at the restart, which the controller ran once it
  was ready, so every later record was written 16 words off. The buffers
  are now reset with the controller's crossing. ``b_reset_hram`` then failed
  one check: the reset lost two records of slice 4, the merger marked only
  the oldest and kept one mark per group, and the gap flag landed on a packet
  of slice 1 between them. The merger now marks each slice at its newest
  lost record, and the restart case of ``merger_spec_a`` checks the gap after
  the newest lost record of each slice (it fails on the earlier merger).
* ``a_reset_dec_rgmii`` fails for the two reasons it was written for: the
  six packets of slice 2 that a ``dec_clk`` reset drops leave no marker
  before the next packet of that slice, and the ARP request sent inside the
  forced reset of the RGMII receive domain is answered (2 replies where 1
  was expected, also on counter 0x5F4). The decoder crossing reset counter
  (0x60C) reads 0 where the interface names the event, in both variants.
* ``a_lost_block`` uses seed 124 and refuses block 3 of slice 0, where the
  CRC byte after the lost packets matches by chance (the model's parser
  counts no packet CRC error on that slice). Its 40 lost packets leave no
  marker in the 29 datagrams up to the next packet of slice 0.
* The first runs of ``a_reset_core`` and ``b_reset_core`` failed on the
  bench: the gap flag of a packet dropped at admission after a restart was
  sought only after the lost packet's place, and the HyperRAM model reported
  the transaction that the reset pin cut. Both were changed in commit
  1855858, which let the flag come from the first datagram after any reset.
  That also let the group start flag of ``a_reset_dec_rgmii``, whose reset
  comes before the first release, stand for its ``dec_clk`` losses, so
  commit 4d481d9 keeps the wider range for core and pin resets only. On that commit ``b_reset_core`` still failed one packet, released
  155 µs before the reset pin in the datagram that its group was building,
  and commit 9e2a862 starts the restart window 500 µs early, as for
  ``eth_clk``. The first run of ``b_ci`` failed because the ``eth_clk`` window
  did not cover the datagram being built in a slow group of variant B (about
  240 µs), and the first run of ``b_reset_links`` on a marker in a datagram
  past the model's last packet.
* The release offset against the model is constant within a case to under
  1 µs without resets (``a_broadcast``: −101.1 to −100.5 µs across four
  broadcasts), moves by about 10 µs over a ``ts_clk`` reset of 4 µs
  (``a_reset_shell``: −104.1 to −94.6 µs), and is −103 µs for the silent
  member case, so the group was not held at its start.

Relock flush
^^^^^^^^^^^^

The parser is flushed at the end of every outage, in stream order
(specification, Lost blocks and frames). Three cases show the outages that
end without a LOCK with locked = 1 and a LOCK 1 sent as status in traffic.
Each has slice 0 alone in variant A at 16-QAM 9/10, 70% load and clean cells,
and blocks 0 and 1 are read out before the outage. Without a record ahead of
the outage the relock flag of the first lock after reset would stay pending
in the earlier RTL, which then passes (seen with the outage after block 1).

======================  ==============================================  =================================  ===============
Case                    Link                                            RTL of a0f4ef0                     Merge 2debced
======================  ==============================================  =================================  ===============
``a_relock_flag``       LOCK 0 after block 2, the BLOCK_START of        fail 2: record 0 has flags 04      pass, 39 checks
                        block 3 ends the outage                         (00 due), record 7 (packet 18) 01
                                                                        (05 due)
``a_relock_timeout``    1.44 ms of silence after block 2, block 3 not   fail 2: record 0 04, record 7      pass, 35 checks
                        sent, the BLOCK_START of block 4 ends the       (packet 27) 01
                        time-out
``a_relock_status``     as ``a_relock_flag``, and LOCK 1 ahead of cell  fail 9: datagrams 2 to 5 differ,   pass, 39 checks
                        2,880 of block 5                                datagram 2 marked, counter 0x584
                                                                        reads 3 (2 due), record 19
                                                                        (packet 32) 05 after a hole, and
                                                                        records 0 and 7 as above
======================  ==============================================  =================================  ===============

The RTL of a0f4ef0 ran with the bench and model of this change. There the
first record of every slice carries the relock flag of the first lock, which
the model no longer gives, so the earlier cases would fail the record check
too. That was seen in the three cases above only. On the merge of the stream
order flush (commit 3b298c2) with this change, the cases below ran through the
runner, three at a time on a shared machine (top_a 1,712 s for nine cases,
top_b 942 s for four, each with its build). Every record outside a window
carries the model's flags. On the later merge 9b780f8, with the side reset
and parser estimate changes that followed, every case gave the same counts
and the same failure (top_a 1,398 s, top_b 763 s).

======================  ===============  ===================================
Case                    Result           Records in the rings (near a reset)
======================  ===============  ===================================
``a_relock``            pass, 294        2,052
``a_relock_start``      pass, 867        2,065 (72)
``a_faults``            pass, 328        2,592
``a_lost_block``        pass, 863        2,093
``a_reset_core``        pass, 3,171      3,875 (1,180)
``a_reset_links``       pass, 877        1,843 (521)
``b_relock_start``      pass, 608        1,458 (47)
``b_faults``            pass, 312        1,916
``b_reset_core``        pass, 2,084      2,636 (794)
``b_reset_links``       fail 1 of 524    1,274 (340)
======================  ===============  ===================================

``b_reset_links`` fails the port assertion ``link 4 delivers a message while
its crossing is in reset`` at 5,293.7 µs, in the ``cap_clk[4]`` reset. A
second run with the time since the fall of ``cap_rst_n[4]`` in the message
put the sample 5 ns after the fall, before the next ``core_clk`` edge. The
specification (Resets) lets a port take a transfer in the first edges of its
clock after another domain's reset asserts, and the assertion of that bench
did not allow for it. On the merge 2ce0d77, whose bench allows the far reset's
edges, ``b_reset_links`` passes with 523 checks and the same 1,274 records
(340 near a reset), and the three relock cases pass with 39, 35 and 39
checks. The other cases of the table were not run on that merge. The other
top-level cases, the unit benches and the netlist smoke test were not run
with the record check.

Measured blocking
^^^^^^^^^^^^^^^^^

The bench notes of the stall runs on the present RTL (note 9) give the
figures below. Frame times count from the arrival of the held frame, and a
time in parentheses is that of the first frame that entered the parser after
the hold ended. T + S + M is 336.3 µs in variant A and 421.0 µs in variant B.

======================  ======  =======================  ================  ===============  ==================
Case                    H (µs)  Frames entering the      Decoder stopped   Longest          Frames lost
                                store (µs)               (µs, from µs)     demapper wait
                                                                           (µs)
======================  ======  =======================  ================  ===============  ==================
``a_stall_parser_240``  240     80, 160, 240, (320)      no                1.11             none
``a_stall_parser_250``  250     80, 160, 240, (320)      no                1.11             none
``a_stall_parser_262``  262     80, 156, 236, (316)      no                1.11             none
``a_stall_parser_600``  600     80, 160, 244, (605)      279.5 from 325.9  1.11             none
``b_stall_parser_295``  295     100, 192, 288, (384)     no                1.13             none
``b_stall_parser_310``  310     96, 192, 288, (384)      no                1.54             none
``b_stall_parser_700``  700     96, 192, 288, (705)      321.1 from 384.1  1.50             none
======================  ======  =======================  ================  ===============  ==================

"No" means that no decoder output waited longer than 0.08 µs, as in the
traffic before the hold. On the decoder with eight slots the holds of 600
and 700 µs stopped the decoder for the same 280 and 321 µs, the demappers
then waited 121 to 161 µs (A) and 107 to 176 µs (B), and every slice of the
held decoder lost two or three frames, counted as crossing drops and
flagged.

==================  ========  ======================  ====================  ===================
Case                Hold      HyperRAM writes and     Longest parser        Longest decoder
                    (µs)      reads in the hold       record wait (µs)      output wait (µs)
==================  ========  ======================  ====================  ===================
``a_stall_mac``     67        13, 0                   0.57                  0.08
``a_stall_mac``     200       28, 0                   0.50                  0.08
``b_stall_mac``     67        12, 0                   0.15                  0.08
``b_stall_mac``     200       25, 0                   0.00                  0.08
==================  ========  ======================  ====================  ===================

The merger wrote records of every slice during the output holds and read
none, as the specification describes, and no parser waited longer than in
traffic without a hold (up to 0.82 µs). The 200 µs holds delayed the output
by about 190 µs, the largest release offset against the model being 179.3
µs in variant A and 168.3 µs in variant B, against about −13 µs and −23 µs
without a hold.

Notes on these runs:

* No parser hold loses a frame, and every one meets its expectation. The
  holds of 600 and 700 µs, beyond T + S + M, stop the decoder for 279.5 and
  321.1 µs, and its free slots carry the stop without a demapper waiting.
  Under the earlier rule, which required a loss beyond T + M, all seven
  were listed misses. In this traffic every frame stops decoding after two or
  three iterations, and the decoding latency hardly varies, so the fifth
  frame of a slice enters the parser four frame periods after the first
  (320 µs in A, 384 µs in B) and not at T. The worst case, in which the held
  frame waits behind two frames that run to their limit while the next
  frames stop early, is driven by the ``a_stall_worst_*`` and
  ``b_stall_worst_*`` cases (Worst case of a parser hold).
* The sixteen slots take the whole stop of 280 µs (A) and 321 µs (B) in one
  mode. With eight slots the demappers began to wait 124 µs and 149 µs
  after the decoder stopped.
* The first run of ``b_stall_parser_700`` held parser 4 from 5.0 ms. The
  frames after the held one carried no packet, because at load 1.0 the
  model's headend leaves the last frames of each block of 17 frames padded,
  so the parser finished them without sending a record. Six frames entered
  the store in 480 µs, the decoder stopped 576 µs after the first for 128
  µs, no demapper waited, and the loss check failed. The parser cases of
  variant B therefore start at 5.25 ms, after such a gap.

Worst mix of modes
^^^^^^^^^^^^^^^^^^

Decoder k serves slices 3k to 3k + 2 (``rtl/core/c2rx_core.sv``), so the
``a_stall_mix_*`` cases put the mix on decoder 0 and the ``b_stall_mix_*``
cases on decoder 1. Two slices of that decoder run 16-QAM 9/10 (slices 0 and
2 in A, 3 and 5 in B), and the held slice and every other slice run the
variant's highest mode at 9/10 (4096-QAM at 38 dB in A, 1024-QAM at 33 dB in
B). The packets of each group are split by capacity, so a 16-QAM member
carries fewer packets than the others (164 against 479 in A, 151 and 164
against 445 in B).

At these Es/N0 a 16-QAM frame stops after one iteration, so each case spoils
one frame of each 16-QAM slice (``bad_frames``). A frame of random cells runs
to its limit of 20 iterations, 7,184 cycles with loading, which is the frame
that the specification puts ahead of the held one in the worst mix. The
skews place the last cells of the two spoiled frames 8 µs and 4 µs before
those of a frame of the held slice, and ``at_ms`` lies between the arrival of
that frame and the arrival of the frame before it, so the hold starts at the
frame that waits behind both. The spoiled frames lose their packets in the
model too, so the output is still compared datagram for datagram. The cases
of one variant share their seed and stimulus and differ only in the hold.

The latency of the held frame is two 16-QAM frames at 20 iterations, its own
frame at the limit E of full credit and the largest unloading spread of
1,600 cycles, and the fifth frame can arrive four frame periods after the
first less that latency and the 5 µs of an early stop.

=======  ======================  ===============================  ======  ======  ======  =========
Variant  Held slice, E           Latency (cycles, µs)             T (µs)  M (µs)  S (µs)  T + S + M
=======  ======================  ===============================  ======  ======  ======  =========
A        1, 4096-QAM 9/10, 12    2 · 7,184 + 4,336 + 1,600 =      99.4    13.6    160     273.0
                                 20,304, 225.6
B        4, 1024-QAM 9/10, 13    2 · 7,184 + 4,688 + 1,600 =      159.5   14.0    192     365.5
                                 20,656, 229.5
=======  ======================  ===============================  ======  ======  ======  =========

In variant B a 1024-QAM 9/10 frame on full credit runs 13 iterations of 352
cycles with L = 112 (4,688 cycles) and comes every 96 µs, so
T = 4 · 96 − (229.5 − 5) = 159.5 µs, against 215.0 µs with every slice in
that mode. With the cap of 800 cycles the mix cases took the figures at G,
123 µs in A and 183 µs in B. M is the held slice's margin. The 16-QAM slices
send 4 words per block of 16 µs and could wait 15.2 µs, but the bench gives
all three slices of the held decoder one M, so their demapper check is
1.6 µs stricter than the specification.

The model's checks (``python3 -m model.c2rx.checks``) include the capacity
split of a group of two 16-QAM and four 4096-QAM members: after 8 ms no
member holds more than one of its blocks of packets that its frames have not
carried (0.45 blocks at most). An even split of the same group is caught with
7.85 blocks, and a 4096-QAM member is refused in variant B. Without
``slice_modes`` the model writes every earlier case as before: all 38
``a_*`` and ``b_*`` cases were written again and compared byte for byte.

The cases ran through the runner on the present RTL, as the one-mode cases
(note 9 of Top-level cases), with the frame times and stops of the run on
the RTL of note 8. On the earlier RTL with eight
slots and a cap of 800 cycles they gave the same frame times and stops. Frame
times count from the arrival of the held frame, and a time in parentheses is
that of the first frame that entered the parser after the hold ended.

======================  ======  =======================  ================  ===============  ==============  ==================
Case                    H (µs)  Frames entering the      Decoder stopped   Longest          Frames lost     Result
                                store (µs)               (µs, from µs)     demapper wait    (by slice)
                                                                           (µs)
======================  ======  =======================  ================  ===============  ==============  ==================
``a_stall_mix_none``    .       .                        .                 .                none            pass, 252 checks
``a_stall_mix_110``     110     10.3, 19.5, 93.1,        no                0.87             none            pass, 653 checks
                                (167.2)
``a_stall_mix_140``     140     10.3, 19.5, 93.1,        no                0.87             none            pass, 653 checks
                                (167.2)
``a_stall_mix_300``     300     10.3, 19.5, 93.1,        138.8 from 167.3  0.89             none            pass, 654 checks
                                (306.0)
``a_stall_mix_600``     600     10.3, 19.5, 93.1,        438.8 from 167.3  0.94             none            pass, 654 checks
                                (606.0)
``b_stall_mix_none``    .       .                        .                 .                none            pass, 206 checks
``b_stall_mix_170``     170     6.7, 39.6, 135.6,        no                0.82             none            pass, 478 checks
                                (235.6)
``b_stall_mix_200``     200     6.7, 39.6, 135.6,        no                0.82             none            pass, 478 checks
                                (235.6)
``b_stall_mix_360``     360     6.7, 39.6, 135.6,        130.1 from 235.6  1.10             none            pass, 479 checks
                                (365.7)
``b_stall_mix_700``     700     6.7, 39.6, 135.6,        470.1 from 235.6  1.10             none            pass, 479 checks
                                (705.7)
======================  ======  =======================  ================  ===============  ==============  ==================

"No" means that no decoder output waited longer than 0.10 µs, as in the
traffic before the hold. The demappers of the other decoder waited no longer
than in the traffic before the hold in every case.

Every case passes. No hold loses a frame, those under T + S + M (273.0 µs
in A, 365.5 µs in B) as required, and those beyond it (300 and 600 µs in A,
700 µs in B) as the rule allows. Under the earlier rule, which required a
loss beyond T + M, six of them were listed misses.

The held frame reached its parser 164 µs after its last cell left the
model's deinterleaver in both variants, where the arithmetic allows 225.6
and 229.5 µs, and the fifth frame entered 167 µs (A) and 236 µs (B) after
the held one, against T = 99.4 and 159.5 µs. The spoiled
frames ran their 20 iterations, but the first of them started 8 µs before the
held frame was complete, the held slice's frames stop after two to four
iterations in the model (about 1,000 cycles, against 4,336 and 4,688 at the
limit of full credit), and the fifth frame took about 11 µs (A) and 15 µs (B)
where the arithmetic takes 5 µs. The frames behind the held one also waited
behind the spoiled frames and entered the store within 20 µs (A) or 40 µs (B)
of it, so the store fills early, but the fifth frame does not come sooner.

The frame slots take much more of a stop in the mix than in one mode,
because the 16-QAM slices complete a frame only every 240 µs. The holds of
300 and 360 µs stopped the decoder for 139 and 130 µs, and no demapper
waited. With eight slots ``a_stall_mix_600`` and ``b_stall_mix_700`` lost
five and four frames, and the demappers began to wait about 236 µs and
287 µs after the decoder stopped. Each of the eight added slots holds one
more frame, and the three slices of the held decoder complete one every
48 µs in the mix of A and every 53 µs in that of B, so by this count the
demappers wait from about 236 + 8 · 48 = 620 µs (A) and 287 + 8 · 53 =
711 µs (B) after the decoder stops. A hold in the mix then loses a frame
from about 167 + 620 + 13.6 = 801 µs in A and 236 + 711 + 14 = 961 µs in B.
These are estimates and were not run.

Worst case of a parser hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``a_stall_worst_*`` and ``b_stall_worst_*`` cases drive the mix of the
specification's shortest margins. The held slice runs 4096-QAM 5/6 (slice 1
in A) or 1024-QAM 4/5 (slice 4 in B), the other two slices of its decoder run
16-QAM 9/10, and every other slice runs 4096-QAM 9/10 or 1024-QAM 9/10. At
the cases' Es/N0 of 46 dB (A) and 40 dB (B) every ordinary frame stops after
one iteration, so the held slice has full credit from its third frame, and
a frame behind no other reaches its parser about 5 µs after its last cell.

One frame of each 16-QAM slice is spoiled and runs 20 iterations (7,184
cycles). The held frame is a ``hard_frames`` frame, with noise at 32.8 dB (A)
or 26.8 dB (B) drawn so that its first clean iteration is its limit on full
credit, 6 + floor(2,408 / 344) = 13 in A and 8 + floor(2,408 / 340) = 15 in
B. It therefore decodes for 4,584 or 5,252 cycles and still carries its
packets. A spoiled held frame would not hold the parser, because a frame that
is not ok is dropped without records and its store slot is free at once. The
skews put the last cells of the two spoiled frames 5.0 and 2.5 µs before that
of the held frame in the model, so the held frame waits behind both.

========  ========================  =====================  ================  =============================
Variant   Spoiled frames            Held frame             Last cells (µs)   Holds (µs)
          (slice, block, frame)     (slice, block, frame)
========  ========================  =====================  ================  =============================
A         0, 2, 2 and 2, 2, 1       1, 1, 12               5,139.6,          95, 112, 125, 900
                                                           5,142.1, 5,144.6
B         3, 1, 4 and 5, 2, 0       4, 2, 2                5,379.9,          151, 169, 183, 1,000
                                                           5,382.4, 5,385.0
========  ========================  =====================  ================  =============================

T, M and S are the specification's for the held slice's mode beside two
16-QAM 9/10 slices:

=======  ======================  ===============================  ======  ======  ======  =========  ======
Variant  Held slice, E           Latency (cycles, µs)             T (µs)  M (µs)  S (µs)  T + S + M  F (µs)
=======  ======================  ===============================  ======  ======  ======  =========  ======
A        1, 4096-QAM 5/6, 13     2 · 7,184 + 4,584 + 1,600 =      96.6    13.6    160     270.2      119.4
                                 20,552, 228.4
B        4, 1024-QAM 4/5, 15     2 · 7,184 + 5,252 + 1,600 =      153.2   14.0    192     359.2      176.0
                                 21,220, 235.8
=======  ======================  ===============================  ======  ======  ======  =========  ======

The bench times a hold from the held frame's first word, while the
specification's latency runs to its last, so in this stimulus the fifth
frame enters the store T plus the unloading spread of 1,600 cycles (17.8 µs)
after the first word when it comes after the 5 µs of an early stop. The
early stop is given only as about 5 µs, so one more early stop is allowed
for it, and the store is full by F = T + 17.8 + 5 µs. The holds are these:

* 95 and 151 µs lie under T and must stop no decoder for more than 1 µs.
* 112 and 169 µs lie just over T + M, the loss threshold before the free
  slots were counted, and must lose nothing.
* 125 and 183 µs lie over F and a few microseconds beyond the fifth frame
  of the earlier runs (119.9 and 177.6 µs), so they must stop the decoder,
  which its free slots then carry without a loss.
* 900 and 1,000 µs lie beyond T + S + M and may lose frames, each counted
  as a crossing drop and flagged.

The cases ran on the present RTL with the other stall cases (note 9 of
Top-level cases).

=======================  ======  =======================  ================  ===============  ==============  ===================
Case                     H (µs)  Frames entering the      Decoder stopped   Longest          Frames lost     Result
                                 store (µs)               (µs, from µs)     demapper wait    (by slice)
                                                                            (µs)
=======================  ======  =======================  ================  ===============  ==============  ===================
``a_stall_worst_95``     95      8.3, 9.4, 45.0, (120.0)  no                1.10             none            pass, 639 checks
``a_stall_worst_112``    112     8.3, 9.4, 45.0, (120.0)  no                1.10             none            pass, 639 checks
``a_stall_worst_125``    125     8.3, 9.4, 45.0, (130.4)  10.5 from 120.0   1.10             none            pass, 641 checks
``a_stall_worst_900``    900     8.3, 9.4, 45.0, (905.4)  785.5 from 120.0  0 to 145.3       0, 2, 1         pass, 643 checks,
                                                                                                             10 of 532 packets
                                                                                                             lost in windows
``b_stall_worst_151``    151     6.9, 9.1, 81.6, (177.6)  no                1.10             none            pass, 464 checks
``b_stall_worst_169``    169     6.9, 9.1, 81.6, (177.6)  no                1.10             none            pass, 464 checks
``b_stall_worst_183``    183     6.9, 9.1, 81.6, (189.4)  11.8 from 177.7   1.10             none            pass, 466 checks
``b_stall_worst_1000``   1,000   6.9, 9.1, 81.6,          828.8 from 177.7  6.6 to 149.9     0, 2, 0         pass, 467 checks,
                                 (1,006.4)                                                                   6 of 140 packets of
                                                                                                             group 1 lost in
                                                                                                             windows
=======================  ======  =======================  ================  ===============  ==============  ===================

"No" means that no decoder output waited longer than 0.10 µs. The lost
frames were counted as crossing drops on the slices that lost packets, and
every lost packet left its gap flag. In ``b_stall_worst_1000`` the 16-QAM
slices waited 9.4 and 6.6 µs, under their margin, and dropped nothing.

Every case passes, and none is a listed miss. The holds of 125 and 183 µs
stop the decoder 120.0 µs (A) and 177.7 µs (B) after the held frame's first
word, which is where the fifth frame comes. That is 0.6 and 1.7 µs later
than F, because the held frame's first word reached its parser 206.9 µs (A)
and 213.6 µs (B) after its last cell in the model, 3.7 and 4.4 µs sooner
than the specification's latency less the unloading spread, and the fifth
frame took about 7 µs, under the 10 µs that F allows. A hold between F
and that point would therefore fail the stop check in this stimulus. The
store time measured from the first word is thus 23.4 and 24.5 µs above T,
of which 17.8 µs is the unloading spread that the specification counts to
the held frame's last word. Under the earlier rule the holds of 112 and
169 µs, just over T + M, were listed misses, because they lost no frame.

Once the decoder stops, its free slots take the stop. In the long holds the
demappers began to wait about 640 µs (A) and 679 µs (B) after the decoder
stopped, so a hold in the worst case loses a frame from about
120 + 640 + 13.6 = 774 µs in A and 178 + 679 + 14 = 871 µs in B, against
T + S + M of 270.2 and 359.2 µs. The free slots lasted three to four times S,
because the slices did not start their frames in step as the bound on S
assumes.

How the top-level checks were seen to fail
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each check of the top-level bench was seen to fail on a bad input:

* ``+plant_in_reset`` forces the port behind a reset ready (or a link
  message valid) while the reset lasts. On ``a_ci`` (commit 1855858,
  ``+time_limit_ms=15``) the first of 40 printed failures is ``link 0
  delivers a message while its crossing is in reset`` at 3.938 ms, during
  the ``cap_clk[0]`` reset.
* ``a_broadcast`` with ``+flip_expected +delay_band=0.1 +late_limit=-200``
  (commit 1855858) fails with 79 counted failures: datagram 3 differs at
  byte 20, broadcast 1 does not carry the inverted command, each of the 76
  datagrams arrives later than −200 µs after the model, and the delay spread
  of 0.6 µs exceeds 0.1 µs (counted, not printed, past the 40-message limit).
* The packet checks failed on the design itself: ``a_lost_block`` on
  unflagged losses, the first run of ``b_ci`` on losses outside every
  window, ``a_reset_hram`` on a group that sent nothing, and the reset cases
  on the decoder crossing reset counter (0x60C) and the ARP reply counter
  (0x5F4). The first runs of ``b_reset_links`` failed on a marker whose
  cause lay past the end of the expected stream, a limit of the check that
  is now removed (Top-level cases, note 5).
  ``a_ci`` with ``+flip_expected`` (commit 1855858) fails on ``group 0
  packet 22 differs from the model``.
* ``+plant_marker=<group>:<datagram>`` sets the RTP marker of one received
  datagram. ``b_reset_links`` with ``+plant_marker=2:1``, on the bench of
  commit 8e37c44, fails once with ``group 2 datagram 1 (15593.9 us) has a
  marker that no loss or reset explains``, in the group whose 95 losses run
  to the end of the expected stream, while the run without it passes.
* The model test ``test_a_member_that_never_delivers_does_not_hold_its_group``
  fails when members start present, as before this change.
* The stall checks were run with wrong figures on the bench of commit
  807d241. ``a_stall_parser_600`` with T = 400 µs and M = 200 µs fails the
  stop bound (281.49 µs against 200 µs), the store time (the stop began
  323.9 µs after the held frame, against 400 µs), 14 packets lost outside
  every window, 3 markers without a cause and the demapper check of each
  slice (``slice 0 dropped 2 frames after waiting only 118.23 us``).
  ``a_stall_mac`` with ``wait_us`` 0.1, ``+wait_tolerance_us=0.01`` and
  ``+output_in_flight=-1`` fails the words in flight, both decoder waits
  (0.08 µs) and three parser record waits at its first hold. A copy of the
  bench that forces the record permission high instead of low fails
  ``a_stall_parser_250`` with ``parser 1 was ready in 24989 cycles of its
  hold``. The model refuses a stall with an unknown point or without its
  figures, and one whose ``slots_us`` does not follow its decoder's modes
  (``tests/model/test_top_disturb.py``, which fails when that check is
  taken out).
* ``a_stall_worst_112`` with F = 100 µs, under its hold, fails ``decoder 0
  stopped for 0.10 us in a hold of 112.0 us, and the store is full from
  100.0 us`` (commit 52b3721, ``+time_limit_ms=7``).
* A copy of the RTL whose demappers never pulse the crossing drop event
  fails ``a_stall_worst_900`` with 4 failures, ``slice 1 lost 6 packets in
  a parser hold and counted no crossing drop``, the same for slice 2 with
  4 packets, and the demapper check of both slices, which waited 136.73 and
  145.31 µs.

Review findings
---------------

The findings of ``doc/design_review.rst`` are covered as follows.

=======  =============================================================  =================================
Finding  Check                                                          State
=======  =============================================================  =================================
R1       ``spi_regs`` write of D = 141 ms and of each limit,            register refusal passes,
         ``merger_spec_a`` with D = 140 ms, ``a_skew``                  merger case and ``a_skew`` pass
R2       ``hyperram_model`` (132 RWDS edges for 132 bytes),             passes
         ``hyperram_ctrl`` (back-to-back reads of backdoor data,
         exactly the command's bytes per read)
R3       ``flow/boundary.py`` in CI, not a simulation                   passes, refuses the bad netlist
R4       ``slice_demap`` 256-QAM vectors of 96-cell blocks,             both pass
         ``b_broadcast_qam256``
R5       ``link_rx`` stopped clock, ``merger`` silent slice,            unit benches and both top-level
         ``a_stop`` and ``a_noise``                                     cases pass
R6       ``merger`` time base restart, ``timestamp`` ``ts_clk`` reset,  all pass
         ``a_broadcast``, ``b_broadcast_qam256``, ``a_reset_shell``,
         ``b_reset_shell``
R7       a reset of each side alone with an access in the first         passes in every unit bench; at
         cycle after it, in every unit bench, and each domain alone     the top level ``hram_clk`` and
         at the top level (``*_reset_*``)                               ``dec_clk`` cases miss, see
                                                                        Top-level cases
R8       ``deinterleaver`` ``restart.txt`` (refused pairs),             unit benches and ``a_faults``
         ``ldpc_decoder`` frame with no iterations, ``a_faults``        pass
S1       ``merger`` headend ISCR step back and second group start       passes
S2       ``merger_spec_a``, two slices held by one disturbance          passes
S3       ``deinterleaver`` ``restart.txt`` (outages)                    passes
A5       ``deinterleaver`` ``relock.txt``, ``gap.txt``,                 unit benches pass,
         ``sync_fall.txt``, ``wrap.txt``, the spec benches' fall        see Top-level cases
         timing, ``deinterleaver_outage_a``, ``_b`` and ``_core``,
         ``a_relock_start``, ``b_relock_start``
A9       ``mdio_regs``, ``mdio_wait``                                   both pass
S4       ``hyperram_ctrl`` resets, ``merger`` ``hr_restart``            passes
V4       ``a_silent``, ``b_silent``                                     both pass
=======  =============================================================  =================================

How each bench was seen to fail
-------------------------------

Each bench was run once with ``+flip_expected``, which inverts one bit of
one expected value (an LDPC output word, a read byte, a record word, a
broadcast command, a demapper word, a deinterleaver cell, a merger packet
word, a digit of a MAC frame), and each reported exactly that failure and
ended with ``$fatal``. The top-level bench flips one digit of an expected
payload in the same way, and ``a_basic`` reported exactly that datagram. The link bench
instead refuses the 21st message of link 2. The bench ``hyperram_model``
also shows that the model flags each of 11 planted protocol errors. A
vector file with a bad line stops the bench before its summary, which the
runner reports as ERROR.

Simulator notes
---------------

Verilator 5.046 mishandles arrays of queues picked by a variable index
(``pop_front`` returns 0 and ``delete(0)`` empties the queue) and evaluates a
random index once per array element. The benches therefore keep such
queues in ``tb_queue_pkg::value_queue`` or in associative arrays, and pass
random indices through a variable. A comment line must not start with the simulator's name, which
it reads as a directive.

Not yet covered
---------------

* The clocking block has no unit bench.
* Only ``a_basic``, ``a_ci``, ``b_basic`` and ``b_ci`` run in CI. The other
  top-level cases run with ``--full`` or by hand (see Results).
* The R1 ring margin cannot be shown in a scaled top-level case (see
  ``doc/units/model.rst``).
* The top-level reset cases check loss windows and flags, not the exact
  output after a reset, and the windows are wider than one reset's loss.
  Framing and command errors after a ``cap_clk`` reset, lost writes and read
  retries after a ``hram_clk`` reset, and the packet and datagram counters
  after an ``eth_clk`` reset have no upper bound. After a core or pin reset
  only the reacquire, HyperRAM crossing reset, ring overflow and refused
  write counters are checked.
* The RGMII receive domain is reset by a ``force`` on its synchronized reset,
  because no SOFT_RESET bit reaches it alone yet. RGMII pauses are not
  driven: the receiver model takes every frame, and the only extra load on
  the transmitter is the ARP replies. MAC back-pressure is driven only by
  forcing ``ts_ready`` low (``a_stall_mac``, ``b_stall_mac``), not by a full
  MAC buffer.
* The stall cases hold a parser through its record bus, which stands for the
  merger holding it back. They do not reach the specification's worst case
  of blocking (see Measured blocking), so the store time of 242 µs and the
  demapper margin of 13.6 µs are not confirmed by simulation. They run with
  ``--full`` only, at about 6 to 7 minutes each.
* The first-cycle access after a ``cap_clk``, ``dec_clk``, ``hram_clk`` or
  ``eth_clk`` reset is the running traffic, not a transfer placed by the
  bench on that cycle. The unit benches place it.
* The timestamp bench checks the apply edge of TS_START only within the
  6-edge lag of the counter snapshot. The distance between the apply edges
  of TS_START and TS_STOP is checked exactly.
* The HyperRAM model does not check the power-up and reset figures against
  a data sheet, and cannot see a controller that drives RWDS or DQ low when
  it should not, because the bus resolves contention as a logical OR.
* Line coverage has been collected for ``link_rx`` alone (149 of 149 points
  of its files), not for the whole set.

Independent unit benches
------------------------

The benches whose names end in ``_spec`` check the deinterleaver, the
parser, the merger, the MAC and the register port a second time. They were
written from the documents with the RTL read for its port lists only, and
share no code with the benches above apart from ``tb/common``. They follow
the same conventions and are listed in ``tests/run.py``.

Deinterleaver
~~~~~~~~~~~~~

``deinterleaver_spec_a`` and ``deinterleaver_spec_b`` build the unit with
``VARIANT`` 0 and 1 and run the vector files whose ``V`` line matches, with a
reset before each file. Half of the messages come back to back, most others
1 to 30 cycles apart and 3% up to 1,000 cycles apart. Every output cell must
follow a CELL message by exactly 5 cycles. Outputs, aborts and the four
counts are compared as in ``doc/units/model.rst``. Blocks built by the bench
from the interleaving rule (cell n sent in position 1,031 n mod L) then
cover:

* a reset in mid-block and a BLOCK_START in the first cycle after it. No
  cell of a block written before the reset may come out, and the next
  block must read out the first one after the reset.
* a gap of 99,950 cycles between messages, which must keep the stored
  block, and one of 100,050 cycles, which must drop it (one count, one abort
  when the outage ends) so that it never comes out when cells return (S3)
* a refused pair (4096-QAM 4/5 in variant A, 4096-QAM 5/6 in variant B)
  between two blocks of one run, which must keep the run (R8)
* a cell presented 32 cycles after ``link_sync`` falls, which must be taken
  before the fall, and one presented 33 cycles after it with no message
  between, which must be ignored. ``link_sync`` then stays low while the
  next block is accepted with sequence number 700 (A5)
* a refused pair whose sequence number does not follow, which must drop the
  stored block, and a repeated sequence number (A5)
* BLOCK_STARTs back to back: a refused one followed at once by the next
  number, which must continue the run, and an accepted one cut short at once
  by the next, which must drop it and the stored block
* outage ends: LOCK 1 after a LOCK 0 inside a frame, a BLOCK_START right
  behind a LOCK 0 that comes right behind the last cell of a frame, LOCK 0 and
  LOCK 1 right behind the first cell of a frame, LOCK 1 after a time-out with
  only a stored block and after a fall inside a frame, and a BLOCK_START out
  of sequence right behind a cell inside a frame, which must give a single
  abort. A LOCK 1 inside a frame outside an outage, a second LOCK 1, and the
  LOCK 1 and BLOCK_START after a reset in an outage must give nothing.

The abort that ends an outage is expected with ``outage_end`` and every other
abort without it, so ``outage_end`` is compared in order with the cells.
The vector files do not tell the aborts apart, and there an abort with no
frame open must carry ``outage_end``.

Parser
~~~~~~

``bb_parser_spec`` runs the parser vectors with a reset of both sides
before each file, random gaps on ``in_valid`` and 30% of ``rec_ready`` low,
and drives ``in_relock`` on the first word of the frame after each ``U``,
with noise on the other words. Frames built by the bench from the baseband
frame rules, with full data fields so that packets span frames, then cover a
stall of ``rec_ready`` for 30,000 cycles and a reset of each side alone in
mid-frame. The frame that each reset cuts carries ``in_relock``, which the
reset must clear. After the ``core_clk`` reset the next frame is offered in
the first cycle after the release, once with ``in_relock`` and once without,
and the first record must carry the relock flag only in the first run. After
the ``dec_clk`` reset, taken while a record waits on ``rec_ready``, a frame
is offered in the first ``dec_clk`` cycle, exactly one crossing drop must be
counted, and only the record on offer and the packets of frames given after
the reset may come out.

Further cases put the relock on one frame of a run of full frames. At the
take of frame k the stream has used k fields, so the packets that are whole
then, less the last, which waits for its CRC-8, must come out without flags,
and ``ev_packet_lost`` must count that packet and the partial one. The
records then start at the first packet after the next SYNCD with flags 0x05.

=============================  =====================================================
Case                           Relock frame and what follows it
=============================  =====================================================
ok                             frame 2 at 3/4, parsed from its own SYNCD
not ok                         frame 2 at 2/3, dropped, and no estimate starts, so the
                               lost count is 2
marked                         frame 2 at 4/5, parsed from its own SYNCD, and the loss
                               and the flush count the two packets once
invalid header                 frame 2 at 3/4 with a wrong CRC-8 byte, one header count
behind a record stall          frame 3 at 9/10, sent while ``rec_ready`` is held low,
                               so it waits in the store behind the frames ahead of it
first frame                    frame 0 at 5/6 with SYNCD 0, so nothing is dropped, the
                               flags are 0x04 and no packet is lost
end of an estimate             frame 2 at 2/3, not ok and without relock, starts an
                               estimate, and frame 3, not ok and with relock, ends it,
                               so only the two dropped packets and the packets that
                               begin in frame 2 are lost
restart                        frame 2 at 9/10 behind a cut frame of 6 words with
                               ``in_relock`` and without one of its own, and frame 4
                               behind a cut frame without
=============================  =====================================================

Five more cases each put one frame whose header breaks exactly one rule
between full frames at rate 3/4: a wrong CRC-8 byte, DFL not a multiple of 8,
DFL one byte above K − 80, SYNCD not a multiple of 8, and SYNCD equal to DFL.
Apart from that rule the header is valid, with a correct CRC-8 in the other
four cases. Each such frame must be a loss with exactly one header count, and
the records must be the packets before it less the one waiting for its CRC-8,
then the packets of the next stream with the gap flag on the first. Each case
fails alone when its rule is taken out of the parser.

Merger
~~~~~~

``merger_spec_a`` and ``merger_spec_b`` drive ``time_base`` so that an ISCR
unit lasts 4 ``core_clk`` cycles (``+tick``), which runs release 15 times
faster than in service and keeps every ISCR quantity at its real value.
D is 105 ms or 140 ms and the rings have their real size. A source per slice
offers each record at its arrival time, and a HyperRAM responder accepts
commands in order with ``hr_cmd_ready`` high on 75% of cycles, pulses
``hr_write_done`` 6 cycles after a write has its 48 words, returns read data
10 cycles after a read starts and, on request, drops every accepted command
and pulses ``hr_restart``. A read of a slot whose write has not completed is
a failure. Every released packet must equal its record, carry held
``ts_stream`` and ``ts_gap``, come out once, come from a write that completed,
and keep ISCR order (equal keys by slice number).

A release must come no earlier than 8 units and no later than 48 units after
its release time, taken from the first record of the earliest slice. Where
the offset slews, the early side widens by one unit per 10,000. An absence
must come within the same window of 20 ms after the release time of the
slice's newest ISCR.

=============================  =====================================================================
Case                           Checked
=============================  =====================================================================
order                          six slices, skews 0 to 90 ms: order, delay, one group start, one gap
silent                         one slice stops while reporting lock: held to 20 ms, absent, gap (R5)
stops                          D = 140 ms, two slices 100 ms late start the group and stop 5 ms
                               apart, the earliest slice at 27,600 packets/s: no ring overflow,
                               no packet lost, no lag beyond 20 ms (R1, S2)
jump                           every member absent, ISCR 500 ms on: group start, delay D (S1)
time                           time base 1 s back with ``time_restart``, then four more 5 ms apart
                               while one slice is silent (R6, cases 6 and 7)
hyperram                       ``hr_restart`` with writes and reads queued: released plus lost
                               equals sent, reads repeated, gap after the lost ISCR (S4, case 10)
lost                           newest record lost, then silence (case 5)
window, back, forward, late    cases 1, 2, 3 and 4
expiry                         a record from the silent slice swept over 15 cycles around the
                               hold expiry, in a separate full-set bench (case 8)
idle                           last present member silent, then a group start (case 9)
reset                          ``rst_n`` in mid-traffic, a record offered in the first cycle after
                               it: taken, released, and a group start
three groups (variant B)       own delays per group, one group held, a slice in no group dropped
=============================  =====================================================================

MAC
~~~

``eth_mac_spec`` runs the MAC vectors with 20% gaps on ``ts_valid`` and
requests on a receive clock 100 ppm off the transmit clock, centred in the
data. A receiver on ``rgmii_txc`` edges checks preamble, SFD, FCS, a gap of
at least 12 bytes and TX_CTL equal on both edges, and compares frames with
the ``E`` lines. Frames built by the bench from the frame format then cover
five frames that must be dropped (bad FCS, 60 bytes, ARP reply, IPv4 to the
own MAC, RX_ER in mid-frame) before a request that must be answered, and a
reset of ``eth_clk`` alone 400 cycles into the fourth datagram of three
interleaved streams. That reset must cut exactly one frame and count one
loader drop for the packet in flight. A second reset follows with a packet
offered before ``ts_ready`` rises, and the next datagrams must start again
at identification 0 and sequence number 0. A reset of the RGMII receive
domain alone follows a request whose reply waits behind a datagram on the
wire. The datagrams of the three streams must come out whole and unchanged,
the reply must be dropped and one receive drop counted, and a request whose
first byte is sampled in the first receive cycle after the release must be
answered. Last, 40 one-word packets offered on consecutive ``core_clk``
cycles must count exactly 40 loader drops.

Register port
~~~~~~~~~~~~~

``spi_regs_spec_a`` and ``spi_regs_spec_b`` drive the pins in mode 0 at
12.5 MHz, each frame starting at a random phase of ``core_clk``. They check
every reset value and output, read-only, unused and write-only addresses,
bursts and the 16-bit wrap, a bad first byte and a short word, GROUP_DELAY
at 177,187, 177,188, 236,250, 236,251, 237,938 (141 ms), 0 and a value with
bit 31 set (R1), counters of several indices, their clear and their
neighbours, a counter read while its event pulses every cycle, which must
return the count of one cycle within 12 cycles of the request, and
TS_COUNTER read across a carry into bit 32 in the same way. They also check
IRQ_STATUS sources, write-1 clear and ``irq``, SOFT_RESET, TS_COMMAND,
SLICE_CONFIG per variant, a frame running across a reset release and one
starting in the first cycle after it. GROUP_DEST_IP, GROUP_PORTS and both
GROUP_DEST_MAC halves of every group are written with a word and then its
complement, group 1 alone first, and compared on read-back and on the
``dest_ip``, ``dest_port``, ``src_port`` and ``dest_mac`` outputs after each
step and after a core reset. In variant A groups 1 and 2 must read and drive
0 and leave group 0 unchanged. MISO may stay high for 3 cycles after
CS_N rises, the two synchronizer stages and the MISO flip-flop.

Results of the independent benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run under ``.ci/run`` on a clean clone of commit 3d044b4.

=====================  ======  ==============================================================
Bench                  Result  Note
=====================  ======  ==============================================================
deinterleaver_spec_a   pass    46 checks
deinterleaver_spec_b   pass    34 checks
bb_parser_spec         pass    it first found a flush in the first ``core_clk`` cycle after
                               a reset being lost, which the parser now holds
merger_spec_a          pass    168 checks; design case 5 first failed because the bench timed
                               the hold from a record lost to a HyperRAM restart, and the
                               unit document now says that only records that reach HyperRAM
                               count as delivered, so the bench times it from the newest
                               completed record
merger_spec_a_expiry   pass    full set only
merger_spec_b          pass    37 checks
eth_mac_spec           pass    35 checks
spi_regs_spec_a, _b    pass    they first found the HI halves captured by a prefetch of LO
                               that was never read out, which the register port now avoids
=====================  ======  ==============================================================

In the R1 case the earliest slice held at most 7,192 of the 7,281 records of
its ring, with no overflow, and the worst lag behind a release time was
33,691 units, under the 33,750 of the hold.
An SPI host whose SCK edges fell exactly on ``core_clk`` edges saw every
register read 0 and every write lost. That is a race of the simulation
schedule, not a finding, and the bench therefore shifts each frame off the
clock edge.

Each bench was seen to fail with ``+flip_expected`` (one cell, record word,
frame byte, register bit or packet word inverted), and on a copy of the RTL
with one planted fault under ``build/``: the deinterleaver time-out at
100,400 cycles, the parser CRC polynomial 0xD4, the merger hold at
``HOLD_LIMIT`` + 3,000, the TTL of the MAC at 65, and the upper GROUP_DELAY
limit at 141 ms. Each fault failed its bench at the check named for it.

Read training, lock and buffers
-------------------------------

These cases are written from the read training of
``doc/units/hyperram_ctrl.rst``, the link alignment rule of the
specification, the receive buffers of the shell and core boundary, the
lost blocks and frames of the parser and the PHY management
of ``doc/interface.rst``.

HyperRAM read training
~~~~~~~~~~~~~~~~~~~~~~

The HyperRAM model takes a CK-to-data delay x as its pins see it, the
device's tCKD and the round trip outside the device together
(``+hram_delay_ps``, 1.5 ns by default). Benches can set it and make it drift
linearly between two bounds (``set_delay``, ``set_drift``,
``+hram_drift_ps_per_ms``). The specification assumes x from 2.0 to 8.5 ns.
Each read byte is driven by its own forked process, because above 4.4 ns a
byte is still being driven when the next CK edge comes, and a shared task
frame then gave each byte the data of the next.

Byte 0 is valid at the pins from x + 0.6 ns to x + 4.4 ns after the CK edge,
and alignment a samples it at 7.5 ns + 5 ns × a less the tap delay, so the
passing taps of each input and alignment follow from x alone (RWDS without
the 0.6 ns). The model sees CK 50 ps late through its glitch filter, which the
figure includes. After every training the bench checks, at the controller
ports, that the status reads trained with no failure, and for each of the
nine inputs that the alignment is the one with the longer window, that both
window edges lie within 2 taps of the figure, that the tap is the floor of
their mean, and that the entry edge is set exactly when the other
alignment's window reaches its entry end.

=================================  ===========================================================
Case                               What it checks
=================================  ===========================================================
delay sweep                        a ``core_clk`` reset alone at x = 2.0, 2.5, ... 8.5 ns
                                   (0.1 ns steps in the long run): one pattern write and at
                                   least 128 training reads, status and taps as above, then
                                   24 records written and read back
drift through a bit                train at 2.5 ns with a 20 us interval, then x drifts to
                                   7.5 ns at 0.6 ns/ms (0.7 taps per round) in traffic. Every
                                   read word is checked, ``ready`` must stay high, no strobe
                                   error, at least one alignment move, and every input ends in
                                   alignment 1. The long run drifts back as well.
no window                          DQ 3 held low in reads and a training started by the host
                                   with 12 commands offered: ``ev_train_failed``, status bit 2
                                   and only the DQ 3 bit of 11:3, ``ready`` low and no command
                                   taken while it is low, the pattern written again no earlier
                                   than ``RETRY_CLOCKS`` later, a second failure, then the pin
                                   freed, the retry passes and all 12 commands complete
untrained, early and late          every ``DELAYF`` held at tap 0 and the alignment at 0 (bound
                                   in by ``tb/hyperram_ctrl/untrained_capture.sv`` on
                                   ``+untrained``). At 8.5 ns every read word must be wrong; at
                                   2.0 ns no tap passes in either alignment, the controller's
                                   own training fails and no read can be made. Each case
                                   passes when the reads fail.
top level at 2.0 and 8.5 ns        ``a_basic`` and ``b_basic`` with the model delay at each
                                   end of the range (``top_a_hram_early`` and so on)
top level untrained                the same at 8.5 ns with the capture held untrained; the
                                   runner counts the case as passed only when the top-level
                                   bench fails and the bound module reports strobe errors
=================================  ===========================================================

The controller bench shortens ``RETRY_CLOCKS`` to 20,000 cycles (200 us).
Drift at the top level is not driven, because the top-level bench leaves
the tracking interval at 100 ms, where one tap of drift takes longer than
the run. The registers HRAM_TRAIN_CONTROL, HRAM_TRAIN_PERIOD,
HRAM_TRAIN_STATUS and HRAM_TAP are checked only through the controller's
ports, not through the register port.

Link lock
~~~~~~~~~

``tests/cases/link_lock/lock_vectors.py`` writes ``lock_link0`` to
``lock_link5``. Its own bit-level implementation of the lock rule gives the
expected messages and counts, and it refuses to write a file whose lock
times break the figures of the specification. For every offset at which a
good message of the link can start inside a message (the known start,
address, command and idle bits rule out the others, the script prints which)
each file holds:

* a capture-side reset (a ``Z`` line, 8 bits with ``cap_rst_n`` low), 64 idle
  bits and 11 messages that each hide a good message at that offset, so that
  a false chain would be good at every message. The first message
  delivered must be the eighth true one, 336 bit times after the first start
  bit.
* two framing errors, the second hiding a good message whose stop bit falls
  in the next message ahead of the true stop bit, so that HUNT finds the
  false start first. The first message delivered after the relock must be
  the eighth to tenth after the framing errors (a false start costs at most
  2 message times).

Data bits 31:28 of the relock messages are kept out of the command codes,
because on link 1 a start taken at the 1 of the address reads them as its
command and can repeat in step with the true messages, which the
specification names as a case of its own. A last group locks at 4 Mcells/s
spacing, 392 bit times. ``link_rx`` replays the files with its other vectors.

The random-line case resets the capture side and sends 1,000,000 random line
bits (40,000,000 in ``link_rx_long``) to all six receivers. Nothing may be
delivered and ``aligned`` must stay low. The deframer's VERIFY entries and
second good messages, counted inside each receiver, must equal the bench's
reference of the rule exactly, and their rates must match the derivation
(3/2048 per hunting position and 3/512 per framed message) within five
standard deviations and 2%.

Receive buffers
~~~~~~~~~~~~~~~

``relay`` builds ``boundary_tx``, R ``relay`` stages and a ``boundary_rx``
for each bus of the specification's table (``hr_cmd``, ``hr_wdata`` and
``ts`` with one relay, the decoder to parser width with none) and for two,
three and four relays. Each carries numbered words through four phases:
a steady stream with the consumer always ready (one word per cycle must
leave), random ready, stalls of the round trip plus 1 to 20 round trips, and
stalls of 1,000 to 7,000 cycles. Every word must arrive once and in order,
and the words in the receive register and buffer must never exceed the
depth plus one.

``decoder_parser`` runs the bus inside ``c2rx_core`` as built: decoder 0's
output and the three parsers' ready are forced, words go to the three slices
at random, and slice 0 is held for up to 3,000 cycles at a time while the
others stall briefly. Every word must reach its slice's parser input once
and in order.

Lost blocks and frames
~~~~~~~~~~~~~~~~~~~~~~

``bb_parser_spec`` sets the parser's ``force_crc_match`` hook, which makes
every packet CRC-8 check pass as a chance match would, sends 1 to 3 frames
at rates 9/10, 5/6 and 2/3 and then a marked frame from another stream.
The marked frame's SYNCD either ends the cut packet exactly, so that without
the mark the parser would complete it with unrelated bytes, or 9 bytes
later. The records must be exactly the packets wholly before the loss less
the one waiting for its CRC-8, then the new stream's packets with the gap
flag on the first, with no packet CRC or header count.

MDIO master
~~~~~~~~~~~

``tb/mdio_master/tb_mdio_master_spec.sv`` drives ``mdio_master`` with the
two PHY models of the existing bench on an open-drain line:

* every register 0 to 31 of both PHYs read at its reset value and again after
  a write to each, compared with the model's own register value, and a PHY
  address that nobody answers (0xFFFF and no response)
* a start in every cycle of a running write: the frame goes on unchanged, in
  64 MDC cycles and 32.6 us, and no second frame follows
* a core reset 5 cycles (MDC high) and 30 cycles (MDC low) after the 1st,
  10th, 20th and 31st preamble bit and after each of the 48th to 64th
  bit: MDC must not rise again, MDC and MDIO must be idle 27 cycles later,
  and the next read must show the register unchanged (preamble) or the data
  bits sent so far followed by ones
* throughout, every MDC period is at least 400 ns (2.5 MHz), every high
  phase 250 ns and every low phase 260 ns, the master never moves MDIO
  while MDC is high, and it never pulls the line while a PHY answers

The master has only a pull-low output, so a driven high level cannot be
seen at its ports. The pin's open-drain buffer in the shell and the LPF
setting are not checked by this bench. A register write while a frame runs
is refused by the register port, which the register-level bench of the
MDIO master covers. Cuts in the start, operation, address and turnaround
fields are not made, because the PHY model rejects the frame that the
following ones complete.

Results of these cases
~~~~~~~~~~~~~~~~~~~~~~

The quick benches and the long ones ran with ``python3 tests/run.py --build
build/tests --only <bench>`` on commit cdc9b5a, and the top-level ones with
the same command on commit 2bb4d78, whose RTL and top-level sources are the
same. ``mdio_master_spec`` cannot build on this branch, whose tree does
not yet hold ``rtl/shell/mdio_master.sv`` and its PHY model, so the runner
reports it as ERROR until the MDIO master is merged. It was built by hand
against those two files as they stand in the MDIO master's commit 976d366.

==========================  ======  ==========================================================
Case                        Result  Note
==========================  ======  ==========================================================
link_rx                     pass    22,773 checks with the six lock files. Random line:
                                    5,644,499 hunting positions, 8,237 VERIFY entries
                                    (1.459e-3 per position, 1.465e-3 derived), 48 second good
                                    messages (5.827e-3, 5.859e-3 derived), equal to the
                                    reference in every receiver; about 476 years to a false
                                    lock from these rates
bb_parser_spec              pass    157 checks, 18 lost-frame cases
relay                       pass    28 checks; the most words held is exactly the depth
                                    (8 with no relay, 16 with one or two, 32 with three or
                                    four), so the in-flight figure of the table is tight
decoder_parser              pass    16,185 to 16,497 words per slice
hyperram_ctrl               pass    294,004 checks; every delay from 2.0 to 8.5 ns trains
                                    with the taps of the eye figure; the 5 ns drift took
                                    8,465 us with 2,931 reads (116,216 words) checked, no
                                    strobe error, one round moved all nine inputs; records
                                    at 165 MB/s
hyperram_regs               pass    84 checks
hyperram_untrained_early    pass    130 checks; at 2.0 ns the controller never became ready,
                                    training status ffc
hyperram_untrained_late     pass    288 checks; at 8.5 ns 805 of 805 read words wrong, 21
                                    strobe errors
mdio_master_spec            ERROR   on this branch (missing source); 51,733 checks passed
                                    against commit 976d366 of the MDIO master; shortest MDC
                                    period 510 ns, high 250 ns, low 260 ns
hyperram_ctrl_long          pass    685,358 checks; delays in 0.1 ns steps, 2,000 records,
                                    the drift up and back, each in about 8,460 us with
                                    about 2,930 reads checked
link_rx_long                pass    677,891 checks. Random line: 225,796,798 hunting
                                    positions, 328,333 VERIFY entries (1.454e-3 per position),
                                    1,979 second good messages (6.027e-3 per message)
top_a, top_b                pass    246 and 268 checks with the changed HyperRAM model, at
                                    its default delay and the runner's RWDS lag of 2.5 ns
top_a_hram_early            pass    246 checks, ``a_basic`` at 2.0 ns
top_a_hram_late             pass    246 checks, ``a_basic`` at 8.5 ns
top_b_hram_early            pass    268 checks, ``b_basic`` at 2.0 ns
top_b_hram_late             pass    268 checks, ``b_basic`` at 8.5 ns
top_a_hram_untrained        pass    the top-level bench failed 159 of 246 checks (datagrams
                                    shifted by a byte from the first on) and over 100 reads
                                    had strobe errors
top_b_hram_untrained        pass    172 of 268 checks failed, over 100 reads with strobe
                                    errors
==========================  ======  ==========================================================

The first long run of ``hyperram_ctrl_long`` failed twice over, both times
in the bench. The model flagged CS# high for 30.0 ns as under its 30 ns
minimum, a rounding of the sum of realtime values, and now allows 1 ps. The
bench expected no entry edge where the other alignment's window was under 4
taps long, at 4.3, 4.9, 6.8 and 7.4 ns, while the document gives an entry
edge whenever the end tap passes and keeps the 4-tap minimum for the choice
of window only.

In the long random-line run the VERIFY entries fall 0.75% short of 3/2048
per hunting position, about 13 standard deviations, which the 2% allowance
covers. The RTL and the bench's reference agree exactly, so the shortfall
belongs to the rule, not to the receiver. A likely cause is that a test in
HUNT right after a failed VERIFY overlaps bits that the failure has already
conditioned, which the derivation does not count. This was not examined
further.

Each check was seen to fail on a bad input:

* a copy of ``lock_link1.exp`` without its first message: link 1 delivered
  321 messages, 320 in the file, and every message after the first differs
* random line bits that are 1 in 60% of cases: 646 VERIFY entries where
  1,718.6 were expected
* ``+withhold_mark`` on ``bb_parser_spec``: the packet cut by the loss is
  completed with the next stream's bytes and leaves with flags 00
* ``relay`` built with ``UNDER_SIZED=1``, a two-relay bus ending in a buffer
  for one relay: 536 words out of order, lost or repeated
* ``+ignore_permission`` on ``decoder_parser``, the sender's copies of the
  buffers' permission forced high: words of slice 2 lost
* ``hyperram_ctrl`` with ``+drift_ps_per_ms=3000``, above one tap per round:
  read words wrong from 3.9 ms on
* ``+untrained`` at 5.0 ns, inside the untrained setting's window: all 805
  read words right, so the case fails
* ``+flip_expected`` on ``hyperram_regs``: every HRAM_TRAIN_PERIOD check
  fails
* ``mdio_master_spec`` built with ``HALF_PERIOD=15``: MDC high for 150 ns
  and a period of 310 ns (3.2 MHz) are reported

Open items of these cases:

* The top-level cases at the ends of the delay range run ``a_basic`` and
  ``b_basic`` only, with no drift, and the top-level bench does not set the
  tracking interval.
* A jump of the delay by a whole bit in traffic is followed by tracking one
  tap per round, so reads stay wrong until the host starts a training or the
  window is lost. The specification covers drift, not a jump, and the
  register bench starts a training after its jump.
* The MDIO pin's open-drain buffer in the shell and its LPF setting are not
  checked by a bench.

Deinterleaver outages and the PHY wait
--------------------------------------

These two benches were written from ``doc/specification.rst``,
``doc/units/deinterleaver.rst`` and ``doc/interface.rst``, with the RTL read
for its ports and for the signal names inside ``c2rx_core``. They share no
model or expected values with the benches above.

Deinterleaver outages
~~~~~~~~~~~~~~~~~~~~~

``tb/deinterleaver/tb_deinterleaver_outage.sv`` keeps its own model of the
unit. In every cycle the model takes what the unit samples and keeps the
stored and the received block, the number that the next BLOCK_START must
carry, the outage, a pending fall of ``link_sync`` and the cycles since the
last message. From the headend rule (data cell n sent in position 1,031 n
mod L) it expects every output cell, frame start, constellation and rate,
every ``frame_abort`` in order with the cells, the three counts and
``locked``. Drop pulses must come in runs of consecutive cycles, one run of
2 for each message or fall that drops two blocks. The counts are compared
after every step of a case, 40 idle cycles after it. With ``CORE`` set the
unit runs as slice 0 of ``c2rx_core``, and ``frame_mark`` must be 1 on the
first frame read out of the first block stored after a dropped or refused
block, and 0 on every other frame start. The abort that ends an outage must
come with ``outage_end``, every other abort without it, and ``outage_end``
never without an abort or in reset.

Where the documents could be read two ways the bench takes these readings:

* The read-out stops inside a frame when some but not all cells of the
  frame have come out, so a fall after exactly two frames gives no abort of
  its own.
* Every outage ends with an abort, also one that found nothing to drop.
* A LOCK with locked = 0, a fall or a time-out during an outage starts
  nothing new and drops nothing.
* A fall acts in the first cycle without a message once the first cycle
  with ``link_sync`` low and the 32 after it have passed, so messages that
  follow back to back beyond the wait are still taken. The documents do not
  say whether the fall acts in an idle 33rd cycle when a message comes in
  the 34th, and the bench fails its check if its own stimulus meets that
  case.
* A fall still acts when ``link_sync`` rises again inside the wait.
* Whether an outage that drops nothing marks the next stored block is not
  stated, and no case depends on it.

=================================  ==========================================================
Case                               Steps
=================================  ==========================================================
two outages back to back           LOCK 0 in a frame of the read-out, LOCK 1 and LOCK 0
                                   with nothing held, three blocks from number 40, a fall
                                   with a block in progress, a new run ended after 100
                                   cells by a number break
fall and break, break in the wait  a BLOCK_START out of sequence 3 cycles after the fall is
                                   handled first (2 dropped, one abort), and the fall then
                                   drops the new block after its 10th cell
fall and break, break after it     a BLOCK_START out of sequence after the fall has acted
                                   is taken as the first of a new run while ``link_sync``
                                   stays low
0xFFFF after an outage             0xFFFF after LOCK 0, followed by 0 and 1 in one run,
                                   and after another LOCK 0 by 1, which breaks the run
fall in the read-out (3 cases)     after 3 frames and 10 cells with 20 cells back to back
                                   in the wait, after exactly 2 frames, and after 1 frame
                                   and 1 cell with 60 cells back to back past the wait
short fall                         ``link_sync`` back 3 cycles after the fall
LOCK during an outage              cells and a second LOCK 0 in the outage, cells and
                                   LOCK 1 with no block accepted, LOCK 0 and LOCK 1 with
                                   nothing held, LOCK 1 inside a block
time-out edges                     two messages each in the 99,999th cycle after the one
                                   before, then 100,000 idle cycles with a block in
                                   progress and one stored, and with one stored and the
                                   next message in the 100,001st cycle, and 100,005 idle
                                   cycles with nothing held
reset in the wait                  a reset 10 cycles after a fall clears it
outages right behind a cell        LOCK 0 and LOCK 1 right behind the first cell of a
                                   frame, a BLOCK_START out of sequence right behind a
                                   cell, LOCK 0 right behind the last cell of a frame
                                   with a BLOCK_START behind it, and a fall one cell
                                   before a frame end ended by LOCK 1
reset in an outage                 LOCK 0 inside a frame, a reset, then LOCK 1 and two
                                   blocks, which end no outage
random rounds                      one block per round from a random number, half of them
                                   disturbed: LOCK 0 in the block (8%), a fall with up to
                                   50 cells back to back after it (8%), a number break
                                   (7%) or a short block (6%) at the next BLOCK_START, a
                                   time-out after the block (4%), a refused pair (5%), a
                                   block of another L (5%), 64-QAM (4%, the same L as
                                   4096-QAM in variant A) and a number break after a
                                   whole block (3%); 60 rounds in the quick set, 2,000 in
                                   ``deinterleaver_outage_a_long`` and ``_b_long``
=================================  ==========================================================

PHY wait
~~~~~~~~

``tb/mdio_master/tb_mdio_wait.sv`` joins ``spi_regs`` and ``mdio_master``
with the PHY model, which ignores frames for 8 us after its reset, and drives
the registers over SPI. Every frame starts 1 ns after a ``core_clk`` edge, so
a write is applied the same time after the start of its frame every time
(4,529 ns). The bench measures this once and then places each MDIO_COMMAND
write on a chosen edge. A write is taken when ``mdio_start`` pulses and
refused when ``ev_refused`` pulses, and is dated to the edge that applied it.
A wait after a PHY_CONTROL write starts at the edge that clears
``phy_reset``, and a wait after a core reset at the first edge with
``rst_n`` high. The end may lie 30 ns either side of its nominal time, so a
write 40 ns before it must be refused and one 40 ns after it taken (50 ns
after a core reset, whose end the bench knows to one cycle).

* In the 100 ms wait after power-up, a read and a write are refused: no MDC
  pulse, MDIO_COMMAND still 0, IRQ_STATUS bit 0 set, the refusal counter at 2,
  the PHY register unchanged, and MDIO_STATUS reads only bit 18.
* A read 50 ns before the end of that wait is refused, and after a second
  core reset one 50 ns after its end is taken.
* A 12 us wait after a PHY_CONTROL pulse, with a read placed at every 10 ns
  from 60 ns before to 60 ns after its end, a new pulse each time. Reads
  more than 30 ns before the end must be refused, reads more than 30 ns
  after it taken, and nothing may be refused after an earlier offset was
  taken.
* MDIO_STATUS with PHY_CONTROL bit 0 held and in the wait after it: bit 18
  set, bit 16 clear, bits 17 and 15:0 those of the last read frame, and a
  write refused while held.
* PHY_CONTROL set again 6.7 us into a 30 us wait and cleared 16.7 us into
  it: a write 40 ns after the end of the first wait and one 40 ns before
  the end of the second are refused, and in a second round one 40 ns after
  the end of the second wait is taken and reaches the PHY.
* PHY_READY_TIME written during the wait: raised from 12 to 30 us (refused
  after 12 us and 40 ns before 30 us, taken 40 ns after 30 us), lowered from
  30 to 15 us (refused 40 ns before, taken 40 ns after), and lowered from 40
  to 5 us or to 0 about 17 us into it, which must end the wait at once: the next
  status read shows bit 18 clear and the next write is taken.
* A wait of 0: a read is refused while PHY_CONTROL bit 0 is 1 and taken in
  the next write after it is cleared, and MDIO_STATUS bit 18 is clear in the
  first read after a PHY_CONTROL pulse.
* PHY_READY_TIME written after the wait has ended starts no new wait, and
  the next wait takes it (25 us: refused 40 ns after 12 us, taken 40 ns
  after 25 us).
* After a core reset, PHY_READY_TIME lowered to 20 us in the wait: a read
  50 ns before its end is refused, and after another core reset one 50 ns
  after it is taken.

The document does not say whether a PHY_CONTROL write of 0 while bit 0 is
already 0 starts a wait, and the bench does not make one. A command cannot
be placed closer to a PHY_CONTROL or PHY_READY_TIME write than one SPI frame
(about 4.5 us), so "at once" is checked only as far as the next access.

Results
~~~~~~~

Run with ``python3 tests/run.py --build build/tests --only <bench>`` on
commit 11ae57a (RTL of 9d3b6a0).

=============================  ======  ==========================================================
Bench                          Result  Note
=============================  ======  ==========================================================
deinterleaver_outage_a         pass    776 checks, 3.1 s of simulation
deinterleaver_outage_b         pass    776 checks
deinterleaver_outage_core      pass    777 checks, 27 marked frames, 5.4 s of simulation
deinterleaver_outage_a_long    pass    16,296 checks, 46 s of simulation
deinterleaver_outage_b_long    pass    16,296 checks, 43 s of simulation
mdio_wait                      pass    142 checks, 201 ms simulated in 36 s; a read applied at
                                       the nominal end of the 12 us wait, and 10 and 20 ns after
                                       it, is refused, and one 30 ns after it is taken, at the
                                       limit of the 30 ns allowed
=============================  ======  ==========================================================

Each bench was seen to fail on a bad unit, built by hand with the runner's
Verilator command and one source replaced:

* the deinterleaver of commit 4a0e1bc, before the A5 change, with an unused
  ``link_sync`` port added: 159 of 810 checks fail, among them
  ``ev_block_dropped 2, expected 4`` after a fall and a missing abort after
  each number break
* the present deinterleaver with a fall wait of 20 cycles instead of 32: 18
  of 782 checks fail, each on an abort that comes before the model's fall
  acts, in the cases with idle cycles in the wait
* ``c2rx_core`` with ``frame_mark`` taken from the pending loss, which the
  stored block clears, instead of the stored block's own flag: 56 of 805
  checks fail, each ``frame_mark 0 on a frame start, expected 1`` or the
  step that follows it
* ``spi_regs`` with the wait ending one microsecond late (``>`` for ``>=``):
  19 of 138 checks fail, among them the reads 40 to 60 ns after the end of
  the 12 us wait and the read 50 ns after the 100 ms wait, all refused
* ``spi_regs`` whose wait does not start again when PHY_CONTROL is set during
  it: 9 of 151 checks fail, among them the reads 40 to 60 ns before the end,
  and the write after the end of the first wait, inside the second, which
  are taken

Relock in stream order
----------------------

The checks of ``outage_end``, ``frame_relock``, ``word_relock`` and
``in_relock`` in the benches above were written from the rules for these
ports that the documents Deinterleaver, Demapper and bit deinterleaver and
Baseband frame parser give, before the RTL of the change was read. Where the
rules could be read two ways the benches take these readings:

* ``outage_end`` comes in a later cycle than the last cell read out before the
  outage, as ``frame_abort`` does.
* A reset leaves no outage, so the first LOCK with locked = 1 and the first
  BLOCK_START after it end none.
* The documents do not say what becomes of the relock of a frame whose first
  cell the demapper loses to a full queue, and no case depends on it.
* The demapper's relock and mark after a reset of either side are not
  compared.
* The frame with relock that is not ok or has an invalid header is taken
  after the flush, when no packet is followed, so it starts no lost-packet
  estimate, as the rule for the estimate after a flush says.

The relock vector file ``tests/cases/parser/relock.txt`` is made by
``model/c2rx/cases.py`` from its own seed. The expectations of the other
parser vectors did not change: their one ``U`` line comes between whole
frames, where a flush at the take of the next frame meets the same parser
state as the pulse did.

Results
~~~~~~~

Run with ``python3 tests/run.py --jobs 3 --only <bench>`` for the nine
benches below on the merge of the relock RTL (commit 3b298c2) into the bench
branch.

===========================  ======  ====================================================
Bench                        Result  Note
===========================  ======  ====================================================
deinterleaver                pass    119,754 checks
deinterleaver_spec_a         pass    146 checks
deinterleaver_spec_b         pass    122 checks
deinterleaver_outage_a       pass    937 checks
deinterleaver_outage_b       pass    937 checks
deinterleaver_outage_core    pass    938 checks
slice_demap                  pass    12,420 checks
bb_parser                    pass    40,401 checks
bb_parser_spec               fail    255 passed, 2 failed: ``relock on a frame that is
                                     not ok at rate 0: 3 lost packets counted, expected
                                     2`` and ``relock ends the lost packet estimate: 5 lost
                                     packets counted, expected 3``
===========================  ======  ====================================================

Both failures come from the parser, which flushes in the START cycle of the
frame but decides there, from the ``following`` and ``estimating`` flags
that the flush clears only at the end of that cycle, that a frame which is
not ok continues the estimate. With the flush gating the three estimate
updates in a copy of the parser, ``bb_parser_spec`` passes with 257 checks.
The ``bb_parser`` bench does not see this, because its vectors carry no
count of lost packets.

Each new check was seen to fail on a unit with one planted fault, run through
``tests/run.py`` in a copy of the tree. The faults were planted in a stand-in
of the three units with the new ports, and those marked (RTL) again in the
RTL of commit 3b298c2:

* ``outage_end`` held at 0 (RTL), taken from ``frame_abort``, one cycle
  early, without the pulse of a BLOCK_START out of sequence (RTL), pulsed by
  every LOCK with locked = 1, set in reset, and a reset that leaves an
  outage. Each fails ``deinterleaver``, ``deinterleaver_spec_a`` and
  ``deinterleaver_outage_a``, for example with ``gap.txt: 0 outage_end
  pulses, expected 1``, ``frame_abort where a frame_abort with outage_end was
  expected``, ``outage_end without frame_abort`` and ``LOCK 1 after a reset in
  an outage: 1 outage_end pulses and 1 output items``.
* ``word_relock`` held at 0 (RTL), not carried over a drop (RTL), made by
  every drop (RTL), on every word of the first block, taken from any cell,
  lost once the first word is out, taken from the mark, and not carried over
  each of the four kinds of drop alone. Each fails ``slice_demap``, for
  example with ``unexpected start after the first word, dropped frame with
  relock 1: frame 1 word_relock 0, expected 1`` and ``287 words without
  word_first carried word_relock``.
* ``in_relock`` ignored (RTL), ignored on frames that are not ok, a flush
  that does not end the estimate, a loss and a flush that both count, a gap
  flag at every flush, no relock flag, no relock passed on by a restart
  (RTL), a relock kept through a reset (RTL), ``in_relock`` taken from the
  last word, and a flush when the frame reaches the store instead of when it
  is taken. Each fails ``bb_parser_spec``, for example with ``relock on a
  frame stored behind a record stall: record 0 ... flags 05``, ``relock ends
  the lost packet estimate: 5 lost packets counted, expected 3`` and
  ``dec_clk reset in mid-frame: record 0 ... flags 05``. All but the two count
  faults also fail ``bb_parser``, where the last fault was not run.

The top-level benches and ``decoder_parser``, which also build ``c2rx_core``,
were not run with this change.
