# LDPC frame error rate

Frame error rate against Es/N0 on the AWGN channel for every allowed mode, with the committed tables (P = 11). The frames go through the C simulator's encoder, bit interleaver, Gray mapping, 12-bit quantization, demapper with the CSI rule of `channel.csi_for` and the fixed-point decoder. The simulator is bit-exact with `model/ldpc.py` (`tests/model/test_ldpc.py`, and `tests/model/test_fer_paired.py` for the paired records).

With 32 lanes an iteration takes 2 C + S cycles, so the guaranteed iterations G of most modes are about half of the 64-lane budget. The margins at G are compared with those at the 64-lane budget and with the per-slice iteration pool on the same frames (review finding R18). The earlier sweep at the 64-lane budget is kept below as history.

## Paired sweep

### Method

Every frame is drawn from its own seed, which is derived from the run seed, the point's Es/N0 and the frame's index, and is decoded once to 20 iterations, stopping at its first clean iteration. The simulator (`ldpc_sim -P`) writes one 20-byte record per frame: Es/N0, first clean iteration (0 for none), CSI, index, seed, and a mask of the iterations after which the information bits are right. A layered decoder's state after n iterations does not depend on its limit, so the outcome at any limit n follows from the record. The frame stops at the first clean iteration or at n, whichever comes first, is in error when its bits are wrong at that iteration, and is an undetected error when it stopped clean with wrong bits. A frame that is never clean can still have the right bits, and then it counts as correct, as in the simulator's plain mode. `ldpc_sim -S SEED -f 1` at the same Es/N0 draws one frame again.

`model/fer_paired.py` reads the records and gives the frame error rate of every point under three rules.

| Rule | Iterations of a frame |
|---|---|
| G | G = min(20, floor((7.5 c − L) / (2 C + S))), with C from the committed tables, S = 2 and L = 5% of 7.5 c |
| 64-lane budget | the Iterations column of the history table below |
| Pool | G, and then one more iteration at a time while the slice's credit is at least 2 C + S, up to H = min(20, floor((7,200 − L) / (2 C + S))) in all, stopping at the first clean iteration |

`model/ldpc.py` still gives the 64-lane budget in every mode, so the script took G from the rule above (`--limits auto` picks `max_iterations` of `model/ldpc.py` once it differs from the 64-lane budget, and `--limit C:R=G` overrides one mode). The G that this gives are those of the architecture: 6 at 4096-QAM, 7 at 1024-QAM 5/6 and 9/10, 8 at 1024-QAM 3/4 and 4/5, 10 at 256-QAM 2/3 to 4/5, 9 at 256-QAM 5/6 and 9/10, 12 or 13 at 64-QAM, and 19 or 20 at 16-QAM.

Pool credit is kept per slice. It starts at 0, and a frame that is clean at iteration k ≤ G adds (G − k)(2 C + S) cycles to it, up to 800. A frame that reaches G without a clean iteration pays 2 C + S cycles for each further iteration. Every Es/N0 point of a mode is one slice, with its frames in index order. The Es/N0 at FER 1e-4 is interpolated linearly in log FER between the last point above 1e-4 and the next one, and a range is given where that next point has no error.

The losses are the differences from the 64-lane figure on the same frames. Their 90% intervals (in parentheses in the tables) come from 2,000 resamples of each point's frames, drawn by their classes of outcome under the three rules. A zero-error point counts at the middle of its range there, and a resample that does not reach 1e-4 is dropped. A verdict with a question mark is one whose interval spans 0.1 dB.

### Commands

A mode starts 1 dB below the FER 0.5 point of the 64-lane sweep and steps by 0.25 dB until FER at G is 1e-4 or less. A point runs 50,000 frames and ends early after 500 frame errors at G, where the 64-lane sweep stopped at 100. The higher count keeps more of the points just above the 64-lane and pool crossings at their full frame count. Every mode uses seed 11, as before.

```
make -C model/c
mkdir -p build/fer_paired/full
python3 model/fer_paired.py modes | sort -s -n -k4 > build/fer_paired/full/modes.txt
xargs -P 6 -L 1 sh -c 'build/model/ldpc_sim -g model/gen -c $0 -r $1 -e $2 -i $3 -s 0.25 -t 45 \
    -f 50000 -x 500 -T 1e-4 -S 11 -P build/fer_paired/full/fer_$0_$1.bin \
    > build/fer_paired/full/fer_$0_$1.txt' < build/fer_paired/full/modes.txt
python3 model/fer_paired.py report build/fer_paired/full
```

`fer_paired.py modes` prints one line per mode (constellation, rate, first Es/N0, G), for example `4 4 34.00 6` for 4096-QAM 9/10, which then ran `build/model/ldpc_sim -g model/gen -c 4 -r 4 -e 34.00 -i 6 -s 0.25 -t 45 -f 50000 -x 500 -T 1e-4 -S 11 -P build/fer_paired/full/fer_4_4.bin`. The `-i` limit only sets where the simulator counts errors for `-x` and `-T`. A short run at 2,000 frames per point took 66 s on 6 processes (269,012 frames, 364 CPU seconds), so the full sweep was expected to take well under an hour and every mode kept its 50,000 frames per point. The sweep ran from 21:42:00 to 21:53:12 (11 min 12 s on 6 processes, 3,424 CPU seconds, 3.97 million frames). Because many losses had intervals that spanned 0.1 dB, the sweep was run again in `build/fer_paired/long` with `-f 200000` and otherwise the same command, from 21:57:16 to 22:35:47 (38 min 31 s, 9,957 CPU seconds, 13.15 million frames). Other jobs ran on the machine at the same time (load average 13 to 57 on 15 cores), so the wall times are long. Since the seeds depend only on Es/N0 and index, the second run holds every frame of the first. All 3,967,816 records of the first run were found unchanged in the second.

### Results at the committed limits

The sweep was run again with the committed two-pass tables and G from `model/ldpc.py` (`--limits model`), 50,000 frames per point and the seed rule above, on 5 processes of a machine loaded with about 20 other jobs (41 min 7 s, 3,208 CPU seconds). The pool column charges 62 cycles at every clean stop, the largest overshoot O of the decoder's pool (`doc/units/ldpc_decoder.rst`, Iteration pool), and keeps each Es/N0 point's frames as one slice.

```
python3 model/fer_paired.py --limits model modes | sort -s -n -k4 > build/fer_s8/full/modes.txt
xargs -P 5 -L 1 sh -c 'build/model/ldpc_sim -g model/gen -c $0 -r $1 -e $2 -i $3 -s 0.25 -t 45 \
    -f 50000 -x 500 -T 1e-4 -S 11 -P build/fer_s8/full/fer_$0_$1.bin > build/fer_s8/full/fer_$0_$1.txt' \
    < build/fer_s8/full/modes.txt
python3 model/fer_paired.py --limits model report build/fer_s8/full --stop-cycles 62
```

