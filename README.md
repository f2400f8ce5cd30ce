# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 14 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and judged in the modes `func` and `shift`.

![Placed design](doc/images/tru_placed.png)

The placed design of run full-1 (230.58 x 115.29 um). The SRAM row of four
mirrored pairs crosses the middle, with each lane's registers in its channel
(blue-grey). The lane islands sit under their pins in their regions (red), the
deskew beside them (orange), the mixer and sum (yellow), phase detector and loop
filter (green), NCO, bandwidth select and residual input (teal), the phasor
generator (purple), the derotator (pink), and the AXI interface and register file
at the west end (cyan).

**The design is not signed off.** What is closed and open is listed below.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, latencies, loop, training, resets, floorplan and clocking |
| `doc/interface.rst` | Ports, AXI behaviour, collisions and the register map |
| `doc/design_review.rst` | Review table R1 to R11, S1 and S2, and the weaknesses found later |
| `runs/runs.rst` | Table of implementation runs and a record of each run that decided something |

## Using it

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, platform asap7), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command
`signoff`, which is the project's sign-off. pytest is installed by CI from PyPI.

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, bench, coverage and mutants, and the flow through placement with its checks (about 17 minutes) |
| `make cases` | Regenerates the bit-exact cases in `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages; each restarts from the stage whose inputs changed |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/tru.toml` and the project's own checks |
| `make own-checks` | Gray pointers, clock trees, Vt share, scan shift, four-state reset and clock slew, each with its negative test |

`build/` is a work folder and is not committed.

## Targets and results

Run full-1 used the RTL and constraints of commit 2dea989 and the routing
settings of the commit that adds this table. The bench figures come from the
same RTL.

The specification's targets against what has been measured so far. No
whole sign-off has run on a routed design yet, so every layout and timing row
below rests on the flow's own reports or the project's scripts, and a figure
with estimated parasitics is marked so.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per core cycle | 1.0 | bench `workload`, `signoff --only bench` |
| Loop latency | at most 16 cycles | 14 | bench `loop` (`FIGURE loop_latency_cycles`) |
| Lane skew and wander | 3 cycles each way, half a lane period | aligned, no overflow or underflow, 1.0 word per cycle | bench `skew_a`, `skew_b` |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% / 70% | pass; lines 100%, branches 99.2%; 28 of 30 and 18 of 20 | `signoff --only bench,coverage,mutants` |
| Constraints before routing | `signoff --early` | SIGNOFF PARTIAL, lock, placement, sdc, constrained and exceptions pass | run full-1, CI |
| Crossings and structure | `signoff` | pass on the placed netlist | run full-1 |
| Outline | 2:1, 53% at the start | 230.58 x 115.29 um, 53.0% from synthesis, 56.0% placed | run full-1 |
| Placed instances | about 50,000 (estimate) | 65,800 at `PHASOR_WIDTH` 8 (69,398 at 10) | runs full-1, flow-ci-4 |
| Setup at SS after placement | -44 ps or better | **-65.2 ps** | run full-1 |
| Setup at SS after the tree | 0 | -3.1 ps (estimated parasitics) | run full-1 |
| Hold at SS and FF | 0 | repaired with 15 ps margin after the tree | run full-1 |
| clk_core insertion, skew | 350 ps, 80 ps | **394 ps, 88 ps** (SS, func, estimated) | `clock_report.tcl` on full-1's tree |
| Lane clock insertion, skew | 150 ps, 80 ps | 146 ps, 8 ps (SS, func, estimated) | `clock_report.tcl` on full-1's tree |
| Gray pointer delay, skew | 500 ps, 100 ps | 464 ps, 39 ps (estimated) | `gray_report.tcl` on full-1's tree |
| SLVT share | at most 35% | 17.1% (placed, width 10) | `vt_report.py` |
| Global route overflow | 0 | 0 | run full-1 |
| Detailed routing | no violation | 0 after five iterations, router's own log only | run full-1 |
| Routing, DRC, LVS, IR, power, signed-off timing | `signoff` | not run yet | -- |


## Open items

Open items also stand in `signoff/pending`.

- Setup after placement misses the -44 ps target by 21 ps, in the last stage
  of the CORDIC phase detector, after two RTL restructurings. The repair after
  the tree brings it to -3 ps with estimated parasitics.
- The clock trees are the stock builder's. clk_core's insertion and skew are
  over their limits, clk_axi is not balanced against clk_core, and the own
  trunk from the north edge on M6 and M7 is not built yet.
- Shift-mode hold repair inserts about 8,000 buffers, because the trees differ
  by about 200 ps in test mode. They lengthen the write pointers' crossings to
  at most 464 ps against 500 ps. Balancing the trees in test mode would remove
  most of them.
- The flow's repair after global routing is skipped, so the routed design
  carries slew violations (7,022 in the stage's report) for sign-off to count.
- No whole `signoff run` on a routed design has been made, so routing, DRC,
  LVS, power, IR drop, equivalence, gate-level simulation and signed-off
  timing are all unchecked, as are the project's scripts on a routed design.
  RTL freeze has not been declared.
- The delay correction also removes slow phase noise at long delays, and a
  large residual step slips the loop at setting 0 (W1 and W2 of the review).

