Sign-off 2: SIGNOFF PASS from a clean rebuild
=============================================

``make signoff`` at commit 64b5d81 rebuilt every stage from an empty build folder to GDS (run layout 2), ran the sign-off command with ``--record`` in both modes at the slow, typical and fast corners, and then the project's own checks. The verdict was SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels, faults and record not applicable. The record check wrote runs/signoff.csv, against which later runs are compared. The check lines are in runs/reports/signoff-2.txt.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 213 s
   PASS  clocks       40 of 40 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 582 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  lvs          11 of 11 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1735 s
   SIGNOFF PASS rae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================= ================ ================
Figure                                    Sign-off 1       Sign-off 2
========================================= ================ ================
setup slack, func, slow                   +0.417 ns        +0.258 ns
hold slack, func, fast                    +0.104 ns        +0.108 ns
setup slack, shift, slow                  +1.729 ns        +1.776 ns
hold slack, shift, fast                   +0.011 ns        +0.017 ns
core_clk latency, slow                    3.158 ns         3.407 ns
clock skew                                0.313 ns         0.219 ns
clock slew at registers, typical          246.1 ps         137.9 ps
power, workload                           163.9 mW         163.7 mW
static IR drop, worst rail                0.45%            0.44%
synthesized cells                         37,851           36,382
line and branch coverage                  97.2%, 95.2%     98.6%, 96.4%
mutants caught, all and control           76.7%, 70.0%     93.3%, 80.0%
crossings with an entry                   0 of 1,216       1,216 of 1,216
DRC markers, router violations            0, 0             0, 0
========================================= ================ ================

The four failures of sign-off 1 are closed: the crossings have entries, the far SRAM clock pin no longer loads a register leaf (no pin was farther than 64 um this time), the bench catches the mutants, and the record exists. Setup slack fell by 0.16 ns because the clock tree is now 0.25 ns later at the slow corner, which leaves core_clk's insertion delay 0.09 ns inside its 3.5 ns limit by the command's extraction and 0.24 ns by the flow's. The shift-mode hold slack of +17 ps at the fast corner, on the lane capture flops, is the smallest margin of the run.

The project's own checks passed on the same build (runs/reports/layout-2-own-checks.txt): core_clk insertion 3.261 ns and skew 0.193 ns, rx_clk insertion at most 0.957 ns, per-lane capture skew at most 0.120 ns at every corner, the scan shift through all 16 chains, and no unknown control output after reset. Each also failed on its bad input in the same run.

What the run leaves unchecked: the SRAM macros have typical timing views only, so every figure on a path into or out of a macro, and the macros' share of power and IR drop (taken at 6 and 2 mW each), is an estimate. 236 of 27,853 compare points of the RTL check rest on 20,000 random cycles rather than a proof, all in the interpolator's multipliers. DRC did not check density, and the macros are black boxes in DRC and LVS. The block is flat, so flat timing across a hierarchy does not apply.
