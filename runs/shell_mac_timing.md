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

## MAC buffer read, sequence number and receive FCS check at 167 MHz

Three MAC paths missed 167 MHz in the shell-only build of the previous section.
A run of `flow/ooc.py` on the RTL of commit 987cb07 with seeds 1 to 4 gave the
Before column below. On seeds 1, 3 and 4 the worst `eth_clk` path ran from a block
RAM of the packet buffer through one LUT into `read_held` of the transmitter. The
LUT was collision logic that Yosys adds behind a block RAM whose read and write
ports share a clock (a mux between the RAM output and the last write data, selected
by an address compare a cycle earlier). On seed 2 the worst path ran from `job_slot`
through the stream selection and the carry chain of the sequence number increment.
On every seed the worst RXC path ran from `rx_byte` (the CRC register on seed 4)
through the CRC update (`crc_next`) and the 32-bit residue compare into a flip-flop of the parser's main
block, which Yosys names after the ARP FIFO's `wready` net (seven to nine LUT
levels).

    Info:   clk-to-q  4.26  4.26 Source u_shell.u_mac.u_buffer.memory.0.1.DOB7
    Info:      logic  0.18  5.93 Source u_shell.u_mac.u_buffer.rdata_LUT4_Z_11.F
    Info:      setup  0.00  6.04 Source u_shell.u_mac.u_tx.read_held_TRELLIS_FF_Q_26.DI

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_mac.u_tx.job_slot_TRELLIS_FF_Q_1.Q
    Info:    routing  1.39  1.78 Net u_shell.u_mac.u_tx.job_arp_LUT4_C_1_Z[0] (80,11) -> (95,11)
    Info: 2.02 ns logic, 4.51 ns routing

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_mac.u_rx.rx_byte_TRELLIS_FF_Q_3.Q
    Info:    routing  0.85  3.03 Net u_shell.u_mac.u_rx.crc_next[6] (77,3) -> (76,2)
    Info:      setup  0.00  6.53 Source u_shell.u_mac.u_arp_fifo.wready_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.DI

The fixes are these:

* `ram_dp` has a parameter `NO_COLLISION` (off by default, so every other user is
  unchanged), which sets Yosys's `no_rw_check` on the memory. The MAC buffer sets
  it, because the loader writes only free slots and the transmitter reads only
  queued ones. The block RAM output now goes straight into `read_held`. The
  shell netlist loses 30 LUT4 and 77 flip-flops with this change alone.
* The transmitter takes the incremented sequence number and the stream's write
  flag into registers while the header checksum is summed, so the cycle that
  loads the header only writes them back.
* The receive parser compares the registered CRC with the residue one cycle after
  each byte and decides the frame one cycle after RX_DV falls. The length, field,
  address, error and room flags are taken at the old decision point, so every
  frame gets the decision it got before, one `eth_rx_clk` cycle later. A frame
  with no byte after the SFD still uses the match of the last byte received, as
  before.

What goes out on RGMII is unchanged in content. An ARP request enters the ARP FIFO
one `eth_rx_clk` cycle later, and the unit document says so. The shell netlist went
from 7,866 LUT4, 1,173 CCU2C and 11,309 flip-flops to 7,798, 1,173 and 11,254, and
no `eth_clk` or RXC flip-flop of the MAC has more than five LUT levels ahead of it
(`flow/logic_depth.py`), where one RXC flip-flop of the parser had nine before.

Routed maximum frequencies in MHz. Before is the run on commit 987cb07 and After the
run on the RTL of this change, both with the commands below and `--work` set to
`build/ooc_before` and `build/ooc`. Both runs took their block RAM sites from the
same full netlists of an earlier `make synth-a synth-b`, which were not rebuilt.

| Clock | Target | Seed | Before | After | Worst path after |
|---|---|---|---|---|---|
| `eth_clk` | 167 | 1 | 165.48 (missed) | 173.88 | buffer block RAM to `read_held`, 1.49 of 5.75 ns routing |
| `eth_clk` | 167 | 2 | 156.35 (missed) | 180.05 | buffer block RAM to `read_held`, 1.29 of 5.55 ns |
| `eth_clk` | 167 | 3 | 156.96 (missed) | 175.53 | buffer block RAM to `read_held`, 1.43 of 5.70 ns |
| `eth_clk` | 167 | 4 | 163.99 (missed) | 180.60 | buffer block RAM to `read_held`, 1.27 of 5.54 ns |
| RXC | 167 | 1 | 160.98 (missed) | 212.49 | `rx_byte` into the parser state, 4.71 ns |
| RXC | 167 | 2 | 153.16 (missed) | 196.73 | ARP field compare (`ip_byte`), 5.08 ns |
| RXC | 167 | 3 | 162.21 (missed) | 199.24 | ARP field compare (`window_byte`), 5.02 ns |
| RXC | 167 | 4 | 172.41 | 195.16 | `rx_byte` into the parser state, 5.12 ns |

