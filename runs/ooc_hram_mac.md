# Out-of-context timing of the HyperRAM controller and the MAC

Each unit was synthesized and placed alone with every clock at a third above its nominal rate: `hram_clk`, `hram_clk90` and the RWDS strobe (`hr_rwds`) at 133 MHz, `eth_clk`, `eth_clk90` and `eth_rx_clk` at 167 MHz, and `clk` at 133 MHz in both units. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used, with `--placer static` and seeds 1, 2 and 3.

Both units contain I/O cells (`IDDRX1F`, `ODDRX1F`, `DELAYG` and tristate pins), which nextpnr cannot pack without I/O buffers. For these runs the cells were replaced by fabric stand-ins with the same clocking: `IDDRX1F` by a rising-edge and a falling-edge flip-flop followed by two rising-edge flip-flops, `ODDRX1F` by two rising-edge flip-flops whose outputs are XORed, `DELAYG` by a wire, and each tristate buffer by a 2-input AND LUT. The figures therefore cover the fabric logic. The I/O cell timing and the pad paths are not covered.

```
export TMPDIR=/tmp
yosys -p 'read_slang io_stubs.sv rtl/common/{sync_bits,reset_sync,crossing_reset,pulse_sync,async_fifo}.sv \
    rtl/shell/hram_capture.sv rtl/shell/hyperram_ctrl.sv --top hyperram_ctrl; synth_ecp5 -nowidelut -top hyperram_ctrl; \
    techmap -map tbuf_map.v; stat; write_json hram.json'
yosys -p 'read_slang io_stubs.sv rtl/common/{sync_bits,reset_sync,crossing_reset,pulse_sync,async_fifo,handshake_sync,ram_dp}.sv \
    rtl/shell/eth_crc.sv rtl/shell/eth_rx.sv rtl/shell/eth_tx.sv rtl/shell/eth_mac.sv --top eth_mac; \
    synth_ecp5 -nowidelut -top eth_mac; techmap -map tbuf_map.v; stat; write_json mac.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed <n> \
    --json <unit>.json --sdc <unit>.sdc --report <unit>.report.json
```

The SDC files set one period per clock net (`create_clock -period 7.519` for the 133 MHz nets, `-period 5.988` for the 167 MHz nets), because `--freq` applies one target to every clock of a unit.

## Results

| Unit | LUT4 | CCU2C | LUT RAM | FF | EBR | TRELLIS_COMB | Clock | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `hyperram_ctrl` | 313 | 68 | 20 | 588 | 1 | 670 | `hram_clk` | 185.4 | 178.1 | 186.4 | 133 |
| | | | | | | | `hram_clk90` | 544.7 | 390.3 | 542.3 | 133 |
| | | | | | | | `hr_rwds` | 351.4 | 370.8 | 378.1 | 133 |
| | | | | | | | `clk` | 172.0 | 163.5 | 161.2 | 133 |
| `eth_mac` | 2,181 | 145 | 31 | 3,101 | 4 | 2,760 | `eth_clk` | 180.5 | 174.5 | 178.1 | 167 |
| | | | | | | | `eth_rx_clk` | 185.5 | 178.2 | 187.6 | 167 |
| | | | | | | | `clk` | 185.8 | 186.2 | 180.9 | 133 |

Fmax is in MHz. LUT4, CCU2C, LUT RAM (TRELLIS_DPR16X4) and FF are the Yosys counts with the real I/O cells (8 `DELAYG`, 8 `IDDRX1F` and 11 `ODDRX1F` in the controller, 5 `IDDRX1F` and 6 `ODDRX1F` in the MAC). TRELLIS_COMB is the nextpnr utilisation of the stand-in run, which adds the stand-in LUTs. Seed 1 report lines:

