# Shell lock and the packer's constant drivers

## Cause

In run 11 of variant B (`runs/pnr_b.md`) one shell cell was placed away from
the reference of run 42: `u_shell.u_timestamp.u_crossing_reset.u_b.stages_TRELLIS_FF_Q`,
the first stage of the timestamp crossing's reset synchronizer, whose D input
is a constant 1.

The ECP5 packer of nextpnr 0.11.1 replaces every constant by one driver per
value (`$PACKER_VCC`, `$PACKER_GND`), a LUT like any other, and pairs a
flip-flop with the LUT on its D input by making the flip-flop a child of the
LUT's cluster. Each constant driver therefore takes the first flip-flop with
that constant on D that the packer meets, in the order of the joined netlist.
At commit 99eaab7 `$PACKER_GND` takes the same register file flip-flop
(`u_shell.u_regs.u_counters.next_slot_..._TRELLIS_FF_Q`) in both variants,
and `$PACKER_VCC` takes a core flip-flop in A
(`u_core.g_parser[5].u_parser.u_crossing_reset.u_a.stages_TRELLIS_FF_Q`) but
the timestamp reset stage in B. The lock of commit 66e115e put a constant
driver on the LUT beside its flip-flop, but where the reference had placed
another shell LUT there (`u_shell.u_regs.tap_hit_held_..._LUT4_Z` on X44/Y16/SLICED.K1) it
left the driver unbound and moved the flip-flop's constant from DI to M. That
changes the nets only. The Python bindings of nextpnr 0.11.1 give no access
to clusters, so the flip-flop stayed a child of a cluster whose root was free.

Both placers move a cluster from its root. The static placer legalised the
pair around the unbound driver and bound the flip-flop beside it, at
X43/Y21/SLICEB.FF0, without releasing the locked bel, because only the cell
already on a target bel is checked for its strength, never the moved member.
After placement the diagnostic hook found the flip-flop there with weak
strength, while X44/Y16/SLICED.FF1 was still bound to it:

    diag: moved u_shell.u_timestamp.u_crossing_reset.u_b.stages_TRELLIS_FF_Q at X43/Y21/SLICEB.FF0 strength 1 reference X44/Y16/SLICED.FF1 now held by u_shell.u_timestamp.u_crossing_reset.u_b.stages_TRELLIS_FF_Q
    diag: placed cluster of $PACKER_VCC [('$PACKER_VCC', 'X43/Y21/SLICEB.K0', 1)]
    diag: 1 locked shell cells moved, 1 stale bindings

The RTL is not the cause. A constant on the first stage of a reset
synchronizer is the usual form, and several shell flip-flops have one, so any
of them can be the one that the packer pairs, depending on the core.

## Fix

The lock now binds every constant driver that is paired with a shell
flip-flop (`flow/shell_lock.py`). Where the reference left the LUT beside the
flip-flop free, the driver goes there as before. Otherwise it goes to the
first LUT of the nearest slice that holds no cell of the dump and nothing
bound, within 12 columns and rows, and the flip-flop takes the constant on
M. The lock refuses the run when no such slice exists, and still refuses a
constant driver whose pair is anything other than one locked shell
flip-flop. With both members of the pair bound at locked strength, neither
placer moves it, and nextpnr 0.11.1 does not require the members of a bound
cluster to stay together.

The pre-route dump (`flow/shell_place_dump.py`) also compares a locked run
with its reference and stops before routing when a locked shell cell has
moved, naming the cell, both bels and the cell still bound to the reference
bel. On the small test design with the lock of commit 66e115e it stops with:

    ShellError: shell_place_dump: the placer moved 1 of 335 locked shell cells:
      u_shell.reset_pipe_TRELLIS_FF_Q: X64/Y50/SLICEA.FF0 in a_beside.txt, X62/Y50/SLICEA.FF0 here, X64/Y50/SLICEA.FF0 bound to u_shell.reset_pipe_TRELLIS_FF_Q

## Runs

