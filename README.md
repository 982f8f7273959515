# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros. One layout serves two grades: core_clk at 100 MHz with the lanes at 50 MHz DDR (12.5 MS/s per reader), and core_clk at 80 MHz with the lanes at 40 MHz DDR (10 MS/s).

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of commit 3b46840, release 1.3 with its slew repair, drawn by make pictures, with the spare cells in dark yellow: the delay banks in two rows with each engine's logic between its banks (one colour per engine, its interpolator, canceller and channel state in the south half of the middle band), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end.

## Status

Release 1.3 (commit 6b2a243) adds 1,248 spare cells in 96 clusters for metal-only changes (run spares-1), timing models of mode shift with recovery, removal, pulse-width and period arcs, and a resize-only routed balance of the trunk, on release 1.2.1's RTL, die, pins and straps. It is not signed off. Its release run ([runs/release-1.3.rst](runs/release-1.3.rst)) gave SIGNOFF FAIL at the release bars at both grades. The electrical check found one pin 2 ps over the 1.5 ns slew limit, which commit 3b46840 repairs and the electrical check then passed at both grades. The constrained check stays open on rows of signoff/pending that start with 'tool:', since signoff 1.6d counts the 192 tied spare flops as unclocked. Every own check passed in the release run. Open at both grades: the constrained rows, the global-route overflow of 2 tracks (run overflow-2), and a second release run of commit 3b46840 or later, which has not been made. The table below stays that of release 1.2.1, which remains the block's signed-off release.

Release 1.2.1 of the block is commit 999b88a. It is a new layout of release 1.2's RTL, with the same die, pins, straps, ports, registers and function, and it brings the core_clk skew back within its target at both grades. From a clean checkout placed beside the locked files and an empty build folder, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` ran as recorded in run release-1.2.1, which the table below and [runs/release-1.2.1.rst](runs/release-1.2.1.rst) report. `make signoff` signs the layout off with both configurations, [signoff/rae.toml](signoff/rae.toml) at 80 MHz and [signoff/rae_100.toml](signoff/rae_100.toml) at 100 MHz, and runs the project's own checks. The abstract and the timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are committed in [views/](views), and both sign-offs compare them with the rebuilt ones. The GDS, netlists, SPEF, the SDC of each mode at each grade, the capture-skew report and the scan description are built into build/handoff by `make handoff`, and [doc/integration.rst](doc/integration.rst) describes each and says which constraints go with each grade.

