# Host port core out of context at grade 8

The run is `make host-ooc`. It synthesizes `host_core` (everything behind the
RGMII I/O cells) with `synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
heap --seed 1 --freq 166`, so both `clk_sys` and `clk_eth_rx` are held to
166 MHz, a third above 125 MHz.

## Runs

| Run | Placer | Change since the run before | clk_sys (MHz) | clk_eth_rx (MHz) | Worst path |
|---|---|---|---|---|---|
| 1 | static | first whole core | none | none | stopped by hand in the static placer, RAM overlap stuck at 20% |
| 2 | heap | none | 101.25, fail | 113.99, fail | `clk_sys`: reply store EBR output into the sender's byte mux and CRC. `clk_eth_rx`: end-of-frame verdict into the frame count enable |

## Causes and fixes

The static placer did not converge on the five block RAMs of this small
design, as in the cluster runs, so the target uses the analytic placer.

Run 2 misses both clocks. On `clk_sys` the worst path starts at the reply
store's EBR without its output register (4.10 ns clock to output), goes
through the data-byte select and the byte-wide CRC of `host_transmit` and
ends in the CRC register, 9.88 ns in all with 4.16 ns of routing:

```
Info:   clk-to-q  4.10  4.10 Source commands.store.0.0.DOA5
Info:      logic  0.18  5.16 Source commands.store_read_data_LUT4_Z_4.F
Info: 5.72 ns logic, 4.16 ns routing
```

The planned fix is to register the store's read data once more and to run
the CRC one cycle behind the byte register. The receive FIFO read port into
the parse registers of `host_commands` has the same unregistered EBR output.

On `clk_eth_rx` the worst path (8.77 ns, 6.25 ns of it routing) is the
end-of-frame verdict of `host_receive`. The UDP length compare, the folded
checksums and the length checks are combined with the FIFO room in one cycle
and drive the enables of the frame count and the write pointers. The planned
fix is a stage that registers each check's result before the verdict, which
the inter-frame gap leaves room for, and a registered FIFO-full flag.

Neither fix has been made or run yet, so the 166 MHz target is not met.

## Utilization

| Resource | Used | Plan |
|---|---|---|
| LUT4 | 3,031 | |
| CCU2C | 482 | |
| LUTs in all (LUT4 plus two per CCU2C) | 3,995 | 3,000 |
| TRELLIS_COMB after packing | 4,257 | |
| TRELLIS_FF | 3,142 | |
| DP16KD | 5 (receive FIFO 3, reply store 2) | 6 |

The LUT count is a third above the plan. The sender's header shift register
alone holds 528 flops, each with a load select, and the two reply queue
entries and the four slot headers are held in flops as well. Neither the
I/O cells nor the pins are part of this run.
