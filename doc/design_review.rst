Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a failing case, and the plan was changed. A second set of
cases, found by reading the plan and the requirements, follows the first.
The last column names the test or run that covers the finding and whether
it passes at the commit named in the README.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the offset taken from a slice 100 ms late, the earliest slice
       keeps each packet D + 100 ms (D + 120 ms in a hold). A ring lasts
       263 ms, so D = 230 ms would overwrite about 86 ms of packets.
     - high
     - D is limited to 105 to 140 ms, a write outside is refused, and the
       offset comes from the earliest present member at group start.
     - ``merger_spec_a`` (D = 140 ms, offset from a slice 100 ms late, two slices stopped 5 ms apart: at most 7,192 of 7,281 records held, no overflow) passes that case. ``spi_regs_spec_a`` and ``spi_regs`` refuse a write of 141 ms and pass that check.
   * - R2
     - IDDRX1F clocked by RWDS presents each pair on the next RWDS edge, so
       the last 4 bytes of a read wait for the next transaction's edges.
     - high
     - Every read ran CK for 2 more clocks and discarded 4 bytes. Since
       V1 was fixed, reads are captured on ``hram_clk`` and RWDS is not
       a clock, so a read runs exactly its data clocks and holds CS# one
       cycle longer while its last byte is sampled.
     - ``top_a`` and ``top_b`` run every record through the controller and ``tb/models/hyperram_model.sv``: pass. ``hyperram_ctrl`` is a listed miss until its bench expects the training transactions and the shorter reads.
   * - R3
     - nextpnr packs a core LUT with the shell flip-flop it drives, so a
       locked shell cell drags core logic with it.
     - medium
     - Every shell and core boundary signal is registered on both sides,
       and the pre-place script fails on a locked cell whose cluster root
       is outside the shell.
     - ``flow/boundary.py`` on both joined netlists in CI (499 boundary nets, all registered), and ``make boundary-refuses``, which shows the check failing on a LUT between a core register and a shell register. The shell placement lock and its comparison script are not built.
   * - R4
     - A 256-QAM frame is 7.5 blocks of 64 cells, and 32-cell blocks would
       put two bits of a cell into one column group.
     - medium
     - 96-cell blocks at 256-QAM, 12 words, 5 blocks per frame.
     - The model's spreading check in every allowed mode (``runs/model_checks.md``, ``tests/model/test_system.py``) and ``slice_demap`` with the model's 256-QAM vectors: pass. No top-level 256-QAM case yet.
   * - R5
     - A front-end that stops its clock without an unlock message, or
       whose frames all fail, holds its group for ever.
     - high
     - A slice that has delivered no packet past the release point for
       20 ms is marked absent whatever its reported lock.
     - ``merger_spec_a`` (silent slice held at most 20 ms, marked absent, gap flagged) and the merger's own bench: pass. At the top level, ``a_stop`` (a link clock stops) and ``a_noise`` (every frame of a slice fails while it reports lock) pass, run by hand outside CI.
   * - R6
     - A timestamp reset or start in service steps the release time base
       by an hour, and every ring overflows.
     - high
     - Release runs on a free-running time base that broadcasts never
       touch. A ``ts_clk`` reset alone makes every group take its offset
       again with the gap flagged.
     - The merger benches step the time base (``time_restart``) in traffic: pass. Broadcasts in mid-traffic at the top level are not yet covered.
   * - R7
     - Resetting one side of a crossing replays a transfer (a toggle seen
       twice, a FIFO pointer moved back).
     - high
     - Each crossing is reset as a unit and released only after both
       sides have left reset. The transfer in flight is dropped and counted.
     - Unit benches reset each clock domain alone in mid-traffic, with an access in the first cycle after reset: ``link_rx``, ``hyperram_ctrl``, ``slice_demap``, ``ldpc_decoder``, ``bb_parser_spec``, ``eth_mac_spec``, ``timestamp``, ``spi_regs``: pass. Top-level resets of one domain alone are not yet covered.
   * - R8
     - 4096-QAM at 4/5 gets 7.9 iterations and 1024-QAM at 2/3 gets 7.6.
     - medium
     - Only the pairs with at least 8 iterations are allowed. Any other
       block is rejected, dropped and counted.
     - ``deinterleaver_spec_a`` and ``_b`` reject 4096-QAM 4/5 (and 4096-QAM in variant B), drop and count the block: pass. ``runs/ldpc_iterations.md`` gives at least 12 iterations in every allowed mode.

