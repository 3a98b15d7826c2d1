# Murphi models of the bonding merger

Both models were written and first run with rumur 2025.02.02 before the merger RTL. Runs 10 to 12 of `release.m` below were made while the RTL was written, and the RTL was changed with them. The final files were run again at the end. The read-error rules (a HyperRAM read repeated after a strobe error, a record dropped after a second one) were added to both models before the RTL that carries them (section Read errors). The verifier C was compiled with `cc -O2 -mcx16` and run with two threads. `make model` (that is `formal/murphi/run.sh build/model`) runs `release.m`, `release.m` a second time with read drops (`release_drops`, constants set by the script) and `buffer_pipeline.m`, and fails on any error, deadlock, liveness failure, time-out (300 s each at the time, 900 s since the run on the 32-lane revision) or missing summary.

```
rumur --threads 2 --deadlock-detection stuck --output build/model/<model>.c formal/murphi/<model>.m
cc -O2 -mcx16 -o build/model/<model> build/model/<model>.c -lpthread
```

## Final results

`make model` on the files with the read-error rules:

| Model | Result | States | Rules fired | Time (2 threads) |
|---|---|---|---|---|
| `release.m` | no error found | 5,163,930 | 109,477,842 | 155 s |
| `release_drops` | no error found | 508,386 | 2,769,262 | 5 s |
| `buffer_pipeline.m` | no error found, liveness proved | 4,107,405 | 19,827,938 | 114 s |

```
release: pass, 5163930 states, 109477842 rules fired in 155s., 155 s wall
release_drops: pass, 508386 states, 2769262 rules fired in 5s., 5 s wall
buffer_pipeline: pass, 4107405 states, 19827938 rules fired in 114s., 114 s wall
```

All three are within the 300 s limit. `release.m` with its drops switched off reaches the same states as before them, and took 155 s against 129 s because the machine was shared. Before the read-error rules the buffer pipeline, with data tags modulo 3, passed with 9,725,419 states in 206 s.

## Later at half the range

The merger's `later` now counts a value exactly half the ISCR range ahead as later, because that is the sign of one subtraction with no zero test, and `release.m` takes the same definition. `make model` passed on the changed file, with the machine shared by other runs:

```
release: pass, 9775814 states, 197194270 rules fired in 241s., 241 s wall
release_drops: pass, 508386 states, 2769262 rules fired in 4s., 4 s wall
buffer_pipeline: pass, 4107405 states, 19827938 rules fired in 109s., 109 s wall
```

`release.m` reaches 9,775,814 states against 5,163,930 before, and 241 s of the 300 s limit. `buffer_pipeline.m` has no ISCR order and is unchanged.

## On the 32-lane revision

