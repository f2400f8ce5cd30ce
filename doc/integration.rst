.. ----------------------------------------------------------------------
.. integration.rst    Orbetello-TRU integration notes
.. ----------------------------------------------------------------------

===============================
Orbetello-TRU integration notes
===============================

``tru`` is one flat ASAP7 block with eight ``fakeram_256x64`` SRAMs. It takes
four ADC lanes on its south edge, delivers one derotated 128-bit word per
``clk_core`` cycle to the equalizer on its north edge, and is configured over
AXI4-Lite on its west edge. Its function, registers and reset behaviour
are specified in the Orbetello-TRU block specification and the Orbetello-TRU
interface document, which are cited here by section.

These notes describe release 1.4. Every figure below comes from run full-15
unless another run is named (run record *Run full-15: release 1.4*). That run
built the layout with ``make eco`` in a clean clone of commit 5a96117, the
RTL of release 1.4, with an empty environment and HOME in an empty build
folder, and signed it off with ``make signoff`` in the same folder at commit
6a3281f, which changes only the bench, the model, the documents and the
sign-off's pending list, so the flow and repair stages found their inputs
unchanged. The figures are taken from the sign-off report, the project's own
checks and the hand-off views of that run.

1. Outline
==========

The block is a 2:1 rectangle with its long edges north and south, placed in
orientation R0. Its origin is the lower left corner of the die.

===========================  =========================================
Item                         Value
===========================  =========================================
Die                          230.58 um by 115.29 um
Core                         2.16 um to 228.42 um, 2.16 um to 113.13 um
Margin between core and die  2.16 um on every side
Pin size                     0.024 um by 0.240 um, at the die edge
Pin tracks                   0.048 um pitch, 0.012 um offset, on M4 and M5
===========================  =========================================

The pins sit on the block's M4 and M5 tracks, so the top must place the block
at an origin on the 0.048 um grid to keep them on its own tracks. A mirrored
or rotated placement moves every pin to another edge or order and is not
supported.

2. Pins
=======

2.1 Order by edge
-----------------

Each edge is counted from the west on the north and south edges and from the
south on the west and east edges. Positions are pin centres in block
coordinates. The complete list, with every pin's layer and position, is the
view ``tru_pins.csv``.

=====  =====  ====  ==========  ===============  ===================================
Edge   Layer  Pins  Pitch (um)  Span (um)        Order
=====  =====  ====  ==========  ===============  ===================================
North  M5     144   1.44        12.35 to 218.27  ``eq_data[63:0]``, centre group,
                                                 ``eq_data[127:64]``
South  M5     132   0.96        34.43 to 195.47  lanes 0 to 3 from west to east, each
                                                 ``laneN_data[15:0]``, ``lane_clkN``,
                                                 ``laneN_data[31:16]``
West   M4     111   0.96        4.86 to 110.46   AR and R channels, resets and test,
                                                 AW, W and B channels
East   M4     32    2.40        20.46 to 94.86   ``scan_in[k]``, ``scan_out[k]`` for
                                                 k = 0 to 15
=====  =====  ====  ==========  ===============  ===================================

Each lane's pins are centred under its SRAM pair, so that its capture
island lies under them. The lane clocks are at x = 49.788, 93.228, 136.668
and 180.108 um, each the 17th of its lane's 33 pins.

2.2 North edge
--------------

The north edge order is set by the team, since the equalizer's pins must
mirror it. ``eq_data`` runs in bit order with lane 0 at the west end, and
the residual inputs and both core clocks sit at the centre, in the order of
the next table.

=======  ================================  ==================
Order    Pins                              Centre x (um)
=======  ================================  ==================
1-64     ``eq_data[0]`` to ``[63]``        12.348 to 103.068
65       ``eq_valid``                      104.508
66       ``eq_phase_err_valid``            105.948
67-71    ``eq_phase_err[0]`` to ``[4]``    107.388 to 113.148
72       ``clk_core``                      114.588
73       ``clk_axi``                       116.028
74-80    ``eq_phase_err[5]`` to ``[11]``   117.468 to 126.108
81-144   ``eq_data[64]`` to ``[127]``      127.548 to 218.268
=======  ================================  ==================

