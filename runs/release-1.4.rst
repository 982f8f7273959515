Release 1.4
===========

Release 1.4 of ``rae`` mends two faults of the lane FIFO's read side in the RTL (run lane-fifo-1) and lays the block out again on an outline that holds the 10 ns netlist within the requirements' starting utilization of 46%. The clock structure, the flow's settings, the spare cluster plan and the constraints' values are those of release 1.3.1. The constraints' comments on the lane crossings and the sign-off's crossing entries now say what each crossing ends on.

Outline
-------

The floorplan check had held the starting utilization to 46.0% +- 0.5% until the 10 ns netlist gave 46.6% on the outline frozen at RTL freeze (run grade-1). The band was then widened to 45.5% to 48.0%, and the README called the outline "fixed at 46% for the 10 ns netlist". The band is restored. Release 1.4's netlist, 41,017 cells and ten macros with 2,539,560 um2 between them, gives 46.76% on the old core of 2,949.06 x 1,841.44 um, so the check fails there. The locked limits keep the die area within 1% of the RTL freeze die (5,500,000 to 5,612,000 um2), and with the 10 um core margins that leaves room for 680 rows. The core is therefore 2,963.78 x 1,849.6 um (6,443 sites by 680 rows, 1.602 times as wide as tall) in a die of 2,992.96 x 1,870.6 um (5.599 mm2, exactly 1.6). The floorplan stage reports 46.3%, and the check gives 46.33%. Macros, pins, straps, regions and spare clusters follow the outline by the rules that placed them, so the macro gaps grow from 76.7 um to 80.5 um and the pins move by up to 9.66 um along their edges. ``make floorplan-check-fails`` shows the restored band failing on a netlist with one delay bank more (51.52%).

