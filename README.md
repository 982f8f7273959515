# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros. One layout serves two grades: core_clk at 100 MHz with the lanes at 50 MHz DDR (12.5 MS/s per reader), and core_clk at 80 MHz with the lanes at 40 MHz DDR (10 MS/s).

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of release 1.3 (commit 9f98ae1), drawn by make pictures, with the spare cells in dark yellow: the delay banks in two rows with each engine's logic between its banks (one colour per engine, its interpolator, canceller and channel state in the south half of the middle band), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end. [doc/clock_tree.png](doc/clock_tree.png) shows the core_clk trunk, the engines' trees and the bank branches, with each spare flop framed on the tree that clocks it.

## Status

Release 1.3 of the block is commit 9f98ae1. It is release 1.2.1's RTL in a new layout with spare cells for metal-only changes, timing models of both modes, and the lanes' capture flops held at their pins, on the same die, pins and met5 straps. From a clean checkout placed beside the locked files and an empty build folder, `make signoff SIGNOFF_ARGS=--release`, then `make handoff` and `make views-compare` ran as recorded in run release-1.3 ([runs/release-1.3.rst](runs/release-1.3.rst)), its second release run, in 67 minutes. It is signed off at both grades: the sign-off command gave SIGNOFF PASS at the release bars with each configuration, [signoff/rae.toml](signoff/rae.toml) at 80 MHz and [signoff/rae_100.toml](signoff/rae_100.toml) at 100 MHz, 31 checks each, and every one of the project's own checks passed in the same run. The final DEF is byte-identical to the one from which the committed views were written. The abstract and the timing models of both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are committed in [views/](views), and both sign-offs found them equal to the rebuilt ones. The GDS, netlists, SPEF, the SDC of each mode at each grade, the capture-skew report and the scan description are built into build/handoff by `make handoff`, and [doc/integration.rst](doc/integration.rst) describes each and says which constraints go with each grade.

Changed since release 1.2.1:

- The floorplan holds 96 clusters of spare cells (runs spares-1 and spares-2). Each spare flop's clock pin is on the tree of the registers around its cluster, built and balanced with them, so a change that uses the flop only takes its data input off the tie net. The 34 clusters with no register of that clock within 160 um hold gates only, which leaves 124 spare flops. The specification's Floorplan section gives the rule and each region's clock, and [doc/integration.rst](doc/integration.rst) how a change uses a spare.
- Each lane's capture flops have a placement region of their own over the lane's pins, and each pin's two flops are put over it after global placement. In release 1.3's first run lane 3's frame flops had been drawn up to 270 um from their pin, and its capture skew was 0.402 ns.
- The last repair on the routed layout repairs slews with 5% in hand, which the first release run missed by 2 ps at one pin.
- The timing models cover mode shift as well as func at three corners, with recovery, removal, pulse-width and period arcs, and the netlist with supply pins is held to the one that LVS compared.
- The trunk's balance on the routed layout only resizes its cells.

Release 1.3's first release run, at commit 6b2a243, gave SIGNOFF FAIL at both grades on the 2 ps slew miss and on the 192 spare flops that then had no clock. Before the second release run, the whole command ran at both grades on the candidate layout, without --only, and gave SIGNOFF PASS with every own check passing (runs/reports/release-1.3-whole-100.txt and -80.txt).

Closed at both grades: the command's checks at the release bars, timing in both modes at every corner, throughput, the timing loop, the capture skew within this release's target of 0.15 ns, rx_clk and core_clk insertion, the core_clk skew over registers, spare flops and SRAM clock pins, the spare flops' clocks, IR drop, DRC and LVS, the die and pins of release 1.1, and the placed design before timing repair within 5% of 10 ns. Open at both grades: a global-route overflow of 3 tracks before detailed routing against a target of none. It stands in [signoff/pending](signoff/pending). Seven trials of three kinds reached 1 track at best (run overflow-2), and no edge over is short of tracks, so detailed routing finishes clean. The table gives release 1.3's figures from run release-1.3 at commit 9f98ae1, at each grade where they differ, beside release 1.2.1's from run release-1.2.1 at commit 999b88a.

