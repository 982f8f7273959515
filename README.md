# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros. One layout serves two grades: core_clk at 100 MHz with the lanes at 50 MHz DDR (12.5 MS/s per reader), and core_clk at 80 MHz with the lanes at 40 MHz DDR (10 MS/s).

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of release 1.4 (commit fa7e6ad), drawn by make pictures, with the spare cells in dark yellow: the delay banks in two rows with each engine's logic between its banks (one colour per engine, its interpolator, canceller and channel state in the south half of the middle band), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end. [doc/clock_tree.png](doc/clock_tree.png) shows the core_clk trunk, the engines' trees and the bank branches, with each spare flop framed on the tree that clocks it.

## Status

Release 1.4 of the block is commit fa7e6ad. It mends two faults of the lane FIFO's read side in the RTL and lays the block out again on an outline that holds the 10 ns netlist at 46.3% starting utilization. From a clean checkout placed beside the locked files and an empty build folder, `make signoff SIGNOFF_ARGS=--release`, then `make handoff` and `make views-compare` ran as recorded in run release-1.4 ([runs/release-1.4.rst](runs/release-1.4.rst)) in 61 minutes, and its final DEF is byte-identical to the candidate's from which the committed views were written. It is signed off at both grades: the sign-off command gave SIGNOFF PASS at the release bars with each configuration, [signoff/rae.toml](signoff/rae.toml) at 80 MHz and [signoff/rae_100.toml](signoff/rae_100.toml) at 100 MHz, 31 checks each, and every one of the project's own checks passed in the same run. The abstract and the timing models of both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are committed in [views/](views), and both sign-offs found them equal to the rebuilt ones. The GDS, netlists, SPEF, the SDC of each mode at each grade, the capture-skew report and the scan description are built into build/handoff by `make handoff`, and [doc/integration.rst](doc/integration.rst) describes each and says which constraints go with each grade.

Changed since release 1.3.1:

- A lane whose enable bit is clear at a slot 0 is also drained in that slot 0, where it would have taken a word. Before, a lane running fast and disabled there could drop its next word as if the FIFO were full, and start a period late if it was enabled again within nine cycles (run lane-fifo-1).
- The Gray read pointer that crosses into rx_clk follows the read position one step per core_clk cycle, where a start or a drain had moved it by up to four steps at once. The assertion read_pointer_steps holds it in every bench run, and the sign-off's crossing entry and the constraints' comments state the rule (run lane-fifo-1).
- The bench run clock_offset ends with four stops of its fast lane that fail on release 1.3.1's RTL, and `make lane-fifo-fails` shows it failing on both faults in CI.
- The floorplan check holds the starting utilization to 46.0% +- 0.5% again, where it had been widened to 48.0%. The delivered netlist gave 46.76% on the outline frozen at RTL freeze, so the die grows to 2,992.96 x 1,870.6 um, within the 1% of that die's area that the limits allow, and the netlist now fills 46.33% of the core. Pins, macros, straps and spare clusters follow the outline by the rules that placed them before, so every pin has moved by up to 10 um.
- The interface specification gives the first reg_ack after a reset at each grade from the handshake's rules, and the documents close eleven gaps at the ports.

Before the release run, the whole command ran at both grades on the candidate layout, without --only and with --record, and gave SIGNOFF PASS, and every own check passed (runs/reports/release-1.4-whole-100.txt and -80.txt).

Closed at both grades: the command's checks at the release bars, timing in both modes at every corner, throughput, the timing loop, the capture skew within the target of 0.15 ns, rx_clk and core_clk insertion with the latest core_clk sink within release 1.3.1's target of 3.2 ns and its mean within 0.1 ns of release 1.2.1's, the core_clk skew within 0.35 ns on both extractions, the spare flops' clocks, the timing models within 5 ps of the sign-off on every port, IR drop, DRC and LVS, the starting utilization within 46.0% +- 0.5%, and the placed design before timing repair within 5% of 10 ns. Open at both grades: a global-route overflow of 1 track before detailed routing against a target of none. It stands in [signoff/pending](signoff/pending). Seven trials of three kinds reached 1 track at best in release 1.2.1 (run overflow-2), and no edge over is short of tracks, so detailed routing finishes clean. The table gives release 1.4's figures from run release-1.4 at commit fa7e6ad, at each grade where they differ, beside release 1.3.1's from run release-1.3.1 at commit e64d12e.