2.3 West edge
-------------

The west edge carries the AXI4-Lite port split around the resets and test
inputs, in the order below.

=======  ==========================================================
Order    Pins
=======  ==========================================================
1-50     ``s_axi_araddr[11:0]``, ``arvalid``, ``arready``,
         ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
51-55    ``rst_core_n``, ``axi_aresetn``, ``test_clk``, ``test_mode``,
         ``scan_en``
56-111   ``s_axi_awaddr[11:0]``, ``awvalid``, ``awready``,
         ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
         ``bresp[1:0]``, ``bvalid``, ``bready``
=======  ==========================================================

3. Supplies
===========

The block has one supply pair, VDD and VSS, with no level shifter and no
power switch. Its supply pins are its M9 straps, which run north to south
over the core from y = 2.151 um to 113.139 um. The straps are listed below
by their west edge.

======  =========  ======  ======  =================================
Net     Straps     Width   Pitch   West edge (um)
======  =========  ======  ======  =================================
VSS     11         1.6 um  21.6    3.36 + 21.6 k, k = 0 to 10
VDD     11         1.6 um  21.6    6.56 + 21.6 k, k = 0 to 10
======  =========  ======  ======  =================================

Under the straps the block's own grid runs on M8 (21.6 um pitch), M7, M6 and
M5 down to the M1 and M2 rails, and its SRAMs are strapped on M5 by a macro
grid (block specification, section 7.5). M8 is closed over the core in the
abstract, so the top's M8 must not cross the block. The top joins its grid
to the straps on M9 only. Either its own M9 straps run on the block's
positions and nets and overlap the straps, or a macro grid over the block
connects from the layer above with ``add_pdn_connect`` alone. The block was
analysed with every strap as an ideal source (section 10), so a top that
feeds only a few straps adds the difference to its own drop.

4. Routing layers and halo
==========================

The block routes its signals on M2 to M7 and its supply on M1, M2 and M5 to
M9. The abstract closes every layer that the top could otherwise use over
the block, as the next table shows.

=====  ===================================  ===================================
Layer  Inside the block                     In the abstract
=====  ===================================  ===================================
M1     Rails                                Closed over the core
M2     Signals, rails                       Closed over the core
M3     Signals                              Closed over the core
M4     Signals, SRAM pins, west and east    Closed over the core, pins open
       pins
M5     Signals, grid, north and south pins  Closed over the core, pins open
M6     Signals, grid                        Closed over the core
M7     Signals, grid                        Closed over the core
M8     Grid                                 Closed over the core
M9     Supply straps                        VDD and VSS pins, open between
=====  ===================================  ===================================

The block's wires in its 2.16 um margin (short pieces on M1 to M6, mostly
pin stubs) are obstructions of their own, cut back where they touch a pin, so the top can route in the rest of the margin. The top should
keep its cells out of a halo of 2.16 um around the outline, the block's own
core margin, so that every pin keeps a clear approach on its layer from
outside the block. Signals reach the pins on M4 (west and east) or M5 (north
and south). No top signal crosses the block.

5. Clocks
=========

5.1 Clocks and their relationships
----------------------------------

Every clock passes through a clock mux at its entry, which selects
``test_clk`` while ``test_mode`` is high (block specification, sections 2.1
and 7.6). The clock ports are listed below.

===============  =====  ==========  =======================================
Clock            Edge   Period      Relationship
===============  =====  ==========  =======================================
``clk_core``     North  888.9 ps    Core PLL
``clk_axi``      North  1,777.8 ps  Synchronous 2:1 with ``clk_core``,
                                    rising edges aligned, trees balanced
``lane_clk0-3``  South  888.9 ps    Forwarded by each ADC slice,
                                    asynchronous to the core and to each
                                    other
