.. ----------------------------------------------------------------------
.. eco1.rst    ECO 1, the residual input, function
.. ----------------------------------------------------------------------

==========================================
ECO 1: limited and filtered residual input
==========================================

Function
========

In release 1.1 a full-scale step of ``eq_phase_err`` made the loop slip at
every setting. The first version of ECO 1 limited the rate of the applied
residual, and its review (F1 to F7) showed that a limit on rate leaves the
balance free to leave the range of ``e``, that a gap in
``eq_phase_err_valid`` dropped the held residual, and that the rate limiter
made a relay with the loop's delay. ECO 1 now limits the target to 192 LSB,
follows it with a first-order filter (``2^-g`` of the distance per move, ``g``
of 14 to 18 from ``kr``, landing on the target from a step of 0 or -1), and
applies the filtered residual plus 1/16 of the distance at once. A cycle
without a valid residual, or with ``hold`` high, keeps everything, and the
term stays at the applied residual. Only ``tru_residual_input`` changes, with
no port, register, address or loop latency change. The residual path is one
cycle longer than in release 1.1, outside the loop budget.

The limit of 192 rather than 227 follows from setting 7, where the term
steps by 32 LSB of the applied residual and the error term by 256 LSB of
``e``, so -227 asks for ``e`` of 2,048. The 1/16 share was added after the
model showed the filter alone hunting at setting 7 (``r0 = 777``: residual
left from 23 to 229 in successive windows of 65,536 cycles). Release 1.1 did
not hunt there, because the equalizer's noise dithered its unfiltered term.
With the share, every ``r0`` from 500 to 1,100 in steps of 50, and 777 and
1,004, settles at setting 7. Over the last 196,608 cycles the filtered
residual then moves by at most 0.4 LSB, after 786,432 cycles or, for 600,
800, 1,050 and 1,100, after 1.57 million. 777 and 1,004 also settle with
0.7 LSB of noise in place of 2.

The next table gives the model at d = 1,024 with an equalizer latency of 64
cycles, after full-scale steps of 2,047 and -2,048. No run slips, while the
frozen input slips at every setting (``test_full_scale_step``).

=======  =====  ============
Setting  Bound  Peak ``|e|``
=======  =====  ============
0        1,537  1,561
3        1,537  1,559
6        1,600  1,590
7        1,792  1,635
=======  =====  ============

Tests and runs:

* ``python3 -m pytest -q model``: 145 passed, 24 xfailed (strict) in about
  4 minutes. The xfails are the frozen input and the first version on the
  full-scale, F1, F3 and F4 cases, the limit of 227, and the open F2 case
  for both releases. The F1, F2, F3 and 227 cases were also run with
  ``--runxfail`` and fail by a cycle slip or an empty balance, as intended.
* ``make eco1-src``: only case ``residual`` changes (``residual.hex``,
  ``expected.hex``). It now has a gap of 300 words without a valid residual.
  ``make cases`` without the option still gives the frozen cases bit for bit.
* ``make eco1-function JOBS=4``: design, bench (12 runs), coverage (lines
  100 %, branches 99.2 %) and mutants (30 of 30, control 19 of 20) pass,
  SIGNOFF PARTIAL as expected with ``--only``. The extra bench runs
  ``residual_step`` and ``restart`` pass in the mutants' baseline. The draw
  placed two mutants in ``tru_residual_input``, both caught. The one
  survivor is in ``tru_axi_slave`` (line 163), outside the ECO, and was left
  to the frozen bench.
* Bench ``residual_step`` on the frozen RTL fails (333 slips at the first
  step, and bit mismatches in ``residual`` and the rail time in ``loop``).
  On the first version's RTL it fails from the first full-scale step (peak
  rotation 1,882 against 1,687) and slips 1,850 times at the F1 case.
* Eleven mutants of ``tru_residual_input`` made by hand and run against
  ``residual``, ``loop``, ``residual_step`` and ``bandwidth``: the filter
  shift for ``kr`` 16 to 19 and 20 to 21 and the boundary at ``kr`` 15
  survived until ``residual_step`` gained a step at settings 3, 5 and 6,
  and a target cleared in invalid cycles survived until case ``residual``
  gained its gap. Three remain: the landing on the target (it changes the
  term only for a constant residual approached from below, by at most
  ``2^(g - kr - 1)`` units of the integral), the hold mask on ``residual_term`` (the loop filter
  masks hold cycles too, so only the first cycle after a hold differs) and
  the boundary at ``kr`` 22, which no default setting uses.

Timing of the unit
==================

The first form of the patch wrote the table of specification 4.6 out as
it stands. On the resynthesized netlist of the whole design with no wires,
its worst path at SS ran from the loop filter's ``hold`` (215 ps into the
cycle behind its buffers) through the valid select, the limit, the 29-bit
subtraction and the 28-bit addition into ``applied``, with 50.6 ps to
spare. Placed beside the unit on full-11's routed database by the ECO
stage (run eco1-a), the same path missed by 576.8 ps after the edit and by
225.2 ps after repair and threshold swaps.

The patch now forms the same values in another order. The target has no
bits below the LSB of ``r``, so ``(x - f) >>> 4`` equals the target's upper
bits shifted by 15 plus ``f - ceil(f / 16)``, which comes from ``f`` alone as
``f + ~(f >>> 4)`` with a carry where the low four bits of ``f`` are 0. Only
the upper 13 bits then add the target. The distance for the step is formed
the same way, ``-f`` below bit 19 and a 10-bit sum above. Both targets (the
limited residual and the held one) are summed, and ``hold`` and the valid
bit select between them at the registers. ``kr`` picks among five shifted
copies at the end of the step's logic, since it arrives late through the
bandwidth select. On the same netlist the worst path is now 242.2 ps to
spare, from ``kr`` through the term's shifter into ``residual_term``, a path
that release 1.1 has too. The step's worst path has 171.6 ps before the
select of ``kr`` moved to the end and more after.

``make eco1-prove`` proves the patched unit equal to the table, written out
plainly in ``eco/proof/residual_reference.sv``: SBY with abc pdr, both units
reset in the first cycle and every register compared from the third, PASS
in 9 s. Its negative twin drops the carry of ``f - ceil(f / 16)`` and fails
at step 3. Both targets run in ``make test``.

Open
====

The ECO's stage on the routed database, its sign-off configuration's layout
checks and release 1.2 have not been made. ``signoff/tru_eco1.toml`` and
``make eco1-function`` cover the function only.
