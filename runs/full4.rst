.. ----------------------------------------------------------------------
.. full4.rst    Run full-4: reset tree, new tree and repair
.. ----------------------------------------------------------------------

=============================================
Run full-4: reset tree, clock tree and repair
=============================================

full-4 took the RTL with the pipelined reset tree and the six-cycle phase
detector (commits a969fcb and 789ab02) to GDS, with the flow of commits
c2fdb33 and 363059b: the reset register held at its pin, ``test_clk``
chains, a tree built with ``-no_obstruction_aware`` and a buffer every
40 um, a hold margin of 5 ps at the tree stage, and the routed repair with a
full global route and margins of 25 ps and 10 ps. Every stage ran on
8 threads in its own work folder.

Flow to GDS
===========

The stages are compared with full-3 below. Slack is setup at SS; before the
tree the clocks are ideal and the parasitics are estimated from placement.

=========================  ==========================  ==========================
Stage                      full-3                      full-4
=========================  ==========================  ==========================
Placement, WNS and TNS     -63.5 ps, -1,156 ps         +2.0 ps, 0 ps
Placement, cells           62,419, 8,461 um2           61,858, 8,435 um2
Shift-mode hold buffers    4,753 (margin 15 ps)        1,445 (margin 5 ps)
Functional hold buffers    458                         288
After the tree             68,149 cells, 9,004 um2     64,111 cells, 8,725 um2
Global route               no overflow                 no overflow, 15.8% usage
Detailed route             0 after 6 iterations,       0 after 7 iterations,
                           30 minutes                  26 minutes
=========================  ==========================  ==========================

The phase detector's endpoints, -63.5 ps after placement in full-3, were at
+2.0 ps, and the worst placed path of the first synthesis of the new RTL
(``eq_valid``, -63.7 ps) was an unsized register-to-output path that the
second synthesis sized. The shift-mode hold buffers fell because the tree
stage repaired hold to 15 ps beyond the 10 ps of hold uncertainty: at a
margin of 0 ps only 768 endpoints missed, against 3,780 at 15 ps, and the
routed repair repairs hold again on extracted wires.

Detailed routing::

    16539 1668 915 21 1 1 0

Sign-off of the base run's slack (``--only slack``) gave, before the repair::

    fail hold/shift/SS: -0.10365 ns, scan_en to u_axi_slave/state[0]$_DFF_P_/SE; 320 of 21825 endpoints miss
    fail hold/func/FF: -0.011005 ns, u_deskew/word_out[12]$_DFF_P_/QN to u_deskew/word_out[46]$_DFF_P_/SI; 82 of 14711 endpoints miss
    fail setup/func/SS: -0.028217 ns, u_registers/bandwidth_fixed$_SDFFE_PN0P_/QN to u_loop_filter/delta_1[30]$_DFF_P_/D; 15 of 14759 endpoints miss

No path from ``rst_core_n`` is among them.

Repair on the routed design
===========================

The repair's margins were set from eco-1's shift between its estimate and
sign-off (setup +0.3 to -23.4 ps, hold +5.0 to -0.3 ps) to 25 ps and 10 ps.
The shift session took 1,451 endpoints from -109.4 ps to +10.0 ps with 487
buffers, the port paths included, which closed the ``scan_en`` and
``scan_in`` hold misses. The functional session repaired 108 setup
endpoints from -28.2 ps to +25.2 ps (144 resized cells, 2 buffers) and 30
hold endpoints (11 buffers), 2,041 new or resized cells in all. Every wire
and guide was then removed, and a full global route gave every net its
guides. Detailed routing::

    16924 1821 963 12 1 1 0

The measured shift between the repair's estimate and sign-off was -14.5 ps
for setup (+25.2 to +10.7 ps) and -8.0 ps for hold (+10.0 to +2.0 ps), within
the margins.

Sign-off of the repair
======================

``signoff run signoff/tru.toml --record`` on the repair (eco-2 of full-4)
passed 27 checks and failed one::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       23 of 25 items passed
            fail slew/func/TT: 82.74 ps (at most 60), u_derotator/g_polarization[0].in_phase[3][6]$_DFF_P_/CLK; 20 of 7119 pins over
            fail slew/shift/TT: 82.74 ps (at most 60), u_derotator/g_polarization[0].in_phase[3][6]$_DFF_P_/CLK; 20 of 7119 pins over

=====================  ===============================  ===============================
Item                   full-3 eco-1                     full-4 repair
=====================  ===============================  ===============================
Setup, worst           -23.4 ps (``rst_core_n``)        +10.7 ps
Hold, worst            -0.3 ps (shift, FF)              +2.0 ps
Clock-pin slew, TT     under 60 ps                      82.7 ps, 2 leaves
clk_core, SS           271.5 to 317.0 ps, 45.5 ps       303.4 to 345.1 ps, 41.7 ps
Lane clocks, SS        at most 140.0 ps, 11.4 ps        at most 140.8 ps, 11.7 ps
Gray pointers          192.5 ps, 26.0 ps                191.1 ps, 40.6 ps
IR drop, VDD and VSS   2.51%, 2.03%                     2.37%, 2.01%
Power on the workload  88.1 mW                          87.9 mW
Cells                  68,720, 9,046 um2                66,031, 8,866 um2
SLVT share             13.6%                            15.1%
=====================  ===============================  ===============================

