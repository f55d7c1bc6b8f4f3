# Planted faults of the top-level cases and the late- and early-pulse trials

Two checks of the mends' top-level cases passed on the design before the
mends (commit `122de58`) as well, so they had never been seen to fail:
`EVENTS` reading `0x24` after a DAC PLL unlock with a good reference in
`tb-top-dac-unlock`, and no reply to a frame whose first octet is neither
`0x55` nor the SFD in `tb-top-host-preamble`. `make top-case-plants` now
plants one fault for each in a copy of the RTL and requires the case to fail
with that check's message. `tb-top-late-pulse` also gained a third trial, a
pulse three reference periods late, so it covers the whole range of one to
three periods.

Every run used `TOP_TB_SEED` 1 and was kept to three cores (`taskset`) on
the shared 15-core machine, at a load average of 11 to 25 from other
simulations and place-and-route jobs. Wall times are from the start of the
make command to its end.

## Plants

`make top-case-plants` was run on commit `89c58b6`. Both plants are caught,
and on each case the only failures are the planted check's own.

| Plant | Line in the copy | Failing line | Case summary |
|---|---|---|---|
| P1, `tb-top-dac-unlock` | `event_unlock <= 1'b1;` becomes `event_unlock <= 1'b0;` in `rtl/top/clock_supervisor.sv` | `FAIL 8420.565 us: host port: EVENTS reads 00000020, expected 00000024 under mask 0000003f` | 147,513 passed, 2 failed (both reads of `0x24`) |
| P2, `tb-top-host-preamble` | `end else if (rx_byte == 8'h55) state <= PREAMBLE;` tests `rx_valid` instead in `rtl/host/host_receive.sv` | `FAIL 10375.780 us: host: 1 unexpected replies, the first OK to 7` | 204,465 passed, 4 failed (all four frames with a bad first octet answered) |

    P1: caught
    P2: caught
    top-case plants: 2 caught of 2

The target took 559 s: 69 s and 130 s for P1's build and case, and 91 s and
269 s for P2's. A first run on the same RTL, before the target was
committed, caught both with the same lines in 609 s.

On `89c58b6` without a plant, `tb-top-dac-unlock` passes with 147,515
checks (213 s) and `tb-top-host-preamble` with 204,419 checks (321 s, after
a host bench build of 154 s), so the failures come from the plants.

The target itself was made to fail on bad tables given through
`TOP_PLANTS_TABLE`:

| Bad row | Target's verdict |
|---|---|
| line text that is not in the file | `line found 0 times in rtl/top/clock_supervisor.sv, once expected` |
| line text found twice (`event_unlock <= 1'b0;`) | `line found 2 times ..., once expected` |
| file not in the tree | `rtl/top/clock_supervisor_x.sv is not in the tree` |
| replacement equal to the line | `the replacement is the line itself` |
| replacement that does not parse (`event_unlock <= ;`) | `the bench did not build`, with Verilator's syntax error |
| harmless replacement (`event_unlock <= !1'b0;`) | `the case passed` |
| P1 with the message of the `0x21` check | `the case failed, but not with its check's message`, with the two `0x24` lines |
| P1 with `TOP_TB_MID_TIMEOUT=20` on the command line | `the case ended with no summary (time-out or crash)` |
| wrong columns, missing table | the script stops with the reason |

Each of these runs ended `top-case plants: 0 caught of N` with exit status 2
from make.

## Late pulse

The new `late_pulse.txt` was run on the checkout (the tree of `ed3edd5`)
and on a detached checkout of `122de58` with this branch's `tb/`,
`tests/cases/top/` and `mk/verif_top.mk` copied over its own, so the same
bench ran on the old RTL. Both runs drew a pulse delay of 8.828 ns after the
launching reference edge.

| Trial | Mended design | `122de58` |
|---|---|---|
| one period late | `EVENTS` 0x38, one missing, one slip | `EVENTS` 0x38, one missing, one slip |
| two periods late | `EVENTS` 0x38, one missing, one slip | `EVENTS` 0x28, `MISSING_COUNT` unchanged, one slip |
| three periods late | `EVENTS` 0x38, one missing, one slip | `EVENTS` 0x38, one missing, one slip |
| summary | 444,479 passed, 0 failed | 444,477 passed, 2 failed |
| wall time | 1,062 s | 1,073 s |

    FAIL 24649.392 us: host port: EVENTS reads 00000028, expected 00000038 under mask 0000003f
    FAIL 24649.536 us: host port: MISSING_COUNT reads 00000001, expected missing + 1 = 00000002 under ffffffff