| Mode | G | 64-lane | Pool ceiling | Es/N0 at 1e-4, G (dB) | 64-lane (dB) | Pool (dB) | G - 64-lane (dB) | 90% interval | Pool - 64-lane (dB) | 90% interval | Mean iterations at last point, G / 64-lane / pool | Undetected, G / 64-lane / pool | Loss over 0.1 dB, G / pool | CPU seconds |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 16-QAM 2/3 | 20 | 20 | 20 | 10.08 | 10.08 | 10.08 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | 5.18 / 5.18 / 5.18 | 3 / 3 / 3 | no / no | 209 |
| 16-QAM 3/4 | 20 | 20 | 20 | 11.10 | 11.10 | 11.10 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | 4.82 / 4.82 / 4.82 | 0 / 0 / 0 | no / no | 158 |
| 16-QAM 4/5 | 20 | 20 | 20 | 11.87 | 11.87 | 11.87 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | 4.36 / 4.36 / 4.36 | 2 / 2 / 2 | no / no | 143 |
| 16-QAM 5/6 | 20 | 20 | 19 | 12.41 | 12.41 | 12.41 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | 4.10 / 4.10 / 4.10 | 1 / 1 / 1 | no / no | 133 |
| 16-QAM 9/10 | 20 | 20 | 19 | 13.67 | 13.67 | 13.67 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | 3.40 / 3.40 / 3.40 | 2 / 2 / 2 | no / no | 102 |
| 64-QAM 2/3 | 14 | 20 | 20 | 15.29 | 15.07 | 15.25 | +0.22 | +0.07 to +0.39 | +0.18 | +0.03 to +0.36 | 5.19 / 5.19 / 5.19 | 0 / 0 / 0 | yes? / yes? | 228 |
| 64-QAM 3/4 | 13 | 20 | 20 | 16.60 | 16.38 | 16.57 | +0.22 | +0.11 to +0.31 | +0.19 | +0.08 to +0.29 | 4.71 / 4.71 / 4.71 | 0 / 0 / 0 | yes / yes? | 163 |
| 64-QAM 4/5 | 13 | 20 | 20 | 17.48 | 17.41 | 17.45 | +0.07 | +0.01 to +0.12 | +0.04 | +0.00 to +0.09 | 4.51 / 4.51 / 4.51 | 1 / 1 / 1 | no? / no | 139 |
| 64-QAM 5/6 | 13 | 20 | 20 | 18.03 | 17.95 | 17.98 | +0.07 | +0.01 to +0.19 | +0.03 | +0.00 to +0.12 | 3.89 / 3.89 / 3.89 | 0 / 0 / 0 | no? / no? | 134 |
| 64-QAM 9/10 | 13 | 20 | 19 | 19.60 | 19.50 | 19.58 | +0.10 | +0.00 to +0.20 | +0.08 | +0.00 to +0.18 | 3.15 / 3.15 / 3.15 | 1 / 1 / 1 | no? / no? | 123 |
| 256-QAM 2/3 | 10 | 20 | 20 | 20.50 | 20.29 | 20.43 | +0.21 | +0.04 to +0.39 | +0.13 | -0.01 to +0.33 | 5.65 / 5.65 / 5.65 | 0 / 2 / 1 | yes? / yes? | 192 |
| 256-QAM 3/4 | 10 | 20 | 20 | 22.25 | 21.84 | 22.08 | +0.41 | +0.21 to +0.42 | +0.25 | +0.09 to +0.34 | 4.58 / 4.58 / 4.58 | 0 / 0 / 0 | yes / yes? | 188 |
| 256-QAM 4/5 | 10 | 20 | 20 | 23.03 | 22.75 | 23.03 | +0.28 | +0.06 to +0.42 | +0.28 | +0.06 to +0.42 | 4.01 / 4.01 / 4.01 | 14 / 14 / 14 | yes? / yes? | 173 |
| 256-QAM 5/6 | 10 | 19 | 20 | 23.75 | 23.47 | 23.60 | +0.28 | +0.05 to +0.33 | +0.13 | +0.00 to +0.25 | 3.97 / 3.97 / 3.97 | 0 / 0 / 0 | yes? / yes? | 136 |
| 256-QAM 9/10 | 9 | 19 | 19 | 25.38 | 25.25 to 25.50 | 25.31 | -0.12 to +0.13 | -0.02 to +0.47 | -0.19 to +0.06 | -0.06 to +0.41 | 3.08 / 3.08 / 3.08 | 2 / 3 / 2 | open / no? | 129 |
| 1024-QAM 3/4 | 8 | 16 | 20 | 27.22 | 26.83 | 27.07 | +0.40 | +0.26 to +0.45 | +0.24 | +0.08 to +0.36 | 4.77 / 4.77 / 4.77 | 0 / 0 / 0 | yes / yes? | 167 |
| 1024-QAM 4/5 | 8 | 16 | 20 | 28.40 | 28.04 | 28.22 | +0.35 | +0.23 to +0.46 | +0.18 | +0.02 to +0.38 | 4.21 / 4.21 / 4.21 | 0 / 0 / 0 | yes / yes? | 154 |
| 1024-QAM 5/6 | 7 | 15 | 20 | 29.19 | 28.75 to 29.00 | 29.03 | +0.19 to +0.44 | +0.25 to +0.38 | +0.03 to +0.28 | +0.06 to +0.25 | 3.89 / 3.89 / 3.89 | 0 / 0 / 0 | yes / open | 135 |
| 1024-QAM 9/10 | 7 | 15 | 20 | 30.87 | 30.78 | 30.82 | +0.09 | +0.00 to +0.20 | +0.04 | +0.00 to +0.15 | 3.23 / 3.23 / 3.23 | 1 / 1 / 1 | no? / no? | 113 |
| 4096-QAM 5/6 | 6 | 13 | 20 | 34.81 | 34.20 | 34.50 to 34.75 | +0.60 | +0.48 to +0.73 | +0.30 to +0.55 | +0.25 to +0.49 | 3.59 / 3.59 / 3.59 | 0 / 0 / 0 | yes / yes | 161 |
| 4096-QAM 9/10 | 6 | 12 | 20 | 36.67 | 36.37 | 36.45 | +0.30 | +0.16 to +0.40 | +0.08 | +0.00 to +0.16 | 3.14 / 3.14 / 3.14 | 3 / 4 / 3 | yes / no? | 129 |

At G, 11 modes lose more than 0.1 dB against the 64-lane budget ("yes" or "yes?", the latter when the 90% interval reaches below 0.1 dB) and 256-QAM 9/10 is open; the largest losses are 0.60 dB at 4096-QAM 5/6 and 0.41 dB at 256-QAM 3/4. With the pool 9 modes still lose more than 0.1 dB, 1024-QAM 5/6 is open, and the largest loss is 0.30 to 0.55 dB at 4096-QAM 5/6. The figures agree with the earlier runs below to within their intervals: the tables changed only in their gaps, which change no decoded bit.