=============================== ================================= =================================
Figure                          Release 1.3.1's outline           Release 1.4's outline
=============================== ================================= =================================
die                             2,981.46 x 1,863.415 um           2,992.96 x 1,870.6 um
core                            2,949.06 x 1,841.44 um, 677 rows  2,963.78 x 1,849.6 um, 680 rows
starting utilization, 10 ns     46.76% (release 1.4's netlist)    46.33%
floorplan check band            45.5% to 48.0%                    46.0% +- 0.5%
=============================== ================================= =================================

The sign-off's IR feed points, which scripts/power_sources.py writes into signoff/rae.common.toml from the final DEF, had stayed those of the old die at first. They still lay on the wider straps, so the IR check passed on them, and the new top VDD strap was fed nowhere. Written again from the new DEF, they give 0.66% and 0.54% on VDD at 100 and 80 MHz, against 0.65% and 0.53% on the old points.

Release run
-----------

The run was made at commit fa7e6ad from a clean clone placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make views-compare views-compare-fails``, in 61 minutes. Its final DEF is byte-identical to the candidate's, from which the committed views were written (commit b2d34a4), and its abstract and models are equal to the committed ones.

The sign-off command
~~~~~~~~~~~~~~~~~~~~

Both configurations gave SIGNOFF PASS at the release bars, with 31 checks passed each and frozen, levels and faults not applicable. Lock, rebuilt, record and goals passed in both.

.. code-block:: text

   signoff/rae.toml (80 MHz)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 178 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rae: 31 passed; not applicable: frozen, levels, faults

   signoff/rae_100.toml (100 MHz)
   SIGNOFF PASS rae_100: 31 passed; not applicable: frozen, levels, faults

runs/reports/release-1.4-80.txt and release-1.4-100.txt hold every check line of each configuration and every item of its slack, electrical and constrained checks, written by scripts/release_excerpt.py from the run's console output and report.json.

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran every own check in the release clone, and every one passed. Each check that must fail on a bad input failed on it, and make signoff, make handoff and make views-compare views-compare-fails ended with exit 0. runs/reports/release-1.4-own.txt holds their lines.

=============================================== ==========================================
Check                                           Result, release-1.4 at fa7e6ad
=============================================== ==========================================
core_clk latest sink, flow's extraction         3.120 ns, against 3.5 ns and the target 3.2 ns
core_clk latest sink, sign-off's extraction     3.192 ns
core_clk mean, sign-off's extraction            3.063 ns, release 1.2.1 3.029 ns
core_clk skew, flow's and sign-off's extraction 0.328 ns and 0.210 ns, against 0.7 ns and the target 0.35 ns
rx_clk latest sink, sign-off's extraction       1.032 ns (rx_clk1), against 3.0 ns
capture skew, worst lane, flow's extraction     0.075 ns (lane 0, slow)
capture skew, hand-off report, sign-off's       0.071 ns (lane 0, slow)
timing models against the sign-off              6,240 figures within 5 ps of the sign-off or below it
views-compare-fails                             failed on the hold arc 20 ps smaller, missing timing and an unread figure
scan shift, reset unknowns, views, powered      passed
netlist, hand-off netlist against the RTL
=============================================== ==========================================

Before the release run
----------------------

On the candidate layout the whole command ran at both grades without --only and with --record, and gave SIGNOFF PASS with 30 checks each (not applicable: frozen, levels, faults and record), and every own check passed in a ``make`` of the same targets (runs/reports/release-1.4-whole-80.txt and -100.txt). The first 100 MHz run failed the lock check, because the target ``lane-fifo-fails`` had been added to tb/bench.mk, which is locked. It moved into tests/bench/lane_fifo.mk, and the second run passed.

Release 1.3.1 against 1.4
-------------------------

=============================================== ========================= =========================
Figure                                          Release 1.3.1 (e64d12e)   Release 1.4 (fa7e6ad)
=============================================== ========================= =========================
sign-off at the release bars, both grades       SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
starting utilization                            46.76%, band 45.5 to 48%  46.33%, band 46.0 +- 0.5%
die                                             2,981.46 x 1,863.415 um   2,992.96 x 1,870.6 um
setup func, 100 / 80 MHz                        +0.301 / +1.105 ns        +0.253 / +1.116 ns
shift, worst (test_mode recovery)               +1.205 ns                 +0.326 ns
hold at ff, both modes                          +0.171 ns                 +0.171 ns
core_clk latest sink, sign-off's / flow's       3.190 / 3.076 ns          3.192 / 3.120 ns
core_clk mean, sign-off's                       3.051 ns                  3.063 ns
core_clk skew, sign-off's / flow's              0.251 / 0.279 ns          0.210 / 0.328 ns
rx_clk latest sink                              1.118 ns                  1.032 ns
capture skew, sign-off's / flow's               0.066 / 0.072 ns          0.071 / 0.075 ns
timing models against the sign-off              within 5 ps               within 5 ps
IR drop, 100 / 80 MHz                           0.66% / 0.54%             0.66% / 0.54%
power, 100 / 80 MHz                             193.3 / 156.7 mW          192.5 / 156.0 mW
standard-cell area, routed                      586,509 um2               585,637 um2
spare flops, clusters with gates only           124, 34                   118, 37
global-route overflow                           1 track                   1 track
placed WNS before repair, 10 ns                 +0.110 ns                 +0.181 ns
=============================================== ========================= =========================

The worst shift path is the release of test_mode through the core reset's buffer tree to u_reg_port.ki[1], the LOOP copy beside engine 1, which arrives 9.97 ns after the pin against the bound of 10 ns. In release 1.3.1 the worst was a lane's reset at +1.205 ns. The tree is built by the electrical repair, not balanced, and its longest branch moved with the placement. The worst functional setup path at 100 MHz is engine 2's coefficient h3 into its product register (+0.253 ns). The latest core_clk sink is again a small register group padded by the routed balance, tap north_3 with three registers and four spare flops, 0.05 ns after the latest engine register.

Not checked
-----------

The metal-only trial (``make spare-trial``) did not run on this layout. Its frozen list names release 1.3.1's cells, so it stays in the tree and runs at commit e64d12e. No check compares the sign-off's IR feed points with the final layout, which is how the stale points went unseen. The crossing read pointer's single steps rest on the assertion read_pointer_steps in RTL simulation.
