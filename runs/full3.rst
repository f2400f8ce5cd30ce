.. ----------------------------------------------------------------------
.. full3.rst    Run full-3 to GDS and its sign-off
.. ----------------------------------------------------------------------

================================
Run full-3 to GDS and sign-off
================================

full-3 is the first run to reach GDS. It used the frozen RTL, the balanced
scan chains with lockup latches, the buffered ``scan_en`` and ``test_mode``,
and the clock trees of full-2 with a trunk rule of double spacing only
(commit c9bf7bd for the flow to GDS, 9b9fc6b and later for the repair on the
routed design). Every stage ran on 8 threads.

Flow to GDS
===========

=========================  ===============================================
Stage                      Result
=========================  ===============================================
Placement                  62,419 cells and 3,673 taps, 8,461 um2 of cells;
                           setup -63.5 ps (TNS -1,156 ps) at SS, ideal clocks
Scan                       16 chains of 437 or 438 flops, 10 lockup latches
Clock tree and repair      4,753 hold buffers in shift mode, then +0.058 ps
                           of setup at SS and 458 hold buffers in func mode
                           (estimated); 68,149 cells, 9,004 um2
Global route               no overflow, 15.7% usage, 407,037 um
Detailed route             0 violations after six iterations, 30 minutes;
                           297,431 um of wire, 645,511 vias, no antenna
                           violation
Fill, report and GDS       83,632 fill and decap cells
=========================  ===============================================

Detailed routing converged where full-2 had stalled::

    17047 1886 1132 28 2 2 0

Sign-off of the routed design
=============================

``signoff run signoff/tru.toml`` on the routed design of the base run took
17.5 minutes and passed 26 checks, among them DRC, LVS, routing, the grid,
IR drop (2.51% on VDD and 2.03% on VSS against 3%), power (88.0 mW on the
workload at SS), clocks, crossings, equivalence and gate-level simulation. It
failed three:

======================  ========================================================
Check                   Failure
======================  ========================================================
slack                   setup in func at SS -41.3 ps, 33 endpoints, on paths from
                        ``rst_core_n`` across the die; hold in func -8.7 ps at FF,
                        from ``scan_in[1]``; hold in shift -79.2 ps at SS, 202
                        endpoints, from the lane data pins
electrical              ``scan_en`` drives logic with no port buffer
record                  no ``runs/signoff.csv`` yet
======================  ========================================================

The flow's repair after the tree had met setup on estimated parasitics, and
the extracted wires of the reset net cost 41 ps. The shift-mode hold misses
are on the lane data inputs. In shift mode every port is timed against the
mean register arrival of ``test_clk`` with a minimum delay of 0, and the lane
capture flops sit 40 ps after that mean, at the end of the delay chains that
balance the lane trees. The flow's own shift-mode repair leaves port paths
to the functional repair, which times them against the lane clocks.

The project's checks (``make own-checks``) passed on the same database, each
with its negative test:

=====================  =========================================================
Check                  Result (SS, func, extracted parasitics)
=====================  =========================================================
Gray pointers          at most 191.9 ps of delay and 25.9 ps of skew (500, 100)
clk_core               272.6 to 318.8 ps, 46.3 ps of skew (350, 80)
Lane clocks            128.4 to 139.6 ps, at most 10.8 ps of skew (150, 80)
clk_axi and clk_core   46.3 ps of skew together, clk_axi 8.2 ps early
SLVT share             13.7% of cells at the end (35%)
Scan shift             every chain passes, with its two negatives failing
Four-state reset       no control output unknown
Clock slew             not limited by the constraints, so reported only
=====================  =========================================================

Repair on the routed design
===========================

The repair stage (``flow/eco.tcl``, ``make eco``) reads the routed database
and the wires' extracted parasitics in two sessions, since OpenSTA cannot
replace a port delay set against a reference pin and each mode's constraints
set theirs that way. Its first attempts failed:

- Global routing reopened before the repair stopped it with GRT-0703 ("No
  segment was found in the routing that connects to the pin position").
- With a new global route for every net and the wires of untouched nets kept,
  the detailed router routed every net again over the old wires and reported
  639,627 violations 30% into its first pass. Reopening the global route after
  the repair, with every new cell moved by a site and back, gave the same.

The repair now removes every signal wire after the repair and routes again
from the global route's guides, 30 minutes on 8 threads.

Repair eco-1 (commit 9b9fc6b, margins of 0 ps for setup and 5 ps for hold)
repaired shift-mode hold with the ports included (228 endpoints, -76.5 to
+5.2 ps, 577 buffers, mostly on the lane data inputs), which also left
``scan_en`` driving only buffers, and then functional setup (35 endpoints,
-42.9 to +0.3 ps, 2 buffers and 19 resized cells) and hold. Detailed routing
ended clean after five iterations (17263 1868 1166 10 0). The whole sign-off
of eco-1 took 19 minutes and failed only ``slack``
(``runs/excerpts/signoff_full3_eco1.txt``):

=====================  ==================================================
Item                   eco-1
=====================  ==================================================
setup, func, SS        -23.4 ps, 3 endpoints (``rst_core_n``)
hold, shift, FF        -0.3 ps, 1 endpoint (``scan_in[1]``)
every other item       met; hold in func +2.3 ps at FF, shift +0.7 ps at TT
IR drop                2.51% on VDD, 2.03% on VSS (3%)
Power                  88.1 mW on the workload at SS
Cells                  9,046 um2, 298,852 um of wire
=====================  ==================================================

The worst path (``runs/excerpts/worst_path_full3_eco1.txt``) runs from the
``rst_core_n`` pin through two buffers of fanout 57 and 74 to the loop
filter, 120 ps in the second one. Routing every net again moved it from the
repair's +0.3 ps to -23.4 ps.

Repair eco-2 kept margins of 30 ps for setup and 10 ps for hold. The shift
session took 296 endpoints from -76.5 to +10.0 ps, and the functional
session started at -70.6 ps, a path from ``rst_core_n`` having taken shift
hold buffers, and ended at +20.7 ps on the estimate, with 1,047 new or
resized cells in all. Detailed routing ended clean after five
iterations (16979 1876 1097 23 0), but the stage's check that every net is
routed then failed::

    Error: eco.tcl, 223 eco: the design has unrouted nets

A copy of the stage that lists such nets and writes the database found 11
nets without wires and without global-route guides, all made by the setup
repair's rebuffering and load splitting (``rebuffer12894``, ``split`` and
their neighbours in the phase detector, loop filter and bandwidth select).
The incremental global route did not take them up. Since the stage removes
every wire anyway, a full global route in its place should give every net
its guides; that change has not been run yet. The repair stage went back to
eco-1's margins, which give the committed results.

The project's checks passed on eco-1 (``runs/excerpts/clock_report_full3_eco1.txt``,
``runs/excerpts/gray_report_full3_eco1.txt``): ``clk_core`` 271.5 to 317.0 ps
with 45.5 ps of skew, the lane clocks at most 140.0 ps with 11.4 ps of skew,
``clk_axi`` 7.4 ps early with 45.5 ps of skew together with ``clk_core``,
the Gray pointers at most 192.5 ps and 26.0 ps of skew, and 13.6% SLVT.
