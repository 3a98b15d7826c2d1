# MAC eth_clk paths and shell cell counts

## Cause

The shell-only build (the shell with the registered stand-in core of
`tests/cases/flow/shell_top.sv`, real LPF, no regions, the yosys line and the
`route` command of `tests/cases/flow/make_samples.sh` with `--seed 1` or `--seed 2`
and `--threads 1`) of commit 65ff3b5 missed `eth_clk` on both seeds. On seed 2 the
critical path ran from the packet FIFO's output register through the slot check of the loader and its
packet-end logic into the clock enable of a slot register:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_mac.u_packet_fifo.rdata_TRELLIS_FF_Q_1.Q
    ...
    Info:      setup  0.00  8.85 Source u_shell.u_mac.head_gap_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_Z_C_TRELLIS_FF_Q.CE

`flow/logic_depth.py` on the flattened shell netlist of the same build found 218
`eth_clk` flip-flops at six to ten LUT levels, in the loader (stall check, pop,
packet end and the per-stream slot updates), the FIFO read side behind its pop and
the transmitter (the 11-bit
`count == 0` compare in front of `start_frame` and the count multiplexer, and the
CRC byte update).

## Fix

* A two-entry skid buffer behind the packet FIFO, read whenever its spare entry is
  empty, so the FIFO read enable is a flip-flop. A load register follows, and the
  loader works on it a cycle later. The slot state is updated one cycle after a
  packet end, and a first word waits in the three cycles after a last word.
* In the transmitter the byte counter reloads from a register holding the next
  state's length, so its zero flag is a flip-flop, the slot base comes from a table,
  and the CRC byte term is computed a cycle ahead. The output registers take a local
  reset copy.
* The receive parser compares the ARP bytes as they pass and keeps only the sender
  fields (no 42-byte window).
* In the register file the read address is decoded to small indices a cycle before
  the values are taken, and the GROUP_DELAY and HRAM_TRAIN_PERIOD range checks are
  logic instead of four 32-bit carry chains.

The added latency is two `eth_clk` cycles from the FIFO to the buffer write, one
from the byte engine to the pins, and one `core_clk` cycle in a register read, which
the frame needs only 7 SCK periods later.

## Results

Routed shell-only build, the same commands on commit 65ff3b5 (before) and commit
e999e76 (after), nextpnr-ecp5 0.11.1 with `--threads 1`, two seeds side by side.
Figures are the routed maximum frequencies in MHz.

| Clock | Target | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|---|
| `eth_clk` | 125 | 107.58 (fail) | 113.05 (fail) | 141.46 | 155.88 |
| `core_clk` | 100 | 111.77 | 108.77 | 121.58 | 118.53 |
| `hram_clk` | 100 | 120.35 | 110.16 | 120.79 | 119.43 |
| `hram_clk90` | 100 | 400.96 | 384.02 | 400.96 | 400.96 |
| RXC | 125 | 151.40 | 155.93 | 175.01 | 162.73 |
| `ts_clk` | 27 | 234.58 | 227.32 | 235.07 | 188.89 |
| links 0 to 5 | 100 | 190.11 to 245.64 | 213.58 to 229.46 | 203.25 to 225.12 | 178.92 to 218.48 |

A build of commit ef11b05 (loader and transmitter only) reached 149.37 and 143.00 MHz
for `eth_clk`, with `core_clk` at 93.00 and 97.79 MHz on the unchanged register
read decode, so the placement alone moves these clocks by about 15%.

Logic levels ahead of each flip-flop, `flow/logic_depth.py` on the flattened
`shell_top` netlist of each build:

| Clock | Before | After |
|---|---|---|
| `eth_clk` | 30 flip-flops at 10 levels, 218 at 6 to 10 | 15 at 5, none deeper |
| `core_clk` | 19 at 9, 29 at 8 | 3 at 9 (`gray_sync`, `boundary_rx`), 33 at 8 |
| RXC | 1 at 8 | 1 at 7 |

After the change the `eth_clk` critical paths are a three-way multiplexer of the
configuration copy that the stream of the next frame selects (seed 1, 0.94 ns
logic and 6.13 ns routing into `job_mac`) and the sequence number increment of that
stream (seed 2, three LUTs and the carry chain). Both are at most four LUT levels and
are dominated by the fan-out of `job_slot`.

Cells, `synth_ecp5 -nowidelut -noflatten` of each module alone with `stat`, and the
shell netlist of `flow/synth_shell.sh` (`make synth-shell`):

