# Place and route 17: the mends' decisions registered, grade 7

`make synth` and `scripts/run_full.sh 7 build/full` ran on a clean clone
of commit `6d3050b`, without `ALLOW_FAIL`, from 06:26. Its RTL is that of
every later commit up to the one that records this run. It is run 16's
design with the decisions of the mends taken off the paths they had
slowed (runs/unit-ooc-retimed.md). Beside the four seeds of `run_full.sh`
(the committed seed 2 and seeds 3 to 5), seeds 1 and 6 to 8 ran with
`scripts/run_pnr.sh 7 SEED` on the same netlist.

## Result

The committed seed 2 met every clock and every post-route check, with the
worst `clk_dp` path 10.5% inside its period, and seeds 3 and 5 did as
well, so the run passes: the committed seed and at least one other. Seeds
1 and 8 passed too. Seed 7 missed `clk_sys` by 0.7%, and seed 4 stalled in
the static placer's strict legalisation.

```
committed seed 2: pass, other seeds passing: 2 of 3
```

| Clock | Target (MHz) | Seed 2 (committed) | Seed 3 | Seed 5 | Seed 1 | Seed 8 | Seed 7 | Run 16, seed 1 |
|---|---|---|---|---|---|---|---|---|
| `clk_dp` | 92.17 | 101.81 | 107.63 | 101.38 | 107.99 | 113.97 | 107.84 | 92.69 |
| `clk_sys` | 125.00 | 129.07 | 133.40 | 127.36 | 138.27 | 133.67 | 124.07, missed | 140.55 |
| `clk_eth_rx` | 125.00 | 130.62 | 145.14 | 131.01 | 135.04 | 135.78 | 127.71 | 129.32 |
| `clk_ctl` | 62.50 | 132.57 | 126.06 | 131.65 | 130.96 | 127.55 | 128.27 | 121.54 |
| `clk_out` left, right | 138.27 | 215.98, 229.94 | 201.94, 197.16 | 214.18, 194.86 | 201.65, 195.85 | 212.68, 208.33 | 206.14, 215.42 | 204.92, 193.87 |

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 130.62 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_dp': 101.81 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 132.57 MHz (PASS at 62.50 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 129.07 MHz (PASS at 125.00 MHz)
22 clock-domain pairs, 0 outside their bound or unlisted
```

On seeds 1, 2, 3, 5 and 8 `post_route_failures.txt` reads "none" and the
crossing report reads "22 clock-domain pairs, 0 outside their bound or
unlisted". The post-route figures of the committed seed:

| Check | Seed 2 |
|---|---|
| SDRAM read capture at 0.75 ns | setup 0.142 ns, hold 0.223 ns |
| `clk_mem_read` to `clk_sys` transfer | margins 1.184 and 4.988 ns |
| RGMII receive, transmit | 0.464 / 0.202 ns, 0.123 / 0.123 ns |
| DAC pairs | setup 0.238 ns, hold 0.146 ns, edge-clock pulse width margin 0.283 ns |
| Boundaries of the two connectors | worst 3.162 ns apart against 32.552 ns |
| Frame-sync capture | setup 0.908 ns, hold 0.579 ns |
| Hold, least slack after 0.2 ns assumed tree skew | 0.002 ns on `clk_sys` (a grid fetch flip-flop into a staging DP16KD data input), 0.130 ns on `clk_dp` |

The design uses 61,967 of 83,640 LUT cells, 60,024 flip-flops, 166 DP16KD
and 104 MULT18X18D. Synthesis took 10 min 58 s. Placement of seed 2 took
997 s and router1 3,174 s (seed 1: 965 s and 4,095 s, seed 5: 752 s and
4,820 s, seed 3: 731 s and 6,041 s), with up to eight nextpnr processes and the release checks
running beside them. The placement of seed 2 is in
`runs/img/pnr-17-grade7.png`.

## Where the worst paths are now

On the committed seed the worst `clk_dp` path, 9.82 ns with 8.11 ns of
routing, runs from the left side's frame-sync event register into the
left side's start-up logic (`sync_slip`, `fault_pipe`, `out_hold`), the
path that run 14's committed seed had too. Seed 1's is the same path into
the divider reset, 9.26 ns. No worst `clk_dp` path of a finished seed
passes through the factor engine's stream pick, the increment choice or
the walker's take, where run 16's ran on every seed. Seed 7's `clk_sys`
miss runs from the host port's write address into host access's
`fill_slot` and the controller's `host_write_done`, 8.06 ns with 5.94 ns
of routing, a path the retiming does not touch.

## Committed seed and the stalled seeds

The run was first started on the netlist of `9dcd51d`. There seeds 1 and 3
stayed in strict legalisation for 15 minutes while seeds 2 and 4 to 7
left it within three minutes under the same load, and both were stopped.
A committed seed that does not place cannot sign anything off, so
`03d8b38` moved the committed seed to 2, before any seed had routed. That
netlist was then dropped without a routed result, because its playout
stage was 25 LUT4 over its tenth (runs/unit-ooc-retimed.md), and all of
its seeds were stopped. On the final netlist seed 1 placed at once and
seed 4 stalled; it was stopped after 15 minutes in strict legalisation
and counts as failed, and seed 8 was started in its place.

Seed 6 was still in router1 when this record was written, with about 400
arcs overused after 100 minutes, and was then stopped.

Not checked by this run: the clock-domain pair check and the hold check
read the report after nextpnr ends, so a seed that fails a clock in
nextpnr (seed 7) has no crossing report.
