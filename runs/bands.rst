.. ----------------------------------------------------------------------
.. bands.rst    Guided placement bands against the free placement
.. ----------------------------------------------------------------------

==========================================
Runs bands-1 and bands-2: guided placement
==========================================

The placement of run full-3 did not follow the bands of the plan. The
mixer, decimating sum, NCO and bandwidth select lay north of the SRAM row
and the phase detector and loop filter south of it, the deskew lay in the
south-east, and the derotator filled only the east half of the north band.
Two runs drew INCLUSIVE regions on full-3's netlist (commit c144e9d, 4
threads) and placed again, to be judged against full-3 at placement.

Cause
=====

The bands do not fit the area. Measured on full-3's placement, the deskew
(1,258 um2) and the loop's units (2,643 um2) would fill the south band above
the islands (4,844 um2) to 0.80 against the placement density of 0.62. The
north band holds about 2,130 um2 of derotator, phasor generator and
residual input in 7,560 um2, which is why the placer moves the mixer and
the NCO there.

bands-1 put the loop and the deskew in a region of several boxes (the south
band, the corners beside the islands and the east column, 6,869 um2, 0.57),
the register file and AXI interface in the west column, and the derotator's
polarizations in the west and east halves of the north band. The derotator's
gates were assigned by their fan-in cone from each polarization's registers
and ``eq_data`` bits, which left only 46 um2 of shared logic free. Global
placement counted every region box as blocked for the cells outside the
regions::

    [INFO GPL-0015] Region area:                 25108.072 um^2
    [ERROR GPL-0301] Utilization 133.817 % exceeds 100%.

bands-2 left a 55 um gap at the centre of the north band for the phasor
generator, residual input and bandwidth select. Global placement then took
the south region as its bounding box, which covers the SRAM row, and placed
much of the loop over the SRAMs::

    [INFO GPL-0015] Region area:                 17349.617 um^2

It ended after 1,641 iterations (full-3: 466) with a wire length 50% above
full-3's, and legalization ran for 8 minutes before it stopped::

    [ERROR DPL-0017] cannot place instance u_loop_filter/delta_1\[31\]$_DFF_P_

Figures
=======

The free placement is compared below with what bands-2 reached. Slack is
setup at SS with ideal clocks and placement parasitics.

=============================  ======================  =====================
Figure                         full-3 (free)           bands-2
=============================  ======================  =====================
WNS, TNS                       -63.5, -1,156.4 ps      not reached
Wire length, global placement  200,404 um              300,740 um
``eq_data`` worst slack        +45.5 ps                not reached
``eq_phase_err`` worst slack   +158.3 ps               not reached
Worst loop path                -63.5 ps, inside the    not reached
                               phase detector
=============================  ======================  =====================

Between loop units the full-3 paths were within 41 ps of meeting setup
(decimating sum to phase detector -40.3 ps), and the worst loop path was 23
gates inside one CORDIC stage, so the misses were logic depth, not wire.

Decision
========

The free placement stays, with the lane islands and, from run full-4, a
5 um region that holds ``reset_pin_n`` at its pin. Specification 7.3 now
describes the placement as built and why. A loop-only region across the
south band was not run: it would send the deskew to the east end, whose
column beside the row is too small for it. The placement picture got a
legend of units and colours.
