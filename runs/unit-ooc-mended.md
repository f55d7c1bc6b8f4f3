# Units out of context on the mended design

The mends of the stream enables, the rotation factors, short frames, the
memory reset, the receive preamble, the DAC unlock decision and the
datapath events changed the scheduler, the playout stage and its factor
engine, the grid fetch, host access, the host receive side and the control
units. Each unit that holds one of those files was placed and routed alone
again, at grade 7 on seeds 1 and 2, on a clean clone of commit `39f82dd`,
whose RTL is that of run 16 (runs/pnr-16-grade7.md). Every run is the
unit's own make target with its seed variable and a build folder of its
own, five at a time beside the full-size seeds. The IFFT engine, the
cluster front and the LVDS sides were not changed and not run again.

| Unit (target) | Clock | Target (MHz) | Seed 1 | Seed 2 | Before the mends |
|---|---|---|---|---|---|
| whole cluster (`back-ooc`) | `clk_dp` | 123 | 119.55, missed | 123.67 | 125.1, 132.3 |
| scheduler (`scheduler-ooc`) | `clk_dp` | 123 | 163.91 | 157.31 | 160.7, 161.0 |
| playout stage (`playout-ooc`) | `clk_dp` | 123 | 136.50 | 134.19 | 137.8, 140.3 |
| grid fetch (`fetch-ooc`) | `clk_sys` | 166 | 170.33 | 172.98 | 169.4 |
| controller with host access (`sdram-ctrl-ooc`) | `clk_sys` | 166 | 171.38 | 177.87 | 168.9 to 174.8 |
| memory side (`memory-ooc`) | `clk_sys` | 166 | 163.3, missed | 166.2 | 162.2, 156.6 |
| host port (`host-ooc`) | `clk_sys` | 166 | 172.8 | 179.1 | 175.8 to 189.8 |
| host port (`host-ooc`) | `clk_eth_rx` | 166 | 187.4 | 184.6 | 196.2 to 205.4 |
| control units (`control-ooc`) | `clk_dp` | 123 | 159.59 | 157.95 | 148.4 to 159.9 |
| control units (`control-ooc`) | `clk_ctl`, `clk_sys` | 83, 167 | 135.54, 188.68 | 134.68, 192.72 | |

The whole cluster misses on seed 1. Its worst path there runs from the
playout's `s1_y` register to a multiplier 3.35 ns of routing away (X66/Y80
to X97/Y58), a placement that strays across the die. On seed 2 it meets by
0.5%, and its worst path goes from the scheduler's walk pointer through
the playout's entry pop and the new `stream_parked` test into the walk
shape register, logic that the enable mend added. The memory side's seed-1
path runs from host access's `word_next` into a `host_rd_valid` enable,
with 4.62 ns of its 6.12 ns in routing.

The grid fetch now meets on both seeds. The 163.69 MHz of its seed 1
after the short-frame mend came from a placement that the later parked-walk
commit `3734a06` moved.

## Commit lead, commit f1f8167

The commit lead changes the scheduler (the forecast starts on the commit,
and each stream's fit is a two-bit level) and frame timing (the commit
point and its register). Both units were placed and routed alone again at
grade 7 on the working tree of `f1f8167`, beside the full-size run 20:

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Before, seeds 1 and 2 |
|---|---|---:|---:|---:|---|
| scheduler (`scheduler-ooc`) | `clk_dp` | 123 | 162.36 | 168.52 | 167.17, 160.03 |
| control units (`control-ooc`) | `clk_dp` | 123 | 158.10 | 156.30 | 159.59, 157.95 |
| control units (`control-ooc`) | `clk_ctl`, `clk_sys` | 83, 167 | 144.93, 199.28 | 139.41, 212.68 | 135.54 and 188.68, 134.68 and 192.72 |

    scheduler-ooc: 1169 LUT4 (1227), 294 FF (299), clk 162.36 MHz (123)
    control-ooc: clk_dp      158.10 MHz (target 123) pass
    control-ooc: 2065 LUT4, 3956 FF placed

Every figure stays above its target with a third to spare. The whole
cluster was not placed alone again.