| Netlist | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|---|---|---|---|---|---|---|
| `eth_mac` (with `eth_tx`, `eth_rx`) | 1,737 | 1,795 | 148 | 137 | 3,690 | 3,613 |
| `eth_tx` | 1,110 | 1,149 | 96 | 85 | 1,069 | 1,103 |
| `eth_rx` | 244 | 219 | 16 | 16 | 415 | 183 |
| `spi_regs` (with `reg_counters`, `spi_frame`) | 3,125 | 3,103 | 682 | 624 | 2,661 | 2,679 |
| shell netlist | 7,750 | 7,866 | 1,242 | 1,173 | 11,368 | 11,309 |

## What the LUTs of the top band are

Attributed by the flip-flop that each LUT feeds, in the module-alone netlists:

* Register file, about 4,100 LUT-equivalents (a CCU2C counted as two): the 144
  pending event counts of `reg_counters` (8-bit counters, about 1,300), their
  16-to-1 capture multiplexers (about 800), the group read multiplexer (about 480),
  the masks that drive 0 on the group outputs that variant A lacks (about 270), the
  named and tap read multiplexers (about 190).
* MAC: the 62-byte header shift register with its load multiplexer (about 500 LUTs
  and 590 flip-flops), the configuration crossing (1,257 flip-flops in three copies
  of 419 bits) and the ARP FIFO.
* HyperRAM controller: spread over the training sequencer, the serial unit, the two
  sweep records per input and the nine delay-step units, with no single block above
  about 70 LUTs.

## Not done, failed or unchecked

* The MAC target of 167 MHz out of context was not measured with these builds. In
  the shell-only build `eth_clk` meets 125 MHz on both seeds but stays below 167. The
  out-of-context run of the next section misses it.
* The shell netlist did not get smaller in LUTs. The pipelining added about 60 LUT4
  to the MAC and the range checks and read decode saved about 20 LUT4 and 58 CCU2C in
  the register file, so the LUT-equivalents of the shell fell only from 10,234 to
  10,212. The floorplan fill of the register file, HyperRAM and MAC regions is
  therefore unchanged in substance.
* Three cuts were tried and left out. A group read multiplexer indexed by group and
  field saved nothing (3,178 against 3,175 LUT4). Pending counts as 8-bit LFSRs would
  save about 1,100 LUT-equivalents, but the decode table behind the 9-to-1 group
  multiplexer came to 11 LUT levels in one `core_clk` cycle, and another pipeline
  stage would change the counter read timing in `doc/interface.rst`. Removing the
  group output masks would change the outputs that `tb_spi_regs_spec` checks.
* The receive parser was checked against the previous `eth_rx` in a throwaway
  Verilator bench with 3,000 random frames (1,542 accepted, 0 mismatches), which
  found 43 and 195 mismatches on two mutated copies. The bench is not kept.
* Tests on the sources of commit e999e76: every shell bench of the quick set (`eth_mac`,
  `eth_mac_spec`, `spi_regs`, `spi_regs_b`, `spi_regs_spec_a`, `spi_regs_spec_b`, the
  `mdio` and `hyperram` benches, `link_rx`, `timestamp`), `top_a` (851 checks) and
  `top_b` (673 checks) with their quick cases, `make lint`, and `make synth-a synth-b`, whose `flow/boundary.py`
  and `flow/check_copies.py` pass (507 and 571 boundary nets, 474 copies). The long
  benches of the `full` set and the routed full-size runs were not run.
* Two commit messages of this work say more than the final netlist shows. Commit
  ae0cd5c gives 58 fewer LUT4 and a read decode cut from nine to eight levels, where
  the final register file has 22 fewer LUT4 and its deepest read path still has eight
  levels. Commit 23f311e says the reset net is off the pins' `eth_clk` paths, while
  reset routing still led `eth_clk` on seed 1 of the next build.

## MAC at its out-of-context target

The MAC's out-of-context target is 167 MHz, a third above the 125 MHz of `eth_clk`,
`eth_clk90` and RXC, and every other shell clock is timed a third above its nominal
rate. The run used the shell-only build of `flow/ooc.py`: the shell netlist
`build/synth/shell/c2rx_shell.json` joined with the core stand-in of
`flow/ooc_standins.sv`, the real LPF and pins, the pre-pack clock script of
`flow/ooc.py`, the heap placer and nextpnr's default router (router1). The RTL is
that of commit 081bb79, whose shell sources are unchanged since commit e999e76, so the
shell is the one of the After columns above.

