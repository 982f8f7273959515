# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros. One layout serves two grades: core_clk at 100 MHz with the lanes at 50 MHz DDR (12.5 MS/s per reader), and core_clk at 80 MHz with the lanes at 40 MHz DDR (10 MS/s).

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of release 1.2: the delay banks in two rows with each engine's logic between its banks (one colour per engine, its interpolator, canceller and channel state in the south half of the middle band), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end.

## Status

Release 1.2 of the block is commit 1c9212b. It adds a 100 MHz grade (core_clk at 10 ns, the lanes at 50 MHz DDR, 12.5 MS/s per reader) to the 80 MHz grade of release 1.1, on the same die, pins, ports, registers and function, with one layout for both. From a clean checkout placed beside the locked files and an empty build folder, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` ran as recorded in run release-1.2, which the table below and [runs/release-1.2.rst](runs/release-1.2.rst) report. `make signoff` signs the layout off with both configurations, [signoff/rae.toml](signoff/rae.toml) at 80 MHz and [signoff/rae_100.toml](signoff/rae_100.toml) at 100 MHz. The abstract and the timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are committed in [views/](views), and both sign-offs compare them with the rebuilt ones. The GDS, netlists, SPEF, the SDC of each mode at each grade, the capture-skew report and the scan description are built into build/handoff by `make handoff`, and [doc/integration.rst](doc/integration.rst) describes each and says which constraints go with each grade.

Release 1.1 (commit cce9ae5) stays buildable from its commit, and so does release 1.0.1 (commit 853a8dc). In a clean checkout of either, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` build and sign it off, as its README says.

Changed since release 1.1:

- The constraints give both grades from one set of files: func.sdc takes core_clk's and the lanes' periods from the environment, with the 100 MHz grade as the default, and each sign-off configuration sets them for its mode. The reference model writes the twelve bench runs at both grades (tests/cases and tests/cases_100), and design_100.json runs the bench on the 100 MHz cases.
- The RTL was restructured where the placed design missed 10 ns before timing repair (runs grade-1 and grade-2), after a review of each change (design review G1 to G17). The delay banks' read address selects among three word differences, the canceller forms radix-4 Booth products from digits registered a cycle ahead, the loop step registers its sums at the end of visit cycle 6 and saturates, wraps and writes in the next visit's cycle -1, kp and ki are kept once for each engine, and the lane words load at every slot 0. Every output is that of release 1.1 in every cycle, and the model and the bench did not change.
- The flow closes the layout at 100 MHz. The met4 straps stand 54.28 um apart in place of 13.57 um, the spine is 120 um and the placement density 0.50, each engine's copy of kp and ki sits in its loop region, and the last repair keeps 0.25 ns of setup in hand (runs overflow-1 and closure-100).
- Release 1.1's goals of cell area and power are no longer bounds of the 80 MHz sign-off, since both may rise with the clock. Both are recorded at both grades, by class, in run release-1.2.
- CI holds the placed design before timing repair within 5% of 10 ns and runs the early sign-off of the placed design at 100 MHz, and it runs the bench at both grades, the unit bench of the tap store's clock gates, the loop step's equivalence proof in the team's equivalence checker, and the side-by-side runs of the canceller, the channel state and the lane aligner against release 1.1's. The scan shift of the routed netlist runs in the team's simulator.

