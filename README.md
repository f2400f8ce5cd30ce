# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 15 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and judged in the modes `func` and `shift`.

![Routed design](doc/images/tru_routed.png)

The routed design of run full-15, release 1.4, after its repair on the
routed database (230.58 x 115.29 um), M2 to M7: M2 blue, M3 green, M4 yellow,
M5 red, M6 purple and M7 cyan. The power straps on M5 to M7 form the regular
grid, and the SRAM row of four mirrored pairs crosses the middle, with
signals passing over it on M5 to M7. The placement by unit, with its legend,
is in `doc/images/tru_placed.png`.

**Release 1.4 is not signed off, because one sign-off check is open as a
tool problem.** Its RTL is that of commit 5a96117, built by run full-15:
`make eco` in a clone of that commit, with an empty environment and HOME,
from an empty build folder, then `make signoff` in the same folder at commit
6a3281f, whose changes since 5a96117 are the bench, the model, documents
and the pending list (every flow stage and the repair reported their inputs
unchanged). Timing closes in `func` and `shift` at SS, TT and FF: setup
+16.1 ps at SS in `func`, and hold +6.0 ps or more everywhere, which meets
the 5 ps margin of specification 7.9. Sign-off passed 27 checks and failed
`rtl` only, on 384 registers of the derotator, a unit that release 1.4 does
not change and on which the same check passed in release 1.3
(`runs/excerpts/signoff_full15.txt`). The check passes on the floorplan
database of the same synthesis (`make rtl-floorplan`), and `equiv` proves
the final netlist equal to the synthesised one, so `signoff/pending` lists
it as a `tool:` row. A second `make signoff` in the same folder at commit
2834bae, with that row, ended in SIGNOFF OPEN (27 passed, `rtl` open), with
the same figures. The project's own checks passed and the hand-off views
were built and found to agree in both. Every figure below comes from run
full-15 unless a row names another run, and the commits after 2834bae
change documents only.

**Release 1.1 is signed off** (commit ce17cd7, run full-11) and stays the
signed-off database. Release 1.3 (commit 60387a8, run full-14) missed setup
by 1.6 ps and is replaced by release 1.4. Release 1.2, ECO 1 on release
1.1's routed database, was not made.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, latencies, loop with its pause while the tone is absent and its bumpless gain changes, residual input, training, resets, floorplan, clocking, scan, the RTL freeze, the clock transition limit and the hold margin |
| `doc/interface.rst` | Ports, AXI behaviour with the turns of meeting reads and writes, collisions and the register map |
| `doc/integration.rst` | Integration notes: outline, pins, supplies, layers, clocks, resets, budgets, scan, bring-up, IR share, the views and timing at sign-off |
| `doc/design_review.rst` | Review tables R1 to R11, S1, S2 and T1 to T5, the weaknesses found later (W1 to W8), the review of ECO 1 (F1 to F7) and of the loop repairs (P1 to P5) |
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
| `make model-loop` | The model's closed-loop tests of the residual input, the loop repairs and weak and noisy tones (about 7 minutes) |
| `make cases` | Regenerates the bit-exact cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages; each restarts from the stage whose inputs changed |
| `make lint` | Verilator lint of the RTL, with stand-ins for the three kit cells that it instantiates |
| `make eco` | Repair on the routed database (`flow/eco.tcl`), threshold swaps on the repaired wires (`flow/eco_vt.tcl`), then fill, reports and GDS as the run variant `eco` |
| `make signoff` | Builds the design to GDS with the repair and the swap step, then runs `signoff run signoff/tru.toml --record`, the project's own checks and the hand-off views side by side, each logged in `build/logs` |
| `make own-checks` | Gray pointers, clock trees, Vt share, scan shift, four-state reset and clock transition, each with its negative test |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF, Liberty (func, SS and FF), netlists with and without supplies, SPEF, one SDC per mode and the pin order, with a consistency check and its negative test |
| `make layout-image` | The placed and routed pictures |
| `make rtl-floorplan` | Sign-off's `rtl` check on the floorplan database of the same synthesis, which stands in while that check misreads the repaired netlist (`signoff/pending`) |
| `make prove-m93` | Proves mutant survivor 93 equivalent to the design (SBY, abc pdr, 6 to 10 minutes); `prove-m93-negative` fails on a mutant that is not |
| `make prove-residual` | Proves the residual input equal to specification 4.6's table (SBY, abc pdr, under a minute); `prove-residual-negative` fails on a copy without the carry of the 1/16 share |

