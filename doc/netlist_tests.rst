Netlist tests
=============

Two checks run on the synthesized netlists, the Yosys JSON files
``build/synth/a/c2rx_top_a.json`` and ``build/synth/b/c2rx_top_b.json``
that ``make synth-a`` and ``make synth-b`` write. The smoke test runs the
top-level testbench on the netlist of either variant in Verilator and
compares the RGMII output with the model's expected datagrams exactly as the
RTL run does. The four-state run resets the netlist of variant A in Icarus
Verilog and checks that no control output of the top level is unknown or
floating once every domain reset has ended. Both are run by ``tests/netlist.py``, which prints
one PASS, FAIL or ERROR line per check and ``netlist: N passed, M failed``,
and exits non-zero on any failure, on a missing tool, model or netlist, on
a netlist older than an RTL source, on a build failure, a time-out or a
missing summary line.

Netlist and models
------------------

The JSON is read by Yosys, its top is renamed ``c2rx_top_netlist`` and it is
written as Verilog. Internal names are hidden (``rename -hide``) to keep the
generated code small, so a failing run is traced on the port signals. The
Yosys models are read in place from ``yosys-config --datdir``.

=====================  ==========================================  ==========================================
Cell                   Smoke test (Verilator)                      Four-state run (Icarus)
=====================  ==========================================  ==========================================
``LUT4``               table lookup, ``tb/netlist/lut_map.v``      expanded from ``ecp5/common_sim.vh``
``CCU2C``              expanded from ``ecp5/ccu2c_sim.vh``         expanded from ``ecp5/ccu2c_sim.vh``
``TRELLIS_DPR16X4``    expanded from ``ecp5/common_sim.vh``        expanded from ``ecp5/common_sim.vh``
``TRELLIS_FF``         expanded from ``ecp5/common_sim.vh``        ``tb/netlist/TRELLIS_FF_UNINITIALIZED.sv``
``DP16KD``             ``sim/ecp5/DP16KD.sv``                      the same, unwritten contents unknown
``MULT18X18D``         ``tb/netlist/MULT18X18D.sv``                the same
``IDDRX1F``            ``sim/ecp5/IDDRX1F.sv``                     the same
``ODDRX1F``            ``sim/ecp5/ODDRX1F.sv``                     the same
``DELAYG``             ``sim/ecp5/DELAYG.sv``                      the same
``DELAYF``             ``sim/ecp5/DELAYF.sv``                      the same
``BB``                 ``sim/ecp5/BB.sv``                          the same
``TRELLIS_IO``         ``sim/ecp5/TRELLIS_IO.sv``                  ``ecp5/common_sim.vh``
``FD1S3BX``            ``sim/ecp5/FD1S3BX.sv``                     the same
``EHXPLLL``            ``sim/ecp5/EHXPLLL.sv``                     the same
``$_TBUF_``            ``simcells.v``                              the same
=====================  ==========================================  ==========================================

The slice cells are expanded by ``techmap`` with the Yosys models as the map,
followed by ``opt_expr -mux_bool`` and ``opt_clean``, which fold the
constant LUT masks. The netlist with the cells left as instances was tried
first in Verilator: every ``LUT4`` kept its mux tree as separate variables,
the C++ grew past 500 MB, and the build was stopped after 12 minutes of C++
compilation. With the flip-flops still instances the build took 24 minutes
and the run more than 7 minutes per simulated millisecond, because every
instance had its own trigger. For Verilator the ``LUT4`` is therefore one
table lookup, and the nets are split to single bits (``splitnets``). The
four-state run keeps the mux trees of the Yosys model, because a table
lookup with an unknown input is unknown even where the mask does not
depend on it.

Yosys gives no ``DP16KD`` behaviour and no ``MULT18X18D`` at all, so both
are modelled by the project. The ``DP16KD`` model in ``sim/ecp5/`` also serves
the RTL benches, because the MAC buffer instances the primitive directly. It
covers what ``synth_ecp5`` maps to and that instance: 9 and 18-bit true dual
port with ``READBEFOREWRITE``, ``WRITETHROUGH`` or ``NORMAL``, and the 36-bit
pseudo dual port, whose write data is ``{DIB, DIA}`` with byte enables on
``ADA[3:0]`` and whose read data is ``{DOB, DOA}`` from port B. The output
latch is cleared by ``RSTA`` or ``RSTB``. With ``REGMODE`` at ``OUTREG`` the
latch is followed by the output register, loaded while ``OCE`` is high. Any
other width, a reset of an output register or an inverted control pin stops
the simulation with ``$fatal``. The ``MULT18X18D`` model in ``tb/netlist/`` is the
unregistered multiplier, signed per operand by ``SIGNEDA`` and ``SIGNEDB``.