On `122de58` only the second trial loses the missing pulse. The third trial
passes there, so with seed 1 it adds the lateness to the case without
adding a catch of that fault. The two runs went side by side after one
bench build each (105 s and 111 s). The case now simulates 35 ms and takes
71% of its 1,500 s time-out at this load.

## Not run

The whole CI (`.ci/run`) was not run, and the other cases were not rerun.
Only seed 1 was run, so one pulse delay and one phase of the status
handshake were tried for each lateness. The plants were not run on
`122de58`.

## Early pulse

`tb-top-early-pulse` was run with `make -s tb-top-early-pulse` on commit
`06fd2df` and on a scratch checkout of the same commit with the
`&& !slip_early` term taken off the `missing_early` line of
`rtl/top/frame_timing.sv`, so frame timing again judged the due point that
a slip abandons. Both drew a pulse delay of 8.828 ns, and both passed.

| Trial | `06fd2df` | without the gate |
|---|---|---|
| one period early | `EVENTS` 0x28, one slip, no missing | the same |
| two periods early | `EVENTS` 0x28, one slip, no missing | the same |
| three periods early | `EVENTS` 0x28, one slip, no missing | the same |
| summary | 444,470 passed, 0 failed | 444,470 passed, 0 failed |
| wall time, bench build included | 656 s on two cores | 589 s on four cores |

The case does not catch the fault with seed 1, and the two- and
three-period trials cannot catch it at all. The pulse is seen in `clk_dp`
cycle 0 and `slip_request` rises at cycle 2. Two `clk_ctl` flops and the
sequencer's own register later, `hold_dp` resets frame timing
asynchronously 53.7 to 69.7 ns after the pulse, which is 4.9 to 6.4
cycles, depending on where the next `clk_ctl` edge falls. A due point
`3N` cycles after the pulse sets `missing_pulse` at cycle `3N + 2`, and
`dp_status` takes it at cycle `3N + 3`, so only the one-period trial
(cycle 6) can get there first, and only when the first `clk_ctl` edge
comes more than 11.4 ns after `slip_request` rises, about 29% of the
phases.

To see the checks fail at all, the bench binary was run directly with the
case's plusargs on shorter scratch scripts. On the ungated copy, three
one-period trials with a restart between them were run with seeds 2, 3
and 4 (651 to 655 s each, four runs side by side). Seeds 2 and 3 caught
the fault in their third trial, and seed 4 in none, which is 2 of 9
trials:

    FAIL 34901.076 us: host port: EVENTS reads 00000038, expected 00000028 under mask 0000003f
    FAIL 34901.220 us: host port: MISSING_COUNT reads 00000001, expected missing + 0 = 00000000 under ffffffff

A third copy of `06fd2df` counted a missing pulse at every slip
(`missing_early <= (pulse_point && !pulse) || slip;`) and fed
`slip_request` into the left side's `slip` event and stream 0's `bad_size`
bit in `rtl/top/dursey_top.sv`. Its first trial alone, with seed 1, failed
every check of the trial (148,172 passed, 4 failed, 269 s):

    FAIL 14401.468 us: host port: EVENTS reads 00000038, expected 00000028 under mask 0000003f
    FAIL 14401.612 us: host port: MISSING_COUNT reads 00000001, expected missing + 0 = 00000000 under ffffffff
    FAIL 14401.900 us: host port: OUTPUT_EVENTS reads 00000002, expected 00000000 under mask 00003e3e
    FAIL 14402.044 us: host port: STREAM_STATUS[0] reads 01, model 00

The load average was 12 to 22 throughout.

### Placed one-period trial

