Release 1.1
===========

Release 1.1 of ``rae`` is commit cce9ae5. It is a new implementation of release 1.0.1's function, with the canceller's partial sums and the loop step restructured, ECO 1 in the RTL, clock gates on the tap banks, constraints that hold scan_en and test_mode at 0 in mode ``func``, repairs in both modes, and the last hold repair after the last change to the clocks. It was built from a clean clone of that commit, placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` and ``make views-compare``. The sign-off gave SIGNOFF PASS at the release bars with nothing open, and the own checks, the hand-off and the comparison of the views passed on the same build. The check lines are in runs/reports/release-1.1.txt, and the worst paths and clock lines in release-1.1-paths.txt and release-1.1-clocks.txt.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rae: 31 passed; not applicable: frozen, levels, faults

The lock check found the project's copies of the locked files unchanged and no open item. The rebuilt check found the committed abstract and timing models equal to those that the release built. The goals check holds the job's targets of cell area and power beside the locked outline goal, and the record check found every main figure within 2% of runs/signoff.csv, which a partial sign-off of the same layout in the project had written. The final DEF in the clone is the same to the byte as that of the project's own build.

The release took 86 minutes from the start of ``make signoff`` to the end of ``make views-compare``, with a CI run and a unit bench sharing the machine for part of it. The layout took 18 minutes and the sign-off command 57, most of it in DRC (3,404 s), which runs beside the other checks.

Figures
-------

Release 1.0.1's figures are those of its run (commit 853a8dc, ECO 1's layout) and of run area-1 on the same build.

========================================================== ============================= =============================
Figure                                                     Release 1.0.1                 Release 1.1
========================================================== ============================= =============================
throughput, samples per core_clk cycle                     4.0                           4.0
setup slack, func and shift, ss_100C_1v60                  +0.115 ns, +0.615 ns          +0.056 ns, +1.474 ns
hold slack, func and shift, ff_n40C_1v95                   +0.113 ns, +0.113 ns          +0.172 ns, +0.172 ns
core_clk insertion (mean) and skew, sign-off               3.158 ns, 0.203 ns            3.231 ns, 0.217 ns
latest core_clk sink and skew, sign-off's extraction       3.264 ns, 0.262 ns            3.362 ns, 0.301 ns
the same on the flow's extraction                          3.107 ns, 0.299 ns            3.161 ns, 0.325 ns
rx_clk latest sink, sign-off's extraction                  1.068 ns (rx_clk1)            1.119 ns (rx_clk1)
per-lane capture skew, worst lane and corner               0.132 ns (lane 3, slow)       0.061 ns (lane 3, slow)
timing loop, sample to phase update                        8 cycles                      8 cycles
power at the workload, static IR drop                      166.9 mW, 0.45%               151.6 mW, 0.45%
die, utilization routed                                    2,981.5 x 1,863.4 um, 50.7%   the same, 49.6%
standard-cell area, sign-off                               602,288 um2                   541,294 um2
standard cells placed, synthesized                         52,726, 36,382                46,456, 38,394
line and branch coverage                                   98.9%, 97.1%                  98.3%, 96.5%
mutants caught, all and control                            28 of 30, 17 of 20            26 of 30, 17 of 20
DRC markers (density included), LVS                        0, matched                    0, matched
========================================================== ============================= =============================

The latest sink and the skew over every register and SRAM clock pin come from the project's clock check. The timing loop closed in 8 cycles in both releases. Release 1.0.1's README gave 7, counting from the phase read to the update and leaving out the delay register that holds the plan's spare eighth cycle. The per-lane capture skew is the worst spread of the hand-off's capture-skew report, which reads the sign-off's extraction.

Targets of the job
------------------

=========================================== ============= ============================= ============
Figure                                      Release 1.0.1 Target                        Release 1.1
=========================================== ============= ============================= ============
placed WNS before repair, ss_100C_1v60      -2.687 ns     at least -0.625 ns            -0.280 ns
routed standard-cell area                   602,288 um2   at most 542,059 um2 (-10%)    541,294 um2 (-10.1%)
workload power, sign-off                    166.9 mW      at most 158.5 mW (-5%)        151.6 mW (-9.2%)
=========================================== ============= ============================= ============

The placed WNS comes from CI's check of the same RTL and flow (``make ci``, the database after the electrical repair, func constraints, ideal clocks), which run place-3 describes. Every target of release 1.0.1 holds as well, as the table above shows.

Area by step
------------

``scripts/area_breakdown.py`` split both layouts by the step of the flow that added each cell, as run area-1 describes. Release 1.1's tables were taken from the project's own build of commit cce9ae5, whose final DEF equals the release's, and its sign-off run with --record.

============================================ ================== ==================
Class (um2)                                  Release 1.0.1      Release 1.1
============================================ ================== ==================
synthesized logic                            406,280 (36,382)   421,146 (38,394)
scan flop replacement                        56,455             58,484
electrical repair at placement               70,814 (8,233)     42,012 (4,282)
setup repair at placement                    37,012 (6,135)     -4,984 (1,137)
clock tree                                   18,197 (982)       16,545 (963)
repairs after the tree and after routing     10,703 (117)       4,028 (564)
antenna diodes and buffers                   1,557 (285)        2,695 (522)
other steps (ports, ties, lanes, trunk, ECO) 1,270 (592)        1,369 (594)
total, as the sign-off counts it             602,288 (52,726)   541,294 (46,456)
============================================ ================== ==================

Cell counts are in parentheses and are net of removed cells. The repairs after routing include the last repair on the routed layout, and the other steps are the port buffers, tie cells, chain outputs, lane delay cells, the trunk's routed balance and ECO 1. Setup repair at placement now gives back more area than it adds: it inserted 2,764 cells and removed 1,627, and its 3,707 resized cells lost 4,501 um2, because the placement is within 0.28 ns of the period before it and every repair spends slack beyond its margin of 0.05 ns. Release 1.0.1's repair inserted 11,110 cells, removed 4,975 and grew 9,755. The repair cells left in the routed layout, by the names that the repairs give them:

======================================= ============= ===========
Repair cells in the routed layout       Release 1.0.1 Release 1.1
======================================= ============= ===========
slew buffers (load_slew)                5,219         2,974
setup rebuffering (rebuffer)            7,347         2,295
restructured gates (remap)              4,053         413
capacitance buffers (max_cap)           175           297
port buffers                            425           473
hold and antenna buffers                274           825
total                                   17,493        7,277
======================================= ============= ===========

The hold buffers rose from 107 to 532, because the last repair on the routed layout holds a hold margin of 0.15 ns in both modes (run clock-tree-1). Synthesized logic grew by 14,867 um2: the canceller by 11,981 um2 (its copies of the neighbor history and the cycle-3 terms) and the channel state by 3,126 um2 (the three phase sums), with the rest spread thinly.

Power by class
--------------

========================================= ============= ===========
Class (mW)                                Release 1.0.1 Release 1.1
========================================= ============= ===========
macros, from their Liberty                31.072        22.180
macros, ``macro_mw`` added                52.000        52.000
clock network                             21.004        19.624
registers                                 31.035        32.805
combinational logic                       31.834        24.960
leakage (in the classes above)            0.112         0.112
total                                     166.946       151.570
========================================= ============= ===========

The macros fell by 8.9 mW because the tap banks' clocks now stop when no port is enabled: bank A drew 4.436 mW and now draws 0.018 mW, its leakage, and bank B 4.436 mW and now 0.031 mW, since its clock runs in 0.3% of the workload. The delay banks are unchanged at 2.77 mW each. Combinational logic lost 6.9 mW with the repair buffers (slew, rebuffer and restructured cells drew 20.8 mW in release 1.0.1 and 10.3 mW now), and the clock network 1.4 mW with a smaller tree. Registers rose by 1.8 mW with 324 more flops. The sign-off still adds the specification's 52 mW for the macros on top of their Liberty figures, as run area-1 explains.

Power recovery
--------------

Each change for power names the report that gave its reason:

- The tap banks hang on four clock gates, one for each port, enabled only in the cycles that enable the port (run area-1, where the macro table showed 8.87 mW of tap-bank clock at 0.0% and 0.3% port enables). It saved 8.82 mW.
- Every repair after placement spends slack beyond its margin for area and power (``set_opt_config -spend_slack``), which takes part of the setup repair's area back (table above).
- The router's power recovery (``make power-trial``, on the routed database of commit cce9ae5 with the flow's extraction, at the flow's margin of 0.05 ns against a worst slack of +0.057 ns) resized, inserted and removed nothing. Its own power report, with default activity, read 0.151 W before and 0.150 W after, the difference being in the switching of clock nets with no cell changed. It is therefore not part of the flow.

Not changed, with the reason:

- The delay banks' read ports are enabled in every cycle that their engine's clock runs, and run area-1 estimates that about 2% of cycles read nothing. Under the SRAM Liberty an enable costs nothing, because the macros draw the same energy on every clock edge whatever the enables, so only a stopped clock would save power, and the engine gates already stop it.
- 3,007 registers sit on ungated clocks, with about 7.6 mW of clock-pin power (estimate, run area-1). Most of them are in the lane receivers (1,676) and the lane aligner (477), which work whenever their lane is enabled, and the rest are spread over the buffer pass-through, the register port and the servo decoder. Gating them was not tried, since the power target was met without it.

Views
-----

``make handoff`` built the views of release 1.1's layout into build/handoff of the clone and proved the hand-off netlist equal to the RTL. The abstract keeps release 1.0.1's outline, pins, straps and obstructions, and only the antenna figures of its pins changed with the new routing. The timing models differ from release 1.0.1's throughout, since the layout is new. ``make views-compare`` held the timing models against the sign-off's timing of the same ports:

.. code-block:: text

   model less sign-off: at most 49 ps, 49 ps without the setup of scan_en
   flat less sign-off: at most 0 ps, 0 ps without the setup of scan_en
   model-on-sign-off less sign-off: at most 49 ps, 49 ps without the setup of scan_en

Every port group agrees within 7 ps at every corner but the setup of bm_in, where the model gives 49 ps less slack than the sign-off at ss_100C_1v60, 26 ps at tt_025C_1v80 and 11 ps at ff_n40C_1v95. A model written from the sign-off's own parasitics differs by the same amount, so the difference lies in how the model folds bm_in's paths into its arcs, not in the extraction, and it is on the safe side. scan_en and test_mode are held at 0 in mode ``func``, so neither the sign-off nor the models time them there, and the scan_en setup gap of release 1.0.1 (0.32 to 0.99 ns) is gone.

What failed or went unchecked
-----------------------------

- Four mutants survived the sign-off's mutation check among 30 drawn over all modules, against two in release 1.0.1, and the check passed at 86.7% with a bar of 85%. Three are in the loop step's saturation of the frequency, which no top-level run reaches because it needs a tape about 50% off the sample rate. A unit bench of the channel state (``make loop-saturation``, in CI, added after this commit) drives the frequency into both limits and fails on each of the three. The fourth holds the clock gate of tap bank A's port 1 open, which changes only power. The specification's section Verification lists all survivors with their reasons.
- The same saturation code and the 8-bit saturations of the interpolator and canceller are the lines and branches that the top-level runs leave uncovered (98.3% and 96.5%).
- Global routing ended with an overflow of 40 tracks on 40 gcell edges, against 4 in release 1.0, and detailed routing then finished with no violation. Where the overflow lies was not examined.
- As in release 1.0.1, the SRAM macros have typical timing views only, the RTL check rests on 20,000 random cycles for some compare points (324 of 28,829 in the interpolator's products, against 236 of 27,853), the timing models hold mode ``func`` alone without the recovery, removal and pulse-width arcs, and the netlist with supply pins was not run through LVS.
- The equivalence of the loop step before and after its restructure was proven on the channel state alone in run place-3, outside CI. The canceller's restructure has no such proof, since its new registers hold values that the old one never formed. It rests on the review's 200,000 cycles of the old and new canceller side by side (design review C1 to C5) and on the bench.