The project's checks passed except the clock transition check, which read
86.1 ps at SS on the same two leaves, against the constraints' 80 ps. Each
leaf is a BUFx24 with 30 loads spread over 50 to 84 um around the lane 2 and
3 SRAMs. The tree built without obstruction awareness legalizes buffers
that fall on the SRAM row into the channels, which fixed the branch nets of
full-3 (105 ps at the leaf buffers' inputs) but left these two leaves with
long wires. Every other leaf was under 50 ps at TT.

The fix is in the routed repair (commit ee44e69): its shift session splits
every leaf whose clock pins read over 55 ps at SS or FF between two buffers
of the driver's kind, each at the centre of its half of the loads. It is
taken to layout by run full-5, ``make signoff`` from a clean checkout.

Run full-5: make signoff from a clean checkout
==============================================

``make signoff`` ran in a clone of commit ee44e69 with an empty environment
and HOME. It stopped at the repair stage, since the repair's OpenROAD
sessions read the flow's variables file, which needs ``FLOW_HOME``::

    Error: eco.tcl, 8 can't read "::env(FLOW_HOME)": no such variable

With ``FLOW_HOME`` exported (commit 71c3b80), the same checkout, updated,
ran ``make signoff`` again, which restarted at the repair because the inputs
of the earlier stages were unchanged. The repair split three leaves::

    eco: clknet_leaf_62_core_clock_regs split, 15 of 30 loads to clkbuf_split_1
    eco: clknet_leaf_12_u_derotator\/g_polarization\[0\].gated_clk split, 15 of 30 loads to clkbuf_split_2
    eco: clknet_leaf_14_u_derotator\/g_polarization\[0\].gated_clk split, 7 of 13 loads to clkbuf_split_3

Detailed routing after the repair::

    16849 1815 1089 36 1 1 0

Sign-off passed clocks and 24 other checks and failed two::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 13 pins over; worst g_lane[2].u_elastic_buffer/_2507_/A2 0.3266 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.009105 ns (at least 0), u_derotator/g_polarization[0].in_phase[3][6]$_DFF_P_/QN to u_delay_line/g_channel[0].output_word[30]$_DFF_P_/SI; 10 of 14711 endpoints miss

The project's checks passed, the clock transition at most 72.9 ps at SS in
both modes. The hold misses start at registers of the first half of the
split derotator leaf. That half stayed on the old net, whose extracted
parasitics still described the whole leaf, so the repair timed its clock
late and the hold paths from its registers optimistic. The slew miss is a
net of the lane 2 buffer that the full reroute lengthened past the limit.
Both are fixed in the repair (commit 3a1c868): the two halves of a split go
on new nets, and slew is repaired to 10% inside the limit.

Run full-6: the corrected repair on full-4's routed design
===========================================================

full-6 is the repair of commit 3a1c868 (``make eco``) on full-4's routed
design, whose base stages are identical to full-5's, then the whole
sign-off with ``--record``, the project's checks and ``make handoff``. The
repair split the same three leaves, each half on a new net, and repaired
2,096 cells in all. Detailed routing::

    16985 1839 1061 16 1 1 0

Sign-off passed electrical and clocks and failed slack alone::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.008391 ns (at least 0), u_derotator/g_polarization[1].quadrature[1][5]$_DFF_P_/QN to u_delay_line/g_channel[3].output_word[13]$_DFF_P_/SI; 10 of 14711 endpoints miss
            fail hold/shift/FF: -0.008391 ns (at least 0), (same path); 10 of 21825 endpoints miss

The ten paths are scan hops into delay line registers that sit on a split
leaf. The repair estimates the new nets of the split from placement, and
their routed wires delay the capture clock by about 18 ps more than that,
past the repair's hold margin of 10 ps. A fix would time the split leaves
on their routed wires before the hold repair, or split them at the tree
stage; neither was run. The project's checks and the hand-off views passed.

=====================  =====================  =====================  =====================
Item                   full-4 repair          full-5                 full-6
=====================  =====================  =====================  =====================
Setup, worst           +10.7 ps               +17.8 ps               +19.0 ps
Hold, worst            +2.0 ps                -9.1 ps, 10 at FF      -8.4 ps, 10 at FF
Clock-pin slew, TT     82.7 ps, 2 leaves      under 60 ps            under 60 ps
Slew, data nets        pass                   326.6 ps, 13 pins      pass
Clock transition, SS   86.1 ps                72.9 ps                73.6 ps
clk_core, SS           303.4-345.1, 41.7 ps   297.6-344.4, 46.7 ps   293.8-340.4, 46.6 ps
Gray pointers          191.1 ps, 40.6 ps      192.0 ps, 33.5 ps      190.8 ps, 30.1 ps
IR, VDD and VSS        2.37%, 2.01%           2.35%, 1.99%           2.29%, 2.00%
Power                  87.9 mW                87.9 mW                87.9 mW
Cells                  66,031, 8,866 um2      66,091, 8,872 um2      66,084, 8,871 um2
=====================  =====================  =====================  =====================
