# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 15 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and judged in the modes `func` and `shift`.

![Routed design](doc/images/tru_routed.png)

The routed design of run full-9 after its repair on the routed database
(230.58 x 115.29 um), M2 to M7: M2 blue, M3 green, M4 yellow, M5 red, M6 purple
and M7 cyan. The power straps on M5 to M7 form the regular grid, and the SRAM
row of four mirrored pairs crosses the middle, with signals passing over it on
M5 to M7. The placement by unit, with its legend, is in
`doc/images/tru_placed.png`.

**The design is signed off.** `make signoff` ran from a clean checkout of
commit e4820b7 (run full-8) and, after the fix of its threshold swap step,
again in the same checkout at commit c4e8907 (run full-9), restarting at
that step. Sign-off ended in SIGNOFF PASS in `func` and `shift` at SS and
FF, with setup +17.2 ps and hold +3.2 ps. The project's own checks passed on the
same database, and `make handoff` built its views, which its consistency
check found to agree (11 views), in the same command, which ended with
status 0. What is closed and open is listed below.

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
| `make lint` | Verilator lint of the RTL, with stand-ins for the three kit cells that it instantiates |
| `make eco` | Repair on the routed database (`flow/eco.tcl`), threshold swaps on the repaired wires (`flow/eco_vt.tcl`), then fill, reports and GDS as the run variant `eco` |
| `make signoff` | Rebuilds to GDS with the repair, runs `signoff run signoff/tru.toml --record`, the project's own checks and the hand-off views (in run full-8 the flow to GDS took about 60 minutes, the repair 40, the swap step 5, sign-off 20 and the own checks 15) |
| `make own-checks` | Gray pointers, clock trees, Vt share, scan shift, four-state reset and clock transition, each with its negative test |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF, Liberty (func, SS and FF), netlists with and without supplies, SPEF, one SDC per mode and the pin order, with a consistency check and its negative test |
| `make layout-image` | The placed and routed pictures |

`build/` is a work folder and is not committed. Sign-off reads the repair's
results in `build/flow/results/asap7/tru/eco`.

## Targets and results

The RTL is that of commit 789ab02: the frozen RTL of commit ccc1332 with the
pipelined reset tree and the six-cycle phase detector, changed after the
freeze for the sign-off timing report of run full-3 (specification, sections
2.2, 4.4 and 7.7). The figures below come from run full-9, `make signoff` in
a clean checkout of commit e4820b7 that was updated to commit c4e8907 and
restarted at the threshold swap step (`runs/signoff.csv`, the project's
checks and `make handoff` on the same database), unless a row names another
run. `runs/full7.rst` has the record of runs full-7 to full-9 and
`runs/full4.rst` that of full-4 to full-6. SRAM figures rest on the SRAM's
typical-only view and are estimates.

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
| Placed instances | about 50,000 (estimate) | 65,921 cells and 3,673 taps at `PHASOR_WIDTH` 8 | `vt_report.py` |
| Setup at SS after placement | -44 ps or better | +2.0 ps, TNS 0 | run full-4, ideal clocks |
| Setup, func, SS | 0 | +17.2 ps (full-7: -5.7 ps on 2 endpoints) | sign-off `slack` |
| Hold, func and shift, SS to FF | 0 | +3.2 ps (full-6: -8.4 ps on 10 scan endpoints at FF) | sign-off `slack` |
| Slew, capacitance, port buffers | pass | pass | sign-off `electrical` |
| clk_core insertion, skew | 350 ps, 80 ps | 348.9 ps, 50.9 ps (SS, func; full-7: 354.2 ps) | `clock_report.tcl`, extracted |
| Lane clock insertion, skew | 150 ps, 80 ps | 140.1 ps, 11.8 ps (SS, func) | `clock_report.tcl`, extracted |
| clk_axi against clk_core | balanced | 20.6 ps late, 50.9 ps of skew together | `clock_report.tcl`, extracted |
| Clock transition | 80 ps on every tree pin, SS and FF, both modes | 73.8 ps (full-7: 108.9 ps) | `clock_slew.tcl`, extracted |
| Clock-pin slew at TT | 60 ps (sign-off) | pass | sign-off `clocks` |
| Gray pointer delay, skew | 500 ps, 100 ps | 181.7 ps, 40.0 ps | `gray_report.tcl`, extracted |
| SLVT share | at most 35% | 15.1% of cells | `vt_report.py` |
| Utilization | 53% at the start | 53.3% from synthesis, 56.2% in the floorplan database with taps, 58.1% at the end | floorplan check, `vt_report.py` |
| Static IR drop at SS, SRAMs at 4 mW | 3% | 2.11% on VDD, 2.00% on VSS | sign-off `ir` |
| Power at SS on the workload | -- | 88.1 mW | sign-off `power` |
| Routing, DRC, LVS, grid | pass | pass | sign-off |
| Antennas | no violation | the kit has no antenna rules for sign-off; the flow's `check_antennas` finds none | flow log |
| Clock tree checks, constraints | pass | pass | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| Scan chains | balanced, lockups at tree changes | 441 or 442 flops in each of 16, 10 lockup latches; shift simulation passes | floorplan check, `scan_shift.py` |
| Four-state reset | no control output unknown | pass | `four_state` |
| Hand-off views | every view, ports consistent | built and consistent, negative check fails | `make handoff` |

