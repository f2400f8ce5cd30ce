# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 15 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and judged in the modes `func` and `shift`.

![Routed design](doc/images/tru_routed.png)

The routed design of run full-6 after its repair on the routed database
(230.58 x 115.29 um), M2 to M7: M2 blue, M3 green, M4 yellow, M5 red, M6 purple
and M7 cyan. The power straps on M5 to M7 form the regular grid, and the SRAM
row of four mirrored pairs crosses the middle, with signals passing over it on
M5 to M7. The placement by unit, with its legend, is in
`doc/images/tru_placed.png`.

**The design is not signed off.** The whole sign-off of the best routed
database (run full-6) fails slack alone: hold at FF misses by 8.4 ps on 10
scan paths into registers of a split clock leaf. `make signoff` from a clean
checkout (run full-5) failed that hold check by 9.1 ps and one net's slew by
6.6 ps, and full-6's repair fixed the slew. The project's own checks and the
hand-off views pass on both. Release 1.0 is made from full-6 with the hold
miss open. What is closed and open is listed below.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, latencies, loop, training, resets, floorplan, clocking, scan, the RTL freeze and the clock transition limit |
| `doc/interface.rst` | Ports, AXI behaviour, collisions and the register map |
| `doc/integration.rst` | Integration notes: outline, pins, supplies, layers, clocks, resets, budgets, scan, bring-up, IR share and the views |
| `doc/design_review.rst` | Review tables R1 to R11, S1, S2 and T1 to T5, and the weaknesses found later |
| `runs/runs.rst` | Table of implementation runs and a record of each run that decided something |
| `runs/excerpts/` | Short excerpts of the reports: worst paths, clock reports, congestion, routing, sign-off |

## Using it

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, platform asap7), Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
pytest is installed by CI from PyPI.

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, bench, coverage and mutants, and the flow through placement with its checks (about 16 minutes) |
| `make cases` | Regenerates the bit-exact cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages; each restarts from the stage whose inputs changed |
| `make eco` | Repair on the routed database (`flow/eco.tcl`), then fill, reports and GDS as the run variant `eco` |
| `make signoff` | Rebuilds to GDS with the repair, runs `signoff run signoff/tru.toml --record`, the project's own checks and the hand-off views (in run full-5 the flow to GDS took about 45 minutes, the repair 35, sign-off 20 and the own checks 15) |
| `make own-checks` | Gray pointers, clock trees, Vt share, scan shift, four-state reset and clock transition, each with its negative test |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF, Liberty (func, SS and FF), netlists with and without supplies, SPEF, one SDC per mode and the pin order, with a consistency check and its negative test |
| `make layout-image` | The placed and routed pictures |

`build/` is a work folder and is not committed. Sign-off reads the repair's
results in `build/flow/results/asap7/tru/eco`.

## Targets and results

