# dursey-ofdm

dursey-ofdm is the transmit half of a handset emulator: a twelve-stream,
multi-numerology uplink OFDM modulator for the LFE5U-85F in the CABGA554
package, speed grade 8. The host loads index grids and slot descriptors over
RGMII into two 32-bit SDR SDRAMs. Four clusters, each an IFFT engine shared
by three streams, turn the grids into twelve streams of 12-bit I and Q at
30.72 Msps, which leave on twenty LVDS pairs to the DAC board.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | rates, content format, arithmetic, LVDS frame, clocks and timing, with the sections of `doc/spec/` |
| `doc/interface.rst` | top-level ports, pins and banks, PLL settings, register map, outcomes of colliding requests |
| `doc/microarchitecture.rst` | units and the signals between them |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/verification.rst`, `doc/verification-top.rst` | the testbenches and what they cover |
| `runs/` | tool figures and the record of each run that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs every check listed in `scripts/checks.py`, in stages and side by
side, and compares the failures with `tests/known_misses.txt`. A listed miss
that starts passing fails the run until it is removed from the list. The
last line reads `checks: N passed, M failed`. On this machine a clean
checkout took 16 minutes before the three longer top-level cases got their
own time limit, which may add about eight.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make synth` | Yosys synthesis of the whole design |
| `make pack` | nextpnr-ecp5 pack for the LFE5U-85F CABGA554 |
| `make pnr` | place and route of one seed with the floorplan, reports and bitstream |
| `make full` | the full-size runs: the committed seed and three others side by side |
| `make model-test`, `make model-evm` | the bit-exact model's tests and its EVM record |
| `make model` | the host-protocol models (rumur, outside CI) |
| `make model-negative` | the broken protocol variants, each of which must be caught |
| `make tb-top-fullload` | a whole frame at full load (outside CI) |

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus Verilog and Python 3 with NumPy and pytest. `.ci/run` installs NumPy
and pytest with pip where they are missing and fails if a tool is missing.
`build/` holds every generated file.

## Status

The test figures below come from commit `5b27ee2`, the unit and place-and-route figures from the runs named.

Met:

- The bit-exact model stays below -50 dB EVM on every judged symbol at every
  size, load and numerology transition, worst -57.1 dB (runs/model-evm.md).
  The nominal level is 361 LSB RMS, lowered from the 455 LSB first planned,
  because at 455 LSB some full-load symbols clip and miss the limit.
- The IFFT engine, the cluster and the LVDS sides match the model sample for
  sample in their unit testbenches (`tb-ifft`, `tb-cluster`, `tb-framer`).
- At the top level every stream is compared at the LVDS pins with the model,
  sample for sample, and these cases pass: `tb-top-mix` (each cluster on a
  different mix), `tb-top-numerology`, `tb-top-dmrs`, `tb-top-oneblock`,
  `tb-top-swap` (playlist swap under every mix), `tb-top-framesync` (early,
  late and missing pulses, a slip handled like a relock) and
  `tb-top-latency` (twenty resets and relocks at random times, frame marker
  at the same bit on both sides every time). `tb-top-xcheck` shows no
  unknown control output after reset in a four-state run.
- Both Murphi models of the host protocol finish without error, and the nine
  broken variants are each caught (doc/spec/host-protocol.rst). The host
  port plays all twelve counterexample cases in its testbench.
- The whole design synthesizes and packs: 34,357 LUT4, 8,425 CCU2C, 809
  distributed RAMs, 54,872 flip-flops, 165 DP16KD and 104 MULT18X18D.
- Out of context at grade 8 every unit but the host port meets its clock with
  a third to spare: IFFT engine 167 MHz, cluster front 146 to 164 MHz,
  whole cluster 124 to 130 MHz, LVDS sides 202 MHz on `clk_dp` and 274 MHz
  on `clk_out` (runs/*-ooc.md).
- The constraints check compares the LPF and both PLLs with the pin, clock
  and PLL tables and catches sixteen planted constraint faults. CI also runs
  the planted-fault table and catches each fault.

Open:

- Whole-design place and route does not yet finish with the real design
  (runs/pnr-02-grade8.md). The earlier run on a netlist whose memory side
  had been removed met every clock (runs/pnr-01-grade8.md).
- The grade-7 move and the Doppler release are not started.

## Known issues

| Item | Reason |
|---|---|
| Whole-design routing at grade 8 | router1 stalled with 68,000 arcs left and router2 with about 600 overused wires after an hour; placement estimates gave `clk_dp` 68 MHz and `clk_sys` 81 MHz (runs/pnr-02-grade8.md) |
| Host port timing | out of context it reaches 101 MHz on `clk_sys` and 114 MHz on `clk_eth_rx` against 125 MHz (runs/host-ooc.md) |
| `tb-top-resets` | fails: a reset's mute and the register defaults after a reset differ from what the case expects (`tests/known_misses.txt`) |
| Full-load case, grid wait and SDRAM busy fraction | `tb-top-fullload` is written but has not been run |
| Four seeds, hold report, line coverage, netlist simulation | not run |
| RGMII interface budget | not written |
| Unit sizes against the customer's estimates | IFFT engine 6,657 LUT4 against 6,500, cluster front 1,195 against 1,000, scheduler 756 against 600, playout stage 1,926 against 1,800, host port about 4,000 against 3,000, and 2 EBRs more per cluster than planned (window table and suffix store) |
| Tests not yet written | a ring synchronizer that samples each Gray bit at a random one of two cycles, reference loss at ten points across a frame, a swap with a one-block stream beside full-grid streams |
| Edge-clock crossing margins | nextpnr gives zero delay to ECLKSYNCB, CLKDIVF, the bridge and DCCA, and the STOP setup and hold of 0.3 ns are assumed (doc/spec/output.rst) |
