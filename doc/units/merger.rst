Bonding merger
==============

``merger`` runs in ``core_clk``. It takes the packet records of the six slice
parsers, writes each record to its slice's ring in HyperRAM, reads the records
back in ISCR order of their group and sends them to the MAC as the ``ts_*``
stream. Variant A has one group of the enabled slices. In variant B
``slice_group[k]`` puts slice k in group 0, 1 or 2, and a slice whose
``slice_group`` is 3 takes no part.

Data path
---------

A round-robin arbiter grants one slice at a time and copies its record into a
staging buffer of two 64-word halves (one EBR). When the last word has
arrived, the record is admitted or dropped (see Admission). An
admitted record gets the next slot of its slice's ring and is written to
HyperRAM with one write command of 48 words from the staging buffer. While one
half is written, the other can take the next record. No slice is granted while
a record waits for its decision, so the admission takes the waiting half and
its slice from the registers of the last grant. The RTL gives the admission
a kept copy of the granted slice (``merger_arrived`` in ``flow/copies.tsv``),
loaded by the same grant, and a simulation check fails when the copy differs
from ``input_slice``. Synthesis folds ``input_slice`` into the copy, because
both have the same inputs and only the copy is kept, so one register drives
the record inputs and the admission's operands.

Each slice has a prefetch queue of two record buffers in the prefetch RAM (two
EBRs, addressed by slice, buffer and word). A record is read back once its
write is complete. The ISCR and the gap flag of each prefetched record are
kept in registers. The release evaluation looks only at these head records and
at the newest ISCR that each slice has delivered. A released record is sent
from its prefetch buffer, and the buffer is refilled from the ring. A fourth
EBR logs the ISCR of every admitted record by slice and admission count modulo 32,
which is read only after a HyperRAM restart.

Ports
-----

==========================  ===  ==============================================================
Port                        Dir  Description
==========================  ===  ==============================================================
``clk``                     in   ``core_clk``
``rst_n``                   in   ``core_clk`` reset
``rec_valid[k]``            in   record word of slice k valid
``rec_ready[k]``            out  record word of slice k taken
``rec_word[k]``             in   record word, 48 per record (specification, Packet record)
``rec_last[k]``             in   last word of a record
``slice_locked``            in   not used, absence does not depend on the reported lock
``time_base``               in   48-bit 27 MHz release time base, bits 25:4 are used
``time_restart``            in   one-cycle pulse, the time base restarted
``slice_enable``            in   slice takes part in bonding
``slice_group[k]``          in   group of slice k in variant B
``group_delay[g]``          in   release delay D of group g in ISCR units
``hr_cmd_valid``            out  HyperRAM command valid
``hr_cmd_ready``            in   HyperRAM command taken
``hr_cmd_write``            out  1 for a write, 0 for a read
``hr_cmd_addr``             out  byte address of the record
``hr_cmd_words``            out  always 48
``hr_wdata_valid``          out  write data word valid
``hr_wdata_ready``          in   write data word taken
``hr_wdata``                out  write data word
``hr_rdata_valid``          in   read data word valid, no back-pressure
``hr_rdata``                in   read data word
``hr_rdata_error``          in   with word 47 of a read, the read saw a strobe error
``hr_write_done``           in   one pulse per completed write command, in order
``hr_restart``              in   one pulse, the controller dropped its queue
``hr_restart_read``         in   copy of ``hr_restart`` for the read logic, equal in every cycle
``ts_valid``                out  packet word valid
``ts_ready``                in   packet word taken
``ts_word``                 out  packet word, 47 per packet
``ts_first``                out  first word of a packet
``ts_last``                 out  last word of a packet
``ts_stream``               out  group of the packet, held for the whole packet
``ts_gap``                  out  the packet is the first after a gap, held
``ev_packet_late[k]``       out  record of slice k dropped at admission (late or discontinuous)
``ev_absent[k]``            out  slice k marked absent
``ev_ring_overflow[k]``     out  record of slice k dropped because its ring was full
``ev_group_packet_out[g]``  out  packet released by group g
``ev_group_gap[g]``         out  packet released by group g with ``ts_gap``
``ev_group_reacquire[g]``   out  group g started, or took its offset again
``ev_lost_write``           out  one pulse per record lost by a HyperRAM restart
``ev_retry_read``           out  one pulse per read repeated after a HyperRAM restart or a read error
``ev_read_dropped``         out  one pulse per record dropped after two flagged reads
``ev_record_lost[k]``       out  record of slice k lost in a HyperRAM restart or dropped after two flagged reads
``jitter_valid``            out  an arrival deviation was measured
``jitter_group``            out  group of the deviation, with ``jitter_valid``
``jitter_value``            out  arrival deviation e in ISCR units, 22-bit signed, with ``jitter_valid``
==========================  ===  ==============================================================