``test_clk``     West   10 ns       Scan shift, replaces every clock
===============  =====  ==========  =======================================

The top must deliver ``clk_core`` and ``clk_axi`` with their rising edges
aligned at the block's pins, since the block times the paths between them as
synchronous over one core period. The lane clocks need no relation to any
other clock.

The transition at every pin of every clock tree is limited to 80 ps, in both
modes and at SS and FF (block specification, section 7.8). The limit covers
the clock ports and clock muxes as well as the buffers and the clock pins of
the flops, latches and SRAMs, so the top must deliver its clocks to the pins
within 80 ps. Sign-off holds the register clock pins to 60 ps at TT.

5.2 Insertion and skew
----------------------

Two sets of figures describe each tree, and they differ by what they count
ahead of and along it.

The Liberty models carry each clock's tree as a minimum and a maximum clock
tree path arc on its clock pin, over the clock pins of every register and
SRAM of that clock. They are measured from the pin with no driver and
without OCV, so they are the block's own delays, to which a top adds its
driver, its slew and its own derate. A top that reads the models balances
against these arcs, and a top that balances by hand should use the same
figures, which are listed below for the rising edge.

===============  ==============  ==============
Clock pin        SS min-max      FF min-max
===============  ==============  ==============
``clk_core``     216.2-278.5 ps  137.5-185.1 ps
``clk_axi``      252.7-270.7 ps  153.7-165.2 ps
``lane_clk0``    109.4-129.3 ps  67.4-84.3 ps
``lane_clk1``    108.6-128.3 ps  67.1-83.8 ps
``lane_clk2``    108.3-128.1 ps  66.6-83.2 ps
``lane_clk3``    107.9-129.6 ps  66.5-85.6 ps
===============  ==============  ==============

The project's clock report (``scripts/clock_report.tcl``) holds the trees to
the specification's limits. It counts from the clock port with the
``BUFx4_ASAP7_75t_L`` that the constraints put at every input and with the
constraints' 5% late derate, over the register clock pins, and lists the
SRAM clock pins apart. Its ``clk_core`` maximum, 311.7 ps at SS, is the
Liberty model's 278.5 ps on the same latest register plus the driver and the
derate. Run full-9 split the same difference (37.3 ps there) into 20.7 ps of
driver and 16.6 ps of derate. Balanced to the clock report, a top would
count both twice. The report's figures in functional mode are these.

======================  =========  ==============  =======  ==============  =======
Clock pins              Count      SS min-max      SS skew  FF min-max      FF skew
======================  =========  ==============  =======  ==============  =======
``clk_core`` registers  5,880      259.8-311.7 ps  51.9 ps  159.1-201.7 ps  42.6 ps
``clk_core`` SRAMs      8          267.0-299.8 ps  32.8 ps  163.5-190.0 ps  26.5 ps
``clk_axi`` registers   110        301.7-307.1 ps  5.4 ps   176.9-182.3 ps  5.4 ps
``lane_clk0``           313        128.8-141.4 ps  12.7 ps  77.9-91.0 ps    13.2 ps
``lane_clk1``           313        128.2-140.4 ps  12.2 ps  77.5-90.5 ps    12.9 ps
``lane_clk2``           313        128.1-140.2 ps  12.1 ps  77.1-89.9 ps    12.8 ps
``lane_clk3``           313        127.7-141.7 ps  13.9 ps  77.1-92.3 ps    15.2 ps
======================  =========  ==============  =======  ==============  =======

The two synchronous trees are compared in the next table, over their
registers.

===================================  ==============  ==============
Item                                 SS              FF
===================================  ==============  ==============
``clk_core`` and ``clk_axi``         259.8-311.7 ps  159.1-201.7 ps
Skew of the two together             51.9 ps         42.6 ps
``clk_axi`` less ``clk_core`` means  +16.0 ps        -1.2 ps
===================================  ==============  ==============

