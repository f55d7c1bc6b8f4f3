# Place and route 18: frame timing's missing-pulse gate, grade 7

`make synth` and `scripts/run_full.sh 7 build/full` ran on a clean clone
of commit `c616335`, without `ALLOW_FAIL`, from 17:19. Its RTL is that of
every later commit up to the one that records this run. It is run 17's
design with one more term on frame timing's missing-pulse flop, so that
the due point of a grid that a slip has abandoned is not judged. Beside
the four seeds of `run_full.sh` (the committed seed 2 and seeds 3 to 5),
seeds 1 and 6 to 8 ran with `scripts/run_pnr.sh 7 SEED` on the same
netlist.

## Result

The committed seed 2 met every clock and every post-route check, with the
worst `clk_dp` path 16.5% inside its period. None of seeds 3 to 5 met
every clock, so the run fails its rule of the committed seed and at least
one other:

```
committed seed 2: pass, other seeds passing: 0 of 3
```

Seed 1, outside the rule, met every clock and every post-route check too.
Seeds 4, 5, 6 and 8 missed `clk_eth_rx`, seed 6 `clk_sys` as well, and
seed 3 missed `clk_dp`.

| Clock | Target (MHz) | Seed 2 (committed) | Seed 3 | Seed 4 | Seed 5 | Seed 1 | Seed 6 | Seed 8 | Run 17, seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_dp` | 92.17 | 110.44 | 81.14, missed | 113.74 | 108.98 | 102.56 | 102.60 | 104.87 | 101.81 |
| `clk_sys` | 125.00 | 139.92 | 148.13 | 129.22 | 125.03 | 128.78 | 123.11, missed | 140.83 | 129.07 |
| `clk_eth_rx` | 125.00 | 128.07 | 128.92 | 113.66, missed | 124.10, missed | 128.75 | 121.45, missed | 117.07, missed | 130.62 |
| `clk_ctl` | 62.50 | 117.15 | 117.77 | 130.99 | 131.10 | 115.86 | 116.13 | 116.82 | 132.57 |
| `clk_out` left, right | 138.27 | 213.81, 194.29 | 203.83, 207.47 | 214.50, 219.73 | 212.04, 206.48 | 204.67, 205.21 | 219.78, 192.16 | 217.86, 194.82 | 215.98, 229.94 |

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 128.07 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_dp': 110.44 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 117.15 MHz (PASS at 62.50 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 139.92 MHz (PASS at 125.00 MHz)
22 clock-domain pairs, 0 outside their bound or unlisted
```

On seeds 1 and 2 `post_route_failures.txt` reads "none" and the crossing
report reads "22 clock-domain pairs, 0 outside their bound or unlisted".
The post-route figures of the committed seed are those of run 17 except
for the read transfer's upper margin and hold:

| Check | Seed 2 |
|---|---|
| SDRAM read capture at 0.75 ns | setup 0.142 ns, hold 0.223 ns |
| `clk_mem_read` to `clk_sys` transfer | margins 1.184 and 4.811 ns |
| RGMII receive, transmit | 0.464 / 0.202 ns, 0.123 / 0.123 ns |
| DAC pairs | setup 0.238 ns, hold 0.146 ns, edge-clock pulse width margin 0.283 ns |
| Boundaries of the two connectors | worst 3.162 ns apart against 32.552 ns |
| Frame-sync capture | setup 0.908 ns, hold 0.579 ns |
| Hold, least slack after 0.2 ns assumed tree skew | 0.002 ns on `clk_sys` (a grid fetch flip-flop into a staging DP16KD data input), 0.130 ns on `clk_dp` |

The design uses 62,045 of 83,640 LUT cells, 60,024 flip-flops, 166 DP16KD
and 104 MULT18X18D (run 17: 61,967 LUT cells). Synthesis took 5 min 23 s.
Placement of seed 2 took 691 s and router1 4,967 s (seed 1: 564 s and
2,644 s), with up to eight nextpnr processes, the two netlist benches and
the release checks running beside them. The placement of seed 2 is in
`runs/img/pnr-18-grade7.png`.

## The misses

Seeds 4, 5, 6 and 8 miss `clk_eth_rx` on the same path: from the host port's
second receive stage (`rx_stage`, placed at x 118 to 122 beside the RGMII
pins) through the receiver's state logic into the enable of its FIFO
write address, placed at x 101 to 104 near the top edge. The path has
four LUTs and 6.8 to 7.5 ns of routing (seed 4: 8.80 ns, 7.51 ns of it
routing). It is the receive path that missed in runs 14 to 16, for which
the receive FIFO beside the pins with a register stage towards `clk_sys`
is the known remedy (runs/pnr-14-grade7.md). Run 17 met it on every
finished seed, and this run's netlist differs from run 17's only in frame
timing, so the misses come from the placement of the receiver, not from
the change.

Seed 3 misses `clk_dp` on the datapath reset: `rst_dp` leaves its flop at
(100,26) and reaches the reset of the left side's `parity_probe`, a
falling-edge flop at (37,65), 6.16 ns with 5.35 ns of routing, against
the half period of 5.42 ns. No other seed's worst `clk_dp` path is a reset.

Seed 6 also misses `clk_sys` at 123.11 MHz, from the host port's write
address through host access's `fill_slot` into the controller's
`host_write_done`, 8.12 ns with 6.00 ns of routing, the path on which
seed 7 of run 17 missed.

On the committed seed the worst `clk_dp` path runs inside cluster 1's
factor engine, from `multiplier_n` through its sum carry chain. Seed 1's
is the left side's frame-sync event into its start-up logic, 9.75 ns, as
on run 17's committed seed.

## Stalled and unfinished seeds

Seed 7 stayed in strict legalisation for 16 minutes while the others left
it within five, and was stopped. It counts as failed. Seed 6 took 6,296 s
of router1, the longest of the run.

Not checked by this run: the clock-domain pair check and the hold check
read the report after nextpnr ends, so seeds 3, 4, 5, 6 and 8, which fail
a clock in nextpnr, have no crossing report.

## What follows

The run does not sign the design off. The committed seed's bitstream
meets every clock, but the rule asks for one more of seeds 3 to 5. The
receive path needs the remedy above, which changes the host port, and the
reset to the side's falling-edge probe needs a copy of `rst_dp` near each
side. Neither was made in this run. Run 19 (runs/pnr-19-grade7.md) took a
smaller step against the receive path, the receiver's byte compares moved
a stage ahead, and passed on every seed of the rule.
