# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per 80 MHz core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros.

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of release 1.1: the delay banks in two rows with each engine's logic between its banks (one colour per engine, its interpolator, canceller and channel state in the south half of the middle band), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end.

## Status

Release 1.1 of the block is commit cce9ae5. It is a new implementation of release 1.0.1's function with less cell area and power. From a clean checkout placed beside the locked files and an empty build folder, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` ran as recorded in run release-1.1, which the table below and [runs/release-1.1.rst](runs/release-1.1.rst) report. The abstract and the timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are committed in [views/](views), and the sign-off compares them with the rebuilt ones. The GDS, netlists, SPEF, SDC per mode, capture-skew report and scan description are built into build/handoff by `make handoff`, and [doc/integration.rst](doc/integration.rst) describes each.

Release 1.0.1 (commit 853a8dc, release 1.0 with ECO 1) stays buildable from its commit. In a clean checkout of that commit, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` build and sign it off, as its README says.

Changed since release 1.0.1:

- ECO 1 is in the RTL: the register port withdraws an acknowledged request at a core reset, and the core_reset run keeps its 80 trials with a slow requester. The ECO's patch, layout script and configuration are gone from this release.
- The canceller forms its previous-period terms and the earlier neighbor's term of the engine's own visits in visit cycle 3, from a tap word registered at the end of cycle 2 and from registers that take the neighbor engines' history a cycle ahead. Only the boundary neighbor's term stays in cycle 4. The loop step forms the phase sum for each outcome of the frequency saturation beside the frequency sum. Both were reviewed before the change (design review C1 to C5). The placed design before timing repair now misses core_clk by 0.280 ns at most, against 2.687 ns (run place-3), and CI holds it within 5% of the period.
- Each port of each tap bank has a clock gate with the port's enable. The SRAM model draws its clock energy on every edge, and the tap banks are idle nearly always (run area-1).
- scan_en and test_mode are held at 0 in func by case analysis and are timed in shift as asynchronous inputs. The flow's repairs see both modes, and the last hold repair runs after the routed balance of the clock trunk (run clock-tree-1).
- Synthesis counts the constraints' 5% derate and builds at high effort. The placer's routability mode is off, each engine's interpolator, canceller and channel state keep to one half of its column, and the repairs after placement give slack back for area. The design's slew limit is the cells' 1.5 ns, and the outline is release 1.0.1's, given by its corners.
- After the release commit, a unit bench of the channel state (`make loop-saturation`, in CI) drives the loop frequency into both of its limits, which no top-level run reaches, and catches the three mutants of the loop step that the sign-off's mutation check left alive.

Release 1.1 gave SIGNOFF PASS at the release bars with 31 checks passed and nothing open, the lock check included, and the rebuilt check found the committed views equal to the rebuilt ones. It meets the three targets of its job: the placed design before timing repair misses core_clk by 0.280 ns (at most 0.625 ns), the routed standard-cell area is 541,294 um2 (at most 542,059 um2, 10.1% below release 1.0.1), and the workload power is 151.6 mW (at most 158.5 mW, 9.2% below). Every target of release 1.0.1 still holds. There is no list of open items. The table gives release 1.1's figures from run release-1.1 at commit cce9ae5, beside those of release 1.0.1 from run release-1.0.1 at commit 853a8dc.

| Target | Limit or goal | Release 1.1 | Release 1.0.1 |
|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | 4.0 |
| Timing at 80 MHz (core_clk), 40 MHz DDR (rx_clk), 100 MHz (buf_clk), setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +0.056 ns (func), +1.474 ns (shift) | +0.115 ns, +0.615 ns |
| Hold at ff, both modes | slack >= 0 | +0.172 ns (func), +0.172 ns (shift) | +0.113 ns, +0.113 ns |
| Per-lane capture skew, every corner | <= 0.6 ns | 0.061 ns (lane 3, slow), sign-off's extraction; 0.061 ns on the flow's | 0.132 ns |
| rx_clk insertion | <= 3.0 ns | 1.119 ns (rx_clk1, latest sink), sign-off's extraction | 1.068 ns |
| core_clk insertion | <= 3.5 ns | 3.231 ns mean (sign-off); latest sink 3.362 ns on the sign-off's extraction, 3.161 ns on the flow's | 3.158 ns mean |
| core_clk skew over registers and SRAM clock pins | <= 0.7 ns | 0.217 ns (sign-off); 0.301 ns over every sink on the sign-off's extraction, 0.325 ns on the flow's | 0.203 ns |
| Timing loop, sample to phase update | <= 8 cycles | 8 cycles, the channel's revisit, held by an assertion in every bench run | 8 cycles (given as 7 in its README, without the delay register) |
| Outline, width 1.6 x height | 1.6 | die 2,981.5 x 1,863.4 um (1.600), 5,555,697 um2 within the goal of 5,500,000 to 5,612,000 | the same |
| Starting utilization | 46% | 46.0% at the floorplan, 49.6% routed | 46.0%, 50.7% |
| Signals on met1 to met4, grid on met4 and met5 | | routing check passed with met4 as top signal layer | the same |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.45% (8.2 mV) | 0.45% (8.1 mV) |
| Cells | about 38,000 | 38,394 synthesized, 46,456 placed | 36,382, 52,726 |
| Placed WNS before timing repair, ss_100C_1v60 (goal of the job) | >= -0.625 ns | -0.280 ns (CI, run place-3) | -2.687 ns |
| Standard-cell area, routed (goal of the job) | <= 542,059 um2 | 541,294 um2 | 602,288 um2 |
| Power at the workload, sign-off (goal of the job) | <= 158.5 mW | 151.6 mW | 166.9 mW |
| DRC with density, and LVS | clean | 0 markers, LVS matched | the same |
| Hand-off views | built by the Makefile | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode, capture-skew report, scan description; LEF and Liberty equal to the committed ones | the same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 31 checks, with the lock check in the clone | SIGNOFF PASS, 29 and 31 checks |

The own checks read both the flow's extraction (`make layout`) and the sign-off's (`make signoff`), and the table gives both where they differ. Not checked: the SRAM macros' timing beyond their typical-only views, 324 of 28,829 RTL compare points that rest on random cycles in the sign-off's RTL check, the shift mode and the reset and pulse-width arcs in the timing models, and the netlist with supply pins in LVS. The register port relies on the requester keeping reg_req low during buf_rst_n and on the minimum widths of both resets, which the bench applies and no check of the layout can see. The sign-off adds the specification's assumed SRAM power of 52 mW to what the SRAM Liberty gives (31.1 mW in release 1.0.1, 22.2 mW in release 1.1), as the locked limits state it, so its power and IR-drop figures are pessimistic.

Nothing of the sign-off is open. Run release-1.1 lists what it found weak or left unchecked: four mutants that no top-level run can catch (three of them caught by the unit bench since), the lines of the loop's and the filters' saturations that no top-level run covers, a global-route overflow of 40 tracks that detailed routing cleared, and timing models that give bm_in up to 49 ps less setup slack than the sign-off.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, unit by unit, with its timing, resets, floorplan, clocks and the derivation of its sizes.
- [doc/interface.rst](doc/interface.rst): ports, register map and the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pin positions, clocks, power feed, resets, scan chains and the limits of the views, for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something, with excerpts of the reports in runs/reports.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence use the team's tools, which are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst). The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the project's own hooks in `flow/`, on the sky130A PDK in `$PDK_ROOT`. Verilator, Icarus Verilog and KLayout run the bench, the scan shift simulation and the layout pictures, and OpenROAD extracts the routed layout for the last balance of the clock trunk and for the hand-off SPEF.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about twelve minutes (724 s from a fresh clone at commit 1fa1347, with an empty HOME, on a machine that built the layout in 15 minutes, where the run at commit 793319c took 349 s on one that built it in 7). It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants, the flow through the electrical repair of the placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the placed setup slack before timing repair within 5% of the core_clk period), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design, the four-state reset check, and the unit bench of the loop saturation with its failure on three mutants.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator (`make bench-simulator` in the team's simulator) |
| `make model` | regenerates the bench runs from the reference model, in tests/cases at 80 MHz and tests/cases_100 at 100 MHz |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one stage of the flow each, restarting where its inputs changed |
| `make layout` | every stage to GDS, the layout pictures and the clock and capture-skew checks on the flow's extraction |
| `make views` | the hand-off views in build/handoff from the routed layout: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF and SDC at each corner, scan description and pin table |
| `make views-copy` | copies the abstract and the timing models into views/, where they are committed |
| `make signoff` | every stage from a clean build to GDS, the views, the sign-off command, and then the clock checks on the sign-off's extraction, the scan shift and reset checks and the hand-off |
| `make handoff` | the views, the per-lane capture-skew report from the sign-off's extraction, and the equivalence of the hand-off netlist with the RTL |
| `make signoff-excerpts RUN=name` | the worst paths and clock lines of a sign-off run into runs/reports |
| `make views-compare` | the timing models against the sign-off's timing of the same ports |
| `make loop-saturation`, `loop-saturation-fails` | the unit bench of the channel state's loop saturation, and its failure on three mutants |
| `make power-trial` | the router's power recovery on the routed database, for its figures only |

The project's own checks cover what the sign-off command does not measure: the per-lane capture skew at every corner and the clock insertion and skew (`scripts/check_capture_skew.tcl`, `scripts/check_clocks.tcl`, on the flow's extraction and again on the sign-off's), the views' pins, layers and corners (`scripts/handoff/check_views.py`), utilization, aspect, pins, macros and chains (`scripts/check_floorplan.tcl`), the scan shift through every chain (`scripts/scan_shift.py`) and the four-state reset check (`scripts/reset_unknowns.py`). Each is shown to fail on a bad input in the same make target. The block is flat, so flat timing across a hierarchy does not apply. A miss of one of these would stand in `signoff/pending` under a key without a colon; the command accepts only one list of open items, so the bench's items would stand there too.

`build/` holds everything that is built; it may be a link to a larger disk.