### Loss against the cap

The records of the run above were not kept, so the sweep was run again with the same commands into `build/fer_k/full` on 12 processes of an otherwise idle machine (8 min, 3.97 million frames). `model/fer_paired.py` now applies the decoder's pool rule exactly: the limit E = min(H, G + floor(C / I)) with H from `model/ldpc.py`, and the credit after a frame of n iterations min(K, C + (G − n) I), less the overshoot O of its rate (37 to 62 cycles) when the frame stopped clean below E. The run above charged a fixed 62 cycles at every clean stop. At K = 800 the new run repeats every loss and interval of the table above. `fer_paired.py caps` then reads the loss of the pool against the 64-lane figure for a list of caps from the same records:

```
python3 model/fer_paired.py --limits model caps build/fer_k/full 800 1000 1200 1400 1600 1800 2000 2200 2380 2408 2464 2752 3400 5000
```

| Mode | G | H | K = 800 | K = 1,000 | K = 1,200 | K = 1,400 | K = 1,600 | K = 1,800 | K = 2,000 | K = 2,200 | K = 2,380 | K = 2,408 | K = 2,464 | K = 2,752 | K = 3,400 | K = 5,000 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 16-QAM 2/3 | 20 | 20 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 16-QAM 3/4 | 20 | 20 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 16-QAM 4/5 | 20 | 20 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 16-QAM 5/6 | 20 | 20 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 16-QAM 9/10 | 20 | 20 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 64-QAM 2/3 | 14 | 20 | +0.18 | +0.18 | +0.18 | +0.18 | +0.18 | +0.07 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 64-QAM 3/4 | 13 | 20 | +0.19 | +0.19 | +0.05 | +0.01 | +0.01 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 64-QAM 4/5 | 13 | 20 | +0.04 | +0.04 | +0.01 | +0.01 | +0.01 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 64-QAM 5/6 | 13 | 20 | +0.03 | +0.03 | +0.03 | +0.03 | +0.03 | +0.02 | +0.02 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 64-QAM 9/10 | 13 | 20 | +0.08 | +0.08 | +0.08 | +0.08 | +0.07 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 256-QAM 2/3 | 10 | 20 | +0.13 | +0.12 | +0.12 | +0.11 | +0.11 | +0.08 | +0.04 | +0.04 | +0.04 | +0.04 | +0.04 | +0.00 | +0.00 | +0.00 |
| 256-QAM 3/4 | 10 | 20 | +0.25 | +0.25 | +0.13 | +0.06 | +0.06 | +0.04 | +0.04 | +0.01 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 |
| 256-QAM 4/5 | 10 | 20 | +0.28 | +0.28 | +0.25 | +0.25 | +0.25 | +0.19 | +0.19 | +0.18 | +0.10 | +0.10 | +0.10 | +0.07 | +0.00 | +0.00 |
| 256-QAM 5/6 | 10 | 20 | +0.13 | +0.13 | +0.09 | +0.01 | +0.01 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | -0.03 |
| 256-QAM 9/10 | 9 | 20 | -0.19 to +0.06 | -0.19 to +0.06 | -0.19 to +0.06 | -0.19 to +0.06 | -0.19 to +0.06 | -0.19 to +0.06 | -0.19 to +0.06 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 |
| 1024-QAM 3/4 | 8 | 20 | +0.24 | +0.24 | +0.15 | +0.09 | +0.09 | +0.08 | +0.08 | +0.07 | +0.05 | +0.05 | +0.05 | +0.00 | -0.02 | -0.05 |
| 1024-QAM 4/5 | 8 | 20 | +0.18 | +0.18 | +0.11 | +0.11 | +0.11 | +0.06 | +0.06 | +0.06 | +0.02 | +0.02 | +0.02 | +0.00 | -0.02 | -0.04 |
| 1024-QAM 5/6 | 7 | 20 | +0.03 to +0.28 | +0.03 to +0.28 | -0.03 to +0.22 | -0.06 to +0.19 | -0.06 to +0.19 | -0.07 to +0.18 | -0.07 to +0.18 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 | -0.25 to +0.25 |
| 1024-QAM 9/10 | 7 | 20 | +0.04 | +0.04 | +0.02 | +0.02 | +0.02 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | +0.00 | -0.09 |
| 4096-QAM 5/6 | 6 | 20 | +0.30 to +0.55 | +0.30 to +0.55 | +0.23 | +0.19 | +0.18 | +0.16 | +0.16 | +0.13 | +0.13 | +0.03 | +0.03 | -0.02 | -0.07 | -0.20 to +0.05 |
| 4096-QAM 9/10 | 6 | 20 | +0.08 | +0.08 | +0.04 | +0.04 | +0.01 | +0.01 | +0.01 | +0.00 | +0.00 | +0.00 | -0.03 | -0.03 | -0.05 | -0.10 |
| Modes over 0.1 dB or open | | | 10 | 10 | 8 | 6 | 6 | 3 | 3 | 4 | 3 | 2 | 2 | 2 | 2 | 2 |

A mode's loss falls in steps, at the caps that buy it one more iteration. The smallest cap with no loss over 0.1 dB is 2,408 cycles, seven iterations of 344 cycles, which takes 4096-QAM 5/6 from 0.13 dB with six extra iterations to 0.03 dB. 256-QAM 4/5 then lies at 0.0993 dB and comes to 0.07 dB only at 2,752. With 1,400 cycles, the most that eight frame slots hold (`doc/specification.rst`, Blocking between slices), six modes lose more than 0.1 dB: 256-QAM 4/5 0.25 dB, 4096-QAM 5/6 0.19, 64-QAM 2/3 0.18, 256-QAM 2/3 and 1024-QAM 4/5 0.11, and 1024-QAM 5/6 0.13 in the run below.

256-QAM 9/10 and 1024-QAM 5/6 are open at most caps, because the 64-lane crossing and, from 2,200 cycles, the pool's fall between the same two points, the second without an error. Both modes were run again with 200,000 frames per point (`-f 200000`, otherwise the same command, into `build/fer_k/long`, 15 min). There 256-QAM 9/10 loses 0.16 dB at G (90% interval 0.10 to 0.22) and 0.03 dB with the pool at K = 2,408 (0.01 to 0.07), and 1024-QAM 5/6 loses 0.35 dB at G (0.29 to 0.40) and 0.02 dB with the pool (−0.05 to +0.04). At 1,400 cycles these two lose 0.08 and 0.13 dB.