| Target | Limit or goal | Release 1.4 at 100 MHz | Release 1.4 at 80 MHz | Release 1.3.1 (100 / 80 MHz) |
|---|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | 4.0 | 4.0 |
| Setup at ss 1.60 V 100 C, 5% OCV, func and shift | slack >= 0 | +0.253 ns, +0.326 ns | +1.116 ns, +0.326 ns | +0.301 / +1.105 ns, +1.205 ns |
| Hold at ff, both modes | slack >= 0 | +0.171 ns, +0.171 ns | the same | +0.171 ns |
| Per-lane capture skew, every corner | <= 0.6 ns, target 0.15 ns | 0.075 ns (lane 0, slow) on the flow's extraction; 0.071 ns (lane 0, slow) on the sign-off's | the same | 0.072 ns; 0.066 ns |
| rx_clk insertion | <= 3.0 ns | 1.032 ns (rx_clk1, latest sink) on the sign-off's extraction, 1.020 ns on the flow's | the same | 1.118 ns |
| core_clk insertion | <= 3.5 ns, release 1.3.1's target 3.2 ns | latest sink 3.192 ns on the sign-off's extraction, 3.120 ns on the flow's; mean 3.063 ns | the same | latest 3.190 / 3.076 ns; mean 3.051 ns |
| core_clk mean against release 1.2.1's 3.029 ns | within 0.1 ns | +0.034 ns | the same | +0.022 ns |
| core_clk skew over registers, spare flops and SRAM clock pins | <= 0.7 ns, target 0.35 ns | 0.210 ns on the sign-off's extraction, 0.328 ns on the flow's | the same | 0.251 / 0.279 ns |
| Timing models against the sign-off, any port, mode and corner | at most 5 ps more slack | every one of 6,240 figures within 5 ps of the sign-off or below it; make views-compare fails past 5 ps | the same | the same |
| Spare flops on a clock tree | every spare flop | 118 of 118; 37 of the 96 clusters hold gates only | the same | 124 of 124, 34 |
| Metal-only trial with a spare flop | frozen check passes, trial timed | not run on this layout; `make spare-trial` runs at commit e64d12e on release 1.3.1's layout, whose cells its frozen list names | the same | frozen, structure, equivalence, slack and electrical passed (run spares-3) |
| Timing loop, sample to phase update | <= 8 cycles | 8 cycles, the channel's revisit, held by assertions in every bench run | the same | 8 cycles |
| Outline, width 1.6 x height | 1.6 | die 2,992.96 x 1,870.6 um (1.600), core 2,963.78 x 1,849.6 um (1.602) | the same | die 2,981.5 x 1,863.4 um |
| Starting utilization | 46% | 46.33% of the core for the 10 ns netlist and the macros, held to 46.0% +- 0.5% by the floorplan check; 48.9% routed | the same | 46.76% on its outline, unchecked |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.66% (11.9 mV) | 0.54% (9.7 mV) | 0.66% / 0.54% |
| Cells | about 38,000 | 41,017 synthesized, 49,619 placed with 1,174 spare cells | the same | 40,763, 49,495 |
| Placed WNS before timing repair, ss_100C_1v60 | >= -0.5 ns at 10 ns | +0.181 ns (CI) | | +0.110 ns |
| Global-route overflow before detailed routing | 0 | open: 1 track on 1 gcell edge | the same | 1 track |
| Standard-cell area, routed | | 585,637 um2 with 10,723 um2 of spare cells | the same | 586,509 um2 |
| Power at the workload, sign-off | | 192.5 mW | 156.0 mW | 193.3 / 156.7 mW |
| DRC with density, and LVS | clean | 0 markers, LVS matched | the same | the same |
| Hand-off views | built by the Makefile | GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC of each mode at each grade, capture-skew report, scan description; LEF and Liberty equal to the committed ones | the same | the same |
| Sign-off | SIGNOFF PASS and every own check passed | SIGNOFF PASS at the release bars, 31 checks, with the lock check in the clone; every own check passed | the same | the same |

