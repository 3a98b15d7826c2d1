LDPC code and bit-exact decoder model
=====================================

The LDPC code is quasi-cyclic with circulant size Z = 64 and 60 column
groups (N = 3,840). Column groups 0 to K/64 − 1 carry the information bits
and the last M groups carry the parity, where M is the number of block rows
of the rate. Parity group j is column group K/64 + j. The base matrices, the
layer order and the column order within each layer are produced by
``model/ldpc_gen.py`` with a fixed seed and committed as generated files.

======  ==========  =======  ==========  ========  =============================
Rate    Block rows  K        Circulants  6-cycles  Lightest codeword, 1 or 2
                                                   information bits
======  ==========  =======  ==========  ========  =============================
2/3     20          2,560    161         0         57
3/4     15          2,880    166         0         43
4/5     12          3,072    169         0         34
5/6     10          3,200    171         0         28
9/10    6           3,456    175         200       18
======  ==========  =======  ==========  ========  =============================

Every information group has weight 3 and every block row has the same
number of information circulants. The parity part is the dual diagonal of
the specification, with parity group 0 in rows 0, M/2 (rounded down) and
M − 1 at shifts 1, 0 and 1. The base graph has no 4-cycle. The 6-cycles in
the table are cycles of the base graph, each of which gives 64 cycles of
length 6 in the Tanner graph.

Construction
------------

The generator works in three steps for each rate.

1. The layer order is chosen first. Rows that share a parity group are
   kept apart, with distances of one, two and three layers penalized in
   falling order.
2. Each information group gets three rows, with the rows' loads equal and
   the row pairs used evenly. A row pair that is adjacent in the layer order
   is penalized, so that few groups are read by two consecutive layers.
3. The shifts are placed one group at a time. A candidate that closes a
   4-cycle is refused. Among the 64 candidates with the fewest new 6-cycles,
   the one whose codewords with one or two information bits (at any lane
   offset) are heaviest is kept.

Three seeds are tried per rate, and the matrix with the heaviest light
codeword is kept (then the one with fewer 6-cycles). Each rate uses its own
random generators, so the matrices do not depend on the pipeline settings.

The weight rule is needed because the dual diagonal lets one or two
information bits close through a short run of parity bits. Shifts chosen
against cycles alone gave codewords as light as 5 (see
``runs/ldpc_fer.md``). Light codewords of three or more information bits
are not checked by the generator.

Decoder schedule
----------------

Decoding is layered offset min-sum, one block row per layer, in the order of
the table. The decoder has 32 lanes and reads each layer in two passes, rows
0 to 31 and then rows 32 to 63, one circulant per cycle, and writes every
circulant back after its pipeline. With P the decoder's write delay, R the
read-after-write distance and d_l the circulant count of layer l:

* Layer l starts at T_l. Pass p (0 or 1) reads entry j at T_l + p d_l + j,
  in table order.
* Pass p writes entry j back at T_l + (p + 1) d_l + P + j, into the half of
  the word that holds its rows.
* The next layer starts at T_(l+1) = T_l + 2 d_l + gap_l, or later where the
  decoder holds it for its write port.
* A read at cycle t sees a write made at cycle t − R or earlier.

The decoder relies on two orders. Every read of pass 1 of a column group
comes before pass 0 of the same layer writes that group, so that the second
pass reads the whole word in the rotation that the first pass saw. This holds
for every table, because the read of entry j comes P cycles before the write
of entry j. Every read of a layer comes at least R cycles after the last
write of the earlier layers to its group, across layers and across the wrap
into the next iteration, which the gaps ensure.

The gaps are the smallest values for which the second order holds. Both
passes of a layer are as long as each other, so the gaps are those of a
single pass with the same P. The generator raises gaps until a simulated
timeline of three iterations has no stale read. It then simulates three
iterations again with both passes and the holds of the decoder schedule,
checks both orders and that no two writes share a cycle, and raises an error
if any fails, or if a gap exceeds 31.

