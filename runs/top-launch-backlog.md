# Heads admissible together at the start of playout

Priming stops a stream as soon as its head no longer fits, so a stream can
start with only 2,560 words ahead of a 2,048-point head. Before commit
`f1f8167` the scheduler credited the words of the first 701 samples at the
launch itself, and with such an opening on all three streams of a cluster
the three heads became admissible in the launch cycle, each due at cycle
8,268. The engine needs two whole symbols before the third can start, so
the third was written after it was due and played as zeros.

Commit `f1f8167` has frame timing commit the start 32 samples (96 cycles)
before the boundary. The clusters start their forecast on the commit,
credit the first 669 samples, and admit heads from there by the running
rules, so the first head starts 96 cycles before the launch.

## The case

`tb-top-launch-backlog` (CI) opens every half subframe of every stream with
2,560 words of 512- and 1,024-point symbols, drawn so that the three
streams of a cluster differ, ahead of five 2,048-point and three 512-point
symbols. The cluster bench plays cluster 0 of the same vectors
(`launch-backlog` in `make tb-cluster`, CI) and reports the least margin.
The bench's margin is counted to the grid release, which comes three
cycles before the last word is written (doc/spec/cluster.rst, Grid supply
tolerance).

| Design | `tb-top-launch-backlog`, seed 1 | `tb-cluster` launch-backlog, least margin to the release |
|---|---|---|
| `eb94f12`, no commit lead | 710,359 passed, 27,627 failed: streams 2, 5, 8 and 11 off the model from sample 2,756 (2,316 to 2,318 samples each), `STREAM_STATUS` 0x40, `status_fault` 1 | not run, the bench has no commit input there |
| `f1f8167` with `COMMIT_SAMPLES` 1 (plant P3) | 710,359 passed, 27,627 failed, the same lines | -18 cycles, stream 2 underruns at sample 2,756 |
| `f1f8167` | 737,986 passed, 0 failed | 75 cycles, so the third head is written 72 cycles before it is due |

The plant runs through `make top-case-plants` with the row P3 of
`tests/faults/top_cases.csv` (`P3: caught`). With the forecast started on
`run` instead of the commit, the cluster bench stops at the scheduler's own
check, `launch 0 cycles after the forecast start, not 96`.

## Start timing

A one-off probe in a scratch copy of `tb-top-mix` printed frame timing's
decisions against the aligning pulse: both LVDS sides ready 125 cycles
after it, the commit 168 and the start 264, on the first boundary. With the
`STOP` release drawn from 3.80 to 5.20 ns (`+stop_delay_min_ps=3800
+stop_delay_max_ps=5199`), so that every side needs its second start-up
attempt, the sides were ready 254 cycles after the pulse and no start was
committed for the first boundary. With the script's wait for the start
raised from 1 to 12 ms, the start was committed for the next boundary, one
frame later, and the case passed with 741,678 checks. The cycle counts are
times divided by the nominal `clk_dp` period, so the second run's read about 35
cycles short of a whole frame at the bench's +37 ppm reference. The probe is
not in the tree.

## Not checked

Only seed 1 of each case ran. The second-attempt start is not part of any
committed case.
