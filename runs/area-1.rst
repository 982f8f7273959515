Area 1: where cell area and power go in release 1.0.1
=====================================================

Run area-1 measures release 1.0.1 (commit 853a8dc, release 1.0 and the two gates of ECO 1) from a
clean build of that commit. Nothing in the design was changed. The sign-off of that build gives
602,287.64 um2 of cells (52,726 cells) and 166.9 mW. This record splits both figures by the step of
the flow that added the cells and by the unit of the RTL, and explains the SRAM figure.

Method
------

``scripts/area_breakdown.py`` takes the release folder and the sign-off run folder and writes its
tables to ``build/area``. The router reads every stage database of the flow (synthesis, floorplan,
taps, the first global placement with scan stitching, global placement, electrical repair, setup
repair, clock tree, global route, route, fill, final) and the ECO's final database, and writes one
table of instances for each (``scripts/area_breakdown.tcl``, with ``OPENROAD_EXE`` set as the make
include sets it). Cells are followed by instance name from each stage to the next. A new cell counts
in the step that inserted it, a deleted one counts against the step that removed it, and a resized
cell counts its area change in the step that resized it. A flop that the floorplan swapped for its
scan twin counts the twin's extra area as scan, and any other size change in that step as floorplan
repair.

Synthesized cells with numbered names are given to the unit of the nearest named cells that they
drive (registers, macros), or else that drive them, so shared logic goes to one unit by vote. This
attribution is an estimate. Cells inserted by the layout steps keep their own names, so their power
is listed as unattributed by the kind of repair, as the names tell it.

Power comes from the sign-off's per-instance table, which the script sums by class. The clock
network is every cell whose outputs are all on nets reached from the six clock ports through
buffers, inverters and clock gates. Every sign-off figure is reproduced exactly:

====================== ======== ==========
Figure (mW)            Sign-off This run
====================== ======== ==========
power_mw               166.946  166.946
macro_power_mw         83.072   83.072
clock_power_mw         21.004   21.004
sequential_power_mw    31.035   31.035
combinational_power_mw 31.834   31.834
leakage_power_mw       0.112    0.112
====================== ======== ==========

The script fails on a missing input or a line that it cannot read. With the electrical repair
database left out of a copy of the release folder it stopped before running anything::

   area_breakdown: missing input .../base/3_4_place_resized.odb

What the sign-off counts
------------------------

``cell_area_um2`` and ``placed_cells`` count every standard cell of class CORE and the 118 antenna
diodes (52,608 cells and 601,992.36 um2, with 118 cells and 295.28 um2). They leave out the macros,
the 43,956 tap cells (54,997.75 um2) and the 350,821 fill cells (2,602,452.21 um2). The layout has no
decap cells.

The synthesized database holds 36,382 standard cells of 406,279.65 um2. The synthesis report of this
netlist agrees: 2,501,056.962 um2 in all, of which the macros take 2,094,777.313 um2. The 406,356 um2
in the run table comes from run synth-1 at commit 8edce16 (37,861 cells), and not from this netlist.

Area by step
------------

================================================= ====== ========== =====
Class                                             Cells  Area (um2) Share
================================================= ====== ========== =====
synthesized logic                                 36,382 406,279.65 67.5%
scan flop replacement (9,007 flops)               0      56,455.40  9.4%
tie cells and setup repair at the floorplan       216    -25.02     0.0%
scan stitching (chain outputs)                    -16    -40.04     0.0%
port buffers and buffer removal                   392    1,196.15   0.2%
electrical repair at placement                    8,233  70,814.17  11.8%
setup repair at placement                         6,135  37,011.75  6.1%
clock tree                                        982    18,197.45  3.0%
lane input delay cells (38 resized)               0      135.13     0.0%
hold and setup repair after the tree              -290   -1,661.59  -0.3%
repair after global routing                       407    12,364.36  2.1%
antenna diodes                                    118    295.28     0.0%
antenna buffers                                   167    1,261.21   0.2%
routed balance of the clock trunk                 -1     -5.00      0.0%
ECO 1                                             1      8.76       0.0%
total, as the sign-off counts it                  52,726 602,287.64 100%
================================================= ====== ========== =====

The repair steps in more detail:

============================================ ============ ======== ==========
Step                                         Change       Cells    Area (um2)
============================================ ============ ======== ==========
electrical repair (3_3 to 3_4)               slew buffers 7,820    66,138.43
\                                            capacitance  413      3,803.65
\                                            resized      1,605    872.09
setup repair (3_4 to 3_5)                    inserted     11,110   69,125.05
\                                            removed      -4,975   -43,360.34
\                                            resized      9,755    11,247.04
hold and setup repair after the tree         inserted     947      5,783.05
(3_5 to 4_1)                                 removed      -1,237   -7,593.53
\                                            resized      3,045    148.89
repair after global routing (4_1 to 5_1)     inserted     651      4,409.23
\                                            removed      -244     -1,473.91
\                                            resized      3,361    9,429.04
============================================ ============ ======== ==========

