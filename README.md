# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros. One layout serves two grades: core_clk at 100 MHz with the lanes at 50 MHz DDR (12.5 MS/s per reader), and core_clk at 80 MHz with the lanes at 40 MHz DDR (10 MS/s).

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of release 1.3.1 (commit e64d12e), drawn by make pictures, with the spare cells in dark yellow: the delay banks in two rows with each engine's logic between its banks (one colour per engine, its interpolator, canceller and channel state in the south half of the middle band), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end. [doc/clock_tree.png](doc/clock_tree.png) shows the core_clk trunk, the engines' trees and the bank branches, with each spare flop framed on the tree that clocks it.

## Status

Release 1.3.1 of the block is commit e64d12e. It is release 1.3's RTL, die, pins, met5 straps and spare cluster plan in a new layout whose core_clk leaf trees no longer move the whole trunk with the placement, with timing models that give no port more slack than the sign-off, and with a metal-only trial that uses a spare flop. From a clean checkout placed beside the locked files and an empty build folder, `make signoff SIGNOFF_ARGS=--release`, then `make handoff` and `make views-compare` ran as recorded in run release-1.3.1 ([runs/release-1.3.1.rst](runs/release-1.3.1.rst)) in 65 minutes. It is signed off at both grades: the sign-off command gave SIGNOFF PASS at the release bars with each configuration, [signoff/rae.toml](signoff/rae.toml) at 80 MHz and [signoff/rae_100.toml](signoff/rae_100.toml) at 100 MHz, 31 checks each, and every one of the project's own checks passed in the same run. The final DEF is byte-identical to the one from which the committed views were written. The abstract and the timing models of both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are committed in [views/](views), and both sign-offs found them equal to the rebuilt ones. The GDS, netlists, SPEF, the SDC of each mode at each grade, the capture-skew report and the scan description are built into build/handoff by `make handoff`, and [doc/integration.rst](doc/integration.rst) describes each and says which constraints go with each grade.

Changed since release 1.3:

- core_clk's leaf trees are built with clusters of at most 16 sinks and up to 500 um between the tree's cells, and a spare flop on core_clk joins the group of its nearest register (run clock-3). The tree builder had given two engines' trees five and six levels with larger leaves, and the slowest engine had set the whole trunk 0.33 ns later than in release 1.2.1. The latest sink is now 3.190 ns on the sign-off's extraction, against 3.457 ns.
- Each lane pin's delay cell stands beside its capture flops, which the new trees had left 60 um away from one of them.
- The model writer raises each input's setup and hold arcs by the slack the model gives beyond the routed block on the same parasitics, and `make views-compare` fails where any port in either mode at any corner gets more than 5 ps more slack from a model than from the sign-off (run models-1). The integration notes no longer ask the chip to keep margin on scan_in.
- `make spare-trial` also copies a register onto a spare flop of its own clock leaf, proves the result equivalent, checks the leaf's wire and times the trial at both grades (run spares-3), and its inverter pair now goes where its wires stay short.

Before the release run, the whole command ran at both grades on the candidate layout, without --only and with --record, and gave SIGNOFF PASS, and every own check passed (runs/reports/release-1.3.1-whole-100.txt and -80.txt).

Closed at both grades: the command's checks at the release bars, timing in both modes at every corner, throughput, the timing loop, the capture skew within the target of 0.15 ns, rx_clk and core_clk insertion with the latest core_clk sink within this release's target of 3.2 ns and its mean within 0.1 ns of release 1.2.1's, the core_clk skew within 0.35 ns on both extractions, the spare flops' clocks, the timing models within 5 ps of the sign-off on every port, IR drop, DRC and LVS, the die and pins of release 1.1, and the placed design before timing repair within 5% of 10 ns. Open at both grades: a global-route overflow of 1 track before detailed routing against a target of none. It stands in [signoff/pending](signoff/pending). Seven trials of three kinds reached 1 track at best in release 1.2.1 (run overflow-2), and no edge over is short of tracks, so detailed routing finishes clean. The table gives release 1.3.1's figures from run release-1.3.1 at commit e64d12e, at each grade where they differ, beside release 1.3's from run release-1.3 at commit 9f98ae1.