Both MAC clocks now meet 167 MHz on all four seeds. The block RAM path is left with
0.24 to 0.45 ns of slack. Its clock-to-output (4.26 ns without the DP16KD output
register, which Yosys does not infer) is most of it, and the placer put
`read_held` 13 to 16 rows from the block RAM.

    make synth-shell
    python3 flow/ooc.py --work build/ooc --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 4 --timeout 3600
    python3 tests/run.py --build build/tests --jobs 2 --only eth_mac --only eth_mac_spec
    python3 tests/run.py --build build/tests --jobs 4 --only top_a --only top_b
    make lint
    python3 -m pytest -q tests/flow

Tests on the RTL of this change:

    PASS  eth_mac              55 passed, 0 failed (24 s)
    PASS  eth_mac_spec         45 passed, 0 failed (206 s)
    PASS  top_a                851 passed, 0 failed (950 s)
    PASS  top_b                673 passed, 0 failed (1036 s)

`make lint` passed on both variants and `python3 -m pytest -q tests/flow` gave 83
passed.

Not run or not checked:

* The shell was not timed inside its regions, which still cannot hold the HyperRAM
  controller, and hold is not reported out of context.
* `make synth-a synth-b`, `flow/boundary.py`, `flow/check_copies.py`, the netlist
  tests, the long benches of the `full` set and the full-size place and route were
  not run on this change.
* The other shell clocks moved with the new placement but are not part of this
  change. `core_clk` (95.80 to 107.24 MHz) and `hram_clk` (123.17 to 140.69 MHz) still
  miss 133.33 MHz on most seeds.
* The DP16KD output register would take most of the 4.26 ns out of the buffer path,
  but it needs a direct instance and a simulation model, and was not tried.

## HyperRAM controller record update and command read

The same shell-only build misses `hram_clk` at 133.33 MHz on seeds 2, 3 and 4. On all
three the worst path starts at a flip-flop that feeds the carry chains of the sweep
record update (`record_1` or `evaluate_tap`, which Yosys names `record_write_..._A1`)
and runs through the compare of the run length against the best length and the
select of the new record into the write data of a record RAM (`g_record[0]` or
`g_record[1]`), in nine LUT levels.
On seed 1, which meets, the worst path runs from `train_state` through the
`train_state != T_RUN` decode into the start condition of a memory command and on
through `advance` and `fetch` of the command FIFO to its read pointer. Both are from
the run `before` below (seed 2, then seed 1):

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_hyperram.record_write_LUT4_Z_7_D_CCU2C_S1_CIN_CCU2C_COUT_B0_CCU2C_B0_A1_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  7.92 Source u_shell.u_hyperram.g_record[0].memory.0.2$DPRAM_COMB0.WD
    Info: 2.02 ns logic, 5.91 ns routing
    Info:   clk-to-q  0.40  0.40 Source u_shell.u_hyperram.train_state_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.11 Source u_shell.u_hyperram.u_command_fifo.rgray_TRELLIS_FF_Q_1.CE

The record terms are now formed in the cycle in which the serial unit reads the
record: the compare, the incremented run length, the start tap of the run and the
pass bit of the input are registered beside `record_1`, so the write back is a select
of one LUT level. `train_owns` is held in a flip-flop that is set and cleared with the
moves into and out of `T_RUN`, so it equals `train_state != T_RUN` in every cycle.
Neither change moves a cycle. The controller bench, built with the training monitor
(`tb/hyperram_ctrl/train_timing.sh` and `+time_limit_us=40000`), prints the same log
on commit 987cb07 and on this change, including the time of every event, 23
trainings of 7,836 to 7,966 cycles and 285 rounds of 719 to 962 cycles from the
claim, so the training and tracking figures of the controller document stand. Yosys
gives the controller 1,725 LUT4, 232 CCU2C and 1,712 flip-flops, against 1,761, 233
and 1,692 before.

