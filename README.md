# Hyannis-RAE read alignment engine

Hyannis-RAE is the read alignment engine of a linear tape drive controller. It takes 32 data readers and two servo readers from four read-channel AFE parts over DDR lanes, aligns every reader in time by a fractional-delay interpolator steered by the servo skew and a per-channel timing loop, cancels crosstalk from the neighbouring readers, and streams four aligned 8-bit samples per 80 MHz core_clk cycle to the detector. It also carries the buffer manager's 145-bit bus through two pipeline stages. The block is one flat level, `rae`, in sky130hd with ten SRAM macros.

![Placed and routed layout](doc/layout.png)

The picture shows the routed block of run signoff-3, which release 1.0.1 keeps but for two gates of the register port: the delay banks in two rows with each engine's logic between its banks (one colour per engine), the lane receivers along the south edge, the pass-through across the middle, and the two tap banks at the east end.

## Status

Release 1.0.1 of the block is commit 853a8dc. It is release 1.0 (commit 07dac22) with ECO 1, which changes the register port so that an acknowledged transfer is never made a second time after a core reset. From a clean checkout and an empty build folder, `make signoff SIGNOFF_ARGS=--release` built release 1.0, applied the ECO to its routed database, and gave SIGNOFF PASS at the release bars with nothing open on both, and `make handoff` built the hand-off views from the ECO's layout (run release-1.0.1). The abstract and the timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are committed in [views/](views), and the sign-off found them equal to the rebuilt ones. The GDS, netlists, SPEF, SDC per mode, capture-skew report and scan description are built into build/handoff by `make handoff`, and [doc/integration.rst](doc/integration.rst) describes each.

Changed since release 1.0:

- The register port drops its request to core_clk when the buf_clk side sees the core reset while reg_ack is high, and accepts a request only while reg_ack is low (ECO 1, run eco-1). In release 1.0 a requester that kept reg_req high after reg_ack until core_clk had left a core reset had the access made twice, and its next read could complete on the second access without being made. The change is a patch in [eco/](eco) that make applies to a copy of the RTL, and a script on release 1.0's routed database (flow/eco.tcl) that replaces one gate and adds one. Release 1.0's RTL and scripts are unchanged, and `make signoff` still builds and signs off its layout.
- The runs buf_reset and core_reset sweep their reset across 210 reads and writes in steps of 1.9 ns, with a write and two reads from the first buf_clk cycle after each release, and the core_reset run of the ECO adds 80 trials with a slow requester. The reference model was corrected where the sweeps showed it wrong (it crashed on a request cut off between its first sample and its take).
- The interface specification gives the outcome of each reset in each phase of a transfer, and requires the requester to share buf_rst_n and keep reg_req low while it is asserted. The design review gains the review of the change.

Both sign-offs pass, and nothing is open: there is no list of open items. Figures on paths into and out of the SRAM macros, and the macros' share of power and IR drop, rest on their typical-only views and are estimates. The table gives the figures of release 1.0.1 (the ECO's layout) from run release-1.0.1, which equal those of run eco-1.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, samples per core_clk cycle, no stalls | 4 | 4.0 over the workload's sustained window | release-1.0.1, 853a8dc |
| Timing at 80 MHz (core_clk), 40 MHz DDR (rx_clk), 100 MHz (buf_clk), setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +0.115 ns (func), +0.615 ns (shift) | release-1.0.1, 853a8dc |
| Hold at ff, both modes | slack >= 0 | +0.113 ns (func), +0.113 ns (shift) | release-1.0.1, 853a8dc |
| Per-lane capture skew, every corner | <= 0.6 ns | 0.132 ns (lane 3, slow), sign-off's extraction; 0.131 ns on the flow's | release-1.0.1, 853a8dc |
| rx_clk insertion | <= 3.0 ns | 1.068 ns (rx_clk1, latest sink), sign-off's extraction | release-1.0.1, 853a8dc |
| core_clk insertion | <= 3.5 ns | 3.158 ns mean (sign-off); latest sink 3.264 ns on the sign-off's extraction, 3.107 ns on the flow's | release-1.0.1, 853a8dc |
| core_clk skew over registers and SRAM clock pins | <= 0.7 ns | 0.203 ns (sign-off); 0.262 ns over every sink on the sign-off's extraction, 0.299 ns on the flow's | release-1.0.1, 853a8dc |
| Timing loop, sample to phase update | <= 8 cycles | 7 cycles, held by an assertion in every bench run | release-1.0.1, 853a8dc |
| Outline, width 1.6 x height | 1.6 | die 2,981.5 x 1,863.4 um (1.600), 5,555,697 um2 within the goal of 5,500,000 to 5,612,000 | release-1.0.1, 853a8dc |
| Starting utilization | 46% | 46.0% at the floorplan, 50.7% routed | release-1.0.1, 853a8dc |
| Signals on met1 to met4, grid on met4 and met5 | | routing check passed with met4 as top signal layer | release-1.0.1, 853a8dc |
| Static IR drop per rail, fed at the met5 strap ends | <= 3% | 0.45% (8.1 mV) | release-1.0.1, 853a8dc |
| Cells | about 38,000 | 36,382 synthesized for release 1.0, and one more in the ECO's layout; 36,931 when the patched RTL is synthesized again | release-1.0.1, 853a8dc |
| DRC with density, and LVS | clean | 0 markers, LVS matched | release-1.0.1, 853a8dc |
| Hand-off views | built by the Makefile | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode, capture-skew report, scan description; LEF and Liberty equal to the committed ones | release-1.0.1, 853a8dc |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 31 checks on the ECO and 29 on release 1.0 (the lock check has nothing to compare in a clone and passed in the project, run eco-1) | release-1.0.1, 853a8dc |

