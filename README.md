# dursey-ofdm

dursey-ofdm is the transmit half of a handset emulator: a twelve-stream,
multi-numerology uplink OFDM modulator for the LFE5U-85F in the CABGA554
package. The host loads index grids and slot descriptors over RGMII into two
32-bit SDR SDRAMs. Four clusters, each an IFFT engine shared by three
streams, turn the grids into twelve streams of 12-bit I and Q at 30.72 Msps,
which leave on twenty LVDS pairs to the DAC board.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | rates, content format, arithmetic, LVDS frame, clocks and timing |
| `doc/interface.rst` | top-level ports, pins and banks, PLL settings, register map |
| `doc/microarchitecture.rst` | units and the signals between them |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | tool figures and the record of each run that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs every check listed in `scripts/checks.py` and compares the failures
with `tests/known_misses.txt`. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make synth` | Yosys synthesis of the whole design |
| `make pack` | nextpnr-ecp5 pack for the LFE5U-85F CABGA554 |
| `make full` | the full-size runs: place and route on four seeds, reports, bitstream |
| `make model` | the host-protocol models (rumur, outside CI) |
| `make model-negative` | the broken protocol variants, each of which must be caught |

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus Verilog and Python 3 with NumPy and pytest. `build/` holds every
generated file.

## Status

Figures below come from commit (none yet).

## Known issues

| Item | Reason |
|---|---|
| Ethernet host port | not built yet; the top-level testbench writes registers through a bus-functional model of the host port and preloads the SDRAM models |
| Clock supervision | not built in full yet |
