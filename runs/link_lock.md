# Link receiver lock rule and capture path

A receiver in HUNT took 8 zeros as idle, so it could lock onto zeros inside message
data and deliver a false message that happened to carry its address and a known
command. It is replaced by the lock rule of the specification (Link alignment): the
receiver tests every bit position for a good message (a 0, a start bit, its own
address, a known command, 32 data bits and a stop bit of 0), reaches SYNC on the eighth
good message in a row and returns to HUNT after framing errors in two consecutive
messages. In random data the mean time to a false lock is about 460 years at 200 Mb/s.

The same change rebuilt the capture path for timing. On run 19 of `runs/pnr_a.md` three
link domains reached 90 to 95 MHz, with the worst path running from `cap_xrst_n`
through a carry-chain compare into the FIFO's write enable, and 6.5 to 9.5 ns of
routing from the data pin's I/O cell into the deframer's combinational logic. Now the
I/O cell outputs end in a pair of pin registers, the deframer works from registers
(header test a cycle ahead, framer counter with a registered stop flag), and the FIFO's
ready is a register set from a registered read pointer (`async_fifo` parameter
`READY_REGISTERED`), so the RAM's write enable is the AND of two flip-flops.

## Results

| Figure | Before (c922246) | After | Command |
|---|---|---|---|
| `link_rx` out of context, `pad_clk` | 183.5 MHz | 292.8 MHz | `python3 flow/ooc.py --only link_rx` |
| `link_rx` out of context, `clk` | 331.3 MHz | 309.5 MHz | same |
| packed size out of context | 257 `TRELLIS_COMB`, 324 FF | 258 `TRELLIS_COMB`, 357 FF | same |
| deepest logic in front of a `cap_clk` flip-flop | 6 levels | 3 levels | `python3 flow/logic_depth.py build/ooc/link_rx/link_rx.json --top link_rx` |
| one link on the real pins of link 0, `link_clk` | 185.60 MHz | 254.19 MHz | `flow/link_pins.sh` |
| one link on the real pins, `core_clk` | 296.38 MHz | 297.09 MHz | same |
| I/O cell to first fabric flip-flop | into deframer logic | 1.06 and 1.27 ns, one net each | same |
| link bench | passed (old rule) | 16,876 checks passed | `python3 tests/run.py --only link_rx` |
| longest delivery after the last data bit | 98 ns | 123 ns | same |

Every "before" figure was made with the same command on an export of commit c922246.

The top-level cases run with the front-end model's seven LOCK messages ahead of each
link's first message. `a_basic` and `a_stop` passed on the final RTL (624 checks,
`python3 tests/run.py --only top_a --case 'tests/cases/top/a_[bs][at]*.json'`), and
`a_relock` (286 checks) and `b_basic` (268 checks) passed on an earlier revision of
this change whose link bench results were the same bit for bit. The other top-level
cases were not run.
The `clk` domain was not changed, and its figure moves with placement alone. Small
changes of the RTL moved the `pad_clk` figure between 287 and 339 MHz.

Logic depth in front of each flip-flop, from `flow/logic_depth.py` (a LUT is one level
and a carry chain is one level however long):

```
before
cap_clk: 171 flip-flops, 4 at depth 0, 95 at depth 1, 2 at depth 3, 3 at depth 4, 23 at depth 5, 44 at depth 6
  depth 6: 44 at rtl/shell/link_deframer.sv:84.3
  depth 5: 9 at rtl/common/async_fifo.sv:49.3
after
cap_clk: 204 flip-flops, 85 at depth 0, 90 at depth 1, 25 at depth 2, 4 at depth 3
  depth 3: 2 at rtl/shell/link_deframer.sv:100.3
  depth 3: 2 at rtl/common/async_fifo.sv:53.5
```

The four at depth 3 are two framer controls (the start flags, from the pair, the state
and the tester) and the FIFO's write pointer (write enable, increment, Gray code).

Report lines of the real-pin run:

```
Info: Max frequency for clock '$glbnet$link_clk$TRELLIS_IO_IN': 254.19 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock '$glbnet$core_clk$TRELLIS_IO_IN': 297.09 MHz (PASS at 100.00 MHz)
u_link.second_bit: link_data$tr_io$IOL -> u_link.line_bits_TRELLIS_FF_Q 1.06 ns
u_link.first_bit: link_data$tr_io$IOL -> u_link.line_bits_TRELLIS_FF_Q_1 1.27 ns
```

Time to lock of the model's receiver (`model/c2rx/link.py`, the reference of the
vectors) when it starts at a random bit of back-to-back cell traffic with random data,
3,000 starts per row, from `python3 flow/link_lock_time.py`:

```
link 1, extra idle bits [0]: 3000 locked, mean 360 bits, longest 501, false locks 0, never locked 0
link 1, extra idle bits [0, 1, 8]: 3000 locked, mean 383 bits, longest 605, false locks 0, never locked 0
link 2, extra idle bits [0]: 3000 locked, mean 359 bits, longest 460, false locks 0, never locked 0
```

The other links give 358 to 383 bits on average. The mean of about 359 bits with
one idle bit per message is the derived 8 message times (336 bits) plus the part of
a message that the receiver starts in, because a receiver with no history cannot use
the message it starts in. The model has no history at its start, while the RTL's
window has, so the RTL can lock one message sooner.

## Checks shown to fail

* The link bench fails with the lock count set to 7 in the RTL (1,020 failures, the
  first being an unexpected message on link 2) and with one framing error taken as loss
  of lock (404 failures, counts of `errors.msg` wrong).
* Planted fault F1 follows the stop-cycle compare to its new line
  (`last <= !hunting && count == 5'd1;`). With `==` turned into `!=` the link bench
  fails (286 failures).
* `flow/link_pins.sh` stops when the report lacks one of the four capture nets, as it
  did on the old RTL, which has no pin registers.
* `flow/link_lock_time.py` exits with an error when the model's lock count is set to 1,
  because its receivers then never reach SYNC.

## Not run or not met

* No full-device place and route was made with the new receiver, so the link domains'
  figures of run 19 are not yet replaced. The real-pin run places one receiver alone
  on an empty die with only the link pins constrained, so it shows the path from the
  I/O cell without the congestion of the full design, where the floorplan region must
  keep the pin registers beside the bank.
* Four capture-domain flip-flops are fed by three levels, one above the two aimed at.
  None of them is on a path from the I/O cell.
* The deepest paths moved between runs as ABC mapped small changes differently (one
  variant of the framer that flagged each stop position apart left ten flip-flops at
  depth 3), so the figure holds for this netlist only.
* The clock constraint of the real-pin run comes from `--freq 133`, because the LPF
  names the port `link_clk[0]` and the one-link top calls its net `link_clk`.
* The false-lock figures are derived, not simulated. Real traffic can repeat a false
  start in step with the true messages (the specification gives the link 1 case), and
  no bench measures how often that happens with real cell statistics.
