.. ----------------------------------------------------------------------
.. runs.rst    Table of implementation runs of tru
.. ----------------------------------------------------------------------

==================
Implementation runs
==================

Every run used OpenROAD-flow-scripts on 8 threads with the flow and
constraints of the commit named. Slack is setup at SS with 5% OCV and the
specified uncertainty, for clk_core, from the flow's own reports; hold is the
worst at SS and FF. Before the clock tree the clocks are ideal. Rows that
name sign-off carry its figures, on extracted parasitics in both modes. Overflow is
from global routing, DRC from the detailed router. Area is the standard-cell
area without SRAMs, fill and taps, where the run recorded it.

.. list-table::
   :header-rows: 1

   * - Run
     - Width
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Record
   * - place-1
     - 10
     - placement
     - -215
     - -8,347
     - +12.8 / -19.4
     - --
     - --
     - 69,173
     - --
     - ``place_w10.rst``
   * - place-2, place-3
     - 10
     - detailed placement (failed)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``place_w10.rst``
   * - flow-ci-3
     - 10
     - placement and CI checks
     - -172
     - --
     - +11 / -19.4
     - 0
     - --
     - 69,277
     - --
     - ``place_w10.rst``
   * - cts-1
     - 10
     - clock tree (repair stopped)
     - -406
     - -10,020
     - --
     - --
     - --
     - --
     - --
     - ``cts_w10.rst``
   * - flow-ci-4
     - 10
     - placement and CI checks
     - -183
     - -4,088
     - +11.0 / -16.4
     - 0
     - --
     - 69,398
     - --
     - ``place_w10.rst``
   * - cts-3
     - 10
     - clock tree and repair
     - -90
     - -8,529
     - +3.5 / -42
     - 0
     - --
     - 77,493
     - --
     - ``cts_w10.rst``
   * - full-1
     - 8
     - placement
     - -65
     - -1,092
     - --
     - --
     - --
     - 65,800
     - --
     - ``full_w8.rst``
   * - full-1
     - 8
     - clock tree and repair
     - -3 (estimated)
     - --
     - +15 (margin)
     - --
     - --
     - about 74,900
     - --
     - ``full_w8.rst``
   * - full-1
     - 8
     - global route
     - --
     - --
     - --
     - 0
     - --
     - --
     - --
     - ``full_w8.rst``
   * - full-1
     - 8
     - detailed route (database not yet written)
     - --
     - --
     - --
     - 0
     - 0
     - --
     - --
     - ``full_w8.rst``
   * - full-2
     - 8
     - clock tree and repair
     - +0.008 (estimated)
     - --
     - +15 (margin)
     - --
     - --
     - about 68,100
     - --
     - ``full2.rst``
   * - full-2
     - 8
     - global route
     - --
     - --
     - --
     - 0
     - --
     - --
     - --
     - ``full2.rst``
   * - full-2
     - 8
     - detailed route (stopped at iteration 26)
     - --
     - --
     - --
     - 0
     - 87
     - --
     - --
     - ``full2.rst``
   * - full-3
     - 8
     - placement
     - -63.5
     - -1,156
     - +16.9 (SS)
     - --
     - --
     - 62,419
     - 8,461
     - ``full3.rst``
   * - full-3
     - 8
     - clock tree and repair
     - +0.058 (estimated)
     - --
     - +15 (margin)
     - --
     - --
     - 68,149
     - 9,004
     - ``full3.rst``
   * - full-3
     - 8
     - GDS, whole sign-off
     - -41.3
     - -373
     - -79.2 (shift, SS)
     - 0
     - 0
     - 68,149
     - 9,004
     - ``full3.rst``
   * - full-3 eco-1
     - 8
     - repair on the routed design, GDS, whole sign-off
     - -23.4
     - -41
     - -0.3 (shift, FF)
     - 0
     - 0
     - 68,728
     - 9,046
     - ``full3.rst``
   * - full-3 eco-2
     - 8
     - repair on the routed design (a net left unrouted)
     - +20.7 (estimated)
     - --
     - +10 (margin)
     - 0
     - 0
     - --
     - --
     - ``full3.rst``
   * - bands-1, bands-2
     - 8
     - global placement, legalization (failed)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``bands.rst``
   * - eco-3
     - 8
     - repair on the routed design keeping wires (stopped)
     - --
     - --
     - --
     - --
     - 1,620,320
     - --
     - --
     - ``eco_incremental.rst``
   * - full-4
     - 8
     - placement
     - +2.0
     - 0
     - --
     - --
     - --
     - 61,858
     - 8,435
     - ``full4.rst``
   * - full-4
     - 8
     - clock tree and repair
     - +0.14 (estimated)
     - --
     - +5 (margin)
     - --
     - --
     - 64,111
     - 8,725
     - ``full4.rst``
   * - full-4
     - 8
     - GDS, slack at sign-off
     - -28.2
     - -135
     - -103.7 (shift, SS)
     - 0
     - 0
     - 64,111
     - 8,725
     - ``full4.rst``
   * - full-4 repair
     - 8
     - repair on the routed design, GDS, whole sign-off (fails clocks)
     - +10.7
     - 0
     - +2.0
     - 0
     - 0
     - 66,031
     - 8,866
     - ``full4.rst``
   * - full-5
     - 8
     - make signoff from a clean checkout (fails slack, electrical)
     - +17.8
     - 0
     - -9.1 (FF)
     - 0
     - 0
     - 66,091
     - 8,872
     - ``full4.rst``
   * - full-6
     - 8
     - repair of full-4's routed design, GDS, whole sign-off and release run (fail slack)
     - +19.0
     - 0
     - -8.4 (FF)
     - 0
     - 0
     - 66,084
     - 8,871
     - ``full4.rst``
   * - full-7
     - 8
     - make signoff from a clean checkout, leaves split at the tree stage (fails setup, own clock checks)
     - -5.7
     - -6.3
     - +5.8
     - 0
     - 0
     - 66,329
     - 8,894
     - ``full7.rst``
   * - full-8
     - 8
     - make signoff from a clean checkout, parents split, swap step (fails routing, LVS; stopped)
     - pass
     - 0
     - pass
     - 0
     - 0
     - --
     - 8,866
     - ``full7.rst``
   * - full-9
     - 8
     - make signoff restarted in full-8's checkout at the fixed swap step (SIGNOFF PASS)
     - +17.2
     - 0
     - +3.2
     - 0
     - 0
     - see record
     - 8,866
     - ``full7.rst``
   * - cts-10
     - 8
     - tree stage on full-9's placement, roots beside the clock muxes
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``full10.rst``
   * - vt-9
     - 8
     - swap step with hold slowing on full-9's repaired design, sign-off without the function group
     - +17.2
     - 0
     - +6.0
     - 0
     - 0
     - --
     - --
     - ``full10.rst``
   * - full-10
     - 8
     - make signoff from an empty build folder (fails hold in shift, own clock checks at FF)
     - +16.1 (swap step)
     - 0
     - -1.1 (TT)
     - 0
     - 0
     - --
     - --
     - ``full10.rst``
   * - full-11
     - 8
     - make signoff from an empty build folder, release 1.1 (SIGNOFF PASS)
     - +19.5
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 65,458
     - 8,833
     - ``full10.rst``
   * - vt-11
     - 8
     - swap step on full-11's repaired design, parasitics read before the constraints
     - +19.5 (swap step)
     - 0
     - +3.4 (shift FF, swap step)
     - --
     - --
     - --
     - --
     - ``full10.rst``
   * - eco1-a
     - 8
     - ECO 1 stage with the patch's first form on full-11's database, repair (development, stopped at hold repair)
     - -225.2 (estimated)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``eco1.rst``
   * - full-12
     - 8
     - make signoff from an empty build folder (7f5297c), restarted once in it (d510c15); base SIGNOFF PASS and --release PASS, ECO 1 route stalled
     - +22.2 (base); +21.2 (ECO, estimated)
     - 0
     - +0.5 (base, shift FF); +1.1 (ECO, estimated)
     - 0
     - 1,097 (ECO, not converged)
     - --
     - 8,835 (base)
     - ``eco1.rst``
   * - eco1-b
     - 8
     - ECO 1 stage with three free sites beside new cells on full-12's database, stopped after the route's second iteration (development)
     - +21.1 (estimated)
     - 0
     - +1.1 (shift FF, estimated)
     - 0
     - 947 (iteration 1)
     - --
     - --
     - ``eco1.rst``
   * - dev-13
     - 8
     - the loop repairs' first form, flow through placement with its checks (development); stopped by the starting utilization check
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``full13.rst``
   * - full-13
     - 8
     - make signoff from an empty build folder (2fe2bd5); routed clean, stopped in the routed repair's reroute
     - -6.4 (tree stage); -1.6 (routed repair, estimated)
     - -6.4 (tree stage)
     - --
     - 0
     - 0 (base route)
     - --
     - --
     - ``full13.rst``
   * - full-14
     - 8
     - make signoff from an empty build folder (60387a8), paused ten minutes; sign-off failed slack only
     - -1.6 (sign-off, 1 endpoint)
     - -1.6
     - +1.6 (func and shift, FF, one scan hop)
     - 0
     - 0
     - 69,314
     - --
     - ``full13.rst``
   * - full-15
     - 8
     - make eco from an empty build folder (5a96117), then make signoff in that folder (6a3281f); sign-off failed rtl only (a tool row)
     - +16.1 (sign-off)
     - 0
     - +6.0 (shift, FF, input port)
     - 0
     - 0
     - 69,560
     - 9,254.3
     - ``full15.rst``
