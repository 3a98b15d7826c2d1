Link receiver
=============

``link_rx`` receives the cell link of one front-end. It captures the LVDS data on both
edges of the link's forwarded 100 MHz clock, finds the message boundaries, drops
messages that are not meant for it, and hands the others to ``core_clk`` through an
asynchronous FIFO. One instance is placed per link.

Design
------

The forwarded clock (``pad_clk``) arrives on a PCLK pin and is used directly as the
capture clock ``cap_clk`` on a primary clock net. The data pin passes through a
``DELAYG`` and is sampled by an ``IDDRX1F`` in the I/O cell. ``Q0`` holds the bit sampled
on the rising edge, which is the earlier bit of the pair, and ``Q1`` the bit sampled on
the following falling edge. Both outputs are registered once more in the fabric, so the
only net that leaves the I/O cell ends in a flip-flop, whose routed delay is part of the
link clock's figure in every routed run.

``link_deframer`` applies the lock rule of the specification (Link alignment) to two
line bits per ``cap_clk`` cycle. It shifts the bits into a 42-bit window, so every
message is cut out of the window at one of two fixed offsets and nothing is shifted by
a variable amount. The deframer has three parts, each working from registers only:

* The tester checks, for both bit positions of every cycle, whether the window ends in
  a good message. The address and the command are checked two cycles ahead of the stop
  bit, the 0 and the start bit ahead of the message one cycle ahead, and the stop bit
  is added last.
* The framer follows the chain of messages. It finds the first 1 after a stop bit and
  loads a down counter with the number of cycles to the stop bit, 20 or 21 depending
  on the bit position of the start bit. The stop cycle is flagged by a register set
  when the counter reads 1, so no counter value is compared in the cycle that uses it.
* The lock state machine (HUNT, VERIFY, SYNC) counts good messages in VERIFY and
  consecutive bad messages in SYNC, and reloads the framer from the tester when a
  good message is found in HUNT. In SYNC a message is bad when its stop bit is 1 or
  its address or command does not fit.

The message, its address and command check and its stop bit are registered in the
cycle after its stop bit and handed to ``link_rx`` together. ``link_rx`` drops messages
whose address or command does not fit, counts them on ``ev_command`` and writes the
others into the FIFO as 36 bits (command and data), because the address is known. The
FIFO is ``async_fifo`` with 16 entries in distributed RAM (nine ``TRELLIS_DPR16X4``) and
its ready output registered, so the write enable of the RAM is the AND of two
flip-flops. The registered ready is set from the level before the current write and
from a read pointer one cycle old, so it can refuse a write while one entry is still
free. The read side is never stalled, because ``msg_valid`` has no ready signal, and a message takes at least 21
``cap_clk`` cycles, so the FIFO holds one or two entries in normal operation.

The window, the cut message, the FIFO data and output register and the ``msg`` register
carry no reset. Only the lock state, the framer, the FIFO's valid flag and the event
crossings are reset. The outputs ``msg_valid``, ``aligned`` and the three event flags
carry no clear either: they take the core side's clear as data, so that the registers of
other resets behind them see a change only at a clock edge, on a path that nextpnr
times (specification, Resets). The detector of crossing resets in ``core_clk`` is reset by a registered copy of
``rst_n`` (``link_reset``), asserted with it and released one cycle after it.

``aligned`` is the SYNC state, synchronized to ``core_clk`` and gated by a watchdog on
the link clock. A three-bit counter runs on ``cap_clk`` and its top bit, which changes
every 4 ``cap_clk`` cycles, is synchronized to ``core_clk``. When it has not changed
for 64 ``core_clk`` cycles the link is taken as dead, ``aligned`` falls and the
deframer is forced into HUNT through a synchronizer back into ``cap_clk``. The force is
seen on the second rising edge after the link clock runs again, so a link whose clock
stopped in the middle of a message restarts in HUNT. The window still holds bits from
before the stop, so the fill guard restarts when the force begins and runs on while
it is held. The force itself ends only when the heartbeat has been seen in
``core_clk`` and the release has crossed back, 5 to 10 ``cap_clk`` cycles after the
clock returns, and it would cost the first lead-in message if the guard waited for it.

Parameters
----------

==============  =======  ==============================================================
Parameter       Default  Meaning
==============  =======  ==============================================================
``LINK``        0        link number; the only address accepted (0 to 5)
``DATA_DELAY``  0        ``DEL_VALUE`` of the ``DELAYG`` on the data pin, in delay taps
==============  =======  ==============================================================

Ports
-----

======================  ====  ===========  ==============================================
Port                    Dir   Clock        Description
======================  ====  ===========  ==============================================
``pad_clk``             in    (clock)      forwarded link clock, PCLK pin, used as ``cap_clk``
``pad_data``            in    ``pad_clk``  link data, both edges
``cap_rst_n``           in    ``cap_clk``  capture domain reset from the clocking block
``clk``                 in    (clock)      ``core_clk``
``rst_n``               in    ``clk``      core domain reset
``msg_valid``           out   ``clk``      one cycle per accepted message
``msg``                 out   ``clk``      ``link_msg_t``; ``addr`` is always ``LINK``
``aligned``             out   ``clk``      receiver in SYNC and link clock running
``ev_framing``          out   ``clk``      pulse per framing error
``ev_command``          out   ``clk``      pulse per message dropped for address or command
``ev_overflow``         out   ``clk``      pulse per accepted message lost to a full FIFO
``ev_crossing_drop``    out   ``clk``      pulse per crossing reset caused by ``cap_rst_n``
======================  ====  ===========  ==============================================

