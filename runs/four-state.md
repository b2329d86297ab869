# Four-state run of the tile in Icarus

Command: `python3 tb/top/tbtop.py four-state --sim icarus --binary build/fourstate/tb_top.vvp --tools build/fourstate/tbtop/bin --out build/fourstate/runs`, and the same with the suite `icarus-planted` for the planted cases. `make tbtop-icarus` runs both, as the suite `icarus` now holds the four-state case and all six planted cases.
Commits: 76e01e6 for the six planted runs and the first four-state run, 3b4d265 for the later runs, each with the working tree of the time (in which `rtl/io/io_capture_seq.sv` was being changed by other work) and with this change (`tb/top/tb_top.sv` watch, `tb/top/tbtop.py` four-state case, `tb/top/cases_fourstate.py`).

The watch in `tb/top/tb_top.sv` splits the outputs into six groups and opens each group when the reset of its own domain is first released, read from inside the tile (`dut.rst_eth`, `dut.rst_dp`, `dut.rst_hr`, `dut.rst_mac`). The host event that used to open the watch at 20 us still opens every group that is not yet open, so a ports-only build is watched from 20 us. Once open, a group stays open to the end of the run, through every later reset. A driven pin counts when it is neither 0 nor 1, and a tri-state pin (`adc_sdio`, `mdio`, `hr_rwds`, `hr_dq`) counts only when it is unknown, because a released pin floats.

| Group | Pins | Opened by |
|---|---|---|
| indicators | `led` | clk_eth reset release |
| link | `link_d`, `link_clk` | clk_dp reset release |
| hyperram | `hr_ck`, `hr_ck_n`, `hr_cs_n`, `hr_reset_n`, `hr_rwds`, `hr_dq` | clk_hr reset release |
| rgmii transmit | `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd` | MAC reset release |
| mdio | `mdc`, `phy_reset_n`, `mdio` | clk_eth reset release |
| adc serial port | `adc_sclk`, `adc_cs_n`, `adc_sdio` | clk_eth reset release |

The four-state case starts from power-on, so every domain reset is asserted by the local PLL lock and released. The case then resets clk_cap_l, clk_cap_r, clk_hr and clk_dp from the host, one at a time at 150, 200, 250 and 300 us, and the supervisor resets clk_dp and both capture sides again when its first gate ends near 1 ms. The case fails unless the run reports at least this many releases: clk_eth 1, clk_dp 2, clk_hr 2, MAC 1, clk_cap_l 2, clk_cap_r 2. The MAC is reset only at power-on in this run, because a MAC reset clears the ARP table and the reply to the request that causes it is then lost, which the reply check of the case does not allow.

## Planted cases

Each planted case forces one pin of one group unknown from 40 to 41 us and must fail with the message of that group. All six were run, each in about 50 s:

```
PASS planted-unknown (49 s, planted fault caught)
PASS planted-unknown-link (51 s, planted fault caught)
PASS planted-unknown-hyperram (39 s, planted fault caught)
PASS planted-unknown-rgmii-transmit (48 s, planted fault caught)
PASS planted-unknown-mdio (51 s, planted fault caught)
PASS planted-unknown-adc-serial-port (52 s, planted fault caught)
6 passed, 0 failed
```

The planted runs show when the groups open after power-on:

```
planted-unknown: resets released eth 1 dp 1 hr 1 mac 1 cap_l 1 cap_r 1
planted-unknown: outputs of indicators watched from 2.324 us
planted-unknown: outputs of link watched from 2.322 us
planted-unknown: outputs of hyperram watched from 0.230 us
planted-unknown: outputs of rgmii transmit watched from 0.236 us
planted-unknown: outputs of mdio watched from 2.324 us
planted-unknown: outputs of adc serial port watched from 2.324 us
```

## Four-state case

The first run of the four-state case with this watch was stopped by the bench's time-out of 1800 s before it reached its end at 1843 us of simulated time, against about 13 minutes for the earlier watch. That watch evaluated all six groups, 16 pins each, on every change of any output, and the link pins change at 480 Mb/s. The watch now runs one process per group, with a reduction for the driven pins and a loop only over the tri-state pins of a group, and `planted-unknown-link` still fails as it must after the change (43 s). Verilator then refused the tri-state padding of the pin vectors (UNSUPPORTED, LHS tristate construct), which would have broken every Verilator build of the bench, so the tri-state pins are now padded with zeros and selected by a mask. With that final form the bench passes `verilator --lint-only` with and without `PORTS_ONLY`, and `planted-unknown-mdio`, which forces a tri-state pin, fails as planted (26 s). The second run was still going when this section was first written; the release run below gives the result.

| Run | Watch | Result |
|---|---|---|
| four-state, first | all groups per event | time-out after 1800 s, no result |
| planted cases, six | all groups per event | each fails with its own group, as planted |
| planted-unknown-link | one process per group | fails with its group, as planted |
| four-state, second | one process per group, tri-state padding | stopped, superseded by the release run |
| planted-unknown-mdio | one process per group, mask | fails with its group, as planted |

## Not covered

The MAC reset from the host and the PHY link loss are not in the four-state run. The watch cannot see a pin that is unknown inside the tile but held at a known level by a pull-up or the far-side model.

## Release run

`make tbtop-icarus` from a clean clone of commit `18e8f7f` with an empty
build folder passed in 1,394 s (23.2 min) on a machine running the other
release runs: `four-state` passed in 1,213 s with no unknown output after
each group opened, and all six planted cases failed as planted ("7 passed,
0 failed"). The commit of the release, `9d2aa0a`, differs from `18e8f7f` in
the capture sequencer's eye arithmetic and the phasor scheduler's follow
compare, both register-timing changes; the four-state run was not repeated
on it.

## Release 1.1

`make tbtop-icarus` from a clean clone of `0e1d075` passed in 10.2 min:
the four-state case with no unknown output after each reset, and the six
planted groups each caught, 7 passed.
