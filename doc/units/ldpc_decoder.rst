LDPC decoder
============

Each ``ldpc_decoder`` serves three slices in ``dec_clk`` (90 MHz). It loads
the channel LLRs of a frame from the slice's bit deinterleaver, decodes the
frame with the layered offset min-sum algorithm of the specification (section
LDPC code) and returns the K information bits to the slice's baseband frame
parser. The result is bit-exact with ``model/ldpc.py``, including the
iteration count and the ``ok`` flag.

The datapath has 32 lanes. Each layer is decoded in two passes of 32 check
rows, rows 0 to 31 and then rows 32 to 63, and each pass reads the layer's
circulants one per cycle, so a circulant takes two cycles. APP values are kept
as 9-bit words, one 576-bit word per column group, rotated by the shift of
the circulant that last wrote them. Each pass reads the whole word, one
rotator turns it into the 32 values of its rows, and the pass writes back
its own half of the word in the new rotation. The two passes of a layer
update disjoint APP values, so the result equals that of a 64-row layer.
Check-node state is kept in compressed form per pass and lane, and the sign
of Q is kept per edge, pass and lane.

The unit consists of ``ldpc_decoder`` (slots, loading, output), ``ldpc_schedule``
(table ROM, read issue, rotation state, unload reads), ``ldpc_datapath``
(memories, lanes, write-back, early termination) and ``ldpc_ram``.

Ports
-----

=======================  =====  ===  ========================================================================
Port                     Width  Dir  Description
=======================  =====  ===  ========================================================================
``clk``                  1      in   ``dec_clk``
``rst_n``                1      in   reset, active low, asserted asynchronously, released in ``clk``
``in_valid``             3      in   bit ``s``: slice ``s`` offers a transfer
``in_ready``             3      out  bit ``s``: the transfer of slice ``s`` is taken, low in reset
``in_word[s]``           384    in   column-group word of slice ``s``, lane ``i`` in bits ``6i+5`` to ``6i``
``in_first``             3      in   bit ``s``: first word of a frame (column group 0)
``in_last``              3      in   bit ``s``: last word of a frame (column group 59)
``in_abort``             3      in   bit ``s``: the transfer is an abort, ``in_word[s]`` is ignored
``in_constellation[s]``  4      in   constellation code, valid with ``in_first``
``in_rate[s]``           4      in   rate code, valid with ``in_first``
``out_valid``            1      out  an information word is on offer, low in reset
``out_ready``            1      in   the parser takes it
``out_word``             64     out  information column group ``g``, bit ``i`` is bit ``64g + i``
``out_first``            1      out  first word of a frame
``out_last``             1      out  word ``K/64 − 1`` of a frame
``out_slice``            2      out  slice of the frame (0 to 2)
``out_ok``               1      out  decoding stopped on a clean iteration
``out_iterations``       5      out  iterations run, 1 to the frame's limit E (see Iteration pool)
``out_rate``             4      out  rate code of the frame
``ev_frame_ok``          3      out  bit ``s``: pulse, a frame of slice ``s`` stopped on a clean iteration
``ev_frame_failed``      3      out  bit ``s``: pulse, a frame stopped at its limit without a clean iteration
``ev_frame_max_iter``    3      out  bit ``s``: pulse, a frame ended at its limit E without a clean iteration
``credit_clear``         3      in   bit ``s``: clear the iteration credit of slice ``s`` while high, any clock
=======================  =====  ===  ========================================================================

``out_slice``, ``out_ok``, ``out_iterations`` and ``out_rate`` are valid with
every word of a frame.

Loading
-------

Each slice has a one-word input register, so bit ``s`` of ``in_ready`` is high whenever
that register is empty. A frame is 60 transfers with ``in_first`` on the
first. Constellation and rate are taken from the first transfer, and
``max_iterations(constellation, rate)`` from the table package gives the
frame's guaranteed iterations G, which the iteration pool may raise. The words of all three slices pass through one
staging register to the APP memory write port, which they get in the cycles
in which the decoder does not write. Slices are served round robin.

The 60th word completes the frame. When it is taken by the write port, the
frame joins the decode queue. A frame whose limit is 0 is dropped at that
point without an event, and its slot stays with the slice. The following transfers are dropped without a
write:

* an abort, which also drops the partial frame of the slice;
* a word with ``in_last`` that is not the 60th, which drops the partial frame;
* a word outside a frame.

