.. ----------------------------------------------------------------------
.. design_review.rst    Review of the block plan and its fixes
.. ----------------------------------------------------------------------

==============================
Orbetello-TRU design review
==============================

1. Scope
========

The plan was reviewed by reading, against the requirements and the ASAP7 kit,
before any design work. The reviewers worked concrete cases through the plan
and reported only faults that they could show. A second reading added S1 and
S2. Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

2. Faults and fixes
===================

The faults are listed below in the order in which they were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At power-up the register file's clock gate opens only on a write, and
       no write is accepted in reset, so the delay, seed and table come up
       unknown and sticky bits behind a gate never clear.
     - High
     - Every gate's enable includes its domain's reset. ``eq_valid``, sticky
       bits and state machines are never gated (specification 2.3).
     - Four-state reset simulation; bench ``resets`` and ``axi`` read every
       reset value.
   * - R2
     - With PRBS-7 on the X lanes during a long training the integrator
       drifts far outside pull-in, and the last variance window picks a
       setting from noise.
     - High
     - The loop holds during training and X-lane errors: the integral keeps
       its value, the proportional and residual terms are zero, the window
       freezes, and the integral saturates (specification 4.5, 4.7).
     - Bench ``loop``: 10,000 cycles of training, then lock, and integral
       saturation.
   * - R3
     - A lane clock stopped during ``rst_core_n`` never samples the reset;
       the core restarts at read pointer 0 against a stale write pointer.
     - Medium
     - Lane clocks must run for the whole reset; a synchronized reset
       acknowledge gates the buffer start; a lane-clock-present status bit
       (specification 2.2, 3.1, 3.2).
     - Bench ``stopped_clock``.
   * - R4
     - With lane 0 at -3 and lane 3 at +3 cycles the lanes are 7 cycles
       apart with the buffer start, beyond 9 taps.
     - Medium
     - 15 taps, lane 0 at tap 7 (specification 3.3).
     - Bench ``skew_a`` and ``skew_b``.
   * - R5
     - A word delayed by the line was rotated by the tone phase of now, not
       of its sampling, and no unit produced the seed-free phase.
     - High
     - A tracked-phase accumulator and a delay correction in the NCO
       (specification 4.1, 5.2).
     - Bench ``delay`` with cases ``delay_short`` (d = 8) and ``delay_long``
       (d = 1,024), bit-exact against the model.
   * - R6
     - A constant equalizer residual settled half at the tone loop with
       ``Kr = Ki``, and its static error counted as variance.
     - High
     - Residual gain set above the integral gain (``kr = ki - 3`` by default,
       split ``r0 / 9``); variance is the mean square less the squared mean
       (specification 4.6, 4.9).
     - Bench ``residual``; model test of the split.
   * - R7
     - One delay register can't match eight automatically switched
       bandwidths, and rewriting it drops ``eq_valid`` for up to 1,024
       cycles in every window.
     - Medium
     - The delay stays one register. The group delay of each setting is
       tabulated, and a new setting needs two agreeing windows and then holds
       for four (specification 4.9, 4.10).
     - Bench ``bandwidth``.
   * - R8
     - Lane inputs change 120 ps after the clock at the pin; at SS the
       capture clock arrives after that, so hold fails at SS although it
       passes at FF.
     - High
     - Hold is repaired at SS and FF in both modes.
     - Flow repair at both corners; sign-off timing at every corner (lane
       inputs met at SS, FF and TT in run full-3).
   * - R9
     - The AXI input and output budgets of 889 ps fill the whole clk_axi
       period, so any path from port to port, or through a core register,
       fails.
     - Medium
     - Every AXI input and output is registered on ``clk_axi`` in
       ``tru_axi_slave``.
     - Sign-off timing with the specified budgets.
   * - R10
     - IR drop was planned at TT, where a 20 mV drop passes, against the SS
       limit of 18.9 mV.
     - Medium
     - Power and static IR are analysed at SS with each SRAM at 4 mW.
     - Sign-off ``ir`` at SS.
   * - R11
     - From a west entry the farthest clk_core register was 246 um away and
       the insertion delay reached 332 to 372 ps at SS, against 350 ps.
     - Medium
     - ``clk_core`` and ``clk_axi`` enter at the middle of the north edge,
       with clusters of 30 registers within 80 um, SRAM leaf buffers and
       trunk nets at double spacing on M4 to M7. Double width on the trunk
       broke the kit's rect-only rule in run full-2, so it was dropped.
     - The project's clock report on the routed design: 271.5 to 317.0 ps
       and 45.5 ps of skew at SS (run full-3).
   * - S1
     - With the delay correction taken from the integral state alone, a
       residual ``r0`` held by the loop as a static phase error ``e`` leaves
       the integral ``Kp e`` above the true frequency, so the correction at a
       long delay turns the residual feedback positive (at d = 512 and
       ``Kr = 8 Ki`` the residual grows until lock is lost). An open-loop
       bench does not see it.
     - High
     - The correction multiplies the delay by the low-pass filtered total
       advance of the tracked-phase accumulator, integral and proportional
       term together (specification 5.2).
     - Model closed-loop test with an equalizer model at d = 256 and 1,024,
       which also shows the growth with the integral-only correction.
   * - S2
     - Training ends on its own after 8 matching cycles, but the ADCs keep
       sending PRBS until software switches them; the loop and ``eq_valid``
       were released on PRBS words in the meantime.
     - Medium
     - The loop hold and ``eq_valid`` stay low while ``CTRL.TRAIN`` is set,
       even after training is done; clearing it flushes the loop and
       refills the line before release (specification 3.4, 4.7, 6).
     - Bench ``loop``: PRBS continues after training is done, with
       ``CTRL.TRAIN`` still set.