Cases from a second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a headend restart every member of a group is absent and the
       ISCR count jumps by 500 ms. The old offset makes every packet due
       620 ms after arrival, and every ring overflows for about an hour.
     - high
     - When every member of a group is absent, the next packet starts the
       group again: rings emptied, release point cleared, offset taken
       again, gap flagged.
     - ``merger_spec_a`` (whole group lost, ISCR jump, output resumes at D) and the Murphi model ``release.m``: pass.
   * - S2
     - Two slices stopped by one disturbance, 5 ms apart in the stream,
       hold the group twice. A healthy slice then needs 277.5 ms of ring.
     - high
     - The hold is timed per group from the blocked packet's release
       time. All blockers are marked absent together when it is 20 ms
       overdue, and later blockers add no lag until catch-up ends.
     - ``merger_spec_a`` (two slices stopped 5 ms apart, D = 140 ms, no ring overflow of the healthy slice): passes that case.
   * - S3
     - A block stored in the deinterleaver before an outage of 2.4 s is
       sent when cells return. Its ISCR wraps to 205 ms ahead, so old
       packets go out as valid.
     - high
     - The stored block is marked invalid on loss of lock or when no
       message arrives for 1 ms, and the parser's partial packet is
       dropped on relock.
     - ``deinterleaver_spec_a`` (lock loss and 1 ms of silence, the stored block never comes out) and ``bb_parser_spec`` (flush on relock, also in the first cycle after reset): pass.
   * - S4
     - A ``hram_clk`` reset drops a queued write, and the merger later
       reads the old record at that slot and sends it as valid.
     - high
     - The controller reports every write completion and restarts
       cleanly. The merger marks records with uncompleted writes invalid,
       flags the gap and repeats unfinished reads.
     - ``hyperram_ctrl`` (restart in traffic, no stale completion or data) and ``merger_spec_a`` (no record with an uncompleted write is sent, unfinished reads are repeated, the hold runs from the newest completed record): pass. The Murphi model ``buffer_pipeline.m`` covers the pipeline. No bench drives ``hr_restart`` in the cycle an admission is applied.

Changes after the plan
----------------------

The changes made during design were reviewed in the same way, by a
reviewer who had only the requirements, the plan and the list of changes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - HyperRAM read data is captured by RWDS in fabric flip-flops,
       because an ECP5 I/O cell takes one clock and DQ's already holds
       the hram_clk output register. Routed DQ delays to those
       flip-flops spread over several nanoseconds, more than the 5 ns
       bit allows, and nextpnr times no input path.
     - high
     - Every DQ and RWDS input is captured by ``IDDRX1F`` on ``hram_clk``
       in its own I/O logic behind a ``DELAYF``, RWDS is sampled as data,
       and the taps and byte alignments are trained after reset and
       tracked in traffic (Read training in ``doc/units/hyperram_ctrl.rst``).
       ``flow/io_budget.py`` requires every input to stop at its I/O logic
       and computes the trained margin.
     - On the routed shell with a stand-in core every DQ and RWDS pin packs
       its ``DELAYF``, ``IDDRX1F``, ``ODDRX1F`` and tristate register into
       one SIOLOGIC, and the read budget is met with 0.688 ns
       (``doc/io_budgets.rst``). The budget fails on the dump of the earlier
       shell. ``hyperram_ctrl`` trains at every CK-to-data delay from 2.0
       to 8.5 ns and checks every read through a 5 ns drift in traffic
       (``doc/verification.rst``).
   * - V2
     - The decoders need 41 EBRs each (Q buffer 18, check state 4), so
       the design uses 182 EBRs in synthesis, and about 59,000
       LUT-equivalents against the estimate of 51,000.
     - medium
     - The figures are recorded (``runs/ooc_ldpc_decoder.md``) and the
       floorplan gives each decoder EBRs in two rows (``flow/floorplan.py``).
       The estimates are not targets. The parser's record buffer later
       moved to an EBR, which brings the total to 188.
     - Synthesis report in CI. Placed and routed runs in ``runs/pnr_a.md``.
   * - V3
     - A change of constellation changes the block length L, and the
       stored block cannot be read with the new stride.
     - medium
     - The specification already starts a new run at a length change and
       drops the stored block, counted. A single L for every mode was
       not taken.
     - ``deinterleaver`` with the model's mode-change vectors, and
       ``deinterleaver_spec_a``: pass.
   * - V4
     - A member that never locks would have no newest ISCR to time its
       absence from, and would hold its group for ever.
     - low
     - No change: members start absent and join with their first
       record, so a slice that never delivers never holds the group.
     - The admission rule of ``doc/units/merger.rst`` (group start and
       rejoin rows). No testbench case keeps one member silent from
       power-up yet.

Findings of the routed and netlist checks
-----------------------------------------

The checks on routed delays (``flow/check_crossings.py``,
``flow/io_budget.py``) were first run on the shell joined to a core of
registers only, placed and routed on the device with the real pins, and
the four-state run of ``tests/netlist.py`` on the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The link watchdog flag ``link_dead`` was a comparison on a
       ``core_clk`` counter and reached the ``cap_clk`` synchronizer
       through a LUT, so a glitch could start a false hunt.
     - medium
     - The flag is a register with the same cycle behaviour.
     - ``flow/check_crossings.py`` lists any LUT ahead of a synchronizer
       as an error; ``link_rx`` passes after the fix.
   * - C2
     - The SPI budgets fail with the assumed figures (on the shell with a
       stand-in core; on the full-size run 19 by 0.15 and 1.8 ns): MOSI by 0.94 ns
       (the 20 ns hold of ``doc/interface.rst`` does not cover two
       ``core_clk`` cycles of sampling uncertainty and the routing) and
       MISO by 3.0 ns.
     - medium
     - Not fixed. The host timing in ``doc/interface.rst`` must be
       widened or MISO driven earlier.
     - ``flow/io_budget.py``, open and listed in the README.
   * - C3
     - ``mdio`` was an inout released with ``1'bz`` inside the shell. The
       shell is synthesized without I/O buffers, so the netlist drove the
       pin with an undefined constant, and the four-state run showed it as
       X after reset.
     - medium
     - MDIO is not used, so the pin is an input on the shell and the top
       level and is never driven.
     - ``tests/netlist.py four-state`` on the synthesized netlist.
