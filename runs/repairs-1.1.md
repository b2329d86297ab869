# Repairs of release 1.0: tests before and after

Five defects of release 1.0 were repaired in one RTL change (`48c292d`).
Each new test was run on the release 1.0 RTL (a work tree at `c850bc1`,
whose RTL is that of `9d2aa0a`) and on the repaired RTL, and fails on the
first and passes on the second. The top-level cases ran with
`tb/top/tbtop.py` on the Verilator bench of each tree, the unit cases with
`make host-dev` and `make unit-ctl` against each tree's RTL.

| Defect | Test | Release 1.0 RTL | Repaired RTL |
|---|---|---|---|
| Aborted short pass (DR-39) | `commit-abort` | FAIL, data 8 (the frames of n0) | PASS |
| | `commit-abort-ahead` | FAIL, data 8, n0 took the shadow set's delays | PASS |
| | unit `rules/abort` | FAIL on every aborted re-arm and the ahead run | 1,190,155 passed |
| Block read released before its end check (DR-40) | `block-read-release` | FAIL, 17 of 170 words not 0 | PASS |
| | `block-read-timeout` | FAIL, the same 17 words, status TIMEOUT right | PASS |
| | host-dev `block_release` | FAIL, 640 errors | PASS |
| | host-dev `block_failure` | FAIL, 72 errors (11 and 7 words not 0) | PASS |
| Unaligned block read (DR-41) | `block-read-unaligned` | FAIL, status 3 where 4 is due | PASS |
| | host-dev `block_unaligned` | FAIL, 7 errors (status 3, six engine accesses) | PASS |
| Short clk_dp reset (DR-42) | `dp-reset-short-0` to `-3` | FAIL, seed assertion on each | PASS |
| | unit `rules/reset` | FAIL, seed assertion on the first reset | 1,651,875 passed |
| Status crossing (DR-43) | `make cdc-check` | FAIL, 20 endpoints | passed |

```
delays of n0: D_i of n0 read [25, 24, 24, 23, 23, 22, 21, 21, 20, 20, 19, 33, 32, 31, 31, 30], the model gives [28, 27, 27, 26, 26, 25, 24, 24, 23, 23, 22, 21, 21, 20, 20, 19]
FAIL commit-abort (71 s)
block across the stop: operation 0 at 01040000: 17 of 170 data words are not 0, the first is word 0 (000000ee)
correlator 01040002 while accumulating: statuses [3, 5], [4, 5] expected
assertion: ... seed request dropped, lane 2 has 0 seeds and 8 steps
registers.cap_status_r[32:37,64:69,136:139,160:187,192:239] (row 27 sync, from clk_eth) has logic ($shiftx) between the first and second flops
host.engine.frozen_sync.meta[0] (row 42 sync, from clk_dp) has logic between calibration.frozen_state, calibration.rst and the first flop
multi-bit: supervisor.state[0:2] is taken into clk_dp bit by bit, without Gray code
```

In `commit-abort` five inputs had been shifted before the abort: inputs 0
to 10 took set A's delays of inputs 5 to 15, and inputs 11 to 15 took set
B's delays of inputs 0 to 4. The frozen unaligned reads of
`block-read-unaligned` already got status 4 on the release RTL, and only
the engine access count of `block_unaligned` shows the bridge request that
the release RTL made for them.

The top-level phasor cases ran on the first repaired tree (before the
delay copy moved a cycle later and before the transient frozen flag flop), and the
whole corner suite runs again on the final RTL in the release record.

## Checks seen to fail

- `cdc-check` on the release 1.0 RTL, above, and `cdc-check-planted` with
  eleven plants (six in the RTL, five in the rule table), each failing with
  its own message, in CI.
- `unit-ctl-planted` forces the 200th step push to zero:
  `seed request dropped, lane 0 has 8 seeds and 7 steps`.
- The count words of the host bench: with expected strobe counts of 1 and
  3 on the repaired RTL, `0 clk_dp strobes since the last check, expected 1`.
- The reset landing check of `dp-reset-short`: a request lead of 0.94 us in
  place of 1.13 us gave `reset request reached clk_dp at 3201.525 us,
  3201.323 us intended` and failed the case.

## Not shown

- The COUNT_LO read and the PHASOR_STATUS pending bit of `commit-abort`
  were not seen to fail on a bad input.
- A reset of an access in the middle of a block cannot be caused from the
  ports (a host reset is an operation of its own, and the supervisor's
  reset comes while clk_dp accesses are held), so IN_RESET part-way is
  shown only by the host bench.