K = 2,408 is the decoder's cap (`CREDIT_MAX` in `model/ldpc_gen.py`), one value for all modes. The report at that cap, with 2,000 resamples per mode:

```
python3 model/fer_paired.py --limits model report build/fer_k/full --cap 2408
```

| Mode | G | Es/N0 at 1e-4, G (dB) | 64-lane (dB) | Pool (dB) | G - 64-lane (dB) | 90% interval | Pool - 64-lane (dB) | 90% interval | Loss over 0.1 dB, G / pool |
|---|---|---|---|---|---|---|---|---|---|
| 16-QAM 2/3 | 20 | 10.08 | 10.08 | 10.08 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | no / no |
| 16-QAM 3/4 | 20 | 11.10 | 11.10 | 11.10 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | no / no |
| 16-QAM 4/5 | 20 | 11.87 | 11.87 | 11.87 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | no / no |
| 16-QAM 5/6 | 20 | 12.41 | 12.41 | 12.41 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | no / no |
| 16-QAM 9/10 | 20 | 13.67 | 13.67 | 13.67 | +0.00 | +0.00 to +0.00 | +0.00 | +0.00 to +0.00 | no / no |
| 64-QAM 2/3 | 14 | 15.29 | 15.07 | 15.07 | +0.22 | +0.06 to +0.39 | +0.00 | +0.00 to +0.00 | yes? / no |
| 64-QAM 3/4 | 13 | 16.60 | 16.38 | 16.38 | +0.22 | +0.11 to +0.31 | +0.00 | +0.00 to +0.00 | yes / no |
| 64-QAM 4/5 | 13 | 17.48 | 17.41 | 17.41 | +0.07 | +0.01 to +0.12 | +0.00 | +0.00 to +0.00 | no? / no |
| 64-QAM 5/6 | 13 | 18.03 | 17.95 | 17.95 | +0.07 | +0.01 to +0.18 | +0.00 | +0.00 to +0.00 | no? / no |
| 64-QAM 9/10 | 13 | 19.60 | 19.50 | 19.50 | +0.10 | +0.00 to +0.20 | +0.00 | +0.00 to +0.00 | no? / no |
| 256-QAM 2/3 | 10 | 20.50 | 20.29 | 20.33 | +0.21 | +0.05 to +0.37 | +0.04 | +0.00 to +0.23 | yes? / no? |
| 256-QAM 3/4 | 10 | 22.25 | 21.84 | 21.84 | +0.41 | +0.21 to +0.42 | +0.00 | +0.00 to +0.00 | yes / no |
| 256-QAM 4/5 | 10 | 23.03 | 22.75 | 22.85 | +0.28 | +0.06 to +0.43 | +0.10 | +0.00 to +0.25 | yes? / no? |
| 256-QAM 5/6 | 10 | 23.75 | 23.47 | 23.47 | +0.28 | +0.04 to +0.33 | +0.00 | +0.00 to +0.01 | yes? / no |
| 256-QAM 9/10 | 9 | 25.38 | 25.25 to 25.50 | 25.25 to 25.50 | -0.12 to +0.13 | -0.03 to +0.47 | -0.25 to +0.25 | +0.00 to +0.38 | open / open |
| 1024-QAM 3/4 | 8 | 27.22 | 26.83 | 26.87 | +0.40 | +0.26 to +0.46 | +0.05 | -0.04 to +0.13 | yes / no? |
| 1024-QAM 4/5 | 8 | 28.40 | 28.04 | 28.07 | +0.35 | +0.23 to +0.47 | +0.02 | +0.00 to +0.12 | yes / no? |
| 1024-QAM 5/6 | 7 | 29.19 | 28.75 to 29.00 | 28.75 to 29.00 | +0.19 to +0.44 | +0.25 to +0.38 | -0.25 to +0.25 | +0.00 to +0.00 | yes / open |
| 1024-QAM 9/10 | 7 | 30.87 | 30.78 | 30.78 | +0.09 | +0.00 to +0.21 | +0.00 | +0.00 to +0.01 | no? / no |
| 4096-QAM 5/6 | 6 | 34.81 | 34.20 | 34.23 | +0.60 | +0.48 to +0.73 | +0.03 | +0.00 to +0.10 | yes / no? |
| 4096-QAM 9/10 | 6 | 36.67 | 36.37 | 36.37 | +0.30 | +0.17 to +0.39 | +0.00 | +0.00 to +0.00 | yes / no |

With the pool at K = 2,408 no mode loses more than 0.1 dB. The largest figures are 0.10 dB at 256-QAM 4/5 (interval 0.00 to 0.25), 0.05 dB at 1024-QAM 3/4 and 0.04 dB at 256-QAM 2/3, and the intervals of five modes reach 0.1 dB. The two open modes are settled by the 200,000-frame run above.

### Results at 50,000 frames per point

