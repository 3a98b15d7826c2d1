Timestamp unit
==============

``timestamp`` runs in ``ts_clk``, the 27 MHz reference shared with the front-ends. It
holds the 48-bit aligned counter, sends the TS_RESET, TS_START and TS_STOP broadcasts
that keep the front-ends' copies of that counter in step, and keeps the free-running
release time base that the merger uses. Host commands come from the register file in
``core_clk``, and the counter, the time base and the events are returned in
``core_clk``.

Design
------

The broadcast transmitter shifts a 41-bit message out of ``broadcast_out``, one bit per
``ts_clk`` cycle, most significant bit first: the start bit, address 15, the command and
32 zero data bits. ``broadcast_out`` is a flip-flop and idles at 0. At least one idle
cycle separates two messages.

The local aligned counter applies the command at the ``ts_clk`` edge at which
``broadcast_out`` returns to 0 after the last data bit. The front-ends apply it with the
same fixed latency from the end of the message. At that edge:

==============  ===============================================================
Command         Effect at the apply edge
==============  ===============================================================
TS_RESET (8)    counter loads 0 and stops
TS_START (9)    counter starts; it holds its value at this edge and adds 1 at
                every later edge
TS_STOP (10)    counter stops without adding 1 at this edge
==============  ===============================================================

While running, the counter adds 1 at every ``ts_clk`` edge. It wraps at 2^48.

The release time base is a separate 48-bit counter that adds 1 at every ``ts_clk`` edge
from the release of ``ts_rst_n``. Broadcasts never touch it. Only bits 47:4 are crossed
to ``core_clk``, in Gray code through two flip-flops, because bit 4 is one ISCR unit and
the merger needs no finer step. The count of 16 periods changes at most once every 16
``ts_clk`` cycles, so the crossing stays valid when the testbench runs ``ts_clk`` up to
ten times faster than 27 MHz and faster than ``core_clk``.

Ports
-----

====================  ====  ==========  ===================================================
Port                  Dir   Clock       Description
====================  ====  ==========  ===================================================
``ts_clk``            in    (clock)     27 MHz reference
``ts_rst_n``          in    ``ts_clk``  timestamp domain reset
``clk``               in    (clock)     ``core_clk``
``rst_n``             in    ``clk``     core domain reset
``command_valid``     in    ``clk``     host command request, one cycle
``command``           in    ``clk``     8 TS_RESET, 9 TS_START, 10 TS_STOP
``command_busy``      out   ``clk``     a command is accepted and not yet applied
``counter``           out   ``clk``     aligned counter, a recent snapshot
``counter_running``   out   ``clk``     aligned counter running, same snapshot
``time_base``         out   ``clk``     release time base, bits 3:0 always 0
``time_restart``      out   ``clk``     one-cycle pulse, the time base restarted
``broadcast_out``     out   ``ts_clk``  broadcast line, to an LVDS output
``ev_broadcast``      out   ``clk``     pulse per message sent
``ev_event``          out   ``clk``     pulse per command applied to the local counter
====================  ====  ==========  ===================================================

Host commands
-------------

A command is accepted in a cycle where ``command_valid`` is 1, ``command`` is 8, 9 or
10 and ``command_busy`` is 0. Any other request is ignored without an event (the
register file refuses it before it gets here). ``command_busy`` is 1 from the cycle
after acceptance until the acknowledge of the applied command has crossed back, which
is about 46 ``ts_clk`` cycles (1.7 us at 27 MHz). The command value is held in
``core_clk`` while the request toggle crosses to ``ts_clk``, so it is stable when it
is read there.

``ev_broadcast`` and ``ev_event`` pulse together, once per applied command, a few
``core_clk`` cycles after the apply edge.

Values in core_clk
------------------

``counter`` and ``counter_running`` are a snapshot of the ``ts_clk`` values, taken
through a request and acknowledge handshake that repeats continuously. A snapshot is
never older than 4 ``ts_clk`` periods plus 7 ``core_clk`` periods, about 0.22 us at
27 and 100 MHz. The two fields always come from the same ``ts_clk`` cycle.

``time_base`` is ``{base[47:4], 4'b0000}`` and lags the ``ts_clk`` value by less than
16 ``ts_clk`` periods plus 4 ``core_clk`` periods. It never steps back except after a
``ts_clk`` reset.

Resets
------

The request and acknowledge, the counter snapshot, the time base synchronizer and the
event crossing are one crossing, reset by ``crossing_reset`` from ``ts_rst_n`` and
``rst_n``. The transmitter, the aligned counter and the time base themselves are reset
by ``ts_rst_n`` only, so a reset of ``core_clk`` never disturbs the front-ends. The
broadcast shift register, the command being sent, the held host command and the held
counter snapshot carry no reset, because each is loaded before the flag or toggle that
makes it read. The outputs ``counter_running``, ``ev_broadcast`` and ``ev_event`` carry
no clear: they take the core side's clear as data, one register behind the crossing, so
that the registers of other resets behind them change only at a clock edge
(specification, Resets).

================  ====================================================================
Event             Outcome
================  ====================================================================
``ts_rst_n``      a message on the line is cut short, its command is not applied and
alone             no event is counted; aligned counter 0 and stopped; time base
                  restarts from 0; ``command_busy`` falls; ``counter`` and
                  ``time_base`` read 0 during the reset; ``time_restart`` pulses once
                  when the crossing leaves reset
``rst_n`` alone   a message already on the line completes and is applied, without an
                  event; ``command_busy`` is 0 after the reset and a new command waits
                  for the line to be idle; ``time_base`` reads 0 for up to 5 cycles
                  and ``counter`` for up to 4 ``ts_clk`` plus 5 ``core_clk`` periods
                  after the reset ends; ``time_restart`` does not pulse
================  ====================================================================

A command can be given in the first cycle after either reset ends. It is sent when the
line is idle, after the crossing in ``ts_clk`` has left reset.

Note that a front-end that sees a cut message takes it as a framing error.

Clock crossings
---------------

==========================  ============  ============================================
Signal                      Direction     Method
==========================  ============  ============================================
command request toggle      core to ts    two flip-flops, command held in ``core_clk``
acknowledge toggle          ts to core    two flip-flops
counter and running flag    ts to core    ``handshake_sync``, 49 bits held
time base bits 47:4         ts to core    ``gray_sync``, 44 bits
applied command             ts to core    ``pulse_sync``
crossing reset state        core only     two flip-flops, for ``time_restart``
==========================  ============  ============================================
