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
rectangles do not overlap and together cover every logic tile. Each packed
cell takes the unit of its name, and a cluster that the packer built (a LUT
with its flip-flop, a carry chain) takes the unit of most of its named cells,
so that it is never split over two regions. The cells that belong to no unit
(about 1,400 LUTs in variant A, most of them the relay stages of the parser
record buses, and event pulses) are left free, so that the relays settle
between the regions that they join.

The die is cut into three bands along the block RAM rows:

* The top band (y 2 to 21) holds the register file, the HyperRAM controller
  and the MAC beside banks 0 and 1, and the merger between them, because the
  merger feeds both.
* The decoder band (y 23 to 69) holds the two decoders, left and right of the
  centre, on block RAM rows 22 and 46.
* The slice band (y 71 to 93) holds the six slices on rows 70 and 82.

Narrow columns at both sides (x 2 to 7 and 119 to 124) hold each link's
capture and deframing logic beside its own bank, and the timestamp unit
above the left links.

=============  ================  =======================================
Unit           Tiles (x, y)      Beside
=============  ================  =======================================
timestamp      2-7, 2-26         broadcast and reference pins, bank 7
link1          2-7, 27-36        bank 7
link0          2-7, 37-46        bank 7
link2          2-7, 47-69        bank 6
regs           8-34, 2-21        top left
hyperram       35-41, 2-21       bank 0
merger         42-94, 2-21       between the HyperRAM and the MAC
mac            95-124, 2-21      bank 1
link4          119-124, 23-36    bank 2
link3          119-124, 37-46    bank 2
link5          119-124, 47-69    bank 3
decoder0       8-62, 23-69       rows 22 and 46, left of the spine
decoder1       63-118, 23-69     rows 22 and 46, right of the spine
slice1         2-20, 71-93       rows 70 and 82
slice0         21-38, 71-93      rows 70 and 82
slice2         39-56, 71-93      rows 70 and 82
slice5         57-76, 71-93      rows 70 and 82
slice3         77-94, 71-93      rows 70 and 82
slice4         95-124, 71-93     rows 70 and 82
=============  ================  =======================================

Block RAMs and multipliers
--------------------------

A unit's block RAMs are locked to sites in the block RAM rows inside its
rectangle or along its top and bottom edges. A row along an edge is shared
with the region on its other side, so the units with least spare take their
sites first, and each unit takes the sites that fewest other units can use.
A decoder's APP word k and Q buffer word k take the same column in its two
rows, so that a lane's two memories are one above the other. The six
demapper multipliers are locked to the free multiplier site nearest the
centre of their slice's region.

The block RAM budget sets the plan. The design uses 188 of 208 sites, so
only 20 may lie unused inside the regions, and a region that needs few block
RAMs must not enclose a block RAM row. The three bands follow from that:
every region of the top band and of the link columns touches a block RAM row
only at its edge, and the rows that it does not use go to the decoders
below it. A slice needs 16 sites (13 for the deinterleaver, 1 for the bit
deinterleaver and 2 for the parser), which is 8 columns of rows 70 and 82,
about 18 tiles wide. The six slices therefore fill the width of the slice
band, and its 22 rows give them 42 to 73% fill, below the die's average.

Placement
---------

Neither placer of nextpnr 0.11.1 finished with the regions as constraints on
this design (``runs/pnr_a.md``, runs 23, 24 and 26). The static placer
ignores regions in global placement and enforces them only when it
legalises, by a random search outward from each cell's solver position, and
the heap placer did not finish its first iteration. The regions therefore act
through the locked block RAMs and multipliers, which draw each unit's logic
towards its rectangle, and ``flow/region_check.py`` reports after placement
the share of each unit's cells that lie inside it. ``FLOORPLAN_REGIONS=all``
(or ``shell``) applies them as constraints for an experiment.

Fill
----

The fill of a region is its larger count of LUTs or flip-flops over eight
times its tiles. The figures below come from the floorplan report
(``FLOORPLAN_REPORT``) of run 35 of ``runs/pnr_a.md`` and run 7 of
``runs/pnr_b.md``, on the netlists of commit 1ca43cd, which pack to 66,290
logic cells in variant A (79.3%) and 67,492 in variant B (80.7%).

=============  ========  ===========  ========  ===========  ========
Unit           Tiles     LUT A        Fill A    LUT B        Fill B
=============  ========  ===========  ========  ===========  ========
timestamp      138       336          35%       336          35%
link0 to 5     54-132    264-277      35-85%    264-277      35-85%
regs           513       4,493        110%      4,493        110%
hyperram       133       2,873        270%      2,873        270%
merger         1,007     4,980        62%       6,362        79%
mac            570       2,747        86%       2,746        86%
decoder0       2,420     16,448       85%       16,393       85%
decoder1       2,464     16,458       84%       16,379       83%
slices         396-660   2,448-2,514  48-79%    2,441-2,457  46-78%
whole die      10,455    66,290       79%       67,492       81%
=============  ========  ===========  ========  ===========  ========

The plan does not fit the HyperRAM controller and the register file. The
HyperRAM controller grew from 582 to about 2,900 LUTs with read training, and
its region was drawn for the controller before training. The register file
needs 110% of its region. The merger, which needed 103% of its region in
variant A and 130% in variant B on commit ff77d07, fits at 62% and 79% since
its release tests are made once per group (``runs/ooc_merger.md``).

The block RAM budget leaves little room to redraw the rectangles. A slice's
16 block RAMs fix its region at 8 columns of rows 70 and 82, so the slices
fill the width of the slice band at 46 to 79%, and the link and timestamp
columns sit at 35 to 85%. At 79% over the whole die, the remaining regions
would have to take the decoders, the merger, the MAC, the register file and
the HyperRAM controller at 84% on average in variant A, or 87% with the
1,398 LUTs that belong to no unit (87% and 89% in variant B), which no
placement of this design has legalised with regions.
