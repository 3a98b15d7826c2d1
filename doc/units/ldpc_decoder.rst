LDPC decoder
============

Each ``ldpc_decoder`` serves three slices in ``dec_clk`` (90 MHz). It loads
the channel LLRs of a frame from the slice's bit deinterleaver, decodes the
frame with the layered offset min-sum algorithm of the specification (section
LDPC code) and returns the K information bits to the slice's baseband frame
parser. The result is bit-exact with ``model/ldpc.py``, including the
iteration count and the ``ok`` flag.

The datapath has 64 lanes and reads one circulant per cycle. APP values are
kept as 9-bit words, one 576-bit word per column group, rotated by the shift
of the circulant that last wrote them. A single barrel shifter on the read
side turns the stored word into check order, and the updated word is written
back without a second rotation. Check-node state is kept in compressed form
per layer and lane, and the sign of Q is kept per edge and lane.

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
frame's iteration limit. The words of all three slices pass through one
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

The APP memory holds eight frame slots of 64 column-group words. A slot is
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
order, one per cycle, with the stall after each layer given by the table.
With the read address presented at cycle *a*, the datapath runs:

=======  ================================================================
Cycle    Step
=======  ================================================================
a        read address to the APP memory, edge index to the sign memory
a + 1    APP word and sign bits registered at the memory outputs
a + 2    barrel shifter, rotation by 32 and 16 lanes
a + 3    rotation by 8 and 4 lanes
a + 4    rotation by 2 and 1 lane, R old from the check state of the layer
a + 5    APP − R old in 10 bits, hard decision of the APP value
a + 6    saturation to Q
a + 7    ``max(min(|Q|, 31) − 1, 0)``, Q with hard decision and column into the Q buffer,
         sign of Q into the sign memory
a + 8    min1, min2, position of min1, sign product and parity of the layer
=======  ================================================================

The write-back of a layer starts P = 11 cycles after the cycle that follows
its last read (``PIPE_WRITE_DELAY``), one circulant per cycle in read order:
Q from the Q buffer, R new from the layer's new state, APP = sat9(Q + R new)
and the write. A read sees every write made in an earlier cycle
(``READ_AFTER_WRITE`` = 1). The pipeline needs exactly 11 cycles. A table
built for a longer delay is met by holding the memory output for the
difference, and one built for less fails elaboration.

The write port takes one word per cycle, so a layer may not start before the
writes of the layer before it can end. The schedule adds the missing cycles
when the layer is shorter than the one before. With the current tables this
happens once per iteration, after the layer that holds the weight-3 parity
column.

An iteration is clean when every layer's checks are satisfied by the hard
decisions read and no write changes a hard decision. The result for an
iteration is known one cycle after its last write, by which time the next
iteration has started. The schedule therefore leaves one idle write cycle
between iterations of a frame. If the iteration is clean and below the
frame's limit, the writes still to come for that frame are dropped, the
schedule finishes the layer it is reading and moves to the next frame. The
memory therefore holds the APP values after the clean iteration, as in the
sequential algorithm. A frame that reaches its limit is not read again, and
the next frame starts while the last writes of the previous one are still in
flight.

With the current tables the write-port rule and the idle cycle between
iterations add two cycles to every iteration, which ``CYCLES_PER_ITERATION``
does not count.

Unloading reads the information column groups of the frame in order, through
the same barrel shifter, with the rotation that the last circulant of each
column left in the table. It takes the cycles in which the decoder does not
read.

Iteration pool
--------------

A frame is guaranteed G iterations. Most frames stop well before G, and the
cycles they leave are kept as credit for the later hard frames of the same
slice. Each decoder keeps one credit per slice it serves, counted in
``dec_clk`` cycles from 0 to ``CREDIT_MAX`` = 800. The credit of a slice is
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
from the same timeline as the schedule's holds, with the 4 idle cycles of a
load or unload steal at any layer end that the 48-cycle spacing allows. The
schedule asserts in simulation that no clean stop takes longer, and the
decoder bench reaches O in four of the five rates.

Limit
~~~~~

At the end of a frame's first iteration, in the cycle in which its last read
is issued, the decoder takes the credit C of the frame's slice *s* and sets
the frame's limit to

    E = min(H, G + floor(C / I)).