Every ``ev_*`` output is a one-cycle pulse per event. ``ev_lost_write`` and
``ev_retry_read`` pulse on consecutive cycles, one per record, after the
restart. A flagged read that is repeated adds one ``ev_retry_read`` pulse.
The ``jitter_*`` outputs are registers that change only with ``jitter_valid``.

Constants
---------

=======================  =============  ======================================
Name                     Value          Meaning
=======================  =============  ======================================
ISCR unit                16 / 27 MHz    0.593 µs, ``time_base[25:4]``
``RING_RECORDS``         7,281          records per ring
Ring base of slice k     k × 1,397,952  byte address, record i at base + 192 i
``HOLD_LIMIT``           33,750         20 ms
``SKEW_LIMIT``           168,750        100 ms, earliest arrival accepted
``SLEW_WINDOW``          10,000         ISCR units per slew step
Restart wait             63 cycles      decisions wait after ``time_restart``
Prefetch depth           2              records per slice
Write and read tracking  16 each        outstanding commands
ISCR log                 32             records per slice
=======================  =============  ======================================

Time arithmetic
---------------

All ISCR values and times are 22-bit and compared with wrap-around. Value a is later
than b when (a − b) mod 2^22 is between 1 and 2^21. This is the sign of b − a,
so no compare needs a zero test. Two values exactly 2^21 apart are each later
than the other, which normal operation never produces. The current time is
``now`` = ``time_base[25:4]`` after three registers. Group g has an offset O. The
release time of a packet with ISCR x is rt(x) = x + O + D. Its arrival error
is e = now − x − O at admission.

Offset
~~~~~~

At group start O is set so that the first admitted packet has e = 0. The group
is then in ACQUIRE, and every admitted packet with e < 0 sets O again from
itself, so O follows the earliest present member. ACQUIRE ends at the second
slew window boundary, which is after at least one whole window.

In TRACK the smallest e of the window is kept. At each window boundary O is
decreased by one when that smallest e is negative and increased by one when
it is positive. A window without admissions leaves O alone. This is at most
one unit per 10,000, which is 100 ppm.

A step of the time base (``now`` changing by anything but 0 or 1 from one
cycle to the next) is added to O and to the pacing reference of every group in
that cycle. Release times and hold timers therefore keep their place across a
``ts_clk`` reset, except for the length of the reset itself.

Admission
---------

A record whose length is not exactly 48 words is dropped without a count.
Otherwise the slice's group and the record's ISCR x decide, in this order:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Condition
     - Outcome
   * - slice disabled or not in a group
     - dropped, no count
   * - no member of the group is present
     - group start, record admitted
   * - e < −SKEW_LIMIT
     - dropped, ``ev_packet_late``, gap
   * - slice absent, x later than the release point, or no packet released since group start
     - rejoin, slice present, record admitted
   * - slice absent, otherwise
     - dropped, ``ev_packet_late``, gap
   * - slice present, x not later than its newest ISCR or not later than the release point
     - dropped, ``ev_packet_late``, gap
   * - otherwise
     - record admitted

