Clock tree 1: the core_clk trunk
================================

The specification draws core_clk from the north-center pin to the middle band and out to the four engine gates and the bands. Run signoff-2 left that to the tree builder with its stock settings, and its insertion delay was 3.407 ns by the sign-off's mean arrival. The project's clock check, run on the sign-off's own extraction of that layout, puts the latest sink at 3.526 ns, which is over the specification's 3.5 ns. This record covers the trunk that replaced the stock tree, the attempts on the way, and what they cost.

Each attempt was built from placement to the routed layout on the same placement, with 8 threads. Insertion and skew are over every register and SRAM clock pin at the slow corner, from the project's clock check. Two extractions were read: the flow's own, and the router's extractor run with the kit's slow-corner rules and the sign-off's via resistances. On the layout of signoff-2 the second read 0.06 ns below the sign-off's own extraction (3.464 against 3.526 ns at the latest sink), so it stands in for the sign-off only roughly.

Trunk
-----

The final trunk has a root buffer below the pin and sixteen branch buffers in the middle band at the channel between engine columns 1 and 2. Each branch drives one wire on met3 and met4 to its tap: one of the four engine gates at its column's branch, or a buffer at the center of one of twelve groups of ungated sinks (each band of each column). A clock buffer beside each gate takes the gate's load. The tree builder makes only the leaf trees below the taps. clock_balance.tcl then evens out the taps three times: on placement estimates after the tree, on the first global routes, and on the routed layout extracted by OpenROAD as the sign-off extracts it (route_balance.tcl). It adds clock delay cells ahead of each early tap's branch buffer, takes them off a late one, and trims with the sizes of the branch buffer and of the buffer that drives the leaf tree. The cells that change on the routed layout are placed and routed again.

Attempts
--------

=============================================================== ======================= ==========================
Tree                                                            Own extraction (ns)     Slow-corner rules (ns)
=============================================================== ======================= ==========================
stock builder (layout-2)                                        3.261 latest, 0.193     3.464 latest, 0.227
stock builder, non-default rule on every level                  3.253, 0.187            3.461, 0.222
1. trunk at channel 2-3, rule of twice width and spacing,
   balance on the flow's estimate                               3.266, 0.360            3.528, 0.440
2. as 1, balance on the slow-corner rules                       3.546, 0.635            3.900, 0.782
3. as 1, one tap for all ungated sinks, no balance              3.406, 0.765            3.602, 0.817
4. trunk at channel 1-2, with the rule                          3.560, 0.587            3.807, 0.607
5. as 4, without the rule                                       3.330, 0.461            3.458, 0.433
6. as 5, delay cells ahead of the branch buffers                3.252, 0.408            3.372, 0.379
7. as 6, balance on the global routes too                       3.108, 0.335            3.254, 0.338
8. as 7 with the rule again                                     3.220, 0.349            3.414, 0.290
9. as 7 with buffer sizes, from a clean build                   3.158, 0.470            3.275, 0.412
=============================================================== ======================= ==========================

The router's extractor also reads the trunk differently from OpenROAD's, which the sign-off uses (run views-2 found up to 40% less coupling on long clock wires). Attempt 9 read 3.322 ns at the latest sink and 0.429 ns of skew on the sign-off's own extraction, and the sign-off's figures were 3.141 ns of mean insertion and 0.302 ns of clock skew. The final step therefore balances once more on OpenROAD's extraction of the routed layout.