The RTL is that of commit 789ab02: the frozen RTL of commit ccc1332 with the
pipelined reset tree and the six-cycle phase detector, changed after the
freeze for the sign-off timing report of run full-3 (specification, sections
2.2, 4.4 and 7.7). Run full-6 is the repair of commit 3a1c868 on the routed
design of run full-4, whose base stages equal those of run full-5, `make
signoff` from a clean checkout of commit 71c3b80. The figures below come
from full-6's whole sign-off (`runs/signoff.csv`) and the project's checks
on the same database, unless a row names another run; `runs/full4.rst` has
each run's figures. SRAM figures rest on the SRAM's typical-only view and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per core cycle | 1.0 | bench `workload`, sign-off `bench` and `goals` |
| Loop latency | at most 16 cycles | 15 | bench `loop` |
| Lane skew and wander | 3 cycles each way, half a lane period | aligned, no overflow or underflow, 1.0 word per cycle | bench `skew_a`, `skew_b` |
| Resets | each alone, in traffic, at minimum length, together, swept over transfers | pass | bench `resets`, `restart` |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% / 70% | pass; lines 100%, branches 99.2%, mutants all 96.7%, control 90.0%, survivor 93 listed | sign-off |
| Gate-level simulation, equivalence, RTL match | pass | pass | sign-off `gatesim`, `equiv`, `rtl` |
| Crossings and structure | pass | pass (10 lockup latches listed) | sign-off |
| Outline | 2:1, 53% at the start | 230.58 x 115.29 um (26,584 um2), 53.3% from synthesis | sign-off `goals`, floorplan check |
| Placed instances | about 50,000 (estimate) | 66,084 cells and 3,673 taps at `PHASOR_WIDTH` 8 | run full-6 |
| Setup at SS after placement | -44 ps or better | +2.0 ps, TNS 0 | run full-4, ideal clocks |
| Setup, func, SS | 0 | +19.0 ps | sign-off `slack` |
| Hold, func and shift, SS to FF | 0 | **-8.4 ps**, 10 scan endpoints at FF (full-5: -9.1 ps) | sign-off `slack` |
| Slew, capacitance, port buffers | pass | pass (full-5: 326.6 ps against 320 ps on one net) | sign-off `electrical` |
| clk_core insertion, skew | 350 ps, 80 ps | 340.4 ps, 46.6 ps (SS, func) | `clock_report.tcl`, extracted |
| Lane clock insertion, skew | 150 ps, 80 ps | 140.5 ps, 11.6 ps (SS, func) | `clock_report.tcl`, extracted |
| clk_axi against clk_core | balanced | 23.5 ps late, 46.6 ps of skew together | `clock_report.tcl`, extracted |
| Clock transition | 80 ps on every tree pin, SS and FF, both modes | 73.6 ps | `clock_slew.tcl`, extracted |
| Clock-pin slew at TT | 60 ps (sign-off) | pass | sign-off `clocks` |
| Gray pointer delay, skew | 500 ps, 100 ps | 190.8 ps, 30.1 ps | `gray_report.tcl`, extracted |
| SLVT share | at most 35% | 15.0% of cells | `vt_report.py` |
| Utilization | 53% at the start | 53.3% from synthesis, 56.2% in the floorplan database with taps, 58.1% at the end | floorplan check, `vt_report.py` |
| Static IR drop at SS, SRAMs at 4 mW | 3% | 2.29% on VDD, 2.00% on VSS | sign-off `ir` |
| Power at SS on the workload | -- | 87.9 mW | sign-off `power` |
| Routing, DRC, LVS, grid | pass | pass | sign-off |
| Antennas | no violation | the kit has no antenna rules for sign-off; the flow's `check_antennas` finds none | flow log |
| Clock tree checks, constraints | pass | pass | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| Scan chains | balanced, lockups at tree changes | 441 or 442 flops in each of 16, 10 lockup latches; shift simulation passes | floorplan check, `scan_shift.py` |
| Four-state reset | no control output unknown | pass | `four_state` |
| Hand-off views | every view, ports consistent | built and consistent, negative check fails | `make handoff` |

## Open items

Open items also stand in `signoff/pending`.

- Hold at FF misses by 8.4 ps on 10 scan paths into delay line registers of
  a split clock leaf (run full-6; full-5, before the repair's fix of its
  split, -9.1 ps). The repair splits leaves whose routed wire breaks the
  transition target, but times the new nets from placement, and the routed
  leaf delays the capture clock by about 18 ps more than the estimate, past
  the repair's 10 ps hold margin. Timing the split on routed wires before
  the hold repair, or splitting at the tree stage, was not run.
- The best routed database (full-6) comes from the repair rerun on full-4's
  routed design. `make signoff` from a clean checkout (full-5) was run once,
  at the commit before that fix, and restarted once at the repair after
  `FLOW_HOME` was exported; no clean-checkout run includes the fix.
- The repair on the routed database cannot keep the wires of untouched nets
  (run eco-3, `runs/eco_incremental.rst`). It removes every wire and routes
  again from a new global route, 26 to 30 minutes.
- The clock trunk takes a rule of double spacing on M4 to M7, not double width
  on M6 and M7 as planned. Double width left 96 rect-only violations at the
  trunk's vias that detailed routing did not clear (run full-2).
- In shift mode the clock report shows each tree's insertion from `test_clk`
  (400 to 460 ps at SS), which is over the functional limits. The limits are
  judged in `func` only.
- Mutant survivor 93 (a constant in the AXI slave's `address_taken`) has no
  test that shows it at a port. The NCO seed written the cycle before it is
  used is not driven by the bench.
- The delay correction also removes slow phase noise at long delays, and a
  large residual step slips the loop at setting 0 (W1 and W2 of the review).
  The review of the reset tree left six ambiguities open (design review,
  section 3).

## Release 1.0

Release 1.0 of `tru` is the commit that carries this section, with the
views of `make handoff` built from run full-6. It is **not signed off**:
`signoff run signoff/tru.toml --release` on full-6 ends in SIGNOFF FAIL, with 28 checks passed and slack failed,
because hold at FF misses by 8.4 ps on 10 scan paths, which stands in
`signoff/pending`. Every other sign-off check, the project's checks and the
hand-off consistency check pass on that database.
