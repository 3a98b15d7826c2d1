# SPI host timing and the MDIO master

The SPI budgets of review finding C2 failed on the routed shell and on run 19 of
`runs/pnr_a.md`. Two causes were found. MISO came from a `core_clk` register that
changed up to three cycles (30 ns) after the SCK falling edge, which cannot meet a
host that samples on the next rising edge after the shortest low time of 30 ns. The
MOSI budget counted two `core_clk` periods of sampling uncertainty, but a sample that
can be metastable is the one before the first clean edge, so one period plus the
setup time is the bound. With one period, the old MOSI path would have met its window
by 9.1 ns on the shell.

MISO is now launched from an I/O cell register on the falling SCK edge. That
register takes a bit which the `core_clk` logic sets while it handles the previous
falling edge. CS_N and MOSI are sampled in their I/O cells. SCK cannot be, because
nextpnr refuses an I/O cell flip-flop on a pad that also drives a clock, so its first
sample stays in the fabric. SCK is a sixteenth clock, with its two held crossings
from `core_clk` in `flow/crossings.tsv`.

## Runs

The routed shell sample was regenerated with the stand-in core, nextpnr 0.11.1,
seed 1 and the real LPF (6 min 16 s):

```
bash tests/cases/flow/make_samples.sh /tmp/regs_samples
python3 flow/io_budget.py tests/cases/flow/shell.io_delays
```

```
spi   MOSI sample after SCK rise, latest             13.440 ns in [-20.000,  20.000]  margin   6.560 ns  ok
spi   last SCK rise taken before CS_N rise           16.560 ns in [  0.000,     inf]  margin  16.560 ns  ok
spi   MISO change after SCK fall, at the pins         7.421 ns in [   -inf,  15.000]  margin   7.579 ns  ok
spi   MISO register input change after SCK fall, earliest  28.052 ns in [  3.821,  83.721]  margin  24.231 ns  ok
```

| SPI budget on the routed shell | Before | After |
|---|---|---|
| MOSI sample after SCK rise, latest, window ±20 ns | 20.937 ns, failed | 13.440 ns, met by 6.560 ns |
| MISO at the host | 38.001 ns against 35 ns, failed | change at the pins 7.421 ns against 15 ns; host keeps 8 ns of 30 ns |
| SPI registers in I/O cells | none | CS_N, MOSI and MISO |

`make pack-a` (11 min, both stages) and `make pack-b` packed `mosi_pin`, `cs_n_pin`
and the MISO register into SIOLOGIC cells of bank 4 (25 SIOLOGIC in all), and
promoted 16 clocks to global networks (16 DCCA, 15 in run 19), SCK among them. The
boundary check passed on both (499 and 563 nets).

| Yosys count | A before (README) | A after | B before (README) | B after |
|---|---|---|---|---|
| LUT4 | 46,620 | 46,776 | 48,483 | 48,639 |
| FF | 52,782 | 52,933 | 53,372 | 53,523 |
| CCU2C | 5,124 | 5,133 | 5,301 | 5,310 |

The "before" figures are from commit db67dcf, several commits earlier, so the difference
of about 156 LUT4 and 151 flip-flops is only roughly that of the MDIO master and
its registers. `mdio` became a
bidirectional pad driven from a `$_TBUF_` (`mdio$iobuf_i` in the pack log), whose
enable reaches the pad through one inverting LUT in the routed shell.

`flow/check_crossings.py` on the same shell run found the `miso_next` crossing
within its 50 ns bound. It failed `core_clk` (84.57 MHz) and `eth_clk` (100.17 MHz),
as the shell-only build without regions did before. The `core_clk` path runs from
`write_data` through the GROUP_DELAY range compare and the refusal decode to the
enables of the group registers, with 9.0 of its 11.8 ns in routing. The crossing dump
does not see the LSR pin of an I/O cell, so the MISO clear from `core_clk` is argued
in `flow/crossings.tsv` and not checked.

The quick set (`python3 tests/run.py --quick --jobs 2`) passed, 24 of 24 benches,
among them `mdio_master` (44 checks), `mdio_regs` (28), `top_a` (246) and `top_b`
(268), and `pytest tests/flow` passed 49 cases.

The four-state run first failed on the variant A netlist: `mdc is x as reset
ends`. The MDC pin register has no reset, so that it can finish a pulse that a
reset cuts short, and the run starts every flip-flop unknown unless it is named as
one with a power-up value. `tests/netlist.py` now names it, and on the netlist of
commit 1faf71e the run passed:

```
python3 tests/netlist.py four-state --netlist build/synth/a/c2rx_top_a.json
PASS  four-state 74512 passed, 0 failed, exit 0 (1002 s)
```

Planted faults
were caught: MDC at 3.2 MHz, the turnaround sampled one bit early, a write
turnaround of 11, MDIO_COMMAND not refused while busy, and the next-word bit of MISO
taken one edge early. The MISO bit for the first read word set one falling edge
earlier was not caught, and is equivalent, because the fetched word does not change
in between.

## Not run

The full variants have not been placed and routed with these changes, so their SPI
figures and their clock results are not known. The four-state run was made on
variant A only, and the smoke test on the netlist has not run.
