# One cluster out of context at grade 8

Every run below is `make back-ooc BACK_SEED=n` (with `BUILD` pointed at a
separate folder so that two seeds could run side by side). It synthesizes
`cluster` with `synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static`, with `clk_dp` constrained to 123 MHz and `clk_sys` to 167 MHz,
a third above 92.16 and 125 MHz. The grid rings, mapper and IFFT engine
were the other units' working-tree versions at the time of each run, so
their share of the figures moves as those units change.

## Runs

| Run | Seed | Change since the run before | clk_dp (MHz) | Worst clk_dp path |
|---|---|---|---|---|
| 1 | 1 | first whole cluster | 114.74, fail | ring loader, scheduler admissibility, `start`, mapper, ring loader |
| 2 | 1 | scheduler decision registered, stream buffers without collision logic | 108.00, fail | playout position, 15-bit stamp compare, symbol-begin enables |
| 3 | 1 | stamp compares registered a cycle early | 109.33, fail | sine table output, sign and clamp |
| 4 | 1 | sine table output registered | none | static placer stopped by hand after 33 minutes, RAM overlap stuck at 15.4% |
| 5 | 2 | none | 116.84, fail | factor engine stream pick, `start + cp_len`, wrap at 30,720 |
| 6 | 2 | subframe wrap given its own state | none | static placer stopped by hand after about 7 minutes, RAM overlap stuck at 20.5% |
| 7 | 1, 3 | none | 128.93, 134.63 | IFFT engine multiplier address, start handshake into the ring loader |
| 8 | 1, 3, 2 | queue entry stored field by field | 126.09, 132.56, 123.76 | start handshake into the ring loader, playout symbol-begin enables, playout position compare |
| 9 | 2, 4, 5 | position + 1 kept in its own register | 124.41, 129.30, 125.64 | IFFT engine multiplier address, start handshake into the ring loader, playout symbol-begin enables |
| 9 | 1, 3 | same netlist | none | static placer stopped by hand after about 5 minutes, RAM overlap stuck at 20.5% |
| 10 | 4 | status bits assigned one by one, no change in logic | 129.77 | start handshake into the ring loader |

## Causes and fixes

The first run failed on `start`, which the scheduler formed combinationally
from its room adders and deadline compares. The mapper's start logic and the
ring loader therefore sat behind the scheduler's carry chains. The scheduler
now registers admissibility from the room that the next cycle will have,
so `start` is `ready_next` gated by a register and an admission still falls
on its exact cycle. The self-check's admission cycles did not move.

Run 2 failed in the playout. In the tick cycle it added one to the sample
position, compared the result with the next symbol's 15-bit stamp and
drove the clock enables of every symbol register from that. The position
moves only on ticks, so both stamp compares are now registered a cycle
early. The idle start waits for the cycle before `sample_ce`, when its
compare has seen the latest position. Run 8 on seed 2 still showed the
increment and wrap in front of the compare, so run 9 keeps `position + 1`
in its own register.

Run 3 failed on the sine table. Its block RAM output has a 4.10 ns
clock-to-output delay in the timing model and fed the sign and clamp
directly:

    clk-to-q 4.10 4.10 u_playout.u_factor.u_sine.rom.0.0
    setup    0.00 9.15 u_playout.u_factor.sine_TRELLIS_FF_Q_16

The output is now registered, which costs one cycle per symbol factor.
Run 5 then showed the factor engine's idle state doing the stream pick,
the addition of stamp and prefix length, and the wrap at 30,720 in one
cycle. The wrap now has its own state.

The static placer did not converge in four runs (seed 1 of run 4, seed 2
of run 6, seeds 1 and 3 of run 9). Each time the block RAM overlap stopped
falling while the iterations ran on. The same netlists placed on other
seeds in under five minutes. No fix was made, and those runs were stopped
by hand, so a release run of the cluster may need a seed search.

In run 9 the back of the cluster is no longer the limit on two of the
three seeds. On seed 4 the worst path is the start handshake, which leaves
the scheduler's registers through two LUT levels and then passes six LUT
levels of the ring loader:

    clk-to-q 0.40 0.40 u_scheduler.admit_LUT4_Z_C_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q
    logic    0.18 2.40 u_front.point_mapper.start_stream_LUT4_Z
    logic    0.18 7.03 u_front.rings.loader.p4_used_LUT4_C
    Info: Max frequency for clock  'clk_dp': 129.30 MHz (PASS at 123.00 MHz)

On seed 5 it is the playout's symbol-begin enable (7.96 ns), and on seed 2
the engine's multiplier address (8.04 ns, of which 5.88 ns routing). Run 10
repeated seed 4 on the final files and ended on the same handshake.

## Utilization against the plan

The units alone, from `synth_ecp5 -nowidelut` of each module (LUTs count a
carry cell as two):

| Unit | LUTs, plan | LUTs, built | Block RAMs, plan | Block RAMs, built | Multipliers, plan | Multipliers, built |
|---|---|---|---|---|---|---|
| Symbol scheduler | 600 | 756, plus 60 distributed RAMs of 16 x 4 bits | 0 | 0 | 0 | 0 |
| Stream buffers, prefix, phase and window stage | 1,800 | 1,926 | 25 | 27 | 6 | 6 |

The stage splits into the stream buffers (213 LUTs, 24 block RAMs) and the
playout (1,713 LUTs, 3 block RAMs, 6 multipliers). The rotation factor
engine inside the playout takes 528 LUTs and the sine table's block RAM.
The plan has no suffix store and no window table, which take one block RAM
each, and its scheduler figure has no forecast walker or playout queue.
The whole cluster in run 9 used 11,844 `TRELLIS_COMB`, 10,776
`TRELLIS_FF`, 182 `TRELLIS_RAMW`, 39 `DP16KD` and 26 `MULT18X18D`.

## Not checked

nextpnr-ecp5 reports no hold figures in these runs, so hold is not
checked. The `clk_sys` to `clk_dp` paths of the Gray counts are crossings
and are not judged here. Grade 7 was not run.