An admitted record (rejoin or ordinary) whose ring already holds 7,281 records
is dropped instead and counted in ``ev_ring_overflow``. An admitted record sets
the slice's newest ISCR.

Group start clears the release point, sets O from the record and enters
ACQUIRE. It pulses ``ev_group_reacquire`` and flags a gap. The rings of the
other members are already empty at that point, because a slice is only marked
absent with an empty ring.

Release
-------

For each member slice the evaluation forms one of four kinds:

=====  ===============================================  ========================
Kind   Condition                                        Key
=====  ===============================================  ========================
HEAD   its head record is in the prefetch buffer        ISCR of the head record
WAIT   its ring holds records, head not yet prefetched  none
FRONT  ring empty and slice present                     newest ISCR of the slice
NONE   ring empty and slice absent                      none
=====  ===============================================  ========================

The winner of a group is the member whose key is earliest among the HEAD and
FRONT members. On equal keys FRONT wins over HEAD, and between two of the same
kind the lower slice number wins. Slices k < m are ordered by the sign of
key(m) − key(k) − 1 + t, where t is 1 when k wins equal keys, and m before k
is the inverse. Two keys exactly 2^21 apart are therefore ordered as if the
higher slice number held the earlier key, unless only that slice is FRONT. A
packet is released when the winner is a HEAD, no member is WAIT, the group
has a present member, rt(key) has passed, and the catch-up limit allows it.
A FRONT winner means that a present slice may still deliver an earlier packet,
so the group waits.

The catch-up limit lets a packet x go no earlier than half its ISCR distance
from the previous released packet p after that one was released, that is when
x − p ≤ 2 × (now − t(p)). This is twice the group rate. The limit is lifted
when more than 2^20 units have passed since the last release.

Groups that can release are served round-robin, one packet at a time. A
release sets the group's release point to x and its pacing reference to
``now``. The packet is sent as words 0 to 46 of the record with ``ts_first``
and ``ts_last``, and ``ts_stream`` and ``ts_gap`` held.

Absence and hold
~~~~~~~~~~~~~~~~

A present member with an empty ring is marked absent when the release time of
its newest ISCR lies ``HOLD_LIMIT`` or more in the past. The slice has then
delivered no packet past the release point for 20 ms, with the release point
taken as the ISCR whose release time is ``now``. The rule needs no blocked
packet, so it also ends a group whose last present member fell silent.
Every slice that blocks a packet x has a newest ISCR not later than x, so it is
marked absent no later than rt(x) + ``HOLD_LIMIT``. Several blocking slices
are therefore held together, and the lag of a group never exceeds
``HOLD_LIMIT``. Note that a blocker with an older newest ISCR is marked absent
earlier than rt(x) + ``HOLD_LIMIT``, by the ISCR distance between the two.

Only records that reach HyperRAM count as delivered. When a HyperRAM restart
loses the newest record of a slice, the newest ISCR falls back to the newest
record whose write completed, and the hold is timed from that record, not
from the lost one. A lost record is never released, and when it counted as
delivered, repeated restarts kept a slice present while nothing was released
and the release point aged past half the ISCR range.

When the last present member of a group is marked absent, the group is idle
and the next admitted packet of a member is a group start.

Gap flag
~~~~~~~~

``ts_gap`` is set on the next packet released by a group after any of:
group start, ``time_restart``, a late drop, a slice marked absent or a record
dropped after a read error. It is
also set when the record's flag bit 0 is set. A ring
overflow or a HyperRAM restart sets a mark on its slice instead, at the
slice's newest kept ISCR for an overflow and at the ISCR of the slice's newest
lost record for a restart. The first packet that the group releases with an
ISCR later than any member's mark carries the gap and clears every mark that it
passes. A mark at the newest lost record covers every lost record of the
slice, because the lost records of a restart are the newest ones of their
slice. Each slice keeps only its earliest pending mark, so a second restart
that loses records of a slice before the group has released past its first
mark can leave the later loss without a flag.
``ev_group_gap`` pulses with each packet that carries ``ts_gap``.