The new limit reaches the schedule two cycles later. Because I is at least
328 and C at most 800, floor(C / I) is 0, 1 or 2. Every earlier frame of the
slice has been settled by then, because the decoder takes one frame at a time
and settles a frame within 50 cycles of its last read. The frame stops at its
first clean iteration n ≤ E. If no iteration up to E is clean, it ends after
E iterations with ``out_ok`` low.
A frame never ends below G without a clean iteration.

Settlement
~~~~~~~~~~

When the frame ends after n iterations, the credit of its slice becomes

    C' = min(800, C + (G − n) × I − O)  for a clean stop with n < E,

    C' = min(800, C + (G − n) × I)      otherwise.

A frame that stops early therefore earns the unused cycles of its guarantee,
and a frame that runs beyond G pays for the iterations it used. A clean stop
below E has already read part of iteration n + 1, and pays O for it. A frame
that runs to E pays exactly its iterations. C' is never below 0, because
n > G needs C ≥ (n − G) × I, and O is less than I.

Clears
~~~~~~

The credit of slice *s* is set to 0:

* by a ``dec_clk`` reset;
* by a frame of the slice that is dropped at the input: an abort, a word with
  ``in_last`` before the 60th, or a word with ``in_first`` inside a frame;
* while bit *s* of ``credit_clear`` is high. The core drives it while the
  slice's link is not locked and when the merger marks the slice absent. The
  decoder synchronizes it into ``dec_clk`` with two flip-flops.

A clear between the take of a frame's credit and its settlement makes the
settlement 0, as if the clear came after the frame. A clear therefore always
falls between two frames of the slice in the model. A frame whose mode has no
iterations is dropped without a change of credit. A change of mode leaves the
credit as it is, since credit is kept in cycles.

Figures
~~~~~~~

With the committed tables and L = 134 cycles in every mode, H is 20 for every
mode.

=============  =====  ===  ==  ==  ==
Mode           Rate   I    G   H   O
=============  =====  ===  ==  ==  ==
16-QAM         2/3    328  20  20  37
16-QAM         3/4    334  20  20  49
16-QAM         4/5    340  20  20  57
16-QAM         5/6    344  20  20  38
16-QAM         9/10   352  20  20  62
64-QAM         2/3    328  14  20  37
64-QAM         3/4    334  13  20  49
64-QAM         4/5    340  13  20  57
64-QAM         5/6    344  13  20  38
64-QAM         9/10   352  13  20  62
256-QAM        2/3    328  10  20  37
256-QAM        3/4    334  10  20  49
256-QAM        4/5    340  10  20  57
256-QAM        5/6    344  10  20  38
256-QAM        9/10   352  9   20  62
1024-QAM       3/4    334  8   20  49
1024-QAM       4/5    340  8   20  57
1024-QAM       5/6    344  7   20  38
1024-QAM       9/10   352  7   20  62
4096-QAM       5/6    344  6   20  38
4096-QAM       9/10   352  6   20  62
=============  =====  ===  ==  ==  ==

Lane groups
-----------

The 64 lanes form 8 lane groups of 8 lanes, the same groups as the 8 beats
of the check state. Every control that reaches all lanes is driven from a
registered copy per group, so that no control net spans the whole datapath.
A copy is registered from the stage before the register it stands for and
carries the same value in the same cycle, so the copies add no cycle to the
read pipeline or the write-back. P stays 11, and the iteration budget of the
specification is unchanged.

=================  ==============  ======================================  ===================================================
Copy               Bits per group  Copied signal                           Drives within the group
=================  ==============  ======================================  ===================================================
``ldpc_rotation``  6               rotation amount at a + 2, a + 3, a + 4  the selects of the three shifter stages (72 bits)
``ldpc_r_old``     7               position, first iteration, layer start  R old select, load of the working check state
``ldpc_search``    8               position, layer start, layer continue,  min1, min2, position of min1, sign product, parity,
                                   layer end                               load of the layer's new state
``ldpc_write``     7               write position and valid at R new,      R new select, choice of Q or load word,
                                   valid one cycle later                   hard-decision change
=================  ==============  ======================================  ===================================================

The lane copies carry no reset, because every register that they drive is
itself without one, and each copied flag follows a reset valid flag one stage
earlier. The beats of the check-state read are captured with one registered
enable per group. Each decoder also has three copies of its reset
(``ldpc_reset``), one each for the control state, the schedule and the
datapath (see Reset).