3. Review of the reset tree and the placement
==============================================

The reset tree and the six-cycle phase detector changed the architecture
after the RTL freeze, and specification 7.3 was rewritten to describe the
free placement. Both were read again against the requirements by a reviewer
who had only the requirements and the specification. The faults found are
below, with T1 fixed before the run that took the change to layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - The AXI interface decides its ready one ``clk_axi`` cycle ahead of
       the handshake. With ``core_in_reset`` from the second reset stage, a
       ready raised at edge 0 or 1 completed its handshake at edge 2 or 3,
       after the register file had taken its reset at edge 2.
     - High
     - The interface refuses from the pin itself, ``rst_core_n`` low or
       ``units_in_reset`` high, so the last handshake is at edge 0 or 1
       (specification 2.2).
     - Bench ``resets``: a reset swept over every cycle of a write and a
       read, with a check that no handshake falls on edges 2 to L + 1.
   * - T2
     - 7.3 rejected guided bands for one arrangement only. A loop-only region
       across the south band fits at 0.55.
     - Medium
     - That arrangement sends the deskew to the east end, whose column beside
       the SRAM row (1,120 um2) cannot hold its 2,030 um2 at 0.62. Stated in
       7.3, not run.
     - Placement of run full-4 (free) against full-3.
   * - T3
     - 7.3's table and text disagreed on the residual input and the loop
       filter, left out the mixer's phasor table, named no run, and gave the
       end margin as 27 um.
     - Low
     - Table and text agree, the run is named (full-4) and the margin is
       26.25 um of core.
     - Reading.
   * - T4
     - 2.1 listed the lane-to-core crossings without the sticky overflow
       flag's synchronizer.
     - Low
     - Added to 2.1.
     - Sign-off ``crossings``, whose entry lists the flag.
   * - T5
     - 2.2 said that no reset net crosses the die in the cycle after the
       pin, while ``reset_pin_n`` reaches registers 200 um away.
     - Low
     - Reworded: only ``reset_pin_n``'s net crosses the die, from a register
       with a whole cycle.
     - Reading.

The reviewer also found points that the specification leaves to the reader
and that stay open: which reset wins while both are low, the bound on the
SLVERR response time and the read data returned with it, the clock in which
the latency from ``axi_aresetn`` to the register file is counted, the lane
edge at which a lane register takes its reset and the constraint that bounds
``lane_reset_n``, the outcome of a lane clock that is absent during a core
reset, and the bound on ``STATUS.CLK_PRESENT`` after reset.

4. Weaknesses found later
=========================

The reference model showed two weaknesses of the fixed design that are not
faults of the plan's rules. They are listed here and stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Item
     - Case
     - Severity
     - Status
   * - W1
     - The delay correction takes phase noise slower than its filter's
       1,024-cycle time constant into the filtered advance, so at long delays
       it removes part of the tracked phase noise too. The model shows an
       output phase noise of 0.90 of that without a delay line at setting 6
       and d = 1,024, and 0.55 at setting 4 and d = 256. A slower filter
       (shift 16) gave 0.42 in both cases but settles 64 times more slowly
       after a frequency step.
     - Medium
     - Open. The trade-off between the filter's time constant and its
       settling is stated in specification 5.2.
   * - W2
     - At setting 0 a residual step above 300 (26 degrees) drives the
       phase error past its range, and the loop slips a cycle.
     - Low
     - Open. Specification 4.6 asks the equalizer to ramp larger corrections
       at that setting.