The HyperRAM DQ and RWDS pins are ``BB`` instances in the RTL, and
``synth_ecp5`` maps them to ``TRELLIS_IO`` cells. The Yosys model of
``TRELLIS_IO`` compares ``T`` with ``1'bz`` so that an open enable counts as 0.
That comparison makes Verilator treat ``T`` as a tristate net, and it stops
with ``Unsupported: tristate in top-level IO: 'T'``. The smoke test therefore
uses ``sim/ecp5/TRELLIS_IO.sv``, which takes ``T`` as a plain enable and drives
``B`` only while ``T`` is 0, and reads nothing else from
``ecp5/common_sim.vh``, because every other cell defined there is expanded
before the build. The four-state run keeps the Yosys model, which Icarus
accepts.

Verilator build
---------------

The expanded netlist reaches Verilator as one flat module, and its
evaluation becomes a few very large C++ functions. Optimizing them took gcc
more than 45 minutes, so the smoke test splits the output into files of
about 20,000 statements and functions of about 1,000
(``--output-split 20000 --output-split-cfuncs 1000``) and compiles the
generated code with ``-O1``, and the one-time constructor and initial code
with ``-O0``. ``--x-assign fast`` and ``--x-initial fast`` are used, because
the unique randomization of every split net adds a large constructor and
the netlist's flip-flops take their value from the Yosys model anyway. The
build runs ``make -j 1`` by default (``--jobs``). There is no tracing.

Smoke test
----------

``tests/cases/top/a_smoke.json`` is variant A with all six slices at
4096-QAM, rate 9/10, and the model releases 9 datagrams (63 packets) between
6.05 and 6.47 ms. ``tests/cases/netlist/b_smoke.json`` is variant B with
three groups of two slices at 1024-QAM, rate 3/4, and the model releases 6
datagrams per group between 6.23 and 7.45 ms. In both the time scale is 40
(the 27 MHz reference runs 40 times fast), so the 105 ms release delay takes
2.6 ms of simulated time. The testbench is ``tb/top/tb_top.sv`` unchanged. ``tb/netlist/netlist_top.sv``
stands in for ``c2rx_top`` and instantiates the netlist, so the bench, its
HyperRAM model and its checks are those of the RTL run (``+rwds_lag_ps=2500``
as in ``tests/run.py``). The case also runs on the RTL with the other
``a_*`` cases.

Four-state run
--------------

``tb/netlist/tb_four_state.sv`` runs the netlist with the board clocks, idle
links, an idle SPI port and no memory on the HyperRAM bus (weak pulls as in
the HyperRAM model). ``reset_n`` is released after 1 µs. Checking starts
when the eleven domain resets of ``clk_reset`` (core, decoder, HyperRAM,
Ethernet, timestamp and the six capture resets) have all ended, and every
change of a control output is checked from then until the end of the run
(20 µs by default, ``--run-us``). A run in which the resets never all end
fails.

==================  =====================================================
Output              Check
==================  =====================================================
``ts_broadcast``    neither X nor Z
``hr_ck``           neither X nor Z
``hr_ck_n``         neither X nor Z
``hr_cs_n``         neither X nor Z
``hr_reset_n``      neither X nor Z
``hr_rwds``         not X, with the bench's pull-down (Z cannot be seen)
``rgmii_txc``       neither X nor Z
``rgmii_tx_ctl``    neither X nor Z
``mdc``             neither X nor Z
``phy_reset_n``     neither X nor Z
``spi_miso``        neither X nor Z
``irq_n``           neither X nor Z
``led[3:0]``        neither X nor Z
==================  =====================================================

Every ``TRELLIS_FF`` of the netlist is replaced by
``TRELLIS_FF_UNINITIALIZED``, which starts unknown, so that a register the
reset does not reach shows up as it would in an RTL simulation. The six
flip-flops of the core soft-reset stretch in ``spi_regs`` keep the Yosys
model and start at their reset value, because the RTL gives them a
power-up value on purpose (their own reset is the one they start). So does
the ``mdc`` register of ``mdio_master``, which has no reset so that it can
finish an MDC pulse that a reset cuts short. Yosys
keeps no ``init`` attribute in the netlist, so these cells are named in
``tests/netlist.py``, and the run fails if they are not found exactly. A
``DP16KD`` without initial contents also starts unknown.