With one mark per group at the oldest lost record, a restart that lost two
records of one slice had its flag carried by a packet of another slice that
lay between them, and the second loss reached the output unflagged. The marks
are therefore kept per slice. They are compared with the key of the released
packet only, in the cycle after the take, so they cost six comparisons and
none in the evaluation. ``ts_gap``, ``ev_group_packet_out`` and
``ev_group_gap`` are set in that cycle, a cycle before the first word.

Statistics
----------

The register file counts the group statistics (``doc/interface.rst``, Group
statistics) from the merger's event outputs. The late and overflow drops of slice k
are ``ev_packet_late[k]`` and ``ev_ring_overflow[k]``. ``ev_record_lost[k]`` adds the
records of slice k that the merger loses after admitting them: one pulse per record
lost in a HyperRAM restart, as counted in ``ev_lost_write``, and one per record
dropped after two flagged reads, as counted in ``ev_read_dropped``. The lost records
of a restart are pulsed one per cycle for each slice, from the cycle after the
restart's counts are registered, all slices side by side. A drop of the same slice
in one of those cycles is pulsed first and the restart's records wait. The sum of
``ev_record_lost`` over the slices therefore equals ``ev_lost_write`` plus
``ev_read_dropped``, and the pulses of a restart end at most 24 cycles after it.

The arrival deviation is e = ``now`` − x − O, the arrival error that decides the
admission (Time arithmetic), formed from ``now`` three cycles before the decision. It
is given for every record admitted to a group in TRACK, by an ordinary admission or a
rejoin, and not for a group start, for a record admitted in ACQUIRE or for a record
dropped for any reason. ``jitter_valid`` is 1 in the cycle after the admission is
applied, with the group and e on ``jitter_group`` and ``jitter_value``. The state of
the group is the one before the admission, so the admission that starts a group is
never measured. At most one deviation is given per cycle, because admissions are
applied one at a time.

HyperRAM
--------

Commands leave from one register, so at most one command is offered at a
time. Writes and reads alternate when both are waiting. ``hr_cmd_valid`` and
``hr_wdata_valid`` are forced low in the ``hr_restart`` cycle.

Each accepted write command puts its slice and ISCR in the write tracking FIFO,
and ``hr_write_done`` takes the oldest entry. A slice's records become readable
when their write is complete, so a record whose write did not complete is
never read, let alone released. A read command is issued only into a free
prefetch buffer or into the buffer whose read it repeats, so ``hr_rdata``
always has a place. Read data fills the buffer named by the oldest entry of the
read tracking FIFO. Word 47 completes the buffer, unless ``hr_rdata_error``
comes with it.

The two buffers of a slice form a queue in ring order. The head buffer holds the
record at the slice's read index and the other one the record after it, so a
buffer that is read again needs no address of its own. A read for a buffer that
must be read again goes ahead of a read that extends the queue.

Read errors
~~~~~~~~~~~

``hr_rdata_error`` marks a read in which the controller's capture saw a data
pair that RWDS did not mark. Any word of that read can be wrong, word 47 with
the ISCR and flags included, so nothing of it is used. The buffer keeps its
place in the queue and is read again from the same ring slot, and
``ev_retry_read`` pulses once. The controller starts a tracking round when it
finds the error and holds commands until the round ends. The repeat leaves the
command register after the flag has arrived, so it runs at the taps of that
round.

A buffer whose repeat is flagged too is marked failed. When it is at the head
of its slice's queue, its record is taken from the ring in the same way as a
release takes one, but nothing is sent. ``ev_read_dropped`` pulses, and the
next packet that the group releases carries ``ts_gap``. The ISCR of the record
is not known, so the gap cannot be placed by ISCR as for a lost write. The
packet that carries it is never later than the first packet after the dropped
record. The slice's newest ISCR stays as it is, because the record did reach
HyperRAM. The release point stays at the packet released before the dropped
one, so the span from the release point to the newest arrival grows by up to
one packet interval (D + ``HOLD_LIMIT`` + ``SKEW_LIMIT``, about 0.26 s) until
the group releases again. One drop between releases keeps the span near
0.6 s, well inside half the ISCR range (1.24 s). A run of drops and lost
writes with no release between them, as from a HyperRAM that fails most
reads while the slices stay present, has no such bound. Once the span passes
1.24 s, the next packet of a present slice is dropped as late, and the slice
comes back through absence. This is not handled.