| Mode | G | 64-lane budget | Pool ceiling H | Es/N0 at 1e-4 at G (dB) | At 64-lane budget (dB) | With pool (dB) | Loss at G (dB) | Loss with pool (dB) | Mean iterations at last point, G / 64-lane / pool | Undetected errors, G / 64-lane / pool | Loss over 0.1 dB, G / pool | CPU seconds |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 16-QAM 2/3 | 20 | 20 | 20 | 10.08 | 10.08 | 10.08 | +0.00 (+0.00 to +0.00) | +0.00 (+0.00 to +0.00) | 5.18 / 5.18 / 5.18 | 3 / 3 / 3 | no / no | 220 |
| 16-QAM 3/4 | 20 | 20 | 20 | 11.10 | 11.10 | 11.10 | +0.00 (+0.00 to +0.00) | +0.00 (+0.00 to +0.00) | 4.82 / 4.82 / 4.82 | 0 / 0 / 0 | no / no | 170 |
| 16-QAM 4/5 | 20 | 20 | 20 | 11.87 | 11.87 | 11.87 | +0.00 (+0.00 to +0.00) | +0.00 (+0.00 to +0.00) | 4.36 / 4.36 / 4.36 | 2 / 2 / 2 | no / no | 152 |
| 16-QAM 5/6 | 19 | 20 | 19 | 12.42 | 12.41 | 12.42 | +0.00 (+0.00 to +0.01) | +0.00 (+0.00 to +0.01) | 4.10 / 4.10 / 4.10 | 1 / 1 / 1 | no / no | 136 |
| 16-QAM 9/10 | 19 | 20 | 19 | 13.67 | 13.67 | 13.67 | +0.00 (+0.00 to +0.01) | +0.00 (+0.00 to +0.01) | 3.40 / 3.40 / 3.40 | 2 / 2 / 2 | no / no | 108 |
| 64-QAM 2/3 | 13 | 20 | 20 | 15.33 | 15.07 | 15.25 | +0.27 (+0.10 to +0.42) | +0.18 (+0.04 to +0.37) | 5.19 / 5.19 / 5.19 | 0 / 0 / 0 | yes? / yes? | 237 |
| 64-QAM 3/4 | 13 | 20 | 20 | 16.60 | 16.38 | 16.57 | +0.22 (+0.11 to +0.31) | +0.19 (+0.08 to +0.29) | 4.71 / 4.71 / 4.71 | 0 / 0 / 0 | yes / yes? | 170 |
| 64-QAM 4/5 | 13 | 20 | 20 | 17.48 | 17.41 | 17.45 | +0.07 (+0.01 to +0.12) | +0.04 (+0.00 to +0.09) | 4.51 / 4.51 / 4.51 | 1 / 1 / 1 | no? / no | 147 |
| 64-QAM 5/6 | 13 | 20 | 20 | 18.03 | 17.95 | 17.98 | +0.07 (+0.01 to +0.19) | +0.03 (+0.00 to +0.12) | 3.89 / 3.89 / 3.89 | 0 / 0 / 0 | no? / no? | 136 |
| 64-QAM 9/10 | 12 | 20 | 19 | 19.61 | 19.50 | 19.58 | +0.11 (+0.00 to +0.22) | +0.08 (+0.00 to +0.18) | 3.14 / 3.15 / 3.15 | 1 / 1 / 1 | yes? / no? | 136 |
| 256-QAM 2/3 | 10 | 20 | 20 | 20.50 | 20.29 | 20.43 | +0.21 (+0.04 to +0.38) | +0.13 (-0.01 to +0.35) | 5.65 / 5.65 / 5.65 | 0 / 2 / 1 | yes? / yes? | 218 |
| 256-QAM 3/4 | 10 | 20 | 20 | 22.25 | 21.84 | 22.08 | +0.41 (+0.21 to +0.42) | +0.25 (+0.09 to +0.35) | 4.58 / 4.58 / 4.58 | 0 / 0 / 0 | yes / yes? | 213 |
| 256-QAM 4/5 | 10 | 20 | 20 | 23.03 | 22.75 | 23.03 | +0.28 (+0.05 to +0.42) | +0.28 (+0.04 to +0.42) | 4.01 / 4.01 / 4.01 | 14 / 14 / 14 | yes? / yes? | 196 |
| 256-QAM 5/6 | 9 | 19 | 20 | 23.79 | 23.47 | 23.68 | +0.32 (+0.13 to +0.47) | +0.21 (+0.03 to +0.40) | 3.61 / 3.61 / 3.61 | 0 / 0 / 0 | yes / yes? | 176 |
| 256-QAM 9/10 | 9 | 19 | 19 | 25.38 | 25.25 to 25.50 | 25.31 | -0.12 to +0.13 (-0.02 to +0.47) | -0.19 to +0.06 (-0.06 to +0.41) | 3.08 / 3.08 / 3.08 | 2 / 3 / 2 | open / no? | 153 |
| 1024-QAM 3/4 | 8 | 16 | 20 | 27.22 | 26.83 | 27.07 | +0.40 (+0.26 to +0.45) | +0.24 (+0.08 to +0.36) | 4.77 / 4.77 / 4.77 | 0 / 0 / 0 | yes / yes? | 166 |
| 1024-QAM 4/5 | 8 | 16 | 20 | 28.40 | 28.04 | 28.22 | +0.35 (+0.23 to +0.46) | +0.18 (+0.02 to +0.38) | 4.21 / 4.21 / 4.21 | 0 / 0 / 0 | yes / yes? | 163 |
| 1024-QAM 5/6 | 7 | 15 | 20 | 29.19 | 28.75 to 29.00 | 29.03 | +0.19 to +0.44 (+0.25 to +0.38) | +0.03 to +0.28 (+0.06 to +0.25) | 3.89 / 3.89 / 3.89 | 0 / 0 / 0 | yes / open | 130 |
| 1024-QAM 9/10 | 7 | 15 | 19 | 30.87 | 30.78 | 30.82 | +0.09 (+0.00 to +0.20) | +0.04 (+0.00 to +0.15) | 3.23 / 3.23 / 3.23 | 1 / 1 / 1 | no? / no? | 109 |
| 4096-QAM 5/6 | 6 | 13 | 20 | 34.81 | 34.20 | 34.50 to 34.75 | +0.60 (+0.48 to +0.73) | +0.30 to +0.55 (+0.25 to +0.49) | 3.59 / 3.59 / 3.59 | 0 / 0 / 0 | yes / yes | 162 |
| 4096-QAM 9/10 | 6 | 12 | 20 | 36.67 | 36.37 | 36.45 | +0.30 (+0.17 to +0.40) | +0.08 (+0.00 to +0.16) | 3.14 / 3.14 / 3.14 | 3 / 4 / 3 | yes / no? | 127 |

H is the pool's ceiling. The mean iterations are those of the last point, where FER at G is 1e-4 or less. The undetected errors are summed over all points of the mode.

### Results at 200,000 frames per point