Running
-------

===============================================  ==============================================
Command                                          Effect
===============================================  ==============================================
``python3 tests/netlist.py``                     both checks on ``build/synth/a/c2rx_top_a.json``
``python3 tests/netlist.py smoke --variant b``   the smoke test on ``build/synth/b/c2rx_top_b.json``
``python3 tests/netlist.py smoke``               the smoke test only
``python3 tests/netlist.py four-state``          the four-state run only
``--synth``                                      synthesizes the variant into the build folder first
``--netlist FILE``                               another netlist of the variant
``--fault invert-txd0 --expect-fail``            inverts ``rgmii_txd[0]`` behind its driver, and
                                                 passes only if the smoke test fails
``--fault wrong-expected --expect-fail``         changes one byte of datagram 3 of group 0 in the
                                                 expected data, and passes only if the smoke test
                                                 fails on it
``--fault unreset-hr-reset-n --expect-fail``     ties the reset of the ``hr_reset_n`` register
                                                 low, and passes only if the four-state run fails
===============================================  ==============================================

``make netlist`` synthesizes both variants, runs both checks on variant A,
the smoke test on variant B, and the planted faults ``wrong-expected`` and
``unreset-hr-reset-n`` on variant A. Results are written to
``build/netlist/<variant>/<fault or clean>/<check>/``. A netlist older than
any RTL source is refused. ``--allow-stale`` runs the checks on it anyway
and counts the stale netlist as one more failure, so the exit status stays
non-zero.

Results
-------

``make release`` ran ``make netlist`` on a clean clone of commit eeff42d, whose
RTL is that of commit 0e141bc, beside the release's other simulations and its
place-and-route runs:

=====================================  ==================================================  =========================
Run                                    Outcome                                             Time
=====================================  ==================================================  =========================
smoke, netlist of variant A            passes, 114 checks                                  Verilator build 442 s,
                                                                                           run 778 s
four-state, netlist of variant A       passes, 74,496 checks                               Icarus build 150 s,
                                                                                           run 293 s for 20 us
smoke, netlist of variant B            passes, 140 checks                                  Verilator build 385 s,
                                                                                           run 554 s
smoke, variant A, ``wrong-expected``   fails with 1 failure, so the fault is caught        run 438 s
four-state, variant A,                 fails with 252 failures, so the fault is caught     Icarus build 112 s,
``unreset-hr-reset-n``                                                                     run 213 s
=====================================  ==================================================  =========================

The runs below used the netlists of the RTL of commit 513d5d8, synthesized
side by side by ``make synth-a synth-b`` in 6 minutes, and the models and
checks of this revision. The machine was shared with other jobs (load average
18 to 24 on 15 cores), so the times are wall times under that load.

=====================================  ==================================================  =========================
Run                                    Outcome                                             Time
=====================================  ==================================================  =========================
smoke, netlist of variant A            passes, 114 checks, 9 datagrams bit-exact           yosys 78 s, Verilator
(``tests/netlist.py smoke``)                                                               build 572 s, run 603 s
                                                                                           for 7.15 ms
smoke, netlist of variant B            passes, 140 checks, 6 datagrams per group           yosys 83 s, Verilator
(``tests/netlist.py smoke``            bit-exact                                           build 573 s, run 706 s
``--variant b``)                                                                           for 8.14 ms
smoke, variant A, ``invert-txd0``      fails, 497 failures (preamble, SFD and FCS of       yosys 69 s, Verilator
                                       every frame, no datagram), then the bench's time    build 596 s, run 1259 s
                                       limit
the same, ``--expect-fail`` with the   passes, the fault is caught (the same 497           yosys 76 s, Verilator
frame-error pattern                    failures)                                           build 576 s, run 1430 s
four-state, netlist of variant A       passes, 74,496 checks                               yosys 91 s, Icarus
(``tests/netlist.py four-state``)                                                          build 202 s, run 273 s
=====================================  ==================================================  =========================

