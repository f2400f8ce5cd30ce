# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 15 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and judged in the modes `func` and `shift`.

![Routed design](doc/images/tru_routed.png)

The routed design of run full-14, release 1.3, after its repair on the
routed database (230.58 x 115.29 um), M2 to M7: M2 blue, M3 green, M4 yellow,
M5 red, M6 purple and M7 cyan. The power straps on M5 to M7 form the regular
grid, and the SRAM row of four mirrored pairs crosses the middle, with
signals passing over it on M5 to M7. The placement by unit, with its legend,
is in `doc/images/tru_placed.png`.

**Release 1.3 is not signed off.** It is commit 60387a8, built by run
full-14: `make signoff` in a clone of that commit, with an empty environment
and HOME, from an empty build folder, in one command (paused once for ten
minutes while another run freed memory). Sign-off passed every check but
`slack`, which missed setup in `func` at SS by 1.6 ps on one of 14,953
endpoints (`u_registers/bandwidth_fixed` to `u_loop_filter/delta_1[27]`).
The sign-off ended in SIGNOFF FAIL with 27 checks passed and `slack`
failed (`runs/excerpts/signoff_full14.txt`). The project's own checks
passed and the hand-off views were built and found to agree.
`signoff/pending` lists the setup miss, the starting utilization and the
hold margin for integration, each with its figure and cause. Every figure below comes from run full-14 at commit
60387a8 unless a row names another run; later commits change documents and
records only.

**Release 1.1 is signed off** (commit ce17cd7, run full-11) and stays the
signed-off database. Release 1.2, ECO 1 on release 1.1's routed database,
was not made: its route did not converge, and release 1.3 carries its
residual input in a new layout instead.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, latencies, loop with its pause while the tone is absent and its bumpless gain changes, residual input, training, resets, floorplan, clocking, scan, the RTL freeze, the clock transition limit and the hold margin |
| `doc/interface.rst` | Ports, AXI behaviour with the turns of meeting reads and writes, collisions and the register map |
| `doc/integration.rst` | Integration notes: outline, pins, supplies, layers, clocks, resets, budgets, scan, bring-up, IR share, the views and timing at sign-off |
| `doc/design_review.rst` | Review tables R1 to R11, S1, S2 and T1 to T5, the weaknesses found later (W1 to W6), the review of ECO 1 (F1 to F7) and of the loop repairs (P1 to P5) |
| `runs/runs.rst` | Table of implementation runs and a record of each run that decided something |
| `eco/` | ECO 1 as patches on release 1.1's RTL and bench, with its stage on the routed database and make targets; outside the build and CI (they run at commit 53d7e5d) |
| `formal/` | The proof that mutant survivor 93 cannot change the block's behaviour, and the proof of the residual input against specification 4.6 |
| `runs/excerpts/` | Short excerpts of the reports: worst paths, clock reports, congestion, routing, sign-off |

## Using it

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, platform asap7), Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
pytest is installed by CI from PyPI.

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests (without the closed-loop ones), bench, coverage and mutants, the flow through placement with its checks, and the proof of the residual input with its negative test (about 30 minutes) |
| `make model-loop` | The model's closed-loop tests of the residual input and of the loop repairs (about 9 minutes) |
| `make cases` | Regenerates the bit-exact cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages; each restarts from the stage whose inputs changed |
| `make lint` | Verilator lint of the RTL, with stand-ins for the three kit cells that it instantiates |
| `make eco` | Repair on the routed database (`flow/eco.tcl`), threshold swaps on the repaired wires (`flow/eco_vt.tcl`), then fill, reports and GDS as the run variant `eco` |
| `make signoff` | Builds the design to GDS with the repair and the swap step, then runs `signoff run signoff/tru.toml --record`, the project's own checks and the hand-off views side by side, each logged in `build/logs` |
| `make own-checks` | Gray pointers, clock trees, Vt share, scan shift, four-state reset and clock transition, each with its negative test |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF, Liberty (func, SS and FF), netlists with and without supplies, SPEF, one SDC per mode and the pin order, with a consistency check and its negative test |
| `make layout-image` | The placed and routed pictures |
| `make prove-m93` | Proves mutant survivor 93 equivalent to the design (SBY, abc pdr, 6 to 10 minutes); `prove-m93-negative` fails on a mutant that is not |
| `make prove-residual` | Proves the residual input equal to specification 4.6's table (SBY, abc pdr, under a minute); `prove-residual-negative` fails on a copy without the carry of the 1/16 share |

`build/` is a work folder and is not committed. Sign-off reads the repair's
results in `build/flow/results/asap7/tru/eco`.

## Targets and results