After the change every seed meets, and the worst `hram_clk` path is the write side of
the read FIFO, from its synchronized read pointer through the level compare into
`wgray` and `wbin` (6.37 to 6.89 ns, `rtl/common/async_fifo.sv`, unchanged).

| Clock | Target | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `hram_clk` | 133.33 | before | 140.73 | 126.21 (missed) | 132.12 (missed) | 130.86 (missed) |
| `hram_clk` | 133.33 | after | 148.77 | 157.06 | 152.98 | 145.18 |
| `hram_clk90` | 133.33 | before | 401.28 | 400.96 | 383.44 | 400.96 |
| `hram_clk90` | 133.33 | after | 340.37 | 379.36 | 343.17 | 345.78 |

The run `before` is on commit 987cb07 and the run `after` on this change, each after
`make synth-shell`. The full netlists, which give only the block RAM sites, were those
of `make synth-a synth-b` on commit 987cb07, read from another checkout of it:

    python3 flow/ooc.py --work build/ooc_before --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 4 --timeout 3600 --netlist-a build/synth/a/c2rx_top_a.json --netlist-b build/synth/b/c2rx_top_b.json
    python3 flow/ooc.py --work build/ooc --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 4 --timeout 3600 --netlist-a build/synth/a/c2rx_top_a.json --netlist-b build/synth/b/c2rx_top_b.json

Both ended with exit status 1 (`ooc: 22 clocks or runs missed` before, 20 after),
for the clocks of the MAC and the register file and for `eth_clk90` and `spi_sck`,
which have no figure. The `core_clk`, `eth_clk` and RXC figures are those of other
units and are not compared here.

The benches were run with `python3 tests/run.py --build build/tests --jobs 4 --only NAME ...`:

| Bench | Result |
|---|---|
| `hyperram_model` | 558 passed, 0 failed |
| `hyperram_ctrl` | 293,335 passed, 0 failed |
| `hyperram_regs` | 84 passed, 0 failed |
| `hyperram_untrained_early` | 130 passed, 0 failed |
| `hyperram_untrained_late` | 289 passed, 0 failed |
| `hyperram_ctrl_long` | 685,390 passed, 0 failed |
| `top_a` (a_basic and a_ci) | 851 passed, 0 failed |
| `top_b` (b_basic and b_ci) | 673 passed, 0 failed |

`make lint` passes. No document states a figure that this change alters, so
`tests/flow` was not run.

Not run or not checked:

* The read FIFO path that now leads `hram_clk` was left as it is, with 0.61 ns of
  slack on the worst seed (seed 4).
* The controller was not placed in its region, which cannot hold it, and hold was not
  reported.
* Variants A and B were not synthesized or placed with this change, so the boundary
  and copy checks and the full-size figures are not refreshed.
* The benches were run on the two commits of this change together, not on the first
  alone.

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

## Register behind the MAC buffer block RAM

With the fixes of the sections above merged (commit 0427da7), the shell-only build
out of context still missed `eth_clk` on seed 2 (162.87 MHz against 167). On every
seed the worst `eth_clk` path ran from a block RAM of the packet buffer straight
into `read_held` of the transmitter, with no LUT in between. The DP16KD is mapped
without its output register, so its clock-to-output of 4.26 ns left 1.73 ns for the
route, and the placer put `read_held` 11 to 17 rows from the block RAM row. Seed 2
of the run `before`:

    Info:   clk-to-q  4.26  4.26 Source u_shell.u_mac.u_buffer.memory.0.3.DOB1
    Info:    routing  1.88  6.14 Net u_shell.u_mac.read_data[28] (84,22) -> (95,5)
    Info:      setup  0.00  6.14 Source u_shell.u_mac.u_tx.read_held_TRELLIS_FF_Q_17.M
    Info: 4.26 ns logic, 1.88 ns routing

