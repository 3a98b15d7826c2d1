Floorplan
=========

The LFE5U-85F has 123 by 85 logic tiles (x 2 to 124, y 2 to 93), each with
8 LUTs and 8 flip-flops, 83,640 of each. Its 208 block RAM sites lie in four
rows (y 22, 46, 70 and 82) of 52, 28 left of the centre clock spine and 24
right of it, and its 156 multipliers in three rows (y 10, 34 and 58). The
block RAM and multiplier rows hold no logic.

The pins fix the shell's place. The six links enter at mid-height on both
sides (links 0 to 2 on the left at y 35 to 53, links 3 to 5 on the right),
the HyperRAM at the top left of centre (x 20 and 49 to 65), the RGMII port
at the top right of centre (x 71 to 110), the timestamp pins on the left
(y 20 and 47) and the SPI port at the bottom right (x 107 to 116).

Regions
-------

``flow/floorplan.py`` gives every unit one rectangle of logic tiles. The
rectangles do not overlap and together cover every logic tile. The shell's
rectangles are the same in both variants, and the core's fill the rest of the
die.

A packed cell belongs to a unit as follows. Flip-flops, LUT RAMs and block RAMs
take the unit of their names, which Yosys derives from the registers and
memories of the RTL. A register whose source file belongs to one unit only
(``SOURCE_UNITS``, for example ``spi_regs.sv`` for the register file) takes that
unit instead, because Yosys often names a register after the port of the unit
that it feeds. A cluster that the packer built (a LUT with its flip-flop, a
LUT RAM) takes the unit of most of its registers and memories, so that it is
never split over two regions. A LUT is named after one of its nets, often an
input from another unit, so a LUT or carry chain without a register takes the
unit of most of the logic that it feeds. The event selects of the register
file therefore stay with the register file although they carry the names of
the link events. Cells that belong to no unit (1,085 LUTs in variant A, most
of them the relay stages of the parser record buses, the shell's boundary
registers and event pulses) are left free.

The die is cut into three bands along the block RAM rows:

* The top band (y 2 to 21) holds the HyperRAM controller and the MAC beside
  banks 0 and 1, and the merger to their left.
* The decoder band (y 23 to 69) holds the two decoders, left and right of the
  centre, on block RAM rows 22 and 46, and the link receivers in blocks of 12
  columns at both sides.
* The slice band (y 71 to 93) holds the six slices on rows 70 and 82, and
  below row 82 the register file and the timestamp beside bank 4.

=============  ================  =======================================
Unit           Tiles (x, y)      Beside
=============  ================  =======================================
link1          2-13, 23-33       bank 7, data pin at y 35
link0          2-13, 35-45       bank 7
link2          2-13, 47-69       bank 6
link4          113-124, 23-33    bank 2, data pin at y 35
link3          113-124, 35-45    bank 2
link5          113-124, 47-69    bank 3
hyperram       40-75, 2-21       bank 0
mac            76-124, 2-21      bank 1
regs           39-116, 83-93     bank 4 (SPI, interrupt, reset, LEDs)
timestamp      117-124, 83-93    bank 4, beside the register file
merger         2-39, 2-21        top left
decoder0       14-62, 23-69      rows 22 and 46 from x 2 to 61
decoder1       63-112, 23-69     rows 22 and 46 from x 62 to 124
slice1         2-20, 71-93       rows 70 and 82
slice0         21-38, 71-93      rows 70 and 82
slice2         39-59, 71-81      rows 70 and 82
slice5         60-80, 71-81      rows 70 and 82
slice3         81-101, 71-81     rows 70 and 82
slice4         102-124, 71-81    rows 70 and 82
=============  ================  =======================================

The timestamp's own pins (the broadcast output in bank 7 and the 27 MHz
reference in bank 6) are on the left. Its region is placed beside the register
file instead, because the register file drives its command register through
logic that the packer pairs with a timestamp flip-flop, and that path crosses
the die twice when the two lie apart (core_clk 73 to 77 MHz in the shell-only
build). The broadcast output runs at 27 MHz, so its route to the left edge
(8.0 to 8.6 ns) is of no concern.

Shell regions
-------------

The shell's regions are sized from the packed cells of the shell-only build
(``flow/ooc.py --only shell``) and checked by it: every shell cell must lie
inside its rectangle after placement. The heap placer of nextpnr 0.11.1 does
not legalise the shell units near the die's average fill. The HyperRAM
controller failed at 62% and 78% of its region, and a link receiver at 51% and
70%, on a reset synchronizer flip-flop that found no legal site. The shell
units have many clocks and resets, and a slice holds flip-flops of one clock,
one set or reset and one clock enable only. The HyperRAM controller and the MAC
are therefore given about half fill, and the link receivers about a third.
The register file, with one clock, legalises at 70 to 80%.

A region must also be wider than the unit's longest carry chain, which runs
along x, eight LUTs to a tile. The timestamp's 48-bit counters make chains of
52 LUTs (7 tiles), and the heap placer searched without end in regions 4 and 6
tiles wide. ``flow/ooc_region.py`` refuses such a region before placement, and
it gives the start of every chain a region narrowed by that length, because
nextpnr keeps only the start of a chain inside a region.