```
hyperram_ctrl  Info: Max frequency for clock    'hr_rwds': 351.37 MHz (PASS at 133.01 MHz)
hyperram_ctrl  Info: Max frequency for clock        'clk': 172.00 MHz (PASS at 133.01 MHz)
hyperram_ctrl  Info: Max frequency for clock 'hram_clk90': 544.66 MHz (PASS at 133.01 MHz)
hyperram_ctrl  Info: Max frequency for clock   'hram_clk': 185.36 MHz (PASS at 133.01 MHz)
eth_mac        Info: Max frequency for clock 'eth_rx_clk': 185.49 MHz (PASS at 167.00 MHz)
eth_mac        Info: Max frequency for clock        'clk': 185.80 MHz (PASS at 133.01 MHz)
eth_mac        Info: Max frequency for clock    'eth_clk': 180.47 MHz (PASS at 167.00 MHz)
```

Against the estimates of the requirements, the controller uses about 670 LUTs for 1,500 and 1 EBR for 4, and the MAC about 2,760 LUTs for 2,800 and 4 EBRs for 6. Most of the MAC's flip-flops hold the configuration on both sides of its two crossings (1,000), the frame header (496) and the receive field window (336).

## Failed attempts and fixes

The first MAC run, with `--freq 167` for all clocks, failed on two clocks:

```
ERROR: Max frequency for clock 'eth_rx_clk': 151.79 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'eth_clk': 135.34 MHz (FAIL at 167.00 MHz)
```

The `eth_clk` path ran through a `MULT18X18D`, which Yosys had used for the slot base address (slot × 336). The base is now a case table in the loader and a sum of three shifts in the transmitter. The `eth_rx_clk` path was the whole ARP acceptance (FCS residue compare and six field compares) in one stage into the enable of the request register. The field compares, the length check and the FCS match are now registered while the frame runs on, which gave 185.7 MHz on `eth_rx_clk`.

The next runs moved the `eth_clk` limit several times. The 80-bit ARP address compare in front of the FIFO pop (136.0 MHz) was registered before the pop (165.8 MHz). The IPv4 checksum, a 10-way term select and a three-operand add with end-around carry in one cycle, was split into a registered term and a 20-bit sum with two folding rounds (179.4 MHz). After the own addresses were copied per frame, so that the checksum and the header always see the same `own_ip`, the header load enable became the limit (158.8 MHz). It now uses a registered copy of the header state, and the RTP sequence number is selected one cycle earlier (169.2 MHz).

Two `eth_rx_clk` runs failed in the same period. At 158.6 MHz the path ran through the ARP FIFO's full flag into the enable of the 160-bit request register, so the flag is now registered. At 165.9 MHz the path ran from the FIFO's write pointer through its full flag to the write enable of 40 LUT RAM cells (inside `rtl/common/async_fifo.sv`). The request register in front of the FIFO was removed, since the frame's field window holds still until the next frame's preamble has passed. That passed on seed 1 (189.0 MHz), but after the changes for the four-state simulation (enum assignments and array resets written out) seed 2 missed at 166.8 MHz on the same FIFO path. The address checks were then moved into the receive clock, with `own_mac` and `own_ip` crossed there by a second `handshake_sync`, so the FIFO carries only the sender's MAC and IP (80 bits, 20 LUT RAM cells instead of 40).

The last `eth_clk` limit (172.5 MHz on seed 1) was the loader's datagram completion, which selected the packet count and slot half by stream in the same cycle as the last word. Both are now registered when the packet's first word arrives, together with a flag for word 46, which gave the final figures.

| Clock | First run | Final run, seed 1 |
|---|---|---|
| `eth_clk` | 135.34 MHz (fail) | 180.47 MHz |
| `eth_rx_clk` | 151.79 MHz (fail) | 185.49 MHz |
| MAC `clk` | 158.35 MHz | 185.80 MHz |
| `hram_clk` | 194.89 MHz | 185.36 MHz |

