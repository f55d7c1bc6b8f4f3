# Release checks outside CI, release 2.0

The simulation checks that CI leaves out ran on a clean clone of commit
`4631c69`, in three chains side by side beside the release run (run 13).
Its RTL is that of the release run's commit `6369e1d`; the one commit
between them changes the SDRAM model of the benches (the clock period is
judged only while CKE is high) and its check.

| Command | Result | Wall time |
|---|---|---|
| `make coverage COVERAGE_JOBS=3` | 97.85% of the RTL's lines, the host port counted from the cases that drive it through its RGMII pins (runs/coverage.md) | 42 min 19 s |
| `make tb-top-fullload` | 11,800,897 passed, 0 failed; grid wait 1,155 of 4,461, SDRAM busy 43.2% | 5 min 44 s |
| `make tb-top-fullload-worst-mix` | 11,800,897 passed, 0 failed; grid wait 1,881, busy 46.1% | 5 min 15 s |
| `make tb-top-fullload-all-512` | 11,800,897 passed, 0 failed; grid wait 446, busy 48.4% | 5 min 15 s |
| `make tb-top-fullload-all-512e` | 11,800,897 passed, 0 failed; grid wait 452, busy 43.4% | 5 min 12 s |
| `make tb-top-refloss` | 7,430,810 passed, 0 failed | 22 min 46 s |
| `make model` | both Murphi models pass (2,050,788 and 94,331 states), every protocol case file without error | 1 min 10 s |
| `make model-negative` | the eleven broken variants are each caught | 1 min 2 s |
| `make tb-top-host-upload` | 11,900,808 passed, 0 failed | 8 min 53 s |
| `make netlist-smoke` | `tb-top-mix` on the netlist of `make synth`: 741,684 passed, 0 failed, both sides matching the RTL run | 56 min 36 s |
| `make netlist-host` | `tb-top-host` on the netlist with the real host port: 765,986 passed, 0 failed, both sides matching the RTL run | 77 min 40 s |
| `make tb-top-xcheck` (in CI) | no unknown control output after reset in the four-state Icarus run | in CI |

`GRID_WAIT_WORST` now runs from room in the ring to the grid written, the
quantity that the specification's bound limits, so these figures compare
like with like with the bound of 4,461 `clk_sys` cycles. Each full-load case
prints its margin, for example

    tb-top-fullload-worst-mix: GRID_WAIT_WORST 1881 of the bound 4461 clk_sys cycles,
    release to count at most 2016 clk_sys = 1487 clk_dp cycles, 69.0 % inside the
    tolerance of 4793 clk_dp cycles (the bound leaves 29.3 %)

The coverage figure merges the top-level benches, the host port's cases
through its pins and the unit benches `tb-ifft`, `tb-framer` and
`tb-cluster`. With the host port's own bench added it is 97.90%, and the
top-level cases alone give 97.69%.

## Repeated on commit 9938f5e

Commit `9938f5e` gives each cluster a reset register of its own (run 14).
On a clean clone of it the four full-load mixes and the reference losses
were run again and gave the same results: 11,800,897 checks passed with
none failed in each mix, the same grid waits (1,155, 1,881, 446 and 452
`clk_sys` cycles) and SDRAM busy fractions, and 7,430,810 passed in
`tb-top-refloss`. `top-selfcheck`, `tb-top-mix`, `tb-top-resets`,
`tb-top-latency` and `tb-top-host` passed on it too.
`make coverage COVERAGE_JOBS=3` gave 97.85% of the RTL's lines (4,188 of
4,280) in 44 min 15 s, and `make netlist-smoke` passed `tb-top-mix` on the
netlist of `make synth` (741,684 passed, 0 failed, both sides matching the
RTL run) in 55 min 51 s. `netlist-host`, the upload case and the protocol
models were not repeated on this commit.

## Repeated on the mended design, commit 10701d7

The checks outside CI ran again on a clean clone of commit `10701d7`, the
RTL of run 16, in two chains side by side beside its eight full-size seeds.

