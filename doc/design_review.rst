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
     - ``flow/boundary.py`` on both joined netlists in CI (499 boundary nets, all registered), and ``make boundary-refuses``, which shows the check failing on a LUT between a core register and a shell register. At full size, variant B of commit ff77d07 was placed with its shell locked to variant A's seed 2 (``runs/pnr_b.md``, run 6), and ``flow/compare_shell.py`` found all 23,817 shell cells placed alike in the two placement dumps. With the 32-lane decoder both variants route: in ``make pnr`` on the RTL of commit 0e141bc (``runs/pnr_a.md`` runs 46 and 47, ``runs/pnr_b.md`` runs 12 and 13) every locked run of both variants placed all 26,854 shell cells as variant A's reference (run 45, seed 1) did, after routing, and the lock now binds the constant driver whose move left one cell off in run 11 (``runs/shell_lock.md``). Hold, every listed crossing and the I/O budgets pass on the routed runs of both variants. With timing-driven rip-up (``runs/pnr_a.md`` run 49, ``runs/pnr_b.md`` run 14) all 26,854 shell cells are again placed alike on the eight runs, and seeds 1 and 4 of A and 3 and 4 of B meet every clock. ``make release`` on a clean clone of commit eeff42d repeated these eight runs without ``--timing-allow-fail`` with the same figures and the same shell placement (``runs/pnr_a.md`` run 50, ``runs/pnr_b.md`` run 15).
   * - R4
     - A 256-QAM frame is 7.5 blocks of 64 cells, and 32-cell blocks would
       put two bits of a cell into one column group.
     - medium
     - 96-cell blocks at 256-QAM, 12 words, 5 blocks per frame.
     - The model's spreading check in every allowed mode (``runs/model_checks.md``, ``tests/model/test_system.py``) and ``slice_demap`` with the model's 256-QAM vectors: pass. At the top level ``b_broadcast_qam256`` runs variant B at 256-QAM and passes (251 checks).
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
     - The merger benches step the time base (``time_restart``) in traffic: pass. At the top level ``a_broadcast`` sends TS_RESET, TS_START and TS_STOP in traffic, checks the output exactly and the broadcast pair bit by bit against the XCOM message format, and passes (276 checks), and ``a_reset_shell`` and ``b_reset_shell`` reset ``ts_clk`` alone and pass.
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
       one SIOLOGIC, and the read budget, which trains every CK-to-data
       delay of the range by the controller's rule, is met with 0.275 ns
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
       rejoin rows), and the top-level cases ``a_silent`` and ``b_silent``,
       which keep one member silent from power-up: pass (288 and 305
       checks), with no hold at all.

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
     - MISO comes from an I/O cell register on the falling SCK edge,
       which takes a bit that ``core_clk`` set at the previous falling
       edge, and CS_N and MOSI are sampled in their I/O cells. The budget
       counts one ``core_clk`` period of sampling uncertainty, not two.
       The host timing is unchanged.
     - ``flow/io_budget.py`` on the routed shell: MOSI met by 6.6 ns, MISO
       by 7.6 ns. On the full variants routed with the fix (runs 39 to 46
       of ``runs/pnr_a.md``, runs 8 to 12 of ``runs/pnr_b.md``) every I/O
       budget passes.
   * - C3
     - ``mdio`` was an inout released with ``1'bz`` inside the shell. The
       shell is synthesized without I/O buffers, so the netlist drove the
       pin with an undefined constant, and the four-state run showed it as
       X after reset.
     - medium
     - MDIO was first made an input. It now drives the PHY again,
       through a tristate in the shell whose enable is a reset register,
       in the same way as ``hr_rwds``.
     - ``tests/netlist.py four-state`` on the synthesized netlist.

Review of the closure revision
------------------------------