In its regions the build is refused before placement on both seeds, because the
HyperRAM controller needs 270% of the sites of its region in `flow/floorplan.py`. No
clock has a figure from this run (exit status 1 after 14 s).

    python3 flow/ooc.py --work build/ooc_s7 --only shell --seeds 1 2 --jobs 2 --timeout 3600

    ooc region hyperram 35 2 41 21: 2874 LUT, 1772 FF, 1064 sites, fill 270.1%
    ooc_floorplan.FloorplanError: region hyperram has 1064 LUT and FF sites for 2874 cells
    ooc: 2 clocks or runs missed

The option `--no-shell-regions` of `flow/ooc.py` leaves out the region and check hooks,
so the shell units and their block RAMs are placed anywhere on the die and everything
else stays as above. That run took 2 minutes 36 seconds and ended with `ooc: 11 clocks
or runs missed` and exit status 1.

    python3 flow/ooc.py --work build/ooc_s7 --only shell --seeds 1 2 --jobs 2 --timeout 3600 --no-shell-regions

| Clock | Nominal | Target | Seed 1 | Seed 2 | Worst path ends in, routing of total (seed 1; seed 2) |
|---|---|---|---|---|---|
| `eth_clk` | 125 | 167.00 | 165.48 (missed) | 156.35 (missed) | `u_mac`, 1.60 of 6.04 ns; `u_mac`, 4.48 of 6.40 ns |
| `eth_clk90` | 125 | 167.00 | no figure | no figure | no path inside the domain |
| RXC | 125 | 167.00 | 160.98 (missed) | 153.16 (missed) | `u_mac`, 4.56 of 6.21 ns; `u_mac`, 4.51 of 6.53 ns |
| `core_clk` | 100 | 133.33 | 120.02 (missed) | 103.67 (missed) | `u_regs`, 7.04 of 8.33 ns; `u_regs`, 8.71 of 9.65 ns |
| `hram_clk` | 100 | 133.33 | 140.73 | 126.21 (missed) | `u_hyperram`, 5.27 of 7.11 ns; `u_hyperram`, 5.91 of 7.92 ns |
| `hram_clk90` | 100 | 133.33 | 401.28 | 400.96 | HyperRAM clock output cells |
| `ts_clk` (`ref_27m`) | 27 | 36.00 | 234.52 | 238.78 | `u_timestamp` |
| links 0 to 5 | 100 | 133.33 | 266.67 to 285.80 | 245.16 to 323.52 | each link receiver |
| `dec_clk` | 90 | 120.00 | 882.61 | 1,416.43 | the stand-in core only |
| `spi_sck` | 12.5 | 16.67 | no figure | no figure | no path inside the domain |

The MAC misses 167 MHz on both seeds. Its best figures are 165.48 MHz for `eth_clk`
and 160.98 MHz for RXC, both on seed 1, 0.05 ns and 0.22 ns short of the 5.99 ns
period.

On seed 1 the worst `eth_clk` path starts at a block RAM of the packet buffer
(`u_buffer` of `eth_mac`) and ends, after one LUT on the read data, at `read_held` in
the transmitter. Routing is 26% of it. The block RAM's clock-to-output of 4.26 ns is
most of the path, because `ram_dp` reads the DP16KD without its output register
(`REGMODE_B` is `NOREG`).

    Info:   clk-to-q  4.26  4.26 Source u_shell.u_mac.u_buffer.memory.0.1.DOB7
    Info:    routing  1.48  5.74 Net u_shell.u_mac.u_buffer.memory.0.1_DOB7[0] (93,22) -> (92,9)
    Info:      logic  0.18  5.93 Source u_shell.u_mac.u_buffer.rdata_LUT4_Z_11.F
    Info:      setup  0.00  6.04 Source u_shell.u_mac.u_tx.read_held_TRELLIS_FF_Q_26.DI
    Info: 4.44 ns logic, 1.60 ns routing
    Warning: Max frequency for clock           '$glbnet$u_shell.eth_clk': 165.48 MHz (FAIL at 167.00 MHz)

On seed 2 the worst `eth_clk` path runs from `job_slot` through three LUTs of the
stream selection and the carry chain of the sequence number increment into a
`sequence_number` flip-flop of `eth_tx`, with 70% routing. This is the path that led
seed 2 at 125 MHz in the Results above. The worst RXC path on both seeds runs from
`rx_byte` through the receive CRC (`crc_next`) into a state flip-flop of `eth_rx`, at
seven and nine LUT levels with 73% and 69% routing. The longest routed net between an
RGMII I/O cell and the MAC is 1.56 ns (`rise_nibble[3]`, seed 1).

