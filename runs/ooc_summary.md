# Out-of-context timing of every unit

`make ooc` (`flow/ooc.py`) synthesized each unit alone and placed and routed it out of context with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`, default seed, each clock set a third above its own clock by a pre-pack script. The I/O primitives of `link_rx`, `hyperram_ctrl` and `eth_mac` were replaced by fabric stand-ins (`flow/ooc_standins.sv`) and their tri-state drivers by logic, because nextpnr cannot place I/O logic without pads, so their pad-side paths are not timed here. The run was made on commit 34adf82 and took about 8 minutes with five units at a time.

| Unit | Clock | Fmax | Target | |
|---|---|---|---|---|
| `bb_parser` | `clk` | 153.1 MHz | 133.0 MHz | met |
| `bb_parser` | `dec_clk` | 294.7 MHz | 120.0 MHz | met |
| `deinterleaver` | `clk` | 143.9 MHz | 133.0 MHz | met |
| `eth_mac` | `clk` | 183.5 MHz | 133.0 MHz | met |
| `eth_mac` | `eth_clk` | 168.8 MHz | 167.0 MHz | met |
| `eth_mac` | `eth_rx_clk` | 178.9 MHz | 167.0 MHz | met |
| `hyperram_ctrl` | `clk` | 170.3 MHz | 133.0 MHz | met |
| `hyperram_ctrl` | `hram_clk` | 179.3 MHz | 133.0 MHz | met |
| `hyperram_ctrl` | `hram_clk90` | 654.5 MHz | 133.0 MHz | met |
| `ldpc_decoder` | `clk` | 125.7 MHz | 120.0 MHz | met |
| `link_rx` | `clk` | 243.8 MHz | 133.0 MHz | met |
| `link_rx` | `pad_clk` | 181.8 MHz | 133.0 MHz | met |
| `merger` | `clk` | 149.5 MHz | 133.0 MHz | met |
| `slice_demap` | `clk` | 157.8 MHz | 133.0 MHz | met |
| `slice_demap` | `dec_clk` | 198.5 MHz | 120.0 MHz | met |
| `spi_regs` | `clk` | 144.0 MHz | 133.0 MHz | met |
| `timestamp` | `clk` | 244.7 MHz | 133.0 MHz | met |
| `timestamp` | `ts_clk` | 248.1 MHz | 36.0 MHz | met |

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| `bb_parser` | 1140 | 467 | 1 | 0 |
| `deinterleaver` | 1142 | 617 | 13 | 0 |
| `eth_mac` | 2773 | 3130 | 4 | 0 |
| `hyperram_ctrl` | 582 | 535 | 1 | 0 |
| `ldpc_decoder` | 17863 | 14645 | 41 | 0 |
| `link_rx` | 259 | 323 | 0 | 0 |
| `merger` | 7150 | 2728 | 4 | 0 |
| `slice_demap` | 553 | 733 | 1 | 1 |
| `spi_regs` | 4561 | 2398 | 1 | 0 |
| `timestamp` | 355 | 424 | 0 | 0 |

Every unit meets its target on this seed. The merger's own record (`runs/ooc_merger.md`) has seeds 1 and 2 in both variants, where variant B misses 133 MHz by 0.07 ns on seed 2, and the decoder's (`runs/ooc_ldpc_decoder.md`) has its nine attempts. Hold is not reported out of context.

## After the comparison map and the offset change

`flow/ooc.py --only ldpc_decoder merger spi_regs` was run again with comparisons of up to 8 bits mapped to LUTs (`flow/compare_map.v`, commit 77fce92), and `flow/ooc.py --only ldpc_decoder` once more after the decoder took its min-sum offset before the minimum search (commit 5d1c1ae). The other units were not run again.

| Unit | Clock | Before | After the map | After the offset change | Target |
|---|---|---|---|---|---|
| `ldpc_decoder` | `clk` | 125.7 MHz, 17,863 cells | 133.6 MHz, 17,414 cells | 134.2 MHz, 16,059 cells | 120.0 MHz |
| `merger` | `clk` | 149.5 MHz, 7,150 cells | 147.0 MHz, 7,125 cells | not run | 133.0 MHz |
| `spi_regs` | `clk` | 144.0 MHz, 4,561 cells | 137.1 MHz, 4,523 cells | not run | 133.0 MHz |