| Target | Limit or goal | Release 1.3 at 100 MHz | Release 1.3 at 80 MHz | Release 1.2.1 (100 / 80 MHz) |
|---|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | 4.0 | 4.0 |
| Setup at ss 1.60 V 100 C, 5% OCV, func and shift | slack >= 0 | +0.317 ns, +0.768 ns | +1.112 ns, +0.768 ns | +0.243 / +1.156 ns, +0.940 ns |
| Hold at ff, both modes | slack >= 0 | +0.172 ns, +0.172 ns | the same | +0.169 ns |
| Per-lane capture skew, every corner | <= 0.6 ns, this release's target 0.15 ns | 0.096 ns (lane 1, slow) on the flow's extraction; 0.092 ns (lane 1, slow) on the sign-off's, 0.028 ns at ff | the same | 0.066 ns; 0.402 ns in release 1.3's first run |
| rx_clk insertion | <= 3.0 ns | 0.987 ns (rx_clk2, latest sink) on the sign-off's extraction, 0.980 ns on the flow's | the same | 0.986 ns |
| core_clk insertion | <= 3.5 ns | 3.359 ns mean (sign-off); latest sink 3.457 ns on the sign-off's extraction, 3.328 ns on the flow's | the same | 3.029 ns mean; latest 3.127 ns, 3.013 ns |
| core_clk skew over registers, spare flops and SRAM clock pins | <= 0.7 ns | 0.278 ns on the sign-off's extraction, 0.302 ns on the flow's | the same | 0.222 ns, 0.268 ns |
| Spare flops on a clock tree | every spare flop | 124 of 124; 34 of the 96 clusters hold gates only | the same | no spare cells; 192 flops with open clock pins in release 1.3's first run |
| Timing loop, sample to phase update | <= 8 cycles | 8 cycles, the channel's revisit, held by assertions in every bench run | the same | 8 cycles |
| Outline, width 1.6 x height | 1.6 | die 2,981.5 x 1,863.4 um (1.600), release 1.1's outline and pins | the same | the same |
| Starting utilization | 46% | the outline fixed at 46% for the 10 ns netlist; 50.4% routed | the same | 46.6%, 50.1% |
| Signals on met1 to met4, grid on met4 and met5 | | routing check passed with met4 as top signal layer | the same | the same |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.66% (11.9 mV) | 0.54% (9.7 mV) | 0.67% / 0.55% |
| Cells | about 38,000 | 40,763 synthesized, 49,200 placed with 1,180 spare cells | the same | 40,763, 48,069 |
| Placed WNS before timing repair, ss_100C_1v60 | >= -0.5 ns at 10 ns | +0.110 ns (CI) | | +0.093 ns |
| Global-route overflow before detailed routing | 0 | open: 3 tracks on 3 gcell edges; best trial 1 track (run overflow-2) | the same | 4 tracks |
| Standard-cell area, routed | | 587,585 um2 with 10,895 um2 of spare cells | the same | 571,856 um2 |
| Power at the workload, sign-off | | 193.5 mW | 156.8 mW | 192.8 / 156.2 mW |
| DRC with density, and LVS | clean | 0 markers, LVS matched | the same | the same |
| Hand-off views | built by the Makefile | GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC of each mode at each grade, capture-skew report, scan description; LEF and Liberty equal to the committed ones | the same | the same |
| Sign-off | SIGNOFF PASS and every own check passed | SIGNOFF PASS at the release bars, 31 checks, with the lock check in the clone; every own check passed | the same | SIGNOFF PASS at the release bars, 31 checks; every own check passed |

The own checks read both the flow's extraction (`make layout`) and the sign-off's (`make signoff`), and the table gives both where they differ. The core_clk latest sink meets 3.5 ns by 43 ps on the sign-off's extraction. The whole tree arrives about 0.33 ns later than in release 1.2.1, and two layouts built in this release from the same settings read 2.918 ns and 3.328 ns on the flow's extraction, so the figure moves with the placement. Its cause was not traced. Not checked: the SRAM macros' timing beyond their typical-only views, the registers of the sign-off's RTL check whose next state rests on random cycles, a metal-only change that uses a spare flop (the trial of run spares-2 uses gates), and the netlist with supply pins in LVS. The equivalence of the canceller, channel state and lane aligner of release 1.2 with release 1.1's rests on side-by-side runs and the bench, because their registers changed. The sign-off's mutation figure still counts seven survivors, which unit benches and written reasons answer outside it (the specification's section Verification). The register port relies on the requester keeping reg_req low during buf_rst_n and on the minimum widths of both resets, which the bench applies and no check of the layout can see. The sign-off adds the specification's assumed SRAM power (52 mW at 80 MHz and 65 mW at 100 MHz) to what the SRAM Liberty gives, as the locked limits state it, so its power and IR-drop figures are pessimistic. The worst setup path at 100 MHz is still the register port's bus address to engine 0's read_hold (+0.317 ns), a broadcast that the RTL would have to register in each engine (design review S6). The timing models give scan_in up to 26 ps more hold slack than the sign-off (10 ps at ff), which the integration notes ask the chip to keep as margin.

Release 1.2.1 (commit 999b88a) is signed off at both grades (run release-1.2.1). It, release 1.2 (commit 1c9212b), release 1.1 (commit cce9ae5) and release 1.0.1 (commit 853a8dc) stay buildable from their commits: in a clean checkout of any of them, `make signoff SIGNOFF_ARGS=--release` and then `make handoff` build and sign it off, as its README says. Release 1.2 is not signed off in full at either grade, because its own clock check fails on the core_clk skew (1.042 ns against 0.7 ns, run release-1.2).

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

It takes about six minutes (358 s from a fresh clone at commit 347c1e3 with an empty HOME, on a machine that built the layout in 17 minutes). It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants at 80 MHz and of the design and bench at 100 MHz, the flow through the electrical repair of the placement at 100 MHz with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the placed setup slack before timing repair within 5% of the 10 ns period, which fails on constraints with a shorter period), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design at 100 MHz, the four-state reset check, the unit benches of the loop saturation, the tap store's clock gates, the canceller against its formula and the reset synchronizers with their failure on mutants, the loop step's equivalence proof, and the side-by-side runs of the canceller, the channel state and the lane aligner against release 1.1's, each with its failure on faults. The flow and its checks run at the 100 MHz grade, which binds, and `GRADE=80` selects the 80 MHz constraints for the flow's checks.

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