A seed only decided whether the one-period trial could see the fault, so
the trial was made to test it every time. The new bench action
`fs_start_placed` starts the tester's train at the delay, among 32 from a
drawn first one, at which the next frame's pulse, moved one period early,
raises `slip_request` 13.7 ns before the next `clk_ctl` edge. That is the
middle of the 11.4 to 16 ns window in which the restart comes after the
due point's missing pulse reaches `dp_status`. The delay is worked out from
the reference and `clk_ctl` periods averaged over at least the last
millisecond, so the case now runs with fixed offsets of +28 and -55 ppm and
no drift. After the trial, `check_restart_late` fails unless `rst_dp` rose
after the sixth `clk_dp` edge from the one that sampled the pulse. The
one-period trial now comes second, after a restart, so that the train it
uses is the placed one, and the two- and three-period trials keep their
checks.

Every run below is `make -s tb-top-early-pulse` under `taskset` on two
cores, on the tree of `e5e60a7` or on a scratch copy of it with the
`&& !slip_early` term taken off again. Runs went two at a time, at a load
average of 6 to 8. The first two include the bench build.

| Tree | Seed | Delay, predicted and seen `clk_ctl` edge after `slip_request` | `rst_dp` after the sampling edge | Summary | Wall time |
|---|---|---|---|---|---|
| `e5e60a7` | 1 | 2,549, 13.719 ns, 13.719 ns | 67.422 ns | 444,465 passed, 0 failed | 630 s |
| without the gate | 1 | 2,549, 13.719 ns, 13.719 ns | 67.422 ns | 444,463 passed, 2 failed | 555 s |
| `e5e60a7`, aim 5.0 ns | 1 | 2,565, 4.928 ns, 4.929 ns | 58.633 ns | 444,482 passed, 1 failed | 436 s |
| without the gate | 2 | 1,818, 13.721 ns, 13.723 ns | 67.425 ns | 444,481 passed, 2 failed | 435 s |
| without the gate | 3 | 1,587, 13.907 ns, 13.907 ns | 67.610 ns | 444,463 passed, 2 failed | 475 s |
| `e5e60a7` | 2 | 1,818, 13.721 ns, 13.723 ns | 67.425 ns | 444,483 passed, 0 failed | 459 s |

The sixth `clk_dp` edge fell 65.101 to 65.103 ns after the sampling edge
in every run. Without the gate, every seed fails the one-period trial and
nothing else:

    FAIL 24722.980 us: host port: EVENTS reads 00000038, expected 00000028 under mask 0000003f
    FAIL 24723.124 us: host port: MISSING_COUNT reads 00000001, expected missing + 0 = 00000000 under ffffffff

Seeds 2 and 3 fail with the same two lines at 24,631.0 and 24,614.4 us.
The run with the aim moved to 5.0 ns used a scratch copy of the case
folder, given through `TOP_TB_CASES`, and shows the trial refusing a
placement in the early part of the phase:

    FAIL 24727.720 us: datapath reset 58.633 ns after the pulse was sampled, before clk_dp edge 6 at 65.103 ns, so a missing pulse judged at the due point never reaches dp_status and the trial cannot see it

| Design | One-period trial, `06fd2df` | One-period trial, `e5e60a7` |
|---|---|---|
| with the gate, seed 1 | passes | passes, reset at 67.4 ns |
| without the gate, seed 1 | passes | fails (`EVENTS`, `MISSING_COUNT`) |
| without the gate, other seeds | caught in 2 of 9 scratch trials (seeds 2 to 4) | fails with seeds 2 and 3 |

### Not run

The whole CI was not run, and no other case was rerun. The placement was
not tried with drifting clocks, where it is not expected to hold, and the
netlist bench was not built with the new actions.

## P3, the commit lead of the launch-backlog case

Row P3 plants `COMMIT_SAMPLES` 1 in `rtl/pkg/dursey_pkg.sv`, so the start is
committed and the forecast started only three cycles before the launch.
Run alone from a table holding only that row, on the RTL of commit
`f1f8167`, with `TOP_TB_SEED` 1:

    FAIL 4997.528 us: host port: STREAM_STATUS[2] reads 40, model 00
    P3: caught
    top-case plants: 1 caught of 1

The case ended with 710,359 passed and 27,627 failed, the same figures as
on the design before the commit lead (runs/top-launch-backlog.md). P1 and P2
were not rerun with it.
