Clock supervisor and health
===========================

The clock supervisor runs in clk_eth from the local oscillator, so it keeps
working when the station clock stops. It watches the station clock, steers
the station PLL reference between the station clock pin and clk_hold, tells
the datapath when timing is lost, and after the station clock returns it
resets the datapath and capture domains on a stable reference. It also
measures the four ADC bit clocks and keeps the health counters.

The module is ``clock_supervisor`` in ``rtl/supervisor/clock_supervisor.sv``,
with one ``freq_meter`` per watched clock. The supervisor is reset only by
power-on and the lock of the local PLL, so no other domain's reset disturbs
it.

Watching a clock
----------------

A clock that may stop cannot be divided in its own domain and then sampled,
because nothing is left to sample once it stops. Each watched clock drives
a small counter of its own whose top bit is sampled in clk_eth by two flops.
For the station clock the counter is one bit, a toggle flop that changes on
every rising edge, that is every 4.2 clk_eth cycles. For a bit clock it is
four bits, whose top bit changes every 8 bit clock cycles (44 ns at
180 MHz). The four bits form a ripple divider, each stage toggling on the
fall of the one before, because the watched clock reaches them through
fabric routing, and the skew of that routing between two flops of a
synchronous counter broke hold in a routed run (runs/pnr-full-5.md). The counters are reset asynchronously from a flopped copy of the
supervisor reset.

A clock is present while both hold:

* its synchronized bit changed within the last ``MISS_CYCLES`` = 13 cycles
  (104 ns), and
* its last 1 ms measurement was in range.

The measurement counts the changes in a gate of ``GATE_CYCLES`` = 125,000
cycles (1 ms) and multiplies them by the counter's step, giving the
frequency in kHz (``station_khz`` and ``bit_clk_khz``) to within one count
of the step, and up to two counts low in the first gate after reset. The station clock is in range from 29,700 to 30,300 kHz and a
bit clock from 170,000 to 190,000 kHz. A stop of the station clock selects
clk_hold between 104 and 136 ns after its last rising edge (two synchronizer
cycles, 13 silent cycles and the state register). A clock that runs at a
wrong frequency is seen within 2 ms. After reset no clock is present until
its first gate ends.

States
------

======  ============  ====================  ==========================================
Value   State         Reference             Leaves for
======  ============  ====================  ==========================================
0       HOLD          clk_hold              RETURN_WAIT by the exit rule under Host controls
1       RETURN_WAIT   clk_hold              LOCK_WAIT after ``return_cycles`` cycles present
2       LOCK_WAIT     station clock         RESET when lock has held 1,024 cycles
3       RESET         station clock         STATION after 64 cycles
4       STATION       station clock         HOLD on a loss of clock or lock
======  ============  ====================  ==========================================

Normal operation is STATION. If the station clock stops being present, the
supervisor selects clk_hold on the next cycle and counts a loss. The station
PLL then keeps clk_dp near 120 MHz, the datapath keeps sending frames, and
``timing_lost`` marks them invalid. The selector switches at once without
waiting for an edge of the stopped clock, and the runt it can pass falls in
frames that are already invalid.

In RETURN_WAIT the station clock must stay present for ``return_cycles``
clk_eth cycles, or the state goes back to HOLD. SUPERVISOR_RETURN must be at
least 250,000 cycles (two gates). A stop can count two losses, the second
when the gate that held it ends out of range, and a shorter return can end
the new run that way. The supervisor then selects
the station clock. In LOCK_WAIT it ignores the lock for the first 256 cycles,
because the lock output can stay high for a while after a reference change,
and then waits for the synchronized lock to stay high for 1,024 cycles. If
that has not happened within ``LOCK_TIMEOUT_CYCLES`` = 1,250,000 cycles
(10 ms), it returns to HOLD and counts a lock failure. In RESET it asserts
``dp_reset_req`` and both capture reset requests for 64 cycles and then
enters STATION. The datapath leaves reset idle, and the board starts again
on the next armed PPS.

In STATION a synchronized lock that stays low for 16 cycles counts a lock
failure and leads to HOLD, as a loss of the clock does. A loss of the
station clock in LOCK_WAIT or RESET also returns to HOLD and counts a loss.

``timing_lost`` is high in every state except STATION and during reset. The
capture reset request of a side is also high while the bit clock of that
side's first ADC (ADC 0 on the left, ADC 2 on the right) is not present.
The bit clocks of ADC 1 and ADC 3 are reported only.