| Mode | Es/N0 at 1e-4 at G (dB) | At 64-lane budget (dB) | With pool (dB) | Loss at G (dB) | Loss with pool (dB) | Undetected errors, G / 64-lane / pool | Loss over 0.1 dB, G / pool | CPU seconds |
|---|---|---|---|---|---|---|---|---|
| 16-QAM 2/3 | 10.07 | 10.07 | 10.07 | +0.00 (+0.00 to +0.00) | +0.00 (+0.00 to +0.00) | 3 / 3 / 3 | no / no | 678 |
| 16-QAM 3/4 | 11.09 | 11.09 | 11.09 | +0.00 (+0.00 to +0.00) | +0.00 (+0.00 to +0.00) | 0 / 0 / 0 | no / no | 459 |
| 16-QAM 4/5 | 11.90 | 11.90 | 11.90 | +0.00 (+0.00 to +0.00) | +0.00 (+0.00 to +0.00) | 4 / 4 / 4 | no / no | 396 |
| 16-QAM 5/6 | 12.41 | 12.40 | 12.41 | +0.01 (+0.00 to +0.03) | +0.01 (+0.00 to +0.03) | 2 / 2 / 2 | no / no | 356 |
| 16-QAM 9/10 | 13.74 | 13.74 | 13.74 | +0.00 (+0.00 to +0.00) | +0.00 (+0.00 to +0.00) | 4 / 4 / 4 | no / no | 289 |
| 64-QAM 2/3 | 15.31 | 15.11 | 15.22 | +0.20 (+0.14 to +0.26) | +0.11 (+0.07 to +0.16) | 0 / 0 / 0 | yes / yes? | 676 |
| 64-QAM 3/4 | 16.61 | 16.44 | 16.51 | +0.17 (+0.11 to +0.23) | +0.07 (+0.04 to +0.13) | 0 / 0 / 0 | yes / no? | 569 |
| 64-QAM 4/5 | 17.49 | 17.40 | 17.45 | +0.09 (+0.05 to +0.12) | +0.05 (+0.03 to +0.08) | 1 / 1 / 1 | no? / no | 374 |
| 64-QAM 5/6 | 18.06 | 17.99 | 18.03 | +0.07 (+0.03 to +0.11) | +0.04 (+0.01 to +0.07) | 1 / 2 / 1 | no? / no | 450 |
| 64-QAM 9/10 | 19.58 | 19.47 | 19.54 | +0.11 (+0.06 to +0.16) | +0.07 (+0.03 to +0.11) | 2 / 2 / 2 | yes? / no? | 370 |
| 256-QAM 2/3 | 20.61 | 20.25 | 20.46 | +0.36 (+0.26 to +0.50) | +0.21 (+0.13 to +0.34) | 0 / 3 / 1 | yes / yes | 748 |
| 256-QAM 3/4 | 22.04 | 21.77 | 21.95 | +0.27 (+0.18 to +0.36) | +0.18 (+0.11 to +0.24) | 1 / 1 / 1 | yes / yes | 570 |
| 256-QAM 4/5 | 23.03 | 22.84 | 22.97 | +0.19 (+0.11 to +0.29) | +0.13 (+0.07 to +0.23) | 40 / 42 / 42 | yes / yes? | 560 |
| 256-QAM 5/6 | 23.76 | 23.46 | 23.66 | +0.30 (+0.23 to +0.36) | +0.20 (+0.14 to +0.27) | 0 / 0 / 0 | yes / yes | 499 |
| 256-QAM 9/10 | 25.31 | 25.15 | 25.24 | +0.16 (+0.10 to +0.22) | +0.09 (+0.05 to +0.13) | 5 / 6 / 5 | yes / no? | 375 |
| 1024-QAM 3/4 | 27.27 | 26.76 | 27.07 | +0.51 (+0.44 to +0.62) | +0.30 (+0.21 to +0.38) | 0 / 0 / 0 | yes / yes | 600 |
| 1024-QAM 4/5 | 28.43 | 28.05 | 28.26 | +0.38 (+0.31 to +0.45) | +0.20 (+0.15 to +0.27) | 0 / 0 / 0 | yes / yes | 479 |
| 1024-QAM 5/6 | 29.18 | 28.82 | 29.04 | +0.35 (+0.29 to +0.40) | +0.22 (+0.15 to +0.26) | 1 / 1 / 1 | yes / yes | 384 |
| 1024-QAM 9/10 | 30.99 | 30.78 | 30.90 | +0.20 (+0.14 to +0.25) | +0.11 (+0.07 to +0.17) | 4 / 4 / 4 | yes / yes? | 311 |
| 4096-QAM 5/6 | 34.85 | 34.23 | 34.52 | +0.61 (+0.54 to +0.69) | +0.28 (+0.21 to +0.36) | 0 / 0 / 0 | yes / yes | 460 |
| 4096-QAM 9/10 | 36.74 | 36.39 | 36.53 | +0.35 (+0.25 to +0.38) | +0.14 (+0.09 to +0.19) | 5 / 6 / 5 | yes / yes? | 354 |

Some lines of the second run's per-point report (4096-QAM 5/6, G = 6):

```
| Mode | Es/N0 (dB) | Frames | Errors at G | at 64-lane | with pool | Wrong at G only | Wrong at 64-lane only | Extended by the pool |
| 4096-QAM 5/6 | 34.00 | 20136 | 500 | 17 | 137 | 483 | 0 | 1672 |
| 4096-QAM 5/6 | 34.25 | 115938 | 500 | 10 | 89 | 490 | 0 | 2443 |
| 4096-QAM 5/6 | 34.50 | 200000 | 152 | 5 | 22 | 147 | 0 | 851 |
| 4096-QAM 5/6 | 34.75 | 200000 | 36 | 4 | 6 | 32 | 0 | 147 |
| 4096-QAM 5/6 | 35.00 | 200000 | 8 | 3 | 4 | 5 | 0 | 38 |
```

### Margins

The figures below are those of the 200,000-frame run. At G, halving the lanes costs more than 0.1 dB at FER 1e-4 in 14 of the 21 modes. The largest losses are 0.61 dB at 4096-QAM 5/6 and 0.51 dB at 1024-QAM 3/4, and every 256-, 1024- and 4096-QAM mode loses 0.16 dB or more. At 64-QAM the loss is 0.20 dB at 2/3 and 0.17 dB at 3/4, while 4/5, 5/6 and 9/10 lie at 0.09, 0.07 and 0.11 dB, each with an interval that spans 0.1 dB. 16-QAM, where G is 19 or 20, loses at most 0.01 dB.

The pool takes back between a third and three fifths of each loss at 64-QAM and above, but 11 modes still lose more than 0.1 dB with it. The figures are 0.30 dB at 1024-QAM 3/4, 0.28 dB at 4096-QAM 5/6, 0.20 to 0.22 dB at 1024-QAM 4/5 and 5/6 and at 256-QAM 2/3 and 5/6, 0.18 dB at 256-QAM 3/4, 0.14 dB at 4096-QAM 9/10, 0.13 dB at 256-QAM 4/5, and 0.11 dB at 64-QAM 2/3 and 1024-QAM 9/10, the last four with intervals that reach below 0.1 dB. These losses stay open, each with the figure given here.

The cap is what limits the pool. At 334 to 354 cycles per iteration, 800 cycles buy at most two iterations beyond G, so a 4096-QAM frame gets at most 8 iterations against the 12 or 13 of the 64-lane budget. Evaluated on the same frames without the cap (`--cap 100000`, the ceiling H alone), the pool comes within 0.01 dB of the 64-lane figure in every mode. Where H exceeds the 64-lane budget it does better, by up to 0.14 dB at 4096-QAM 5/6.

At 1024-QAM 5/6, G = 8 instead of 7 gives a loss of 0.30 dB (0.24 to 0.35) at G and 0.16 dB with the pool (`--limit 3:3=8`). At 1024-QAM 4/5, G = 7 (if L exceeds 160 cycles) leaves FER 1.7e-4 at the last point, 28.50 dB, so its loss there would exceed 0.45 dB. That figure was read from the records directly, because the sweep stopped on FER at 8 iterations and the script refuses a G below the counting limit.

The 64-lane column of the 200,000-frame run repeats the history table within 0.07 dB in 18 of the 20 modes that have a single figure there, and 64-QAM 2/3 falls inside its earlier range. It moved by 0.13 dB at 1024-QAM 4/5 and by 0.23 dB at 256-QAM 3/4. The earlier 256-QAM 3/4 figure was interpolated between 8 and 5 errors in 50,000 frames. This is the noise that review finding R18 describes for two separate sweeps.

### Charging rule