=============================================================== ========================================
Tree                                                            OpenROAD's slow-corner extraction (ns)
=============================================================== ========================================
stock builder (signoff-2, the sign-off's own extraction)        3.276 to 3.526, mean 3.407, skew 0.249
9. balance after the tree and on the global routes              2.893 to 3.322, mean 3.142, skew 0.429
10. 9 and the balance on the routed layout                      3.038 to 3.310, mean 3.167, skew 0.272
=============================================================== ========================================

The first whole sign-off of attempt 10 (run signoff-3, first try) failed its transition check: the routed balance had put a clkbuf_2 on the 1,800 um branch to the tap bank, and its edge reached 1.04 ns against the design's 0.75 ns. The final balance takes a buffer size only while every pin it drives sees at most 0.65 ns at the slow corner. The sign-off's figures for the final tree are in run signoff-3.

The trunk takes the clock to the gates 0.3 to 0.6 ns sooner than the stock tree, whose builder climbs six levels to each gate. The leaf trees below the gates are no faster, so the gain is what reaches the registers: the latest sink moves from 3.46 to 3.28 ns by the slow-corner rules. The cost is skew. The stock builder balances its whole tree in one piece, while the trunk's taps are balanced on estimates, and what the estimates miss remains. After the tree the flow's placement estimate misjudged the far taps by up to 0.55 ns (attempts 1 and 4), and the global routes still by 0.02 to 0.11 ns (attempt 7). The earliest sink in every attempt is an SRAM clock pin that the builder reaches directly (engine 0's even bank at 2.86 ns), 0.12 ns before the registers of its column.

A non-default rule of twice the width and spacing on the trunk made it slower. The slow-corner rules extracted its wires at 0.57 to 0.64 ohm per um, against 0.26 to 0.49 for the same routes at the default width, and attempt 8 was 0.15 ns later at the latest sink than attempt 7. The final trunk therefore keeps met3 and met4 but the default width.

An inverter trunk (clkinv_16 root and branches) was tried at the clock-tree stage only: the branch inverters' input loaded the root with 0.89 pF, and the sinks came to 3.33 to 3.63 ns by placement estimate against 3.48 to 3.75 for the stock tree on the same estimate. Splitting each engine column into six groups below its gate added a level, and its latest group came to 3.47 ns on the slow-corner estimate at the clock-tree stage, so it was dropped there.

Lane inputs
-----------

Run signoff-2 left shift-mode hold at +17 ps on the lane capture flops. The flow times only the functional constraints, where the lane inputs arrive 3 ns after the edge at the pin, while scan shift gives them 0 ns after the lane clock's mean arrival, so hold repair never saw these paths. Adding the shift-mode bound to the flow let repair pad some pins of a lane and not others, which took lane 3's capture skew to 0.56 to 0.61 ns against the 0.6 ns limit. Every lane input buffer is now the same delay cell (dlygate4sd3_1), which gives shift hold +0.33 ns at the fast corner on the flow's extraction and leaves functional setup on those inputs at +1.07 ns. The capture skew of the final layout is at most 0.117 ns at the slow corner. The flow now times the shift mode itself (modes.tcl), so the added bound is gone and the delay cells stay. In the layout of the last repair below, shift hold on the lane capture flops is +0.314 ns at the fast corner on OpenROAD's extraction, and the capture skew at most 0.066 ns at the slow corner.

Last repair after the routed balance
------------------------------------

Up to release 1.0.1 the balance on the routed layout was the last step of routing, so it resized trunk cells after the last hold repair, which ran on the global routes. The flow now repairs once more after that balance (route_repair.tcl), in both modes (modes.tcl). The balanced layout is extracted by OpenROAD with the kit's max rules for the slow corner and its min rules for the fast one, setup and then hold are repaired against those parasitics, and the new and resized cells are placed and routed again while every other cell stays locked. The repair only sizes cells and adds new ones, so that no routed wire is left on a moved cell or a swapped pin.

How much the old order cost was measured on release 1.0.1's build. Its routed layout before the balance and after it (the flow's route.def and 5_route) were each extracted by OpenROAD with the kit's min rules and timed at the fast corner with the release's own constraints, one mode at a time.

==================================== ================= ===================== =====================
Release 1.0.1, fast corner           Worst hold (ns)   Endpoints under 0.1   Endpoints under 0.15
==================================== ================= ===================== =====================
before the routed balance            +0.099            1                     76
after it                             +0.112            0                     69
==================================== ================= ===================== =====================

Both modes gave the same worst endpoints. The balance moved single endpoints by up to 53 ps either way (52 lost more than 20 ps and 42 gained as much), but it did not lower the worst hold slack on this extraction, so the fall from +0.124 to +0.092 ns noted below is not reproduced here.

The layout with the new order was built from an empty build folder at commit 2de9142, with constraints that hold scan_en and test_mode at 0 in the functional mode. In the shift mode that build left their late paths into the other domains untimed; the constraints as committed bound both ports as asynchronous inputs instead, which the early sign-off accepts. On the routed extraction the last repair found 46 endpoints under the hold margin of 0.15 ns, and OpenROAD's timing of each mode put the same 51 endpoints under it. The repair added 517 hold buffers and resized 23 cells, and made no setup change.

======================== ========== ========== ========== ==========
OpenROAD extraction      Setup slow Hold fast  Setup slow Hold fast
                         (func)     (func)     (shift)    (shift)
======================== ========== ========== ========== ==========
before the last repair   +0.905     +0.112     +4.446     +0.112
after it                 +0.904     +0.176     +4.446     +0.176
======================== ========== ========== ========== ==========

No clock cell changed in the last repair, but the router's pass over the new cells rerouted parts of 14 clock leaf nets beside them. On OpenROAD's slow-corner extraction core_clk's latest sink moved from 3.465 to 3.461 ns and its skew from 0.369 to 0.371 ns, and no endpoint lost more than 22 ps of hold at the fast corner.

What was not checked
--------------------

Attempts 1 to 9 were judged on the router's extractor, and the final tree on OpenROAD's, which is the sign-off's extractor but not the sign-off itself; the sign-off's figures for the final tree are in run signoff-3. The balance is judged at the slow corner alone. Before the last repair was added, the balance on the routed layout came after hold repair and moved the clock by up to 0.1 ns at a tap, and the flow's worst hold slack at the fast corner fell from +0.124 to +0.092 ns with it. The figures of the last repair are the flow's and OpenROAD's, not the sign-off's, which was not run on that layout. The router still reroutes clock wires beside the cells of the last repair, which no step repairs after it.