The revision that moved the HyperRAM read capture into the I/O cells and
planned closure by unit regions and timing-driven placement was reviewed
after the first full-size routed runs, with the requirements, the revised
plan and the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - A boundary receiver of 8 words that drops ready at 4 allows 3 words in
       flight. With one relay register each way a stalled consumer receives 10
       words and with two 12, so the last ones overwrite the first. The
       decoder-to-parser bus sent two words after the parser dropped ready.
     - high
     - Every buffered bus ends in a receive buffer whose threshold allows
       3 + 2 × (relay count) words in flight, with the relay count of each bus
       fixed in the specification (Buses between regions). The decoder output
       has an 8-word buffer per parser.
     - ``relay_chain_0``, ``_1`` and ``_2`` (consumer stalled up to 78 cycles,
       no word lost, repeated or reordered; a chain with one relay more than its
       buffer allows fails with 164 overwritten words), and ``bb_parser`` with
       the parser's store full: pass.
   * - R10
     - Yosys merges identical flip-flops, so a register copied for fan-out came
       out of synthesis as one flip-flop.
     - medium
     - The copies are instances of ``keep_register`` (``eth_copy`` in the MAC),
       and ``flow/check_copies.py`` counts them in the netlist against
       ``flow/copies.tsv`` after every synthesis.
     - ``make synth-a`` and ``synth-b`` (452 decoder copies each), and
       ``tests/flow/test_copies.py``, which shows the check failing on a netlist
       synthesized without ``keep`` (4 of 32 copies).
   * - R11
     - A one-tap search around the trained tap follows drift only to the edge of
       the window, and a part whose window runs past the end of the delay range
       reaches the last tap after about 0.8 ns of drift.
     - medium
     - Tracking probes both edges of the window and keeps the midpoint, chooses
       the byte alignment by margin and moves to the other alignment at the end
       of the range (``doc/units/hyperram_ctrl.rst``, Read training).
     - A run against a copy of the HyperRAM model with a settable delay read
       265,632 words with no error while the delay drifted from 2 to 11 ns and
       back (``runs/hram_training.md``). The committed controller bench predates
       training and is a listed miss until the delay and drift cases replace it.
   * - R12
     - Out-of-context runs place no I/O primitives, so the paths from the pins
       into a unit are not timed there. The link receiver reached 181.8 MHz
       alone and 90 to 95 MHz in run 19.
     - medium
     - The link capture was pipelined from its I/O cell (one pin register per
       input, no logic ahead of the FIFO write), and the shell units are timed
       with the real LPF in the shell-only build.
     - ``flow/link_pins.sh`` (link 0 on its real pins: 254.2 MHz) and the
       placement estimates of run 28, where every link clock passes at 140 to
       197 MHz. The in-region out-of-context runs are in ``runs/ooc_summary.md``.
       The shell-only build (the shell with the registered stand-in core of
       ``tests/cases/flow/shell_top.sv``, real LPF, seed 1, routed, no regions)
       on commit ff77d07 met every shell clock except ``core_clk`` (91.85 MHz,
       the register file's read decode in one cycle); with that decode split
       over two cycles (commit fe2a789) ``core_clk`` reached 111.77 MHz,
       ``hram_clk`` 120.35, RXC 151.40 and the links 190.1 to 245.6 MHz, and
       ``eth_clk`` fell to 107.58 MHz against 125 on a ten-level path of the
       MAC's event and loader logic (139.72 MHz on the previous placement).
       With the MAC loader and transmitter pipelined to at most five LUT
       levels (commit e999e76, ``runs/shell_mac_timing.md``) every shell
       clock is met on seeds 1 and 2: ``eth_clk`` 141.46 and 155.88 MHz,
       ``core_clk`` 121.58 and 118.53, ``hram_clk`` 120.79 and 119.43, RXC
       175.01 and 162.73, the links 178.9 to 225.1. The paths from the I/O
       cells into the regions are in the link and RXC figures. At a third
       above every clock (``flow/ooc.py --only shell --no-shell-regions``,
       seeds 1 to 4, RTL of commit c13fd75) every shell clock meets its
       target after the MAC, HyperRAM, SPI frame and stream buffer paths
       were pipelined: ``eth_clk`` 173.88 to 178.92 MHz and RXC 202.35 to
       214.96 against 167, ``core_clk`` 134.48 to 146.33 and ``hram_clk``
       149.12 to 156.05 against 133.33 (``runs/shell_mac_timing.md``). In
       the shell's out-of-context regions of that time (``flow/ooc.py --only
       shell``, seeds 1 to 4) every shell cell lies inside its region and
       every shell clock meets its target except ``core_clk`` (95.93 to
       101.81 MHz, the register file's read-back through the MAC region and
       the top-level reset LUT), and the I/O budgets pass on the routed
       delays. Not met for ``core_clk``. On the release RTL, with the group
       statistics in the register file, the shell does not place in those
       regions (the register file's region is 95.4% full), nor within an
       hour in its own boxes at about 75% fill on seeds 1 and 2; without them
       every shell clock meets its target on seeds 1 to 4 (``eth_clk``
       189.04 to 197.94 MHz against 167) except ``core_clk`` (116.39 to
       126.10 MHz, the statistics' membership into a group's drop sum),
       ``runs/ooc_summary.md``, On the release RTL. After the statistics'
       events were summed per group on entry and their snapshot and clear
       strobes decoded into flip-flops, ``core_clk`` meets 134.01 and
       134.57 MHz there on seeds 1 and 2 (``runs/stats_merger_paths.md``).
   * - R13
     - At 80% per region variant B's regions would need 97% of the die.
     - medium
     - Regions cover the whole die, sized near the average fill, and stand only
       once variant B has legalised with them.
     - Not met. The shell's regions now hold their units in the shell-only
       build, at about half fill for the HyperRAM controller and the MAC,
       because the heap placer does not legalise them near the average fill
       (``doc/floorplan.rst``). The fill report of ``flow/floorplan.py`` on
       both variants then leaves the merger at 92% in A and 115% in B, the
       decoders at 93 to 95% and four slices at 121 to 135%, until the core's
       regions are sized again from the next core. Placement of the full
       design with the regions as constraints did not finish with either
       placer (``runs/pnr_a.md``, runs 23, 24 and 26), so there the regions
       steer placement through the locked block RAMs only. With the 32-lane
       netlists the core's regions were sized again and variant B was placed
       with every region as a constraint (``runs/pnr_regions.md``): the
       frozen shell regions hold 47% of their tiles, so the core's average
       is 77 to 80% and the decoders 93.5%; the static placer stalled at a
       third overlap, the heap placer failed on the register file (92.9%)
       and a decoder (93.5%), and a plan with every region at or below 79%
       did not legalise either. The merger's region alone legalised and
       routed (``core_clk`` 88.14 and 87.00 MHz in A and B on seed 2), but
       the new decoder shapes cost ``dec_clk`` (77 to 82 MHz), so those
       sizes were not kept.

Review of the as-built revision
-------------------------------

The revision that the specification now describes was reviewed in the same
way, with only the requirements and the documents of the revision: the link
lock rule and its lead-in, lost-block marking, the parser's four-frame store,
the receive buffers and relay counts, the decoder's registered control copies,
the floorplan, and the HyperRAM read training, SPI and MDIO changes and RGMII
receive reset as they stood before they were merged. Every case below was
worked from the documents' own figures. The RTL was read only to confirm A4
and A5. A8 comes from evaluating the block RAM site choice of
``flow/floorplan.py`` (``place_block_rams``) on the 188 memories by unit and
the device's 52 site columns per row, without placing. Nothing was simulated
or routed for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With read training, a ``hram_clk`` reset alone keeps the controller
       from taking commands for about 223 µs (1 µs RESET#, 150 µs power-up,
       72 µs training), not the 151 µs used under Blocking between slices.
       About 37 records wait by then and drain in about 141 µs more, so every
       parser is held about 364 µs and each decoder stops for about 122 µs
       against the 13.6 µs that the demappers allow, and frames of all six
       slices are dropped.
     - medium
     - A reset of ``hram_clk`` alone no longer resets the device. RESET#,
       the power-up wait and the CR0 write follow only the reset pin and
       PLL A (``device_rst_n``), so the controller is ready one training after
       the reset. Blocking between slices now holds each parser about
       1.63 (t + 80 µs) for a reset of length t, 139 µs for 5 µs, against the
       242 µs after which the four-slot store stops a decoder. The parser store
       keeps four slots.
     - ``hyperram_ctrl``: each ``hram_clk`` reset alone in traffic is ready
       78.7 µs after its release with no RESET# pulse, and a device reset
       229.7 µs after it with RESET# and CR0 again. With
       ``+device_with_hram`` the bench resets the device with every
       ``hram_clk`` reset and fails both checks (229.7 µs, one RESET#
       pulse). ``a_reset_hram`` passes with the short restart.
   * - A2
     - With x = tCKD + round trip = 5.9 ns, inside the assumed 2.0 to 8.5 ns,
       and an eye half-width of 1.0 ns at the pins, alignment 0 passes only
       taps 0 to 4 and alignment 1 only taps 124 to 127. Training sets tap 2,
       50 ps from the eye edge, and with a half-width of 0.95 ns neither
       window reaches the 4-tap minimum, so training fails every 1 ms and
       ``ready`` never rises. Any x between 5.0 and 6.825 ns leaves a margin
       of only h − 0.91 ns, and no document states h.
     - high
     - The unit document assumes an eye half-width of 1.65 ns and a least
       sampling margin of 4 taps (100 ps). A training whose middle tap lies
       closer than 4 taps to a window edge inside the range fails with the
       existing status. Every x in the gap still trains while h is at least
       1.1125 ns (0.375 ns of margin at the assumed 1.65 ns), and a smaller eye
       fails in a band around 5.9 ns instead of running at 50 ps. The coarse step (a selectable CK phase) is not built
       and stays open.
     - ``hyperram_ctrl``, narrow eye: half-width 1.0 ns at x = 5.84 ns, where
       DQ passes taps 0 to 4. Every DQ input is reported without a usable
       window (status 0x0FF in bits 11:3), ``ready`` stays low, and the retry
       passes once the eye is wide again. With the margin set to 0 the
       training passes at 2 taps and the case fails.
   * - A3
     - A read with a strobe error still delivers its 48 words, and
       ``ev_strobe_error`` is only counted. The merger has no input that ties
       the error to the read, so a record read at the tap of A2 with one bit
       wrong goes into its prefetch buffer and is released as a good packet
       without ``ts_gap``.
     - medium
     - Return an error flag with the last word of each read. The merger
       repeats a flagged read after the tracking round, as it already repeats
       reads after a restart, and releases a second failure with the gap flag
       or drops it.
     - Fixed: a second failure is dropped and counted (global event 14).
       ``merger_spec_a`` cases 11 to 14 of ``doc/units/merger.rst`` (read
       flagged once, twice, around ``hr_restart``, and a drop before a
       pause) pass, and ``hyperram_untrained_late`` finds ``rdata_error`` on
       the last word of every read with a strobe error (21 of 21).
       ``buffer_pipeline.m`` and ``release_drops`` (``make model``) pass.
       ``top_a_hram_untrained`` (full set) flags over 1,000 reads of its
       untrained capture, sends no datagram in 42 ms and fails as it must.
       A long run of drops with no release between them ages the release
       point, which is not handled.
   * - A4
     - When a stopped link clock returns, the watchdog's force into HUNT is
       released about 10 ``cap_clk`` cycles (20 bit times) later, because
       the heartbeat bit changes within 4 cycles and then passes two
       ``core_clk`` flip-flops, the ``link_dead`` register and two
       ``cap_clk`` flip-flops. A front-end that starts its seven lead-in messages on the
       first clock edge loses the first of them, so the BLOCK_START is the
       seventh good message and is not delivered (see A5).
     - medium
     - Require eight lead-in messages, or at least 24 idle bit times before
       the first one, and give the release time of the force as a figure of
       the link receiver.
     - link bench, lead-in after a stopped clock: 7 LOCK messages and a
       BLOCK_START after 12 idle bits, four trials. The fill guard now
       restarts when the force begins, so 7 idle bits suffice
       (``+lead_in_sweep``, 13 to 16 before), and the specification asks for
       12 and gives the figures.
   * - A5
     - The deinterleaver is not told when its link leaves SYNC and does not
       check the BLOCK_START sequence number. A relock that loses the last 4
       cells of block k and the BLOCK_START of block k + 1 lets 4 cells of
       block k + 1 complete block k (counted in ``ev_block_ok``), the other
       6,396 cells are ignored without a count, and block k + 2 continues the
       run, so 20 frames vanish with no ``EV_BLOCK_DROPPED`` and no loss mark,
       and the parser joins packets across them on SYNCD alone. A bit error in
       the address or command of a BLOCK_START in SYNC does the same.
     - medium
     - Take a sequence number other than the previous one plus 1, and the
       link leaving SYNC, as the start of an outage, which drops and counts
       the block in progress and the stored block and marks the first frame
       of the next stored block.
     - Fixed. The shell's new ``link_sync`` output reaches each
       deinterleaver, whose outage rules and 32-cycle wait on a fall are in
       ``doc/units/deinterleaver.rst``. Deinterleaver vectors ``relock.txt``
       (the last 4 cells of block k and the BLOCK_START of k + 1 lost in a
       relock), ``gap.txt``, ``sync_fall.txt`` and ``wrap.txt`` pass in
       ``deinterleaver`` and both ``deinterleaver_spec`` benches, and the first
       three fail on the unit without the fix. ``a_relock_start`` (link 2 reset over a
       BLOCK_START, counter 0x494 reads 2) and ``b_relock_start`` (0x514 reads
       2) pass on commit 507bff2. Without the fix ``a_relock_start`` fails
       with 0x494 at 0 and 41 packets lost.
   * - A6
     - On link 1 in SYNC with CELL messages back to back, a line error that
       clears a start bit makes the framer take the last address bit (the
       first 1) as the start bit. Every false stop bit then falls on a 0 of
       the next message's address and the next false start on its last
       address bit, so no framing error ever comes, ``aligned`` stays 1, 13
       of 16 messages are dropped as command errors and the rest are
       delivered as garbage, as long as the gaps stay at 1 to 3 idle bits
       (1 to 7 on link 0). The specification's return to HUNT after about 6
       messages does not hold for this case.
     - medium
     - In SYNC, count a message whose address or command does not fit as a
       framing error for the rule of M = 2 consecutive errors. Otherwise the
       front-ends must leave at least 8 idle bits between messages.
     - link bench, vector case ``tests/cases/link/slip.msg`` (link 1, start
       bit cleared in SYNC, messages back to back): 16 messages lost before
       the fix, every message that the model delivers after it
   * - A7
     - The parser to merger handshakes use the merger's ready register
       directly in each parser, and the floorplan puts the slices (y 71 to 93)
       and the merger (y 2 to 21) on opposite sides of the decoder band. Each
       record bus (valid, last, 32 data bits and ready) must cross at least 50
       tile rows at about 83% fill in one 10 ns ``core_clk`` cycle, where the
       plan asks for a relay between distant regions. The failing
       ``core_clk`` paths of run 19 already spent 11.8 to 13.9 ns in routing.
     - medium
     - Give each record bus a ``boundary_tx`` at the parser, relays across
       the band and a ``boundary_rx`` at the merger (with 2 relays, 7 words
       in flight and a depth of 16, in LUT RAM), or place the merger in the
       slice band.
     - ``relay_chain_2`` (``boundary_tx``, two relays and a buffer of depth
       16, consumer stalled up to 78 cycles): passes, and fails with 164
       words lost when the buffer is sized for one relay. ``top_a`` and
       ``top_b`` pass with the relayed record buses, so the merger's output
       is unchanged. Not yet placed and routed.
   * - A8
     - The slices take every site of row 70 first, so decoder 0 gets 25 sites
       in row 46 and only 16 in row 22, fewer than the 18 shared columns that
       the pairing step of ``flow/floorplan.py`` asks for, and the step falls
       back to plain order. Decoder 1 also loses row 22 sites to the MAC and
       the merger and takes 4 sites in row 70. Only 6 of decoder 0's 16 APP
       words lie above their Q buffer word and none of decoder 1's, against
       the pairing that ``doc/floorplan.rst`` gives as the reason for the
       layout.
     - medium
     - Pair the 16 APP words with 16 Q buffer words and put the other two Q
       words beside them. Lock the merger's four memories at x 42 to 62 and
       the MAC's at x 120 and the three sites nearest it, so that decoder 1
       keeps 21 sites in row 22 and no decoder memory goes to row 70.
     - ``flow/floorplan.py`` now keeps a decoder to its own two rows and pairs its
       16 APP words with 16 Q buffer words by column. A pre-place run on the
       netlist of commit c922246 put all 16 pairs of both decoders one above the
       other, and no decoder memory in row 70 (``runs/pnr_a.md``, runs 21 to 28).
   * - A9
     - An MDIO_COMMAND write is accepted as soon as PHY_CONTROL bit 0 is
       cleared or ``reset_n`` rises, while the PHY is still in its own reset
       recovery. A BMCR write sent 1 µs after the release goes out, the PHY
       ignores it, MDIO_STATUS bit 16 falls after 32.6 µs as for a write that
       took effect, and nothing reports the loss, because only reads report
       a missing answer.
     - low
     - Refuse MDIO_COMMAND for a register-set time after ``phy_reset_n``
       rises, or state in ``doc/interface.rst`` that writes in that time are
       lost and must be checked by reading the register back.
     - ``mdio_regs`` bench, with PHY_READY_TIME (100 ms by default, an
       assumed figure) and MDIO_STATUS bit 18: the first command after the
       core reset and one 0.2 µs before the end of the 100 ms wait are
       refused, a BMCR write 4.7 µs after a PHY_CONTROL release and one
       0.2 µs before the end of a 20 µs wait are refused, and one 0.2 µs
       after it reaches a PHY model that ignores frames for 15 µs. With the
       wait set to 0 the write goes out and the model ignores it. The bench
       fails with the wait left out of the refusal and with the wait 1 µs
       short.

Review of the decoder revision
------------------------------

The revision that halves the decoder's lanes after no 64-lane netlist routed
was reviewed with the requirements, the revised plan, the change and the run
records. The two-pass schedule itself held: the passes touch disjoint APP
values, the second pass reads each column group before the first writes it,
and the layer-to-layer order is that of the single-pass tables.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Variant B, decoder 0: two slices of one group near threshold beside a
       slice of another group whose frames all fail. With one credit pool
       per decoder the failing slice spends all of it, so the first group's
       hard frames stop at G because of the other group's channel, and the
       outcome depends on the order in which the slices' last words arrive.
     - high
     - Credit is kept per slice, earned and spent within one slice, capped at
       800 cycles, charged by the iterations used and the overshoot of a
       clean stop, and cleared by a ``dec_clk`` reset, a cut or dropped frame
       of the slice, and the slice's absence or loss of lock.
     - ``ldpc_pool`` (cases written from the unit document apart from the RTL,
       with an independent reference of the rule): random convergence, one
       slice failing every frame beside two near threshold with each frame's
       iterations equal to the reference on its own slice's stream, mode
       changes, cut, dropped and refused frames, ``dec_clk`` resets and
       clears; the dropped and refused cases failed first and pass since the
       clear follows the stream order. The decoder bench checks every frame
       against the model's pool, and simulation checks that no frame ends
       below G unclean and no clean stop overshoots O (each seen failing
       once). The margins with the pool are in ``runs/ldpc_fer.md``: 9 modes
       still lose more than 0.1 dB (known issue 9).
   * - R15
     - A cell-count target does not follow the recorded cause of the
       congestion: cutting the decoders' cells by a fifth with the same
       connections doubled the overuse (run 34).
     - high
     - Closure is gated on routed input pins per unit and region, counted
       before the datapath is committed; full-size runs route by wire length
       first, then timing-driven; the rotator's first step takes the block
       RAM outputs directly.
     - ``runs/ldpc_decoder_32.md``: one decoder 45,016 routed input pins
       against 68,763 (pins per cell 4.16 against 4.07), variant A 237,013
       against 285,192 and 54,416 logic cells (65.1%) against 66,163. Run 19's
       decoders, the only ones that routed, held 69,300 pins in about 16,059
       cells at 74% fill, about 3.2 pins per site; the 32-lane decoder at the
       die's average fill of 65 to 69% holds about 2.8. Variant A routed on
       every seed tried by wire length (run 39, 772 and 1,003 router2
       iterations) and timing-driven (runs 40 to 42, 353 to 577), variant B
       likewise (runs 8 to 10 of ``runs/pnr_b.md``).
   * - R16
     - The flat 5% loading allowance overruns at 1024-QAM 4/5 (2,880 − 8 ×
       340 = 160 cycles), and unloading through the 32-lane rotator would
       need two reads per word.
     - high
     - Information bits are unloaded through their own 64-bit hard-decision
       path; L is set per mode from the long decoder bench with a margin;
       the write-port steals are sized by the words waiting.
     - ``ldpc_decoder_long`` on three seeds with every allowed mode at full
       load and frames at their limit measures L of 71 to 99 cycles and sets
       112 to 152 (``runs/ldpc_decoder_32.md``); ``ldpc_load`` checks every
       demapper block against its deadline and the cycles per frame against
       the frame period in every allowed mode on two seeds. With one-cycle
       steals the load bench and ``a_basic`` lost blocks; the sized steals
       fixed both.
   * - R17
     - Variant A, one slice at 16-QAM beside two at 4096-QAM 9/10: the fast
       slices' frames wait behind the long one, the 4096-QAM latency reaches
       about 163 µs against the specification's 83 µs, and the parser-hold
       margin falls from 242 to about 160 µs.
     - medium
     - No frame decodes for more than 7,200 cycles; the specification works
       the slots, latency and margins again (``doc/specification.rst``,
       Blocking between slices): 202 µs of latency and a 123 µs parser-hold
       margin in the worst mix, 92 µs and 233 µs in one mode.
     - ``ldpc_load``'s mixed cases (16-QAM 2/3 beside two 4096-QAM 9/10
       slices, three offsets) lose no frame or block. The ``a_stall_mix_*``
       and ``b_stall_mix_*`` cases run the worst mix on one decoder, with one
       frame of each 16-QAM slice spoiled so that it runs to 20 iterations
       just ahead of the held frame (``doc/verification.rst``, Worst mix of
       modes). With sixteen frame slots and K = 2,408 the margins were worked
       again (R19), a hold loses frames only beyond T + S + M, and every
       stall case of both variants passes, the worst case of a hold
       (``a_stall_worst_*``, ``b_stall_worst_*``) reaching the stop within
       5 µs of the specification's figure.
   * - R18
     - Two separate frame-error sweeps differ by about ±0.14 dB on noise
       alone, so a 0.2 dB loss can read under 0.1 dB and the pool then not be
       built.
     - medium
     - Each frame is decoded once to 20 iterations and the frame error rates
       at G, at the 64-lane budget and with the pool are read from the same
       frames.
     - ``runs/ldpc_fer.md``, Paired sweep and Loss against the cap: at the
       committed limits 12 of 21 modes lose more than 0.1 dB at G and 10
       with the first pool's cap of 800 cycles (two modes settled with
       200,000 frames per point), and none with the cap of 2,408;
       90% intervals come from resampling each point's frames.

