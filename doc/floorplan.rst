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

At full size two things are locked, and nothing else. Every block RAM and
multiplier is locked to a site chosen per unit (``flow/floorplan.py``, run by
``flow/pnr.sh`` with ``FLOORPLAN=1``), and every shell cell is locked to the
site that it has in the reference run (``flow/shell_lock.py``). The logic of
the core is placed freely by timing-driven placement around its locked
memories. The unit rectangles below choose the memory sites and constrain no
logic cell at full size.

Block RAM and multiplier sites
------------------------------

``flow/floorplan.py`` gives every unit one rectangle of logic tiles. The
rectangles do not overlap and together cover every logic tile. A unit's block
RAMs are locked to sites in the block RAM rows inside its rectangle or along
its top and bottom edges. A row along an edge is shared with the rectangle on
its other side, so the units with least spare take their sites first, and
each unit takes the sites that fewest other units can use. The decoders are
the exception, because with sixteen frame slots each has 47 block RAMs, more
than the rows along its rectangle hold beside the other units. They choose
after every other unit, from the sites of rows 22, 46 and 70 across their
half of the die out to its edge, the halves meeting at x 61, and they prefer
rows 22 and 46 within the width of their rectangle. The two halves of the APP
memory (16 block RAMs each) take the same 16 columns of rows 22 and 46
nearest the rectangle's centre, one above the other, so that the datapath
between the rows reads both. Each half is four groups of four block RAMs,
each read at its own copy of the read address, and a group takes four
neighbouring columns of the sixteen. The Q buffer, the check state, the signs and
the table ROM take the sites left over. The six demapper multipliers are locked to the free multiplier site nearest the centre
of their slice's rectangle, on row 58.

=============  ================  =======================================
Unit           Tiles (x, y)      Block RAM and multiplier sites
=============  ================  =======================================
link0 to 5     2-13, 113-124     none
hyperram       40-75, 2-21       1 on row 22
mac            76-124, 2-21      4 on row 22
regs           39-116, 83-93     1 on row 82
timestamp      117-124, 83-93    none
merger         2-39, 2-21        4 on row 22
decoder0       14-62, 23-69      47 on rows 22 and 46 from x 2 to 61
decoder1       63-112, 23-69     47 on rows 22 and 46 from x 62 to 124
slice1         2-20, 71-93       16 on rows 70 and 82, 1 multiplier
slice0         21-38, 71-93      as slice1
slice2         39-59, 71-81      as slice1
slice5         60-80, 71-81      as slice1
slice3         81-101, 71-81     as slice1
slice4         102-124, 71-81    as slice1
=============  ================  =======================================

The link rectangles are 23-33, 35-45 and 47-69 in y on each side (links 1,
0 and 2 on the left, 4, 3 and 5 on the right). The block RAM budget sets the
plan. The design uses 200 of 208 sites. The link rectangles leave row 46
between them, and its 9 sites at x 2 to 13 and 113 to 124 go to the
decoders. In variant A, rows 22 and 46 keep 95 sites for the decoders' 94
block RAMs once the merger (4), the HyperRAM controller (1) and the MAC (4)
have theirs. A slice needs 16 (13 for the
deinterleaver, 1 for the bit deinterleaver and 2 for the parser), which is 8
columns of rows 70 and 82, so the six slices fill the width of the slice band,
and the register file takes only the rows below row 82.

A packed cell belongs to a unit as follows. Flip-flops, LUT RAMs and block RAMs
take the unit of their names, which Yosys derives from the registers and
memories of the RTL. A register whose source file belongs to one unit only
(``SOURCE_UNITS``, for example ``spi_regs.sv`` for the register file) takes that
unit instead, because Yosys often names a register after the port of the unit
that it feeds. A cluster that the packer built (a LUT with its flip-flop, a
LUT RAM) takes the unit of most of its registers and memories. A LUT is named
after one of its nets, often an input from another unit, so a LUT or carry
chain without a register takes the unit of most of the logic that it feeds.
Cells of no unit (1,085 LUTs in variant A, most of them the relay stages of
the parser record buses) are left free.

Shell placement
---------------

The reference run (variant A on its committed seed 1) places the shell with
the rest of the design, and ``flow/shell_place_dump.py`` writes the site of
every shell cell. Every other full-size run, variant B included, locks each
shell cell to that site before placement, together with the constant driver
that the packer pairs with a shell flip-flop. ``flow/compare_shell.py`` fails
on any shell cell placed elsewhere. The I/O-facing registers of the links,
the HyperRAM and RGMII sit in their I/O cells, so their timing does not
depend on the fabric placement.

The timestamp's pins (the broadcast output in bank 7 and the 27 MHz
reference in bank 6) are on the left, but its rectangle lies beside the
register file, because the register file drives the timestamp's command
register through logic that the packer pairs with a timestamp flip-flop. The
broadcast output runs at 27 MHz, so its route to the left edge (8.0 to
8.6 ns) is of no concern.

Placement at full size
----------------------

