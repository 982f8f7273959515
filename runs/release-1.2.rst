Release 1.2
===========

Release 1.2 of ``rae`` is commit 1c9212b. It adds the 100 MHz grade to release 1.1's 80 MHz grade, with one layout for both: the RTL restructured where the placed design missed 10 ns (runs grade-1 and grade-2), constraints that take each grade's periods from the sign-off's configuration, the reference model's cases at both grades, and a flow that closes the layout at 100 MHz (runs overflow-1 and closure-100). It was built from a clean clone of that commit, placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` and ``make views-compare``. ``make signoff`` ran the sign-off with both configurations, signoff/rae.toml at 80 MHz and signoff/rae_100.toml at 100 MHz, one after the other on the same layout. The check lines are in runs/reports/release-1.2.txt, and the worst paths and clock lines of each grade in release-1.2-paths.txt and release-1.2-clocks.txt.

The sign-off command gave SIGNOFF PASS at the release bars with both configurations, and its lock check found no open item. The project's own clock check failed on the core_clk skew at both grades, as below, so release 1.2 is not signed off in full at either grade. The command's check lines:

.. code-block:: text

   signoff/rae.toml (80 MHz)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  slack        48 of 48 items passed, 608 s
   PASS  clocks       40 of 40 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 3478 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rae: 31 passed; not applicable: frozen, levels, faults

   signoff/rae_100.toml (100 MHz)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  clocks       40 of 40 items passed, 912 s
   PASS  drc          3 of 3 items passed, 3582 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rae_100: 31 passed; not applicable: frozen, levels, faults

The lock check found the project's copies of both locked limits files and of the bench unchanged and no open item. The rebuilt check of each configuration found the committed abstract and timing models equal to those that the release built, and the record check found every main figure of each grade within 2% of runs/signoff.csv, which partial sign-offs of the same layout in the project had written. The goals of each configuration are the locked throughput and die. The final DEF in the clone is the same to the byte as that of the project's build of commit f4f4ac7, whose flow the release commit keeps.

``make signoff`` ended with an error, because the project's own clock check failed on the core_clk skew (1.119 ns on the flow's extraction, 1.042 ns on the sign-off's, against 0.7 ns, run closure-100). That failure stopped the checks behind it in the same make call: the capture-skew checks on the flow's extraction and the floorplan check of the layout checks, and the scan shift and reset checks after the sign-off's clock check. The capture-skew, scan shift and reset checks were then run by hand in the same clone and passed, and the recipes now run every check before they fail. The floorplan check of the routed layout was not run in the release. It passed in CI on the placed design of the same RTL and flow. ``make handoff`` and ``make views-compare`` passed.

The release took 141 minutes from the start of ``make signoff`` to the end of ``make views-compare``. The layout took 20 minutes, the sign-off at 80 MHz 59 and the one at 100 MHz 60, most of each in DRC (3,582 s at 100 MHz), which runs beside the other checks.

Figures
-------

Release 1.1's figures are those of run release-1.1 (commit cce9ae5), which signed off at 80 MHz alone. Where release 1.2 gives one figure, it holds at both grades.

================================================= ============================ ============================ ============================
Figure                                            Release 1.1 (80 MHz)         Release 1.2 at 80 MHz        Release 1.2 at 100 MHz
================================================= ============================ ============================ ============================
throughput, samples per core_clk cycle            4.0                          4.0                          4.0
setup slack, func and shift, ss_100C_1v60         +0.056 ns, +1.474 ns         +1.270 ns, +0.263 ns         +0.244 ns, +0.263 ns
hold slack, func and shift, ff_n40C_1v95          +0.172 ns, +0.172 ns         +0.171 ns, +0.171 ns         +0.171 ns, +0.171 ns
core_clk insertion (mean) and skew, sign-off      3.231 ns, 0.217 ns           3.194 ns, 0.233 ns           the same
latest core_clk sink and skew, sign-off's         3.362 ns, 0.301 ns           3.301 ns, 1.042 ns           the same
extraction
the same on the flow's extraction                 3.161 ns, 0.325 ns           3.191 ns, 1.119 ns           the same
rx_clk latest sink, sign-off's extraction         1.119 ns (rx_clk1)           1.148 ns (rx_clk1)           the same
per-lane capture skew, worst lane and corner      0.061 ns (lane 3, slow)      0.071 ns (lane 2, slow)      the same
timing loop, sample to phase update               8 cycles                     8 cycles                     8 cycles
power at the workload, static IR drop             151.6 mW, 0.45%              158.6 mW, 0.56%              195.7 mW, 0.67%
die, utilization routed                           2,981.5 x 1,863.4 um, 49.6%  the same, 50.2%              the same
standard-cell area, sign-off                      541,294 um2                  574,432 um2                  the same
standard cells placed, synthesized                46,456, 38,394               48,422, 40,763               the same
placed WNS before repair at 10 ns                 -0.933 ns (run grade-1)      +0.093 ns (CI)               the same
global-route overflow before detailed routing     40 tracks                    13 tracks                    the same
line and branch coverage                          98.3%, 96.5%                 98.8%, 97.1%                 the same
mutants caught, all and control                   26 of 30, 17 of 20           26 of 30, 17 of 20           the same
DRC markers (density included), LVS               0, matched                   0, matched                   0, matched
timing models against the sign-off, worst port    49 ps (bm_in setup)          40 ps (bm_in setup)          the same
================================================= ============================ ============================ ============================

The latest sink and the skew over every register and SRAM clock pin come from the project's clock check, and the sign-off's own skew (0.233 ns) is its spread at the port registers. Release 1.2's skew comes from the delay banks' write clocks, which the tree builder drives up to 1.1 ns before the registers (run closure-100). The per-lane capture skew is the worst spread of the hand-off's capture-skew report, which reads the sign-off's extraction, and the flow's extraction gave 0.078 ns for lane 2 at the slow corner. One layout serves both grades, so every figure of the layout is the same at both, and only those that depend on the period (setup in mode func, power and IR drop) differ.

Targets of the job
------------------

=========================================== ============= ============================= ==============================
Figure                                      Release 1.1   Target                        Release 1.2
=========================================== ============= ============================= ==============================
placed WNS before repair at 10 ns,          -0.933 ns     at least -0.5 ns              +0.093 ns
ss_100C_1v60
sign-off at 100 MHz, both modes, release    none          SIGNOFF PASS                  SIGNOFF PASS
bars
sign-off at 80 MHz, both modes, release     SIGNOFF PASS  SIGNOFF PASS                  SIGNOFF PASS
bars, same layout
global-route overflow before detailed       40 tracks     0                             13 tracks, missed (best of
routing                                                                                 three attempts: 1)
timing loop, sample to phase update         8 cycles      at most 8 cycles              8 cycles
die and pins                                2,981.5 x     the same                      the same (abstract's outline,
                                            1,863.4 um                                  pins and met5 straps equal)
=========================================== ============= ============================= ==============================

Of the project's own targets at both grades, core_clk insertion (3.301 ns, at most 3.5 ns), rx_clk insertion (1.148 ns, at most 3.0 ns) and the per-lane capture skew (0.071 ns, at most 0.6 ns) hold, and the core_clk skew (1.042 ns, at most 0.7 ns) misses. Run closure-100 gives the three attempts at the skew and the three at the overflow, and their best figures.

Area by step
------------

``scripts/area_breakdown.py`` split the layout by the step of the flow that added each cell, as run area-1 describes, on the project's build of commit f4f4ac7, whose final DEF equals the release's to the byte, and its partial sign-off runs with --record. The area is the same at both grades, since the layout is one.

============================================ ================== ==================
Class (um2)                                  Release 1.1        Release 1.2
============================================ ================== ==================
synthesized logic                            421,146 (38,394)   443,891 (40,763)
scan flop replacement                        58,484             61,728
electrical repair at placement               42,012 (4,282)     41,816 (4,236)
setup repair at placement                    -4,984 (1,137)     0 (0)
clock tree                                   16,545 (963)       18,942 (1,236)
repairs after the tree and after routing     4,028 (564)        6,298 (1,064)
antenna diodes and buffers                   2,695 (522)        3,064 (631)
other steps (ports, ties, lanes, trunk)      1,369 (594)        -1,307 (492)
total, as the sign-off counts it             541,294 (46,456)   574,432 (48,422)
============================================ ================== ==================

Cell counts are in parentheses and are net of removed cells. Synthesized logic grew by 22,745 um2, most of it in the channel state (its staging register, the explicit carry-save sums and the loop's fourth copy of kp and ki) and in the canceller (the registered Booth digits and the earlier neighbor's term), and synthesis for 10 ns drew faster and larger cells throughout. The channel state now takes 45.1% of the synthesized area and the canceller 20.8%. The placement needed no setup repair, since it met 10 ns before repair (run grade-2), and the last repair on the routed layout added more than in release 1.1, because it keeps 0.25 ns of setup in hand at 10 ns.

Power by class
--------------

The workload is the same run at both grades, written at each grade's periods, so its activity per cycle is the same and its power scales with the clock.

========================================= ============= ============= =============
Class (mW)                                Release 1.1   Release 1.2   Release 1.2
                                          (80 MHz)      (80 MHz)      (100 MHz)
========================================= ============= ============= =============
macros, from their Liberty                22.180        22.174        27.668
macros, ``macro_mw`` added                52.000        52.000        65.000
clock network                             19.624        23.121        28.560
registers                                 32.805        34.905        43.026
combinational logic                       24.960        26.364        31.448
leakage (in the classes above)            0.112         0.112         0.112
total                                     151.570       158.565       195.702
========================================= ============= ============= =============

At 80 MHz the layout draws 7.0 mW more than release 1.1. The clock network rose by 3.5 mW with 273 more clock cells, the registers by 2.1 mW with 515 more flops (9,846 against 9,331) (the canceller's digits and the loop's stage), and the combinational logic by 1.4 mW. The 100 MHz figures are those of 80 MHz scaled by 1.25 but for leakage, and the locked limits add 65 mW for the macros in place of 52 mW. The sign-off's figures come from the partial runs of the project's build (record of both configurations) and equal those of the release.

Views
-----

``make handoff`` built the views of release 1.2's layout into build/handoff of the clone, with the SDC of mode func at each corner for each grade (rae_func_80_CORNER.sdc and rae_func_100_CORNER.sdc) and of mode shift at each corner, and proved the hand-off netlist equal to the RTL. The abstract keeps release 1.1's outline, pins, straps and obstructions, and only the antenna figures of its pins changed with the new routing. The timing models hold no period, so one set serves both grades. ``make views-compare`` held them against the sign-off's timing of the same ports at 100 MHz:

.. code-block:: text

   model less sign-off: at most 40 ps, 40 ps without the setup of scan_en
   flat less sign-off: at most 0 ps, 0 ps without the setup of scan_en
   model-on-sign-off less sign-off: at most 40 ps, 40 ps without the setup of scan_en

Every port group agrees within 6 ps at every corner but the setup of bm_in, where the model gives 40 ps less slack than the sign-off at ss_100C_1v60, 19 ps at tt_025C_1v80 and 7 ps at ff_n40C_1v95, on the safe side as in release 1.1.

What failed or went unchecked
-----------------------------

- The project's own clock check failed on the core_clk skew at both extractions, as above. A balance of the trunk on the registers met it after the release had started and is not in main (run closure-100).
- Global routing left 13 tracks of overflow on 13 gcell edges, each one track over with free tracks. Detailed routing finished without a violation.
- The floorplan check of the routed layout did not run in the release, and the capture-skew checks on the flow's extraction, the scan shift and the reset checks ran by hand after it, in the same clone.
- The canceller, the channel state and the lane aligner changed their registers, so their equivalence with release 1.1 rests on side-by-side runs and the bench. The read-address change was proved with the equivalence checker outside CI (run grade-2).
- Seven mutants survived at each grade (four of 30 over all modules, three of 20 in control logic), for the reasons in the specification's Verification section. The figure counts the one at the tap bank's port-1 clock gate, which a unit bench catches, and the one of engine 3's last visit, which the canceller's side-by-side run catches.
- Not checked, as in release 1.1: the shift mode and the reset and pulse-width arcs in the timing models, the netlist with supply pins in LVS, the SRAMs beyond their typical views, and 262 of 30,374 RTL compare points that rest on 20,000 random cycles in the sign-off's RTL check.
- The sign-off adds the locked limits' assumed macro power (52 mW at 80 MHz, 65 mW at 100 MHz) to the SRAM Liberty's own figure, so power and IR drop are pessimistic.