Yosys 0.69 sets `REGMODE_B` to `NOREG` in every DP16KD that it maps (its ECP5 block
RAM map has no output register option), and the synthesized shell netlist confirms
it for the buffer. `ram_dp` therefore has a new parameter `OUTPUT_REGISTER` (off by
default, so no other user changes) that adds a fabric register behind the block RAM
read and delays the data one cycle. The MAC buffer sets it, so each block RAM output
drives exactly one flip-flop (`u_buffer.rdata`), and `read_held` is fed from that
flip-flop. The transmitter reads each word one cycle earlier to match: the first
word at a count of 4 instead of 3 in the header, the second in the last header
cycle, and every later word at byte 3 of a payload word instead of byte 0 of the
next one. The same addresses are read as before, the last one (word 329, never
written) one cycle earlier, and the slot is still released at the end of the
payload, so the frame on RGMII is unchanged. The `NO_COLLISION` check stays at the
ports of the block RAM, and `tests/flow/test_ram_dp.py` now runs its collision case
with the output register as well as without. The shell netlist went from 7,810 LUT4
and 11,277 flip-flops to 7,809 and 11,309 (CCU2C unchanged at 1,173).

The register did not end up next to the block RAM. The placer put it where
`read_held` had been, 11 to 17 rows away on seeds 2 to 4, so the block RAM path kept most of its
routing and now ends at the new register. `eth_clk` meets 167 MHz on all four seeds
with 0.38 to 0.50 ns of slack. On seed 1 the worst path is now the next packet
address of the loader's slot state, from `packet_stream` through the stream select
and the carry chain of the 47-word increment (1.84 ns logic, 3.77 ns routing). The
run `after`, seed 3 and then seed 1:

    Info:   clk-to-q  4.26  4.26 Source u_shell.u_mac.u_buffer.memory.0.3.DOB3
    Info:    routing  1.32  5.59 Net u_shell.u_mac.u_buffer.g_output.read_word[30] (87,22) -> (87,5)
    Info:      setup  0.00  5.59 Source u_shell.u_mac.u_buffer.rdata_TRELLIS_FF_Q_16.M
    Info:   clk-to-q  0.40  0.40 Source u_shell.u_mac.packet_stream_TRELLIS_FF_Q.Q
    Info: 1.84 ns logic, 3.77 ns routing

Routed maximum frequencies in MHz. The run `before` is on commit 0427da7 and the run
`after` on the RTL of this change, each after `make synth-shell`, in the same work
tree with the commands below (`--work build/ooc_before` for the first).

| Clock | Target | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `eth_clk` | 167 | before | 182.18 | 162.87 (missed) | 180.60 | 173.94 |
| `eth_clk` | 167 | after | 178.16 | 182.15 | 179.05 | 179.89 |
| RXC | 167 | before | 204.08 | 183.65 | 208.29 | 199.24 |
| RXC | 167 | after | 191.46 | 197.39 | 194.59 | 197.16 |

RXC and the other shell clocks moved with the placement only. `core_clk` missed
133.33 MHz on seeds 1, 3 and 4 before (113.03, 135.15, 132.15 and 131.06) and on all
four after (124.21, 118.82, 114.65 and 128.98), outside the MAC. `hram_clk` met on
every seed in both runs (135.87 MHz at worst).

    make synth-shell
    python3 flow/ooc.py --work build/ooc --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 4 --timeout 3600 --netlist-a /work/main/build/synth/a/c2rx_top_a.json --netlist-b /work/main/build/synth/b/c2rx_top_b.json
    python3 tests/run.py --build build/tests --jobs 2 --only eth_mac --only eth_mac_spec
    python3 tests/run.py --build build/tests --jobs 4 --only top_a --only top_b
    python3 -m pytest -q tests/flow
    make lint

The full netlists given to `flow/ooc.py` are those of an earlier `make synth-a
synth-b`, read only for the block RAM sites. Both runs ended with exit status 1
(`ooc: 12 clocks or runs missed`), for `core_clk` and for `eth_clk90` and `spi_sck`,
which have no figure.

Tests on the RTL of this change:

    PASS  eth_mac              55 passed, 0 failed (25 s)
    PASS  eth_mac_spec         45 passed, 0 failed (192 s)
    PASS  top_a                851 passed, 0 failed (887 s)
    PASS  top_b                673 passed, 0 failed (992 s)

`python3 -m pytest -q tests/flow` gave 87 passed and `make lint` passed on both
variants. In a copy of the work tree with the output register in place and the old
read timing, `eth_mac` failed 30 checks (25 passed) and `eth_mac_spec` 29 (40
passed), so both benches see a word taken one cycle off.

Not run or not checked:

