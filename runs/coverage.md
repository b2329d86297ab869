# Top-level line coverage

Command: `make coverage`, 46.6 min (46 min 35 s) with three jobs on a machine shared with other simulations. The builds were already made by a first run, which took 47.9 min for 45 cases with them.
Commit: 64f8fce for the RTL and the bench. The run was made in an export of that commit (`git archive`) with `mk/coverage.mk`, `scripts/coverage_report.py`, `tb/top/cases_coverage.py` and the coverage file argument of `tb/top/tbtop.py` added, because other files of the working tree were being edited during the run.

The suite `full` held 47 cases at that commit, 44 of them from the earlier case groups and three from `tb/top/cases_coverage.py`. All 47 passed, with every planted fault caught, and so did the two group checks of start phases and latency.

```
unit           lines     hit  partly  percent
beam             144     140       2    97.2%
board            187     183       2    97.9%
chanmem          153     150       5    98.0%
common             5       5       0   100.0%
correlator       204     199       6    97.5%
dpregs           108     107       1    99.1%
eth              776     736      14    94.8%
fft              114     109       4    95.6%
host             677     633      22    93.5%
io               463     440      16    95.0%
link             162     162       0   100.0%
pfb              109     109       2   100.0%
phasor           589     575      13    97.6%
supervisor       159     141       5    88.7%
timebase         129     129       6   100.0%
top              105     102       2    97.1%
transient        395     384       4    97.2%
overall         4479    4304     104    96.1%
coverage: 96.1% of 4479 lines, at least 90.0% required
49 passed, 0 failed
```

The earlier cases alone gave 92.0 %, already above the 90 % of the sign-off. The Ethernet port at 82.0 % and the register protocol at 87.9 % were the lowest units, because no case sent ARP, ICMP or a bad frame, and none read the Ethernet or protocol counters. `ethernet-frames` sends them, and `register-readback` reads back the registers that the configuration writes, with the clock meters and a host MDIO command. The figure without the new cases was taken from a first run of the same build, whose `ethernet-frames` lacked the protocol counter read, by merging the coverage files of the other 44 cases.

| Unit | Lines | Before | After |
|---|---|---|---|
| `beam` | 144 | 95.1 % | 97.2 % |
| `board` | 187 | 94.7 % | 97.9 % |
| `chanmem` | 153 | 98.0 % | 98.0 % |
| `common` | 5 | 100.0 % | 100.0 % |
| `correlator` | 204 | 93.1 % | 97.5 % |
| `dpregs` | 108 | 97.2 % | 99.1 % |
| `eth` | 776 | 82.0 % | 94.8 % |
| `fft` | 114 | 95.6 % | 95.6 % |
| `host` | 677 | 87.9 % | 93.5 % |
| `io` | 463 | 95.0 % | 95.0 % |
| `link` | 162 | 100.0 % | 100.0 % |
| `pfb` | 109 | 100.0 % | 100.0 % |
| `phasor` | 589 | 95.9 % | 97.6 % |
| `supervisor` | 159 | 88.7 % | 88.7 % |
| `timebase` | 129 | 100.0 % | 100.0 % |
| `top` | 105 | 81.0 % | 97.1 % |
| `transient` | 395 | 97.2 % | 97.2 % |
| overall | 4479 | 92.0 % | 96.1 % |

The supervisor stays at 88.7 %, because its uncovered lines are the lock failure paths that the PLL model cannot give. The groups of uncovered lines and their reasons are in the Coverage section of the top-level verification chapter.

The checks of the target were each seen to fail on a bad input.

| Bad input | Command | Result |
|---|---|---|
| a case that fails (`ethernet-frames` with a wrong TILE expectation, its first version) | `make coverage COVERAGE_SUITE=ethernet-frames` | `FAIL ethernet-frames`, `make: *** [mk/coverage.mk:21: coverage] Error 1` |
| one case alone, 84.7 % | `make coverage-report COVERAGE_SUITE=ethernet-frames` | `coverage: line coverage 84.7% is under 90.0%`, Error 1 |
| its coverage file moved away | the same | `coverage: no coverage file from ethernet-frames`, Error 1 |
| a dry run without the bench target of a build that a case needs | `coverage_report.py plan` on a dry run with the `tbtop-gaps` lines removed, in the working tree | `coverage: case step-phase-0 runs on --early-binary, which no Verilator target builds` |
| a build folder that is not the coverage one | `coverage_report.py plan ... --build /tmp/...` | `lies outside /tmp/..., so it would not be a coverage build` |
| an RTL file edited after the build | `make coverage-report` after touching a line of `rtl/board/mdio_master.sv` in the export | `rtl/board/mdio_master.sv: FAILED`, `sha1sum: WARNING: 1 computed checksum did NOT match`, Error 1, and the report passes again once the line is restored |
| no echo reply (`planted-echo`) | part of the run | `counter 11 is 0, 1 expected`, `echo replies []`, planted fault caught |

Not run or not checked: the cases of `tb/top/cases_gaps.py` and their builds, which were not committed at 64f8fce and are not in this figure, the twelve later commits (20 RTL files changed by 54b2aea), so the figure must be taken again on the release commit, the coverage of the unit testbenches, and toggle or expression coverage. The MDIO read data of `register-readback` are not compared, because the PHY model is still in reset.

## Release run

`make coverage` from a clean clone of `18e8f7f` with an empty build folder
(the release runs of `runs/release-1.0.md`): 77 passed, 0 failed, 84.8 min
at three jobs on a loaded machine, 96.4% of 4,665 lines of `rtl/` (4,499
covered, 122 partly), at least 90% required. Lowest units: supervisor 89.7%,
host 93.8%, eth 94.8%, io 94.9%.

## Release 1.1

`make coverage COVERAGE_JOBS=6` from a clean clone of `0e1d075` with an
empty build folder, 27.0 min beside the other release runs: 86 passed, 0
failed, the nine corner cases of the repairs among them.

```
unit           lines     hit  partly  percent
beam             144     140       2    97.2%
board            204     201      13    98.5%
chanmem          153     150       5    98.0%
common             5       5       0   100.0%
correlator       209     204       6    97.6%
dpregs           119     119       0   100.0%
eth              776     736      13    94.8%
fft              114     109       4    95.6%
host             698     665      17    95.3%
io               498     473      18    95.0%
link             162     162       0   100.0%
pfb              112     112       2   100.0%
phasor           618     604      13    97.7%
supervisor       174     160       5    92.0%
timebase         129     129       6   100.0%
top              107     105       2    98.1%
transient        501     498      13    99.4%
overall         4723    4572     119    96.8%
coverage: 96.8% of 4723 lines, at least 90.0% required
```

Against release 1.0 the host unit has 698 lines (688) with 95.3% covered
(93.8%), and the datapath registers 119 lines (108) with 100% (99.1%). The
first release attempt on `3c3ac8c` gave the same table.