`make model` ran again on a commit that is not in the history (the 32-lane decoders, the iteration pool, the group statistics and the merger's registered record input), with rumur v2025.02.02-1 installed by apt, on a machine loaded by two place-and-route runs and about 15 simulations:

```
release: pass, 9775814 states, 197194270 rules fired in 292s., 292 s wall
release_drops: pass, 508386 states, 2769262 rules fired in 7s., 7 s wall
buffer_pipeline: pass, 4107405 states, 19827938 rules fired in 131s., 131 s wall
```

The state counts are those of the run above, since no decision of the merger changed. `release.m` took 292 s of the script's 300 s limit on the loaded machine, so the limit is now 900 s (`MODEL_TIME_LIMIT`); a run that reaches it still fails.

It ran again on commit 90d73fb (a timing change that was later reverted; the models do not depend on the RTL), with rumur v2025.02.02-1 from apt, beside four place-and-route runs, CI and the full-length runs:

```
release: pass, 9775814 states, 197194270 rules fired in 451s., 451 s wall
release_drops: pass, 508386 states, 2769262 rules fired in 10s., 10 s wall
buffer_pipeline: pass, 4107405 states, 19827938 rules fired in 262s., 262 s wall
```

The state counts are unchanged. On this loaded machine `release.m` ran 451 s, past the five minutes that the model rule allows, against 241 s on a quieter machine; it was not cut down.

`make release` ran it again on a clean clone of commit eeff42d, with rumur v2025.02.02-1 from apt, beside the release's simulations and its eight place-and-route runs:

```
release: pass, 9775814 states, 197194270 rules fired in 627s., 627 s wall
release_drops: pass, 508386 states, 2769262 rules fired in 8s., 8 s wall
buffer_pipeline: pass, 4107405 states, 19827938 rules fired in 277s., 277 s wall
```

The state counts are unchanged. `release.m` again ran past five minutes on the loaded machine.

It ran again on a clean clone of commit 58c964d (`make -k -j4 coverage netlist full-length model`, rumur v2025.02.02-1 from apt), beside eight place-and-route runs and the other release checks:

```
release: pass, 9775814 states, 197194270 rules fired in 295s., 295 s wall
release_drops: pass, 508386 states, 2769262 rules fired in 5s., 5 s wall
buffer_pipeline: pass, 4107405 states, 19827938 rules fired in 125s., 125 s wall
```

The state counts are unchanged, and `release.m` ran within five minutes.

It ran again on a clean clone of commit 98479d3 in the same way, beside the place-and-route runs 57 and 22 and the other release checks:

```
release: pass, 9775814 states, 197194270 rules fired in 288s., 288 s wall
release_drops: pass, 508386 states, 2769262 rules fired in 4s., 4 s wall
buffer_pipeline: pass, 4107405 states, 19827938 rules fired in 125s., 125 s wall
```

The state counts are unchanged, and `release.m` ran within five minutes.

## Read errors

In `buffer_pipeline.m` a read of either slice can end with a strobe error. Its buffer then waits for a repeat (`RETRY`), a second flagged read marks it `FAILED`, and a failed head leaves the ring without being sent. A HyperRAM restart now turns a pending buffer into `RETRY` in place, as the RTL does. A new invariant requires every queued buffer to hold the record that its place in the queue names, and the repeat checks its slot against the slot of the first read.

| Run | Sizes | Result |
|---|---|---|
| 1 | as before (tags modulo 3), errors on both slices, 3 threads | no error in 23.9 million states, stopped at 280 s with the queue growing |
| 2 | errors on slice 0 only | every state searched (22.85 million, 452 s), no error; stopped in the liveness proof |
| 3 | as run 2, one staging entry | no error, liveness proved, 19,083,151 states in 602 s |
| 4 | as run 3, data tags modulo 2 | no error, 2,096,181 states in 72 s |
| 5 | two staging entries, tags modulo 2, errors on both slices (final) | no error, liveness proved, 4,107,405 states in 121 s |
| 6 | as before the read errors (tags modulo 3, no strobe errors), with the new restart | no error, liveness proved, 13,557,178 states in 378 s |

Run 6 was made once, outside `make model`, so that the restart that now repeats a read in place was also checked with the tags that tell a slot's previous record apart.

In `release.m` a written head record can be dropped, with the gap set and the slice's newest ISCR kept. At the ISCR range of 20 the first run stopped with `packet of a present slice dropped as late` after 5,727,255 states (119 s): a lone slice lost its only record, so the release point stayed at the packet before it while the slice stayed present, and its next packet arrived when the release point lay half the range back. Without headend restarts the search is small, so the drop was checked in a second configuration, and the runs below narrowed the cause.

| Run | Drops allowed | ISCR range | Result |
|---|---|---|---|
| 1 | any written head | 20 | late drop of a present slice, the lone slice above |
| 2 | a head with a record behind it, one per group between releases | 20 | late drop of a present slice (5,942,531 states, 153 s, with headend restarts) |
| 3 | as run 2 | 24 | no error in 17.8 million states, stopped at 514 s |
| 4 | any written head, one per group between releases, no headend restart | 24, 28, 32 | late drop: a slice's records dropped one after another with releases of the other slice between |
| 5 | any written head, one per slice between its own releases, no headend restart | 24, 28, 32 | late drop: drops of both slices and a HyperRAM restart with no release between |
| 6 | one per group and one per slice between releases, no headend or HyperRAM restart | 20, 24, 28, 32 | late drop at every range: one drop on each slice, each slice silent for almost its hold (at 32: 455,785 states, 3 s) |
| 7 | as run 6 (final `release_drops`) | 36 and 40 | no error, 508,386 states at both |

Each dropped record leaves the release point at the packet released before it, so every loss without a release in between adds up to one packet interval (at most D + `HOLD_LIMIT` + `SKEW_LIMIT`, about 0.26 s) to the span from the release point to the newest arrival. With one drop between releases the span is about twice that, near 0.6 s against the real half range of 1.24 s. In the model the same case needed a range of 36 (half range 18, against a D + `HOLD_LIMIT` + `SKEW_LIMIT` of 5 steps). A run of losses with no release at all, as from a HyperRAM that fails most reads while the slices stay present, is not bounded: once the span passes 1.24 s the next packet of a present slice is dropped as late, and the slice recovers through absence. The RTL is not changed for it (`doc/units/merger.rst`, Read errors).

## Counterexamples and fixes in `release.m`

Each row is one run that stopped at its first error. The design fixes are described in `doc/units/merger.rst`, and each real finding is a testbench case there.

| Run | Error | Cause | Fix |
|---|---|---|---|
| 1 | hold bounded | After a headend jump a present slice delivered a packet with an earlier ISCR during acquisition, and the offset followed it, so queued packets became overdue at once. | Packets with a falling ISCR, and packets more than `SKEW_LIMIT` early, are dropped as discontinuities and never move the offset. |
| 2 | hold bounded | A slice joining before the first release can deliver a packet that is already overdue. This is not a stall. | The property counts consecutive time steps with a due packet waiting (`stall`) instead of the age of the head. |
| 3 | packet of a present slice dropped as late | After a headend jump a packet can look later than its slice's newest ISCR and not later than the release point. | Loss and order are checked only while the headend's count is continuous (`intact`). |
| 4 | packet of a present slice dropped as late | A packet sent before a headend jump was still in a link after the group restarted. | Environment: a headend restart happens only with empty links. |
| 5 | release out of ISCR order | Two slices held equal ISCRs after a headend jump. | Covered by the `intact` rule of run 3. |
| 6 | packet of a present slice dropped as late | A packet arrived in the step in which its slice's hold expired, at ISCR range 12. | Absence was given priority over the arrival. After the range was raised to 20 (runs 7 to 9) the final check below passed with the arrival first, which is what the RTL does. |
| 7 to 9 | packet of a present slice dropped as late | The ISCR range of the model (12, then 14) was smaller than twice the span between the release point and the newest arrival. | Model range raised to 20. This was a limit of the model. The real span is under 0.3 s of the 2.49 s wrap. |
| 10 | packet of a present slice dropped as late | After a time base restart the offset was invalid until the next arrival, absence was suspended, and the release point aged past half the range while the slices were silent. | The offset is never invalidated by a time base restart. |
| 11 | hold bounded | Taking the offset again from the newest packet at each time base restart pushed the hold of a silent slice out by the age of that packet, without bound for repeated restarts. | The merger adds the step of the time base to the offset, so a restart moves no release time. |
| 12 | packet of a present slice dropped as late | Repeated HyperRAM restarts lost every new record, but each lost record kept its slice present, so nothing was released and the release point aged. | A lost record does not count as delivered. The slice's newest ISCR falls back to its newest completed record, or the slice is marked absent when its ring is empty. |

Two runs with ISCR range 16, a global HyperRAM write queue and the slew as a free ±1 step per time step explored 17.9 and 20.4 million states without finishing (at 241 s and at the 600 s limit). The slew and the global queue were then removed and the headend offset was folded into the ISCR frame, which gave the final model.

## `buffer_pipeline.m`

The first run, with three ring slots, three write and four read tracking entries and a HyperRAM queue of three, found no error in 52.5 million states and was stopped at the 600 s limit. It was cut to the sizes below, which finished with no error.

## What `release.m` leaves out

* One group of two slices. Variant B's groups share only the output arbiter.
* ISCR range 20 (wrap exercised), D = 2, `HOLD_LIMIT` = 2 and `SKEW_LIMIT` = 1 time steps, two ring records per slice.
* Time is abstract. The merger and the HyperRAM finish all pending work before the next time step.
* Writes of one slice complete in order, but in any order across slices. The global order is checked in `buffer_pipeline.m`.
* No prefetch. A head is available once its write has completed, and a head not yet written makes the group wait.
* The 100 ppm slew and the catch-up limit, which move release times only. The acquisition window ends at an arbitrary step.
* The 63-cycle wait after `time_restart` and the four-stage evaluation pipeline.
* Ring overflow. A full ring holds the packet in the link instead.
* A headend restart happens only while no packet is in a link, and a link that is up delivers within `SKEW_LIMIT` steps (a slower link is modelled by its loss of lock).
* The order and loss properties are checked only while the headend's ISCR count is continuous. After a headend jump the model checks only that no record is released before its write completes, that absent slices hold no records and that a group start finds every ring empty.
* The gap flag is not checked against an independent reference.

## What `release_drops` leaves out

* Everything that `release.m` leaves out, and headend restarts and HyperRAM restarts, which the first configuration checks.
* ISCR range 36, so the range covers the release point that one drop leaves behind.
* Runs of drops. A group drops no second record before it has released one, and a slice none before one of its own has been released.

## What `buffer_pipeline.m` leaves out

* Two slices, two ring slots and two prefetch buffers per slice, two staging entries, two write and three read tracking entries, a HyperRAM queue of two, data tags modulo 2. Adjacent records are told apart, a slot's previous record (two admissions back) is not. Tags modulo 3 were checked without strobe errors in run 6 of Read errors.
* ISCR order. Any slice whose head buffer is full may be evaluated and picked.
* The four evaluation stages and the quiet window are one registered evaluation that an admission marks stale. The RTL takes a picked record one cycle after the pick, and an `hr_restart` in that cycle cancels the take. The model's pick is one atomic step, which covers this because the actions that can fall between the pick and its take (a fill, a read command, a completed write, the end of a sending) touch other buffers or add to counts that the take only decrements, and a cancelled take is a restart before the pick. The two registered steps that prepare an admission in the RTL are not modelled.
* The ISCR log scan after a restart, and the gap mark that it sets.
* A write command and its 48 data words, a read and its data, a restart and the sending of a packet are each one atomic step.
* Group start, absence and the gap flag (in `release.m`).

## Checks that were seen to fail

A copy of `buffer_pipeline.m` without the rule that a read goes only into a free prefetch buffer, and a copy of `release.m` that marks a slice absent while its ring still holds records, were run with the same script. Both stopped with an error, and a run of `release.m` with a 3 s limit ended with a time-out and exit status 1.

For the read-error rules, a copy of `buffer_pipeline.m` whose repeat reads the slot at the read index whatever the buffer's place stopped with `repeat read of another ring slot` (1,373 states), and a copy whose restart frees a pending buffer, as the RTL did before, stopped with `invariant "queued buffers hold the records that follow the read index" failed` (53 states). The drop configuration of `release.m` failed at every range below 36, as recorded under Read errors.