The lag of the ``clk_axi`` registers behind ``clk_core`` in the last row is
timed inside the block (section 7). Each AXI budget is timed from both
means, so the lag costs the AXI inputs hold margin and the outputs setup
margin when it is positive, and the reverse when it is negative.

The ``clk_core`` tree has 38.3 ps to spare against the 350 ps limit at SS,
after its roots were placed beside the clock mux (block specification,
section 7.6). A top-level change that moves the block's clock pin, its
driver or its slew changes the figures above, and the limit holds for the
clock report's count.

In shift mode every tree starts at ``test_clk`` on the west edge. The same
report gives the arrivals below. They are over the functional limits, which
are judged in functional mode only.

======================  ==============  ==============
Tree                    SS min-max      FF min-max
======================  ==============  ==============
``clk_core``            388.9-440.8 ps  227.4-270.0 ps
``clk_axi``             450.2-455.7 ps  251.9-257.3 ps
``lane_clk0``           442.4-455.0 ps  249.3-262.4 ps
``lane_clk1``           446.7-459.0 ps  251.4-264.4 ps
``lane_clk2``           445.4-457.5 ps  250.5-263.3 ps
``lane_clk3``           447.1-461.0 ps  251.4-266.7 ps
Every tree              388.9-461.0 ps  227.4-270.0 ps
======================  ==============  ==============

5.3 Clock transition
--------------------

The worst clock transitions are listed below, from the project's clock
transition report at SS and FF in both modes and from sign-off at TT. The
tree stage splits the leaves that an SRAM divides or that exceed 45 ps, and
their crowded parents.

======  ===========================  ========  ==========  ================
Corner  Pins                         Limit     Worst pin   Pins over limit
======  ===========================  ========  ==========  ================
SS      Every tree pin               80 ps     73.6 ps     0
FF      Every tree pin               80 ps     68.9 ps     0
TT      Register clock pins          60 ps     42.4 ps     0
======  ===========================  ========  ==========  ================

6. Resets
=========

Both resets are synchronous and active low, and each is timed against its
own clock. The block specification, section 2.2, gives the latency of each
reset to each domain and the behaviour of every port around them.

``rst_core_n`` reaches the core through a tree of two register stages. The
first register (``reset_pin_n``) is placed beside the pin on the west edge,
and every unit with a reset takes it from a second-stage register of its
own, placed with the unit. Only the net of ``reset_pin_n`` crosses the die,
and it has a whole core cycle. The AXI interface lies beside the pin and
samples ``rst_core_n`` itself, so it refuses transfers from the pin, ahead of
the units' reset. ``axi_aresetn`` has no tree, and the AXI interface takes it
directly from the pin. The top-level view of the two resets is as follows.

===============  =========  ===================================  ====================
Reset            Clock      Clears                               While low
===============  =========  ===================================  ====================
``rst_core_n``   clk_core   Core units and register file         AXI refuses
                            through the second stage, each       transfers from the
                            lane's capture stage and write       pin, ``eq_valid``
                            pointer through its synchronizer     falls
``axi_aresetn``  clk_axi    AXI handshake, register file         Core runs with its
                            request handshake                    configuration, AXI
                                                                 ready and valid
                                                                 outputs low
===============  =========  ===================================  ====================

Each reset must be held low for at least 16 cycles of its own clock, with
that clock running. The tree passes ``rst_core_n`` at its full length and
only adds latency. The lane clocks must run for the whole of ``rst_core_n``,
since each lane takes its reset through a synchronizer on its own clock and
the core waits for its acknowledge. Either reset may be asserted alone, and
an access in the first ``clk_axi`` cycle after a reset ends is accepted.

7. Port budgets
===============

