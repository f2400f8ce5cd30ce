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
faults of the plan's rules, and the review of ECO 1 a third. Two more faults
were found after release 1.1, and the review of their repairs a sixth
weakness. Release 1.3 showed a seventh, and its repair leaves an eighth.
They are listed here with their status.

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
     - Release 1.1 asks the equalizer to ramp larger corrections at that
       setting. Closed in release 1.3 by the residual input of ECO 1
       (section 5).
   * - W3
     - A change of bandwidth setting while a residual is held changes the
       proportional term at once by ``(2^-kp_old - 2^-kp_new) * e``. With
       ``r0 = 50`` held at setting 0 and a change to setting 7 at
       d = 1,024, the model slips 47 times with release 1.1 and 251 times
       with ECO 1.
     - Medium
     - Closed in release 1.3. The loop filter moves the integral by the
       opposite of the step, taken for the balance of the filtered residual
       in the last cycle in which the loop was not paused (specification
       4.5, and P1 to P3 of section 6). Model
       ``test_setting_change_with_a_standing_residual`` and the tests of the
       loop repairs, bench ``setting_change``.
   * - W4
     - A read always went first when a read and a write waited together, so
       a master that kept ``arvalid`` high for back-to-back reads held a
       waiting write off for as long as the reads went on.
     - Medium
     - Closed in release 1.3. A read and a write that wait together are
       taken in turn, so a waiting write goes after at most one read
       (interface document, section 2). Bench ``axi_turns``.
   * - W5
     - With the tone absent (a zero input, for example) the detector gave
       ``e = 1,136`` in every cycle, which drove the integral into
       saturation, and the loop did not relock when the tone returned.
     - High
     - Closed in release 1.3, with the presence rule of W7 since release
       1.4. The loop pauses while the tone is absent, keeping its integral,
       setting and residual (specification 4.4 and 4.7, and P4 of section
       6). Model ``test_zero_input_pauses_the_loop`` and
       ``test_noise_in_place_of_the_tone``, bench ``tone_loss``.
   * - W6
     - A tone near the detector's threshold flickers between present and
       absent, and each pause zeroes the proportional term of a standing
       error, which adds phase jitter while a residual is held (P5 of
       section 6).
     - Low
     - Release 1.4 lowers the level at which this happens from about 39
       LSB to the floor of about 10 LSB (W7). Open at the floor, where the
       tone is expected to stand well above it (specification 4.7).
   * - W7
     - Release 1.3 took the tone as present only at a magnitude of about
       39 LSB of tone, a level set to reject 40 LSB rms of noise from
       single decimated sums. A clean tone of 25 to 36 LSB, 2 LSB rms of
       noise, 2e-5 turn per sample off the seed, kept the loop paused for
       good, and the NCO ran at the seed.
     - High
     - Closed in release 1.4. An error carries the tone when its phase
       moved by a quarter turn or less from the error before it and the
       magnitude is above a floor of about 10 LSB, and the loop runs after
       48 such errors in a row (specification 4.4 and 4.7). Noise alone
       passes in half the cycles at any level. Bench ``weak_tone``, model
       ``test_weak_clean_tone_is_tracked`` and
       ``test_noisy_strong_tone_keeps_the_loop_running``.
   * - W8
     - The presence rule of W7 takes a step of the tone's phase by more
       than a quarter turn between two errors for an absent tone and pauses
       the loop for 48 cycles. A constant offset of about 10 LSB or more on
       the X lanes counts as a tone at 0 Hz, which the loop follows when
       the seed lies within its pull-in range of 0 Hz. When noise replaces
       the tone, the errors up to the first that moves by more than a
       quarter turn still pass the rule and enter the integral, about one
       on average (each at setting 0 a frequency step of up to about
       137 kHz), and a run of 48 on noise alone, once in days at the
       highest levels, lets about two more in.
     - Low
     - Open. A tracked tone's phase moves by far less than a quarter turn
       in a cycle. The bench's phase step of exactly a quarter turn is
       taken as present. The relock tests of W5 pass.

5. Review of ECO 1
==================