The own checks read both the flow's extraction (`make layout`, `make eco-checks`) and the sign-off's (`make signoff`), and the table gives both where they differ. The core_clk trunk and the attempts that led to it are in run clock-tree-1. Not checked: the SRAM macros' timing beyond their typical-only views, 236 of 27,853 RTL compare points that rest on random cycles, the shift mode and the reset and pulse-width arcs in the timing models, and the netlist with supply pins in LVS. The register port relies on the requester keeping reg_req low during buf_rst_n and on the minimum widths of both resets, which the bench applies and no check of the layout can see.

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

It takes about six minutes (358 s from a fresh clone at commit a781be9). It runs the reference model's self-check, the sign-off of the sources, bench, coverage and mutants, the bench of ECO 1's patched copy and its failure on release 1.0's RTL, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the floorplan and scan targets), the equivalence of the placed netlist with the RTL, the early sign-off of the placed design, and the four-state reset check.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator (`make bench-simulator` in the team's simulator) |
| `make model` | regenerates the bench runs in tests/cases from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one stage of the flow each, restarting where its inputs changed |
| `make layout` | every stage to GDS, the layout pictures and the clock and capture-skew checks on the flow's extraction |
| `make views` | the hand-off views in build/handoff from the ECO's routed layout: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF and SDC at each corner, scan description and pin table |
| `make views-copy` | copies the abstract and the timing models into views/, where they are committed |
| `make eco` | ECO 1 on release 1.0's routed database: the patched copy of the RTL and runs, its bench and its failure on release 1.0's RTL, its synthesis, the layout script with fill and GDS, and the equivalence of its netlist with the patched RTL |
| `make eco-checks` | the layout, clock, scan-shift and reset checks on the ECO |
| `make signoff` | every stage of release 1.0 from a clean build to GDS, ECO 1, the views, the sign-off command on release 1.0 and on the ECO, and then the clock checks on the sign-off's extraction, the hand-off and the project's own checks on both |
| `make handoff` | the views, the per-lane capture-skew report from the sign-off's extraction, and the equivalence of the hand-off netlist with the RTL |
| `make signoff-excerpts RUN=name` | the worst paths and clock lines of a sign-off run into runs/reports |
| `make views-compare` | the timing models against the sign-off's timing of the same ports |

The project's own checks cover what the sign-off command does not measure: the per-lane capture skew at every corner and the clock insertion and skew (`scripts/check_capture_skew.tcl`, `scripts/check_clocks.tcl`, on the flow's extraction and again on the sign-off's), the views' pins, layers and corners (`scripts/handoff/check_views.py`), utilization, aspect, pins, macros and chains (`scripts/check_floorplan.tcl`), the scan shift through every chain (`scripts/scan_shift.py`) and the four-state reset check (`scripts/reset_unknowns.py`). Each is shown to fail on a bad input in the same make target. The block is flat, so flat timing across a hierarchy does not apply. A miss of one of these would stand in `signoff/pending` under a key without a colon; the command accepts only one list of open items, so the bench's items would stand there too.

`build/` holds everything that is built; it may be a link to a larger disk.