Every output is a flip-flop in ``core_clk``. Messages leave in line order. From the
middle of the last data bit on the line to ``msg_valid`` takes never more than 15
``core_clk`` cycles when both clocks are at 100 MHz, and at most 123 ns in the link
bench (``python3 tests/run.py --only link_rx``). The message is held until its stop bit
has been seen, because the stop bit decides whether it is delivered in VERIFY.

Lock
----

The lock rule, its figures (N = 8 good messages, M = 2 consecutive bad messages) and
its false-lock rate are given in the specification under Link alignment. Seen at the
ports, the rule gives the following.

* After reset, and after the link clock has stopped, no message is delivered and
  ``aligned`` is 0 until 8 good messages have arrived in a row. The eighth is the
  first message delivered, and ``aligned`` rises after it.
* A message whose address or command does not fit, arriving before SYNC, restarts the
  count, so a link that carries other addresses between its own messages takes longer
  to lock. In SYNC such a message is dropped and counted and has no effect on lock.
* In SYNC a stop bit of 1 pulses ``ev_framing`` and the message is still delivered.
  A message whose address or command does not fit is dropped and pulses
  ``ev_command``. Two such bad messages in a row, of either kind, end SYNC. The second
  is still delivered or counted, then ``aligned`` falls and the count restarts from
  HUNT. A framer that slipped onto a 1 of the address field (a start bit cleared by a
  line error, with messages sent back to back) frames mostly reserved commands, so it
  returns to HUNT within a few messages.
* Nothing is counted on ``ev_framing`` or ``ev_command`` outside SYNC.
* A window is tested only when every one of its bits was sampled on or after the first
  rising edge of ``pad_clk`` at which the capture side is out of reset. That is the
  third rising edge after ``cap_rst_n`` rises, so a 0 sampled on that edge can be the
  bit ahead of the first good message. After a forced HUNT the 6 bits of the first 3
  ``cap_clk`` cycles after the clock returns are never tested, so the first message
  found can have as few as 7 idle bits ahead of its start bit. The link bench finds 7
  the least that works (``+lead_in_sweep``) and checks the 12 that the specification
  asks of a front-end.

Event counts
------------

``ev_framing`` and ``ev_command`` can both pulse for the same message, in SYNC only. ``ev_overflow``
cannot occur while ``core_clk`` runs at its nominal rate and is counted for
completeness. ``ev_crossing_drop`` pulses once for every reset of the crossing that the
capture domain caused while ``rst_n`` was high, whether or not a message was in flight.
A reset of the core domain is not counted, because it also clears the counters.

Resets and stopped clocks
-------------------------

The capture logic, the FIFO and the three event crossings form one crossing, reset by
``crossing_reset`` from ``cap_rst_n`` and ``rst_n``. Either reset clears its own side at
once and the other side at an edge of that side's clock, and each side is released in
its own clock two cycles after its own reset ends and four after the other one ends
(specification, Resets).

=====================  ===============================================================
Event                  Outcome
=====================  ===============================================================
``cap_rst_n`` alone    messages in the FIFO and in the deframer are lost,
                       ``ev_crossing_drop`` pulses, ``aligned`` is 0 until 8 good
                       messages have arrived after the capture side is released
``rst_n`` alone        the same loss without a count; the capture side restarts in HUNT
link clock stops       no message is made up; ``aligned`` falls within 1 us
                       (at most 4 + 3 + 64 + 1 cycles, about 0.72 us at 100 MHz)
link clock restarts    forced HUNT from the second rising edge, released 5 to 10
                       cycles later, no bit of the first 3 cycles tested, then SYNC
                       after 8 good messages
=====================  ===============================================================

The watchdog assumes ``cap_clk`` is faster than 6.25 MHz (4 periods under 640 ns).

Clock crossings
---------------

====================================  ============  =======================================
Signal                                Direction     Method
====================================  ============  =======================================
FIFO write and read pointers          both          Gray code, 5 bits, two flip-flops
``framing``, ``command``, overflow    cap to core   ``pulse_sync`` toggles
SYNC state (``aligned``)              cap to core   two flip-flops
heartbeat (counter bit 2)             cap to core   two flip-flops
link dead (force HUNT)                core to cap   two flip-flops
crossing reset                        both          ``crossing_reset``
====================================  ============  =======================================

The FIFO memory is written in ``cap_clk`` and read in ``core_clk`` only at addresses
that the synchronized write pointer has passed.

Timing
------

The data pin reaches the fabric only through the pin registers, and no compare or
reset net lies in front of the FIFO's write enable. Of the 205 flip-flops in the
capture domain, 200 are fed by at most two levels of logic and five by three: two
framer controls, one lock state flip-flop and the FIFO's write pointer
(``python3 flow/logic_depth.py build/ooc/link_rx/link_rx.json --top link_rx``, a
carry chain counting as one level). Out of context (the whole-die
``flow/ooc.py --only link_rx`` of commit 719906b, targets a third above the clocks;
``flow/ooc.py`` now times the links inside the shell-only build instead) the unit
packs to 259 ``TRELLIS_COMB`` and 358 flip-flops.

=========  ==========  ==========
Clock      Reached     Target
=========  ==========  ==========
pad_clk    282.0 MHz   133 MHz
clk        355.4 MHz   133 MHz
=========  ==========  ==========

The out-of-context run places fabric stand-ins for the I/O cells, so the path from the
pin registers to the window is timed only in a run with the real pin constraints.

I/O timing
----------

The data bit sampled on each edge must be stable around that edge of ``pad_clk`` as it
arrives at the ``IDDRX1F``. The clock reaches the I/O cell through the primary clock
network, so it is later than the data by the clock insertion delay. ``DATA_DELAY``
adds delay to the data to match, at an assumed 25 ps per tap (assumed figure, not
taken from a data sheet). The value is set from the link interface budget, which is
kept with the pin plan. The bit time is 5 ns.