The RTL is that of commit 60387a8: the frozen RTL of commit ccc1332 with
the pipelined reset tree and the six-cycle phase detector (specification,
sections 2.2, 4.4 and 7.7), the residual input of ECO 1 and the loop
repairs. The figures come from run full-14 at commit 60387a8 (its sign-off
report, `runs/signoff.csv`, the project's checks and `make handoff` of the
same command), unless a row names another run. `runs/full13.rst` has the
record of runs full-13 and full-14. SRAM figures rest on the SRAM's
typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per core cycle | 1.0 | bench `workload`, sign-off `bench` and `goals` |
| Loop latency | at most 16 cycles | 15 | bench `loop` |
| Lane skew and wander | 3 cycles each way, half a lane period | aligned, no overflow or underflow, 1.0 word per cycle | bench `skew_a`, `skew_b` |
| Resets | each alone, in traffic, at minimum length, together, swept over transfers | pass | bench `resets`, `restart` |
| AXI: every request completes | a waiting write after at most one read | pass | bench `axi_turns` (extra bench) |
| Change of setting with a residual held | no slip | no slip (model: 0 in 400,000 cycles at r0 = 50, setting 0 to 7, d = 1,024) | bench `setting_change` (extra bench), `make model-loop` |
| Relock after the tone is absent | lock again without a reset | relocks within 300 cycles after zeros or 20 LSB of noise | bench `tone_loss` (extra bench), `make model-loop` |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% / 70% | pass; lines 100%, branches 99.3%, mutants all 100%, control 95.0%; survivor 93 proved equivalent on this RTL (`make prove-m93`) | sign-off |
| Gate-level simulation, equivalence, RTL match | pass | pass | sign-off `gatesim`, `equiv`, `rtl` |
| Crossings and structure | pass | pass (10 lockup latches listed) | sign-off |
| Outline | 2:1, 53% at the start | 230.58 x 115.29 um (26,584 um2); 54.6% from synthesis, listed in `signoff/pending` | sign-off `goals`, floorplan check |
| Placed instances | about 50,000 (estimate) | 69,314 cells and 3,673 taps at `PHASOR_WIDTH` 8 | `vt_report.py` |
| Setup, func, SS | 0 | **-1.6 ps** on 1 of 14,953 endpoints (listed in `signoff/pending`); TT +108.5 ps, FF +147.1 ps | sign-off `slack` |
| Hold, func and shift, SS, TT and FF | 0 | +1.6 ps (one scan hop, FF, both modes); every other path +6.2 ps or more | sign-off `slack` |
| Hold margin for integration | 5 ps (specification 7.9) | not met on one scan hop (+1.6 ps at FF), met elsewhere (listed in `signoff/pending`) | sign-off `slack`, integration notes 13 |
| Slew, capacitance, port buffers | pass | pass | sign-off `electrical` |
| clk_core insertion, skew | 350 ps, 80 ps | 309.1 ps, 47.5 ps (SS, func) | `clock_report.tcl`, extracted |
| Lane clock insertion, skew | 150 ps, 80 ps | 141.5 ps, 13.5 ps (SS, func) | `clock_report.tcl`, extracted |
| clk_axi against clk_core | balanced; AXI budgets from clk_core at the flops | 5.0 ps late at SS, 9.2 ps early at FF, 47.5 ps of skew together; budgets timed from both means | `clock_report.tcl`, extracted; `constraints/tru_func.sdc` |
| Clock transition | 80 ps on every tree pin, SS and FF, both modes | 69.7 ps | `clock_slew.tcl`, extracted |
| Clock-pin slew at TT | 60 ps (sign-off) | pass | sign-off `clocks` |
| Gray pointer delay, skew | 500 ps, 100 ps | 190.7 ps, 18.4 ps | `gray_report.tcl`, extracted |
| SLVT share | at most 35% | 15.4% of cells (RVT 0.01%) | `vt_report.py` |
| Utilization | 53% at the start | 54.6% from synthesis, 57.5% in the floorplan database with taps, 59.6% at the end | floorplan check, `vt_report.py` |
| Static IR drop at SS, SRAMs at 4 mW | 3% | 2.45% on VDD, 2.95% on VSS | sign-off `ir` |
| Power at SS on the workload | -- | 88.6 mW | sign-off `power` |
| Routing, DRC, LVS, grid | pass | pass | sign-off |
| Antennas | no violation | the kit has no antenna rules for sign-off; the flow's `check_antennas` finds none | flow log |
| Clock tree checks, constraints | pass | pass | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| Scan chains | balanced, lockups at tree changes | 447 or 448 flops in each of 16, 10 lockup latches; shift simulation passes | floorplan check, `scan_shift.py` |
| Four-state reset | no control output unknown | pass | `four_state` |
| Hand-off views | every view, ports consistent | built and consistent (11 views), negative check fails | `make handoff` |

## Release 1.3

Release 1.3 is a new layout of the RTL that carries ECO 1's residual input
(specification 4.6) and the loop repairs: reads and writes that meet on the
AXI port are served in turn, a change of bandwidth setting with a residual
in force is bumpless (specification 4.5), and the loop pauses while the tone
is absent and resumes when it returns (specification 4.7). The AXI budgets
are timed from clk_core's mean arrival at the flops as well as from
clk_axi's (integration notes, section 7). Run full-14 at commit 60387a8
built it (above, and `runs/full13.rst`); it misses setup by 1.6 ps on one
endpoint and the 5 ps hold margin for integration, so it is not signed off.
Its views in `build/handoff` (GDS, LEF, Liberty at SS and FF, netlists,
SPEF, one SDC per mode and the pin order) are described in
`doc/integration.rst`. Run full-13 at commit 2fe2bd5 routed the same design
with the balance register as its worst setup path and was stopped in its
repair; commit 60387a8 shortened that path.

