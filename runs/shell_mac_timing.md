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

* The MAC target of 167 MHz out of context was not measured: `make ooc` was not run.
  In the shell-only build `eth_clk` meets 125 MHz on both seeds but stays below 167.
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
