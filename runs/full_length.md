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

The RTL is that of commit c922246. The variant B and the 140 ms variant A
runs used the case files, monitor and runner entries of commit 33cf357, and
the 105 ms variant A run those of commit ade9f40, whose monitor also prints
the loss totals with each report. Verilator 5.046 built each bench
single-threaded with the runner's options. The machine was shared with
other jobs at a load average of 20 to 30 on 15 cores, so the wall times are
long against an idle machine.

## Simulation speed

A trial build with `--threads 2` ran slower than the single-threaded build
(8 ms against 9 ms of simulated time in 120 s, with most slices idle), and
`-O2` for the C++ instead of Verilator's `-Os` gave no measurable gain on
`a_smoke` (2 ms in 90 s each, load average above 12). The runs below are
therefore single-threaded. Variant A ran at 54 us of simulated time per
wall second on average over 356 ms (30 to 75 us/s as the load of the
machine changed), and variant B at 47 us/s. A run of 2 hours therefore
covers about 350 ms.

## Results

| Run | Case | Simulated | Output rate | Peak ring occupancy | Losses | Wall time |
|---|---|---|---|---|---|---|
| `python3 tests/run.py --only full_a_140 --jobs 1` | variant A, six slices, 4096-QAM 9/10, D = 140 ms, offset taken from the slices 99.5 ms behind the earliest, slice 3 stopped | 355.8 ms | 41.5 Mb/s per slice, 207.9 Mb/s with five slices released (345 to 355 ms); the sixth slice's packets were not yet due when the run ended | 6,607 of 7,281 (slice 0, the earliest, still rising at the end) | none: 0 late, 0 overflow, 0 lost writes, 0 crossing drops; 1,402 datagrams bit-exact (2,897 checks) | 6,990 s (6,602 s of simulation) |
| `python3 tests/run.py --only full_a_105 --jobs 1` | variant A, six slices, 4096-QAM 9/10, D = 105 ms, 99.5 ms skew, slice 3 stopped | 145.5 ms | 408.2 Mb/s in catch-up after the hold (twice the five-slice rate), 173.9 Mb/s on average from the first to the last release, hold included | 3,447 of 7,281 (slice 0, the earliest, at the end of the hold) | none: 0 late, 0 overflow, 0 lost writes, 0 crossing drops; 597 datagrams bit-exact (1,288 checks), passes | 2,566 s (2,379 s of simulation) |
| `python3 tests/run.py --only full_b_105 --jobs 1` | variant B, three groups of two slices, 1024-QAM 9/10, D = 105 ms, 99.5 ms skew in group 0, slice 1 stopped | 183.8 ms | 69.2 Mb/s per group, 207.3 Mb/s for the three groups (175 to 180 ms) | 2,871 of 7,281 (slice 4, during its group's hold), 2,413 in steady state | none: 0 late, 0 overflow, 0 lost writes, 0 crossing drops; every expected datagram bit-exact (1,535 checks) | 4,000 s (3,894 s of simulation) |

### Variant A, D = 140 ms

This is the failing case of finding R1 of the design review. Slices 1 and 5
run 99.5 ms behind slice 0, and slices 2, 3 and 4 by 40, 70 and 20 ms.
Slices 0, 2, 3 and 4 lock, take 100 cells and lose lock again at the start,
and lock for good at about 114 ms. The group therefore starts from slice 1
at about 101.5 ms and leaves ACQUIRE before the earlier slices join, so its
offset stays with the slices 99.5 ms behind, and slice 0 keeps each packet
D + 99.5 ms and the decoding latency, about 241 ms. Slice 3 stops at block
72, which holds the group from about 357 ms. The headend sends its packets
to the slices in turn, so the packets sent to a slice before it locked are
missing from the stream, and the model expects them missing. The skew is
99.5 ms and not 100 ms, because a packet that arrives exactly
`SKEW_LIMIT` (100 ms) earlier than the offset predicts sits on the
merger's acceptance edge, where jitter of a frame decides, and the model
has no such drop.

```
250000001000 ring: 250 ms, packets 383 0 0, 83.3 Mb/s in the last 5 ms, ...
295000001000 ring: 295 ms, packets 3114 0 0, 124.5 Mb/s in the last 5 ms, ...
325000001000 ring: 325 ms, packets 5880 0 0, 166.0 Mb/s in the last 5 ms, ...
355000001000 ring: 355 ms, packets 9732 0 0, 208.8 Mb/s in the last 5 ms, used/peak 6605/6607 3858/3861 5502/5503 15/1918 6055/6056 3859/3861
355503480000 top_a: every expected datagram seen 355.270 ms after the links started
355815000000 top_a: FAIL counter 04f4 reads 0, expected 1 to 1
top_a: 2897 passed, 1 failed
```

The output rises by 41.5 Mb/s (27,618 packets/s of 188 bytes) as the
packets of each later-joining slice fall due, and stood at 207.9 Mb/s with
five slices when the run ended. Six slices give 249.2 Mb/s of transport
packets. The 259.2 Mb/s of the requirements is 6 × 4 Mcells/s × 12 bits ×
9/10 and includes the baseband headers and the ISSY field, so it is not
seen at the output. Slice 0's ring held 6,607 records at 355 ms, close to
its steady 241 ms (about 6,650 records).

The run fails one check, and again the case, not the design, is at fault.
Counter 0x4F4 is slice 3's absence count. The model cuts the expected
stream 20 ms before its end for the hold, and here that cut falls just
before the hold starts (the last expected packet is due at 355.35 ms and
the hold runs from about 357 to 377 ms), so the bench stops before slice 3
is marked absent. For the same reason the run does not show R1's worst
case, the hold on top of D + 99.5 ms. By the arithmetic of the merger
document slice 0 would reach about 7,200 records in it, against 7,281. That
peak is shown only in the merger bench (the two-stop case of `tb/merger/tb_merger_spec.sv`). A case that
shows it needs about 60 ms more simulated time (`traffic_ms` near 435),
about 20 minutes more at the speed above, and has not been run.

### Variant A, D = 105 ms

The skews are those of the 140 ms case, but every slice locks from the
start, so the group starts from slice 0, the earliest, and its offset stays
there. Slice 3 stops at block 4, so the group holds from about 113.5 ms, 5 ms
after the first release, and slice 3 is marked absent at 132.3 ms.

```
110000001000 ring: 110 ms, packets 226 0 0, 68.0 Mb/s in the last 5 ms, used/peak 2894/2895 147/148 1788/1790 63/101 2341/2343 147/148, late 0, overflow 0, lost 0
120000001000 ring: 120 ms, packets 604 0 0, 0.0 Mb/s in the last 5 ms, ...
140000001000 ring: 140 ms, packets 2699 0 0, 407.9 Mb/s in the last 5 ms, ...
145463480000 top_a: every expected datagram seen 145.230 ms after the links started
top_a: 1288 passed, 0 failed
ring: slice 0 peak 3447 of 7281 records at 132.279 ms, late 0, absent 0, overflow 0
ring: slice 3 peak 101 of 7281 records at 77.468 ms, late 0, absent 1, overflow 0
```

Release stops for the 20 ms hold and then runs at 408 Mb/s, twice the rate
of the five remaining slices, which is the catch-up limit. The earliest
ring peaks at the end of the hold with D + 20 ms of packets (3,447 records).
The run is too short to show the steady six-slice rate, because the hold
comes 5 ms after the first release.

### Variant B, D = 105 ms

Groups 0, 1 and 2 hold slices 0 and 3, 1 and 4, and 2 and 5, with skews of
0 and 99.5 ms, 99.5 and 30 ms, and 50 and 70 ms. Slice 1 stops 8 blocks after
its start, so group 1 holds for 20 ms and goes on with slice 4 alone. The
model releases 3,423, 469 and 1,127 packets of the three groups by the end of
the case.

```
110000001000 ring: 110 ms, packets 57 0 0, 17.1 Mb/s in the last 5 ms, used/peak 2411/2411 ...
145000001000 ring: 145 ms, packets 1668 288 0, 138.4 Mb/s in the last 5 ms, ...
175000001000 ring: 175 ms, packets 3049 747 747, 207.0 Mb/s in the last 5 ms, used/peak 2411/2413 0/235 2410/2413 122/123 2734/2871 1950/1953
180000001000 ring: 180 ms, packets 3279 975 978, 207.3 Mb/s in the last 5 ms, used/peak 2410/2413 0/235 2411/2413 122/123 2621/2871 1950/1953
183249160000 top_b: every expected datagram seen 182.960 ms after the links started
183428680000 top_b: FAIL counter 05a4 reads 2, expected 1 to 1
top_b: 1535 passed, 1 failed
```

Each group of two slices delivers 2 × 23,015 packets/s, 69.2 Mb/s of
packets, and the three groups together 207.3 Mb/s once group 2 has
started. The earliest slice of each group holds D worth of packets (2,413
records for 105 ms), and slice 4 peaked at 2,871 while group 1 was held.

The run fails one check, and the failure is in the case, not in the design.
Counter 0x5A4 is group 1's gap count. The model cuts each group's expected
datagrams 20 ms per hold before the end of the case, so group 1's list
ends before its hold does and holds only the group start's gap. The bench
runs on until groups 0 and 2 have delivered theirs, and by then group 1 has
released the first packet after the hold, flagged as a gap as it must be. The
bench is listed as a miss in `tests/run.py` for this reason. Stopping slice
1 earlier (block 2 instead of 8) would end the hold within the expected list,
but that case has not been run.

## Not run or not checked

- `make full-length` was not run as one command. The three benches were
  started one by one with `--only`, which builds and runs them exactly as
  the target does.
- The hold on top of D + 99.5 ms (finding R1's worst case) and the output
  rate of six slices at D = 140 ms were not reached, as described above.
- A bench that fails ends in `$fatal` before the monitor's closing summary,
  so the figures of the variant B and 140 ms variant A runs come from the
  periodic reports, the absence of monitor failures and the counter checks.