* The DP16KD output register was not used. The ECP5 timing database gives 0.72 ns
  from CLKB to DOB with `REGMODE_B` at `OUTREG` against 4.26 ns with `NOREG`, which
  would leave the placement of the register free, but it needs a direct DP16KD
  instance with its own simulation model or a pass after Yosys's mapping.
* The loader path that leads seed 1 was left as it is, since it meets.
* The shell was not placed in its regions, and hold was not reported.
* `make synth-a synth-b` with `flow/boundary.py` and `flow/check_copies.py`, the
  netlist tests, the long benches and the full-size runs were not run on this
  change.

## Every shell fix together

With the MAC, HyperRAM controller and SPI frame fixes above merged, the shell-only
build still missed `core_clk` on seeds 2 and 4 (123.12 and 130.57 MHz, commit c50fa71).
On seed 2 the path ran from the level compare of the MAC's packet crossing FIFO
(`u_packet_fifo`, whose ready was combinational) through the shell's stream buffer
(`u_stream_in`, a `boundary_rx`) into its count, 13 LUT levels. On seed 4 it ran
through the reduction XOR of the core stand-in into its event outputs, a path of the
stand-in and not of the shell. Three changes followed:

* `boundary_rx` raises its permission from the count and the current write, without
  the current read, so the consumer's ready no longer reaches the permission register
  (commit d95cf72; `doc/specification.rst`, section on buffered buses).
* The packet crossing FIFO of the MAC takes its registered ready
  (`READY_REGISTERED`, as in the link receivers), at the cost of its last entry.
* The stand-in folds its inputs into its outputs in one LUT level, so it adds no
  `core_clk` path of its own (`flow/ooc_standins.sv`).

`flow/ooc.py` now also passes `eth_clk90` and `spi_sck` without a figure, but only
while nextpnr reports `has no interior paths` for them, because each clocks nothing
but an I/O cell register whose data comes from another clock; their timing is that
of the I/O budgets. A test in `tests/flow/test_ooc.py` shows that the same clock
without that report is a miss.

    make synth-shell
    python3 flow/ooc.py --work build/ooc_merged3 --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 4 \
      --timeout 3600 --shell build/ooc_merged3/c2rx_shell.json

The run on the RTL of commit c13fd75 ended with `ooc: every clock met`. Figures in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 133.33 | 139.06 | 136.09 | 146.33 | 134.48 |
| `eth_clk` | 167.00 | 175.38 | 173.88 | 178.92 | 174.13 |
| RXC | 167.00 | 208.77 | 205.47 | 202.35 | 214.96 |
| `hram_clk` | 133.33 | 156.05 | 151.72 | 149.12 | 155.28 |
| `hram_clk90` | 133.33 | 376.22 | 330.25 | 400.96 | 330.69 |
| `ts_clk` (`ref_27m`) | 36.00 | 207.25 | 242.66 | 245.34 | 216.68 |
| links 0 to 5 | 133.33 | 278.78 to 322.16 | 238.32 to 300.66 | 272.63 to 309.41 | 273.22 to 295.42 |
| `eth_clk90`, `spi_sck` | | no interior path | no interior path | no interior path | no interior path |

The worst `core_clk` paths now end in the register file (seeds 1 and 4) and the
HyperRAM controller (seeds 2 and 3), with 5.4 to 5.6 ns of routing in 7.2 to 7.4 ns.
`eth_clk` is still the buffer's block RAM into its new register, with 0.2 to 0.4 ns
to spare, because the placer puts that register 11 to 17 rows from the block RAM.

The eth_mac, eth_mac_spec, top_a and top_b benches pass on this RTL (55, 45, 851 and
673 checks), and relay, relay_chain_0 to 2 and decoder_parser on the `boundary_rx`
change. The shell is placed anywhere on the die here, since its regions cannot hold
the HyperRAM controller, and hold is not reported.

## DP16KD output register and the shell in its regions

### MAC buffer read

The MAC buffer read kept 0.24 to 0.40 ns of slack at 167 MHz in the shell-only
build, because the DP16KD was mapped without its output register (4.26 ns clock
to output) and the placer put the fabric register behind it 11 to 17 rows away.
The buffer is now `ram_dp_outreg`, four DP16KD of 2,048 × 9 bits instanced
directly with `REGMODE_B` at `OUTREG` (0.72 ns clock to output in the speed 8
timing database). The read data still arrives two `eth_clk` edges after its
address, as from the fabric register it replaces, so the transmitter is
unchanged. The shell netlist lost 22 LUT4 and 32 flip-flops. The DP16KD model
moved from `tb/netlist/` to `sim/ecp5/` and gained the output register, which
is loaded while `OCE` is high. The model stops the simulation on a reset of a
registered port, because that reset was left out of the model.

