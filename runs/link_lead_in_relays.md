# Link lead-in and slip, and relays between the bands

## Lead-in after a stopped link clock

When a stopped link clock returned, the deframer's fill guard was held in reset for as
long as the watchdog forced HUNT, and the force ends only after the heartbeat has
crossed to `core_clk` and the release has crossed back. The guard then waited another
24 cycles, so a front-end had to leave 13 to 16 idle bits before its first lead-in
message, depending on the heartbeat's phase, or lose it. The guard now restarts on the
first cycle of the force and runs on through it. Only the stale bits from before the
stop must leave the window, so the time no longer depends on the heartbeat. The
specification asks a front-end for 12 idle bits after its clock returns.

The figures come from the link bench with `+lead_in_sweep`, which stops the clock with
the line idle for 2 us and then sends N idle bits, 7 LOCK messages and a BLOCK_START,
for N from 1 to 40, on the default seed and seeds 5, 77 and 901 (`+seed=`):

| Least N at which the BLOCK_START is delivered | Before (a9204ea) | After |
|---|---|---|
| default | 13 | 7 |
| seed 5 | 13 | 7 |
| seed 77 | 13 | 7 |
| seed 901 | 16 | 7 |

With N = 12 (the bench's four trials) the old deframer loses every BLOCK_START
("BLOCK_START ..., the eighth message after 12 idle bits of a returning clock, was
lost") and the new one delivers each.

## Framer slip in SYNC

On link 1 with messages back to back, a cleared start bit lets the framer start on
the last address bit, and each false stop bit then falls on a 0 of the next address.
In SYNC a message that does not fit now counts towards the loss of lock like a framing
error. The model (`model/c2rx/link.py`) follows the same rule and wrote the vector case
`tests/cases/link/slip.msg`, in which every false command is reserved.

| `slip.msg` | Before | After |
|---|---|---|
| messages delivered after the slip | 0 of 16 | 16 of 16 |
| address or command errors counted | 25 | 2 |

The rule change also touches the bench's random traffic, in which all six receivers
share one line and see runs of other addresses. A receiver in SYNC now returns to HUNT
on the second message of another address in a row and locks again on its own next run.
The bench's reference receiver follows the same rule, and the six receivers still
deliver 975 to 1,580 messages each on the default seed. No count from before the change
was kept for comparison.

## Relays

Each parser's record bus to the merger now runs through a `boundary_tx` in the slice,
two relays and a `boundary_rx` of depth 16, and the event and lock vectors get one
relay stage. The new bench `relay_chain` drives the sender, relay and buffer chain with
a consumer that stalls for up to 78 cycles.

| Run | Result | Command |
|---|---|---|
| `relay_chain_0`, `_1`, `_2` | 3,877, 4,037 and 3,990 checks passed | `python3 tests/run.py --only relay_chain_2` (and `_0`, `_1`) |
| two relays, buffer sized for one | 164 failed (words overwritten, first at word 52) | the same bench built with `-GRELAYS=2 -GBUFFER_RELAYS=1` |
| every quick bench | 22 passed, 0 failed, `top_a` 246 checks, `top_b` 268 checks | `python3 tests/run.py --build build/tests --jobs 3` |
| lint of both variants | clean | `make lint` |
| `link_rx` out of context | `pad_clk` 282.0 MHz (292.8 before), `clk` 355.4 MHz (309.5), 259 `TRELLIS_COMB`, 358 FF | `python3 flow/ooc.py --only link_rx` |

Synthesis of both variants passes `flow/boundary.py` (`make synth-a synth-b`: 498
boundary nets in A and 562 in B, all registered on both sides) and the copy check. The
floorplan's dry run (`FLOORPLAN_DRY=1` with `flow/floorplan.py` as the pre-place script
of nextpnr) gives the cost in variant A. The "before" column was made with the same
commands on an export of a9204ea.

| Variant A | Before | After |
|---|---|---|
| LUT4 | 48,433 | 48,427 |
| TRELLIS_FF | 54,301 | 55,314 |
| TRELLIS_DPR16X4 | 389 | 443 |
| LUT cells in no region | 1,039 | 1,936 (the six record paths 608) |
| merger region fill | 85.9% | 84.4% |
| slice region fill | 45.6 to 76.4% | 45.9 to 78.1% |

The free cells now pass the figure of under 1,000 LUTs that `doc/floorplan.rst` gives.
In variant B after the change, 2,063 LUT cells are in no region, the merger region
is still over full (112.0%) and the slices are at 46.5 to 79.4%. No "before" dry run of
B was made. Nothing was placed or routed with the relays, so the gain in routing delay
on the record buses is not measured.