A buffer counts its flagged reads from the read that filled it first. A
HyperRAM restart does not clear the count, so a record whose first read was
flagged is dropped when its next completed read is flagged too, whether that
read is the repeat or the read issued after the restart.

While the head buffer of a slice waits for a repeat or for its drop, the slice
is WAIT and its group releases nothing. The cycle of a drop is given under
Evaluation pipeline.

HyperRAM restart
~~~~~~~~~~~~~~~~

In the ``hr_restart`` cycle:

* every record admitted but not written completely is lost. Its slot is given
  back, it is never sent, and ``ev_lost_write`` pulses once for it. The write
  in progress is abandoned and the staging half freed.
* every prefetch buffer waiting for read data keeps its place in the queue and
  is read again from the same ring slot. ``ev_retry_read`` pulses once for it.
  A buffer waiting for a repeat or for its drop stays as it is.
* both tracking FIFOs are emptied. ``hr_write_done`` and ``hr_rdata_valid`` in
  that cycle are ignored.

In the seven cycles after the restart the ISCR of each slice's newest lost
record is read from the ISCR log, one slot below the slice's admission count,
and sets the gap mark of the slice. No record is admitted and no packet is
picked during these cycles, so the entry is never overwritten before it is
read. The log is indexed by admission count and not by ring index, because
7,281 is not a multiple of 32 and ring indices alias across the end of the
ring.

Records in full prefetch buffers stay. In the cycle after the restart a slice
that still has records in its ring takes the ISCR of its newest completed
record as its newest ISCR again, and a present slice left with an empty ring
is marked absent (``ev_absent``).

Time base restart
~~~~~~~~~~~~~~~~~

``time_restart`` puts every started group into ACQUIRE, pulses
``ev_group_reacquire`` and flags a gap. The step of the time base has already
been added to O. For 63 cycles after the pulse no record is admitted, no
packet is picked and no slice is marked absent, because the step and the pulse
cross from ``ts_clk`` by different paths.

Evaluation pipeline
~~~~~~~~~~~~~~~~~~~

The evaluation takes four registered stages: kinds and keys, pairwise
comparison, the winner of each group, and the release time and catch-up test
of that winner. A packet is picked from the fourth stage only when none of
these events happened in the current cycle or the four before it: an applied
admission, a pick or its take, a dropped record, a slice marked absent,
``hr_restart``, the ISCR log scan, a time base step, or the restart wait. A
pick also waits while an admission is being decided or applied, and while the
first stage holds an expired hold test, so a pick and an absence never share a
cycle.

The pick is registered, and its record is taken from the ring in the next
cycle. An ``hr_restart`` in that cycle cancels the take, and the packet is
picked again after the scan. Nothing else that writes the same registers can
come in that cycle, because no admission is decided in the cycle of a pick, the
quiet window keeps an absence away and a drop waits for the take.