Review of the pool-cap and closure revision
-------------------------------------------

The revision that sets the iteration pool's cap from the paired sweep and
the slot arithmetic together, and that gates closure on the median of four
seeds, was reviewed with the requirements, the revised plan, the
specification, the unit documents and the run records. Every figure of the
failing cases below is arithmetic from those documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Variant A, one decoder, three slices at 4096-QAM 9/10 with full
       credit and a cap of 3,400 cycles. A burst makes one frame of each
       slice fail at once, each runs 15 iterations, and with eight frame
       slots a slice waits for a slot past the demappers' 1,224 cycles, so a
       frame is lost. With a large cap two 64-QAM slices beside a 4096-QAM
       slice also become a worst mix, and the HyperRAM reset tolerance falls.
     - high
     - K is chosen from the sweep and the slot arithmetic together. K =
       2,408 cycles is the smallest cap that brings every mode within 0.1 dB
       of the 64-lane figure, and eight slots hold only about 1,400 (six
       modes over 0.1 dB there), so the APP memory holds sixteen slots (32
       EBRs, 200 of 208). The specification works the burst's latency and
       hold margins for every mode and every pair of modes, and states the
       tolerances that fall (``doc/specification.rst``, Blocking between
       slices).
     - ``python3 model/decoder_backlog.py timeline``: at most 10 of 16 slots
       in every allowed pair of both variants, and up to 3,392 cycles of slot
       wait with 8 slots at K = 2,408 (``tests/model/test_decoder_backlog.py``).
       The load bench's burst cases are listed in ``doc/verification.rst``.
   * - R20
     - ``ldpc_decoder.sv`` refuses a cap of 3 × 328 cycles or more, extends
       at most two iterations and settles only −2 to +2. Lifting the guard
       settles a frame clean at iteration 3 to the full cap, and a one-cycle
       quotient and settlement over ±19 iterations lengthen ``pool_rate``
       into ``pool_stop``, which already limits the decoder to 107 to
       116 MHz out of context against 120.
     - medium
     - The pool's arithmetic is serial: the credit is copied at the take and
       the limit raised one iteration per cycle while the copy covers it,
       and the settlement adds one iteration's cycles per cycle for each
       unused iteration, then takes the overshoot and clamps. The results
       equal the closed form of the model.
     - The pool bench's cases from G to H and the decoder's out-of-context
       run (``runs/ldpc_decoder_32.md``).
   * - R21
     - Variant B's seed 1 met at 101.17 MHz in one run and missed at
       99.27 MHz when only a router option changed. With margins of 0.3 to
       3.2% on ``core_clk`` against a spread of about 5% between seeds, a
       committed seed fixed before the runs fails about half the time.
     - medium
     - A netlist is ready for closure when the median of its four seeds is
       5% above ``core_clk`` and ``dec_clk`` (105 and 94.5 MHz), reached by
       cutting logic depth at the recorded causes. The committed seeds are
       set before the runs, and a change after the results is recorded.
     - The four-seed tables of ``runs/pnr_a.md`` and ``runs/pnr_b.md``, with
       the median beside the target.
   * - R22
     - Beside the frozen shell regions the core's out-of-context regions
       must average 77 to 80%. Slices 2 to 5 and merger B are refused by
       regions smaller than the units, and the register file's region is
       95.4% full, so the gate blocks a larger decoder or is skipped.
     - medium
     - Each unit is timed in a box of its own per variant, sized at about
       75% over its footprint in the reference run with its block RAM and
       multiplier sites. Boxes may overlap. The shell's boxes are sized for
       the shell-only build.
     - ``make ooc`` in the boxes of ``flow/ooc_boxes.tsv``
       (``runs/ooc_summary.md``).
   * - R23
     - With caps of 3,400 cycles at 256-QAM 4/5 and 1,400 at 4096-QAM 9/10,
       a group switched to 4096-QAM brings 3,400 cycles per slice, and its
       first hard frames run 15 iterations where that mode's figures assume
       9.
     - medium
     - One cap for all modes, so credit carried over a mode change is never
       above the cap of the new mode.
     - The pool bench's mode change with every slice at full credit, checked
       frame by frame against the model.
   * - R24
     - Variant A, slice 0 alone at 16-QAM 9/10. After a LOCK with locked =
       0, the front-end resumes with a BLOCK_START and sends LOCK 1 later as
       status. The first record after the outage carries the gap flag but
       not the relock flag, and the LOCK 1 in mid-block flushes the running
       parser and loses two packets, because the flush followed the rising
       edge of the ``locked`` level.
     - high
     - The deinterleaver pulses ``outage_end`` in cell order at the end of
       every outage, and the next frame carries a relock bit beside its
       mark through the demapper, the decoder queue and the parser's store,
       where it flushes the parser as the frame is taken
       (``doc/specification.rst``, Lost blocks and frames).
     - ``a_relock_flag``, ``a_relock_timeout`` and ``a_relock_status`` in
       ``tests/cases/top``, which fail on the former RTL; the relock checks
       of the deinterleaver, demapper and parser benches
       (``doc/verification.rst``).
   * - R25
     - SOFT_RESET bit 0 in traffic. The parser's write side, cleared by the
       ``core_clk`` reset at a time set by ``core_clk``, feeds the pop of
       the ``dec_clk`` receive buffer in front of it, which that reset does
       not clear. When the clear lands in the setup window of a ``dec_clk``
       edge, the buffer's count and ring disagree until the next ``dec_clk``
       reset. The MAC's packet FIFO under an ``eth_clk`` reset and the
       demapper's read side under a ``core_clk`` reset have the same fault.
     - high
     - Within one clock domain every asynchronous clear comes from that
       domain's own reset, and another domain's reset reaches a crossing side
       through a synchronizer and clears it at an edge of its own clock
       (``side_reset``; ``doc/specification.rst``, Resets). The far side of
       a crossing catches the other side's released register with no logic
       between. The registers through which a side passes its state to
       registers of another reset carry no clear and take the side's clear
       as data, so nextpnr times that path. The HyperRAM
       controller takes SOFT_RESET bit 2 the same way, because the device
       block beside it follows the pin and PLL A only.
     - ``flow/check_reset_domains.py`` in ``make ci`` on both synthesized
       netlists, which fails on 574 register pairs of the former RTL and on
       none now, and the timing of the clears launched at an edge into
       every register of another reset in ``flow/check_crossings.py`` on
       every routed run.