A transfer with ``in_first`` inside a frame starts a new frame in the same
slot, so the partial frame is lost.

Frame slots
-----------

The APP memory holds sixteen frame slots of 64 column-group words. A slot is
owned by one of the following in turn:

1. a slice, while its frame is loaded;
2. the decode queue, in the order in which frames were completed;
3. the decoder;
4. the unload queue, in the order in which decoding ended;
5. the unloader, until its last word is in the output buffer.

It is then free. A slice without a slot gets the lowest free slot, one slice
per cycle in round-robin order. The slice keeps its slot until its frame is
complete, so the other two slices can never block its loading. Two slices
cannot complete a frame in the same cycle, because completion is the write
of the 60th word and the write port takes one word per cycle. When both
have a word staged or waiting, the round-robin order decides which frame
is queued first.

Decoding
--------

The schedule reads the circulants of the rate from the table ROM in table
order, one per cycle. A layer of d circulants is read twice: pass 0 reads
entries 0 to d − 1 and pass 1 reads them again, and the stall given by the
table follows the second pass. Lane i of pass p takes the value of row
32p + i. For a circulant with shift s in a column group stored with rotation
r, that is stored position (i + 32p + s − r) mod 64, so the rotation amount
is s − r, plus 32 in the second pass. The stored rotation of a group moves to
s with the second pass's read, because both passes read the word as the layer
before left it.

With the read address presented at cycle *a*, the datapath runs:

=======  ================================================================
Cycle    Step
=======  ================================================================
a        read address (one copy per block RAM group) to both APP halves,
         edge index to the sign memory
a + 1    rotation by 0, 16, 32 or 48 lanes taken from the block RAM outputs
         into 47 lanes, sign bits registered
a + 2    rotation by 0, 4, 8 or 12 lanes into 35 lanes
a + 3    rotation by 0 to 3 lanes into the 32 lanes, R old from the check
         state of the pass
a + 4    APP − R old in 10 bits, hard decision of the APP value
a + 5    saturation to Q
a + 6    ``max(min(|Q|, 31) − 1, 0)``, Q with hard decision into the Q buffer,
         column into the column memory, sign of Q into the sign memory
a + 7    min1, min2, position of min1, sign product and parity of the pass
=======  ================================================================

The first rotation step has no register between the block RAM outputs and
its multiplexers, so that the 576 outputs of the APP row feed logic that
already narrows them to 423 bits.

The write-back of a pass starts P = 10 cycles after the cycle that follows
its last read (``PIPE_WRITE_DELAY``), one circulant per cycle in read order:
Q from the Q buffer, R new from the pass's new state, APP = sat9(Q + R new)
and the write into the pass's half of the word (the lower 8 block RAMs for
pass 0, the upper 8 for pass 1). A read sees every write made in an earlier
cycle (``READ_AFTER_WRITE`` = 1). The pipeline needs exactly 10 cycles, two
passes and R = 1, and a table package built for anything else fails
elaboration.

With the table's stalls, a layer starting at T reads entry j of pass p at
T + pd + j and writes it at T + (p + 1)d + P + j. The second pass therefore
reads every group P cycles before the first pass writes it, and reads the
word still in the old rotation. The next layer starts at T + 2d + gap, after
the writes of the layers before it to the groups it reads
(``doc/units/ldpc_code.rst``, Decoder schedule).

The write port takes one word per cycle, so a layer may not start before the
writes of the layer before it can end. The schedule adds the missing cycles
when the layer is shorter than the one before. With the current tables this
happens once per iteration, after the layer that holds the weight-3 parity
column.

An iteration is clean when every layer's checks are satisfied by the hard
decisions read and no write changes a hard decision. Each pass checks its
own 32 rows. The result for an iteration is known one cycle after its last
write, by which time the next iteration has started. The schedule therefore
leaves one idle write cycle between iterations of a frame. If the iteration
is clean and below the frame's limit, the writes still to come for that
frame are dropped, the schedule finishes both passes of the layer it is
reading and moves to the next frame. The memory therefore holds the APP
values after the clean iteration, as in the sequential algorithm. A frame
that reaches its limit is not read again, and the next frame starts while
the last writes of the previous one are still in flight.

