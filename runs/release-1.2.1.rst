Release 1.2.1
=============

Release 1.2.1 of ``rae`` is commit 999b88a. It is a new layout of release 1.2's RTL, in which each delay bank's far clock pin has a clock branch of its own from its engine's gate (run clock-2), so that the core_clk skew over registers and SRAM clock pins is back within its target at both grades. The RTL, the bench, the locked files, the die, the pins and the met5 straps are those of release 1.2. The release was built from a clean clone of that commit, placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` and ``make views-compare``. ``make signoff`` ran the sign-off with signoff/rae.toml at 80 MHz and signoff/rae_100.toml at 100 MHz, one after the other on the same layout, and the project's own checks before and after them. The check lines are in runs/reports/release-1.2.1.txt, and the worst paths and clock lines of each grade in release-1.2.1-100-paths.txt, release-1.2.1-100-clocks.txt and the same for 80 MHz.

The sign-off command
--------------------

Both configurations gave SIGNOFF PASS at the release bars. The lock check found the project's copies of the locked files unchanged and every row of signoff/pending allowed, and the one row there, the global-route overflow, is the project's own and does not hold a check of the command open:

.. code-block:: text

   signoff/rae.toml (80 MHz)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        48 of 48 items passed, 464 s
   PASS  clocks       40 of 40 items passed, 855 s
   PASS  drc          3 of 3 items passed, 2764 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rae: 31 passed; not applicable: frozen, levels, faults

   signoff/rae_100.toml (100 MHz)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        48 of 48 items passed, 390 s
   PASS  clocks       40 of 40 items passed, 745 s
   PASS  drc          3 of 3 items passed, 2694 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rae_100: 31 passed; not applicable: frozen, levels, faults

The rebuilt check of each configuration found the committed abstract and timing models equal to those that the release built, and the record check found every main figure of each grade within its margin of runs/signoff.csv, which the partial sign-offs of the same layout in run clock-2 had written. The final DEF in the clone is the same to the byte as that of the project's build of commit 64c133c, whose flow the release commit keeps.

The project's checks
--------------------

``make signoff`` ran every own check and ended without an error. Each check's lines are in runs/reports/release-1.2.1.txt. Every check passed, and each of the checks that must fail on a bad input failed on it:

========================================================= ========================================================
Check                                                     Result
========================================================= ========================================================
core_clk and rx_clk insertion and skew, flow's extraction core_clk 3.013 ns and 0.268 ns, rx_clk latest 0.970 ns
the same on the sign-off's extraction                     core_clk 3.127 ns and 0.222 ns, rx_clk latest 0.986 ns
per-lane capture skew, flow's extraction, three corners   0.065 ns at most (lane 0, slow)
per-lane capture skew, sign-off's extraction (hand-off)   0.066 ns at most (lane 0, slow)
floorplan, pins, macros and scan chains, routed layout    13,078 passed, 0 failed
views' pins, layers, supplies and corners                 passed, 529 signal pins
scan shift through every chain of the final netlist       passed, chains of 375 to 716 flops
four-state reset check                                    passed, every control output known 4 cycles after reset
hand-off netlist against the RTL                          equivalent
the checks on their bad inputs                            each failed: a far clock leaf, a far capture flop, a cut
                                                          chain, a flop held out of the shift, a slot counter
                                                          without reset
========================================================= ========================================================

Release 1.2.1 is therefore signed off at both grades: the command gave SIGNOFF PASS at the release bars with each configuration, and every own check passed.

Figures
-------

======================================================== ======================= ======================= =======================
Figure                                                   Release 1.2             Release 1.2.1           Release 1.2.1
                                                         (100 / 80 MHz)          at 100 MHz              at 80 MHz
======================================================== ======================= ======================= =======================
throughput, samples per core_clk cycle                   4.0 / 4.0               4.0                     4.0
setup slack, func, ss_100C_1v60                          +0.244 / +1.270 ns      +0.243 ns               +1.156 ns
setup slack, shift, ss_100C_1v60                         +0.263 / +0.263 ns      +0.940 ns               +0.940 ns
hold slack, func and shift, ff_n40C_1v95                 +0.171 ns               +0.169 ns               +0.169 ns
core_clk skew, own check, sign-off's extraction          1.042 ns                0.222 ns                the same
the same on the flow's extraction                        1.119 ns                0.268 ns                the same
core_clk latest sink, sign-off's and flow's extraction   3.301 ns, 3.191 ns      3.127 ns, 3.013 ns      the same
core_clk mean arrival and skew by the sign-off           3.194 ns, 0.233 ns      3.029 ns, 0.215 ns      the same
core_clk port registers from the mean arrival            0.120 ns                0.100 ns                the same
worst clock slew at tt_025C_1v80                         104.87 ps               110.95 ps               the same
rx_clk latest sink, sign-off's extraction                1.148 ns (rx_clk1)      0.986 ns (rx_clk3)      the same
per-lane capture skew, worst lane and corner             0.071 ns (lane 2, slow) 0.066 ns (lane 0, slow) the same
timing loop, sample to phase update                      8 cycles                8 cycles                8 cycles
power at the workload                                    195.7 / 158.6 mW        192.8 mW                156.2 mW
static IR drop, worst rail                               0.67% / 0.56%           0.67% (12.1 mV)         0.55% (10.0 mV)
die, utilization routed                                  2,981.5 x 1,863.4 um,   the same, 50.1%         the same
                                                         50.2%