The ``invert-txd0`` netlist drives ``rgmii_txd[0]`` inverted, so every nibble
on the wire has a wrong bit 0 and the RGMII receiver of the bench rejects each
frame before any datagram is compared. The ``--expect-fail`` pattern named a
datagram difference at first, so the first run reported the fault as not caught
although the smoke test failed. The pattern now names the frame errors, and the
second run passes. ``wrong-expected`` and ``unreset-hr-reset-n`` were not run on
these netlists.

The smoke test was run again on the netlists of commit e2c8c6e, which adds the
PHY wait to the register block (``--build build/netlist_e2c8c6e``):

=====================================  ==================================================  =========================
Run                                    Outcome                                             Time
=====================================  ==================================================  =========================
smoke, netlist of variant A            passes, 114 checks, 9 datagrams bit-exact           yosys 84 s, Verilator
                                                                                           build 530 s, run 464 s
smoke, netlist of variant B            passes, 140 checks, 6 datagrams per group           yosys 84 s, Verilator
                                       bit-exact                                           build 547 s, run 507 s
=====================================  ==================================================  =========================

Before the smoke build had its own ``TRELLIS_IO`` model, Verilator stopped on
these netlists as described under Netlist and models. The netlists of commit
c922246 built, because their HyperRAM pins were still tristate assignments
(``$_TBUF_``) and had no ``TRELLIS_IO`` cells.

Earlier runs used the netlists of commit c922246, before the read training,
SPI and MDIO changes, relays and lock rule (load average about 25 on 15 cores):

=====================================  ==================================================  =========================
Run                                    Outcome                                             Time
=====================================  ==================================================  =========================
smoke, netlist of variant A            passes, 112 checks, 9 datagrams bit-exact           yosys 119 s, Verilator
(``tests/netlist.py smoke``)                                                               build 776 s, run 734 s
                                                                                           for 7.1 ms (10.8 us/s)
smoke, netlist of variant B            passes, 138 checks, 6 datagrams per group           yosys 79 s, Verilator
(``tests/netlist.py smoke``            bit-exact                                           build 692 s, run 817 s
``--variant b``)                                                                           for 8.5 ms (11.6 us/s)
smoke, variant A, ``wrong-expected``   fails on datagram 3 (111 passed, 1 failed), so the  rebuilt in 631 s,
                                       planted fault is caught                             run 575 s
four-state, netlist of variant A       passes, 74,512 checks                               yosys 117 s, Icarus
                                                                                           build 273 s, run 384 s
=====================================  ==================================================  =========================

Earlier runs, on the variant A netlist of commit c14eea0 and, for the last
two rows, of commit 54edf95 after ``mdio`` became an input:

=====================================  ==================================================  =========================
Run                                    Outcome                                             Time
=====================================  ==================================================  =========================
smoke, RTL (earlier ``top_a`` build)   passes, 112 checks, 9 datagrams                     run 214 s for 7.1 ms
smoke, netlist, cells as instances     build stopped, C++ over 500 MB                      over 12 min of C++
smoke, netlist, LUT as table           builds, under 1 ms simulated in 7 min, stopped      build 24 min
smoke, netlist, ``-Os``, no splitting  C++ not finished after 45 min, stopped, not run     Verilator 4 min, C++ >45
four-state, clean netlist              fails: ``mdio`` is X from the end of reset on       yosys 2 min, Icarus
                                                                                           build 4 min, run 7 min
four-state, ``unreset-hr-reset-n``     fails on ``hr_reset_n`` (and ``mdio``), so the      the same
                                       planted fault is caught
smoke, RTL (``tests/run.py``           passes, 112 checks                                  254 s
``--only top_a --case a_smoke.json``)
four-state, clean netlist              passes, 74,512 checks                               579 s in all
four-state, netlist of 1faf71e         passes, 74,512 checks, with ``mdio`` driven again   1002 s in all
=====================================  ==================================================  =========================

The ``wrong-expected`` run rebuilt the clean smoke binary, because a testbench
file had changed since the clean build. ``invert-txd0`` and
``unreset-hr-reset-n`` were not run on the present netlists.

The ``mdio`` failure was a fault of the netlist, not of the check. The RTL
left the pin floating (``assign mdio = 1'bz`` in ``c2rx_shell``), and the
synthesized netlist drove it with the constant ``1'hx`` instead of
releasing it, because the shell is synthesized without I/O buffers. MDIO is
not used, so the pin is now an input of the shell and the top level.