`eth_clk90` and `spi_sck` have no figure, and `flow/ooc.py` counts each as a miss.
nextpnr reports `Clock '$glbnet$u_shell.eth_clk90' has no interior paths`, because the
clock drives only the TXC output cell (`u_txc`, an ODDRX1F with constant data). `spi_sck`
clocks only the MISO output register in its I/O cell, whose data comes from `core_clk`.

The other misses are outside the MAC. The `core_clk` paths start at the synchronized
`cs_n` of the SPI frame, which sits near the SPI pins, and cross 50 to 65 rows to the
frame logic. The `hram_clk` path of seed 2 ends at the write data of a sweep record's
distributed RAM (`g_record[0]`, the `record_write` update).

Not run or not checked:

* Seeds 3 and 4 were not run.
* The shell has no figure inside its regions, because the HyperRAM region cannot hold
  its unit, so the paths from the I/O cells into the regions remain untimed.
* Hold is not reported out of context, and the I/O budgets of `doc/io_budgets.rst`
  were not checked on this build.
* The core stand-in places its boundary flip-flops freely, so the shell's paths to the
  core are not timed at the density of the full design, and the shell's block RAMs are
  not on their sites of the full design.
* The placer, router and stand-in differ from those of the Results table (static
  placer, router2, `shell_top.sv`), so the two sets of figures are not compared clock
  by clock.

## SPI frame inputs registered once more before the frame logic

The worst `core_clk` path of the shell-only build out of context started on every seed at
the second CS_N sample of the SPI frame (`u_regs.u_frame.cs_n`). The placer put that
flip-flop and the LUT behind it next to the SPI pins, where the MISO clear also sits,
and the path then crossed 50 to 65 rows to the SCK edge logic and on into the clock
enables of `fetch_address` (seeds 1 and 4) or `miso_next` (seeds 2 and 3). On seed 2:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_regs.u_frame.cs_n_TRELLIS_FF_Q.Q
    Info:    routing  4.52  5.64 Net u_shell.u_regs.u_frame.cs_n_LUT4_C_Z[2] (100,83) -> (72,19)
    Info:    routing  1.97  7.80 Net u_shell.u_regs.u_frame.miso_next_TRELLIS_FF_Q_CE_LUT4_Z_D[1] (72,19) -> (93,31)
    Info:      setup  0.00  9.65 Source u_shell.u_regs.u_frame.miso_next_TRELLIS_FF_Q.CE
    Info: 0.94 ns logic, 8.71 ns routing

SCK and MOSI now pass one more flip-flop after their second sample, and CS_N passes one
too as `active`, which registers `armed && !cs_n_sync`. The frame logic
therefore sees exactly the signals of before, one `core_clk` cycle later, and the long
route ends at a flip-flop with a whole period to itself. The MISO clear is still taken
from the second CS_N sample, so MISO returns to 0 within 40 ns of CS_N rising as
before, and the bench limit of 3 cycles for MISO high after CS_N rises holds unchanged.

The added cycle moves the MISO bit to three to four `core_clk` periods after the
falling SCK edge that it follows, at least 40 ns before the next one at 12.5 MHz. The
SPI budget of `flow/io_budget.py` now counts it. On the routed delays of
`tests/cases/flow/shell.io_delays` the MISO register input changes 36.67 to 47.30 ns
after the SCK fall, in a window of 3.82 to 83.72 ns (margin 32.85 ns, 22.85 before).
On the routed delays of the four runs below, every SPI check passes, with the MOSI
latest sample the closest (margin 6.18 to 6.46 ns) and the MISO register input at
39.03 to 49.93 ns. The host timing in the interface document is unchanged. A register
write is now applied at the sixth `core_clk` edge after the SCK edge of its last bit
instead of the fifth, and the `miso_next` crossing bound in `flow/crossings.tsv` is
40 ns instead of 50.

Figures in MHz, `core_clk` target 133.33 MHz, the other shell clocks for comparison.
Before is the RTL of commit 987cb07 and after the RTL of commit f84692e, each run once
with the commands below (the before run was moved to `build/ooc_before` afterwards).

