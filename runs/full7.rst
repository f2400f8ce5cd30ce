.. ----------------------------------------------------------------------
.. full7.rst    Runs full-7 to full-9, leaves split at the tree
.. ----------------------------------------------------------------------

=====================================================
Runs full-7 to full-9: clock leaves split at the tree
=====================================================

Cause
=====

Run full-6 missed hold at FF by 8.4 ps on 10 scan paths into delay line
registers of a clock leaf that the routed repair had split. The repair
timed the split's new nets from placement, and their routed wires delayed
the capture clock by about 18 ps more, past its 10 ps hold margin.

The split was there because two leaves of full-4 routed at 86.3 and 85.1 ps
of clock slew at SS, against 80 ps on every tree pin, where the tree stage
had estimated 46.6 and 76.7 ps. Their loads show why. The first
(``clknet_leaf_62_core_clock_regs``) joined 8 registers of one channel of the
SRAM row with 22 of the next one, 40 um away on the far side of an SRAM.
Routed on M2 and M3 around the SRAM, its wire took 111 um. The second
gathered 30 scattered registers of one derotator clock gate over 84 um,
also across an SRAM. Over all 259 leaves, routing added 9% to the tree
stage's estimate, and the layer chosen for the clock wire estimate changed
no leaf by more than 1.5 ps.

Fix
===

The tree stage (``flow/cts_post.tcl``, commit e80586a) splits a leaf before
routing when an SRAM lies between its driver and a load, both inside the
SRAM's span across the line between them, or when one of its register
clock pins reads over 45 ps at SS. A second buffer of the driver's kind
takes the loads beyond the widest gap along the longer side of their
spread, within the middle half, and both buffers move to the centre of
their loads. The split runs up to three rounds with legalization between
them. Inside the stage the slews of a split leaf read the same after the
split as before (two leaves stayed at 76.6 and 48.9 ps through three rounds,
where a session of their own read 21.0 and 35.5 ps), so slew decides in
the first round and SRAMs in every round. The routed repair keeps its own
split for a leaf over 55 ps, which full-7 did not need.

Run full-7: make signoff from a clean checkout
==============================================

``make signoff`` ran in a clone of commit e80586a with an empty environment
and HOME, from synthesis to the hand-off views in one command. The tree
stage split 15 leaves::

    cts_post: round 1, clknet_leaf_62_core_clock_regs split, 22 of 30 loads to clkbuf_leaf_split_4 (an SRAM between driver and load)
    cts_post: round 1, clknet_leaf_57_core_clock_regs split, 23 of 31 loads to clkbuf_leaf_split_6 (50.1 ps at SS)
    cts_post: round 1, clknet_leaf_12_u_derotator\/g_polarization\[0\].gated_clk split, 18 of 30 loads to clkbuf_leaf_split_9 (an SRAM between driver and load)
    cts_post: 15 long clock leaves split

After routing, the worst register clock pin read 49.5 ps at SS on the
extracted wires (full-4: 86.3 ps), so the repair split no leaf. Detailed
routing of the base and of the repair::

    16986 1746 1049 14 0
    16562 1640 949 11 1 1 0

Sign-off passed hold at both corners in both modes (worst +5.8 ps) and
failed setup by 5.7 ps on 2 endpoints::

    FAIL  slack        35 of 37 items passed, 179 s
            fail setup/func/SS: -0.005664 ns (at least 0), u_registers/bandwidth_select[0]$_SDFFE_PN0P_/QN to u_loop_filter/delta_1[30]$_DFF_P_/D; 2 of 14759 endpoints miss, by 0.006304 ns in all

The repair left setup at +25.2 ps or better on its estimate, with its
25 ps margin, so the full reroute after it moved this path by at least
30.9 ps, more than the 14.5 to 23.7 ps of earlier runs. The launch register sits on the register file's
gated tree (320 ps) and the capture register on the core tree (274 ps).

The project's checks failed two items. Five leaf splits had fallen on one
parent net of 15 buffers beside the lane 2 and 3 SRAMs. Its far inputs read
108.9 ps of transition at SS against 80 ps, and the leaves behind them
gave clk_core 354.2 ps of insertion against 350 ps::

    clk_core        5758      308.3      354.2      321.2      45.9      350       80  OVER
         108.9  clk_core   clkbuf_leaf_57_core_clock_regs/A              net clknet_4_13_0_core_clock_regs, driver clkbuf_4_13_0_core_clock_regs (BUFx24_ASAP7_75t_L), 15 loads

A session of its own read 108.4 ps there on the tree stage's result, so the
estimate would have shown it; the stage's own timing did not.

Fixes after full-7
==================

Commit e4820b7 makes two changes. The tree stage now also splits every
parent of a split leaf that has more than 10 loads, the same way. On
full-4's placement this split 5 parents, and a session of its own read the
worst tree pin at 78.6 ps (the root buffer, 68.1 ps once routed in full-7)
and 60.5 ps elsewhere.

