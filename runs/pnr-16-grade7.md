# Place and route 16: the mended design at grade 7, final RTL

`make synth` and `scripts/run_full.sh 7 build/full` ran on a clean clone
of commit `10701d7`, without `ALLOW_FAIL`, from 16:22. Its RTL is that of
every later commit up to the one that records this run: the commits after
it change comments, tests and documents only. It is run 15's design with
the two RTL commits that came after it, `7c3ebeb` (the playout saves the
window suffix under the enable mask) and `3734a06` (a parked walk does not
rebase in the cycle after a swap is latched). Beside the four seeds of
`run_full.sh`, seeds 5 to 11 ran with `scripts/run_pnr.sh 7 SEED` on the
same netlist, to see how often a seed meets every clock.

## Result

The committed seed 1 and seed 3 met every clock and every post-route
check, so `run_full.sh` passes: the committed seed and at least one other.
Seed 11 passed as well. Seed 4 missed `clk_sys` and seed 9 missed
`clk_dp` and `clk_eth_rx`.

```
committed seed 1: pass, other seeds passing: 1 of 3
```

| Clock | Target (MHz) | Seed 1 (committed) | Seed 3 | Seed 4 | Seed 11 | Seed 9 | Run 15, seeds 1 / 4 |
|---|---|---|---|---|---|---|---|
| `clk_dp` | 92.17 | 92.69 | 93.08 | 98.82 | 103.05 | 88.27, missed | 105.78 / 94.41 |
| `clk_sys` | 125.00 | 140.55 | 136.46 | 121.43, missed | 136.33 | 131.16 | 138.06 / 137.34 |
| `clk_eth_rx` | 125.00 | 129.32 | 125.64 | 134.84 | 133.17 | 117.51, missed | 123.02 missed / 127.02 |
| `clk_ctl` | 62.50 | 121.54 | 125.16 | 130.99 | 127.63 | 128.65 | 113.56 / 127.94 |
| `clk_out` left, right | 138.27 | 204.92, 193.87 | 206.14, 192.60 | 217.44, 196.27 | 214.50, 210.04 | 231.64, 193.76 | 214.27, 204.04 / 211.37, 196.35 |

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 129.32 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_dp': 92.69 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 121.54 MHz (PASS at 62.50 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 140.55 MHz (PASS at 125.00 MHz)
22 clock-domain pairs, 0 outside their bound or unlisted
```

On seeds 1, 3 and 11 `post_route_failures.txt` reads "none" and the
crossing report reads "22 clock-domain pairs, 0 outside their bound or
unlisted". The post-route figures of the committed seed:

| Check | Seed 1 |
|---|---|
| SDRAM read capture at 0.75 ns | setup 0.142 ns, hold 0.223 ns |
| `clk_mem_read` to `clk_sys` transfer | margins 1.059 and 4.947 ns |
| RGMII receive, transmit | 0.464 / 0.202 ns, 0.123 / 0.123 ns |
| DAC pairs | setup 0.238 ns, hold 0.146 ns, edge-clock pulse width margin 0.283 ns |
| Boundaries of the two connectors | worst 3.162 ns apart against 32.552 ns |
| Frame-sync capture | setup 0.908 ns, hold 0.579 ns |
| Hold, least slack after 0.2 ns assumed tree skew | 0.130 ns (0.002 ns on seeds 3 and 11, `clk_sys`) |

The design uses 62,095 of 83,640 LUT cells, 59,727 flip-flops, 166 DP16KD
and 104 MULT18X18D. Placement of seed 1 took 1,063 s and router1
3,876 s; seed 3 took 1,044 s and 6,813 s, with the machine running eight
nextpnr processes and the simulations of the release checks beside them.
The placement of seed 1 is in `runs/img/pnr-16-grade7.png`.

## Seeds that did not finish

Seeds 2, 6, 7 and 8 stalled in the static placer's strict legalisation,
as run 15's seed 3 and run 13's seed 2 did. The other seeds left that step
within five minutes; these four were stopped after 17 minutes in it, and
seeds 9 to 11 were started in their place. Seed 10 was stopped after
6,701 s of router1 with 9,690 arcs still overused, to free the machine
for CI, and seed 5 after 10,014 s of router1 with 3,543 arcs still
overused, once the run had passed.

## What it decided

The final RTL closes at grade 7 on the committed seed, so the mends cost
no clock. The margin left on `clk_dp` is small, however. On every finished
seed the worst `clk_dp` path runs through the factor engine's stream pick
and the `increment_switch` test into `step_increment`, most often from the
scheduler's walk pointer, the path that the rotation-factor mend added. On
seed 9 the placer put part of the switch logic at X57/Y53, at the inner
corner of cluster 0's quadrant, and the path reached 11.33 ns with
9.62 ns of routing. Registering the switch
decision a cycle ahead in the factor engine is the next step if a later
change loses this margin. `clk_eth_rx` passed on four of five finished
seeds, on the receive path of runs 14 and 15. Seed 4's `clk_sys` miss is a
grid fetch path from a walk's context through the new `frame_ahead` test
of a returning stream into `new_phase`, with a LUT placed at X52/Y50, in
the middle of the die, 2.92 and 2.37 ns of routing away from both ends.
