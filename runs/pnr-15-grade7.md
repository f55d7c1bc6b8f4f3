# Place and route 15: the mended design at grade 7

`make synth` and `scripts/run_full.sh 7 build/full` ran on a clean clone
of commit `95250f6`, without `ALLOW_FAIL`, from 10:57. That commit holds
the mends of the stream enables, the rotation factors at a settings
change, the short-frame frame limit, the memory reset that waits for
acknowledged writes, the SFD-first receive frame, the held DAC unlock
decision and the datapath events kept over a restart. Two later commits
change RTL and were not laid out: `7c3ebeb` (the playout saves the window
suffix under the enable mask, one line) and `3734a06` (a parked walk does
not rebase in the cycle after a swap is latched, five lines of
`grid_fetch.sv`).

## Result

Seeds 1 and 4 finished. Seed 2 was still in router1 after more than three
hours, and seed 3 stalled in the static placer's strict legalisation, as
run 13's seed 2 did.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 4 | Run 14, seeds 1 / 3 / 4 |
|---|---|---|---|---|
| `clk_dp` | 92.17 | 105.78 | 94.41 | 102.16 / 109.65 / 116.05 |
| `clk_sys` | 125.00 | 138.06 | 137.34 | 138.91 / 132.42 / 130.24 |
| `clk_eth_rx` | 125.00 | 123.02, missed | 127.02 | 122.52 / 121.45 / 112.15, missed |
| `clk_ctl` | 62.50 | 113.56 | 127.94 | |
| `clk_out` left, right | 138.27 | 214.27, 204.04 | 211.37, 196.35 | |

Seed 4 met every clock and wrote a bitstream, and its crossing report
reads "22 clock-domain pairs, 0 outside their bound or unlisted". On seed
1 nextpnr stopped on the `clk_eth_rx` miss, so no bitstream and no
crossing report were written. On both seeds `post_route_failures.txt`
reads "none": the SDRAM phy windows at the 0.75 ns read phase, RGMII, the
DAC connector (width margin 0.283 ns), the frame-sync capture (setup
0.908 ns, hold 0.579 ns) and hold (0 failing) passed.

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 127.02 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_dp': 94.41 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 137.34 MHz (PASS at 125.00 MHz)
Info: Router1 time 2088.59s
```

Placement took 1,082 s (seed 1) and 1,125 s (seed 4), and router1 8,843 s
and 2,089 s. The placement of seed 4 is in `runs/img/pnr-15-grade7.png`.
The design used 62,049 of 83,640 LUT cells, 59,727 flip-flops, 166 DP16KD
and 104 MULT18X18D.

## What it decided

The grade-7 sign-off still fails on the committed seed, on `clk_eth_rx`
by 1.6%, the same receive path as run 14. One other seed meets every clock.
The mends did not cost timing elsewhere. The receive-side move of run 14's
floorplan trial, with a register stage between the receive parser and
its `clk_sys` consumers, is still the next step, and the two later RTL
commits need a run of their own.