Every input is driven in the constraints by ``BUFx4_ASAP7_75t_L``, every
output is loaded with 4 fF, and ``eq_data`` and ``eq_valid`` with 10 fF. The
budgets in functional mode are listed below. "Registers" means the arrival
of ``clk_core`` at the register nearest the mean arrival of its tree, early
for the minimum and late for the maximum. The AXI ports and ``axi_aresetn``
count from this point as well, although ``clk_axi`` times them, because the
top balances its clocks to ``clk_core`` at the block's registers. The block
also times them from the ``clk_axi`` registers' own mean arrival, and the
tighter of the two applies.

=================================  =========  ==========  ========  =======
Ports                              Clock      Counted at  Max (ps)  Min (ps)
=================================  =========  ==========  ========  =======
``laneN_data[31:0]``, input        lane_clkN  Pin         400       120
``eq_phase_err*``, input           clk_core   Registers   578       0
``eq_data``, ``eq_valid``, output  clk_core   Registers   578       0
``s_axi_*`` inputs and outputs     clk_axi    Registers   889       0
``rst_core_n``, ``test_clk``,      clk_core   Registers   444.45    0
``test_mode``, ``scan_en``
``axi_aresetn``                    clk_axi    Registers   888.9     0
``scan_in``, ``scan_out``          clk_core   Registers   444.45    0
=================================  =========  ==========  ========  =======

In shift mode every port but ``test_clk`` has 5,000 ps, half the test period,
counted at the ``test_clk`` registers, with a minimum of 0.

The hand-off constraints resolve "Registers" to the numbers below, in ps,
measured on the database at each corner. A
``set_input_delay -max`` is the budget plus the late arrival, and a
``set_output_delay -max`` the budget less it. The delays of the ``clk_axi``
ports are set twice from the ``clk_axi`` arrival, once as they are and once
moved by the lag of the ``clk_axi`` registers' mean arrival behind that of
``clk_core``, which the file gives for each corner.

=====  ==========  ==================  ==================
Mode   Clock       SS early, late      FF early, late
=====  ==========  ==================  ==================
func   clk_core    244.284, 288.220    154.156, 180.598
func   clk_axi     262.562, 304.435    155.932, 179.400
shift  test_clk    359.049, 424.194    215.100, 250.422
=====  ==========  ==================  ==================

The constraints name each register. The lane crossings keep their
``set_max_delay`` of 500 ps with a false path for hold, each with its reason,
and no clock groups are used.

8. Scan
=======

The block has full scan in 16 chains, which the flow inserts and stitches by
location (block specification, sections 2.3 and 7.6). The scan interface is
listed below.

================  ======================================================
Item              Value
================  ======================================================
Chains            ``scan_in[15:0]`` to ``scan_out[15:0]``, 449 flops
                  each (7,184 in all), every chain
                  from and to a ``clk_core`` flop
Shift clock       ``test_clk``, 100 MHz, on the west edge
Mode select       ``test_mode`` high selects ``test_clk`` in all six clock
                  muxes. It is static in each mode.
Scan enable       ``scan_en`` high shifts. In shift mode it is timed at
                  100 MHz for shift and capture.
Lockup latches    10 ``DLLx1``, two on each of chains 0 to 4, where the
                  chain passes to a lane or the AXI tree and back
Scan flops        ``SDFHx1`` family, QN only, so each chain inverts
                  between flops
================  ======================================================

In functional operation the top holds ``test_mode`` and ``scan_en`` at 0.
``scan_out`` is low in the RTL and carries a chain only in the netlist, so
an RTL simulation of the top sees 0 there.

9. Bring-up
===========

The block comes up in the following sequence. The registers are those of
the Orbetello-TRU interface document, section 3, and each step's timing is
given in the block specification, in the section cited.

1. Start ``clk_core``, ``clk_axi`` and the four lane clocks, with
   ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_core_n`` and ``axi_aresetn`` low for their minimum lengths and
   release them (section 2.2).
3. Read ``STATUS``, whose ``CLK_PRESENT`` shows each running lane clock
   (section 3.1) and ``STARTED`` each buffer that has started (section 3.2).
