.. ----------------------------------------------------------------------
.. cts_w10.rst    First clock trees at PHASOR_WIDTH 10
.. ----------------------------------------------------------------------

==================================
Clock tree runs at ``PHASOR_WIDTH`` 10
==================================

cts-1 stopped making progress in its repair at -406 ps, on the path from the
``rst_core_n`` pin to the lane reset synchronizers::

    1220* | ... | -406.141 | -11520.3 | ... | g_lane\[3\].u_lane_capture/u_reset_sync/first_stage$_DFF_P_/D

The pin's budget of 444 ps counts inside the 500 ps crossing bound, which left
56 ps to cross the die to the lane islands on the south edge. The lane
synchronizers now sample a core register of the reset (``lane_reset_n``), and
the crossing is bounded from that register.

cts-3 built the tree with the stock builder and wire RC on M5, and repaired
hold in shift mode and then setup and hold in func mode. Setup ended at -90 ps,
again in the phase detector, which was fixed in the RTL for the next run. The
hold repair inserted 6,660 buffers in shift mode and 572 in func mode, mostly
on scan-in pins between clock leaves and on the SRAM inputs, which need 50 to
60 ps of hold at FF, with a hold margin of 15 ps.

================================  ================  ==========
Figure                            cts-3             Limit
================================  ================  ==========
clk_core insertion                144 to 383 ps     350 ps
Lane clock insertion              110 to 151 ps     150 ps
Hold buffers                      7,232             --
Instances                         77,493            --
================================  ================  ==========

The insertion of clk_core and the lane clocks is over the specification's
limits, and the tree work is open.
