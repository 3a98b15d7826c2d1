# Full-length top-level runs at the stated rates

The top-level testbench (`tb/top/tb_top.sv`) was run in Verilator with
`ts_clk` at its real 27 MHz (`ts_scale` 1), every slice at 4 Mcells/s and the
offered load at the full capacity of the mode (`load` 1.0). Each run is one
bench of `tests/run.py` with one case of `tests/cases/top/full_*.json`, and
`make full-length` runs the three side by side. `tb/top/ring_monitor.sv` is
bound into the merger for these benches only. Every 5 ms of simulated time
it prints the packets released per group, the payload rate of the last 5 ms
(188-byte packets), and the present and peak occupancy of each ring. It
fails the bench on any ring overflow or record lost by a HyperRAM restart.
The bench itself compares every datagram with the model bit-exactly and
checks the event counters (late drops, overflows, crossing drops and lost
writes must read 0).

The runs below are on the RTL of commit 513d5d8, the last commit that
changed `rtl/`, with the cases, monitor and runner entries of commit
cf64be3. Each bench was started in its own process with
`python3 tests/run.py --build build/tests --only NAME --jobs 1`, the three
at once. Verilator 5.046 built each bench with the runner's options and ran
it single-threaded. The machine was shared with other jobs at a load
average of 15 to 24 on 15 cores.

## Results

| Run | Simulated | Output rate | Peak ring occupancy | Losses | Wall time | Result |
|---|---|---|---|---|---|---|
| `full_a_140` | 418.1 ms | 249.4 Mb/s with six slices (355 to 365 ms), 408.2 Mb/s in catch-up after the hold, 162.2 Mb/s on average from the first to the last release | 7,158 of 7,281 (slice 0 at the end of the hold, 389.9 ms), 6,607 in steady state | 0 late, 0 overflow, 0 lost writes, 0 crossing drops | 7,322 s (7,093 s of simulation) | pass, 5,484 checks, 2,694 datagrams bit-exact |
| `full_a_105` | 145.5 ms | 408.2 Mb/s in catch-up after the hold, 173.9 Mb/s on average from the first to the last release | 3,447 of 7,281 (slice 0 at the end of the hold, 132.3 ms) | 0 late, 0 overflow, 0 lost writes, 0 crossing drops | 2,734 s (2,612 s of simulation) | pass, 1,290 checks, 597 datagrams bit-exact |
| `full_b_105` | 203.2 ms | 207.3 Mb/s (175 to 185 ms) with group 1 in catch-up, 173.0 Mb/s after it (195 to 200 ms) | 2,871 of 7,281 (slice 4 during its group's hold, 168.9 ms), 2,413 in steady state | 0 late, 0 overflow, 0 lost writes, 0 crossing drops | 3,768 s (3,638 s of simulation) | pass, 2,288 checks, 1,092 datagrams bit-exact |

The wall time is that reported by the runner, which includes the
Verilator build (about 70 s) and the model's generation of the case (about
3 minutes for the longest case). `full_a_140` and `full_b_105` were still
listed misses in commit cf64be3, so the runner reported each as `FAIL` with
"listed as a miss but passes, so take it off the list". Both entries have
been removed.

## Case changes

The earlier runs, on the RTL of commit c922246, missed one counter check in
two benches. In both the case's hold fell at the end of the model's
expected stream. The model cuts a group's expected datagrams 2 ms before
the end of the traffic and a further 20 ms for each hold, because the
design releases a hold's backlog at twice the group rate and not at once.
A hold that ends less than about 22 ms before the end of the traffic
therefore leaves no datagram after it in the expected stream, and the
bench stops, or reads the counters, before the hold's effect is counted
the way the model counted it.

| Case | Change | Hold (simulated) | Expected stream ends | Before (RTL c922246) | After (RTL 513d5d8) |
|---|---|---|---|---|---|
| `full_a_140` | slice 3 stops at block 81 instead of 72, `traffic_ms` 440 instead of 395 | 369.8 to 389.9 ms | 418.0 ms | counter 0x4F4 (slice 3 absent) read 0 against 1, run ended at 355.8 ms before slice 0 was due | 0x4F4 reads 1 against 1, pass, run to 418.1 ms |
| `full_b_105` | `traffic_ms` 205 instead of 185 | 148.9 to 168.9 ms (group 1) | 182.7 ms (group 1), 202.9 ms (groups 0 and 2) | counter 0x5A4 (group 1 gaps) read 2 against 1 | 0x5A4 reads 2 against 2, pass |

