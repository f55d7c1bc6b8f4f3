# Place and route 01: first whole-design runs at grade 8

These runs placed and routed the top level at grade 8 for the first time,
on a netlist synthesized from the working tree of commit `bfa3147` plus the
units then in progress. The memory side was an early version whose grid fetch
did not yet drive the grid rings, so synthesis removed most of each cluster's
front (177 LUT4 in place of about 1,200) and the memory side shrank to 193
LUT4. The figures below therefore cover the four IFFT engines, schedulers,
stream buffers and playout stages, both LVDS sides and the top level, but not
the grid rings, mapper, SDRAM controller or grid fetch. All runs used
`--timing-allow-fail` because they were exploratory.

## Run 1a: static placer, no floorplan

`nextpnr-ecp5 --placer static` stalled in its spreading phase. After 1,700
iterations the log still read

    Info: overlap: COMB=2.4%, FF=0.6%, RAM=18.8%, MUL=0.0%

and the RAM overlap had not moved for several hundred iterations. The static
placer only leaves that phase once fewer than 15% of the block RAMs overlap,
so the run was stopped by hand after 10 minutes. The cluster and front
out-of-context runs had shown the same stall with 7 to 32 EBRs.

## Run 1b: heap placer, for comparison

`--placer heap` on the same netlist was still in its annealing stage after
22 minutes and was stopped once run 1c had finished.

## Run 1c: static placer with a floorplan

`flow/floorplan.py`, run before placement, gives every DP16KD and
MULT18X18D a fixed site: clusters 0 and 1 take the left halves of the block
RAM and multiplier rows, clusters 2 and 3 the right halves, clusters 0 and 3
the lower rows next to banks 6 and 3, and all other block RAMs the middle of
the top rows. With the RAMs fixed the static placer converged at once:

    Info: SA placement time 288.52s
    Info: Router1 time 248.46s

| Clock | Achieved (MHz) | Target (MHz) |
|---|---|---|
| `clk_dp` | 119.53 | 92.16 |
| `clk_sys` | 185.22 | 125.00 |
| `clk_ctl` | 201.78 | 62.50 |
| `clk_out` left | 237.76 | 138.24 |
| `clk_out` right | 265.53 | 138.24 |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 38,335 | 83,640 |
| TRELLIS_FF | 36,642 | 83,640 |
| DP16KD | 128 | 208 |
| MULT18X18D | 104 | 156 |
| TRELLIS_IO | 156 | 365 |

The worst `clk_dp` path (8.37 ns) runs inside a playout stage, from a
symbol's offset register through the size decode to the sine lookup
register. The edge-clock release paths were measured by
`rtl/output/flow/crossing_report.py` and fall inside their window with at
least 0.72 ns to spare on both sides.

![placement](img/pnr-01-grade8.png)

Clusters 0 to 3 are red, green, blue and orange, the memory side purple,
the left LVDS side cyan and the right magenta.

## What follows

The floorplan stays in the flow. The run must be repeated on the whole
design once the memory side drives the rings, because the fronts and the
grid fetch add about 10,000 LUTs and 28 EBRs. Hold times, the other seeds
and grade 7 were not run.