With the current tables the write-port rule and the idle cycle between
iterations add two cycles to every iteration, which ``CYCLES_PER_ITERATION``
does not count. The iteration limit of a frame is an input of the schedule
(``frame_iteration_limit``), taken from ``max_iterations()`` when the frame's
first word is loaded, and the pool raises it early in the second iteration
(``limit_take``, ``limit_raise``).

Unloading reads the information column groups of the frame in order. The
sign bits of all 64 values of the word go through their own rotator of
three steps, by the inverse of the rotation that the last circulant of each
column left in the table, so a word of 64 hard decisions takes one read. It
takes the cycles in which the decoder does not read.

Iteration pool
--------------

A frame is guaranteed G iterations. Most frames stop well before G, and the
cycles they leave are kept as credit for the later hard frames of the same
slice. Each decoder keeps one credit per slice it serves, counted in
``dec_clk`` cycles from 0 to K = ``CREDIT_MAX`` = 2,408, seven iterations of
344 cycles. The credit of a slice is
earned and spent only by that slice's own frames, so the iteration count of a
frame depends only on the frames of its slice that the decoder decoded before
it and on the clears below. ``model/ldpc.py`` gives every frame's limit and
iteration count from its slice's stream of frames and clears alone.

The pool uses four figures per mode, all generated by ``model/ldpc_gen.py``
into the table package and the model:

======  ===========================================================================
Figure  Definition
======  ===========================================================================
I       cycles per iteration, 2 × circulants + gaps + S
        (``CYCLES_PER_ITERATION`` + ``SCHEDULE_OVERHEAD``)
G       guaranteed iterations, ``max_iterations()``
H       most iterations a frame may run with credit, min(20, floor((7,200 − L) / I)),
        so that no frame decodes for longer than one 4096-QAM frame period
O       overshoot of a clean stop, the schedule cycles from the last read of the
        clean iteration to the end of the frame, taken at its worst over the idle
        cycles added for loading and unloading
======  ===========================================================================

L is the loading and unloading allowance of the mode (``load_cycles()``).
O depends on the rate only. After the last read of a clean iteration the
schedule goes on with the two-cycle hold between iterations and the layers
of the next iteration until the stop reaches it, and then finishes the layer
it is reading. The stop comes d + P + 8 cycles after the last read of an
iteration whose last layer has d circulants: 5 cycles to the read address,
d + P to the last write and 3 to the stop request. The generator derives O
from the same timeline as the schedule's holds, with a load or unload steal
of any length from 1 to ``STEAL_CYCLES`` cycles at any layer end that their
spacing (``STEAL_HOLDOFF``) allows. The schedule asserts in simulation
that no clean stop takes longer, and the decoder bench reports the longest
clean stop of every rate.

Limit
~~~~~

At the end of a frame's first iteration, in the cycle in which the schedule
decides its last read (``limit_take``), the decoder copies the credit C of
the frame's slice *s* into a working register W and starts the frame's limit
at G. In each following cycle it raises the limit by one iteration and
subtracts I from W, as long as W ≥ I and the limit is below H. When these
steps end, the limit goes to the schedule (``limit_raise``,
``raised_limit``). The result is

    E = min(H, G + floor(C / I)).

K buys at most seven iterations (floor(2,408 / 328)), so the limit reaches
the schedule at most 11 cycles after the take. The schedule decides that an
iteration is the last at the end of the iteration two before it, so by then
it has decided only that the second and third iterations are not the last,
which holds because every G is at least 6. The schedule takes a raise only
in the frame's second iteration, and asserts in simulation that none comes
later. Every earlier frame of the slice has been settled by the take,
because the decoder takes one frame at a time and settles a frame within 25
cycles of its end. The frame stops at its first clean iteration n ≤ E. If no
iteration up to E is clean, it ends after E iterations with ``out_ok`` low.
A frame never ends below G without a clean iteration.

Settlement
~~~~~~~~~~

When the frame ends after n iterations, W is raised by I once per cycle for
each of the E − n iterations that the frame did not use. If the frame
stopped on a clean iteration with n < E, the overshoot O is then subtracted,
and in the next cycle the credit of the slice becomes min(K, W). Since W
held C − (E − G) × I after the limit was set, the new credit is

    C' = min(K, C + (G − n) × I − O)  for a clean stop with n < E,

    C' = min(K, C + (G − n) × I)      otherwise.

