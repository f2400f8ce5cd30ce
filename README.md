# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 15 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and judged in the modes `func` and `shift`.

![Routed design](doc/images/tru_routed.png)

The routed design of run full-11, release 1.1, after its repair on the
routed database (230.58 x 115.29 um), M2 to M7: M2 blue, M3 green, M4 yellow,
M5 red, M6 purple and M7 cyan. The power straps on M5 to M7 form the regular
grid, and the SRAM row of four mirrored pairs crosses the middle, with
signals passing over it on M5 to M7. The placement by unit, with its legend,
is in `doc/images/tru_placed.png`.

**Release 1.1 is signed off.** It is commit ce17cd7, built by run full-11:
`make signoff` in a clone of that commit, with an empty environment and
HOME, from an empty build folder, in one command that was not restarted.
It ended with status 0 after 2 hours 5 minutes, with SIGNOFF PASS in `func`
and `shift` at SS, TT and FF and the locked limits compared, the project's
own checks passing, and the hand-off views built from the same database
and found to agree. `signoff run signoff/tru.toml --release` on that
database then ended in SIGNOFF PASS with nothing open (29 checks passed,
the lock compared and the record within 2% of `runs/signoff.csv`). Every
figure below comes from run full-11 unless a row names another run. What is
closed and open is listed below.

**Release 1.2 (ECO 1) is not signed off.** Its stage on release 1.1's
routed database is built and runs through edit, placement and repair, but
its detailed route did not converge in run full-12 (commits 7f5297c and
d510c15), so `signoff/pending` lists the checks of `signoff/tru_eco1.toml`
that cannot pass without its database. Release 1.1's figures come from run
full-11 at commit ce17cd7, and ECO 1's from run full-12 at commit d510c15.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, latencies, loop, training, resets, floorplan, clocking, scan, the RTL freeze, the clock transition limit and the hold margin; section 4.6 gives the residual input of ECO 1 |
| `doc/interface.rst` | Ports, AXI behaviour, collisions and the register map |
| `doc/integration.rst` | Integration notes of release 1.1: outline, pins, supplies, layers, clocks, resets, budgets, scan, bring-up, IR share, the views and timing at sign-off |
| `doc/design_review.rst` | Review tables R1 to R11, S1, S2 and T1 to T5, the weaknesses found later, and the review of ECO 1 (F1 to F7) |
| `runs/runs.rst` | Table of implementation runs and a record of each run that decided something |
| `eco/` | ECO 1 as patches on the frozen RTL and bench, with its make targets |
| `formal/` | The proof that mutant survivor 93 cannot change the block's behaviour |
| `runs/excerpts/` | Short excerpts of the reports: worst paths, clock reports, congestion, routing, sign-off |