`flow/ooc.py` now reports, for every shell block RAM, the latest arrival at a
flip-flop behind its read port. nextpnr gives that arrival from the clock edge
with the clock to output included. Seed 1 after the change, in the regions:

    u_shell.u_mac.u_buffer.g_block[1].u_ram DOB OUTREG  1.87 of  5.99 (u_shell.eth_clk), margin  4.12
    u_shell.u_hyperram.u_write_fifo.memory.0.0 DOB NOREG   5.27 of  7.50 (u_shell.hram_clk), margin  2.23

| Build | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before, anywhere on the die | 0.29 | 0.24 | 0.40 | 0.25 |
| output register, anywhere on the die | 3.74 | 3.79 | 3.72 | 3.92 |
| output register, in the regions | 4.12 | 4.10 | 3.99 | 4.10 |

The figures are the margins in ns of the latest buffer read at 167 MHz. `eth_mac`
(55 checks) and `eth_mac_spec` (45 checks) pass on the new buffer.
`tests/flow/test_ram_dp.py` runs 20,000 random cycles against a two-edge
reference and fails against a one-edge reference (15,014 of 20,004
comparisons). With `REGMODE_B` at `NOREG` in the instance, `eth_mac` still
passes, because the transmitter holds its read enable low while a word is
used, so only the flow test sees the latency.

### Shell regions

The old regions refused the shell before placement (run on commit 4416617
with the report of every region):

    ooc region link3 119 36 124 46: 408 LUT, 490 FF, 432 sites, fill 113.4%
    ooc region hyperram 35 2 41 21: 2857 LUT, 1792 FF, 1064 sites, fill 268.5%
    ooc region regs 8 2 34 21: 4438 LUT, 2301 FF, 4104 sites, fill 108.1%

The regions were drawn again beside their pins (`doc/floorplan.rst`), and
the shell-only build was run on seeds 1 to 4 after each change below. Every
failure was traced in the nextpnr log or in diagnostic runs that constrained
one unit at a time.

| Run | Change | Result |
|---|---|---|
| 1 | regions near 78% fill, timestamp 4 tiles wide, links 6 wide, register file below row 82 | no heap placer iteration in 6 minutes on any seed, stopped |
| 2 | the HyperRAM's 18 I/O cells left on their pins instead of in the region | no iteration either |
| 3 | timestamp 6 tiles wide | no iteration; the timestamp alone hangs, its counters make carry chains of 52 LUTs, 7 tiles |
| 4 | timestamp 8 wide | `Unable to find legal placement for all cells` on seeds 1 to 4; alone, the HyperRAM fails at 62% and 78% and a link at 51% and 70%, on reset synchronizer flip-flops |
| 5 | HyperRAM and MAC at about 52%, links 12 wide at 17 to 35% | placed, but 37 to 55 shell cells outside their regions, moved there by the annealing refinement |
| 6 | cells of no unit held outside the shell's regions | every cell inside; `core_clk` 50.9 to 53.9 MHz, the register file's event selects sit in the link regions because they carry link names |
| 7 | a LUT without a register takes the unit that it feeds | `core_clk` 73.5 to 76.9 MHz, a write strobe of the register file paired with a timestamp flip-flop crosses the die twice |
| 8 | timestamp beside the register file at the bottom | `core_clk` 110.9 to 119.5 MHz, registers of `spi_regs.sv` named after MAC ports sit in the MAC region |
| 9 | registers take the unit of their source file | `core_clk` 97.99 to 101.18 MHz |
| 10, 11 | a LUT also votes by its drivers, or by its drivers first | `core_clk` 72.69 to 75.44 and 67.11 to 68.96 MHz, reverted |
| 12 | run 9 with the registers of no unit kept free | below |

Run 12 ended with `ooc check: 22993 cells inside their regions` on every seed.
Routed maximum frequencies in MHz. Before is the shell of commit 4416617 placed
anywhere on the die (`--no-shell-regions`), which gives the figures of the
section above again, exactly.

