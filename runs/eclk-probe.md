# Edge-clock reach of the DAC PLL

Made by `make eclk-probe` on checkout `d541761` with the output files of this record added (working tree not clean). The probe design is `rtl/output/flow/eclk_probe.sv`: the DAC PLL with the settings of the PLL table (30.72 MHz in on W2/W3, VCO 552.96 MHz, `CLKOP` 92.16 MHz, `CLKOS` 276.48 MHz, internal feedback), and on each side an `ECLKSYNCB`, a `CLKDIVF`, four `ODDRX2F` into LVDS outputs and one `ODDRX1F`. The pins are A/B pairs of bank 6 (P4, R4, V4, W4, T3) and bank 3 (P23, R23, V23, W23, T24) from the Trellis package database. The runs use the full nextpnr-ecp5 flow at grade 8, not out of context, with `--placer static` and seed 1. Each takes about five seconds.

## Result

One DAC PLL output reaches both sides, but the right side only through an `ECLKBRIDGECS`. nextpnr places the PLL in the lower-left corner (`EHXPLL_LL`, fed from W2), routes `CLKOS` straight to the bank 6 edge clock, and finds no dedicated route from it to bank 3. It refuses fabric routing for an edge clock unless `--allow-fabric-eclk` is given, which we never use, and its message points to the bridge. Through the bridge the right side routes on dedicated wires, every clock passes and the bitstream packs. The second PLL of the plan's fallback is therefore not needed.

| Variant | Right side's source | Result |
|---|---|---|
| direct | `CLKOS` straight to the bank 3 `ECLKSYNCB` | refused at global routing |
| bridge | `CLKOS` into `ECLKBRIDGECS` `CLK0`, `SEL` low, `CLK1` open | routes, passes, packs |
| bridge with `CLK1` tied low (first attempt) | as above | refused, the constant cannot reach `CLK1` on edge-clock wires |
| both sides through the bridge (hand-edited copy) | left and right from the bridge output | nextpnr aborted (exit 134) during routing |
| second PLL (`-G SECOND_PLL=1`, run by hand) | `EHXPLL_LR` fed with `clk_dp` over the primary network | routes and passes |

```
direct:  Info: placed PLL 'dac_pll' at bel 'X2/Y94/EHXPLL_LL'
direct:  Info: Promoted 'left.eclk' to bank 6 ECLK0.
direct:  Info: Promoted 'right.eclk' to bank 3 ECLK0.
direct:  ERROR: Unable to route edge clock source 'eclk_source' to pin 'right.eclk_sync.ECLKI' using dedicated routing.
direct:  Use --allow-fabric-eclk to use fabric routing with indeterminate skew, or consider using an ECLKBRIDGECS to cross the device.
bridge:  Info: Promoted 'right.eclk' to bank 3 ECLK1.
bridge:  Info: Max frequency for clock '$glbnet$right.clk_out': 421.94 MHz (PASS at 138.27 MHz)
bridge:  Info: Max frequency for clock        '$glbnet$clk_dp': 361.14 MHz (PASS at 92.17 MHz)
bridge:  Info: Max frequency for clock  '$glbnet$left.clk_out': 451.47 MHz (PASS at 138.27 MHz)
```

A route dump of the bridge run (a Python script after routing, not kept) shows the path: `CLKOS` to `G_JLLCPLL0CLKOS`, the bridge input, the right side's `ECLKSYNCB` placed at `BRGECLKSYNC1` (X0/Y46, on the left edge next to the bridge), and a `TRELLIS_ECLKBUF` onto bank 3 `ECLK1`. The right side's `CLKDIVF` sits at X126/Y46. Every hop is a dedicated edge-clock or clock wire.

## What followed

`lvds_side` instantiates the bridge itself when `SIDE` is 1, so the top level connects the same `CLKOS` net to both sides. We prefer the bridge to a second PLL because both edge clocks then come from one VCO, while a second PLL's output would sit behind the primary-network delay into its `CLKI`, with its own lock. Because the right side's `STOP` input sits on the left edge, its release register must be placed there too. `make output-ooc` records how that is done and what it measured.

## Not checked

- No hardware was run. The bridge's own delay is not in the router's timing data (the cell counts as zero), so the skew between the two sides' edge clocks is known only from the router's wire delays, 0.05 ns at the two `ECLKSYNCB` inputs in the `make output-ooc` run. That is far inside the one sample that the requirements allow between streams.
- The aborted run with both sides on the bridge was not investigated further, since the design does not need it.
- Only seed 1 and grade 8 were run here. `make output-ooc` places and routes the same clock structure at grades 8 and 7.