`build/` is a work folder and is not committed. Sign-off reads the repair's
results in `build/flow/results/asap7/tru/eco`.

## Targets and results

The RTL is that of commit 5a96117: the frozen RTL of commit ccc1332 with
the pipelined reset tree and the six-cycle phase detector (specification,
sections 2.2, 4.4 and 7.7), the residual input of ECO 1, the loop repairs
of release 1.3 and the presence rule and stage-2 sum of release 1.4. The
figures come from run full-15 (its sign-off report, `runs/signoff.csv`, the
project's checks and `make handoff` of the same command), unless a row names
another run. `runs/full15.rst` has the record of run full-15. SRAM figures
rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per core cycle | 1.0 | bench `workload`, sign-off `bench` and `goals` |
| Loop latency | at most 16 cycles | 15 | bench `loop` |
| Lane skew and wander | 3 cycles each way, half a lane period | aligned, no overflow or underflow, 1.0 word per cycle | bench `skew_a`, `skew_b` |
| Resets | each alone, in traffic, at minimum length, together, swept over transfers | pass | bench `resets`, `restart` |
| AXI: every request completes | a waiting write after at most one read | pass | bench `axi_turns` (extra bench) |
| Change of setting with a residual held | no slip | no slip (model: 0 in 400,000 cycles at r0 = 50, setting 0 to 7, d = 1,024) | bench `setting_change` (extra bench), `make model-loop` |
| Relock after the tone is absent | lock again without a reset | relocks after zeros or 20 LSB of noise; no slip once re-acquired, while a few can occur during re-acquisition after noise | bench `tone_loss` (extra bench), `make model-loop` |
| Tracking a weak clean tone | the loop runs on every tone that it can track | 32 and 25 LSB with 2 LSB of noise: derotated symbol spread 3.06 and 3.17 degrees (release 1.3: loop paused, 577 degrees); noise alone starts the loop in at most 3.6e-15 of the cycles | bench `weak_tone` (extra bench), `make model-loop` |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% / 70% | pass; by the design's bench alone lines 100%, branches 98.9%, mutants 96.7% of all and 85.0% of control; with the extra benches every drawn mutant is caught but survivor 93, proved equivalent (`make prove-m93`) | sign-off |
| Gate-level simulation, equivalence, RTL match | pass | gatesim and equiv pass; **`rtl` fails** on 384 derotator registers, listed as a `tool:` row in `signoff/pending`, and passes on the floorplan database (`make rtl-floorplan`) | sign-off `gatesim`, `equiv`, `rtl` |
| Crossings and structure | pass | pass (10 lockup latches listed) | sign-off |
| Outline | 2:1, 53% at the start | 230.58 x 115.29 um (26,584 um2); 54.5% from synthesis, listed in `signoff/pending` | sign-off `goals`, floorplan check |
| Placed instances | about 50,000 (estimate) | 69,560 cells and 3,673 taps at `PHASOR_WIDTH` 8 | `vt_report.py` |
| Setup, func, SS | 0 | +16.1 ps; TT +93.6 ps, FF +129.9 ps (output ports) | sign-off `slack` |
| Hold, func and shift, SS, TT and FF | 0 | +6.0 ps (shift, FF, input port `lane1_data[26]`); func +6.7 ps at FF | sign-off `slack` |
| Hold margin for integration | 5 ps (specification 7.9) | met, +6.0 ps or more on every path | sign-off `slack`, integration notes 13 |
| Slew, capacitance, port buffers | pass | pass | sign-off `electrical` |
| clk_core insertion, skew | 350 ps, 80 ps | 311.7 ps, 51.9 ps (SS, func) | `clock_report.tcl`, extracted |
| Lane clock insertion, skew | 150 ps, 80 ps | 141.7 ps, 13.9 ps (SS, func) | `clock_report.tcl`, extracted |
| clk_axi against clk_core | balanced; AXI budgets from clk_core at the flops | 16.0 ps late at SS, 1.2 ps early at FF, 51.9 ps of skew together; budgets timed from both means | `clock_report.tcl`, extracted; `constraints/tru_func.sdc` |
| Clock transition | 80 ps on every tree pin, SS and FF, both modes | 73.6 ps | `clock_slew.tcl`, extracted |
| Clock-pin slew at TT | 60 ps (sign-off) | pass | sign-off `clocks` |
| Gray pointer delay, skew | 500 ps, 100 ps | 179.9 ps, 29.5 ps | `gray_report.tcl`, extracted |
| SLVT share | at most 35% | 14.3% of cells (RVT 0.07%) | `vt_report.py` |
| Utilization | 53% at the start | 54.5% from synthesis, 57.4% in the floorplan database with taps, 59.7% at the end | floorplan check, `vt_report.py` |
| Static IR drop at SS, SRAMs at 4 mW | 3% | 2.63% on VDD, 2.13% on VSS | sign-off `ir` |
| Power at SS on the workload | -- | 88.8 mW | sign-off `power` |
| Routing, DRC, LVS, grid | pass | pass | sign-off |
| Antennas | no violation | the kit has no antenna rules for sign-off; the flow's `check_antennas` finds none | flow log |
| Clock tree checks, constraints | pass | pass | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| Scan chains | balanced, lockups at tree changes | 449 flops in each of 16, 10 lockup latches; shift simulation passes | floorplan check, `scan_shift.py` |
| Four-state reset | no control output unknown | pass | `four_state` |
| Hand-off views | every view, ports consistent | built and consistent (11 views), negative check fails | `make handoff` |

## Release 1.4

Release 1.4 is a new layout of two RTL changes on release 1.3. The tone
now counts as present from the steadiness of its phase rather than from
its level: an error carries it when its phase moved by a quarter turn or
less from the error before it and its magnitude is above a floor of about
10 LSB, and the loop runs after 48 such errors in a row (specification 4.4
and 4.7). A clean tone of 25 to 36 LSB, which release 1.3 never tracked, is
tracked, and noise alone passes the rule in half the cycles at any level.
The loop filter registers its error and residual terms apart and adds them
in its second stage (specification 4.5), which closes the setup miss of
release 1.3. Run full-15 built it (above, and `runs/full15.rst`). Its views
in `build/handoff` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, one SDC
per mode and the pin order) are described in `doc/integration.rst`.

