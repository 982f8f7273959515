Clock 3: core_clk insertion at its cause
========================================

In release 1.3 the latest core_clk sink met its 3.5 ns limit by 43 ps on the sign-off's extraction at ss_100C_1v60 (3.457 ns), and the mean over every register and SRAM clock pin had risen from release 1.2.1's 3.029 ns to 3.359 ns. Two layouts of that release, built from the same settings, had read 2.918 and 3.328 ns on the flow's extraction.

Trunk taps
----------

``make clock-taps`` (scripts/clock_taps.tcl) lists every tap of the trunk with its sinks, the delay cells that the balance put ahead of its branch buffer, the arrivals at the branch buffer's input and at the tap, and the earliest, mean and latest sink below it. runs/reports/clock-3-taps.txt holds the tables of release 1.2.1 (commit 999b88a, rebuilt) and release 1.3 (commit 9f98ae1) on the sign-off's extraction at ss_100C_1v60, and those of the layouts below. The 2.918 ns layout was not rebuilt. It came from a working state between two commits, with the spare flops clocked and the capture flops not yet placed over their pins, and no commit holds it.

The balance pads every tap up to the latest tap that has no delay cell, and in both releases those are the engines' clock gates. The engine rows of the two tables show where the time went.

===================== ================= ================= ================== ==================
Engine                Gate's clock pin  Latest register   Gate to latest     Levels of the tree
===================== ================= ================= ================== ==================
0, release 1.2.1      1.235 ns          3.101 ns          1.866 ns           3
1, release 1.2.1      1.330 ns          3.031 ns          1.701 ns           3
2, release 1.2.1      1.476 ns          3.075 ns          1.599 ns           4
3, release 1.2.1      1.393 ns          3.071 ns          1.678 ns           4
0, release 1.3        1.330 ns          3.334 ns          2.004 ns           5
1, release 1.3        1.345 ns          3.410 ns          2.065 ns           4
2, release 1.3        1.716 ns          3.420 ns          1.704 ns           4
3, release 1.3        1.408 ns          3.428 ns          2.020 ns           6
===================== ================= ================= ================== ==================

The trunk to the gates has the same structure in both releases, and most of the difference lies below the gates. The tree builder chose leaves of 21 to 32 registers for engines 0 and 3 in release 1.3, against 12 to 22 in release 1.2.1, and it put an inverter pair on the wire of about 300 um from the gate's buffer, which stands on the middle band's center line at the north edge of the engine's registers, to the middle of those registers. Its own estimates of the four trees were 1.18, 1.12, 0.94 and 0.90 ns, against 1.05, 0.97, 0.90 and 0.89 ns. The slowest engine set the target, and every other tap was padded up to it.

The two tap groups at the die's edge that held only a cluster's two spare flops were not the cause. Each carried two delay cells (clkdlybuf4s50_1 and clkdlybuf4s50_1 or clkdlybuf4s25_1), so they were early, and they ended at 3.427 and 3.351 ns, inside the spread of the padded taps.

Attempts
--------

Each attempt was built from release 1.3's placement settings at the flow's placement density of 0.50, and again at 0.52 to see whether its figure moves with the placement. The figures are the latest sink, the mean and the skew over every register, spare flop and SRAM clock pin on the sign-off's extraction at ss_100C_1v60 (``signoff run --only timing`` and ``make signoff-clocks``).

========================================================== ========================= =========================
Change                                                     Density 0.50              Density 0.52
========================================================== ========================= =========================
none (release 1.3)                                         3.457 / 3.359 / 0.278
leaf clusters of 16 sinks                                  3.134 / 3.017 / 0.219     3.564 / 3.339 / 0.451
and spare flops with their nearest register                3.098 / 2.958 / 0.224
and the gate's buffer at the middle of the registers       3.287 / 3.184 / 0.205     3.428 / 3.337 / 0.195
and instead the gate at the registers' mean height         3.320 / 3.182 / 0.300     3.373 / 3.268 / 0.204
and instead buffers only, no inverters                     trees 1.20 to 1.33 ns     stopped after the tree
and instead four quadrant buffers under each gate          balance 3.175, stopped    balance 3.299, stopped
and instead up to 500 um between the tree's cells          3.144 / 3.053 / 0.214     3.308 / 3.168 / 0.268
========================================================== ========================= =========================

