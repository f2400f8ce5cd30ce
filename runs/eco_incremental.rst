.. ----------------------------------------------------------------------
.. eco_incremental.rst    Routed repair keeping untouched wires
.. ----------------------------------------------------------------------

=====================================================
Run eco-3: a routed repair that keeps untouched wires
=====================================================

The routed repair of runs eco-1 and eco-2 removes every signal wire and
routes again, which moved paths that the repair never touched (the worst
setup path went from +0.3 ps on the repair's estimate to -23.4 ps at
sign-off) and could not serve a metal-only change. This run tried to keep
the wires of every net whose pins did not change.

Setup
=====

The run read full-3's shift-mode repair (``5_4_shift.odb``, 577 new or
changed cells against the routed database), on 8 threads:

1. cells that kept their master and place locked, detailed placement, then
   unlocked;
2. the wires of the 1,028 nets on a new or changed cell destroyed;
3. a full ``global_route``, which routed only the nets without wires and
   took the others' wires as blockages (29% to 32% of each layer's
   resources);
4. the global-route guides of the 68,291 nets that kept their wires
   cleared, so that the detailed router had guides for the changed nets
   only;
5. ``detailed_route`` as in the repair stage.

The tool's lines::

    probe: 577 new or changed cells
    probe: 1028 touched nets lose their wires
    [INFO GRT-0014] Routed nets: 1029
    probe: guides cleared on 68291 untouched routed nets
    [INFO DRT-0157] Number of guides:     6010
        Completing 20% with 0 violations.
        Completing 30% with 642621 violations.
        Completing 100% with 1620320 violations.
    Error2: bp.y() >= ep.y()( 130437 30825 ) ( 130437 30825 )
    Error: u_mixer/_08012_ 4 pin not visited #guides = 24
    Error: checkConnectivity break, net test_mode

Cause
=====

The detailed router reads the kept wires back as its own routes, but 124
zero-length segments of them were rejected on reading (``Error2: bp.y() >=
ep.y()``), and after the first pass 9,005 nets that the repair never
touched had pins that their wires no longer reached (``pin not visited``).
The router then stopped in its connectivity check. The 639,627 violations
seen in full-3's attempt, which kept the old guides as well, are the same
effect: the kept wiring is checked against itself as read back, and every
net is routed again over it.

Decision
========

The repair keeps the full route: every signal wire and guide is removed,
and a new global route gives every net its guides, including the nets that
the repair's rebuffering makes (the cause of eco-2's 11 unrouted nets). The
repair's margins are set from eco-1's shift between the estimate and
sign-off: 25 ps for setup and 10 ps for hold. A metal-only change later would
need the wiring spliced from the DEF, which was not tried.