Steady clk_dp
-------------

``dp_clock_steady`` tells the register bridge that ``clk_dp`` is within its
closed frequency, and the bridge holds every clk_dp access while it is low
(clocks chapter, Reference selector). It is low from the first cycle after
``ref_select_hold`` changes, in any state and for any cause, whenever the
synchronized lock is low, and in LOCK_WAIT and RESET. It rises when the
synchronized lock has been high for ``LOCK_STABLE_CYCLES`` = 1,024 cycles,
counted from ``LOCK_SETTLE_CYCLES`` = 256 cycles after the last change of
the reference. A lock that stayed high through the change is therefore not
trusted, as in LOCK_WAIT. After a supervisor reset it is low until the first
such lock.

=====================  ==========================================  ================================
Situation              ``dp_clock_steady``                         Earliest rise after the cause
=====================  ==========================================  ================================
STATION, locked        high                                        \-
holdover entered       low from the next cycle                     1,280 cycles (10.24 us)
LOCK_WAIT, RESET       low from the next cycle                     one cycle after STATION is entered
lock low in any state  low from the third edge after the lock      1,024 cycles after the lock
                       output falls                                returns, at the least
=====================  ==========================================  ================================

On a return the flag stays low through RESET, so that a clk_dp access held
in LOCK_WAIT is made only after the datapath reset. The bridge also waits
for the synchronized clk_dp reset to end before it releases a held access,
because the reset request falls one cycle after STATION is entered and the
domain leaves reset a few cycles later.

Host controls
-------------

Three host settings in the clk_eth globals steer the supervisor. They reach
it as levels and one strobe in clk_eth, so no crossing is involved.

==================  ==========================  ========================================================
Setting             Register                    Effect
==================  ==========================  ========================================================
``gap_cycles``      SUPERVISOR_GAP bits 15:0    silent time after which the station clock is absent,
                                                in clk_eth cycles, reset 13 (104 ns)
``auto_return``     SUPERVISOR_CONTROL bit 0    return to the station clock without a host command,
                                                reset 1
``force_hold``      SUPERVISOR_CONTROL bit 1    hold the holdover reference, reset 0
``return_now``      SUPERVISOR_CONTROL bit 2    one-cycle strobe on a write of 1, reads 0
==================  ==========================  ========================================================

``gap_cycles`` replaces ``MISS_CYCLES`` in the presence rule for the station
clock only. The synchronized toggle of a 30 MHz station clock changes every
4 or 5 clk_eth cycles, and synchronizer uncertainty can stretch one interval
to 6, so a value below 8 is used as 8 to avoid a false loss. A new value
applies from the second cycle after the write. A value larger than the silence of a
real stop only delays the switch to clk_hold, and the ADC samples of that
delay are caught by the clk_dp checks (clocks chapter, Reference selector).

A forced holdover is a planned switch to the holdover reference, for
example for work on the station clock distribution. While ``force_hold``
is set the state is HOLD from the next cycle, whatever the station clock
does, ``timing_lost`` is high, and no loss is counted. Clearing
``force_hold`` leaves HOLD by the ordinary rules below.

With ``auto_return`` set, HOLD leaves for RETURN_WAIT as soon as the station
clock is present. With it clear, HOLD is left only on ``return_now`` while
the station clock is present, and a ``return_now`` at any other time or in
any other state is ignored. In both cases RETURN_WAIT still requires the
clock to stay present for ``return_cycles``, so a host command cannot bypass
the stability check. ``return_now`` has no effect while ``force_hold`` is
set. A single write of SUPERVISOR_CONTROL that clears bit 1 and sets bit 2
is judged against the new bit 1, so it ends a forced holdover and commands
the return at once.

The complete HOLD exit rule is therefore:

* ``force_hold`` clear, and
* the station clock present, and
* ``auto_return`` set, or ``return_now`` on this cycle.

A return resets the datapath and both capture sides as described under
States, and the board starts again on the next armed PPS. The reset clears
an arm that the host wrote before it, so the host arms only after the return
has ended: SUPERVISOR_STATUS shows STATION and RESTART_COUNT has advanced
past the value read before the return. The host sees the
state, the presence and the counters in the supervisor status registers
(board control chapter, Registers).