The column order within each layer is found by simulated annealing on the
total gap, starting from an order in which groups needed by the following
layers come first and groups written by the preceding layers come last.

The committed tables use P = 10 (the decoder's write delay) and R = 1. All
gaps are 0 except one of 4 cycles at rate 2/3, after block row 11. A
different P needs the generator to be run again with ``--pipe-write-delay``.
The matrices and the layer order stay the same, and only the column orders
and gaps change, which leaves every decoding result as it was.

Iteration budget
----------------

An iteration of the table takes C = 2 × circulants + gaps cycles. The
decoder schedule spends S = 2 more (``SCHEDULE_OVERHEAD``), because it has
one write port and leaves one idle write cycle between iterations:

* A layer waits until its writes can follow those of the layer before it.
  The writes of a layer take 2 d_l cycles and start d_l + P cycles after
  the layer starts, so this costs d_l − d_(l+1) − gap_l cycles where that
  is positive.
* The last layer of an iteration counts as one circulant longer when the
  next layer is compared with it.

With the committed tables every rate has one wait of one cycle after block
row M/2 and one at the end of the iteration, which is S. The generator
computes this overhead for every rate, checks it against the period of the
simulated schedule, and fails if it exceeds S.

====  ==========  ====  ===  =====
Rate  Circulants  Gaps  C    C + S
====  ==========  ====  ===  =====
2/3   161         4     326  328
3/4   166         0     332  334
4/5   169         0     338  340
5/6   171         0     342  344
9/10  175         0     350  352
====  ==========  ====  ===  =====

A frame of c cells arrives every 7.5 c cycles (three slices at 4 Mcells/s
on 90 MHz). Loading the frame and unloading its information words take L
cycles of the decoder's time per frame, which depends on the mode and is
set from the long decoder bench with a margin (``LOAD_CYCLES`` in
``model/ldpc_gen.py``, ``load_cycles()`` in the package). No frame may take
longer than one 4096-QAM frame period, 7,200 cycles. The guarantee of an
allowed mode is

    G = min(H, floor((7.5 c − L) / (C + S))),   H = min(20, floor((7,200 − L) / (C + S)))

iterations. ``model/ldpc_gen.py``, ``model/ldpc.py``, ``model/c/ldpc_sim.c``
and ``max_iterations`` in the package all use this rule. S is a constant,
so a table whose gaps hide the stalls is budgeted with fewer iterations than
it could run.

Table files
-----------

``model/gen/ldpc_rate<k>.txt`` holds rate code k (0 = 2/3 to 4 = 9/10).
Lines that start with ``#`` are comments. The first states the command that
made the file, the second gives the rate, P, R and the number of passes
(``passes 2``), and the third states the timeline of the two passes. Every
other line is one layer in processing order::

    layer <block row> gap <gap> <column>:<shift> <column>:<shift> ...

The pairs are in processing order.

``rtl/gen/ldpc_tables_pkg.sv`` holds the same tables for the RTL.

=======================================  ==================================================
Item                                     Content
=======================================  ==================================================
``PIPE_WRITE_DELAY``                     P used for the gaps
``READ_AFTER_WRITE``                     R used for the gaps
``PASSES``                               passes per layer, 2
``TABLE_SIZE``                           842 entries over all rates
``RATE_BASE[5]``                         first entry of each rate
``RATE_CIRCULANTS[5]``                   entries of each rate
``RATE_LAYERS[5]``                       layers of each rate
``CYCLES_PER_ITERATION[5]``              C, 2 × circulants plus gaps
``SCHEDULE_OVERHEAD``                    S, schedule cycles per iteration besides C
``ldpc_entry_t``                         ``layer_last``, ``column[5:0]``, ``shift[5:0]``,
                                         ``gap[4:0]`` (gap only on ``layer_last`` entries,
                                         0 elsewhere)
``ldpc_entry(index)``                    the entry ROM, a case statement
``max_iterations(constellation, rate)``  iteration budget G, 0 for a pair that is not allowed
``load_cycles(constellation, rate)``     L of the mode, which the long decoder bench checks
=======================================  ==================================================

Synthesized alone, the entry ROM maps to one DP16KD (1,024 × 18).

Fixed-point details
-------------------

The decoder follows the rules of the specification. The points below are
where the model had to choose, and the RTL must make the same choices.

* The sign of Q is 1 only for Q < 0, so Q = 0 counts as positive, and the
  hard decision of an APP value of 0 is bit 0.
* "Changes sign when written" compares the hard decisions of the APP value
  read by the layer and the value written back.
* Ties for min1 keep the first position in table order. When two
  magnitudes tie, min2 equals min1, so the position has no effect on the
  result.
* The iteration count that is reported includes the clean iteration, so a
  frame that is clean on the first pass reports 1. A frame that is still
  not clean after the budget reports the budget and ok = 0.
* R values stay within −30..30, so an APP value is the channel LLR plus at
  most three of them. Its magnitude never exceeds 121 and the 9-bit
  saturation never acts. The RTL must still saturate as specified.

Channel LLR scale
-----------------

The channel LLRs use 2.5 steps per nat (``LLR_STEPS_PER_NAT`` in
``model/channel.py``), so a 6-bit LLR saturates at 12.4 nat and the min-sum
offset of one step is 0.4 nat. The value was chosen from the short runs
recorded in ``runs/ldpc_fer.md``. The demapper output is D in grid units times CSI/8, and the max-log
LLR near a decision boundary is 2D/σ² nat, so

    CSI = round(8 · 2.5 · 2/σ²), clipped to 1..255

where σ² is the noise variance per real axis in grid units squared (levels
at ±1, ±3, ...) and the rounding is half up. ``channel.csi_for(sigma2)``
returns it and ``channel.sigma2_for(constellation, es_n0_db)`` gives σ² from
Es/N0, with Es = 2(2^m − 1)/3. The CSI reaches 255 at
Es/N0 = 10 log10(255 Es / 80), which is 15.0, 21.3, 27.3, 33.4 and 39.4 dB
from 16-QAM to 4096-QAM. Above that point the LLRs are smaller than the rule
gives. Every mode reaches a frame error rate of 1e-4 below that point.

Model interface
---------------

``model/ldpc.py`` reads the table files and ``model/channel.py`` holds the
channel side. Both use numpy only.

======================================================  ==============================================================
Name                                                    Function
======================================================  ==============================================================
``ldpc.code(rate)``                                     code object of a rate code (0..4) or name (``"9/10"``), cached
``.K``, ``.N``, ``.M``                                  information bits, codeword bits, block rows
``.H``                                                  base matrix, M × 60, shift or −1
``.layers``                                             (block row, gap, [(column, shift), ...]) in processing order
``.cycles_per_iteration``                               C, 2 × circulants plus gaps (without S)
``.encode(info_bits)``                                  K bits to the N-bit codeword (uint8)
``.decode(llr, max_iterations)``                        (K decoded bits, iterations, ok)
``.decode_app(llr, max_iterations)``                    (N final APP values, iterations, ok)
``.syndrome(bits)``                                     M × 64 syndrome bits
``ldpc.max_iterations(constellation, rate)``            iteration budget, 0 if not allowed
``channel.csi_for(sigma2)``                             CSI for a per-axis noise variance
``channel.sigma2_for(constellation, es_n0_db)``         per-axis noise variance
``channel.bit_index(constellation)``                    codeword bit of each cell bit (bit interleaver)
``channel.awgn(codeword, constellation, sigma2, rng)``  raw 12-bit I and Q of one frame
``channel.demap(i, q, csi, constellation)``             N channel LLRs in codeword order
======================================================  ==============================================================

Encoding uses the dual diagonal directly. The sum of all rows of H leaves
parity group 0, and the other groups follow row by row.

C simulator
-----------

``model/c/ldpc_sim.c`` contains the same encoder, channel, demapper and
decoder in C for frame error rate runs. It is built with
``make -C model/c`` into ``build/model/ldpc_sim`` (gcc -O2).

======  ==============================================================
Option  Meaning
======  ==============================================================
``-c``  constellation code 0..4
``-r``  rate code 0..4
``-e``  first Es/N0 in dB
``-s``  Es/N0 step in dB (0 runs one point)
``-t``  last Es/N0 in dB
``-f``  frames per point
``-x``  frame errors after which a point ends
``-T``  FER at or below which the sweep ends
``-i``  iteration limit (default the mode's budget, required for a
        pair that is not allowed)
``-S``  random seed
``-q``  LLR steps per nat (default 2.5)
``-g``  table folder (default ``model/gen``)
``-d``  dump file of every frame
======  ==============================================================

A sweep also ends at the first point without a frame error. Each point
prints Es/N0, CSI, frames, frame errors, FER, BER, mean iterations, frames
not ok, undetected errors (ok with wrong bits) and CPU seconds. Every
undetected error is also reported on stderr with the weight of the codeword
that was found.

A dump record is, in little-endian order: four int32 (cells, iterations,
ok, CSI), I and Q of every cell as int16, N channel LLRs as int8, the K
information bits, the N codeword bits and the K decoded bits as bytes, and
the N final APP values as int16. The testbench in ``tests/model`` uses it to
compare the C and Python decoders.

Test vectors
------------

``tests/cases/ldpc/<mode>.vec`` holds three frames for every allowed mode,
named by constellation and rate (``qam4096_9_10.vec``). They are made by
``python3 model/ldpc_vectors.py``.

* A frame at high Es/N0 that is clean after one or two iterations.
* A frame near the waterfall with some channel LLRs set to 0, which
  converged after six or more iterations within the 64-lane decoder's
  budget.
* A frame below the waterfall that does not converge within the budget.

The frames are chosen against the iteration limits of the 64-lane decoder
(``SEARCH_LIMITS``, 12 to 20), so that a change of the limits changes only
the results of frames that reach the new limit. With the limits of the
32-lane decoder the second frame reaches its limit without converging in
every mode except 16-QAM, 64-QAM 5/6 and 9/10 and 256-QAM 3/4.

A frame has 1 + 60 + 1 + K/64 lines. Lines that start with ``#`` are
comments.

=====================================  =====================================================
Line                                   Content
=====================================  =====================================================
``F <constellation> <rate> <limit>``   mode codes and the iteration budget used
``L <96 hex digits>``                  one column-group word of channel LLRs, groups 0 to
                                       59 in order. Lane i is in bits 6i+5..6i, two's
                                       complement, lane 0 least significant
``E <iterations> <ok>``                iterations run and the ok flag (0 or 1)
``D <16 hex digits>``                  one decoded information group, groups 0 to K/64 − 1,
                                       bit i is lane i
=====================================  =====================================================

Verification
------------

``python3 -m pytest tests/model/test_ldpc.py`` runs in about 15 seconds.

================================  ==============================================================
Test                              Check
================================  ==============================================================
base matrix structure             circulant counts, weight 3, equal row loads, exact parity
                                  part, no 4-cycle
schedule                          every row once, gaps 0..31, no stale read of either pass
                                  over three iterations, no gap can be one smaller
schedule overhead                 a cycle-by-cycle model of the write port gives the same
                                  overhead as the generator, at most S, for every rate
package                           every ROM entry, base, cycle count, S and budget equals the
                                  text tables
iteration budget                  at least 1 in every allowed mode, G (C + S) + L within the
                                  frame period and 7,200 cycles, 0 elsewhere
C budget                          the C simulator's limit, C and S equal the model's in every
                                  allowed mode
encoder                           zero syndrome, one iteration on a noiseless frame
C against Python                  320 frames in 8 modes: cells, demapper, encoder, final APP
                                  values, iterations and ok equal, with clean and failed
                                  frames present
vectors                           every allowed mode present, each file decodes to its
                                  E and D lines
================================  ==============================================================

Four tests plant a fault of their own (a 4-cycle, a longer pipeline, a
lower stall, a layer two circulants shorter than the one before) and check
that it is found.