Electrical repair inserted no fan-out or long-wire buffers. Of the setup repair's insertions, 7,369
are rebuffering cells (47,376.69 um2, mostly inverter pairs) and 3,637 are restructured gates
(20,479.64 um2). Its removals are mostly the slew buffers of the step before. Hold buffers are few:
47 after the tree (197.69 um2) and 60 after global routing (230.22 um2). The clock tree holds 638 leaf
buffers (11,976.49 um2), 259 upper-level cells (4,878.43 um2), the 33 cells of the core_clk trunk
(609.34 um2), 22 trunk delay cells (195.19 um2), and 34 copies of the lanes' synthesized clock
inverters, which replace 4 originals. The four engine clock gates (90.09 um2) are synthesized cells
in unit ``g_engine[*].u_gate``.

Synthesized logic by unit, four engines or lanes together:

=================================== ====== ========== =====
Unit                                Cells  Area (um2) Share
=================================== ====== ========== =====
g_engine[*].u_engine.u_chan_state   16,468 175,858.66 43.3%
g_engine[*].u_engine.u_xtalk        6,949  79,755.24  19.6%
g_engine[*].u_engine (interpolator) 4,787  50,304.50  12.4%
g_lane[*].u_lane_rx                 3,387  48,576.59  12.0%
u_lane_align                        2,358  22,416.50  5.5%
u_servo                             861    9,107.48   2.2%
u_reg_port                          630    7,271.97   1.8%
u_bm_pass                           290    5,815.58   1.4%
u_tap_store                         294    3,145.52   0.8%
g_engine[*] (gate control)          120    1,453.89   0.4%
g_engine[*].u_engine bank glue      179    1,267.46   0.3%
reset synchronizers                 12     300.29     0.1%
g_engine[*].u_gate                  4      90.09      0.0%
unattributed                        43     915.88     0.2%
total                               36,382 406,279.65 100%
=================================== ====== ========== =====

Power by class
--------------

==================================== ========= ======== ========= ======= =======
Class                                Instances Internal Switching Leakage Total
                                               (mW)     (mW)      (mW)    (mW)
==================================== ========= ======== ========= ======= =======
macros, from their Liberty           10        30.837   0.123     0.1116  31.072
macros, ``macro_mw`` added            10                                   52.000
clock network                        988       5.920    15.084    0.0000  21.004
registers                            9,007     28.861   2.174     0.0001  31.035
combinational logic                  437,508   7.500    24.334    0.0002  31.834
total                                447,513                      0.1119  166.946
==================================== ========= ======== ========= ======= =======