Neither placer of nextpnr 0.11.1 legalised the full design with the
rectangles as constraints on the logic (``runs/pnr_a.md``, runs 23, 24 and 26,
and three sizings in ``runs/pnr_regions.md``). The static placer ignores
regions in global placement and enforces them only when it legalises, and the
heap placer failed on the fullest rectangles. The locked memories draw each
unit's logic towards its rectangle, and ``flow/region_check.py`` reports after
placement the share of each unit's logic cells inside it. In the reference run
of release 1.1:

=============  ======  ======  =====  ==========
Unit           LUT     FF      EBR    Inside
=============  ======  ======  =====  ==========
decoder0       10,872  9,541   31     86.7%
decoder1       10,871  9,541   31     77.1%
merger         5,552   3,180   4      69.6%
slice0 to 5    2,495   2,019   16     39 to 63%
               to      to
               2,504   2,089
mac            2,410   3,723   4      77.9%
hyperram       2,850   1,787   1      65.8%
regs           6,547   4,218   1      10.4%
links          255     357     0      0 to 0.2%
               to 260  to 359
timestamp      333     391     0      0%
=============  ======  ======  =====  ==========

``FLOORPLAN_REGIONS=all`` (or ``shell``) applies the rectangles as
constraints for an experiment. No release run sets it.

Out-of-context boxes
--------------------

Each unit is also timed alone at a third above its clock (``make ooc``,
``flow/ooc.py``). These runs use boxes of their own, which serve that timing
only and play no part at full size. Every core unit (slice0 to 5, decoder0 and
1, merger) has one box per variant, and the shell units have one box each for
the shell-only build. The boxes are kept in ``flow/ooc_boxes.tsv``, which
``flow/ooc_boxes.py`` generates (``make ooc-boxes``) from the packed counts of
``flow/ooc.py --count`` and the routed reference runs (variant A seed 1,
variant B seed 4), so that ``make ooc`` needs no routed run.

A box is sized and placed by these rules, which ``tests/flow/test_ooc_boxes.py``
checks on every row:

* Its fill lies between 70 and 75%. The fill is the unit's need over eight
  times the box's logic tiles, and the need is the largest of its packed
  LUTs, its packed flip-flops and eight times the tiles that its flip-flops
  take (below). A box that must span the unit's locked sites may be
  emptier, but then it is exactly their bounding box.
* It holds every block RAM and multiplier site of the unit, as locked at full
  size for the same variant.
* It is at least four tiles wider than the unit's longest carry chain, which
  runs along x, eight LUTs to a tile.
* It lies within the die's logic tiles.

A core unit's box is centred as near as the rules allow on the median tile of
the unit's logic cells in the reference run of its variant. The tile dump of
that run (``unit_map.txt``) groups the slices by side, so each line is named
from the packed cell list of the same netlist, whose order is the dump's
order (``flow/cell_order.py``), and every line's group must match its name.
Core boxes may overlap each other and the full-size rectangles, because each
run places one unit.

The shell units share the shell-only build, so their boxes must not overlap.
Each is sized from that build's packed counts and centred on its full-size
rectangle, beside its pins. The cells of no unit are held to the logic sites
outside the shell's boxes, because nextpnr's annealing after the heap placer
moves a cell into an occupied site without testing the region of the cell
that it displaces.

nextpnr-ecp5 legalises a logic tile only when all its flip-flops share the
clock and the set or reset net, with their inversion and mode, and the two
flip-flops of a slice share the clock enable. The flip-flops of one clock and
reset therefore take whole tiles, four slices each, and each enable takes
whole slices (``flow/ooc_control_sets.py``, and ``flow/ooc_region.py`` counts
the packed flip-flops the same way). A shell unit has many clocks, resets
and enables for its size, so this need sets its box. A link receiver packs to
about 257 LUTs and 358 flip-flops, which fill 45 tiles, but its flip-flops
take 53 to 55 tiles, and its box holds 72 or 77. The MAC's flip-flops take
492 tiles (3,723 flip-flops would fill 466), and the timestamp's 55 (49). The
core units, the HyperRAM controller and the register file are set by their
LUTs. Boxes sized by the cell count alone left the link flip-flops 88 to 92%
of their tiles, and the shell-only build did not finish its first placement
iteration in them within an hour (``runs/ooc_summary.md``, In boxes of their
own).

A slice packs to 2,472 LUTs in both variants, which need 3,296 sites at 75%,
or 412 tiles. Its 16 block RAMs span rows 70 and 82 and its multiplier row 58,
so the box runs from y 58 to 82 or 83 and is 18 or 19 tiles wide. Slice5's
sites span 21 columns, and its box is their bounding box at 66.9% fill. A
decoder packs to 10,952 LUTs, 1,826 tiles at 75%. Its 47 block RAMs span 57
columns of rows 22 and 46 (x 4 to 60) for decoder0 and 59 (x 62 to 120) for
decoder1, so the boxes are 59 and 63 tiles wide, reach y 55 and 53, and hold
every locked site at 74.8 and 74.9% fill.

``flow/ooc_region.py`` refuses a box with fewer sites than the unit's cells,
fewer tiles than its flip-flops take, narrower than its longest carry chain,
or without one of its locked sites, before placement starts. It gives the
start of every carry chain a box narrowed by the chain's length, because
nextpnr keeps only the start of a chain inside a region. After placement ``flow/ooc_check.py`` fails the run if
any cell lies outside its box or any block RAM or multiplier is off its site.
