Sign-off 3: the core_clk trunk, shift hold and the hand-off views
=================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 4f60779 rebuilt every stage from an empty build folder, built the views, ran the sign-off command in both modes at the slow, typical and fast corners, and then the project's own checks and the hand-off. The verdict was SIGNOFF PASS with 30 checks passed, and frozen, levels, faults and record not applicable. The record check wrote runs/signoff.csv (committed in 07dac22). The check lines are in runs/reports/signoff-3.txt, the worst path of each clock and mode in runs/reports/signoff-3-paths.txt, the clock lines in runs/reports/signoff-3-clocks.txt, and the own checks in runs/reports/signoff-3-own-checks.txt.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        45 of 45 items passed
   PASS  clocks       40 of 40 items passed, 505 s
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 1720 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rae: 30 passed; not applicable: frozen, levels, faults, record

A first try at commit 0e09513 failed one check. The balance of the trunk on the routed layout had put a clkbuf_2 on the 1,800 um branch to the tap bank, and the edge at the tap reached 1.04 ns against the design's 0.75 ns. The balance now takes a buffer size only while every pin it drives sees at most 0.65 ns at the slow corner (commit e6b12ed), and a partial sign-off of electrical, slack and clocks passed before this run.

What changed
------------

The core_clk tree is the trunk of run clock-tree-1 in place of the tree builder's stock tree, balanced after the tree, on the first global routes and on the routed layout as OpenROAD extracts it. Every lane input enters through the same delay cell, so that the shift mode's lane inputs have their hold margin. The constraints, the RTL and the outline are those of signoff-2. The bench's servo run is longer, with a gap that saturates the position. The configuration adds the density rules to DRC, the outline goal of the specification's limits, and the comparison of the committed abstract and timing models with rebuilt ones.

======================================================= ======================== ========================
Figure                                                  Sign-off 2 (64b5d81)     Sign-off 3 (4f60779)
======================================================= ======================== ========================
setup slack, func, ss_100C_1v60                         +0.258 ns                +0.115 ns
hold slack, func, ff_n40C_1v95                          +0.108 ns                +0.112 ns
setup slack, shift, ss_100C_1v60                        +1.776 ns                +0.615 ns
hold slack, shift, ff_n40C_1v95                         +0.017 ns                +0.112 ns
core_clk insertion, sign-off's mean arrival             3.407 ns                 3.158 ns
core_clk skew, sign-off                                 0.219 ns                 0.203 ns
core_clk latest sink, own check, sign-off's extraction  3.526 ns                 3.264 ns
core_clk skew, own check, sign-off's extraction         0.249 ns                 0.262 ns
core_clk latest sink and skew, own check, flow's        3.261 ns, 0.193 ns       3.107 ns, 0.299 ns
extraction
rx_clk insertion, latest sink, sign-off's extraction    0.957 ns (flow's)        1.068 ns (rx_clk1)
per-lane capture skew, worst lane and corner            0.120 ns (flow's)        0.132 ns (sign-off's)
clock slew at the registers, typical                    137.9 ps                 112.9 ps
power, workload                                         163.7 mW                 166.9 mW
static IR drop, worst rail                              0.44%                    0.45%
die                                                     2,981.5 x 1,863.4 um     2,981.5 x 1,863.4 um
utilization, routed                                     50.4%                    50.7%
synthesized cells                                       36,382                   36,382
line and branch coverage                                98.6%, 96.4%             98.6%, 96.7%
mutants caught, all and control                         28 of 30, 16 of 20       28 of 30, 17 of 20
DRC markers with density, router violations             not run, 0               0, 0
sign-off checks passed                                  29                       30
======================================================= ======================== ========================

The signoff-2 figures for the latest sink on the sign-off's extraction were measured afterwards, on that run's outputs, by the same check. The own figures of signoff-2 for rx_clk and the capture skew came from the flow's extraction; those of signoff-3 come from the sign-off's.

Findings of the closure
-----------------------

The core_clk insertion was 3.407 ns by the sign-off's mean arrival, and the latest sink 3.526 ns on its extraction, over the specification's 3.5 ns. With the trunk it is 3.158 ns, and the latest sink 3.264 ns. The sign-off's skew is 0.203 ns. The own check, which takes every register and SRAM clock pin, reads 0.262 ns on the same extraction. Its earliest sink is engine 0's even bank at 3.003 ns, which the tree builder reaches directly.

The project's clock check and the hand-off's capture-skew report now read the sign-off's extraction after the command, besides the flow's extraction after the layout. The two differ by up to 0.16 ns at core_clk's latest sink.

Shift hold on the lane capture flops went from +17 ps to a worst shift hold of +0.112 ns, which is now on a buf_clk port register as in func. The flow timed only the func constraints, where the lane inputs come 3 ns after the edge at the pin, so its hold repair never saw the shift mode's 0 ns. The cause and the fix are in run clock-tree-1.

Setup slack fell from +0.258 to +0.115 ns in func and from +1.776 to +0.615 ns in shift. Both worst paths are in the path delay group, scan_en into the pass-through in func and a reset port into the lane aligner in shift, which are bounded at 10 ns with the clock latency ignored. They run through the repair's buffer trees of scan_en and the resets, and did not move with the clock.

The density rules ran on the filled GDS and passed. A run of the DRC check alone on the layout of signoff-2 gave these densities, all within the deck's upper bounds:

.. code-block:: text

   li1_ca_density is 0.8535539028845416
   m1_ca_density is 0.780405392407487
   m2_ca_density is 0.8418299242598768
   m3_ca_density is 0.8792170056172715
   m4_ca_density is 0.8234292159393479
   m5_ca_density is 0.744121955023021

Mutant 92 (the servo saturation) is caught by the longer servo run. The five that survive are 14, 30, 91, 94 and 108, and the specification's verification section gives for each why no run at the ports can see it.

What went unchecked
-------------------

The SRAM macros have typical timing views only, so every path into or out of a macro, and the macros' share of power and IR drop, is an estimate. 236 of 27,853 compare points of the RTL check rest on 20,000 random cycles, in the interpolator's multipliers. The macros are black boxes in DRC and LVS. The balance of the trunk is judged at the slow corner alone. The closure's aims of at most 3.2 ns of insertion and 0.22 ns of skew are met by the sign-off's figures. The own check's skew over every sink, SRAM clock pins included, is 0.262 ns.