In `full_a_140` the later stop also moves the hold behind the first
release of slice 0, so the six slices release together for about 15 ms and
the hold comes on top of slice 0's full D + 99.5 ms. The model's summary
for the new case gives one hold and 18,858 packets in 2,694 datagrams,
released from 242.9 to 418.0 ms. `full_b_105` keeps slice 1's stop at
block 8. The model now expects 1,253 packets of group 1, 784 of them after
the hold, where the earlier case expected only the 469 released before it.

### Variant A, D = 140 ms

This is the failing case of finding R1 of the design review. Slices 1 and 5
run 99.5 ms behind slice 0, and slices 2, 3 and 4 by 40, 70 and 20 ms.
Slices 0, 2, 3 and 4 lock, take 100 cells and lose lock again at the start,
and lock for good at about 114 ms. The group therefore starts from slice 1
at about 101.5 ms and leaves ACQUIRE before the earlier slices join, so its
offset stays with the slices 99.5 ms behind, and slice 0 keeps each packet
D + 99.5 ms and the decoding latency, about 241 ms. The headend sends its
packets to the slices in turn, so the packets sent to a slice before it
locked are missing from the stream, and the model expects them missing.
The skew is 99.5 ms and not 100 ms, because a packet that arrives exactly
`SKEW_LIMIT` (100 ms) earlier than the offset predicts sits on the
merger's acceptance edge, where jitter of a frame decides, and the model
has no such drop.

```
360000001000 ring: 360 ms, packets 10561 0 0, 249.4 Mb/s in the last 5 ms, used/peak 6606/6607 3859/3861 5501/5503 274/2315 6054/6056 3860/3861, late 0, overflow 0, lost 0
370000001000 ring: 370 ms, packets 12200 0 0, 243.9 Mb/s in the last 5 ms, used/peak 6609/6609 3863/3863 5504/5504 0/2315 6057/6057 3863/3863, late 0, overflow 0, lost 0
390000001000 ring: 390 ms, packets 12232 0 0, 9.6 Mb/s in the last 5 ms, used/peak 7156/7158 4409/4413 6050/6054 0/2315 6602/6607 4408/4413, late 0, overflow 0, lost 0
400000001000 ring: 400 ms, packets 14945 0 0, 408.2 Mb/s in the last 5 ms, used/peak 6889/7158 4142/4413 5784/6054 0/2315 6337/6607 4143/4413, late 0, overflow 0, lost 0
415000001000 ring: 415 ms, packets 18430 0 0, 232.5 Mb/s in the last 5 ms, used/peak 6605/7158 3861/4413 5500/6054 0/2315 6055/6607 3859/4413, late 0, overflow 0, lost 0
418113480000 top_a: stream checked up to 417.880 ms after the links started
418425000000 top_a: counter 04f4 reads 1
top_a: 5484 passed, 0 failed
ring: 18928 packets released from 243.082 to 418.603 ms, 162.2 Mb/s payload, best 5 ms interval 408.2 Mb/s
ring: slice 0 peak 7158 of 7281 records at 389.897 ms, late 0, absent 0, overflow 0
ring: slice 3 peak 2315 of 7281 records at 200.658 ms, late 0, absent 1, overflow 0
```

The output rises by 41.5 Mb/s (27,618 packets/s of 188 bytes) as the
packets of each later-joining slice fall due. Slice 0's packets fall due
from about 355 ms, and the six slices then deliver 249.4 Mb/s, the 249.2
Mb/s of transport packets that six slices carry. The 259.2 Mb/s of the
requirements is 6 × 4 Mcells/s × 12 bits × 9/10 and includes the baseband
headers and the ISSY field, so it is not seen at the output.

Slice 3 stops at block 81, about 200.7 ms, and its ring drains until the
group holds at about 369.8 ms. At the end of the hold, 389.9 ms, slice 0
holds 7,158 records, its steady 6,607 and 20 ms of packets on top. This is
finding R1's worst case at the top level, and it leaves 123 records (about
4.5 ms) in the ring. The merger document's margin of 3.6 ms is for a skew
of exactly 100 ms, so the 0.5 ms less skew of this case accounts for most
of the difference. Release then runs at 408 Mb/s, twice the rate of the five
remaining slices, until about 412 ms, and slice 3's absence counter reads
1 as the model expects.

### Variant A, D = 105 ms

