# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per 80 MHz core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros.

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of run layout-2: the delay banks in two rows with each engine's logic between its banks (one colour per engine), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end.

## Status

The block is signed off. `make signoff` at commit 64b5d81 rebuilt every stage from an empty build folder to GDS and the sign-off command gave SIGNOFF PASS in both modes (run signoff-2), and the project's own checks passed on the same build. Nothing is open: there is no list of open items. The RTL is frozen at commit 0be05dd. Figures on paths into and out of the SRAM macros, and the macros' share of power and IR drop, rest on their typical-only views and are estimates.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | signoff-2, 64b5d81 |
| Timing at 80 MHz (core_clk), 40 MHz DDR (rx_clk), 100 MHz (buf_clk), setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +0.258 ns (func), +1.776 ns (shift) | signoff-2, 64b5d81 |
| Hold at ff, both modes | slack >= 0 | +0.108 ns (func), +0.017 ns (shift) | signoff-2, 64b5d81 |
| Per-lane capture skew, every corner | <= 0.6 ns | 0.120 ns (lane 3, slow) | layout-2 own check, 64b5d81 (typical corner added at de5d738) |
| rx_clk insertion | <= 3.0 ns | 0.957 ns (rx_clk2) | layout-2 own check, 64b5d81 |
| core_clk insertion | <= 3.5 ns | 3.261 ns (own check), 3.407 ns (sign-off) | layout-2 and signoff-2, 64b5d81 |
| core_clk skew over registers and SRAM clock pins | <= 0.7 ns | 0.193 ns (own check), 0.219 ns (sign-off) | layout-2 and signoff-2, 64b5d81 |
| Timing loop, sample to phase update | <= 8 cycles | 7 cycles, held by an assertion in every bench run | signoff-2, 64b5d81 |
| Outline, width 1.6 x height | 1.6 | die 2,981.5 x 1,863.4 um (1.600) | signoff-2, 64b5d81 |
| Starting utilization | 46% | 46.0% at the floorplan, 50.4% routed | layout-2, signoff-2, 64b5d81 |
| Signals on met1 to met4, grid on met4 and met5 | | routing check passed with met4 as top signal layer | signoff-2, 64b5d81 |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.44% (8.0 mV) | signoff-2, 64b5d81 |
| Cells | about 38,000 | 36,382 synthesized, XTALK_TAPS = 4 | signoff-2, 64b5d81 |
| DRC and LVS | clean | 0 markers, LVS matched | signoff-2, 64b5d81 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-2, 64b5d81 |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, unit by unit, with its timing, resets, floorplan, clocks and the derivation of its sizes.
- [doc/interface.rst](doc/interface.rst): ports, register map and the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): pin groups, clocks, resets and test ports for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something, with excerpts of the reports in runs/reports.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence use the team's tools, which are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst). The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the project's own hooks in `flow/`, on the sky130A PDK in `$PDK_ROOT`. Verilator, Icarus Verilog and KLayout run the bench, the scan shift simulation and the layout pictures.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about six minutes. It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the floorplan and scan targets), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design, and the four-state reset check.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator (`make bench-simulator` in the team's simulator) |
| `make model` | regenerates the bench runs in tests/cases from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one stage of the flow each, restarting where its inputs changed |
| `make layout` | every stage to GDS, the layout pictures and the clock and capture-skew checks |
| `make signoff` | every stage from a clean build to GDS, the sign-off command, and the project's own checks |

The project's own checks cover what the sign-off command does not measure: the per-lane capture skew at every corner and the clock insertion and skew (`scripts/check_capture_skew.tcl`, `scripts/check_clocks.tcl`), utilization, aspect, pins, macros and chains (`scripts/check_floorplan.tcl`), the scan shift through every chain (`scripts/scan_shift.py`) and the four-state reset check (`scripts/reset_unknowns.py`). Each is shown to fail on a bad input in the same make target. The block is flat, so flat timing across a hierarchy does not apply. A miss of one of these would stand in `signoff/pending` under a key without a colon; the command accepts only one list of open items, so the bench's items would stand there too.

`build/` holds everything that is built; it may be a link to a larger disk.
