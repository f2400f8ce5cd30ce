.. ----------------------------------------------------------------------
.. full_w8.rst    First full run at PHASOR_WIDTH 8
.. ----------------------------------------------------------------------

===================================
Run full-1 at ``PHASOR_WIDTH`` 8
===================================

full-1 is the first run of the frozen settings towards GDS, with
``PHASOR_WIDTH`` 8, the lane resets started from a core register and the
restructured last CORDIC stage. It repeats exactly: the CI trial in a clean
checkout placed the same 65,800 instances with the same slack.

Synthesis gave 62,341 cells and 13,312 um2 of cells and SRAMs, which sized the
die at 230.58 by 115.29 um for 53% starting utilization. After placement the
worst setup slack at SS was -65.15 ps (TNS -1,092 ps), against -183.2 ps at
width 10 before the CORDIC change. The worst path is still the CORDIC's fifth
stage, now through iterations 8 and 9 and the selection of the angle::

    Startpoint: u_phase_detector/stage[3][34]$_DFF_P_
    Endpoint: u_phase_detector/error[7]$_DFF_P_
                                -65.15   slack (VIOLATED)

The repair after the tree brought setup to -3.1 ps with estimated parasitics
and inserted 8,076 hold buffers in shift mode and 192 in func mode. In shift
mode every tree starts at ``test_clk``, and the lane trees and the core tree
differ by about 200 ps, so every path between them needed hold delay. The
extra delay lies on the write pointers' crossings, whose delay rose to 367 to
464 ps against the bound of 500 ps (Gray report on the tree, estimated
parasitics).

The clock report on the tree (estimated parasitics, func at SS) gave:

=================  ============  =========  =========
Tree               Insertion     Skew       Limit
=================  ============  =========  =========
clk_core           306 to 394 ps 88 ps      350, 80
clk_axi            185 to 189 ps 3 ps       --
lane_clk0 to 3     136 to 146 ps 6 to 8 ps  150, 80
=================  ============  =========  =========

clk_core is over both of its limits and clk_axi is 141 ps early against it.

The repair after global routing was stopped after 25 minutes and 600
iterations at -12 ps, and the stage's reg-to-reg report did not end in six
minutes, so both are now skipped. Global routing had no overflow
(``runs/excerpts/congestion_w8.txt``, 16.2% usage, 420,694 um of wire), but
without its repair the stage reported 7,022 slew violations, which stay for
sign-off to count.

Detailed routing took 36 minutes on 8 threads and ended with no violation
after five iterations (18,266, 2,113, 1,218, 60, 0), with 308,562 um of wire
on M2 to M7 (179 um on M7), 669,164 vias and no antenna violation
(``runs/excerpts/detailed_route_full1.txt``). The session ended while the
flow was writing the routed database, before fill, the GDS and any sign-off
run, so nothing of the routed design beyond the router's own log has been
checked.