The skews are those of the 140 ms case, but every slice locks from the
start, so the group starts from slice 0, the earliest, and its offset stays
there. Slice 3 stops at block 4, so the group holds from about 113.5 ms, 5 ms
after the first release, and slice 3 is marked absent at 132.3 ms. The case
is unchanged, and the figures match those of the run on commit c922246
(the present bench makes 1,290 checks against 1,288 there).

```
115000001000 ring: 115 ms, packets 604 0 0, 113.7 Mb/s in the last 5 ms, used/peak 2969/2969 221/221 1864/1864 0/101 2418/2418 221/221, late 0, overflow 0, lost 0
130000001000 ring: 130 ms, packets 604 0 0, 0.0 Mb/s in the last 5 ms, used/peak 3383/3383 636/636 2278/2278 0/101 2831/2831 637/637, late 0, overflow 0, lost 0
140000001000 ring: 140 ms, packets 2699 0 0, 407.9 Mb/s in the last 5 ms, used/peak 3240/3447 494/699 2135/2342 0/101 2688/2895 494/699, late 0, overflow 0, lost 0
145463480000 top_a: stream checked up to 145.230 ms after the links started
top_a: 1290 passed, 0 failed
ring: 4314 packets released from 108.637 to 145.949 ms, 173.9 Mb/s payload, best 5 ms interval 408.2 Mb/s
ring: slice 0 peak 3447 of 7281 records at 132.280 ms, late 0, absent 0, overflow 0
ring: slice 3 peak 101 of 7281 records at 77.468 ms, late 0, absent 1, overflow 0
```

Release stops for the 20 ms hold and then runs at 408 Mb/s, twice the rate
of the five remaining slices, which is the catch-up limit. The earliest
ring peaks at the end of the hold with D + 20 ms of packets (3,447 records).
The run is too short to show the steady six-slice rate, because the hold
comes 5 ms after the first release.

### Variant B, D = 105 ms

Groups 0, 1 and 2 hold slices 0 and 3, 1 and 4, and 2 and 5, with skews of
0 and 99.5 ms, 99.5 and 30 ms, and 50 and 70 ms. The groups start releasing
at 108.5, 138.5 and 158.5 ms. Slice 1 stops 8 blocks after its start, so
group 1 holds from 148.9 to 168.9 ms, catches up at twice the rate of
slice 4 until about 190 ms and then goes on with slice 4 alone.

```
145000001000 ring: 145 ms, packets 1668 288 0, 138.4 Mb/s in the last 5 ms, used/peak 2412/2413 91/235 2095/2095 121/123 2410/2412 1635/1635, late 0, overflow 0, lost 0
155000001000 ring: 155 ms, packets 2128 469 0, 69.2 Mb/s in the last 5 ms, used/peak 2412/2413 0/235 2325/2325 120/123 2550/2550 1865/1865, late 0, overflow 0, lost 0
180000001000 ring: 180 ms, packets 3279 975 978, 207.3 Mb/s in the last 5 ms, used/peak 2410/2413 0/235 2411/2413 122/123 2621/2871 1950/1953, late 0, overflow 0, lost 0
200000001000 ring: 200 ms, packets 4199 1644 1898, 173.0 Mb/s in the last 5 ms, used/peak 2412/2413 0/235 2412/2413 122/123 2410/2871 1952/1953, late 0, overflow 0, lost 0
203219160000 top_b: stream checked up to 202.930 ms after the links started
203398680000 top_b: counter 05a4 reads 2
203477880000 top_b: counter 0474 reads 1
top_b: 2288 passed, 0 failed
ring: slice 4 peak 2871 of 7281 records at 168.935 ms, late 0, absent 0, overflow 0
```

A group of two slices delivers 2 × 23,015 packets/s, 69.2 Mb/s of packets.
Groups 0 and 2 run at that rate, and from 175 to 185 ms group 1 releases
its backlog at the same rate from slice 4 alone, so the output reaches
207.3 Mb/s. After the catch-up it is 173.0 Mb/s, because group 1 has one
slice left. The three groups never release with all six slices at once in
this case, because group 1 holds before group 2 starts. The run on commit
c922246 gave its 207.3 Mb/s for the three groups from the same catch-up
interval. The earliest slice of each group holds D worth of packets (2,413
records for 105 ms), and slice 4 peaked at 2,871 while group 1 was held.
Group 1's gap counter (0x5A4) and slice 1's absence counter (0x474) read 2
and 1, as the model expects.

