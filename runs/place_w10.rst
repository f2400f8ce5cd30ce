.. ----------------------------------------------------------------------
.. place_w10.rst    First placements at PHASOR_WIDTH 10
.. ----------------------------------------------------------------------

=====================================
Placement runs at ``PHASOR_WIDTH`` 10
=====================================

The first synthesis of the full RTL gave 66,120 cells and 13,763 um2 of cells
and SRAMs, of which the derotator took 15,860 cells, the mixer 8,311, the
deskew 8,202 and the phase detector 5,290. Global placement then held 69,360
instances (65,551 cells, 3,801 taps, 8 SRAMs). Both figures are well above the
estimate of 50,000, so ``PHASOR_WIDTH`` was set to 8, the narrowest width
allowed, for every later run.

place-1 missed setup by 215 ps, and the lane regions were ignored by global
placement because their cells were not in a group. With a group in each region
global placement kept the islands, but detailed placement then stopped in
place-2 and place-3::

    [ERROR DPL-0033] detailed placement checks failed.

The cause was the placement improver, which moves cells out of their region
(DPL-0008). It is now off (``ENABLE_DPO = 0``).

flow-ci-4 placed the design and passed the CI checks, with a worst setup slack
of -183.2 ps and 70 failing endpoints, all in one stage of the phase detector::

    Startpoint: u_phase_detector/stage[3][34]$_DFF_P_
    Endpoint: u_phase_detector/error[11]$_DFF_P_
    ...
                            -183.2   slack (VIOLATED)

The fifth cycle of the CORDIC ran iteration 8, iteration 9, the sign of y,
the angle step of iteration 10 and the rounding add in series. The RTL now
forms the four reachable angles beside the adders for y and lets the two signs
select one. Every other clk_core path passed (the loop filter was next, at
+2.1 ps). A trial global route showed 14.5% usage and no overflow.

=============  ===========  ===========
Figure         flow-ci-4    Target
=============  ===========  ===========
WNS, clk_core  -183.2 ps    -44 ps
TNS            -4,088 ps    --
Hold at SS     +11.0 ps     0
Hold at FF     -16.4 ps     0 (SRAM inputs, repaired after the tree)
=============  ===========  ===========