## Open items

Open items also stand in `signoff/pending`.

- Run full-9 is `make signoff` restarted in full-8's clean checkout after
  the fix of the swap step, which restarted at that step. A single run from
  an empty build folder at commit c4e8907 has not been made.
- clk_core insertion is 348.9 ps at SS against 350 ps, so the tree has
  1.1 ps to spare. Splitting leaves at the tree stage moved it from
  340.4 ps (full-6) to 354.2 ps (full-7), and splitting their crowded
  parents brought it back under the limit.
- Inside the tree stage, the slews of a split leaf read the same after the
  split as before, so the stage splits on slew in its first round only and
  on SRAMs in every round. Its result was read in a session of its own
  (`runs/full7.rst`), not by the stage itself.
- The threshold swap step swapped no cell in full-9. It was exercised on
  full-7's repaired design only (23 cells, setup -5.7 to +12.0 ps), with no
  sign-off run of that database.
- The repair on the routed database cannot keep the wires of untouched nets
  (run eco-3, `runs/eco_incremental.rst`). It removes every wire and routes
  again from a new global route, 26 to 30 minutes.
- The clock trunk takes a rule of double spacing on M4 to M7, not double width
  on M6 and M7 as planned. Double width left 96 rect-only violations at the
  trunk's vias that detailed routing did not clear (run full-2).
- In shift mode the clock report shows each tree's insertion from `test_clk`
  (400 to 460 ps at SS), which is over the functional limits. The limits are
  judged in `func` only.
- Mutant survivor 93 (a case constant in the AXI slave's `address_taken`
  logic) survives every test. It only reloads `write_address` from the AW
  channel in the one cycle of the write state, while a legal master still
  holds the same address. The bench now overlaps a second write address
  with the first write's data and response, and a monitor fails any address
  taken before every earlier response, but neither shows the mutant. A
  bounded comparison of the slave and register file against the mutant
  found no port difference within 21 `clk_axi` cycles after reset; it is
  not a proof, and resets after the first were not covered.
- The delay correction also removes slow phase noise at long delays, and a
  large residual step slips the loop at setting 0 (W1 and W2 of the review).
  The review of the reset tree left six ambiguities open (design review,
  section 3).

## Release 1.0

Release 1.0 of `tru` is the commit that carried this section first, with
the views of `make handoff` built from run full-6. It is **not signed off**:
`signoff run signoff/tru.toml --release` on full-6 ended in SIGNOFF FAIL,
with 28 checks passed and slack failed, because hold at FF missed by
8.4 ps on 10 scan paths. Run full-9 signs off a later commit; no release
run has been made from it.
