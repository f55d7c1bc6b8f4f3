# Place and route 19: receiver compares a stage early, grade 7

`make synth` and `scripts/run_full.sh 7 build/full` ran on a clean clone
of commit `141ba90`, without `ALLOW_FAIL`, from 19:38. Its RTL is that of
every later commit up to the one that records this run. It is run 18's
design with the receiver's SFD and preamble compares moved to the host
port's first receive stage, so that they travel with the byte as two
flags. Run 18 had missed `clk_eth_rx` on four of its seven finished seeds,
every time on a path from the second receive stage beside the RGMII pins
through those compares and the receiver's state logic into its FIFO
write address enable (runs/pnr-18-grade7.md). Beside the four seeds of
`run_full.sh` (the committed seed 2 and seeds 3 to 5), seeds 1 and 6 ran
with `scripts/run_pnr.sh 7 SEED` on the same netlist.

## Result

Every seed of the rule met every clock and every post-route check, so
the run passes and signs off the final RTL at grade 7. Seeds 1 and 6,
outside the rule, passed as well:

```
committed seed 2: pass, other seeds passing: 3 of 3
```

| Clock | Target (MHz) | Seed 2 (committed) | Seed 3 | Seed 4 | Seed 5 | Seed 1 | Seed 6 | Run 18, seed 2 |
|---|---|---|---|---|---|---|---|---|
| `clk_dp` | 92.17 | 109.34 | 106.75 | 99.58 | 103.73 | 108.96 | 112.03 | 110.44 |
| `clk_sys` | 125.00 | 133.33 | 137.72 | 138.66 | 129.77 | 140.00 | 132.91 | 139.92 |
| `clk_eth_rx` | 125.00 | 153.87 | 152.09 | 135.63 | 152.44 | 148.15 | 141.80 | 128.07 |
| `clk_ctl` | 62.50 | 125.85 | 124.12 | 132.08 | 119.60 | 128.45 | 126.25 | 117.15 |
| `clk_out` left, right | 138.27 | 202.31, 215.05 | 213.77, 218.77 | 216.59, 206.36 | 203.13, 204.08 | 201.61, 234.85 | 202.31, 205.63 | 213.81, 194.29 |

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 153.87 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_dp': 109.34 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 125.85 MHz (PASS at 62.50 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 133.33 MHz (PASS at 125.00 MHz)
22 clock-domain pairs, 0 outside their bound or unlisted
```

`clk_eth_rx` now has 7.8% to 18.8% of its period in hand on the six
seeds, where run 18 missed by up to 10%. Its worst path no longer
starts beside the pins: on seed 4 it runs inside the receiver from its
copy of `rx_valid` to the frame position's enable, 7.37 ns with 6.29 ns of
routing, and on seed 2 from the frame position.

On all six seeds `post_route_failures.txt` reads "none" and the crossing
report reads "22 clock-domain pairs, 0 outside their bound or unlisted".
The post-route figures of the committed seed:

| Check | Seed 2 |
|---|---|
| SDRAM read capture at 0.75 ns | setup 0.142 ns, hold 0.223 ns |
| `clk_mem_read` to `clk_sys` transfer | margins 1.168 and 4.325 ns |
| RGMII receive, transmit | 0.464 / 0.202 ns, 0.123 / 0.123 ns |
| DAC pairs | setup 0.238 ns, hold 0.146 ns, edge-clock pulse width margin 0.283 ns |
| Boundaries of the two connectors | worst 3.162 ns apart against 32.552 ns |
| Frame-sync capture | setup 0.908 ns, hold 0.579 ns |
| Hold, least slack after 0.2 ns assumed tree skew | 0.130 ns on every domain but the reference's (0.366 ns) |

Hold is least on seeds 1, 5 and 6, 0.002 ns (on seed 5 on `clk_dp`, an
IFFT feedback flip-flop into its delay line's DP16KD data input, on seeds
1 and 6 on `clk_sys`), and 0.074 ns on seed 3, on `clk_dp`.

The design uses 62,036 of 83,640 LUT cells, 60,026 flip-flops, 166 DP16KD
and 104 MULT18X18D. Synthesis took 5 min 42 s. Placement of seed 2 took
821 s and router1 1,787 s (seed 3: 703 s and 1,204 s, seed 4: 836 s and
727 s, seed 5: 744 s and 1,853 s, seeds 1 and 6: 3,216 and 3,279 s of
router1), with six nextpnr processes, the netlist
bench with the real host port and the release checks running beside them.
The placement of seed 2 is in `runs/img/pnr-19-grade7.png`.

## Where the worst paths are

The worst `clk_dp` path of seeds 2 to 5 runs from the left side's
frame-sync event register into its start-up logic (`sync_slip` into
`divider_reset`), 9.15 ns with 7.65 ns of routing on the committed seed
and 10.04 ns on seed 4, the path that run 17's committed seed had too.

No seed stalled in placement.
