# Place and route 02: the whole design at grade 8, routing not finished

This run placed and routed the whole design for the first time: the four
clusters with their fronts, the memory side with the grid fetch, the host
port and both LVDS sides. The netlist was synthesized from the working tree
of commit `2349517` plus the memory side as it then stood, with the
floorplan of run 01. Before the host port was built, Yosys had removed the
grid fetch, the rings and the mappers as constant logic, because the stub
port never wrote a register and replay was never enabled. The host port
fixed that.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 60,575 | 83,640 (72%) |
| TRELLIS_FF | 54,631 | 83,640 (65%) |
| TRELLIS_RAMW | 809 | 10,455 |
| DP16KD | 165 | 208 (79%) |
| MULT18X18D | 104 | 156 (67%) |
| TRELLIS_IO | 156 | 365 |

## Run 2a: static placer, router1

Placement converged (`SA placement time 425.78s`). router1 then stalled:

    Info:     287000 |    43116     235424 |  456   544 |     68360|      90.62    1453.98|

After 24 minutes of routing 68,360 arcs were still unrouted and the count
had not fallen for ten minutes, while each thousand iterations took longer.
The run was stopped by hand.

## Run 2b: static placer, router2

The same placement routed with `--router router2` reached 496 overused
wires at iteration 36 and then diverged to 1,915 at iteration 70, so it was
stopped. The placer's timing estimate before routing gave

| Clock | Estimate (MHz) | Target (MHz) |
|---|---|---|
| `clk_dp` | 68.09 | 92.16 |
| `clk_sys` | 80.67 | 125.00 |
| `clk_eth_rx` | 101.45 | 125.00 |
| `clk_ctl` | 116.81 | 62.50 |
| `clk_out` left | 175.32 | 138.24 |
| `clk_out` right | 185.39 | 138.24 |

No routed netlist was written, so there is no placement picture or routed
crossing report for this run.

## Cause and intended fix

Run 01 routed in four minutes with the same floorplan, so the congestion
comes from what the whole design adds: the grid fetch in the middle of the
top rows drives the 32-bit ring write ports of all four clusters, one in
each quadrant, with no register on the way, and the host port and the
SDRAM controller sit in the same middle region. The `clk_sys` estimate
points the same way. The plan registers the grid fetch's path to each
cluster twice on the way, and that is the next change: two pipeline stages
per cluster on the ring and descriptor write ports, placed by region
constraints next to each quadrant. The floorplan's packing of every block
RAM of a cluster into whole half rows also leaves the placer no freedom
around the RAM rows and should become a region per cluster with the sites
left free. The host port's own timing (runs/host-ooc.md) must also reach
125 MHz. A heap-placer run with router2 was started for comparison and had
not finished placement when this record was written.