## Release 1.2 (ECO 1 on release 1.1's database): not made

ECO 1 was to be made on release 1.1's routed database as release 1.2. Its
stage ran through edit, placement and repair, but its detailed route did
not converge in run full-12 (1,097 violations after passes 7 and 8, all in
the die's north-west corner where the 1,291 new cells were packed), and a
run with three free sites beside the new cells (eco1-b) was stopped after
two passes at 947 (`runs/eco1.rst`). Release 1.3 carries the ECO's residual
input in its RTL and was laid out anew, so no ECO on the routed database is
needed. The ECO's patches and scripts stay in `eco/`, with their make
targets in `eco/eco1.mk`, and its sign-off configuration in
`signoff/tru_eco1.toml` with its locked limits; the Makefile no longer
includes them, and they run at commit 53d7e5d, whose README names the
targets. `doc/images/tru_eco1_cells_full12.png` and
`runs/excerpts/eco1_full12.txt` show that stage.

## Release 1.1

Release 1.1 is commit ce17cd7 and its run full-11: `make signoff` in a
clone of that commit, with an empty environment and HOME, from an empty
build folder, in one command that was not restarted (2 hours 5 minutes).
It ended with SIGNOFF PASS in `func` and `shift` at SS, TT and FF, the
project's own checks passing and the hand-off views agreeing, and
`signoff run signoff/tru.toml --release` on its database passed with
nothing open (29 checks). To rebuild it, check out commit ce17cd7 into an
empty folder and run `make signoff` there; run full-12 did so at commit
7f5297c and found the rebuild close but not bit for bit (setup +22.2 ps
against +19.5 ps, hold +0.5 ps against +0.3 ps, 8,834.6 um2 of cells
against 8,832.6 um2), and sign-off passed on it too.

## Open items

`signoff/pending` lists what is not met, with its figure and cause. The
following are open or weak.

- Starting utilization (`floorplan:start_util` in `signoff/pending`): the
  outline was fixed at RTL freeze for 53.0% (13,312 um2 of cells and
  SRAMs), and the RTL of release 1.3 synthesizes to 54.6% on it, above
  the floorplan check's 52 to 54%. The function added since the freeze
  (the residual input, the compensation of a gain change, the pause) takes
  the difference; no function is cut to meet it.
- Setup in `func` at SS (`tru:slack:setup/func/SS` in `signoff/pending`):
  -1.6 ps on one endpoint, from `u_registers/bandwidth_fixed` through the
  selection of the gains to `u_loop_filter/delta_1[27]` (run full-14). The
  loop filter's first stage now shifts both the error and the applied
  residual by the late gains before its 32-bit add. The routed repair left
  -8.4 ps on its estimate and the threshold swap step -1.6 ps, with the
  path's cells already SLVT. Not yet mended: a timing ECO on the routed
  database, or the two terms added in the loop filter's second stage, with
  a new run.
- Hold margin for integration (`hold_margin` in `signoff/pending`): the
  5 ps that specification 7.9 keeps for a top is not met on one scan hop
  (`u_phase_detector/error[7]` to the scan input of
  `u_decimator/pair_imag[0][6]`, +1.6 ps at FF in both modes); every other
  path keeps 6.2 ps or more, the shift-mode input ports included (release
  1.1: +0.3 ps there), since the swap step now reads the parasitics before
  the constraints.
- The three new bench runs (`axi_turns`, `setting_change`, `tone_loss`)
  and `residual_step` are extra benches, since the design's bench has its
  twelve runs, and sign-off does not count an extra bench at a release.
  Their model counterparts run in `make model-loop`, outside CI.
- W6 (design review, section 4): a tone near the detector's threshold
  flickers between present and absent, which adds phase jitter while a
  residual is held. No slip was seen.
- The balance for the compensation of a gain change is exact only for
  table entries within the rules of specification 4.6 (`ki - kr` of 3 at
  most); the bench never writes an entry outside them.
- Two hand-made mutants of the residual input, from the work on ECO 1,
  survive the bench: the landing on the target and the filter-shift
  boundary at `kr` 22, which no default setting uses (`runs/eco1.rst`). A
  third, the hold mask on the term register, no longer applies, since the
  loop filter now forms the term.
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
- With two corners loaded, the flow's sessions time each AXI budget with
  the lag of the corner that makes it tighter, which over-constrains the
  other corner by up to the difference of the lags; sign-off times one
  corner at a time.

## Release 1.0

Release 1.0 of `tru` is the commit that carried this section first, with
the views of `make handoff` built from run full-6. It is **not signed off**:
`signoff run signoff/tru.toml --release` on full-6 ended in SIGNOFF FAIL,
with 28 checks passed and slack failed, because hold at FF missed by
8.4 ps on 10 scan paths. Release 1.1 replaces it.