The controller met its targets in every run. Its first runs failed before placement, for flow reasons: `flow/ooc.py` stops with `ERROR: IO 'hr_rwds' is unconstrained in LPF` (and `IO 'ts_word[31]'` for the MAC), a run with the real I/O cells and no LPF stops with `ERROR: DELAYG 'u_capture.g_dq[7].u_delay' must be connected directly to top level input or output`, and a run with the stand-ins but without the tristate map stops with `ERROR: cell type '$_TBUF_' is unsupported`.

## Not checked

Hold time is not reported. The I/O cells, the pad-to-register and register-to-pad paths and the RGMII and HyperBus interface budgets are not covered. The path from `hram_clk` to the falling edge of `hram_clk90` (7.5 ns for the CK enable) is a cross-clock path that nextpnr does not time, and the cross-domain paths that it lists (all flip-flop to flip-flop, 0.8 to 1.9 ns) are not checked against any constraint. The units were not placed in their floorplan regions.

## Register file and MAC paths of the first routed run

Run 19 of `runs/pnr_a.md` missed `eth_clk` at 66.56 MHz and `core_clk` at 67.48 MHz on paths that were mostly wire. The `eth_clk` path ran from the transmitter's state through the header load condition into the 496-bit header shift register. Its load and shift strobes were decoded from four flip-flops by LUTs that drove every header bit, so one net had 512 sinks. The `core_clk` path had 71 steps. It ran from the write address of the register file through the GROUP_DELAY range compare (`spi_regs.sv` line 171, a carry chain) and the refusal logic into the enables of the group registers, and from there to the MAC's configuration crossing at the far side of the die. Out of context the same path was the register file's worst, at 137.1 MHz:

```
spi_regs  Info:   clk-to-q  0.40  0.40 Source u_counters.host_index_LUT4_Z_7_C_TRELLIS_FF_Q.Q
spi_regs  Info:      logic  0.35  2.33 Source ts_busy_LUT4_C_Z_..._CCU2C_COUT$CCU2_COMB1.FCO   (spi_regs.sv:171)
spi_regs  Info:      setup  0.00  7.30 Sink dest_ip_LUT4_Z_38_C_TRELLIS_FF_Q.CE
```

The changes, each kept bit-exact on `eth_mac`, `eth_mac_spec`, the four register-port benches and `top_a` and `top_b`:

- The register file registers every write with its address decode, the GROUP_DELAY range checks and the other refusal conditions, and applies it one cycle later. A refusal now only gates the register that it concerns.
- The MAC registers its 419 configuration bits in `core_clk` before the held copy of the crossing, so the wire from the register file ends in a flip-flop with no logic.
- The header load and shift strobes are computed one cycle ahead as flip-flops, and each 8-byte group of the header takes its own copies of them and of the ARP flag (`eth_copy`, 22 flip-flops after synthesis; two ARP copies are removed because the first 16 bytes are the same in both layouts).
- The datagram buffer output is registered (`read_held`), and each word is read one cycle earlier.
- The job fields of the transmitter, the loader's write address and data, the receive CRC and the 336-bit field window have no reset. The reset net of the MAC's `eth_clk` side fell from 1,644 to 917 sinks in the synthesized netlist.
- The receive field window is filled one cycle behind the parser, and each 7 bytes take their own copy of its shift enable, which had 336 sinks.
- The loader's write address and data follow the head of the packet FIFO without waiting for a stall to clear, since the write enable alone decides whether they are used.

`python3 flow/ooc.py --only eth_mac spi_regs`, default seed, the same settings as `make ooc`:

| Unit | Clock | Commit c922246 | After | Target |
|---|---|---|---|---|
| `eth_mac` | `eth_clk` | 181.2 MHz | 181.7 MHz | 167 MHz |
| `eth_mac` | `eth_rx_clk` | 185.3 MHz | 203.3 MHz | 167 MHz |
| `eth_mac` | `clk` | 170.4 MHz | 182.6 MHz | 133 MHz |
| `eth_mac` | TRELLIS_COMB, TRELLIS_FF | 2,776, 3,130 | 2,364, 3,719 | |
| `spi_regs` | `clk` | 137.1 MHz | 141.1 MHz | 133 MHz |
| `spi_regs` | TRELLIS_COMB, TRELLIS_FF | 4,523, 2,398 | 4,483, 2,449 | |

