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

@@FULL13@@

Run full-14
===========

@@FULL14@@
