.. ----------------------------------------------------------------------
.. full13.rst    Runs full-13 and full-14, release 1.3
.. ----------------------------------------------------------------------

=====================================
Runs full-13 and full-14: release 1.3
=====================================

Changes since release 1.1
=========================

Release 1.3 is a new layout. Its RTL carries the residual input of ECO 1
(specification 4.6), which the stage on release 1.1's routed database could
not route (``eco1.rst``), and four repairs:

- a read and a write that wait together on the AXI port are served in turn
  (``write_turn``), where a stream of reads used to hold a write off;
- a change of ``kp`` moves the integral by the opposite of the step of the
  proportional term, computed from the balance of the filtered residual,
  so that a change of setting with a residual in force no longer slips;
- the detector flags a tone below about 39 LSB, and unless sixteen errors
  in a row carry the tone the loop pauses as in hold, so that an absent
  tone no longer drives the integral into saturation;
- the AXI budgets are set twice, from clk_axi's mean arrival as the limits
  count them and from clk_core's as the requirements refer them, and the
  timer keeps the tighter of each pair. The flow's tree stage, routed
  repair and threshold swap step read or estimate the parasitics before the
  constraints, which measure the lag of clk_axi when they are read.

Model figures for the repairs (``make model-loop``, 113 tests passed and 23
expected failures of earlier forms, 9 minutes):

=====================================================  ========  ========
Case                                                    Before    After
=====================================================  ========  ========
r0 = 50 at setting 0, CTRL to setting 7, d = 1,024,      241 to    0 in
slips after the change (100,000 cycles)                 267       400,000
r0 = 1,700, same change (first form: term of old kr)     66        0
Change inside a 20-cycle hold (first form)              slips     0
Zero X lanes for 60,000 cycles, slips after return      endless   0
40 LSB of noise for 200,000 cycles (first form: two      521       0
present errors in a row)
=====================================================  ========  ========

The first form of the repairs took the compensation from the last window's
mean error, formed the residual term in the residual input with the ``kr``
of the cycle before, and counted the tone after two present errors. A
review found a fault in each, with slips, and the design review (section 6)
keeps them as P1 to P5. The balance was first taken from the applied
residual ``b``; the bench's ``setting_change`` then saw peaks of 252 LSB
after the change to setting 7, and from the filtered residual ``f`` 64 to
85 LSB.

Run full-13
===========

``make signoff`` in a clone of commit 2fe2bd5 with an empty environment and
HOME, from an empty build folder, on 8 threads. Synthesis gave 13,676 um2 of
cells and SRAMs, 54.5% of the core on the outline frozen for 53.0%, so the
floorplan check lists its starting utilization as open
(``signoff/pending``). The tree stage left setup at -6.4 ps on its estimate,
on ``u_loop_filter/balance_kept[10]``. Detailed routing took 42 minutes
(11,241 violations after the first pass, 1,523 after the second, none at the
end). The routed repair read::

    ==== func before the repair
    worst slack max -24.40
    ==== func after the repair, estimated on changed nets
    worst slack max -1.64
    final |  0 | 681 | 47 | 0 | 0 | +0.1% | -1.642 | ... | u_loop_filter/balance_kept\[10\]$_SDFFE_PN0N_/D

The repair aims 25 ps clear of zero, because its full reroute has moved
paths by 14.5 to 30.9 ps in earlier runs, so -1.6 ps left no room. The path
ran from the late gains through the add and limit of ``3 + kr - ki``, the
shift of the filtered residual and a 12-bit negation. Commit 60387a8 forms
the shift for each table entry, which holds still between writes, selects it
with the gains, and keeps the shifted value before its negation. The run was
stopped in the reroute of its repair, so that run full-14 could have the
memory (two detailed routes take about 45 GB together).

Run full-14
===========

``make signoff`` in a clone of commit 60387a8 with an empty environment and
HOME, from an empty build folder, on 8 threads. The command was stopped
(SIGSTOP) for ten minutes at the start of detailed routing while full-13
still held 25 GB, and then continued. Synthesis gave 13,708 um2 of cells and
SRAMs (54.6% of the core). Detailed routing ended with no violation. Setup
at SS in ``func`` moved as follows; the worst path is now
``u_loop_filter/delta_1[27]``, from the gains of the setting in use through
both shifts of the first stage and its 32-bit add:

==========================================  ==========
Stage                                       Setup (ps)
==========================================  ==========
Tree stage, estimated                       -16.5
Routed repair, before, estimated            -29.6
Routed repair, after, estimated             -8.4
Threshold swap step, extracted, before      -11.7
Threshold swap step, after 40 cells to SLVT -1.6
Sign-off                                    -1.6
==========================================  ==========

Sign-off failed ``slack`` only::

    FAIL  slack        35 of 36 items passed, 476 s
            fail setup/func/SS: -0.001593 ns (at least 0), u_registers/bandwidth_fixed$_SDFFE_PN0P_/QN to u_loop_filter/delta_1[27]$_DFF_P_/D; 1 of 14953 endpoints miss, by 0.001593 ns in all

Hold closed by 1.6 ps at FF in both modes on one scan hop
(``u_phase_detector/error[7]`` to the scan input of
``u_decimator/pair_imag[0][6]``), and every other path by 6.2 ps or more.
The shift-mode input ports, which release 1.1 closed by 0.3 ps, now close
by 6.3 ps, since the swap step reads the parasitics before the constraints.
The clock report gives clk_core 261.6 to 309.1 ps at SS (skew 47.5 ps) and
clk_axi's mean 5.0 ps after clk_core's at SS and 9.2 ps before it at FF
(release 1.1: 26.9 ps and 5.5 ps after).

Not done: a timing ECO on the routed database for the one endpoint, and
the remedy in the RTL, which would add the error term and the residual term
in the loop filter's second stage beside the integral and the compensation
rather than in the first. ``signoff run --release`` was not run, since the
run did not sign off.