## Simulation speed

A trial build with `--threads 2` ran slower than the single-threaded build
(8 ms against 9 ms of simulated time in 120 s, with most slices idle), and
`-O2` for the C++ instead of Verilator's `-Os` gave no measurable gain on
`a_smoke` (2 ms in 90 s each, load average above 12), so the benches run
single-threaded. In these runs variant A ran at 59 us of simulated time per
wall second at D = 140 ms (418 ms in 7,093 s) and at 56 us/s at D = 105 ms,
and variant B at 56 us/s. Over intervals of 10 minutes the speed ranged
from about 50 to 67 us/s as the load of the machine changed. The 140 ms run
took 2.0 hours of wall time, inside the 3 hours aimed at.

## Not run or not checked

- `make full-length` was not run as one command. The three benches were
  started one by one with `--only`, which builds and runs them exactly as
  the target does, apart from the build folder.
- Each bench was run once, on one seed per case.
- The runs at D = 105 ms do not show a steady rate with all six slices or
  all three groups released, because their holds start within a few
  milliseconds of the release of the last slice or group.
- The ring margin in `full_a_140` is measured at a skew of 99.5 ms. The
  edge case of exactly 100 ms, where the margin is smallest, is covered by
  the merger bench only.

## Rerun on the smaller merger and the pipelined MAC

`make full-length` was run again on a clone of commit 1ca43cd, beside the full-size place-and-route runs and the top-level cases (load average 7 to 30 on 15 cores). All three pass with the same figures as above: `full_a_140` 5,484 checks, 249.4 Mb/s at 360 ms with six slices, 408.2 Mb/s in catch-up and a ring peak of 7,158 of 7,281 records with 0 lost writes (8,800 s); `full_a_105` 1,290 checks and 408.2 Mb/s in catch-up (3,749 s); `full_b_105` 2,288 checks and 207.3 Mb/s at best (4,747 s). No case reported a late, overflowed or lost record.

## Rerun on the 32-lane decoder

`make full-length` ran again on a commit that is not in the history (the 32-lane decoders with the iteration pool, the group statistics, the merger's registered record input and the register file's slot copies), beside full-size place-and-route runs and top-level cases (load average about 15 on 15 cores). All three pass: `full_a_140` 5,484 checks, 249.1 Mb/s at 360 ms with six slices, 408.2 Mb/s in catch-up and a ring peak of 7,158 of 7,281 records with no late, overflowed or lost record (7,949 s); `full_a_105` 1,290 checks and 408.2 Mb/s in catch-up (2,909 s); `full_b_105` 2,288 checks and 207.3 Mb/s at best (4,118 s). The later commits change only timing paths (the decoders' pick copies and enables, the counters' pipeline and reset copy, the MAC's settings pick and the parser's registered byte), and the full-length runs were not repeated on them.

## Release run

`make release` ran `make full-length` on a clean clone of commit eeff42d, whose RTL is that of commit 0e141bc, at a lower priority beside the release's place-and-route runs and its coverage run. All three pass with the figures of the run above: `full_a_140` 5,484 checks, 249.1 Mb/s at 360 ms with six slices, 408.2 Mb/s in catch-up and a ring peak of 7,158 of 7,281 records with no late, overflowed or lost record (7,404 s); `full_a_105` 1,290 checks and 408.2 Mb/s in catch-up (3,394 s); `full_b_105` 2,288 checks and 207.3 Mb/s at best (4,286 s).

## Rerun on the reset-domain mends

`make full-length` ran on a clean clone of commit 58c964d, as part of `make -k -j4 coverage netlist full-length model` beside eight full-size place-and-route runs. All three pass: `full_a_140` 5,490 checks with a ring peak of 7,158 of 7,281 records (slice 0 at 389.9 ms) and no late, overflowed or lost record (6,685 s); `full_a_105` 1,296 checks, peak 3,447 (2,435 s); `full_b_105` 2,294 checks, peak 2,871 (3,390 s).

## Rerun on the kept copies

`make full-length` ran on a clean clone of commit 98479d3, as part of `make -k -j4 coverage netlist full-length model` beside the full-size runs 57 and 22. All three pass with the checks and ring peaks of the rerun above: `full_a_140` 5,490 checks with a ring peak of 7,158 of 7,281 records and no lost write (7,626 s), `full_a_105` 1,296 checks, peak 3,447 (2,812 s), and `full_b_105` 2,294 checks, peak 2,871 (3,702 s).