The combinational class includes the taps, fill cells and diodes, which draw nothing. The clock
figure of 21.0 mW is 20.916 mW in the 950 tree and trunk cells (15.065 mW of it switching, which
takes in the registers' clock pin capacitance), 0.057 mW in the 34 lane clock inverters and
0.032 mW in the four clock gates. The internal power of the registers' own clock pins falls under
registers. From the Liberty's clock pin energy at 0.12 ns and the annotated clock rates it is about
26.7 mW (estimate): 19.2 mW in the 6,000 registers behind the engine gates and 7.6 mW in the 3,007
registers on ungated clocks. Most of the register power is therefore the clock.

By unit, with inserted cells under the name of their repair:

======================================= ========= ===========
Unit                                    Instances Total (mW)
======================================= ========= ===========
macros (with the 52 mW added)           10        83.072
unattributed: clock network             984       20.973
g_engine[*].u_engine.u_chan_state       14,694    14.474
unattributed: rebuffer (setup repair)   7,347     11.792
g_engine[*].u_engine.u_xtalk            5,949     8.418
g_engine[*].u_engine                    4,585     7.068
unattributed: load_slew (slew repair)   5,219     7.055
g_lane[*].u_lane_rx                     3,855     3.759
unattributed: remap (restructured)      4,053     1.940
u_lane_align                            1,928     1.910
u_bm_pass                               290       1.830
unattributed: port buffers              425       1.564
u_reg_port                              635       0.719
u_servo                                 750       0.663
unattributed, other                     1,091     0.602
unattributed: max_cap                   175       0.505
u_tap_store                             208       0.254
g_engine[*] (gate control)              111       0.199
unattributed: antenna and hold buffers  274       0.084
other units                             35        0.066
taps, fill and diodes                   394,895   0.000
======================================= ========= ===========

A buffer's switching power is that of the net it drives, which would exist without the buffer. Of
the 22.9 mW under repair names only the internal part (4.1 mW) and the extra pin and wire load would
go with the buffers.

The macros
----------

The sign-off adds ``power.macro_mw`` of the limits file to each macro instance, on top of what the
macro's Liberty gives. The specification's 52 mW (8 delay banks at 6 mW, 2 tap banks at 2 mW) is
therefore counted beside the Liberty's own 31.07 mW, not in its place, and 31.07 + 52.00 = 83.07 mW.

The sign-off reads copies of the kit's SRAM Liberty that differ from the kit only in the timing type
of the read data (combinational in place of falling_edge). Internal power, enables and leakage are
the kit's:

================================= ==================== ==================== ===========
Macro                             clk0 (pJ per edge)   clk1 (pJ per edge)   Leakage
================================= ==================== ==================== ===========
sky130_sram_1kbyte_1rw1r_32x256_8 9.5895, every state  9.5895, every state  0.009516 mW
sky130_sram_2kbyte_1rw1r_32x512_8 13.8084, every state 13.8084, every state 0.017726 mW
================================= ==================== ==================== ===========

The energy is the same for every state of csb0, web0 and csb1, so a port costs the same whether it
is enabled or not. The Liberty figure is only the clock edges at the two clock pins.

========================================= ========= ======= ========= ======= ======= =======
Instance                                  Liberty   Counted Clock on  Port 0  Port 1  web0
                                          (mW)      (mW)    (cycles)  enabled enabled low
========================================= ========= ======= ========= ======= ======= =======
g_engine[0].u_engine.u_bank_even.u_macro  2.781     8.781   89.6%     44.2%   100%    100%
g_engine[0].u_engine.u_bank_odd.u_macro   2.768     8.768   89.6%     44.0%   100%    100%
g_engine[1].u_engine.u_bank_even.u_macro  2.773     8.773   89.6%     44.3%   100%    100%
g_engine[1].u_engine.u_bank_odd.u_macro   2.777     8.777   89.6%     44.0%   100%    100%
g_engine[2].u_engine.u_bank_even.u_macro  2.781     8.781   89.6%     44.2%   100%    100%
g_engine[2].u_engine.u_bank_odd.u_macro   2.770     8.770   89.6%     44.0%   100%    100%
g_engine[3].u_engine.u_bank_even.u_macro  2.781     8.781   89.6%     44.3%   100%    100%
g_engine[3].u_engine.u_bank_odd.u_macro   2.769     8.769   89.6%     44.0%   100%    100%
u_tap_store.u_bank_a.u_macro              4.436     6.436   100%      0.0%    0.0%    99.8%
u_tap_store.u_bank_b.u_macro              4.436     6.436   100%      0.3%    0.3%    99.8%
total                                     31.072    83.072
========================================= ========= ======= ========= ======= ======= =======

Enables are the share of the 130 us workload in which csb0 or csb1 is low, from the sign-off's
activity annotation, and the clock share is the macro clock's toggle rate against core_clk's. A
delay bank's clocks stop with its engine's clock gate (89.6% of cycles on). Its write port is
enabled in 44% of the time (web0 is tied low, so every enabled cycle writes), and its read port has
csb1 tied to test_mode, so it is enabled in every cycle that the clock runs. The valid flag of engine 0
is high in 87.6% of the time, so about 2% of all cycles enable a read that nothing uses (estimate,
from the duty of the flag). The tap banks hang on ungated core_clk: bank A enabled no port in the
workload and bank B enabled its ports in 0.3% of the time, yet each is charged 4.44 mW, more than the
2 mW that the specification assumes. A delay bank's 2.78 mW from Liberty lies below its assumed
6 mW.

Where area and power could be recovered
---------------------------------------

The largest classes, as measured:

* Repair buffers and gates at placement and after routing: 118,528 um2 net (19.7% of the cell area)
  and 22.9 mW in cells under repair, port and antenna buffer names, of which about 4.1 mW is their own internal power
  (estimate). Electrical repair alone inserts 7,820 slew buffers (66,138 um2) that setup repair
  partly removes again.
* Scan: 56,455 um2 (9.4%) for 9,007 scan twins.
* The macro figure: 52.0 mW is the specification's assumption added on top of the Liberty's 31.07 mW.
  Of the Liberty figure, 8.87 mW is the clock of the two tap banks, which are nearly never enabled.
  Enables save nothing under this Liberty, so only a stopped clock at the macro pins would lower the
  figure.
* Registers outside clock gates: 3,007 registers, about 7.6 mW of clock pin power (estimate), most
  of them in the lanes (1,676), the lane aligner (477) and the buffer memory pass (290). The 6,000
  gated registers run 89.6% of the cycles, so the engine gates save about a tenth of their clock
  power.
* The clock tree: 18,197 um2 and 21.0 mW.
* Hold buffers are not a candidate: 107 cells, 428 um2.

Not measured here: glitch power (the activity has no cell delays), the power a change would really
save (the estimates above scale the sign-off's own figures), and the unit of shared synthesized
logic beyond the vote of its nearest named cells.