## Using it

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, platform asap7), Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
pytest is installed by CI from PyPI.

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests (without ECO 1's closed-loop tests), bench, coverage and mutants, the flow through placement with its checks, and the proof of ECO 1's residual input with its negative test (about 20 minutes) |
| `make cases` | Regenerates the bit-exact cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages; each restarts from the stage whose inputs changed |
| `make lint` | Verilator lint of the RTL, with stand-ins for the three kit cells that it instantiates |
| `make eco` | Repair on the routed database (`flow/eco.tcl`), threshold swaps on the repaired wires (`flow/eco_vt.tcl`), then fill, reports and GDS as the run variant `eco` |
| `make signoff` | Rebuilds release 1.1 to GDS with the repair and the swap step, then runs `signoff run signoff/tru.toml --record`, the project's own checks, the hand-off views and ECO 1's stage side by side; once the stage is done, ECO 1's sign-off (`signoff/tru_eco1.toml`), own checks and views follow. Each is logged in `build/logs` (release 1.1 alone, run full-11: 2 hours 5 minutes) |
| `make own-checks` | Gray pointers, clock trees, Vt share, scan shift, four-state reset and clock transition, each with its negative test |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF, Liberty (func, SS and FF), netlists with and without supplies, SPEF, one SDC per mode and the pin order, with a consistency check and its negative test |
| `make layout-image` | The placed and routed pictures |
| `make prove-m93` | Proves mutant survivor 93 equivalent to the design (SBY, abc pdr, 6 to 10 minutes); `prove-m93-negative` fails on a mutant that is not |
| `make eco1-function` | ECO 1's model tests, then design, bench, coverage and mutants of `signoff/tru_eco1.toml` on the patched copy that `make eco1-src` builds |
| `make eco1-prove` | Proves the patched residual input equal to specification 4.6's table (SBY, abc pdr, under a minute); `eco1-prove-negative` fails on a copy without the carry of the 1/16 share |
| `make eco1-stage` | ECO 1 on release 1.1's routed database (`eco/eco1_stage.tcl`): netlist edit of the resynthesized residual input, repair in both modes, route of the touched nets, fill and GDS in `build/eco1/flow` |
| `make eco1-own-checks`, `eco1-handoff` | The own checks and hand-off views of ECO 1's database, in `build/eco1` |

`build/` is a work folder and is not committed. Sign-off reads the repair's
results in `build/flow/results/asap7/tru/eco`.

## Targets and results

The RTL is that of commit 789ab02: the frozen RTL of commit ccc1332 with the
pipelined reset tree and the six-cycle phase detector, changed after the
freeze for the sign-off timing report of run full-3 (specification, sections
2.2, 4.4 and 7.7). The figures come from run full-11 at commit ce17cd7
(`runs/signoff.csv`, the project's checks and `make handoff` of the same
command), unless a row names another run. `runs/full10.rst` has the record
of runs full-10 and full-11. SRAM figures rest on the SRAM's typical-only
view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per core cycle | 1.0 | bench `workload`, sign-off `bench` and `goals` |
| Loop latency | at most 16 cycles | 15 | bench `loop` |
| Lane skew and wander | 3 cycles each way, half a lane period | aligned, no overflow or underflow, 1.0 word per cycle | bench `skew_a`, `skew_b` |
| Resets | each alone, in traffic, at minimum length, together, swept over transfers | pass | bench `resets`, `restart` |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% / 70% | pass; lines 100%, branches 99.2%, mutants all 100%, control 95.0%; survivor 93 proved equivalent (`make prove-m93`) | sign-off |
| Gate-level simulation, equivalence, RTL match | pass | pass | sign-off `gatesim`, `equiv`, `rtl` |
| Crossings and structure | pass | pass (10 lockup latches listed) | sign-off |
| Outline | 2:1, 53% at the start | 230.58 x 115.29 um (26,584 um2), 53.3% from synthesis | sign-off `goals`, floorplan check |
| Placed instances | about 50,000 (estimate) | 65,458 cells and 3,673 taps at `PHASOR_WIDTH` 8 | `vt_report.py` |
| Setup at SS after placement | -44 ps or better | +2.0 ps, TNS 0 | run full-4, ideal clocks |
| Setup, func, SS | 0 | +19.5 ps | sign-off `slack` |
| Hold, func and shift, SS, TT and FF | 0 | +0.3 ps (shift, FF, an input port path); func +6.0 ps at FF | sign-off `slack` |
| Hold margin for integration | 5 ps (specification 7.9) | met in func (+6.0 ps); not met on shift-mode input port paths (+0.3 ps at FF) | sign-off `slack`, integration notes 13 |
| Slew, capacitance, port buffers | pass | pass | sign-off `electrical` |
| clk_core insertion, skew | 350 ps, 80 ps | 319.0 ps, 48.0 ps (SS, func; full-9: 348.9 ps) | `clock_report.tcl`, extracted |
| Lane clock insertion, skew | 150 ps, 80 ps | 140.1 ps, 11.4 ps (SS, func) | `clock_report.tcl`, extracted |
| clk_axi against clk_core | balanced | 26.9 ps late, 50.1 ps of skew together | `clock_report.tcl`, extracted |
| Clock transition | 80 ps on every tree pin, SS and FF, both modes | 74.2 ps | `clock_slew.tcl`, extracted |
| Clock-pin slew at TT | 60 ps (sign-off) | pass | sign-off `clocks` |
| Gray pointer delay, skew | 500 ps, 100 ps | 191.9 ps, 41.8 ps | `gray_report.tcl`, extracted |
| SLVT share | at most 35% | 15.2% of cells (RVT 0.05%) | `vt_report.py` |
| Utilization | 53% at the start | 53.3% from synthesis, 56.2% in the floorplan database with taps, 58.0% at the end | floorplan check, `vt_report.py` |
| Static IR drop at SS, SRAMs at 4 mW | 3% | 2.12% on VDD, 2.01% on VSS | sign-off `ir` |
| Power at SS on the workload | -- | 88.0 mW | sign-off `power` |
| Routing, DRC, LVS, grid | pass | pass | sign-off |
| Antennas | no violation | the kit has no antenna rules for sign-off; the flow's `check_antennas` finds none | flow log |
| Clock tree checks, constraints | pass | pass | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| Scan chains | balanced, lockups at tree changes | 441 or 442 flops in each of 16, 10 lockup latches; shift simulation passes | floorplan check, `scan_shift.py` |
| Four-state reset | no control output unknown | pass | `four_state` |
| Hand-off views | every view, ports consistent | built and consistent (11 views), negative check fails | `make handoff` |

## Release 1.1

Release 1.1 of `tru` is commit ce17cd7 and its run full-11 (above). The
views of `build/handoff` from that run are its hand-off: GDS, LEF, Liberty
at SS and FF, netlists, SPEF, one SDC per mode and the pin order, described
in `doc/integration.rst`. The integration notes, this README and the run
record give that run's figures. Later commits keep its flow, constraints
and RTL, and `make signoff` builds its database again before ECO 1. The
rebuild is not bit for bit: run full-12 rebuilt it at commit 7f5297c with
setup +22.2 ps, hold +0.5 ps, 8,834.6 um2 of cells and 88.0 mW (full-11:
+19.5 ps, +0.3 ps, 8,832.6 um2, 88.0 mW), and sign-off passed on it (28
checks). The database of release 1.1 is the one of full-11; to rebuild it,
check out commit ce17cd7 into an empty folder and run `make signoff` there.

## Release 1.2 (ECO 1): not signed off

Release 1.2 is to be ECO 1 made on release 1.1's routed database. It is
**not signed off**. What is built and what failed, with the figures of run
full-12 (`runs/eco1.rst`):

- The patch and its function checks (`make eco1-function`, `make
  eco1-prove`), and the stage on the routed database (`make eco1-stage`):
  1,291 new cells in the residual input (80 flops), 217 cells removed
  (210 of the unit, 7 repair buffers), no base cell moved, resized or
  swapped, 1,400 nets without wires or guides and routed again, all others
  kept. Timing estimated after the stage's repair: setup +21.2 ps at SS
  (a base path), hold +6.1 ps (func, FF) and +1.1 ps (shift, FF).
- `make signoff` runs release 1.1's sign-off, own checks and views beside
  the ECO's stage, and then the ECO's. In full-12 the base passed sign-off
  and its own checks and views twice. The ECO's detailed route did not
  converge: the new cells fill the die's north-west corner beside the
  unit's ports, and the router's violations lie there (1,097 after both
  its seventh and eighth pass, where the base's own route had none after
  five). The run was stopped, so the ECO's database, sign-off, own checks
  and views were not made. `signoff/pending` lists each check of
  `signoff/tru_eco1.toml` that cannot pass without that database.
- `doc/images/tru_eco1_cells_full12.png` (made by `flow/layout_image.py
  --start`, as `make eco1-image` does) shows the new cells in red on
  full-12's unrouted ECO database, and `runs/excerpts/eco1_full12.txt` the
  stage's and the router's lines.
- `signoff run signoff/tru.toml --release` on full-12's rebuild of release
  1.1 passed (29 checks, record equal to that run's own `--record`).
- `signoff/tru_eco1.toml` has the [frozen] table and the goals (cells added
  at most 1,900, nets rerouted at most 3,800). Its frozen check passes on
  the stage's unrouted database (1,338 cells added, 187 nets rerouted by
  then).

## Open items

`signoff/pending` holds the checks of ECO 1 (release 1.2) that cannot pass
without its database. The following are open or weak.

- Hold margin: the 5 ps that specification 7.9 keeps for a top is met in
  functional mode and not on the shift-mode paths from the input ports to
  their first registers (+0.3 ps at FF, +3.5 ps at TT, +4.6 ps at SS). The
  swap step of release 1.1 read the constraints before the parasitics and
  counted those ports from another register than sign-off. With the order
  corrected, the step reaches +3.4 ps at FF on full-11's repaired database,
  where the last path's cells are already RVT (run vt-11). The correction
  is not in the frozen flow, which must rebuild release 1.1. The routed
  repair's sessions have the same order and two corners loaded together,
  which is not changed. The integration notes
  (section 13) ask the top for 5 ps on those inputs.
- ECO 1 (specification 4.6, design review section 5): the patches, the
  proof of the unit and the stage are made, and the stage's route does not
  converge (release 1.2 above, `runs/eco1.rst`). With the three-site
  padding now in the stage, the router's first two iterations ended at
  3,310 and 947 violations (2,315 after two in full-12), and that run was
  stopped there (eco1-b). Release 1.1 therefore still
  needs the equalizer to ramp large corrections at setting 0 (W2). The
  [frozen] exceptions name repair buffers of full-12's base, and the
  seeded router pin is that base's too; a base built otherwise may differ.
  ECO 1's bench run `residual_step` is an extra bench, since the design's
  bench has its twelve runs, and sign-off does not count an extra bench at
  a release. Three hand-made mutants of the ECO's unit survive.
- `make signoff` does not rebuild release 1.1 bit for bit (setup +22.2 ps
  against +19.5 ps, runs full-11 and full-12); the cause was not found.
- W3 (design review, section 4): a change of bandwidth setting while a
  residual is held slips the loop, in release 1.1 and with ECO 1. The fix
  belongs in the loop filter.
- W1 and the six ambiguities of the reset review (design review, section 3)
  stay open.
- The repair on the routed database cannot keep the wires of untouched nets
  (run eco-3, `runs/eco_incremental.rst`). It removes every wire and routes
  again from a new global route, about 30 minutes.
- Inside the tree stage, the slews of a split leaf read the same after the
  split as before, so the stage splits on slew in its first round only and
  on SRAMs in every round.
- The Liberty models and the clock report give different clk_core figures,
  by what they count (integration notes, section 5.2). The top balances
  against the models.

## Release 1.0

Release 1.0 of `tru` is the commit that carried this section first, with
the views of `make handoff` built from run full-6. It is **not signed off**:
`signoff run signoff/tru.toml --release` on full-6 ended in SIGNOFF FAIL,
with 28 checks passed and slack failed, because hold at FF missed by
8.4 ps on 10 scan paths. Release 1.1 replaces it.