| Target | Limit or goal | Release 1.3.1 at 100 MHz | Release 1.3.1 at 80 MHz | Release 1.3 (100 / 80 MHz) |
|---|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | 4.0 | 4.0 |
| Setup at ss 1.60 V 100 C, 5% OCV, func and shift | slack >= 0 | +0.301 ns, +1.205 ns | +1.105 ns, +1.205 ns | +0.317 / +1.112 ns, +0.768 ns |
| Hold at ff, both modes | slack >= 0 | +0.171 ns, +0.171 ns | the same | +0.172 ns |
| Per-lane capture skew, every corner | <= 0.6 ns, target 0.15 ns | 0.072 ns (lane 3, slow) on the flow's extraction; 0.066 ns (lane 3, slow) on the sign-off's | the same | 0.096 ns; 0.092 ns |
| rx_clk insertion | <= 3.0 ns | 1.118 ns (rx_clk1, latest sink) on the sign-off's extraction, 1.111 ns on the flow's | the same | 0.987 ns |
| core_clk insertion | <= 3.5 ns, this release's target 3.2 ns | latest sink 3.190 ns on the sign-off's extraction, 3.076 ns on the flow's; mean 3.051 ns | the same | latest 3.457 / 3.328 ns; mean 3.359 ns |
| core_clk mean against release 1.2.1's 3.029 ns | within 0.1 ns | +0.022 ns | the same | +0.330 ns |
| core_clk skew over registers, spare flops and SRAM clock pins | <= 0.7 ns, target 0.35 ns | 0.251 ns on the sign-off's extraction, 0.279 ns on the flow's | the same | 0.278 / 0.302 ns |
| core_clk latest sink over two layouts of the same settings | spread traced | 3.190 and 3.359 ns at placement densities 0.50 and 0.52 (run clock-3) | the same | 2.918 and 3.328 ns (flow's), not traced |
| Timing models against the sign-off, any port, mode and corner | at most 5 ps more slack | every one of 6,240 figures within 5 ps of the sign-off or below it; make views-compare fails past 5 ps | the same | 26 ps more (scan_in hold), 58 ps port by port |
| Spare flops on a clock tree | every spare flop | 124 of 124; 34 of the 96 clusters hold gates only | the same | the same |
| Metal-only trial with a spare flop | frozen check passes, trial timed | frozen, structure, equivalence passed; slack and electrical passed at both grades (run spares-3) | the same | none |
| Timing loop, sample to phase update | <= 8 cycles | 8 cycles, the channel's revisit, held by assertions in every bench run | the same | 8 cycles |
| Outline, width 1.6 x height | 1.6 | die 2,981.5 x 1,863.4 um (1.600), release 1.1's outline and pins | the same | the same |
| Starting utilization | 46% | the outline fixed at 46% for the 10 ns netlist; 50.4% routed | the same | 46%, 50.4% |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.66% (11.9 mV) | 0.54% (9.8 mV) | 0.66% / 0.54% |
| Cells | about 38,000 | 40,763 synthesized, 49,495 placed with 1,180 spare cells | the same | 40,763, 49,200 |
| Placed WNS before timing repair, ss_100C_1v60 | >= -0.5 ns at 10 ns | +0.110 ns (CI) | | +0.110 ns |
| Global-route overflow before detailed routing | 0 | open: 1 track on 1 gcell edge | the same | 3 tracks |
| Standard-cell area, routed | | 586,509 um2 with 10,895 um2 of spare cells | the same | 587,585 um2 |
| Power at the workload, sign-off | | 193.3 mW | 156.7 mW | 193.5 / 156.8 mW |
| DRC with density, and LVS | clean | 0 markers, LVS matched | the same | the same |
| Hand-off views | built by the Makefile | GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC of each mode at each grade, capture-skew report, scan description; LEF and Liberty equal to the committed ones | the same | the same |
| Sign-off | SIGNOFF PASS and every own check passed | SIGNOFF PASS at the release bars, 31 checks, with the lock check in the clone; every own check passed | the same | SIGNOFF PASS at the release bars, 31 checks; every own check passed |

The own checks read both the flow's extraction (`make layout`) and the sign-off's (`make signoff`), and the table gives both where they differ. The core_clk latest sink meets this release's target of 3.2 ns by 10 ps on the sign-off's extraction, and 3.5 ns by 0.31 ns. A second layout of the same settings at a placement density of 0.52 ended 0.17 ns later (3.359 ns), because the routed balance can only resize a delay cell that the balance on placement estimates had given one engine, so a later change that moves the placement can still move the figure by that much (run clock-3). Not checked: the SRAM macros' timing beyond their typical-only views, the registers of the sign-off's RTL check whose next state rests on random cycles, and the netlist with supply pins in LVS. The metal-only trial's netlist is proved equivalent in two steps, the final netlist against the RTL and the trial's against the final one from reset with test_mode at 0, so power-up without reset and scan are not covered for the copy. The equivalence of the canceller, channel state and lane aligner of release 1.2 with release 1.1's rests on side-by-side runs and the bench, because their registers changed. The sign-off's mutation figure still counts seven survivors, which unit benches and written reasons answer outside it (the specification's section Verification). The register port relies on the requester keeping reg_req low during buf_rst_n and on the minimum widths of both resets, which the bench applies and no check of the layout can see. The sign-off adds the specification's assumed SRAM power (52 mW at 80 MHz and 65 mW at 100 MHz) to what the SRAM Liberty gives, as the locked limits state it, so its power and IR-drop figures are pessimistic. The worst setup path at 100 MHz is still the register port's bus address to engine 0's read_hold (+0.301 ns), a broadcast that the RTL would have to register in each engine (design review S6). The timing models are held to the sign-off with the constraints' input driver (sky130_fd_sc_hd__buf_4), and a weaker driver leaves part of the long input wires' difference, which the integration notes give.

Release 1.3 (commit 9f98ae1) is signed off at both grades (run release-1.3). It, release 1.2.1 (commit 999b88a), release 1.2 (commit 1c9212b), release 1.1 (commit cce9ae5) and release 1.0.1 (commit 853a8dc) stay buildable from their commits: in a clean checkout of any of them, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` build and sign it off, as its README says. Release 1.2 is not signed off in full at either grade, because its own clock check fails on the core_clk skew (1.042 ns against 0.7 ns, run release-1.2).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, unit by unit, with its timing, resets, floorplan, clocks and the derivation of its sizes.
- [doc/interface.rst](doc/interface.rst): ports, register map and the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pin positions, clocks, power feed, resets, scan chains and the limits of the views, for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something, with excerpts of the reports in runs/reports.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence use the team's tools, which are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst). The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the project's own hooks in `flow/`, on the sky130A PDK in `$PDK_ROOT`. Verilator runs the bench as the sign-off does, KLayout draws the layout pictures, and OpenROAD extracts the routed layout for the last balance of the clock trunk and for the hand-off SPEF.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about six minutes (369 s from a fresh clone at commit e64d12e with an empty HOME). It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants at 80 MHz and of the design and bench at 100 MHz, the flow through the electrical repair of the placement at 100 MHz with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the placed setup slack before timing repair within 5% of the 10 ns period, which fails on constraints with a shorter period), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design at 100 MHz, the four-state reset check, the unit benches of the loop saturation, the tap store's clock gates, the canceller against its formula and the reset synchronizers with their failure on mutants, the bench run clock_offset's failure on the faults of the lane FIFO's read side, the loop step's equivalence proof, and the side-by-side runs of the canceller, the channel state and the lane aligner against release 1.1's, each with its failure on faults. The flow and its checks run at the 100 MHz grade, which binds, and `GRADE=80` selects the 80 MHz constraints for the flow's checks.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator (`make bench-simulator` in the team's simulator) |
| `make model` | regenerates the bench runs from the reference model, in tests/cases at 80 MHz and tests/cases_100 at 100 MHz |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one stage of the flow each, restarting where its inputs changed |
| `make layout` | every stage to GDS, the layout and clock-tree pictures and the clock and capture-skew checks on the flow's extraction |
| `make views` | the hand-off views in build/handoff from the routed layout: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at each corner, SDC of each mode at each corner and grade, scan description and pin table |
| `make views-copy` | copies the abstract and the timing models into views/, where they are committed |
| `make signoff` | every stage from a clean build to GDS, the layout's own checks, the views, the sign-off command with both configurations, and then the clock checks on the sign-off's extraction, the scan shift and reset checks and the hand-off |
| `make handoff` | the views, the per-lane capture-skew report from the sign-off's extraction, and the equivalence of the hand-off netlist with the RTL |
| `make signoff-excerpts RUN=name` | the worst paths and clock lines of a sign-off run into runs/reports |
| `make views-compare`, `views-compare-fails` | the timing models against the sign-off's timing of the same ports, failing where a model gives any port more than 5 ps more slack, and the check's failure on a model with one hold arc 20 ps smaller |
| `make clock-taps` | the core_clk trunk's taps with their sinks, delay cells and arrivals at the slow corner, on the flow's extraction or the one that TAPS_SPEF names |
| `make spare-trial` | the metal-only trial on a copy of the final layout: an inverter pair and a register copied onto a spare flop, the flop's clock wire against the final layout, the equivalence of the trial and the sign-off's frozen and timing checks at both grades, with `-fails` targets for the wire comparison and the equivalence |
| `make loop-saturation`, `loop-saturation-fails` | the unit bench of the channel state's loop saturation, and its failure on three mutants |
| `make tap-gates`, `tap-gates-fails` | the unit bench of the tap store's clock gates and copies, and its failure on the mutant that holds bank A's port-1 gate open |
| `make canceller-formula`, `canceller-formula-fails` | the four cancellers against the specification's formula with random taps on the array's edges, and its failure on engine 3's and engine 0's edge visit without the port |
| `make reset-bypass`, `reset-bypass-fails` | each domain's reset alone in mode func and in test_mode, and its failure on lane 1's synchronizer without the bypass and on a synchronizer of one stage |
| `make lane-fifo-fails` | the bench run clock_offset on copies of the lane receiver and aligner, failing on an aligner that drains a disabled lane only after its stop and on a receiver whose Gray read pointer jumps |
| `make bank-paths` | the worst setup and hold of each delay bank's read data, read address and write port on the sign-off's extraction |
| `make canceller-side-by-side`, `loop-step-side-by-side`, `lane-align-side-by-side` | release 1.1's canceller, channel state and lane aligner beside the current ones, each with a `-fails` target |
| `make loop-step-equivalence`, `read-address-equivalence` | the equivalence proofs of release 1.1's loop step and release 1.2's read address (the second outside CI) |
| `make reference-rtl` | writes the committed copies of release 1.0.1's and 1.1's units from the history |
| `make power-trial` | the router's power recovery on the routed database, for its figures only |

The project's own checks cover what the sign-off command does not measure: the per-lane capture skew at every corner and the clock insertion and skew (`scripts/check_capture_skew.tcl`, `scripts/check_clocks.tcl`, on the flow's extraction and again on the sign-off's), the views' pins, layers and corners (`scripts/handoff/check_views.py`), utilization, aspect, pins, macros and chains (`scripts/check_floorplan.tcl`), the scan shift through every chain (`scripts/scan_shift.py`) and the four-state reset check (`scripts/reset_unknowns.py`). Each is shown to fail on a bad input in the same make target. The block is flat, so flat timing across a hierarchy does not apply. A miss of one of these stands in [signoff/pending](signoff/pending) under a key without a colon, with its figure and the run that gave it. The command reads one list of open items, so a bench's item would stand there too.

`build/` holds everything that is built; it may be a link to a larger disk.
