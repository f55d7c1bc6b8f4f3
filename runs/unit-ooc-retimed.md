# Units out of context with the mends' decisions registered

The mends of the stream enables, the rotation factors and short frames
had put new tests into the cycle of the selection they qualify. The whole
cluster then missed 123 MHz on seed 1 out of context, and run 16's worst
`clk_dp` path ran through the factor engine's `increment_switch` test on
every seed. Commits `9dcd51d` and `6d3050b` settle each of those decisions
a cycle ahead as an exact register, so that every output of the changed
units keeps its value in every cycle (runs/retime-check.md). Every run
below is the unit's own make target at grade 7 with its seed variable, in
a build folder of its own, on a copy of the tree named in the table.

## Result

| Unit (target) | Clock | Target (MHz) | Before, `ec904e0` | First attempt | `9dcd51d` | `6d3050b`, final |
|---|---|---|---|---|---|---|
| whole cluster (`back-ooc`), seed 1 | `clk_dp` | 123 | 119.55, missed | 122.88, missed | 131.87 | 127.16 |
| whole cluster, seed 2 | `clk_dp` | 123 | 123.67 | 133.17 | 133.01 | 131.73 |
| whole cluster, seed 3 | `clk_dp` | 123 | 126.15 | 122.56, missed | 125.08 | 121.37, missed |
| whole cluster, seed 4 | `clk_dp` | 123 | 126.29 | 127.49 | 131.18 | 110.99, missed |
| scheduler (`scheduler-ooc`), seeds 1 and 2 | `clk_dp` | 123 | 163.91, 157.31 | 163.53, 158.83 | 167.17, 160.03 | same RTL as `9dcd51d` |
| playout stage (`playout-ooc`), seeds 1 and 2 | `clk_dp` | 123 | 136.50, 134.19 | 143.68, 139.12 | same RTL as the first attempt | 140.37, 133.49 |
| grid fetch (`fetch-ooc`), seeds 1 and 2 | `clk_sys` | 166 | 170.33, 172.98 | 177.02, 162.44 missed | 174.37, 174.61 | same RTL as `9dcd51d` |
| grid fetch, seeds 3 and 4 | `clk_sys` | 166 | | 174.46, 178.00 | | |
| memory side (`memory-ooc`), seeds 1 and 2 | `clk_sys` | 166 | 163.3 missed, 166.2 | 162.5, 159.5, both missed | 169.5, 157.2 missed | same RTL as `9dcd51d` |

The "before" column is `ec904e0` run again on this machine for the cluster
(119.55 and 123.67 MHz, as in runs/unit-ooc-mended.md) and that record's
figures for the other units. Its cluster seeds 3 and 4 were run later, with
`make back-ooc BACK_SEED=3` and `BACK_SEED=4` on a checkout of `ec904e0`,
each in a build folder of its own (126.15 and 126.29 MHz, 247 s and 202 s). Seeds 1 and 2 are the seeds that the unit
records compare. Seeds 3 and 4 of the cluster were run for a wider view,
and on the final RTL they miss on paths that none of these commits touch
(below).

The scheduler stays at 299 flip-flops, its limit, and 1,177 LUT4 against
1,227. `9dcd51d` took the playout stage to 2,165 LUT4, over its limit of
2,140 (`unit-growth-check`), so `6d3050b` keeps one copy of each buffer
word per multiplier but drops the copies of the rotation factors, and a
disabled phase clears the factor engine's sample count instead of its
increment. The stage is then 2,128 LUT4 and 2,147 flip-flops.

## What changed

- `playout_factor` captures the increment in force and the committed one
  with the stream pick, together with the switch decision, and applies the
  choice in PREPARE, the cycle before the first phase step.
- `symbol_scheduler` keeps `walk_waiting` and `entry_valid` as registers,
  set and cleared with the pointers, so the walker's take starts from
  registers, also where it passes through the playout's `start_held` and
  `entry_pop`. The walk pointer drops its wrap bit, because neither
  distance can reach 17, which pays for the three new flags.
- `playout` gives each rotation multiplier its own copy of its buffer word.
- `grid_fetch` registers the swap-frame compare with its end-of-frame term
  a step before the phase decision, and keeps the drain's next word count
  in a register beside `drain_half`.

The first attempt had only the factor change, `entry_valid`, copies of
both operands and the swap-frame compare. Its seed-1 cluster path still
ran from the walk pointer through the `walk_waiting` compare into the
walker's take (8.14 ns, 6.22 ns of it routing), and its grid fetch missed
on seed 2 on a path of 6.16 ns from a drain's `drain_slot` through two
carry chains. The only such chain after `drain_slot` is the drain's
arrival compare, with `(drain_half + 1) / 2` summed inside it. Both were
made registers in `9dcd51d`.

## Worst paths on the final RTL

Seed 1's worst path stays inside the scheduler's forecast walker, from one
of its registers to the enable of another through seven LUTs (7.87 ns,
5.95 ns of it routing). Yosys names those cells after the `stream_parked`
input, and the report does not tell which walker registers they are.
Seed 2's runs from an IFFT twiddle copy into its multiplier (7.59 ns). Seed 3 misses on the front's
ring loader, from the overlap check's load into `pass_entry` (8.24 ns with
6.74 ns of routing), and seed 4 on the stream buffers' write side, from
`in_stream` into `write_last` (9.01 ns with 6.51 ns of routing). The
memory side's seed-2 miss runs from `q_record_start` into the
row-crossing sum, `row_cross`, with 4.28 ns of its 6.36 ns in routing, and
its seed-1 worst path is the controller's `next_match`.

## Checks of the new registers

The scheduler compares both flags with simulation-only counts of its own,
and the grid fetch compares its next word register with the sum, in every
cycle. Each check was seen to fail on a planted fault in a scratch copy:
with the clear of `walk_waiting` tested one entry too late, `tb-cluster`
failed all seven cases with `symbol_scheduler: stream 0 walk_waiting 1
with 0 waiting`, and with the next word one half behind, the memory
self-check's Verilator runs failed with `grid_fetch: drain 0 next word 0
at half 1`. The Icarus run of that self-check printed the same error and
still passed, because its result script did not read error lines. It does
now (`76ecee0`), and it fails on that log.

Not run here: the host port, the control units, the IFFT engine, the
cluster front and the LVDS sides, which these commits do not change.