A frame that stops early therefore earns the unused cycles of its guarantee,
and a frame that runs beyond G pays for the iterations it used. A clean stop
below E has already read part of iteration n + 1, and pays O for it. A frame
that runs to E pays exactly its iterations. C' is never below 0, because
n > G needs C ≥ (n − G) × I, and O is less than I.

The settlement ends at most E − n + 3 cycles (22) after the frame's result,
long before the next take, which comes one iteration after the next frame
starts. The decoder asserts in simulation that a take never finds a
settlement unfinished and that W is never below O when O is subtracted. W
reaches at most K + 19 × 352 = 9,096 cycles and has 14 bits, and the credit
of a slice has 12 bits. An elaboration check fails when ``CREDIT_MAX`` or the
longest iteration does not fit them.

Clears
~~~~~~

The credit of slice *s* is set to 0:

* by a ``dec_clk`` reset;
* by a frame of the slice that is dropped at the input: an abort, a word with
  ``in_last`` before the 60th, or a word with ``in_first`` inside a frame;
* while bit *s* of ``credit_clear`` is high. The core drives it while the
  slice's link is not locked and when the merger marks the slice absent. The
  decoder synchronizes it into ``dec_clk`` with two flip-flops.

A dropped frame clears the credit at its own place in the slice's stream.
Frames of the slice that were loaded before it still take and settle the
credit, and the next frame of the slice that is loaded whole takes 0. The
decoder keeps the clear pending per slice and hands it to that frame with its
slot. A ``credit_clear`` between the take of a frame's credit and its
settlement makes the settlement 0, as if the clear came after the frame. A
clear therefore always falls between two frames of the slice in the model.
A frame whose mode has no iterations is dropped without a change of credit.
A change of mode leaves the credit as it is, since credit is kept in cycles.

Figures
~~~~~~~

With the committed tables H is 20 in every mode. The highest limit that
full credit gives is min(H, G + floor(K / I)), so counts above it are never
reached.

=============  =====  ===  ==  ==  ==  ===========
Mode           Rate   I    G   H   O   Full credit
=============  =====  ===  ==  ==  ==  ===========
16-QAM         2/3    328  20  20  37  20
16-QAM         3/4    334  20  20  49  20
16-QAM         4/5    340  20  20  58  20
16-QAM         5/6    344  20  20  38  20
16-QAM         9/10   352  20  20  62  20
64-QAM         2/3    328  14  20  37  20
64-QAM         3/4    334  13  20  49  20
64-QAM         4/5    340  13  20  58  20
64-QAM         5/6    344  13  20  38  20
64-QAM         9/10   352  13  20  62  19
256-QAM        2/3    328  10  20  37  17
256-QAM        3/4    334  10  20  49  17
256-QAM        4/5    340  10  20  58  17
256-QAM        5/6    344  10  20  38  17
256-QAM        9/10   352  9   20  62  15
1024-QAM       3/4    334  8   20  49  15
1024-QAM       4/5    340  8   20  58  15
1024-QAM       5/6    344  7   20  38  14
1024-QAM       9/10   352  7   20  62  13
4096-QAM       5/6    344  6   20  38  13
4096-QAM       9/10   352  6   20  62  12
=============  =====  ===  ==  ==  ==  ===========

Lane groups
-----------

The 32 lanes form 4 lane groups of 8 lanes, the same groups as the 4 beats
of the check state. The lanes that the first two rotation steps keep beyond
the 32 are given to the groups in turn. Every control that reaches all lanes
is driven from a registered copy per group, so that no control net spans the
whole datapath. A copy is registered from the stage before the register it
stands for and carries the same value in the same cycle, so the copies add no
cycle to the read pipeline or the write-back.

=================  ==============  ======================================  ===================================================
Copy               Bits per group  Copied signal                           Drives within the group
=================  ==============  ======================================  ===================================================
``ldpc_rotation``  6               rotation amount at a + 1, a + 2, a + 3  the selects of the three rotation steps
``ldpc_r_old``     7               position, first iteration, pass start   R old select, load of the working check state
``ldpc_search``    8               position, pass start, pass continue,    min1, min2, position of min1, sign product, parity,
                                   pass end                                load of the pass's new state
``ldpc_write``     7               write position and valid at R new,      R new select, choice of Q or load word,
                                   valid one cycle later                   hard-decision change
=================  ==============  ======================================  ===================================================