The hold test takes one slice per cycle in turn. Its operands (the horizon of
the slice's group, the newest ISCR and the newest ISCR plus ``HOLD_LIMIT``) are
registered a cycle ahead of the test, so an expired hold reaches the first
stage within eight cycles. The silence is the horizon less the newest ISCR, and
the hold has expired when neither the silence nor the silence less
``HOLD_LIMIT`` is negative, which is ``HOLD_LIMIT`` ≤ silence < 2^21. A slice is
marked absent from it only when none of these events happened in the three
cycles before and no admission is being decided or applied.

A failed head record is dropped from registered drop requests, one cycle after
its buffer failed, in a cycle without a pick or a take. The lowest slice number
goes first when several slices have one. A drop and an absence never share a
cycle, because an expired hold test stops the drop as it stops a pick.

The operands, the arrival error and then the comparisons of an admission are
registered in the three cycles before the decision. A decision is taken in a
cycle that has no restart of either kind, scan, time base step, slew boundary
or restart wait and no time base step due in the next cycle, and whose three
previous cycles had none of these and no pick, take, drop or absence either.
The outcome is registered and applied in the cycle after the decision. An ``hr_restart``
in that cycle cancels it, and the record is decided again after the scan. A
slew boundary that falls in that cycle is handled one cycle later. Each slice
and group register has one writer per cycle this way. The pick re-checks
nothing, because every change that the evaluation has not yet seen is one of
these events. A lost record reaches the gap mark one cycle after the scan
read or the overflow, which the quiet window covers. A release or an absence
therefore follows its condition by a few cycles, more while such events keep
coming, which is negligible against the ISCR unit of 59 cycles.

Reset
-----

``rst_n`` clears every ring, queue and group, so the HyperRAM contents are
forgotten. Records lost in a restart and not yet pulsed on ``ev_record_lost`` are
not pulsed. While ``rst_n`` is low ``rec_ready``, ``hr_cmd_valid``,
``hr_wdata_valid`` and ``ts_valid`` are low. A record can be offered in the
first cycle after the reset. The controller must not return
``hr_write_done`` or read data for commands accepted before a ``core_clk``
reset (its crossing is reset with the core side). The first packet after
reset is a group start.

Requirements on neighbours
--------------------------

* ``hr_restart`` is a single pulse after the controller has dropped its queue,
  and no ``hr_write_done`` or read data follows for commands accepted before
  it. A command or data word offered in the pulse cycle is not transferred.
* ``hr_rdata_error`` is 1 only with word 47 of a read. A command accepted
  after that word has arrived runs after the tracking round that the error
  started.
* Commands execute in order, and the 48 data words of a write follow their
  command on ``hr_wdata`` in command order.
* ``slice_enable``, ``slice_group`` and ``group_delay`` change only while the
  slices concerned are absent. A change in service is not supported. The
  merger registers its decode of ``slice_enable`` and ``slice_group``, so a
  change takes effect one cycle after it reaches the inputs.
* A parser delivers the records of one slice with rising ISCR. A record with a
  falling ISCR is treated as a discontinuity.

Sizes and margins
-----------------

A ring holds 7,281 records, 263.6 ms at 27,618 packets/s. A record stays at
most D + 100 ms + ``HOLD_LIMIT`` = 260 ms when D = 140 ms and the offset came
from a slice 100 ms behind the earliest one, which leaves 3.6 ms (about 100
records). Catch-up does not add to this, because the hold is timed from
release times. The WAIT state adds at most one read latency, a few
microseconds.

A record write is 96 data clocks and 18 clocks of command, latency and
recovery, and a read 2 clocks more, about 1.15 µs each. Six slices at 27,618
packets/s need 165,708 writes and as many reads per second, 38% of the
HyperRAM's time, and 57% with reads at twice the rate during catch-up.

Two prefetch records per slice are enough when a refill read completes within
the time between two releases of one slice. That time is at least 18 µs (one
slice's packets at twice the slice rate). At the load above, the HyperRAM
queue ahead of a read is a few commands, so a read completes in well under
10 µs. A burst of writes can fill the write tracking FIFO (16 commands, 18 µs
of bursts) ahead of a read. The group then waits in WAIT for the read, which
delays the release but never reorders it.

A flagged read costs one more read and the tracking round ahead of it, at most
9.9 µs plus 1.16 µs besides the commands queued before the repeat, so the
group waits about 11 µs more while the record is at the head of its slice.
Each flagged read adds one round, 0.01% of the bus time per flagged read in
every 100 ms. A part that flags every read reads each record twice, drops it,
and holds the bus with a round after each read, so its rings overflow. That
case is left to the host, which sees it in global events 3 and 14 and in
HRAM_TRAIN_STATUS bit 3.

The staging buffer takes one record in 49 cycles, about 2 million records per
second. The output sends one word per cycle.

Resources
---------

Comparisons that only the winner needs are made once per group or per
release and not per slice: the release time and the catch-up limit in the
fourth stage, the gap marks after the take. The pair order is formed for
k < m only, and the hold test and the gap-mark offer each use one comparator
shared by the slices. The figures below come from ``python3 flow/ooc.py
--only merger`` at the time, which synthesized the merger alone with the
comparison map and placed it in an out-of-context region of 8,056 sites.

=================================  =========  =========
Resource                           Variant A  Variant B
=================================  =========  =========
LUT4                               3,214      4,183
CCU2C                              764        918
TRELLIS_DPR16X4                    24         24
Flip-flops                         2,961      3,395
DP16KD                             4          4
LUT cells after packing            5,326      6,659
Fill of that region                66.1%      82.7%
=================================  =========  =========

Protocol models
---------------

Two Murphi models in ``formal/murphi`` were checked with rumur before this RTL
was written, and again as it changed. The read-error rules were added to both
before the RTL that carries them. ``formal/murphi/run.sh`` (``make model``)
runs them. ``release.m`` models one group of two slices at packet level, and
is run a second time with records dropped after flagged reads, a longer ISCR
range and no headend restart. ``buffer_pipeline.m`` models the tables of the
buffer manager of two slices with two ring slots each, one unit action per
rule. What each leaves out is recorded in ``runs/model_murphi.md``.

The models led to these decisions:

* A packet from a present slice whose ISCR is not later than that slice's
  newest one, and a packet that arrives more than ``SKEW_LIMIT`` earlier than
  the offset predicts, are discontinuities. They are dropped and counted as
  late, and they never move the offset.
* Absence is timed from the release time of the slice's newest ISCR, so a
  group whose present members have all fallen silent still empties, becomes
  idle and restarts on the next packet.
* A slice is marked absent only with an empty ring, so absent slices hold no
  records and a group start never has to empty a ring.
* When a packet arrives in the cycle in which its slice's hold expires, the
  admission goes first and the absence waits. The model passes with either
  order, and this one keeps the absence test off the admission path.
* A record lost by a HyperRAM restart does not count as delivered. When it
  did, repeated restarts kept a slice present with nothing released, and the
  release point aged past half the ISCR range.
* A time base restart keeps every release time by adding the step of the time
  base to the offset. Taking the offset again from the newest packet, which
  was tried first, let repeated restarts push the hold out without bound.
* The order and loss checks hold only while the headend's ISCR count is
  continuous. After a headend jump a group recovers through absence and a
  group start.
* A read cut by a HyperRAM restart keeps its buffer's place in the queue and
  is repeated into that buffer, as a flagged read is. Every queued buffer then
  holds the record that its place names, whatever its state, which lets the
  RTL address a repeat without a slot per buffer. Freeing the buffer, as was
  done before, would put a full buffer behind an empty one once the head had
  been flagged.
* The count of flagged reads belongs to the buffer and survives a restart.
* A failed record leaves only from the head of the queue, so the ring is
  taken in order and no slot is skipped.
* A dropped record leaves the release point at the packet released before it,
  so the span from the release point to the newest arrival grows by one
  packet interval. At the model's first ISCR range this span passed half the
  range (case 14).

Cases from the protocol models
------------------------------

Each case starts from two slices of one group in steady traffic unless
stated. D is 105 ms and packets of a slice are 36 µs apart.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Case
     - Stimulus
     - Expected outcome
   * - 1
     - Group start from slice 0, then slice 1 delivers its first packets 50 ms earlier than slice 0 relative to ISCR, within the first window.
     - Slice 1's packets are admitted and the offset is lowered to slice 1 in ACQUIRE. No packet is released out of ISCR order. The hold bound holds for the lowered offset.
   * - 2
     - While both slices are present, the headend ISCR count jumps back by 1 s. Run it once within 5 ms of a group start (ACQUIRE) and once in steady state.
     - Every packet not later than its slice's newest ISCR is dropped and counted in ``ev_packet_late``, and the next released packet has ``ts_gap``. The offset does not move. Both slices are marked absent 20 ms after the release time of their last good packet, and the next packet starts a new group (``ev_group_reacquire``).
   * - 3
     - As case 2 with a forward jump of 200 ms.
     - Packets are dropped as early discontinuities, the group empties, both slices become absent and the group restarts.
   * - 4
     - Slice 1 starts delivering 130 ms after slice 0 (beyond D + hold).
     - Its packets later than the release point are admitted and released at once in ISCR order. The others are dropped as late.
   * - 5
     - ``hr_restart`` while slice 0's newest record is written but not completed and its older records are still in the ring, then both slices stay silent.
     - The lost record is never sent. ``ev_lost_write`` counts it, the next packet after its ISCR has ``ts_gap``. Slice 0 is marked absent 20 ms after the release time of its newest completed record, and the group becomes idle.
   * - 5a
     - ``hr_restart`` every 10 ms, each time while slice 0's only record in its ring is not yet written, slice 1 delivering.
     - Slice 0 is marked absent in the cycle after each restart and rejoins with its next record. Slice 1's packets keep being released, every lost record is counted, and no packet of slice 1 is dropped as late.
   * - 6
     - ``time_restart`` (``ts_clk`` reset, time base steps back by 1 s) with both slices present, then slice 1 falls silent.
     - Release continues at the same release times, later only by the length of the ``ts_clk`` reset. No packet is dropped as late. The next packet has ``ts_gap`` and ``ev_group_reacquire`` pulses. Slice 1 is marked absent 20 ms after the release time of its newest packet.
   * - 7
     - Four ``time_restart`` pulses 5 ms apart while slice 1 is silent.
     - The hold of slice 1 still ends 20 ms after the release time of its newest packet.
   * - 8
     - Slice 1 delivers a packet in the cycle in which its hold expires.
     - The packet is admitted while the slice is still present (or dropped as late if it is not later than the release point), and the absence is decided again on the next evaluation. A slice that delivered a packet later than the release point stays present.
   * - 9
     - Slice 0 silent, slice 1 alone present, then slice 1 falls silent too.
     - Slice 1's ring drains, slice 1 is marked absent 20 ms after its last release time, the group is idle and the next packet is a group start with the release point cleared.
   * - 10
     - ``hr_restart`` while one prefetch buffer of slice 0 is full, its other buffer and one buffer of slice 1 wait for read data, and one write is outstanding.
     - Both waiting buffers are read again (``ev_retry_read`` twice) and the write is lost (``ev_lost_write`` once). The full buffer is released unchanged, and the data of every packet sent equals what was written.
   * - 11
     - One read of a slice 0 record ends with ``hr_rdata_error``, and its words 9 and 47 are wrong.
     - The record is read again (``ev_retry_read`` once) and released with the words that were written, in ISCR order and without ``ts_gap``. ``ev_read_dropped`` stays 0.
   * - 12
     - As case 11, and the repeat is flagged too.
     - The record is never sent, ``ev_read_dropped`` and ``ev_retry_read`` pulse once each, and the next packet released by the group has ``ts_gap``. Every other packet is released unchanged and in ISCR order.
   * - 13
     - As case 11, with ``hr_restart`` while the repeat waits in the controller's queue. Run once with a clean read after the restart and once with a flagged one.
     - ``ev_retry_read`` counts the flag and the restart. With the clean read the record is released unchanged. With the flagged one it is dropped as in case 12.
   * - 14
     - Slice 0 alone. Its last record before a pause is dropped after two flagged reads, and its next packet arrives 2 ms before the hold of the dropped record ends.
     - The packet is admitted while the slice is present, released with ``ts_gap``, and nothing is dropped as late. The group is not started again.
