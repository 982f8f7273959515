Release 1.0
===========

Release 1.0 of ``rae`` is commit 07dac22. It was built from a clean clone of that commit with an empty build folder by ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The sign-off command gave SIGNOFF PASS at its release bars, with 30 checks passed and nothing open, and the project's own checks and the hand-off passed on the same build. The check lines and the comparison of the timing models are in runs/reports/release-1.0.txt.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rae: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had nothing to compare in the clone, which holds the project alone. It passed in run signoff-3 in the project's own folder, and the locked limits are unchanged since. The record check found every main figure within 2% of run signoff-3, and the rebuilt check found the committed abstract and timing models equal to the ones that the release built.

Figures
-------

The release's final DEF and synthesized netlist are the same to the byte as those of run signoff-3, and every figure below is the same in both runs.

=========================================================== ==========================================
Figure                                                      Release 1.0 and signoff-3
=========================================================== ==========================================
setup slack, func and shift, ss_100C_1v60                   +0.115 ns, +0.615 ns
hold slack, func and shift, ff_n40C_1v95                    +0.112 ns, +0.112 ns
core_clk insertion, sign-off's mean arrival                 3.158 ns
core_clk skew, sign-off                                     0.203 ns
core_clk latest sink and skew, own check, sign-off's        3.264 ns, 0.262 ns
extraction
rx_clk latest sink, sign-off's extraction                   1.068 ns (rx_clk1)
per-lane capture skew, worst lane and corner                0.132 ns (lane 3, ss_100C_1v60)
power at the workload, static IR drop                       166.9 mW, 0.45%
die, utilization routed                                     2,981.5 x 1,863.4 um, 50.7%
line and branch coverage, mutants (all, control)            98.6%, 96.7%; 28 of 30, 17 of 20
DRC markers (density included), LVS                         0, matched
=========================================================== ==========================================

Stages
------

The times are those of the release on 8 threads, from the start of ``make signoff``.

================================================================ ==========
Stage                                                            Time
================================================================ ==========
synthesis                                                        9 s
floorplan                                                        6 s
placement                                                        41 s
clock tree, trunk balance and repair                             50 s
global and detailed routing, trunk balance on the routed layout  71 s
fill and GDS                                                     29 s
layout checks and pictures                                       12 s
views (make views)                                               101 s
sign-off command, 30 checks, DRC the longest at 1,630 s          1,652 s
clock check on the sign-off's extraction, hand-off, scan shift
and reset checks                                                 112 s
``make handoff`` after the sign-off                              17 s
total                                                            35 min
================================================================ ==========

Views
-----

``make handoff`` left the views in build/handoff of the clone: the GDS that the sign-off judged, the abstract, the timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlists with and without supply pins, SPEF and the stand-alone SDC of both modes at each corner, the per-lane capture-skew report from the sign-off's extraction, the scan description and the pin table. The abstract and the timing models are committed in views/. The hand-off netlist, with its registers renamed, was proven equal to the RTL.

``make views-compare`` then held the timing models against the sign-off's timing of the same ports. Every group and corner agreed within 18 ps, the largest on scan_in setup at ss_100C_1v60, except the setup of scan_en, where the models give 0.32 to 0.99 ns more slack. The func constraints bound scan_en's paths into the other domains by 10 ns with the clock latency ignored, which a timing model cannot carry, so scan_en must be held at 0 in mode func, as the integration notes say.

What went unchecked
-------------------

The SRAM macros have typical timing views only, so every path into or out of a macro, and their share of power and IR drop, is an estimate. 236 of 27,853 compare points of the RTL check rest on random cycles. The timing models hold mode func alone, and the recovery and removal arcs of the resets and the clocks' minimum period and pulse width were not compared. The netlist with supply pins was not run through LVS.
