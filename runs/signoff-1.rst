Sign-off 1: the first whole run
===============================

The first whole sign-off ran on the layout of run layout 1 (RTL of commit 8edce16, flow of commit 1a65f93), in both modes at the slow, typical and fast corners, with the workload run's activity for power and the grid fed only at both ends of the met5 straps. The configuration was that of commit ca6ca7d without its ``[[crossing]]`` entries, which were written from this run's drafts. The verdict was SIGNOFF FAIL, with 26 checks passed and four failed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 80 s
           fail unlisted/func: 1216 crossings with no [[crossing]] entry: buf_rst_n (asynchronous) to
           u_buf_reset.stage_q[1] (buf_clk), ...
   FAIL  clocks       38 of 40 items passed, 375 s
           fail slew/func/tt_025C_1v80: 246.1 ps (at most 150), u_lane_align.lane_word[274]$_DFFE_PP_/CLK;
           2 of 8814 pins over
   FAIL  mutants      1 of 2 items passed, 561 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 1571 s
   SIGNOFF FAIL rae (not signed off): 26 passed; failed: mutants, crossings, clocks, record

Timing, electrical rules, routing, antennas, the grid, power, IR drop, equivalence with the synthesized netlist and with the RTL, gate-level simulation of all twelve runs, coverage, DRC and LVS passed.

================================= =============================
Figure                            Value
================================= =============================
setup slack, func, slow           +0.417 ns
hold slack, func, fast            +0.104 ns
hold slack, shift, fast           +0.011 ns
setup slack, shift, slow          +1.729 ns
core_clk latency, slow            3.158 ns
clock skew                        0.313 ns
power, workload                   163.9 mW
static IR drop                    0.45% (8.0 mV)
line and branch coverage          97.2% and 95.2%
router violations                 0
================================= =============================

The crossings had no entries yet. The drafts named every synchronizer, reset chain and held word correctly, and were taken into the configuration with their reasons. The clock slew at two lane aligner registers came from tap bank A's clk0, which the clock hook had hung on the register tree's nearest leaf, 328 um from that leaf's driver, so the long wire loaded the leaf. A pin farther than 100 um from its leaf's driver now gets a clock buffer of its own beside that driver. Seven mutants over all modules survived. The servo, lane_restart, clock_offset and rate_offset runs then gained the tests that catch five of them (commit 25b43a2), and the other two change nothing that the ports show. The record check failed because runs/signoff.csv did not exist yet. Only 11 ps of shift-mode hold slack remained at the fast corner, on the lane capture flops, which the hold margin of the flow did not reach because shift timing is not repaired separately.