The simulated pool earns (G − k)(2 C + S) cycles for a frame clean at iteration k and charges 2 C + S for each iteration beyond G. The architecture charges the cycles actually used, including the rest of a layer read after an early stop, and the RTL will do so. This differs from the simulation in two ways. A frame that stops early earns a little less, and a frame that is extended pays a little more when it stops. The evaluation was repeated with a charge at every clean stop of the longest layer's two passes (`--stop-cycles layer`, 18 to 60 cycles by rate), and every figure stayed the same to 0.01 dB on both runs, because a slice's credit sits at its cap after more than 99% of the frames near FER 1e-4 (99.5% to 99.99% in the last three points of 4096-QAM 5/6 and 9/10, 1024-QAM 3/4 and 256-QAM 2/3). Loading and unloading are outside the pool in both. Credit clearing by a `dec_clk` reset, an absent slice or a lost link is not modelled, since the streams run without interruption. The script now follows the decoder's charge exactly (Loss against the cap), and at K = 800 its figures equal those of the fixed charge.

### Undetected errors

On 200,000 frames the undetected errors at G are 0 to 5 per mode except at 256-QAM 4/5, which has 40 at G, 42 at the 64-lane budget and 42 with the pool. The simulator printed weight 8 for 39 of the 40 at G and weight 9 for one, between 21.75 and 23.25 dB, as in the history below. More iterations let slightly more frames converge to a wrong codeword (256-QAM 2/3: 0 at G, 3 at the 64-lane budget).

### Not covered

The channel is ideal AWGN with exact CSI, and no mode was run to its error floor. Each slice is one Es/N0 point, so a slice whose Es/N0 changes, or three slices of different modes on one decoder, are not simulated. The intervals come from resampling the observed frames. They cannot show an outcome that was never observed at a point, and they are wide where the last points hold only a few errors. G uses the flat 5% allowance for L, not loading and unloading cycles measured on a 32-lane bench, which does not exist yet. The figures must be taken again once `model/ldpc.py` carries the 32-lane limits, with `--limits model`.

## 64-lane budget sweep

The sweep below was run before the lanes were halved, with every mode at its 64-lane iteration budget and the simulator's plain mode, so each run drew its own frames. It is kept as history.

### Command

```
make -C model/c
cd build/ldpc_model/fer
xargs -P 4 -n 3 sh -c '/work/main/build/model/ldpc_sim -g /work/main/model/gen -c $0 -r $1 -e $2 \
    -s 0.25 -t 45 -f 50000 -x 100 -T 1e-4 -S 11 > fer_$0_$1.txt' < modes.txt
```

`modes.txt` holds one line per allowed mode (constellation code, rate code, first Es/N0), with the first point 0.75 dB below the FER 0.5 point of a coarse scan. Each point runs up to 50,000 frames and ends after 100 frame errors. A mode ends at its first point with a FER of 1e-4 or less. The sweep ran from 06:56:02 to 07:11:42 (15 min 40 s on 4 processes, 3,586 CPU seconds, 3.04 million frames).

When the schedule overhead was added to the iteration budget (`runs/ldpc_iterations.md`), 256-QAM 5/6 went from 20 to 19 iterations and 1024-QAM 5/6 from 16 to 15. Those two modes were run again with the same command and seed, from a `modes.txt` of two lines (`2 3 21.50` and `3 3 26.75`) on one process. That run took 4 min 24 s (274 CPU seconds, 277,103 frames). The simulator now prints the budget as C + S in its header:

```
# 256-QAM rate 5/6, 19 iterations, 171 + 2 cycles per iteration, seed 11
# 1024-QAM rate 5/6, 15 iterations, 171 + 2 cycles per iteration, seed 11
```

### Results

The Es/N0 at FER 1e-4 is interpolated linearly in log FER between the last two points. With 1 to 12 errors in 50,000 frames at those points, it is uncertain by about ±0.1 dB.

| Constellation | Rate | Iterations | FER 0.5 (dB) | Point above 1e-4 (dB) | FER (errors/frames) | Last point (dB) | FER (errors/frames) | Es/N0 at 1e-4 (dB) | Mean iterations at last point |
|---|---|---|---|---|---|---|---|---|---|
| 16-QAM | 2/3 | 20 | 9.25 | 10.00 | 1.6e-04 (8/50000) | 10.25 | 4.0e-05 (2/50000) | 10.08 | 5.17 |
| 16-QAM | 3/4 | 20 | 10.25 | 11.00 | 4.0e-04 (20/50000) | 11.25 | 2.0e-05 (1/50000) | 11.12 | 4.82 |
| 16-QAM | 4/5 | 20 | 11.00 | 11.75 | 3.4e-04 (17/50000) | 12.00 | 4.0e-05 (2/50000) | 11.89 | 4.36 |
| 16-QAM | 5/6 | 20 | 11.50 | 12.25 | 4.4e-04 (22/50000) | 12.50 | 8.0e-05 (4/50000) | 12.47 | 4.09 |
| 16-QAM | 9/10 | 20 | 12.75 | 13.75 | 1.2e-04 (6/50000) | 14.00 | 2.0e-05 (1/50000) | 13.78 | 3.08 |
| 64-QAM | 2/3 | 20 | 14.25 | 15.00 | 1.2e-04 (6/50000) | 15.25 | 0 (0/50000) | 15.0 to 15.25 | 5.78 |
| 64-QAM | 3/4 | 20 | 15.50 | 16.25 | 8.8e-04 (44/50000) | 16.50 | 4.0e-05 (2/50000) | 16.43 | 5.33 |
| 64-QAM | 4/5 | 20 | 16.50 | 17.25 | 4.0e-04 (20/50000) | 17.50 | 8.0e-05 (4/50000) | 17.47 | 4.51 |
| 64-QAM | 5/6 | 20 | 17.25 | 17.75 | 8.2e-04 (41/50000) | 18.00 | 1.0e-04 (5/50000) | 18.00 | 4.40 |
| 64-QAM | 9/10 | 20 | 18.50 | 19.25 | 5.6e-04 (28/50000) | 19.50 | 6.0e-05 (3/50000) | 19.44 | 3.47 |
| 256-QAM | 2/3 | 20 | 19.00 | 20.25 | 1.8e-04 (9/50000) | 20.50 | 2.0e-05 (1/50000) | 20.32 | 5.65 |
| 256-QAM | 3/4 | 20 | 20.75 | 21.75 | 1.6e-04 (8/50000) | 22.00 | 1.0e-04 (5/50000) | 22.00 | 5.03 |
| 256-QAM | 4/5 | 20 | 21.75 | 22.75 | 1.6e-04 (8/50000) | 23.00 | 6.0e-05 (3/50000) | 22.87 | 4.38 |
| 256-QAM | 5/6 | 19 | 22.50 | 23.25 | 6.6e-04 (33/50000) | 23.50 | 8.0e-05 (4/50000) | 23.47 | 4.42 |
| 256-QAM | 9/10 | 19 | 24.00 | 25.00 | 2.2e-04 (11/50000) | 25.25 | 4.0e-05 (2/50000) | 25.12 | 3.33 |
| 1024-QAM | 3/4 | 16 | 25.75 | 26.75 | 1.2e-04 (6/50000) | 27.00 | 4.0e-05 (2/50000) | 26.79 | 5.21 |
| 1024-QAM | 4/5 | 16 | 27.00 | 28.00 | 3.6e-04 (18/50000) | 28.25 | 6.0e-05 (3/50000) | 28.18 | 4.59 |
| 1024-QAM | 5/6 | 15 | 27.75 | 28.75 | 1.8e-04 (9/50000) | 29.00 | 6.0e-05 (3/50000) | 28.88 | 4.26 |
| 1024-QAM | 9/10 | 15 | 29.50 | 30.75 | 1.2e-04 (6/50000) | 31.00 | 4.0e-05 (2/50000) | 30.79 | 3.23 |
| 4096-QAM | 5/6 | 13 | 33.00 | 34.00 | 9.0e-04 (45/50000) | 34.25 | 1.0e-04 (5/50000) | 34.25 | 4.60 |
| 4096-QAM | 9/10 | 12 | 35.00 | 36.25 | 2.4e-04 (12/50000) | 36.50 | 6.0e-05 (3/50000) | 36.41 | 3.37 |