A step after the repair, ``flow/eco_vt.tcl``, swaps cells on paths short of
+10 ps of setup to their SLVT twins. A twin has the same layout apart from
the implant, so the swap changes no wire, and the step times the extracted
wires with no new route. It then undoes any swap on a path short of +5 ps
of hold in either mode. The recipe gives the step its own input digest, so
a change to it does not redo the repair. On full-7's repaired design::

    eco_vt: func before, setup -5.7 ps, hold 5.8 ps
    eco_vt: pass 1, 7 paths short of 10 ps, 23 cells to SLVT, setup now 12.0 ps
    eco_vt: shift before, setup 2723.2 ps, hold 2.1 ps
    eco_vt: shift, 0 swaps undone for hold, setup 2723.2 ps, hold 2.1 ps

The step's figure before the swap equals sign-off's (-5.7 ps).

Run full-8: make signoff from a clean checkout of e4820b7
=========================================================

``make signoff`` ran in a new clone of commit e4820b7, again with an empty
environment and HOME. The tree stage split 15 leaves and then 5 parents::

    cts_post: clknet_4_13_0_core_clock_regs split, 9 of 15 loads to clkbuf_leaf_split_20 (parent of split leaves)
    cts_post: 20 long clock leaves and parents split

On the extracted base route the worst tree pin read 72.5 ps at SS and the
worst register clock pin 48.6 ps, so the repair split nothing. The repair
moved setup from -23.0 to +25.0 ps and hold from -110.5 to +10.0 ps on its
estimate. Detailed routing of the base and of the repair::

    16445 1627 1041 9 1 1 0
    16562 1710 993 12 2 2 0

After the reroute, the swap step read setup at +17.2 ps and hold at +3.2 ps
and swapped nothing. Sign-off passed slack, clocks and electrical, and
failed two checks::

    FAIL  lvs          6 of 7 items passed, 186 s
            fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 17.703 um, ...
    FAIL  routing      5 of 19 items passed, 980 s
            fail rules/Min_Area/M2: 16503 in build/signoff/tru/routing/violations.txt: ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The step had written its database from the session that extracted the
wires, and extraction drops the router's patches. The run was stopped
there, before the project's checks. Commit c4e8907 moves the extraction
into a session of its own that writes only the SPEF, and the swap sessions
read the repaired database and that SPEF.

Run full-9: make signoff again in full-8's clone
================================================

full-8's clone, updated to commit c4e8907, ran ``make signoff`` again with
the same empty environment and HOME. The stages up to the repair had
unchanged inputs and stood, so the run restarted at the swap step, which
again swapped nothing::

    eco_vt: func after, 0 cells swapped, 0 swaps undone for hold, setup 17.2 ps, hold 3.2 ps

The final DEF now carries the router's 104,115 patches and no end stub of
3 nm, where full-8's had 10 such stubs; the LVS item of full-8 came from
the dropped patches as well.

Sign-off ended in SIGNOFF PASS with setup +17.2 ps and hold +3.2 ps::

    PASS  lvs          7 of 7 items passed, 154 s
    PASS  slack        36 of 36 items passed, 420 s
    PASS  routing      6 of 6 items passed, 564 s
    SIGNOFF PASS tru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not found from the clone, so it was compared in the working
tree (``signoff run signoff/tru.toml --only lock``), where it passed. The
project's checks passed, with clk_core at 298.1 to 348.9 ps and 50.9 ps of
skew at SS against 350 and 80 ps, and the worst clock transition at
73.8 ps at SS.

The table compares full-6, the best database before, with full-7 and
full-9.

=====================  =====================  =====================  =====================
Item                   full-6                 full-7                 full-9
=====================  =====================  =====================  =====================
Setup, worst           +19.0 ps               -5.7 ps, 2 endpoints   +17.2 ps
Hold, worst            -8.4 ps, 10 at FF      +5.8 ps                +3.2 ps
Leaf splits            3 after routing        15 at the tree         15 and 5 parents at the tree
Clock-pin slew, SS     under 55 ps            49.5 ps                48.6 ps
Clock transition, SS   73.6 ps                108.9 ps               73.8 ps
clk_core, SS           293.8-340.4, 46.6 ps   308.3-354.2, 45.9 ps   298.1-348.9, 50.9 ps
Gray pointers          190.8 ps, 30.1 ps      --                     181.7 ps, 40.0 ps
IR, VDD and VSS        2.29%, 2.00%           --                     2.11%, 2.00%
Power                  87.9 mW                88.2 mW                88.1 mW
Cells                  66,084, 8,871 um2      66,329, 8,894 um2      65,921, 8,866 um2
Sign-off               FAIL (slack)           FAIL (slack)           PASS
=====================  =====================  =====================  =====================

The clock-pin slew of full-7 and full-9 is the worst register clock pin on
the base route's extracted wires, before the repair; the other clock
figures are the project's checks on the final database. Not checked: a
single ``make signoff`` of commit c4e8907 from an empty build folder, and
the swap step's swaps through sign-off (it swapped nothing in full-9).