| Command | Result | Wall time |
|---|---|---|
| `make coverage COVERAGE_JOBS=3` | 97.54% of the RTL's lines (4,283 of 4,391), top-level cases alone 97.38%, every bench 97.61% | 75 min 53 s |
| `make tb-top-fullload` | 11,800,897 passed, 0 failed; grid wait 1,155 of 4,461, SDRAM busy 43.2% | 12 min 19 s |
| `make tb-top-fullload-worst-mix` | 11,800,897 passed, 0 failed; grid wait 1,881, busy 46.1% | 11 min 11 s |
| `make tb-top-fullload-all-512` | 11,800,897 passed, 0 failed; grid wait 446, busy 48.4% | 8 min 57 s |
| `make tb-top-fullload-all-512e` | 11,800,897 passed, 0 failed; grid wait 452, busy 43.4% | 7 min 56 s |
| `make tb-top-refloss` | 7,430,810 passed, 0 failed | 34 min 44 s |
| `make model` | both Murphi models pass (2,050,788 and 94,331 states), 14 protocol case files without error | 1 min 53 s |
| `make model-negative` | the eleven broken variants are each caught | 1 min 39 s |
| `make tb-top-host-upload` | 11,900,808 passed, 0 failed | 16 min 51 s |
| `make netlist-smoke` | failed on `10701d7`: the bench did not build on the netlist, because the DAC unlock case names the PLL instance `dac_pll.pll`, which the netlist spells as an escaped identifier. Commit `bde7846` reaches the escaped name in the netlist build, and on a clone of it, with run 16's synthesis copied in, `tb-top-mix` passed on that netlist: 741,684 passed, 0 failed (RTL 741,678), both sides matching the RTL run | 12 min 24 s to the failure, 85 min 7 s on `bde7846` |
| `make netlist-host` | `tb-top-host` on the netlist with the real host port: 765,986 passed, 0 failed (RTL 766,330), both sides matching the RTL run | 124 min 5 s |

The wall times are 1.5 to 2.2 times those of the runs above because of
the load beside them. The coverage figure is a little lower than release
1.0's 97.85%, with 114 more lines instrumented. The largest uncovered
regions are the edge-clock start-up's fault branches, three host
command branches and the grid fetch's symbol-length function (lines 144
to 150).

## Repeated on the retimed design, commit beb6059

The checks outside CI that the RTL can change ran again on clean clones
of commit `beb6059`, whose RTL is that of run 17 (`6d3050b`), in three
chains side by side beside run 17's seeds. The protocol models were not
run again, because neither they nor the host port changed.

| Command | Result | Wall time |
|---|---|---|
| `make coverage COVERAGE_JOBS=3` | 97.54% of the RTL's lines (4,315 of 4,424), top-level cases alone 97.38%, every bench 97.60% | 69 min 6 s |
| `make tb-top-fullload` | 11,800,897 passed, 0 failed; grid wait 1,155 of 4,461 | 11 min 14 s |
| `make tb-top-fullload-worst-mix` | 11,800,897 passed, 0 failed; grid wait 1,881 | 7 min 34 s |
| `make tb-top-fullload-all-512` | 11,800,897 passed, 0 failed; grid wait 446 | 8 min 25 s |
| `make tb-top-fullload-all-512e` | 11,800,897 passed, 0 failed; grid wait 452 | 8 min 19 s |
| `make tb-top-refloss` | 7,430,810 passed, 0 failed | 35 min 58 s |
| `make netlist-smoke` | `tb-top-mix` on the netlist of `make synth`: 741,684 passed, 0 failed (RTL 741,678), both sides matching the RTL run | 86 min 16 s |
| `make tb-top-host-upload` | 11,900,808 passed, 0 failed | 16 min 31 s |

The grid waits and pass counts are those of the mended design, as they
should be with every retimed output unchanged in every cycle.
`make netlist-host` was started after `netlist-smoke` and was still
compiling the netlist bench after 80 minutes when this record was
written, so its last pass is the one on `10701d7` above.

## Repeated on the final RTL, commit c616335

The checks outside CI that the RTL can change ran again on clean clones
of commit `c616335`, the RTL of run 18, beside run 18's seeds. The
netlist checks ran on run 18's own `make synth` netlist, in the run's
clone. The protocol models were not run again, because neither they nor
the host port changed.

| Command | Result | Wall time |
|---|---|---|
| `make coverage COVERAGE_JOBS=3` | 97.54% of the RTL's lines (4,315 of 4,424), top-level cases alone 97.38%, every bench 97.60% | 34 min 49 s |
| `make tb-top-fullload` | 11,800,897 passed, 0 failed; grid wait 1,155 of 4,461 | 4 min 5 s |
| `make tb-top-fullload-worst-mix` | 11,800,897 passed, 0 failed; grid wait 1,881 | 4 min 0 s |
| `make tb-top-fullload-all-512` | 11,800,897 passed, 0 failed; grid wait 446 | 3 min 45 s |
| `make tb-top-fullload-all-512e` | 11,800,897 passed, 0 failed; grid wait 452 | 4 min 2 s |
| `make tb-top-refloss` | 7,430,810 passed, 0 failed | 18 min 25 s |
| `make tb-top-host-upload` | 11,900,808 passed, 0 failed | 8 min 44 s |
| `make netlist-smoke` | `tb-top-mix` on the netlist: 741,684 passed, 0 failed (RTL 741,678), both sides matching the RTL run | 52 min 39 s |
| `make netlist-host` | `tb-top-host` on the netlist with the real host port: 765,986 passed, 0 failed (RTL 766,330), both sides matching the RTL run | 82 min 0 s |