The netlists of commit 99eaab7 were built again in a separate checkout
(`make synth-shell synth-a synth-b`). They differ from those of runs 42 and
11 only in the source paths of their attributes. The reference is the shell
dump of run 42 (variant A, seed 2, 26,672 shell cells). Variant B was placed
as `flow/pnr.sh` places it, with `FLOORPLAN=1`, the static timing-driven
placer and `--threads 1`. nextpnr 0.11.1 skips the pre-route hooks under
`--no-route`, so `PNR_OPTIONS=--no-route` gives no dump. The placement-only
runs instead stop in a last pre-route hook after the dump. Each took 9 to
11 minutes and 2.2 GB.

| Run | Lock | Constant drivers | `flow/compare_shell.py` against run 42 |
|---|---|---|---|
| B, seed 1, placed | commit 66e115e | 1 beside, 1 unbound | 1 of 26,672 differ (X43/Y21/SLICEB.FF0 against X44/Y16/SLICED.FF1) |
| B, seed 1, placed | this fix | 1 beside, 1 apart (X45/Y16/SLICEA.K0) | 26,672 alike |
| B, seed 2, placed | this fix | 1 beside, 1 apart (X45/Y16/SLICEA.K0) | 26,672 alike |
| B, seed 1, routed | this fix | 1 beside, 1 apart (X45/Y16/SLICEA.K0) | 26,672 alike |

The placement before the fix reproduces run 11 exactly: its dump and the
routed dump of run 11, seed 1, place all 26,672 shell cells alike. The
placement estimates before and after the fix are close (`dec_clk` 82.75 MHz
in both, `core_clk` 68.70 and 66.43 MHz).

The routed run used `flow/pnr.sh` of commit 99eaab7 with `FLOORPLAN=1`,
`ALLOW_FAIL=1`, `PNR_OPTIONS=--threads 1` and the fixed lock and dump. It
routed after 685 router2 iterations in 31 minutes, and the bitstream packed.
The dump check passed before routing, and the checks of `make pnr-b` gave:

    shell_place_dump: all 26672 locked shell cells where .../run42_shell_placement.txt has them
    hold   110910 register inputs, worst slack 0.215 ns at u_core.g_parser[5].u_parser.hold_last_TRELLIS_FF_Q.DI, 0 failing
    FAIL clock core_clk: 70.67 MHz against 100.00 MHz
    FAIL clock dec_clk: 77.37 MHz against 90.00 MHz
    io_budget: passed, 0 failures
    compare_shell: 26672 shell cells placed alike

Every listed crossing is within its bound. Both clocks are below run 11 on
the same seed (80.19 and 96.54 MHz). Run 11 routed with nextpnr's default
thread count and this run with one thread, and the cause of the difference
was not looked into.

`flow/compare_shell.py` fails on a copy of the fixed seed 1 dump in which the
timestamp reset stage was moved to X45/Y16/SLICEA.FF1 (`1 of 26672 shell
cells differ`, exit status 1). In `tests/flow/test_shell_dump.py` the small
design now also runs with a reference that puts a shell LUT beside the
flip-flop paired with the constant. With the lock of commit 66e115e this case
fails on `u_shell.reset_pipe_TRELLIS_FF_Q` (X64/Y50/SLICEA.FF0 against
X62/Y50/SLICEA.FF0), and with the fix it passes. A further case fills every
slice within 12 columns and rows of that flip-flop in the reference, and the
lock refuses it with `$PACKER_VCC is paired with
u_shell.reset_pipe_TRELLIS_FF_Q, the dump puts u_shell.dq_phase_..._LUT4_Z
beside it, and no empty slice near it is left for $PACKER_VCC`. That test
fails when the lock searches 20 columns and rows instead of 12. The pytest
files of `tests/flow` pass (101 tests).

## Not checked

Variant B's seeds 3 and 4, seed 2 after routing, and `make pnr` from a clean
checkout of this commit were not run. The runs with the fix were made on the
netlists of commit 99eaab7, not on the current core, and the timing gap to
run 11 is not explained.
