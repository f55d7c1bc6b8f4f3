# IFFT engine out of context

Made by `make ifft-ooc IFFT_OOC_SPEED=<grade> IFFT_OOC_SEED=<seed>` on checkout `b6e3ac4` with the engine files of this record added (working tree not clean). The target synthesizes one `ifft_engine` with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static --freq 123`, a third above the 92.16 MHz of `clk_dp`. Each run took two to three minutes, two at a time.

## Result

Every run meets 123 MHz at both grades. The worst path is the same in almost every run: a twiddle or data register into a MULT18X18D and its product register, 3.46 ns of cell delay at grade 8 and 3.96 ns at grade 7, the rest routing. The multipliers are inferred and carry no internal registers, because vendor primitives stay out of `rtl/cluster`.

| Grade | Seed | Fmax (MHz) | Worst path | Delay (ns) |
|---|---|---|---|---|
| 8 | 1 | 167.31 | `g_pair[4]` multiplier, `twiddle_im` to `im_by_im` | 5.98 |
| 8 | 2 | 153.49 | `g_pair[2]` multiplier, `twiddle_im` to `im_by_im` | 6.52 |
| 8 | 3 | 154.42 | `g_pair[1]` multiplier, `data_re[3]` to `re_by_re` | 6.48 |
| 7 | 1 | 150.49 | stage 9 position count to the stage 10 multiplier's `exponent` | 6.64 |
| 7 | 2 | 137.84 | `g_pair[2]` multiplier, `data_im[3]` to `im_by_re` | 7.25 |
| 7 | 3 | 134.21 | `g_pair[1]` multiplier, `twiddle_im` to `im_by_im` | 7.45 |

```
Info:     Total LUT4s:      6657/83640     7%
Info:         logic LUTs:   3675/83640     4%
Info:         carry LUTs:   2334/83640     2%
Info:           RAM LUTs:    432/10455     4%
Info:          RAMW LUTs:    216/20910     1%
Info:      Total DFFs:      6220/83640     7%
Info: Max frequency for clock 'clk': 167.31 MHz (PASS at 123.00 MHz)
ifft-ooc: 6657 LUT4 (6500), 6220 FF, 5 EBR (5), 18 MULT18X18D (18), 167.31 MHz
ifft-ooc: over budget
```

| Resource | Used | Plan |
|---|---|---|
| LUT4 | 6,657 | 6,500 |
| of which distributed RAM | 648 | |
| TRELLIS_COMB after packing | 7,151 | |
| flip-flops | 6,220 | |
| EBR | 5 | 5 |
| MULT18X18D | 18 | 18 |

The engine is 157 LUTs over the plan, so the budget check of `make ifft-ooc` fails on every run. That is the open issue of this unit.

## First run and fixes

The first complete engine failed at grade 8 by 0.3 MHz and took 9,078 LUTs. Its worst path started at the twiddle EBR, whose output has no register in the fabric (4.10 ns clock to output), and went through the negation of the quadrant rotation. We now compute the table address a cycle ahead from the next position count, so the table output is registered before the rotation.

The LUTs came down in several steps. The butterfly sum takes the rounding half as carry-in, so only the difference needs a rounding adder. The eighth-circle multiplier forms each output with one adder, by swapping the parts for `j` and negating both constants for `(-1 + j)/sqrt(2)`. The twiddle tables in logic hold one octant instead of one quadrant. The delays of stages 7 and 8 are chains of 16-word distributed RAMs that read the word they overwrite, which removes the read multiplexers, and stage 6 holds its delay in registers. Stages up to 9 take their outgoing first-point mark from their own position count instead of a delay counter.

At grade 7 that version reached only 117.1 and 119.8 MHz. The worst paths were the constant multiplexer in front of the eighth-circle multiplier and the exponent and octant fold in front of the twiddle table. We registered the factors and constants of the eighth-circle multiplier and split the exponent and the fold over two cycles. That adds one cycle to each multiplier and takes `IFFT_LATENCY` from 2,097 to 2,102. Last, stage 1 shares one rounding adder between its sum and difference, which leave in turn, and the mark delays of stages 10 and 11 use 512-cycle counters with a short shift register for the remainder.

| Version | Latency | LUT4 | FF | Grade 8 Fmax (seeds) | Grade 7 Fmax (seeds) |
|---|---|---|---|---|---|
| first complete engine | 2,097 | 9,078 | 5,048 | 122.73 (1), fails | not run |
| restructured arithmetic and delays | 2,097 | 6,771 | 6,010 | 141.66 (1), 133.33 (2) | 117.14 (1), 119.77 (2), fail at 123 |
| multiplier pipeline | 2,102 | 6,773 | 6,236 | not run | 145.14 (1), 149.41 (2) |
| shared rounding in stage 1, 512-cycle mark counters | 2,102 | 6,657 | 6,220 | 167.31, 153.49, 154.42 | 150.49, 137.84, 134.21 |

One attempt was dropped. We tried adding the rounding half to the first point of each pair on its way into the feedback delay of stages 2 to 7, which removes the difference's rounding adder. Yosys then needed separate LUTs for the inverted operand, and the LUT4 count rose from about 6,780 to 6,970, so the change was reverted.

## Not met or not checked

- The LUT budget is missed by 157 LUTs. The distributed RAM of stages 7 and 8 accounts for 648 LUTs, counting the write-port slices. Moving the stage 7 delay into registers would meet the figure but adds 2,232 flip-flops, which costs more slices than it saves. An ALU54B behind each pair of multipliers would take the ten 36-bit product sums out of the fabric, but it is a vendor primitive and not allowed in `rtl/cluster`.
- Out-of-context runs leave the engine's ports unconstrained, so paths from the mapper and into the stream buffers are only checked when the cluster is placed.
- Hold timing was not reviewed separately.
- The LUT figures use `-nowidelut`. The whole-design flow synthesizes without it, so its count for the engine will differ.