The figures are those of the retimed design, since the new term only acts
after a slip, which none of these cases makes. `netlist-host` finished
this time, so its last pass is now on the final netlist.

## Repeated after the receiver change, commit 141ba90

`141ba90` moves the host receiver's SFD and preamble compares a receive
stage early, for run 19. The checks whose benches contain the host
port's RTL ran again on clean clones of it, beside run 19's seeds. The
full-load mixes, `tb-top-refloss` and `netlist-smoke` drive the design
through the host port's model, which replaces that RTL, so their results
on `c616335` above stand for `141ba90` as well and were not run again.

| Command | Result | Wall time |
|---|---|---|
| `make coverage COVERAGE_JOBS=3` | 97.54% of the RTL's lines (4,318 of 4,427), top-level cases alone 97.38%, every bench 97.61% | 39 min 6 s |
| `make tb-top-host-upload` | 11,900,808 passed, 0 failed | 9 min 47 s |
| `make top-case-plants` | both plants caught, P2 on its line as it now reads (`end else if (rx_preamble) state <= PREAMBLE;`) | 6 min 25 s |
| `make netlist-host` | `tb-top-host` on run 19's netlist with the real host port: 765,986 passed, 0 failed (RTL 766,330), both sides matching the RTL run | 73 min 21 s |

## Repeated with the commit lead, commits f1f8167 and a53af37

`f1f8167` commits each playout start 32 samples ahead and starts the
clusters' forecast then (runs/top-launch-backlog.md), for run 20. The
checks outside CI that play the datapath ran again on clean clones of it,
beside run 20's seeds, and `netlist-smoke` in run 20's own clone on its
netlist. Coverage and the top-case plants ran on `a53af37`, which adds
the tb-cluster case and plant P3 and changes no RTL logic.

| Command | Result | Wall time |
|---|---|---|
| `make tb-top-fullload` | 11,800,897 passed, 0 failed; grid wait 1,155 of 4,461, SDRAM busy 43.2% | 6 min 10 s |
| `make tb-top-fullload-worst-mix` | 11,800,897 passed, 0 failed; grid wait 1,881, busy 46.1% | 4 min 29 s |
| `make tb-top-fullload-all-512` | 11,800,897 passed, 0 failed; grid wait 446, busy 48.4% | 3 min 40 s |
| `make tb-top-fullload-all-512e` | 11,800,897 passed, 0 failed; grid wait 452, busy 43.4% | 5 min 3 s |
| `make tb-top-refloss` | 7,430,810 passed, 0 failed | 18 min 11 s |
| `make tb-top-host-upload` | 11,900,808 passed, 0 failed | 8 min 43 s |
| `make netlist-smoke` | `tb-top-mix` on run 20's netlist: 741,684 passed, 0 failed (RTL 741,678) | 47 min 10 s |
| `make netlist-host` | `tb-top-host` on run 20's netlist with the real host port: 765,986 passed, 0 failed (RTL 766,330), both sides matching the RTL run | 75 min 47 s |
| `make coverage COVERAGE_JOBS=3` | 97.55% of the RTL's lines (4,337 of 4,446), top-level cases alone 97.39%, every bench 97.62% | 33 min 50 s |
| `make top-case-plants` | all three plants caught, P3 with `STREAM_STATUS[2] reads 40` | 7 min 47 s |
| `make retime-check` | 4 passed, 0 failed, the scheduler with its commit lead at zero (runs/retime-check.md) | in the working tree of `f1f8167` |

The grid waits and busy fractions equal those of every earlier run of the
mixes: none of them starts with heads that the commit lets in early. The
protocol models were not run again. Three of the
uncovered lines are the case arms of the scheduler's `level_of_size`,
which gives each size's admission level and is called only from continuous
assignments. Every size is admitted in the benches, so the arms do run;
why the coverage run does not count them was not looked into.
