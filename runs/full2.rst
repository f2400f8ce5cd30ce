.. ----------------------------------------------------------------------
.. full2.rst    Run full-2, clock trees and a double-width trunk
.. ----------------------------------------------------------------------

=============================================
Run full-2: clock trees and a double-width trunk
=============================================

full-2 took the RTL of full-1 and changed the placement and clock tree steps
(commit c4f5eb4, with the trunk rule of the next paragraph). It was stopped in
detailed routing.

Placement
=========

The sign-off probe of full-1's global-route database showed 7,021 slew
violations, all on scan enable pins::

    u_derotator/g_polarization[1].quadrature[3][5]$_DFF_P_/SE  320.00 61060.53 -60740.53 (VIOLATED)

``scan_en`` reached all 7,002 scan flops and the clock gates unbuffered. The
functional constraints hold it at 0 by case analysis, and timing repair leaves
a constant net alone. The scan stitching hook now repairs the design once
with the case analysis lifted, and ``scan_en`` then drove 17 pins.

Clock trees
===========

Trial trees on full-1's placement (the tree builder and a placement estimate
only, about four minutes each) located the causes of full-1's 394 ps insertion
and 88 ps skew. Each SRAM clock pin (25 fF) hung on a register leaf slowed
that leaf's registers by up to 60 ps, and the core tree had one level more
than its 5,700 registers need.

==========================================  ==============  ========
Trial (SS, func, estimated, every sink)     clk_core ps     Skew ps
==========================================  ==============  ========
Stock builder, SRAMs on register leaves     306 to 403      97
SRAMs on leaf buffers of their own          306 to 378      72
and clusters of 30 within 80 um             294 to 346      52
and clock muxes moved to the pins           294 to 343      49
Clusters of 20 within 60 um instead         300 to 364      64
``-balance_levels``                         306 to 378      72
Buffer distance of 100 um                   307 to 375      68
==========================================  ==============  ========

The flow took SRAM leaf buffers and clusters of 30 within 80 um. Moving the
muxes gained 2 ps and was left out. After the tree, delay chains of BUFx2 at
the clock muxes balance the trees: 7 at the functional input of the
``clk_axi`` mux, and 7 to 12 at the test inputs of the AXI and lane muxes, so
that in shift mode every tree lies within 12 ps of the core tree's mean
arrival. Shift-mode hold repair then inserted 4,761 buffers (full-1: 8,076),
almost all on scan paths between neighbouring flops at FF. The functional
repair ended at +0.008 ps of setup at SS with 12 buffers and 201 resized
cells, and 83 hold buffers. The clock report on the tree
(``runs/excerpts/clock_report_full2_cts.txt``) gave:

=================  ==============  =========  ==========
Tree (func, SS)    Insertion ps    Skew ps    Limit
=================  ==============  =========  ==========
clk_core           297 to 347      50         350, 80
clk_axi            330 to 333      3          with clk_core
lane_clk0 to 3     136 to 146      7 to 10    150, 80
=================  ==============  =========  ==========

``clk_core`` and ``clk_axi`` together spread over 50 ps. The insertion of
``clk_core`` is 3 ps under its limit on the estimate, which leaves no margin.

Routing
=======

The trunk nets of ``clk_core`` and ``clk_axi`` (20 nets from the clock muxes
to the level above the leaves) had a rule of double width and double spacing
on M4 to M7. Global routing had no overflow (15.6% usage, 405,237 um).
Detailed routing fell to 241 violations in four iterations and then stalled::

    17346 2094 1474 241 161 139 128 124 117 114 110 107 107 104 102 102 102 161 110 110 98 80 80 80 77 136 87

After iteration 20, 96 of the 98 violations were rect-only violations on M4
and M5 of the trunk nets, where the double-width wire meets its vias
(``runs/excerpts/detailed_route_full2.txt``). Every metal layer of the kit
carries the rect-only rule. The run was stopped at iteration 26, and the
trunk rule keeps double spacing only, which full-1 routed clean.

In the same step the scan chains were balanced through lockup latches and
``test_mode`` was buffered with ``scan_en``, so the next run, full-3, starts
again at the floorplan.