Fill of the shell regions in the shell-only build (variant A's netlists for
the block RAM sites):

=============  ========  ======  ======  ======  =================
Unit           Tiles     LUT     FF      Fill    Longest chain
=============  ========  ======  ======  ======  =================
link0 to 5     132-264   255-258 357-359 17-34%  12 LUTs
hyperram       684       2,852   1,787   52%     24 LUTs
mac            931       2,613   3,610   48%     36 LUTs
regs           858       4,776   2,792   70%     36 LUTs
timestamp      88        332     391     56%     52 LUTs
=============  ========  ======  ======  ======  =================

Block RAMs and multipliers
--------------------------

A unit's block RAMs are locked to sites in the block RAM rows inside its
rectangle or along its top and bottom edges. A row along an edge is shared
with the region on its other side, so the units with least spare take their
sites first, and each unit takes the sites that fewest other units can use.
The decoders are the exception, because with sixteen frame slots each has 47
block RAMs, more than the rows along its region hold beside the other units.
They choose after every other unit, from the sites of rows 22, 46 and 70
across their half of the die out to its edge, the halves meeting at x 61,
and they prefer rows 22 and 46 within the width of their region. The two
halves of the APP memory (16 block RAMs each) take the same 16 columns of
rows 22 and 46 nearest the region's centre, one above the other, so that the
datapath between the rows reads both. The Q buffer, the check state, the
signs and the table ROM take the sites left over. The six
demapper multipliers are locked to the free multiplier site nearest the
centre of their slice's region.

The block RAM budget sets the plan. The design uses 200 of 208 sites, so
only 8 may lie unused, and a region that needs few block
RAMs must not enclose a block RAM row. The three bands follow from that:
every region of the top band, of the link blocks and below row 82 touches a
block RAM row only at its edge, and the rows that it does not use go to the
regions on its other side. The link blocks leave row 46 between them, and its
9 sites at x 2 to 13 and 113 to 124 go to the decoders. In both variants, rows 22
and 46 keep 95 sites for the decoders' 94 block RAMs once the merger (4), the
HyperRAM controller (1) and the MAC (4) have theirs. A slice needs 16 sites (13
for the deinterleaver, 1 for the bit deinterleaver and 2 for the parser),
which is 8 columns of rows 70 and 82, about 18 tiles wide. The six slices
therefore fill the width of the slice band, and the register file can take
only the rows below row 82, never row 82 itself.

Placement
---------

Neither placer of nextpnr 0.11.1 finished with the regions as constraints on
the full design (``runs/pnr_a.md``, runs 23, 24 and 26). The static placer
ignores regions in global placement and enforces them only when it
legalises, by a random search outward from each cell's solver position, and
the heap placer did not finish its first iteration. In the full design the
regions therefore act through the locked block RAMs and multipliers, which
draw each unit's logic towards its rectangle, and ``flow/region_check.py``
reports after placement the share of each unit's cells that lie inside it.
``FLOORPLAN_REGIONS=all`` (or ``shell``) applies them as constraints for an
experiment.

The shell-only build applies the shell's regions as constraints to the logic
cells, and leaves the I/O cells on their pins. The annealing refinement that
follows the heap placer moves a cell into an occupied site without testing the
region of the cell that it displaces, which pushed 37 to 55 shell cells out of
their regions on seeds 1 to 4. The cells of no unit are therefore held to the
logic sites outside the shell's rectangles during that build. After placement
``flow/ooc_check.py`` fails the run if any shell cell lies outside its
rectangle.

Fill
----

The fill of a region is its larger count of LUTs or flip-flops over eight
times its tiles. The figures below come from the floorplan report
(``FLOORPLAN_REPORT`` with ``FLOORPLAN_DRY=1``) on the netlists of
``make synth-a synth-b`` at the RTL of this floorplan, which pack to 66,141
logic cells in variant A (79.1%) and 67,396 in variant B (80.6%).

=============  ========  ===========  ========  ===========  ========
Unit           Tiles     LUT A        Fill A    LUT B        Fill B
=============  ========  ===========  ========  ===========  ========
link0 to 5     132-264   255-258      17-34%    255-258      17-34%
hyperram       684       2,853        52%       2,852        52%
mac            931       2,613        48%       2,613        48%
regs           858       4,775        70%       4,775        70%
timestamp      88        332          56%       332          56%
merger         722       5,337        92%       6,668        115%
decoder0       2,156     16,413       95%       16,383       95%
decoder1       2,200     16,397       93%       16,555       94%
slice0, 1      396-418   2,468-2,470  74-78%    2,462-2,499  74-79%
slice2 to 5    231-253   2,445-2,474  122-134%  2,439-2,487  121-135%
whole die      10,455    66,141       79%       67,396       81%
=============  ========  ===========  ========  ===========  ========

The shell's regions hold their units, at the same fill in both variants. At
79% over the whole die, the shell's regions at about half fill leave the core
too little room. The merger, the decoders and the four slices beside and above
the register file are over their regions, and the core's regions will be sized
again from the next core netlist, whose decoders are expected to be about
11,000 cells smaller. Their block RAMs still find sites inside their
rectangles in both variants, which the pre-place script checks.
