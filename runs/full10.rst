.. ----------------------------------------------------------------------
.. full10.rst    Runs full-10 and full-11, release 1.1
.. ----------------------------------------------------------------------

=====================================
Runs full-10 and full-11: release 1.1
=====================================

Changes since full-9
====================

Run full-9 signed off with 1.1 ps of clock insertion to spare (348.9 ps
against 350 ps at SS) and with hold closing by 3.2 ps. Four changes went
into the release commit.

Tree roots beside the clock muxes
---------------------------------

The latest register of full-9 (``u_derotator/word_out[3]``) took its clock
through the port, the core clock mux, the macro tree's root and first level,
the derotator's clock gate and three buffer levels. The path, at SS with the
5% derate::

     1   12.4   48.7   26.5   26.5 ^ clk_core (in)
     2    9.8   67.1   57.3   83.8 ^ u_clock_mux_core/u_select/Y (AO22x2_ASAP7_75t_L)
     2   10.6   18.5   41.1  125.9 ^ clkbuf_0_core_clock/Y (BUFx24_ASAP7_75t_L)
     3   21.0   21.4   31.0  160.9 ^ clkbuf_1_1_0_core_clock/Y (BUFx24_ASAP7_75t_L)
     1    5.0   35.6   32.4  202.5 ^ u_derotator/g_polarization[0].u_clock_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
     3   16.7   20.7   35.6  240.2 ^ clkbuf_0_u_derotator/g_polarization[0].gated_clk/Y (BUFx24_ASAP7_75t_L)
     9   41.9   38.7   37.7  281.9 ^ clkbuf_1_0__f_u_derotator/g_polarization[0].gated_clk/Y (BUFx24_ASAP7_75t_L)
    30   26.3   27.8   41.2  335.8 ^ clkbuf_leaf_0_u_derotator/g_polarization[0].gated_clk/Y (BUFx24_ASAP7_75t_L)
                46.9   13.1  348.9 ^ u_derotator/word_out[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The clock mux is the slowest stage: its AO22x2 drove the macro tree's root
beside it and the register tree's root (``clkbuf_regs_0_clk_core``), which
the tree builder had placed 36 um east by its sinks. The mux took 57.3 ps
with 67.1 ps of transition, which also slowed the root after it. Wires
added 46 ps of the 349 ps, and the trunk's own wires from the mux to the
clock gate 14.1 ps. The tree stage (``flow/cts_post.tcl``) now places every
buffer that a clock mux drives beside the mux.

The change was judged at the tree stage on full-9's placement (run cts-10),
against full-9's own tree stage, with the clock report and the clock
transition report on the estimated wires at SS in functional mode.

=================================  ==============  ==============
Tree stage, SS (estimated wires)   full-9          cts-10
=================================  ==============  ==============
clk_core registers                 325.5-371.6 ps  301.3-345.9 ps
clk_core skew                      46.1 ps         44.7 ps
clk_axi less clk_core means        10.1 ps         12.8 ps
Worst tree buffer transition       78.6 ps         73.5 ps
Hold buffers of the tree stage     1,552           1,576
=================================  ==============  ==============

Full-9's tree stage read 22.7 ps above its routed figure, so the routed
estimate for cts-10 was about 323 ps, against the 335 ps wanted.

Hold at the threshold swap step
-------------------------------

Full-9 closed hold by 3.2 ps at sign-off. The repair on the routed database
aims at 10 ps of hold, and its full reroute then moves hold by up to 9 ps.
Its shortest paths were three kinds, all of LVT cells, read on full-9's
extracted wires:

===============================================  =====  ======  ============
Path                                             Mode   Corner  Hold (ps)
===============================================  =====  ======  ============
Delay line ``input_word`` register to SRAM       func   FF      3.2 to 5.8
``wd_in``, through an inverter and a buffer
Scan hop ``Q`` to ``SI`` in deskew, no cell      both   FF      3.3 to 6.0
Lane input port through 6 or 7 hold buffers      shift  SS      4.2 to 5.9
to ``capture_data``
===============================================  =====  ======  ============

The threshold swap step (``flow/eco_vt.tcl``) now gives one cell of each
path short of 6 ps its slower twin (SLVT to LVT, LVT to RVT): the cell with
the most functional setup slack, and only with at least 60 ps of it. The
shift session reads that slack from a file of the functional session, and
a last functional session undoes any slowing on a path short of 10 ps of
setup. RVT is loaded in every stage and kept from synthesis and repair by
the dont-use list, so it appears only where this step puts it.

The step was run on full-9's repaired database (run vt-9), with the RVT
library added to that database, then filled and streamed, and signed off
with every check but the function group, lock, record and goals::

    eco_vt: hold pass 1, 9 paths short of 6 ps, 9 cells slowed, hold now 6.0 ps
    eco_vt: func, 9 cells slowed for hold, setup 17.2 ps, hold 6.0 ps
    eco_vt: hold pass 1, 10 paths short of 6 ps, 10 cells slowed, hold now 6.0 ps
    eco_vt: shift, 10 cells slowed for hold, hold 6.0 ps
    eco_vt: check, 19 cells slowed, 0 undone for setup, setup 17.2 ps, hold 6.0 ps

=================  ==========  =========
Sign-off (ps)      full-9      vt-9
=================  ==========  =========
Setup, func SS     +17.2       +17.2
Hold, func FF      +3.2        +6.0
Hold, shift FF     +3.2        +6.0
Hold, shift SS     +9.3        +9.9
=================  ==========  =========

DRC, LVS, routing, gate-level simulation, equivalence and the RTL match
passed with the 19 RVT cells (8 buffers, 2 inverters and 9 scan flops).

Hand-off model and checks
-------------------------

The Liberty writer had put the 5% derate into the data arcs only when timing
was updated before it, and never into the clock tree arcs. The hand-off
session now sets the derates to 1 before writing, so the model carries no
OCV. The shift-mode clock report prints its trees without the functional
bounds, and ``make signoff`` runs sign-off, the own checks and the views at
once.

Run full-10: make signoff from a clean checkout
===============================================

``make signoff`` ran in a clone of commit 5a12f97 with an empty environment
and HOME, from an empty build folder. Detailed routing of the base ended
with no violation in 31 minutes, and the repair's with none. The tree stage
moved the two roots beside the core clock mux and split the same 20 leaves
and parents as cts-10. The swap step::

    eco_vt: func before, setup 16.1 ps, hold 1.0 ps
    eco_vt: hold pass 1, 10 paths short of 6 ps, 10 cells slowed, hold now 6.0 ps
    eco_vt: shift before, setup 2670.4 ps, hold 4.1 ps
    eco_vt: hold pass 1, 2 paths short of 6 ps, 2 cells slowed, hold now 6.0 ps
    eco_vt: check, 12 cells slowed, 0 undone for setup, setup 16.1 ps, hold 6.0 ps

The clock report gave clk_core 276.3 to 324.3 ps with 48.0 ps of skew at SS
(full-9: 298.1 to 348.9 ps, 50.9 ps), so the tree has 25.7 ps to spare.
Sign-off failed slack on hold, in shift mode only::

    FAIL  slack        34 of 36 items passed, 436 s
        fail hold/shift/TT: -0.001123 ns (at least 0), lane0_data[15] to g_lane[0].u_lane_capture/capture_data[15]$_DFF_P_/D; 2 of 21825 endpoints miss, by 0.001182 ns in all
        fail hold/shift/FF: -0.00054 ns (at least 0), eq_phase_err[8] to u_residual_input/residual[8]$_DFF_P_/D; 1 of 21825 endpoints miss, by 0.00054 ns in all

The swap step had timed both paths above 6 ps. Its sessions loaded SS and
FF together, and with both loaded the constraints measure the register
arrivals that count the port budgets at one corner only, so the port paths
at FF were timed against the wrong reference. TT, which sign-off also
times, was not loaded at all. The own checks stopped at FF in the clock
report and the clock transition report, because the kit holds two SIMPLE
RVT FF Liberty files and the checks expected one, once RVT cells were in the
design. The hand-off views were built and agreed (11 views).

The swap step now runs one session per mode and corner (SS, TT and FF),
each as sign-off times it, and the own checks read each Liberty group from
the release that the platform names (commit ce17cd7). The run's build
folder was removed for the next run before its sign-off had ended, so
DRC, routing, power, IR, clocks and the function group of full-10 were not
judged.

Run full-11: release 1.1
========================

``make signoff`` ran in a new clone of commit ce17cd7, with an empty
environment and HOME, from an empty build folder, in one command that was
not restarted (2 hours 5 minutes). Base and repair routed with
no violation (the base's detailed route took 33 minutes and 21.9 GB). The
tree stage moved the two roots and split the same 20 leaves and parents.
The repair changed 1,629 cells and routed all 63,153 nets again. The swap
step, one session a mode and corner::

    eco_vt: func_SS before, setup 19.5 ps, hold 20.3 ps
    eco_vt: func_TT before, setup 99.9 ps, hold 11.6 ps
    eco_vt: func_FF before, setup 135.4 ps, hold 4.1 ps
    eco_vt: func_FF, 10 cells slowed for hold, hold 6.0 ps
    eco_vt: shift_SS before, setup 2682.3 ps, hold 3.5 ps
    eco_vt: shift_SS, 11 cells slowed for hold, hold 6.0 ps
    eco_vt: shift_TT before, setup 3196.1 ps, hold 4.2 ps
    eco_vt: shift_TT, 13 cells slowed for hold, hold 6.1 ps
    eco_vt: shift_FF before, setup 3469.2 ps, hold 6.0 ps
    eco_vt: check, 34 cells slowed, 0 undone for setup, setup 19.5 ps, hold 20.3 ps

Sign-off, the own checks and the views then ran side by side, and the
command ended with status 0 (sign-off 22 minutes, own checks 11, views 8.5)::

    PASS  slack        36 of 36 items passed, 461 s
    PASS  drc          3 of 3 items passed, 1271 s
    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS
    handoff_check: PASS, 11 views agree

=================================  ==============  ==============
Figure                             full-9          full-11
=================================  ==============  ==============
clk_core at SS (clock report)      298.1-348.9 ps  271.0-319.0 ps
clk_core skew at SS                50.9 ps         48.0 ps
Worst clock tree pin, SS           73.8 ps         74.2 ps
Setup, func SS                     +17.2 ps        +19.5 ps
Hold, func FF                      +3.2 ps         +6.0 ps
Hold, shift FF                     +3.2 ps         +0.3 ps
Hold, shift SS / TT                +9.3 / +7.4 ps  +4.6 / +3.5 ps
IR drop, VDD / VSS                 2.11% / 2.00%   2.12% / 2.01%
Power at SS                        88.1 mW         88.0 mW
Cells (taps apart)                 65,921          65,458
SLVT share                         15.1%           15.2%
RVT cells                          0               0.05%
=================================  ==============  ==============

``signoff run signoff/tru.toml --release`` then ran on the same database in
the same checkout, where the locked limits are found, and ended in SIGNOFF
PASS with 29 checks passed, the lock compared and the record equal to the
``runs/signoff.csv`` that ``make signoff`` had just written
(``runs/excerpts/release_full11.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold closed in every mode and corner, but at
0.3 ps in shift mode at FF, on the port path from ``eq_phase_err[8]`` to its
pin register, where the swap step had read 6.0 ps::

    Startpoint: eq_phase_err[8] (input port clocked by test_clk)
    Endpoint: u_residual_input/residual[8]$_DFF_P_
                                  0.0000    0.2051 v input external delay
                                            0.2560   data arrival time
                                            0.2556   data required time
                                            0.0003   slack (MET)

The step still read the constraints before the parasitics. The constraints
measure the register arrivals that count the port budgets when they are
read, so the shift session counted the ports from another register than
sign-off did. With the parasitics read first, the step on full-11's
repaired database (run vt-11) read sign-off's 0.3 ps and slowed 187 cells
in all, which brought shift hold at FF to 3.4 ps. Its last path, from
``eq_phase_err[10]``, runs through two buffers that are already RVT, so no
swap can slow it further without a new cell and a route::

    eco_vt: shift_FF before, setup 3476.5 ps, hold 0.3 ps
    eco_vt: hold pass 1, 89 paths short of 6 ps, 89 cells slowed, hold now 2.7 ps
    eco_vt: hold pass 4, 1 paths short of 6 ps, 0 cells slowed, hold now 3.4 ps
    eco_vt: check, 187 cells slowed, 0 undone for setup, setup 19.5 ps, hold 20.3 ps

The same ordering stands in the repair on the routed database
(``flow/eco.tcl``), whose sessions also load SS and FF together, so its 10 ps
hold margin on shift-mode port paths is counted from the wrong register. The
5 ps hold margin of specification 7.9 is therefore met in functional mode
(6.0 ps at FF, 11.6 ps at TT, 20.3 ps at SS) and missed in shift mode on the
port paths (0.3 ps at FF). The fix of the swap step's order was tried on
full-11's database after the release (vt-11 above) and is not in the frozen
flow, which must rebuild release 1.1. The repair's is not made.