ECO 1 changes only the residual input, to close W2. Its first draft of
specification 4.6 limited the rate of the applied residual. That draft was
read against the requirements by a reviewer who had only the requirements
and the specification, and the faults found are listed below, each with the
fix now in specification 4.6. Model tests are named by their function in
the residual limit tests, and bench runs by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The limit was on rate, not range. At setting 0 with ``r0 = 2047``
       held (``eq_phase_err`` near 227), an equalizer offset of 300 more
       steps ``eq_phase_err`` to 527, and the new balance needs ``e`` of
       -2,086. The model slips 6,891 times in 60,000 cycles at
       d = 1,024.
     - High
     - The target is limited to 192 LSB, and the equalizer keeps any
       residual beyond the loop's ``192 * 2^(ki - kr)``. The balance stays
       within ``192 * 2^(ki - kr) + max(1, 2^(ki - 18))``, 1,792 LSB at
       setting 7. The 227 LSB first proposed still fails at setting 7,
       where the term is -8 and balance needs ``e`` of 2,048 or more.
     - Model ``test_offset_beyond_the_balance``, ``test_balance_at_the_limit``,
       ``test_balance_at_a_limit_of_227`` (fails, as it must). Bench
       ``residual_step``: r0 from 2047 to 2347 at setting 0.
   * - F2
     - A change of setting with a standing ``e`` slips, because the
       proportional term changes at once. ``r0 = 50`` at setting 0, then
       setting 7 at d = 1,024: 47 slips with release 1.1 and 251 with
       ECO 1 in the model.
     - High
     - None in this ECO. The correction ``(2^-kp_old - 2^-kp_new) * e``
       needs ``e`` and ``kp`` of both settings, which the residual input
       does not receive, so it belongs in the loop filter as a bumpless
       transfer. Carried as W3.
     - Model ``test_setting_change_with_a_standing_residual``. Bench
       ``setting_change``.
   * - F3
     - Dropping valid removed the held residual. At setting 0 with
       ``r0 = -2048`` settled, 1,100 cycles without a valid residual (a
       write of DELAY at d = 1,024) let all of it return at once, and the
       model slips within 3,000 cycles of the gap's start.
     - High
     - A cycle without a valid residual, or with the loop paused, keeps the
       target, the filtered and the applied residual. The term stays at
       the applied residual and only a pause zeroes it.
     - Model ``test_valid_gap``, ``test_invalid_cycles_and_hold``. Bench
       ``residual_step``: DELAY rewritten at -2048 (1,048 cycles without a
       residual); case ``residual`` carries a gap of 300 words, compared
       bit for bit.
   * - F4
     - The rate limiter with the loop's delay acted as a relay. At setting
       7 with ``r0 = 1004`` the residual left swung from 16 to 279 (1 to 293
       in the model at d = 1,024).
     - Medium
     - The rate limit is replaced by a first-order filter with shift
       ``g`` from ``kr`` and ``2^g >= 12 T``, which keeps about 50 degrees
       of phase margin. The 2T first proposed limit-cycles at setting 7. A
       share of 1/16 applied at once stops the hunting that the coarse
       integral input at setting 7 caused without it (``r0 = 777``).
     - Model ``test_no_limit_cycle_at_setting_7`` (1004 and 777, spread of
       the filtered residual below 1 LSB). Bench ``residual_step``: one
       step at each of settings 3, 5 and 6, whose loop share fixes ``g``.
   * - F5
     - The difference ``(r << 10) - a`` needed 23 bits and its width was
       not stated.
     - Medium
     - The difference is formed in 29 bits without wrapping, since both
       operands lie within ``192 * 2^19``.
     - Model ``test_difference_fits_29_bits``.
   * - F6
     - "Bit for bit as release 1.1" held only for a constant residual once
       the limiter had reached it.
     - Low
     - Stated as such: for a constant residual within 192 LSB, once the
       filter has landed on it, the term equals release 1.1's term for it,
       in cycles without a valid residual too.
     - Model ``test_settled_residual_is_applied_as_release_1_1``,
       ``test_filter_reaches_a_constant_target_exactly``.
   * - F7
     - The equalizer latency of 64 cycles was a new requirement on the
       neighbour, stated only in the specification, and the table was
       worked with no latency.
     - Low
     - The bound and its reference points, the ``eq_data`` pins to the
       ``eq_phase_err`` pins, are in the interface document (1.2). The
       table of specification 4.6 was worked again at L = 64.
     - Model closed-loop tests with a 64-cycle equalizer. Bench
       ``residual_step`` with a 64-cycle equalizer.

