# Retimed units in lockstep with ec904e0

`make retime-check` ran on commit `cde7794`, whose RTL is that of `6d3050b`,
with seeds 1 to 4, 1,000,000 cycles per seed for `playout_factor`,
`playout` and `grid_fetch` and 2,000,000 for `symbol_scheduler`, 20
million cycles in all, in under ten minutes of wall time beside the
full-size run's seven nextpnr processes. No output of any unit differed
from its `ec904e0` version in any cycle (`retime-check: 4 passed, 0
failed`), with 13,491 factor jobs that applied `take_next`, 3,653 changes
of `walk_waiting` and 17,163 of `entry_valid` (53 takes of the one waiting
symbol with an admission in the same cycle), 5,213,446 drain reads and 134
swap decisions that the end-of-frame term alone settled.

The first run, on commit `8474622` with the RTL of `9dcd51d`, gave the
same result in 3 min 41 s. Faults planted there in `take_next`,
`walk_waiting`, `q_swap_frame`, an operand copy and `drain_next_word`
each failed the check. Each bench runs in Verilator with every register
starting at zero, so an unknown start value is not modelled.

## With the commit lead, commit f1f8167

Commit `f1f8167` starts the scheduler's forecast on the commit of the
start, 32 samples ahead of the launch, and keeps each stream's fit as a
two-bit level. The lockstep bench instantiates the scheduler with
`COMMIT_LEAD` 0 and its `committed` input tied to `run`, which is the
earlier behaviour, and the package is allowed to differ from `ec904e0` by
added constants and comments only (`earlier_units.py` fails on any other
change, which a planted edit of `PLAYOUT_DELAY` showed). On the working
tree of `f1f8167`, with that bench change:

    symbol_scheduler: 8,000,000 cycles on seeds 1 2 3 4, no output differs; admissions 15,325, launches 276, ...
    retime-check: 4 passed, 0 failed

The check says nothing of a commit lead above zero, which
`tb-top-launch-backlog`, `tb-cluster` and the scheduler's own assertion on
the launch cycle cover.