The lane copies carry no reset, because every register that they drive is
itself without one, and each copied flag follows a reset valid flag one stage
earlier. The beats of the check-state read are captured with one registered
enable per group. The hard-decision rotator of the unload takes its selects
from the read pipeline's sideband. Each decoder also has three copies of its
reset (``ldpc_reset``), one each for the control state, the schedule and the
datapath (see Reset).

The APP memory's read address has copies of its own (``ldpc_app_read``),
eight of 10 bits, one per group of four block RAMs (see Memories). The
schedule registers them from the same stage as ``read_address``, and a
simulation check in ``ldpc_decoder.sv`` fails when a copy differs from it.
``read_address`` carries the column and slot to the sideband. It has the
same inputs as the copies and no ``keep``, so synthesis folds it into one of
them, which then drives its four block RAMs and the sideband. The floorplan
places the two halves in rows 22 and 46, so a single register would have to
reach both rows. Each copy reaches only its own four block RAMs, which
``flow/floorplan.py`` keeps in neighbouring columns. The copies carry no
reset, as ``read_address`` has none.

The copies are ``keep_register`` instances. This module puts ``keep`` and a
``register_copy`` attribute with the copy's name on its flip-flops, because
Yosys merges registers with the same inputs, and ``read_slang`` flattens the
hierarchy, which drops ``keep`` on an instance or a variable together with
the instance names. After ``make synth-a`` and ``make synth-b``,
``flow/check_copies.py`` counts the distinct flip-flops of each name against
``flow/copies.tsv`` and fails when any name has fewer.

Memories
--------

================  ================  ====  ============================================================
Memory            Size              EBR   Contents
================  ================  ====  ============================================================
APP               2 × 1,024 × 288   32    16 slots of 64 column groups, 9 bits per row, rows 0 to 31
                                          and rows 32 to 63 in separate halves
Q buffer          64 × 320          9     Q and hard decision of each edge in flight, per pass
Column            64 × 6            0     column of each edge in flight (LUT RAM)
Check state       256 × 128         4     per layer and pass 4 beats of 8 lanes, 16 bits per lane
Edge signs        512 × 32          1     sign of Q per edge, pass and lane, read index within the
                                          iteration
Table ROM         1,024 × 12        1     column and shift of every circulant of the five rates
================  ================  ====  ============================================================

The Q buffer is needed because every circulant is read once and written once
in each pass, and its Q value must be kept from the read to the write, d + 10
cycles later plus any stall. The hard decision of the value read (32 bits)
is kept beside Q for the sign-change test, which fills 9 EBRs of 36 bits to
320 of their 324 bits. The column is kept apart in LUT RAM, because it would
need a tenth EBR.

The check state of a pass is 512 bits, with each lane laid out as:

======  =============================================
Bits    Field
======  =============================================
15      sign product of the pass
14:10   position of min1 in the layer
9:5     max(min2 − 1, 0)
4:0     max(min1 − 1, 0)
======  =============================================

The offset is taken from each magnitude before the minimum search, so the
search runs on ``max(min(|Q|, 31) − 1, 0)`` and the fields need no
subtractor. Because the offset never reorders two magnitudes, min1 and min2
come out as in the specification. It can make two magnitudes equal (0 and
1), and the stored position is then the first of them, which may differ from
the specification's, but min1 and min2 are then equal too and every R value
is the same.

The state of the next pass is read into a prefetch register in 4 beats of
128 bits while the current pass is read, and moved to the working register
when the next pass starts. The shortest pass is 8 circulants (rate 2/3), and
the 4 beats with the memory's output register are done within 7 cycles. The
new state is written back in 4 beats after the pass ends. In the first
iteration R old is forced to 0 and the stored state is not used.

Each half of the APP memory is 16 DP16KD in the 1,024 × 18 mode, built as
four groups of 8 rows (72 bits, four block RAMs), each read at its own copy
of the read address and all written at one write address. Its
outputs are the DOB pins, whose clock-to-output in nextpnr's timing (4.26 ns)
is that of the slower half of the 512 × 36 mode of the eight-slot memory, so
the first rotation step still takes the outputs directly. The edge signs are
addressed by the read index within the iteration alone, because only one
frame is decoded at a time, so they do not grow with the slots.

The decoder uses 47 EBRs. The eight-slot decoder used 31 (APP 16), and the
64-lane decoder 41 (APP 16, Q buffer 18, check state 4, signs 2, ROM 1).