standard-cell area, sign-off                             574,432 um2             571,856 um2             the same
standard cells placed, synthesized                       48,422, 40,763          48,069, 40,763          the same
placed WNS before repair at 10 ns                        +0.093 ns (CI)          +0.093 ns (CI)          the same
global-route overflow before detailed routing            13 tracks               4 tracks                the same
line and branch coverage                                 98.8%, 97.1%            98.8%, 97.1%            the same
mutants caught, all and control                          26 of 30, 17 of 20      26 of 30, 17 of 20      the same
DRC markers (density included), LVS                      0, matched              0, matched              0, matched
timing models against the sign-off, worst port           40 ps (bm_in setup)     39 ps (bm_in setup)     the same
======================================================== ======================= ======================= =======================

The core_clk skew and latest sink come from the project's clock check over every register and SRAM clock pin, and the sign-off's own skew is its spread at the port registers. At the fast corner the same check read 0.181 ns on the sign-off's extraction, where release 1.2 read 0.452 ns (run clock-2). The setup of mode shift rose from +0.263 ns to +0.940 ns. Its worst path in both releases is one of the input ports' delay limits in scan shift, from core_rst_n to u_lane_align.lane_running[0] in release 1.2 and from test_mode to u_reg_port.kp[1] now. Why the path from core_rst_n gained 0.68 ns was not traced. At 80 MHz the setup of mode func fell from +1.270 ns to +1.156 ns, as each bank's read data now starts with the registers' clock rather than up to 0.95 ns before it. One layout serves both grades, so only setup in mode func, power and IR drop differ between them.

Targets of the job
------------------

====================================================== ============== ============================== ==============================
Figure                                                 Release 1.2    Target                         Release 1.2.1
====================================================== ============== ============================== ==============================
core_clk skew, own check, both extractions, both       1.042 /        at most 0.7 ns, planned        0.222 / 0.268 ns
grades                                                 1.119 ns       about 0.3 ns
core_clk latest sink, both extractions                 3.301 /        at most 3.5 ns                 3.127 / 3.013 ns
                                                       3.191 ns
sign-off's clock check                                 pass           pass                           pass at both grades
sign-off at 100 MHz and 80 MHz, one layout, release    SIGNOFF PASS   SIGNOFF PASS                   SIGNOFF PASS
bars
project's own scripts at both grades                   clock check    every one passes               every one passed
                                                       fails
setup, hold, capture skew, rx_clk insertion, IR drop,  within         held within their targets      held, figures above
timing loop, throughput, die and pins                  targets
global-route overflow before detailed routing          13 tracks      0, or the listed best figure   4 tracks, listed (best trial
                                                                      with its cause                 1 track, run clock-2)
RTL, bench, locked files                               frozen         unchanged                      unchanged
====================================================== ============== ============================== ==============================

Power by class
--------------

========================================= ============= ============= ============= =============
Class (mW)                                Release 1.2   Release 1.2.1 Release 1.2   Release 1.2.1
                                          (80 MHz)      (80 MHz)      (100 MHz)     (100 MHz)
========================================= ============= ============= ============= =============
macros, with ``macro_mw`` added           74.174        74.174        92.668        92.668
clock network                             23.121        20.774        28.560        25.678
registers                                 34.905        34.846        43.026        42.957
combinational logic                       26.364        26.438        31.448        31.526
total, leakage included                   158.565       156.233       195.702       192.829
========================================= ============= ============= ============= =============

The clock network draws 2.3 mW less at 80 MHz. The split of that change between the bank branches and the rest of the tree was not examined.

Views
-----

``make handoff`` built the views of release 1.2.1's layout into build/handoff of the clone, with the SDC of mode func at each corner for each grade and of mode shift at each corner, and proved the hand-off netlist equal to the RTL. The abstract keeps release 1.2's outline, pins, straps and obstructions, and only the antenna figures of its pins changed with the new routing. ``make views-compare`` held the timing models against the sign-off's timing of the same ports at 100 MHz:

.. code-block:: text

   model less sign-off: at most 39 ps, 39 ps without the setup of scan_en
   flat less sign-off: at most 0 ps, 0 ps without the setup of scan_en
   model-on-sign-off less sign-off: at most 39 ps, 39 ps without the setup of scan_en

The release took 112 minutes from the start of ``make signoff`` to the end of ``make views-compare``: 17 minutes of layout, 55 minutes for each sign-off, most of each in DRC, and the checks and views around them.

Not checked
-----------

- The SRAM macros beyond their typical-only views, the shift mode and the reset and pulse-width arcs in the timing models, and the netlist with supply pins in LVS, as in release 1.2.
- 262 of the RTL check's register next states rest on 64 random runs of 20,000 cycles rather than a proof.
- The sign-off's mutation figure still counts the seven survivors of release 1.2, which the unit benches and the written reasons of the specification's section Verification answer outside the sign-off.
- The global-route overflow of 4 tracks, which stays listed in signoff/pending (run clock-2).