| Clock | Target | Before 1 | Before 2 | Before 3 | Before 4 | Regions 1 | Regions 2 | Regions 3 | Regions 4 |
|---|---|---|---|---|---|---|---|---|---|
| `eth_clk` | 167.00 | 175.38 | 173.88 | 178.92 | 174.13 | 194.93 | 181.62 | 192.60 | 192.86 |
| RXC | 167.00 | 208.77 | 205.47 | 202.35 | 214.96 | 197.94 | 226.09 | 227.69 | 225.99 |
| `hram_clk` | 133.33 | 156.05 | 151.72 | 149.12 | 155.28 | 154.32 | 154.70 | 155.23 | 158.38 |
| `core_clk` | 133.33 | 139.06 | 136.09 | 146.33 | 134.48 | 98.97 (missed) | 96.16 (missed) | 95.93 (missed) | 101.81 (missed) |
| links 0 to 5 | 133.33 | 238.3 to 322.2 | | | | 268.2 to 328.4 | | | |
| `ts_clk` (`ref_27m`) | 36.00 | 207.25 | 242.66 | 245.34 | 216.68 | 252.53 | 249.94 | 240.62 | 231.43 |

`core_clk` misses on every seed in the regions. On each seed 33 to 40 of the
39 to 76 endpoints over 7.5 ns are the register file's read-back of the MAC
configuration. The variant mask behind each configuration register feeds both
the MAC's `config_core` register and the read multiplexer, and the packer pairs
the mask LUT with `config_core`, so the read path goes from the register file
to the MAC region and back:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_mac.src_port_LUT4_Z_14_D_TRELLIS_FF_Q.Q
    Info:    routing  3.74  4.13 Net u_shell.u_mac.src_port_LUT4_Z_14_D[1] (82,86) -> (83,21)
    Info:    routing  3.10  7.41 Net u_shell.src_port[12] (83,21) -> (83,83)
    Info:      setup  0.00 10.40 Source u_shell.u_regs.group_held_TRELLIS_FF_Q_12.DI
    Info: 1.48 ns logic, 8.92 ns routing

The rest, at 7.5 to 8.9 ns, are the reset LUT of the shell's top level driving
LSR inputs in several regions, the shell's stream input buffer, and single
link and timestamp events. These are combinational paths between units of the
shell, which the shell-only build placed anywhere could keep short. They need
the RTL: a read-back taken before the mask or a register behind it, and a
registered reset copy per region. Neither is part of this change.

With the register file beside bank 4, the SPI budget gains margin. The I/O
budgets of `flow/io_budget.py` pass on the routed delays of all four seeds
(MOSI latest sample 10.66 to 10.85 ns after SCK rise, margin 9.16 to 9.34 ns,
6.18 to 6.46 ns before). The longest routed nets between an I/O cell and a
region are 2.2 to 2.7 ns for the HyperRAM and 0.9 to 1.5 ns for the MAC.
The `reset_n` input runs 6.1 to 7.6 ns to the left link blocks, which is
asynchronous.

Commands, in the work tree:

    make synth-shell
    make -j2 synth-a synth-b
    python3 flow/ooc.py --work build/ooc_regions12 --only shell --seeds 1 2 3 4 --jobs 4 --timeout 3600
    python3 flow/ooc.py --work build/ooc_before_anywhere --only shell --no-shell-regions --seeds 1 2 3 4 --jobs 3 \
      --timeout 3600 --shell <shell netlist of commit 4416617> --netlist-a <its variant A> --netlist-b <its variant B>
    python3 flow/io_budget.py build/ooc_regions12/shell_a/seed<N>/io_delays.txt
    python3 tests/run.py --build build/t --only eth_mac --only eth_mac_spec
    python3 -m pytest -q tests/flow/test_ram_dp.py tests/flow/test_ooc.py tests/flow/test_floorplan.py

A run of four seeds took 4 minutes 51 seconds in the regions (up to 11 minutes
in runs 5 to 11) and 5 minutes 39 seconds anywhere on the die with three at once.
Runs 12 and before ended with exit status 1 (`ooc: 4 clocks or runs missed`)
and 0.

Not run or not checked:

* `core_clk` is not met in the regions (known issue 2).
* The core's regions were only moved out of the shell's way. With the shell at
  about half fill the merger, the decoders and four slices are over their
  regions (`doc/floorplan.rst`, Fill), so no full-size run was made.
* Hold is not reported out of context, and the netlist tests were not run with
  the new DP16KD model.