Output
------

A frame is unloaded as ``K/64`` words, column groups 0 upwards, which is 40
to 54 words. Bit ``i`` of word ``g`` is the hard decision of codeword bit
``64g + i``. Frames leave in the order in which their decoding ended, which
for one slice is the order in which they arrived. Words pass through a
16-word buffer and an output register. When ``out_ready`` is low the buffer
fills and unloading stops, and the frame keeps its slot.

The event pulses come one cycle after decoding of the frame ends, before the
first word is offered. ``ev_frame_max_iter`` is set together with
``ev_frame_failed``, because a frame without a clean iteration always ends at
its limit E.

Throughput and latency
----------------------

At 4 Mcells/s on each of three slices a frame arrives every 7.5 c cycles,
2,400 at 4096-QAM, 2,880 at 1024-QAM and 3,600 at 256-QAM. A frame at its
limit n takes n × (``CYCLES_PER_ITERATION`` + 2) cycles in the schedule, plus
the cycles that loading and unloading take from it. ``max_iterations()``
leaves ``load_cycles()`` of the frame period for those (``doc/units/ldpc_code.rst``,
Iteration budget).

Loading takes the write port in cycles without a decoder write, and
unloading the read port in cycles without a decoder read. The tables leave
few such cycles, so when a staged word or an unload read has waited 16
cycles, the schedule adds idle cycles after the current layer, at most once
in 32 cycles. Each of these cycles gives one free read at once and one free
write P plus one layer later. The steal is 4 cycles while unload reads wait,
and otherwise one cycle for each word waiting for the write port (the
staging register and the slices' input registers), from 1 to 4. A slice's
input register refills only every second cycle, so at full load, where one
slice is loading as a rule, a fixed 4 cycles went partly unused, and a fixed
1 cycle let the blocks of three slices wait past the demappers' margin
(``runs/ldpc_decoder_32.md``).

The long decoder bench (``ldpc_decoder_long``) loads every allowed mode at
full load from three slices with frames that run to their limit, on three
seeds, and times the middle half of 300 frames. Some of its figures:

=============  =====  =====  ================  ============  ==========  ===============
Mode           Limit  C + S  Cycles per frame  Frame period  Loading     ``load_cycles``
                             (worst seed)                    (measured)
=============  =====  =====  ================  ============  ==========  ===============
4096-QAM 9/10  6      352    2,186             2,400         74          112
4096-QAM 5/6   6      344    2,136             2,400         72          112
1024-QAM 9/10  7      352    2,536             2,880         72          112
1024-QAM 5/6   7      344    2,500             2,880         92          144
1024-QAM 4/5   8      340    2,819             2,880         99          152
256-QAM 2/3    10     328    3,362             3,600         82          128
16-QAM 4/5     20     340    6,899             7,200         99          152
=============  =====  =====  ================  ============  ==========  ===============

With the decoder otherwise idle, the first word of a frame that runs to its
limit n is offered n × (``CYCLES_PER_ITERATION`` + 2) + 40 to 62 cycles after
its last input word, and the first word of a frame that stops early after n
iterations n × (``CYCLES_PER_ITERATION`` + 2) + 49 to 75 cycles after it.
The other words follow one per cycle.
At full load unloading runs in the idle cycles only, and the words of a
frame are spread over 340 to 940 cycles on average, depending on the mode,
and over 1,600 cycles at most.

Reset
-----

``rst_n`` clears every slot, queue, buffer and credit. In reset ``in_ready`` and
``out_valid`` are low and no event is pulsed. Frames that were loading,
queued, decoding or waiting for output are lost without an event. After
release every slot is free, ``in_ready`` rises in the third cycle and a word
offered through the reset is taken then.

The control state, the schedule and the datapath are reset by registered
copies of ``rst_n``, asserted with it and released one cycle after it. The
first word can reach the staging register no earlier than the fifth cycle
after release. Only control state, counters and valid flags are reset. The
hold registers' fields, the staging register, the slot and queue contents,
the output word and its fields, the sideband of the read pipeline, the
write sequencer's token, the memory addresses, the layer tokens, the check-state
registers, the lane arithmetic, the result fields and the pool's working
registers are not, and each of them is used only under a valid flag, a count
or the pool's state. The rate registers of the
unload table keep their reset only so that Yosys leaves the table in logic
instead of a block RAM.