Release 1.2 is not signed off in full at either grade. The sign-off command gives SIGNOFF PASS at the release bars with both configurations, but the project's own clock check fails on the core_clk skew, and the requirements count the block as signed off only when both pass. Closed at both grades in release 1.2: the sign-off command's checks at the release bars with each configuration, timing in both modes at every corner, throughput, the timing loop, capture skew, rx_clk and core_clk insertion, IR drop, DRC and LVS, the die and pins of release 1.1, and the placed design before timing repair within 5% of 10 ns. Open at both grades: the core_clk skew over registers and SRAM clock pins, 1.119 ns by the project's own check on the flow's extraction and 1.042 ns on the sign-off's against its target of 0.7 ns, because the delay banks' write clocks arrive up to 1.1 ns before the registers, and a global-route overflow of 13 tracks before detailed routing against a target of none, whose best figure in three attempts was one track (runs overflow-1 and closure-100). A third attempt at the skew met it (0.644 ns, with the sign-off's clock check passed) after the release had started, and it is not in main's flow, which keeps the layout that release 1.2 signed off (run closure-100). The sign-off's own clock check, which holds the port registers within 0.5 ns of the mean arrival, passes. The table gives release 1.2's figures from run release-1.2 at commit 1c9212b, at each grade where they differ, beside release 1.1's from run release-1.1 at commit cce9ae5.

| Target | Limit or goal | Release 1.2 at 100 MHz | Release 1.2 at 80 MHz | Release 1.1 (80 MHz) |
|---|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | 4.0 | 4.0 |
| Setup at ss 1.60 V 100 C, 5% OCV, func and shift | slack >= 0 | +0.244 ns, +0.263 ns | +1.270 ns, +0.263 ns | +0.056 ns, +1.474 ns |
| Hold at ff, both modes | slack >= 0 | +0.171 ns, +0.171 ns | the same | +0.172 ns, +0.172 ns |
| Per-lane capture skew, every corner | <= 0.6 ns | 0.071 ns (lane 2, slow), sign-off's extraction | the same | 0.061 ns (lane 3, slow) |
| rx_clk insertion | <= 3.0 ns | 1.148 ns (rx_clk1, latest sink), sign-off's extraction; 1.134 ns on the flow's | the same | 1.119 ns (rx_clk1, latest sink) |
| core_clk insertion | <= 3.5 ns | 3.194 ns mean (sign-off); latest sink 3.301 ns on the sign-off's extraction, 3.191 ns on the flow's | the same | 3.231 ns mean; latest 3.362 ns |
| core_clk skew over registers and SRAM clock pins | <= 0.7 ns | open: 1.042 ns on the sign-off's extraction, 1.119 ns on the flow's (0.233 ns by the sign-off's own measure) | the same | 0.217 ns (sign-off); 0.301 ns over every sink |
| Timing loop, sample to phase update | <= 8 cycles | 8 cycles, the channel's revisit, held by assertions in every bench run | the same | 8 cycles |
| Outline, width 1.6 x height | 1.6 | die 2,981.5 x 1,863.4 um (1.600), release 1.1's outline and pins | the same | the same |
| Starting utilization | 46% | 46.6% at the floorplan for the 10 ns netlist, on the outline fixed at 46%; 50.2% routed | the same | 46.0%, 49.6% |
| Signals on met1 to met4, grid on met4 and met5 | | routing check passed with met4 as top signal layer | the same | the same |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.67% (12.0 mV) | 0.56% (10.0 mV) | 0.45% (8.2 mV) |
| Cells | about 38,000 | 40,763 synthesized, 48,422 placed | the same | 38,394, 46,456 |
| Placed WNS before timing repair, ss_100C_1v60 | >= -0.5 ns at 10 ns | +0.093 ns (CI, run grade-2) | | -0.933 ns at 10 ns (run grade-1) |
| Global-route overflow before detailed routing | 0 | open: 13 tracks on 13 gcell edges; best of three attempts 1 (runs overflow-1, closure-100) | the same | 40 tracks |
| Standard-cell area, routed | | 574,432 um2 | the same | 541,294 um2 |
| Power at the workload, sign-off | | 195.7 mW | 158.6 mW | 151.6 mW |
| DRC with density, and LVS | clean | 0 markers, LVS matched | the same | 0 markers, LVS matched |
| Hand-off views | built by the Makefile | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode at each grade, capture-skew report, scan description; LEF and Liberty equal to the committed ones | the same | the same |
| Sign-off | SIGNOFF PASS and every own check passed | the command's SIGNOFF PASS at the release bars, 31 checks, with the lock check in the clone; own clock check failed, so not signed off in full | the same | SIGNOFF PASS, 31 checks |

The own checks read both the flow's extraction (`make layout`) and the sign-off's (`make signoff`), and the table gives both where they differ. Not checked: the SRAM macros' timing beyond their typical-only views, the RTL compare points that rest on random cycles in the sign-off's RTL check, the shift mode and the reset and pulse-width arcs in the timing models, and the netlist with supply pins in LVS. The equivalence of the restructured canceller, channel state and lane aligner with release 1.1's rests on side-by-side runs and the bench, because their registers changed. The register port relies on the requester keeping reg_req low during buf_rst_n and on the minimum widths of both resets, which the bench applies and no check of the layout can see. The sign-off adds the specification's assumed SRAM power (52 mW at 80 MHz and 65 mW at 100 MHz) to what the SRAM Liberty gives, as the locked limits state it, so its power and IR-drop figures are pessimistic.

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

It takes about thirteen minutes (766 s from a fresh clone at commit 5aea31f with an empty HOME, on a machine that built the layout in 20 minutes). It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants at 80 MHz and of the design and bench at 100 MHz, the flow through the electrical repair of the placement at 100 MHz with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the placed setup slack before timing repair within 5% of the 10 ns period, which fails on constraints with a shorter period), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design at 100 MHz, the four-state reset check, the unit benches of the loop saturation and the tap store's clock gates with their failure on mutants, the loop step's equivalence proof, and the side-by-side runs of the canceller, the channel state and the lane aligner against release 1.1's, each with its failure on faults. The flow and its checks run at the 100 MHz grade, which binds, and `GRADE=80` selects the 80 MHz constraints for the flow's checks.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator (`make bench-simulator` in the team's simulator) |
| `make model` | regenerates the bench runs from the reference model, in tests/cases at 80 MHz and tests/cases_100 at 100 MHz |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one stage of the flow each, restarting where its inputs changed |
| `make layout` | every stage to GDS, the layout pictures and the clock and capture-skew checks on the flow's extraction |
| `make views` | the hand-off views in build/handoff from the routed layout: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at each corner, SDC of each mode at each corner and grade, scan description and pin table |
| `make views-copy` | copies the abstract and the timing models into views/, where they are committed |
| `make signoff` | every stage from a clean build to GDS, the layout's own checks, the views, the sign-off command with both configurations, and then the clock checks on the sign-off's extraction, the scan shift and reset checks and the hand-off |
| `make handoff` | the views, the per-lane capture-skew report from the sign-off's extraction, and the equivalence of the hand-off netlist with the RTL |
| `make signoff-excerpts RUN=name` | the worst paths and clock lines of a sign-off run into runs/reports |
| `make views-compare` | the timing models against the sign-off's timing of the same ports |
| `make loop-saturation`, `loop-saturation-fails` | the unit bench of the channel state's loop saturation, and its failure on three mutants |
| `make tap-gates`, `tap-gates-fails` | the unit bench of the tap store's clock gates and copies, and its failure on the mutant that holds bank A's port-1 gate open |
| `make canceller-side-by-side`, `loop-step-side-by-side`, `lane-align-side-by-side` | release 1.1's canceller, channel state and lane aligner beside the current ones, each with a `-fails` target |
| `make loop-step-equivalence`, `read-address-equivalence` | the equivalence proofs of release 1.1's loop step and release 1.2's read address (the second outside CI) |
| `make reference-rtl` | writes the committed copies of release 1.0.1's and 1.1's units from the history |
| `make power-trial` | the router's power recovery on the routed database, for its figures only |

The project's own checks cover what the sign-off command does not measure: the per-lane capture skew at every corner and the clock insertion and skew (`scripts/check_capture_skew.tcl`, `scripts/check_clocks.tcl`, on the flow's extraction and again on the sign-off's), the views' pins, layers and corners (`scripts/handoff/check_views.py`), utilization, aspect, pins, macros and chains (`scripts/check_floorplan.tcl`), the scan shift through every chain (`scripts/scan_shift.py`) and the four-state reset check (`scripts/reset_unknowns.py`). Each is shown to fail on a bad input in the same make target. The block is flat, so flat timing across a hierarchy does not apply. A miss of one of these stands in [signoff/pending](signoff/pending) under a key without a colon, with its figure and the run that gave it. The command reads one list of open items, so a bench's item would stand there too.

`build/` holds everything that is built; it may be a link to a larger disk.
