# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 14 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and judged in the modes `func` and `shift`.

![Routed design](doc/images/tru_routed.png)

The routed design of run full-3 after its repair on the routed database
(230.58 x 115.29 um), M2 to M7: M2 blue, M3 green, M4 yellow, M5 red, M6 purple
and M7 cyan. The power straps on M5 to M7 form the regular grid, and the SRAM
row of four mirrored pairs crosses the middle, with signals passing over it on
M5 to M7. The placement by unit is in `doc/images/tru_placed.png`.

**The design is not signed off.** The whole sign-off run on the routed design
ends in SIGNOFF FAIL on timing slack alone. What is closed and open is listed
below.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, latencies, loop, training, resets, floorplan, clocking, scan and the RTL freeze |
| `doc/interface.rst` | Ports, AXI behaviour, collisions and the register map |
| `doc/design_review.rst` | Review table R1 to R11, S1 and S2, and the weaknesses found later |
| `runs/runs.rst` | Table of implementation runs and a record of each run that decided something |
| `runs/excerpts/` | Short excerpts of the reports: worst paths, clock reports, congestion, routing |

## Using it

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, platform asap7), Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
pytest is installed by CI from PyPI.

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, bench, coverage and mutants, and the flow through placement with its checks (about 17 minutes) |
| `make cases` | Regenerates the bit-exact cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages; each restarts from the stage whose inputs changed |
| `make eco` | Repair on the routed database (`flow/eco.tcl`), then fill, reports and GDS as the run variant `eco` |
| `make signoff` | Rebuilds to GDS with the repair, runs `signoff run signoff/tru.toml` and the project's own checks (about 2 hours on 8 threads: in run full-3 the flow to GDS took 53 minutes, the repair 37 and sign-off 19) |
| `make own-checks` | Gray pointers, clock trees, Vt share, scan shift, four-state reset and clock slew, each with its negative test |
| `make layout-image` | The placed and routed pictures |

`build/` is a work folder and is not committed. Sign-off reads the repair's
results in `build/flow/results/asap7/tru/eco`.

## Targets and results

The RTL is frozen at commit ccc1332 (specification, section 7.7). Run full-3
used the flow of commit c9bf7bd to GDS, and its first repair on the routed
database (eco-1) the repair stage of commit 9b9fc6b. The figures below come
from the whole sign-off of eco-1 and the project's checks on the same
database, unless a row names another run; `runs/full3.rst` has each run's
figures. SRAM figures rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per core cycle | 1.0 | bench `workload`, sign-off `bench` and `goals` |
| Loop latency | at most 16 cycles | 14 | bench `loop` |
| Lane skew and wander | 3 cycles each way, half a lane period | aligned, no overflow or underflow, 1.0 word per cycle | bench `skew_a`, `skew_b` |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% / 70% | pass; coverage and mutants pass, 4 survivors listed in the report | sign-off |
| Gate-level simulation, equivalence, RTL match | pass | pass | sign-off `gatesim`, `equiv`, `rtl` |
| Crossings and structure | pass | pass (10 lockup latches listed) | sign-off |
| Outline | 2:1, 53% at the start | 230.58 x 115.29 um, 53.3% from synthesis | floorplan check, CI |
| Placed instances | about 50,000 (estimate) | 62,419 cells and 3,673 taps at `PHASOR_WIDTH` 8 | run full-3 |
| Setup at SS after placement | -44 ps or better | **-63.5 ps** | run full-3, ideal clocks |
| Setup, func, SS | 0 | **-23.4 ps**, 3 endpoints from `rst_core_n` | sign-off after the first repair |
| Hold, func and shift, SS to FF | 0 | **-0.3 ps**, 1 endpoint (shift, FF, from `scan_in[1]`) | sign-off after the first repair |
| clk_core insertion, skew | 350 ps, 80 ps | 317.0 ps, 45.5 ps (SS, func) | `clock_report.tcl`, extracted |
| Lane clock insertion, skew | 150 ps, 80 ps | 140.0 ps, 11.4 ps (SS, func) | `clock_report.tcl`, extracted |
| clk_axi against clk_core | balanced | 7.4 ps early, 45.5 ps of skew together | `clock_report.tcl`, extracted |
| Gray pointer delay, skew | 500 ps, 100 ps | 192.5 ps, 26.0 ps | `gray_report.tcl`, extracted |
| SLVT share | at most 35% | 13.6% of cells | `vt_report.py` |
| Utilization | 53% at the start | 53.3% from synthesis, 56.2% in the floorplan database with taps, 58.8% at the end | floorplan check, `vt_report.py` |
| Static IR drop at SS, SRAMs at 4 mW | 3% | 2.51% on VDD, 2.03% on VSS | sign-off `ir` |
| Power at SS on the workload | -- | 88.1 mW | sign-off `power` |
| Routing, DRC, LVS, grid | pass | pass | sign-off |
| Antennas | no violation | the kit has no antenna rules for sign-off; the flow's `check_antennas` finds none | flow log |
| Slew, capacitance, port buffers | pass | pass | sign-off `electrical` |
| Clock tree checks, constraints | pass | pass | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| Scan chains | balanced, lockups at tree changes | 437 or 438 flops in each of 16, 10 lockup latches; shift simulation passes | floorplan check, `scan_shift.py` |
| Four-state reset | no control output unknown | pass | `four_state` |

## Open items

Open items also stand in `signoff/pending`.

- Setup at SS misses by 23.4 ps on three paths from `rst_core_n`, whose
  budget of half a period leaves about 400 ps to cross from the west edge to
  the loop filter, and shift-mode hold misses by 0.3 ps at FF on one scan
  input. The repair on the routed design routes every net again, which moved
  these paths after their repair to +0.3 ps. A second repair with margins of
  30 ps for setup and 10 ps for hold (eco-2) routed with no violation, but
  left 11 nets from its rebuffering without wires, because the incremental
  global route gave them no guides. A full global route in its place has not
  been run yet. The committed repair is eco-1's, whose results the sign-off
  figures above describe.
- Setup after placement misses the -44 ps target by 19.5 ps, in the last stage
  of the CORDIC phase detector, after two RTL restructurings. The repair after
  the clock tree closes that path.
- The clock trunk takes a rule of double spacing on M4 to M7, not double width
  on M6 and M7 as planned. Double width left 96 rect-only violations at the
  trunk's vias that detailed routing did not clear (run full-2). The router
  chooses the trunk's layers within M4 to M7.
- The repair on the routed database cannot keep the wires of untouched nets:
  with them, the detailed router routed every net again over the old wires. It
  removes every signal wire and routes from the global route's guides, which
  takes 30 minutes.
- In shift mode the clock report shows each tree's insertion from `test_clk`
  (412 to 483 ps at SS), which is over the functional limits. The limits are
  judged in `func` only.
- The delay correction also removes slow phase noise at long delays, and a
  large residual step slips the loop at setting 0 (W1 and W2 of the review).