The waterfall is steep, from FER 0.5 to 1e-4 in 0.8 to 1.4 dB. Near FER 1e-4 a decoder runs 3 to 6 iterations on average, well inside every budget. No point below 1e-4 was measured, so an error floor lower than that is not excluded.

The rows of 256-QAM 5/6 and 1024-QAM 5/6 are from the second run. The FER 0.5 column of every row is still the coarse scan's. The two runs of each mode compare as below.

| Mode | Iterations | Point above 1e-4 (dB) | FER (errors/frames) | Last point (dB) | FER (errors/frames) | Es/N0 at 1e-4 (dB) |
|---|---|---|---|---|---|---|
| 256-QAM 5/6, before | 20 | 23.25 | 5.8e-04 (29/50000) | 23.50 | 8.0e-05 (4/50000) | 23.47 |
| 256-QAM 5/6, after | 19 | 23.25 | 6.6e-04 (33/50000) | 23.50 | 8.0e-05 (4/50000) | 23.47 |
| 1024-QAM 5/6, before | 16 | 28.75 | 1.2e-04 (6/50000) | 29.00 | 6.0e-05 (3/50000) | 28.82 |
| 1024-QAM 5/6, after | 15 | 28.75 | 1.8e-04 (9/50000) | 29.00 | 6.0e-05 (3/50000) | 28.88 |

The two runs do not decode the same frames past the first points, because a point that ends at 100 errors draws a different number of frames. The differences are within the ±0.1 dB uncertainty stated above. Mean iterations at the last points are the same to two decimals, and near FER 0.5 the mean falls by about the lost iteration (19.35 to 18.45 at 256-QAM 22.00 dB).

### Undetected errors

A frame is counted as an undetected error when the decoder stops on a clean iteration with wrong information bits. Over the whole sweep there were 19 among 14,748 frame errors (19 among 14,760 with the two modes run again, which had none in either run). The largest share was at 256-QAM 4/5 (2 of 8 errors at 22.75 dB, 4 of 32 at 22.50 dB). A separate run of that mode printed the weights of the codewords that the decoder converged to:

```
build/model/ldpc_sim -c 2 -r 2 -e 22.5 -f 50000 -S 21
undetected error at 22.50 dB, codeword weight 10
undetected error at 22.50 dB, codeword weight 8
undetected error at 22.50 dB, codeword weight 8
22.50  84  50000  29  5.800e-04  4.570e-06  5.61  33  3  56.2
```

At 16-QAM 9/10 a codeword of weight 7 was found the same way (`-c 0 -r 4 -e 13.25 -f 30000 -S 77`, on the committed matrices). These light codewords have three or more information bits, which the generator does not check. The downstream CRC-8 checks of the baseband header and of every packet see such frames, but the decoder's ok flag alone does not.

### Cause and fix of the light codewords

Two earlier matrix sets picked their shifts only against 4- and 6-cycles. A sweep on the first set was stopped after its first modes, because one in eight of the 16-QAM 2/3 frame errors near FER 1e-4 were undetected. Encoding every one- and two-bit information pattern (with every lane offset) of the second set showed the cause.

| Rate | Lightest codeword, second set | Lightest codeword, committed |
|---|---|---|
| 2/3 | 9 | 57 |
| 3/4 | 15 | 43 |
| 4/5 | 11 | 34 |
| 5/6 | 5 | 28 |
| 9/10 | 12 | 18 |

The generator now keeps, among the shift candidates with the fewest 6-cycles, the one with the heaviest such codewords, and it tries three seeds per rate. The cost is 60 more 6-cycles at rate 9/10 (200 instead of 140). At 16-QAM 2/3 the stopped sweep on the first set compares as below. Its figures were read from its output, which was not kept as a file.

| Es/N0 (dB) | FER, first set | Undetected, first set | FER, committed | Undetected, committed |
|---|---|---|---|---|
| 9.75 | 9.6e-04 | 5 of 48 | 6.4e-04 | 0 of 32 |
| 10.00 | 2.4e-04 | 3 of 12 | 1.6e-04 | 1 of 8 |

### LLR scale

The LLR scale of 2.5 steps per nat was compared with 2 and 3 on 3,000 frames per point, on the committed tables (`-q`, seed 7).

| Mode, Es/N0 | q = 2 | q = 2.5 | q = 3 |
|---|---|---|---|
| 16-QAM 2/3, 9.25 dB | 2.08e-01 | 1.47e-01 | 1.36e-01 |
| 256-QAM 4/5, 22.0 dB | 6.83e-02 | 5.80e-02 | 5.73e-02 |
| 4096-QAM 9/10, 35.5 dB | 5.87e-02 | 5.53e-02 | 6.37e-02 |

A scale of 3 is slightly better at low order and worse at 4096-QAM 9/10, the mode with the least margin, and it clips the CSI 0.8 dB earlier. The scale stays at 2.5. An earlier scan on the first matrices gave FER 0.36, 0.09, 0.07, 0.08, 0.10 and 0.28 at 4096-QAM 9/10, 35.5 dB for 1, 1.5, 2, 3, 4 and 6 steps per nat.

### Not covered

The runs use an ideal AWGN channel with exact CSI. Phase noise, CSI errors and the interleaver's spreading over fading are not modelled here. No mode was run down to its error floor.