The own checks read both the flow's extraction (`make layout`) and the sign-off's (`make signoff`), and the table gives both where they differ. The core_clk latest sink meets release 1.3.1's target of 3.2 ns by 8 ps on the sign-off's extraction, and 3.5 ns by 0.31 ns. The latest sink is the register group of tap north_3 (three registers and four spare flops), which the routed balance pads to 0.05 ns after the latest engine register (3.143 ns, engine 2). A layout of the same settings can move the figure by up to 0.17 ns, because the routed balance can only resize a delay cell that the balance on placement estimates has placed (run clock-3). The worst shift path is the release of test_mode to the core reset of u_reg_port.ki[1], one of the LOOP copies beside engine 1, which the reset's buffer tree reaches 9.97 ns after the pin against its bound of 10 ns, so its slack fell from +1.205 ns to +0.326 ns with the new placement. The worst setup path at 100 MHz is engine 2's coefficient h3 into its product register (+0.253 ns). Not checked: the SRAM macros' timing beyond their typical-only views, the registers of the sign-off's RTL check whose next state rests on random cycles, and the netlist with supply pins in LVS. The crossing read pointer's single steps rest on the assertion read_pointer_steps in RTL simulation, because no simulation of a netlist with delays applies a start or a drain of several words. The equivalence of the canceller, channel state and lane aligner of release 1.2 with release 1.1's rests on side-by-side runs and the bench, because their registers changed. The sign-off's mutation figure still counts seven survivors, which unit benches and written reasons answer outside it (the specification's section Verification). The register port relies on the requester keeping reg_req low during buf_rst_n and on the minimum widths of both resets, which the bench applies and no check of the layout can see. The sign-off adds the specification's assumed SRAM power (52 mW at 80 MHz and 65 mW at 100 MHz) to what the SRAM Liberty gives, as the locked limits state it, so its power and IR-drop figures are pessimistic. The timing models are held to the sign-off with the constraints' input driver (sky130_fd_sc_hd__buf_4), and a weaker driver leaves part of the long input wires' difference, which the integration notes give.

The metal-only trial (`make spare-trial`, run spares-3) and its configurations in signoff/rae_spare_trial.toml and rae_spare_trial_100.toml stay in the tree, outside the build and CI. Its frozen list names the cells of release 1.3.1's layout, so it runs at commit e64d12e.

Release 1.3.1 (commit e64d12e) is signed off at both grades (run release-1.3.1). It, release 1.3 (commit 9f98ae1), release 1.2.1 (commit 999b88a), release 1.2 (commit 1c9212b), release 1.1 (commit cce9ae5) and release 1.0.1 (commit 853a8dc) stay buildable from their commits: in a clean checkout of any of them, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` build and sign it off, as its README says. Release 1.2 is not signed off in full at either grade, because its own clock check fails on the core_clk skew (1.042 ns against 0.7 ns, run release-1.2).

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

It takes about seven minutes (398 s from a fresh clone at commit 33dc523 with an empty HOME). It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants at 80 MHz and of the design and bench at 100 MHz, the flow through the electrical repair of the placement at 100 MHz with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the placed setup slack before timing repair within 5% of the 10 ns period, which fails on constraints with a shorter period), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design at 100 MHz, the four-state reset check, the unit benches of the loop saturation, the tap store's clock gates, the canceller against its formula and the reset synchronizers with their failure on mutants, the bench run clock_offset's failure on the faults of the lane FIFO's read side, the loop step's equivalence proof, and the side-by-side runs of the canceller, the channel state and the lane aligner against release 1.1's, each with its failure on faults. The flow and its checks run at the 100 MHz grade, which binds, and `GRADE=80` selects the 80 MHz constraints for the flow's checks.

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