Clusters of 16 sinks gave every engine's tree four levels at density 0.50, but at 0.52 engine 0's tree again had six, with the inverter pair at its top. Moving the gate's buffer to the middle of the registers removed the pair, but the gate's weak output then drove the 220 um to its buffer, and the trees arrived 0.2 to 0.3 ns later. Moving the gate as well kept the levels at four, yet the trees below ended 0.24 ns later than at the band's center line. Buffers alone made every engine's tree 0.3 ns slower, and quadrant buffers added a level without making the quadrants' trees alike.

Allowing 500 um between the tree's cells kept the inverter pair off the top of engine 0's tree at 0.52, and it is kept with the clusters of 16. At 0.52 engine 3's tree was still the slowest (1.16 ns by the tree builder's estimate against 0.90 ns at 0.50), with an inverter pair and a level of clock buffers above its leaves, and the padded taps ended up to 0.09 ns after it.

Spare flop groups
-----------------

A spare flop on core_clk now joins the tap group of its nearest register, so that no group is a lone leaf of two spare flops at the die's edge. With leaf clusters of 16, the north one of those two groups had ended 0.07 ns after every other tap on the flow's extraction, because the balance had given its long branch two large delay cells. Release 1.3.1 has 12 groups of ungated registers.

Capture skew
------------

The first layout with the new leaf trees raised lane 1's capture skew at the slow corner from 0.096 to 0.181 ns on the flow's extraction. The clock arrivals at the lane's 18 capture flops were within 13 ps of each other, but the delay cell of rx_data1[5] lay 59 um east of its pin and its flops, and its extra 6 fF of wire added 58 ps to that pin's data delay. The input buffer had been placed there by the global placement in both layouts, and in release 1.3 the legalization after the tree had happened to move the wider delay cell next to its flops. Building the lanes' trees apart with the tree builder's own settings left the skew at 0.184 ns, so the lane trees were not the cause. The delay cell now goes beside the lower of its two capture flops when it replaces the input buffer, and the tree's last legalization places it there.

Release 1.3.1's layout
----------------------

The release keeps the leaf clusters of 16, the 500 um between the tree's cells, the spare flops in their nearest register's group and the delay cells beside their capture flops. The second layout differs only in its placement density of 0.52.

=================================================== ========================= =========================
Figure, sign-off's extraction unless noted          Density 0.50 (release)    Density 0.52
=================================================== ========================= =========================
core_clk latest sink, ss_100C_1v60                  3.190 ns                  3.359 ns
core_clk mean, ss_100C_1v60                         3.051 ns                  3.215 ns
core_clk skew                                       0.251 ns                  0.251 ns
core_clk latest and skew, flow's extraction         3.076 / 0.279 ns          3.245 / 0.382 ns
capture skew, worst lane, slow, flow's extraction   0.072 ns (lane 3)         0.043 ns (lane 0)
setup and hold at 100 MHz, mode func                +0.301 / +0.171 ns
=================================================== ========================= =========================

The two layouts differ by 0.169 ns in their latest sink. In the second one the balance after the tree, on placement estimates, gave engine 0's branch a delay cell (clkbuf_1), and on the routed layout engine 0's tree came out 0.15 ns slower than those estimates. The routed balance only resizes cells, and the delay cell was already at its smallest size, so engine 0 ended 0.14 ns after the next tap and set the latest sink. The engines' trees below their gates took 1.75 to 1.83 ns in the release layout and up to 1.90 ns in the second. The spread therefore still follows the placement, through the tree builder's estimates against the routed extraction, by up to 0.17 ns, where release 1.3's two layouts differed by 0.41 ns.

A last attempt let the taps without delay cells take their fastest buffer sizes before the balance. It lowered the routed balance's target by 0.27 ns, but left the skew at 0.405 ns and the mean at 2.663 ns on the flow's extraction, and was not kept.

What was not checked
--------------------

The 2.918 ns layout of release 1.3 was not rebuilt. The second layout was timed only by ``signoff run --only timing`` at 100 MHz and the project's clock and capture checks, and the attempts that were stopped were judged on the tree builder's estimates and the balance's targets alone.