Every output is a register in clk_eth. ``ref_select_hold`` is high from the
first clock edge in reset. The reset requests are asserted asynchronously into
their domains by their reset synchronizers and must be held long enough for
the slowest of them, which 64 cycles (512 ns) is for clocks down to about
10 MHz.

Ports
-----

=======================  ====  ======  ==================================================
Port                     Dir   Width   Meaning
=======================  ====  ======  ==================================================
``clk``                  in    1       clk_eth, 125 MHz
``rst``                  in    1       power-on or local PLL not locked
``station_clk``          in    1       station clock from its pin
``station_lock``         in    1       lock of the station PLL, asynchronous
``bit_clk``              in    4       ADC bit clocks, ADC c on bit c
``return_cycles``        in    32      time the station clock must be back, in cycles
``gap_cycles``           in    16      station clock silent time, see Host controls
``auto_return``          in    1       return without a host command
``force_hold``           in    1       forced holdover
``return_now``           in    1       one-cycle host return command
``clear_counters``       in    1       one-cycle clear of every health counter
``ref_select_hold``      out   1       1 selects clk_hold as the station PLL reference
``dp_clock_steady``      out   1       clk_dp within its closed frequency, see Steady clk_dp
``timing_lost``          out   1       to the timebase ``clock_lost`` input
``dp_reset_req``         out   1       clk_dp reset request
``cap_reset_req_l``      out   1       clk_cap_l reset request
``cap_reset_req_r``      out   1       clk_cap_r reset request
``state``                out   3       state value from the table above
``station_present``      out   1       station clock present
``station_khz``          out   20      station clock, kHz, last gate
``bit_clk_khz``          out   4 x 20  bit clock c, kHz, last gate, in bits 20c+19:20c
``bit_clk_present``      out   4       bit clock c present
``loss_count``           out   16      station clock losses
``lock_fail_count``      out   16      lock timeouts and lock losses
``restart_count``        out   16      entries into RESET
``bit_clk_loss_count``   out   4 x 16  losses of bit clock c, in bits 16c+15:16c
=======================  ====  ======  ==================================================

``return_cycles``, ``clear_counters`` and the four host controls come from
the clk_eth registers, and the status and counters are read in the board
control window (board control chapter, Registers). The supervisor has no
register port of its own. An unconnected host control port takes the reset
value of its register, so a testbench written before the host controls
existed still sees automatic return and a gap of 13 cycles. A ``return_cycles`` of 12,500,000 (100 ms) is a
reasonable reset value for that register.

Health counters
---------------

The counters saturate at 65,535 and are cleared by ``clear_counters`` or the
supervisor reset. An event on the cycle of a clear is counted, so the
counter reads 1 afterwards. A bit clock loss is counted when a present clock
stops being present.

Reset
-----

The supervisor reset puts the state in HOLD with clk_hold selected,
``timing_lost`` high, the reset requests low and every counter and
measurement at zero. A reset of clk_dp, clk_cap or clk_eth_rx does not
reach the supervisor.

Checks
------

The front-end development testbench runs the start-up sequence, one missing station
clock edge (not taken as a loss), a stop (caught 128 ns after the last
rising edge in the run), a return, a lock that never comes, a stopped
capture bit clock, and a counter clear. It uses a 10 us gate and a 5,000
cycle lock timeout to keep the run short, so the 1 ms gate and the 10 ms
timeout themselves are not simulated.

The supervisor unit testbench (``make unit-misc``) follows
``dp_clock_steady`` through 43 reference switches. It must never be high
within 1,280 cycles of a switch, after the lock has been low for four
cycles, or in LOCK_WAIT and RESET after their first cycle. It must rise once
the lock has held long enough, and within two cycles of each entry into
STATION. ``make unit-supervisor-steady-old``
builds a supervisor whose flag ignores the switch and must fail the first
of these checks.

The host controls are checked by ``tb/board_dev/tb_board_supervisor.sv``
(``make board-dev``) with the same short gate: a forced holdover taken on
the next cycle with no loss or lock failure counted, the return after it is
cleared, no return without ``auto_return`` until a command, a command
ignored while forced, outside HOLD or without the clock, a single write
that clears bit 1 and sets bit 2, a gap of 2 cycles used as 8 with no false
loss over three gates, a gap of 200 cycles delaying the switch to 1.6 us, a
stop caught 104 to 136 ns after the last rising edge, and a station clock
2 percent fast rejected at the end of its gate while 0.5 percent fast is
accepted.