4. Have the ADC slices send PRBS-7 on every lane and write ``CTRL.TRAIN`` to
   1 (section 3.4). Wait for ``STATUS.TRAIN_DONE`` or
   ``EVENTS.TRAIN_ENDED``, then read ``ALIGNED``, ``FAILED`` and ``TAPS``.
5. Write ``NCO_SEED``, the ``BW_TABLE`` entries if the reset values do not
   suit, ``CTRL.BW_FIXED`` and ``CTRL.BW_SELECT`` if the setting is to be
   fixed, and ``DELAY`` from the group delay of the expected setting
   (section 4.10). Written while ``CTRL.TRAIN`` is still set, ``DELAY`` costs
   no second refill.
6. Stop the ADC pattern, then clear ``CTRL.TRAIN``. The loop pipeline
   flushes, the delay line refills, and ``eq_valid`` rises (sections 4.7 and
   6). From then on the equalizer takes a word in every cycle with
   ``eq_valid`` high and may return its residual.

A lane that fails training keeps its previous tap, so training is repeated
from step 4 once the slice is fixed. The bandwidth setting then moves with
the measured phase-error variance unless it is fixed (section 4.9).

10. Static IR drop
==================

The block's own static drop was analysed by sign-off at SS (0.63 V) on the
workload, with each SRAM at 4 mW and every M9 strap as an ideal source. The
top's drop from its supply to the straps adds to it, so the top's share of
the 3% limit is what the block leaves. The figures are in the next table.

======  ===============  ====================  ================  ===============
Rail    Block drop       Limit (3% of 0.63 V)  Left for the top  Worst point
======  ===============  ====================  ================  ===============
VDD     16.6 mV (2.63%)  18.9 mV               2.3 mV (0.37%)    90.18, 60.21
VSS     13.4 mV (2.13%)  18.9 mV               5.5 mV (0.87%)    90.18, 78.30
======  ===============  ====================  ================  ===============

The worst points are given in um in block coordinates. Both lie at
``clk_core`` tree buffers on the same column, the VDD point at
``delaybuf_3_clk_core`` and the VSS point at ``clkbuf_sram_1``, the leaf
buffer of an SRAM clock pin. The block's power on the same workload is
88.8 mW at SS.

11. Estimates from the SRAM view
================================

The kit gives ``fakeram_256x64`` a typical Liberty view only, a LEF and no
layout. The following figures and views therefore rest on it and are
estimates.

- Every block path that starts or ends at an SRAM is timed with the typical
  view at both corners, with a derate of 10% in place of 5%. No port path
  passes through an SRAM, so the Liberty models' port arcs do not depend on
  it, but the block's own closure does.
- Power and static IR drop count each SRAM at 4 mW, as the target specifies.
- The SRAM cells of the GDS are empty, as the flow streams them, and DRC and
  LVS took each SRAM as a black box with its LEF pins. The top must merge the
  SRAM layout from its provider before tape-out.

12. Views
=========

The hand-off views are built by ``make handoff`` from the routed and
repaired database (``build/flow/results/asap7/tru/eco``) into
``build/handoff``. ``HANDOFF_OUT`` names another folder and
``HANDOFF_RESULTS`` another database. ``make signoff`` builds them beside the
sign-off run and the project's own checks. Generated views are not
committed. The views are listed below.

==================  ===========================================================
File                Contents
==================  ===========================================================
``tru.gds``         Layout merged with the cell libraries, the flow's
                    ``6_final.gds``
``tru.lef``         Abstract with the pins as placed, M1 to M8 closed over
                    the core, and VDD and VSS on M9
``tru_SS.lib``      Timing model in functional mode at SS, 0.63 V, 100 C
``tru_FF.lib``      Timing model in functional mode at FF, 0.77 V, 0 C
``tru.v``           Netlist without supply pins
``tru.pg.v``        Netlist with VDD and VSS
``tru_SS.spef``     Parasitics for SS
``tru_FF.spef``     Parasitics for FF
``tru_func.sdc``    Functional mode constraints, stand-alone
``tru_shift.sdc``   Shift mode constraints, stand-alone
``tru_pins.csv``    Edge, order, layer and position of every signal pin
==================  ===========================================================