The reviewer also found points that the draft left to the reader. Each is
now settled in specification 4.6, as the next table gives.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Item
     - Question
     - Resolution
   * - A1
     - Which cycle is zeroed, and which ``hold`` stops the residual.
     - The loop filter drops the term in a paused cycle (``hold`` high or
       the tone absent). A pause in the cycle of the pin registers keeps
       the target, and a pause in the cycle of a move stops the filter.
       Invalid cycles zero nothing.
   * - A2
     - Whether ``residual_term`` is a register, and what shares its cycle.
     - There is no term register. The step registers take the limit, a
       29-bit subtraction, the shift by ``g`` and a 28-bit addition. The
       filtered residual takes a 28-bit addition and its select. The loop
       filter's first stage forms the term from the applied residual, with
       the shift by ``kr`` beside the error's shift by ``ki`` (P2 of section
       6). The residual path has the latency of release 1.1, outside the
       loop budget.
   * - A3
     - Old or new ``s`` and ``kr`` in the boundary cycle of a setting
       change.
     - The step register uses the ``g`` of the cycle in which it is loaded.
       The loop filter forms the term with the ``kr`` of the same cycle as
       ``ki``, so the new ``ki`` and ``kr`` take effect together (P2 of
       section 6). The filtered residual keeps its value.
   * - A4
     - The rule for software tables: which d, which latency, who checks.
     - The largest DELAY written while the entry can be in use, L = 64,
       ``kr <= 24``, ``192 * 2^(ki - kr) + max(1, 2^(ki - 18)) <= 1,983``
       and ``2^g >= 12 (DELAY + 80 + 2^(ki - kp))``. The software that
       writes the table checks, and the block does not.
   * - A5
     - What a "step per valid cycle" means.
     - A move happens only at an edge after a cycle with a valid residual
       and the loop not paused, while the loop is still not paused. Time
       constants count such moves, so gaps stretch them.

W2 of section 4 is closed by ECO 1, and F2 is carried as W3, which release
1.3 closes.

6. Review of the loop repairs
=============================

The repairs that close W3 and W5 were reviewed in a first version, which
took the compensation of a change of setting from the last window's mean
error, formed the residual term in the residual input, and counted the tone
after two present errors in a row. The faults found are listed below, each
with the fix now in the specification. Model tests are named by their
function in the tests of the loop repairs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A change of ``kp`` while the loop was paused was never compensated,
       because the ``kp`` of the cycle before followed ``kp`` in every
       cycle, paused or not. The F2 case (``r0 = 50``, setting 0 to 7 at
       d = 1,024) with a 20-cycle hold or a tone dropout around the change
       slipped from cycle 31,719 on.
     - High
     - ``level_kept`` and ``kp_kept`` are loaded only in cycles in which
       the loop is not paused, so a change made during a pause is
       compensated in the first cycle after it (specification 4.5).
     - Model ``test_change_during_hold``.
   * - P2
     - The first cycle of a new setting combined the new ``ki`` with a
       residual term formed with the old ``kr``, a one-cycle step in
       frequency. ``r0 = 1,700`` at setting 0, then setting 7 at
       d = 1,024: 66 slips.
     - High
     - The loop filter forms the term from the applied residual with the
       ``kr`` of the same cycle as ``ki`` (specification 4.5, 4.6).
     - Model ``test_change_with_a_large_residual`` (``r0`` of 1,000, 1,700
       and -1,700).
   * - P3
     - The window mean could be stale. A ``CTRL`` write to setting 7 about
       1,600 cycles after a pull-in from a seed 5 MHz off, with no
       residual, slipped 98 times, with a window mean of 72 while ``e`` was
       0.
     - Medium
     - The compensation is taken for the balance of the filtered residual,
       formed in every cycle, which is 0 without a residual (specification
       4.5).
     - Model ``test_ctrl_write_keeps_the_loop``,
       ``test_table_write_of_the_entry_in_use`` and
       ``test_automatic_change_keeps_the_loop``. The failing case gives 0
       slips.
   * - P4
     - Two present errors in a row let 30 to 40 LSB rms of noise through
       (at 40 LSB in about 2.1e-2 of the cycles). With 40 LSB in place of
       the tone for 200,000 cycles the loop ran unpaused in 4,181 cycles,
       drifted 2 MHz and changed to setting 7, then slipped 521 times after
       the tone returned.
     - Medium
     - The tone counted only after sixteen present errors in a row, which
       noise of 40 LSB rms gives in about 4e-14 of the cycles. Release 1.4
       counts 48 under the rule of W7 (specification 4.7).
     - Model runs with 30 and 40 LSB rms in place of the tone for 200,000
       cycles: 0 slips and the setting unchanged.
   * - P5
     - A tone near the threshold (about 39 LSB) flickers. Amplitude 40 with
       ``r0 = 1,000`` is paused in 36% of cycles, and ``e`` is 113 LSB rms
       against 21 at amplitude 42, the equalizer's residual 31.4 against
       16.1 LSB rms. No slips.
     - Low
     - None. The tone is expected well above the threshold (specification
       4.7). Listed as W6.
     - None.