The limits after the change are a block RAM read (4.26 ns clock to output) through the 4-way output select into `read_held` on `eth_clk` (5.51 ns), and the read decode from `fetch_address` into `fetch_data` on the register file (17 steps, 7.09 ns). A run between the last two changes, with the field window copies but the old loader, missed on the loader path from the FIFO head through the stall decision into the write address:

```
eth_mac   ERROR: Max frequency for clock    'eth_clk': 166.69 MHz (FAIL at 167.00 MHz)
```

That placement had put the same block RAM path at 5.5 ns as well, so the default seed moves `eth_clk` by about 15 MHz between netlists that differ in a few cells, and the figure above is one sample. The flip-flop count grew by the configuration copy (419), the copies and the event counts of the next section.

## Event counts and the receive reset

Each MAC event crossed to `core_clk` as a toggle, so two events of one kind less than about three `eth_clk` cycles apart could count as one. Each now crosses as a Gray-coded count (`eth_event_sync`, 5 bits for loader drops, 3 for the others). The receive side has its own reset, `eth_rx_rst_n`, from the reset pin and SOFT_RESET bit 11, and its crossing is reset as a unit with the MAC's `eth_clk` side.

`eth_mac_spec` gained two cases. One resets the receive domain alone while a reply waits behind a datagram and then sends a request in the first receive cycle after the release; the other sends 40 one-word packets on consecutive `core_clk` cycles. On a copy of the RTL with the loader-drop count narrowed to 1 bit (a toggle, as before) and the count of the dropped reply removed, the bench failed at both checks, and it passes on the RTL as committed (45 checks):

```
eth_mac_spec: FAIL RGMII receive reset in mid-traffic: 0 receive drops, expected 1 for the dropped reply
eth_mac_spec: FAIL loader drops on consecutive cycles: 20 loader drops counted for 40 one-word packets
```

## Not checked

The full design has not been placed and routed since these changes, so the run 19 figures stand until it is; `make synth-a` passed on them (LUT4 46,193 and TRELLIS_FF 53,422, against 46,620 and 52,782 in the CI run of commit db67dcf named in the README; the boundary check passed on 499 nets, and the netlist holds all 28 `eth_copy` flip-flops, 22 in the transmitter and 6 in the receiver). Hold is not reported out of context. Only the default seed was run. Nets with large fan-out remain: the configuration crossing's enables reach 420 flip-flops from one LUT on each side, two bits of the transmitter's job slot reach 266 and 143 inputs through the stream select of the job fields, and the prepare state 181.

## Training sequencer, not kept

In runs 51 and 16 (`runs/pnr_a.md`, `runs/pnr_b.md`) `hram_clk` fell to medians of 114.86 and 113.20 MHz, against 126.35 and 127.02 in the release, on the controller's retry wait after a failed training (`wait_count`, 17 inputs sharing one clock enable, 6 LUTs through its zero compare, the retrain request and the failed-state decode) and, on variant B, the window check. A change set every next-state condition of the training sequencer from its compare one cycle ahead and judged both windows before choosing. Every cycle at the ports stayed the same (the training monitor's log was identical before and after, 23 trainings and 285 tracking rounds), and the controller benches, the quick set and `top_a_hram_early` passed. In the shell-only build without boxes `hram_clk` stayed where it was (148.50 and 156.84 MHz before, 150.40 and 156.74 after, against 133.33), now limited by the serial unit's window write bus, and `core_clk` missed on seed 1 at 131.18 MHz on logic that the change did not touch. With no measurable gain the change was not merged. The reference run of run 52 then reached 132.14 MHz on `hram_clk` without it, so the fall of runs 51 and 16 came with that placement.
