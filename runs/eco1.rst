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

Stage on the routed database
============================

``make eco1-stage`` (``eco/eco1_stage.tcl``, one OpenROAD session a step)
reads release 1.1's final database. ``eco/eco1_netlist.py`` compares the
unit in the base's netlist and in the resynthesized one: 40 registers are
kept (27 of them ``residual_term`` flops whose inferred type changed, which
keep their cell, name, place and clock), 80 flops are added and 3 removed
(``residual_term[28:26]``, which the new netlist merges into its sign bit),
and 224 logic cells are replaced by 1,208. The edit removes the old cells
and the seven repair buffers that served only them, adds the new cells
(scan twins for the flops), places each new cell at the mean of what it
connects, and legalizes only the new cells, one free site either side,
with every base cell locked. The new flops go to the nearest clock leaves
of the same tree with room for them (at most eight more on a leaf of 30),
and are spliced into the unit's scan chain. Repair in each mode reaches
only touched nets and new cells, apart from threshold swaps, which keep a
cell's place and wires. Touched nets then lose their wires and guides, a
global route gives guides to those alone (1,400 nets, no overflow), and
the detailed router routes them among the kept wires.

The first ``make signoff`` of release 1.2 (run full-12, commit 7f5297c,
from an empty build folder) showed two faults in the stage:

* Shift-mode hold at FF on ``eq_phase_err[8]`` into ``residual[8]`` went
  from +0.98 to -0.20 ps (estimated), and repair could not reach it. Eight
  new flops on the leaf of ``residual[8]`` made it arrive later, and the
  port's budget counts from another register's clock. Leaves that clock a
  flop fed from an input port now take no new flop (39 leaves), and hold
  repair may buffer the input net of an untouched endpoint that fails
  hold. The same edit then leaves shift hold at +1.10 ps.
* The detailed route stopped after about 15 minutes with DRT-1231 on
  ``u_derotator/_17662_/A``, an untouched cell 190 um from the unit::

      [ERROR DRT-1231] Pin u_derotator/_17662_/A does not have access point

  The stage's retry removes the wires of that pin's net and routes again,
  and the pin is now listed in ``eco/eco1_router_pins.txt`` so that the
  first attempt reroutes it (commit d510c15). A development run of the
  same stage on full-12's unrepaired database stopped on the same pin.

The run was stopped in its second route attempt and ``make signoff`` was
started again in the same clone at commit d510c15. Make reused the base's
stages, whose inputs were unchanged, and ran the base's sign-off, own
checks and views and the ECO again.

Second attempt
--------------

The edit, placement and repair gave the same cells as before, with the new
flops on leaves of no port-fed flop. Estimated on the touched nets, after
the stage's repair:

==========================  ===============  ==================
Figure                      Release 1.1      After ECO 1's edit
==========================  ===============  ==================
Setup, func, SS             +22.3 ps         +21.2 ps
Hold, func, FF              +6.1 ps          +6.1 ps
Hold, shift, FF             +1.0 ps          +1.1 ps
Cells added, removed        --               1,338, 217
Nets without wires          --               1,400
==========================  ===============  ==================

The worst setup path after the edit, before repair, was -388 ps in the new
logic (unbuffered nets straight from synthesis); repair_design and setup
repair reached +21.2 ps with no threshold swap of a base cell, so the worst
path is the base's own. The global route of the touched nets had no
overflow. The detailed router, on 8 threads and 22 GB, did not converge::

    iteration   0     1     2     3     4     5     6     7
    violations  5028  2315  1901  1679  1425  1225  1097  1097

Of the 1,225 violations after iteration 5, 1,183 lay in the 20 um square at
the die's north-west corner (x 0 to 20 um, y 100 to 120 um) and 42 beside
it. The new cells start at the mean of what they connect, which for a
unit of new cells is the unit's few kept flops beside the ``eq_phase_err``
pins in that corner, and legalization packed them there: 10 um bins at
84% and 80% cell utilization with 2,423 and 2,122 pins, against at most
69% and 1,627 pins anywhere in release 1.1. The base's own route ended
with no violation after five iterations. The run was stopped after
iteration 7, so the ECO's database, its sign-off, own checks and views
were not made. The base's sign-off passed in both attempts (28 checks),
its own checks and views passed, and ``signoff run signoff/tru.toml
--release`` on it was started beside the ECO.

The stage now keeps three free sites either side of a new cell. Judged at
placement only, on the same database (development runs of the stage's
functional step): three sites brought the worst bins to 75% and 70% with
about 1,900 pins each, cells at most 19 um from their start and setup
+21.1 ps after repair. Six sites spread them further (34 um) but cost
setup (+12.3 ps after the threshold swaps) and the second legalization
found no site for some new cells (DPL-0036). With three sites the stage
was then run through its route on full-12's database (development run
eco1-b, 4 threads, commit 49f2d58): 1,414 touched nets, and the router's
first two iterations ended at 3,310 and 947 violations, against 5,028 and
2,315 in full-12. It was stopped there for lack of time, so whether the
router converges is not known.

Base rebuild
------------

The base that ``make signoff`` rebuilt is not release 1.1 bit for bit,
although flow, constraints, RTL and thread count are the same. Sign-off of
full-12's base against full-11:

==================  =========  =========
Figure              full-11    full-12
==================  =========  =========
Setup (ns)          0.019502   0.022248
Hold (ns)           0.00034    0.000526
Cell area (um2)     8,832.64   8,834.65
Power (mW)          88.0032    88.0118
Wire length (um)    300,090    300,206
==================  =========  =========

The repair and the swap step started from different figures (func at SS
+22.2 ps against +19.5 ps before the swaps), so the difference arises
before them. The [frozen] exceptions name repair buffers of this base
(``place3548`` and others), which a base built otherwise may name
differently.

Open
====

Release 1.2 is not signed off. The ECO's detailed route must converge
before its sign-off can run: spread the new cells (the three-site padding
above, or a start spread over the free area around the unit) and route
again. The rows of ``signoff/pending`` give each check of
``signoff/tru_eco1.toml`` that cannot pass without the ECO's database.