| Clock | Target | Before 1 | Before 2 | Before 3 | Before 4 | After 1 | After 2 | After 3 | After 4 |
|---|---|---|---|---|---|---|---|---|---|
| `core_clk` | 133.33 | 120.02 | 103.67 | 101.46 | 109.24 | 130.07 | 128.30 | 127.34 | 122.70 |
| `eth_clk` | 167.00 | 165.48 | 156.35 | 156.96 | 163.99 | 160.15 | 159.82 | 165.48 | 157.75 |
| RXC | 167.00 | 160.98 | 153.16 | 162.21 | 172.41 | 173.16 | 164.99 | 164.83 | 163.16 |
| `hram_clk` | 133.33 | 140.73 | 126.21 | 132.12 | 130.86 | 140.39 | 137.23 | 137.19 | 129.70 |

Only the SPI frame changed, so the moves of `eth_clk`, RXC and `hram_clk` come from the
placement alone. `core_clk` still misses 133.33 MHz on every seed, but no longer in the
register file. Its worst paths are now the read pointer synchronizer of the HyperRAM
write FIFO into the block RAM address (seeds 1 and 4, 7.69 and 8.15 ns) and the
shell's stream input count into `ts_ready` (seeds 2 and 3, 7.79 and 7.85 ns):

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_hyperram.u_write_fifo.u_rgray.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    Info:      setup  0.20  7.69 Source u_shell.u_hyperram.u_write_fifo.memory.0.0.ADA3
    Info:   clk-to-q  0.40  0.40 Source u_shell.u_mac.core_xrst_n_LUT4_A_D_CCU2C_S0_B0_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.79 Source u_shell.ts_ready_TRELLIS_FF_Q.DI

nextpnr reports only the worst path of each clock. To see the rest, the four runs
were repeated with the same arguments and a throwaway post-route hook that adds the
routed net delays of every `core_clk` path to fixed cell delays (0.40 ns clock to
output, 0.18 ns a LUT, 0.35 ns a carry cell), which gave the worst paths above within
0.12 ns and the same maximum frequencies. By that estimate the longest path into or
out of the SPI frame is 5.08 to 5.77 ns on the four seeds, and the longest in the rest
of the register file is at most 7.49 ns (seed 4, the named register read index into
`named_held`). The hook is not kept, and these figures are estimates, not nextpnr's.

Commands, in the work tree:

    make synth-shell
    python3 flow/ooc.py --work build/ooc --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 4 --timeout 3600 --netlist-a /work/main/build/synth/a/c2rx_top_a.json --netlist-b /work/main/build/synth/b/c2rx_top_b.json
    python3 flow/io_budget.py build/ooc/shell_anywhere/seed<N>/io_delays.txt
    python3 tests/run.py --build build/tests --jobs 4 --only spi_regs --only spi_regs_b --only spi_regs_spec_a --only spi_regs_spec_b --only mdio_regs --only mdio_wait
    python3 tests/run.py --build build/tests --jobs 4 --only top_a --only top_b
    python3 -m pytest -q tests/flow
    make lint

The netlists given to `flow/ooc.py` are the full netlists of an earlier build, read
only for the block RAM sites. Each `flow/ooc.py` run ended with exit status 1, for the
clocks that miss and for `eth_clk90` and `spi_sck`, which have no figure.

Results on the RTL of commit f84692e:

    PASS  spi_regs             105 passed, 0 failed (28 s)
    PASS  spi_regs_b           107 passed, 0 failed (29 s)
    PASS  mdio_regs            51 passed, 0 failed (48 s)
    PASS  mdio_wait            142 passed, 0 failed (79 s)
    PASS  spi_regs_spec_a      225 passed, 0 failed (50 s)
    PASS  spi_regs_spec_b      226 passed, 0 failed (49 s)
    PASS  top_a                851 passed, 0 failed (916 s)
    PASS  top_b                673 passed, 0 failed (1020 s)

`python3 -m pytest -q tests/flow` gave 83 passed, with the budget, crossing table and
documents of commit 14b5ddf, and `make lint` passed on both variants.

Not run or not checked:

* `core_clk` still misses its out-of-context target on all four seeds, on paths in the
  HyperRAM controller and the shell's stream input, which were left alone here.
* Each seed was run once before and once after. The shell was not run in its regions,
  which still cannot hold the HyperRAM controller.
* `make synth-a synth-b` with `flow/boundary.py` and `flow/check_copies.py`, the
  crossing check on routed delays, hold, the long benches, the netlist tests and the
  full-size runs were not run on this change.