Release 1.2 (commit 1c9212b) stays buildable from its commit, and so do release 1.1 (commit cce9ae5) and release 1.0.1 (commit 853a8dc). In a clean checkout of any of them, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` build and sign it off, as its README says. Release 1.2 is not signed off in full at either grade, because its own clock check fails on the core_clk skew (1.042 ns against 0.7 ns, run release-1.2).

Changed since release 1.2:

- Each delay bank's far clock pin has a branch of its own from its engine's clock gate, a source buffer beside the gate and a buffer beside the pin, balanced with a delay cell and the buffers' sizes to the mean arrival of the engine's registers. The trunk balance judges each engine on its registers alone, and a buffer that drives clock pins itself keeps its edge within 0.22 ns at the slow corner (run clock-2, the specification's section Clock structure, and the clock picture [doc/clock_tree.png](doc/clock_tree.png)).
- Global routing keeps a 10% reserve on met3 and routes the whole design again before the antenna repair, which took the overflow from 13 tracks to 4 (run clock-2).
- The project's open items stand in [signoff/pending](signoff/pending) under keys without a colon, with their figures and runs.
- CI runs two more unit benches with their failures on mutants: the canceller against its formula with random edge taps (engine 3's last visit, the sign-off's survivor at xtalk_cancel.sv:103), and the reset synchronizers in mode func and in test_mode (lane 1's bypass, the survivor at reset_sync.sv:19). The specification's section Verification gives the written reason for each survivor that no test can reach.
- `make bank-paths` reports the worst paths of every delay bank on the sign-off's extraction, and `make layout` draws the clock picture.

Release 1.2.1 is signed off at both grades: the sign-off command gave SIGNOFF PASS at the release bars with each configuration, and every one of the project's own checks passed in the same run. Closed at both grades: the command's checks, timing in both modes at every corner, throughput, the timing loop, capture skew, rx_clk and core_clk insertion, the core_clk skew over registers and SRAM clock pins (0.222 ns on the sign-off's extraction and 0.268 ns on the flow's, against 0.7 ns), IR drop, DRC and LVS, the die and pins of release 1.1, and the placed design before timing repair within 5% of 10 ns. Open at both grades: a global-route overflow of 4 tracks before detailed routing against a target of none. It stands in signoff/pending, the best trial reached one track, and every edge over has free tracks, so detailed routing finishes clean (run clock-2). The table gives release 1.2.1's figures from run release-1.2.1 at commit 999b88a, at each grade where they differ, beside release 1.2's from run release-1.2 at commit 1c9212b.

| Target | Limit or goal | Release 1.2.1 at 100 MHz | Release 1.2.1 at 80 MHz | Release 1.2 (100 / 80 MHz) |
|---|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | 4.0 | 4.0 |
| Setup at ss 1.60 V 100 C, 5% OCV, func and shift | slack >= 0 | +0.243 ns, +0.940 ns | +1.156 ns, +0.940 ns | +0.244 / +1.270 ns, +0.263 ns |
| Hold at ff, both modes | slack >= 0 | +0.169 ns, +0.169 ns | the same | +0.171 ns |
| Per-lane capture skew, every corner | <= 0.6 ns | 0.066 ns (lane 0, slow), sign-off's extraction | the same | 0.071 ns (lane 2, slow) |
| rx_clk insertion | <= 3.0 ns | 0.986 ns (rx_clk3, latest sink), sign-off's extraction; 0.970 ns on the flow's | the same | 1.148 ns (rx_clk1) |
| core_clk insertion | <= 3.5 ns | 3.029 ns mean (sign-off); latest sink 3.127 ns on the sign-off's extraction, 3.013 ns on the flow's | the same | 3.194 ns mean; latest 3.301 ns, 3.191 ns |
| core_clk skew over registers and SRAM clock pins | <= 0.7 ns | 0.222 ns on the sign-off's extraction, 0.268 ns on the flow's; 0.181 ns at ff (0.215 ns by the sign-off's own measure) | the same | 1.042 ns, 1.119 ns: missed |
| Timing loop, sample to phase update | <= 8 cycles | 8 cycles, the channel's revisit, held by assertions in every bench run | the same | 8 cycles |
| Outline, width 1.6 x height | 1.6 | die 2,981.5 x 1,863.4 um (1.600), release 1.1's outline and pins | the same | the same |
| Starting utilization | 46% | 46.6% at the floorplan for the 10 ns netlist, on the outline fixed at 46%; 50.1% routed | the same | 46.6%, 50.2% |
| Signals on met1 to met4, grid on met4 and met5 | | routing check passed with met4 as top signal layer | the same | the same |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.67% (12.1 mV) | 0.55% (10.0 mV) | 0.67% / 0.56% |
| Cells | about 38,000 | 40,763 synthesized, 48,069 placed | the same | 40,763, 48,422 |
| Placed WNS before timing repair, ss_100C_1v60 | >= -0.5 ns at 10 ns | +0.093 ns (CI) | | +0.093 ns |
| Global-route overflow before detailed routing | 0 | open: 4 tracks on 4 gcell edges; best trial 1 track (run clock-2) | the same | 13 tracks |
| Standard-cell area, routed | | 571,856 um2 | the same | 574,432 um2 |
| Power at the workload, sign-off | | 192.8 mW | 156.2 mW | 195.7 / 158.6 mW |
| DRC with density, and LVS | clean | 0 markers, LVS matched | the same | the same |
| Hand-off views | built by the Makefile | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode at each grade, capture-skew report, scan description; LEF and Liberty equal to the committed ones | the same | the same |
| Sign-off | SIGNOFF PASS and every own check passed | SIGNOFF PASS at the release bars, 31 checks, with the lock check in the clone; every own check passed | the same | the command's SIGNOFF PASS; own clock check failed |

The own checks read both the flow's extraction (`make layout`) and the sign-off's (`make signoff`), and the table gives both where they differ. Not checked: the SRAM macros' timing beyond their typical-only views, the 262 registers of the sign-off's RTL check whose next state rests on random cycles, the shift mode and the reset and pulse-width arcs in the timing models, and the netlist with supply pins in LVS. The equivalence of the canceller, channel state and lane aligner of release 1.2 with release 1.1's rests on side-by-side runs and the bench, because their registers changed. The sign-off's mutation figure still counts seven survivors, which unit benches and written reasons answer outside it (the specification's section Verification). The register port relies on the requester keeping reg_req low during buf_rst_n and on the minimum widths of both resets, which the bench applies and no check of the layout can see. The sign-off adds the specification's assumed SRAM power (52 mW at 80 MHz and 65 mW at 100 MHz) to what the SRAM Liberty gives, as the locked limits state it, so its power and IR-drop figures are pessimistic.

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

It takes about thirteen minutes (788 s from a fresh clone at commit 999b88a with an empty HOME, on a machine that built the layout in 17 minutes). It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants at 80 MHz and of the design and bench at 100 MHz, the flow through the electrical repair of the placement at 100 MHz with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the placed setup slack before timing repair within 5% of the 10 ns period, which fails on constraints with a shorter period), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design at 100 MHz, the four-state reset check, the unit benches of the loop saturation, the tap store's clock gates, the canceller against its formula and the reset synchronizers with their failure on mutants, the loop step's equivalence proof, and the side-by-side runs of the canceller, the channel state and the lane aligner against release 1.1's, each with its failure on faults. The flow and its checks run at the 100 MHz grade, which binds, and `GRADE=80` selects the 80 MHz constraints for the flow's checks.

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
| `make views-compare` | the timing models against the sign-off's timing of the same ports |
| `make loop-saturation`, `loop-saturation-fails` | the unit bench of the channel state's loop saturation, and its failure on three mutants |
| `make tap-gates`, `tap-gates-fails` | the unit bench of the tap store's clock gates and copies, and its failure on the mutant that holds bank A's port-1 gate open |
| `make canceller-formula`, `canceller-formula-fails` | the four cancellers against the specification's formula with random taps on the array's edges, and its failure on engine 3's and engine 0's edge visit without the port |
| `make reset-bypass`, `reset-bypass-fails` | each domain's reset alone in mode func and in test_mode, and its failure on lane 1's synchronizer without the bypass and on a synchronizer of one stage |
| `make bank-paths` | the worst setup and hold of each delay bank's read data, read address and write port on the sign-off's extraction |
| `make canceller-side-by-side`, `loop-step-side-by-side`, `lane-align-side-by-side` | release 1.1's canceller, channel state and lane aligner beside the current ones, each with a `-fails` target |
| `make loop-step-equivalence`, `read-address-equivalence` | the equivalence proofs of release 1.1's loop step and release 1.2's read address (the second outside CI) |
| `make reference-rtl` | writes the committed copies of release 1.0.1's and 1.1's units from the history |
| `make power-trial` | the router's power recovery on the routed database, for its figures only |

The project's own checks cover what the sign-off command does not measure: the per-lane capture skew at every corner and the clock insertion and skew (`scripts/check_capture_skew.tcl`, `scripts/check_clocks.tcl`, on the flow's extraction and again on the sign-off's), the views' pins, layers and corners (`scripts/handoff/check_views.py`), utilization, aspect, pins, macros and chains (`scripts/check_floorplan.tcl`), the scan shift through every chain (`scripts/scan_shift.py`) and the four-state reset check (`scripts/reset_unknowns.py`). Each is shown to fail on a bad input in the same make target. The block is flat, so flat timing across a hierarchy does not apply. A miss of one of these stands in [signoff/pending](signoff/pending) under a key without a colon, with its figure and the run that gave it. The command reads one list of open items, so a bench's item would stand there too.

`build/` holds everything that is built; it may be a link to a larger disk.