The views are read as follows.

- The netlists leave out taps, fill and decaps, as the flow's own netlist
  and sign-off's LVS do.
- The parasitics are extracted by OpenROAD's ``extract_parasitics`` with the
  platform's RC rules (``rcx_patterns.rules``) and via resistances. The kit
  has one set of rules, so the SS and FF files differ only in their date
  line, as sign-off's own extractions of the two corners are equal.
- The constraints set their register arrivals, and the functional ones the
  lag of ``clk_axi``, by corner, so each is read in one session for one
  corner, with ``tru_corner`` set first
  (``set tru_corner SS``). They source no other file. Every exception keeps
  its reason as a comment.
- The timing models were written from the functional constraints without
  ``set_driving_cell``, one corner in each OpenROAD session, with the
  derates set to 1, so they carry no OCV and the top applies its own. VDD
  and VSS are supply pins with the corner's voltage.

``make handoff`` fails when a view is missing or empty, or when the views
disagree. Its check compares the signal ports and their directions in the
LEF, both netlists, both models, both SPEF files and the pin order. It
checks the supply pins and obstruction layers of the LEF, the pin order
against the LEF's pin shapes, and the GDS's top cell, extent and SRAM count
against the netlist. It times the database under the hand-off constraints
and under the project's own at both corners and in both modes, and requires
the same worst slacks and the same arrival or required time at every port.
It then reads the LEF and both models in OpenROAD. The check is seen to fail
on a copy of the views whose pin order lacks ``eq_valid``
(``make handoff-check-negative``, run by ``make handoff``).

The views of release 1.4 were built by ``make signoff`` beside the sign-off
run and the project's own checks, as in the next table.

=====================  ===============================================
Item                   Value
=====================  ===============================================
``HANDOFF_RESULTS``    ``build/flow/results/asap7/tru/eco``
``HANDOFF_OUT``        ``build/handoff``
Jobs and threads       ``make``, 2 threads in each OpenROAD session
Wall time              about 7 minutes
Result                 11 views agree, and the check fails on the copy
                       without ``eq_valid``
=====================  ===============================================

13. Timing at sign-off
======================

Sign-off times the block in both modes at SS, TT and FF on its own extracted
parasitics, with the uncertainties of the constraints (25 ps setup on
``clk_core`` and the lane clocks, 40 ps on ``clk_axi``, 10 ps hold) and 5%
OCV. Its worst slacks, from the slack items of the sign-off report, are
listed below.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +16.1       +17.6
func   TT      +93.6       +11.2
func   FF      +129.9      +6.7
shift  SS      +3,172.5    +7.7
shift  TT      +3,559.6    +6.9
shift  FF      +3,767.7    +6.0
=====  ======  ==========  =========

Release 1.4 meets setup and hold in both modes at SS, TT and FF. Sign-off
passed every check but ``rtl`` (see the README).

The worst setup path, in functional mode at SS, runs from
``u_nco/partial_0[8]`` to ``u_nco/correction[23]``. The final check of the
threshold swap step read the same +16.1 ps.

Hold closes in both modes by more than the 5 ps that the block specification
(section 7.9) keeps for a top's view of the block. The paths from the input
ports to their first registers close with at least 6.0 ps in shift mode,
which is the block's worst hold (``lane1_data[26]`` to
``g_lane[1].u_lane_capture/capture_data[26]`` at FF), and 17.5 ps in
functional mode. Between the block's own registers and SRAMs the worst path
reads 6.7 ps at FF in both modes, from
``u_delay_line/g_channel[2].input_word[31]`` to the write data of
``u_delay_line/g_bank[1].g_lane[2].u_sram``, so it rests on the typical SRAM
view (section 11).