## Release 1.3

Release 1.3 (commit 60387a8, run full-14, `runs/full13.rst`) carried ECO
1's residual input (specification 4.6) and the loop repairs in a new
layout: reads and writes that meet on the AXI port are served in turn, a
change of bandwidth setting with a residual in force is bumpless, and the
loop pauses while the tone is absent. It missed setup by 1.6 ps on one
endpoint and the 5 ps hold margin for integration on one scan hop, and was
not signed off.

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

- `rtl` check (`tru:rtl:registers` in `signoff/pending`, a `tool:` row):
  on run full-15's final and placed databases the check finds 384
  registers of the derotator's carry-save and sum stages whose next states
  differ from the RTL, beside 48 low partial-product bits that synthesis
  removes because the carry rows below them are constant zero. The same
  check passes on the floorplan database of the same synthesis
  (`make rtl-floorplan`) and on release 1.3's final database, whose
  derotator RTL and registers are the same, and `equiv` proves the final
  netlist equal to the synthesised one. The cause inside the check was not
  found; a larger time-out, and a later run of the check alone at commit
  ed49c93, gave the same result.
- Starting utilization (`floorplan:start_util` in `signoff/pending`): the
  outline was fixed at RTL freeze for 53.0% (13,312 um2 of cells and
  SRAMs), and the RTL of release 1.4 synthesizes to 54.5% on it, above
  the floorplan check's 52 to 54%. The function added since the freeze
  (the residual input, the compensation of a gain change, the pause and its
  presence rule) takes the difference; no function is cut to meet it.
- The bench runs `axi_turns`, `setting_change`, `tone_loss`, `weak_tone`
  and `residual_step` are extra benches, since the design's bench has its
  twelve runs, and sign-off does not count an extra bench at a release.
  Their model counterparts run in `make model-loop`, outside CI.
- W6 and W8 (design review, section 4): a tone near the floor of about
  10 LSB flickers between present and absent, which adds phase jitter while
  a residual is held. A step of the tone's phase by more than a quarter
  turn pauses the loop for 48 cycles, a constant offset of about 10 LSB or
  more on the X lanes counts as a tone at 0 Hz, and when noise replaces the
  tone the errors up to the first that moves by more than a quarter turn
  still enter the integral, about one on average.
- The bench's `weak_tone` draws its noise from the sample index, so its
  `+seed` changes the lane phases only, and its 10 degree bound tells a
  locked loop from one that is paused or slipping, not a loop twice as
  noisy.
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