The copies are ``keep_register`` instances. This module puts ``keep`` and a
``register_copy`` attribute with the copy's name on its flip-flops, because
Yosys merges registers with the same inputs, and ``read_slang`` flattens the
hierarchy, which drops ``keep`` on an instance or a variable together with
the instance names. After ``make synth-a`` and ``make synth-b``,
``flow/check_copies.py`` counts the distinct flip-flops of each name against
``flow/copies.tsv`` and fails when any name has fewer.

Memories
--------

================  ===========  ====  ===================================================
Memory            Size         EBR   Contents
================  ===========  ====  ===================================================
APP               512 × 576    16    8 slots of 64 column groups, 9 bits per lane
Q buffer          64 × 646     18    Q, hard decision and column of each edge in flight
Check state       256 × 128    4     per layer 8 beats of 8 lanes, 16 bits per lane
Edge signs        256 × 64     2     sign of Q per edge and lane, edge index within the rate
Table ROM         1,024 × 12   1     column and shift of every circulant of the five rates
================  ===========  ====  ===================================================

The Q buffer is needed because every circulant is read once and written once,
and its Q value must be kept from the read to the write, 19 to 41 cycles
later. At one circulant per cycle the APP memory and the Q buffer each need a
576-bit read and a 576-bit write per cycle, which is 16 EBRs each. The hard
decision of the value read (64 bits) is kept beside Q for the sign-change
test, and fills the buffer to 18 EBRs.

The check state of a layer is 1,024 bits, with each lane laid out as:

======  =============================================
Bits    Field
======  =============================================
15      sign product of the layer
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
is the same. The change took 1,355 logic cells out of each decoder.

The state of layer *l* is read into a prefetch register during layer *l* − 1
and moved to the working register when *l* starts. The shortest layer is 8
circulants (rate 2/3), so the 8 beats must be read in 8 cycles, which needs
128 bits per cycle and four EBRs of 36 bits. Three EBRs give 108 bits and 10
cycles. The new state is written back in 8 beats after the layer ends. In
the first iteration R old is forced to 0 and the stored state is not used.

The planned budget was 21 EBRs per decoder (APP 16, check state 3, signs 2),
which leaves out the Q buffer and is one EBR short for the check state. The
decoder uses 41.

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

At 4 Mcells/s on each of three slices a frame arrives every 2,400 cycles at
4096-QAM, 2,880 at 1024-QAM and 3,600 at 256-QAM. ``max_iterations()`` leaves
5% of these cycles for loading and unloading. A frame at its limit takes
``limit × (CYCLES_PER_ITERATION + 2)`` cycles in the schedule, plus one or
two cycles to start.

Loading takes the write port in cycles without a decoder write, and
unloading the read port in cycles without a decoder read. The tables leave
few such cycles, so when a staged word or an unload read has waited 16
cycles, the schedule adds 4 idle cycles after the current layer, at most once
in 48 cycles. Each of these cycles gives one free read at once and one free
write P plus one layer later.

The figures below were measured in a Verilator simulation at full load, with
30 frames from three slices, one block per slice every 16 µs (24 µs for the
96-cell blocks of 256-QAM), and every frame running to its limit.

=============  =====  ================  =============  ===========  ==================
Mode           Limit  Schedule cycles   Frame period   Idle cycles  Longest ``in_ready``
                      per frame         (cycles)       added        low (cycles)
=============  =====  ================  =============  ===========  ==================
4096-QAM 9/10  12     2,188             2,400          58           119
1024-QAM 3/4   16     2,739             2,880          53           69
256-QAM 2/3    20     3,405             3,600          47           67
=============  =====  ================  =============  ===========  ==================

With the decoder otherwise idle, the first word of a frame is offered about
``n × (CYCLES_PER_ITERATION + 2) + 70`` cycles after its last input word, for
*n* iterations, and the other words follow one per cycle. While another frame
is decoded, unloading runs in the idle cycles only and takes up to about 900
cycles for 54 words.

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
registers, the lane arithmetic and the result fields are not, and each of
them is used only under a valid flag or a count. The rate registers of the
unload table keep their reset only so that Yosys leaves the table in logic
instead of a block RAM.
