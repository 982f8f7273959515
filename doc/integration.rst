Hyannis-RAE integration notes
=============================

``rae`` is a flat hard block with a rectangular outline of width 1.6 times its height. Its signals use met1 to met4, and its power grid ends in horizontal met5 straps that the chip's grid meets at the block's west and east edges. The block has one instance per controller. It is delivered as the views below, which are built from the layout that the sign-off judged.

Every figure in these notes names the run that gave it. Run release-1.4 is the release run of the block at commit fa7e6ad: its sign-off at the release bars at both grades from a clean checkout, the views built from that layout, and their comparison with the sign-off. Release 1.4 has a new outline of 2,992.96 x 1,870.6 um, in which the 10 ns netlist starts at 46.3% utilization and the die area stays within 1% of the one fixed at RTL freeze. The pins and the met5 straps moved with the outline. Release 1.4 also changes the read side of the lane FIFO. A lane disabled at a slot 0 is drained in that cycle, and the Gray read pointer crosses into rx_clk one step per core_clk cycle, which changes no timing at the ports. Everything else is as in release 1.3.1, the clock structure and the spare cell plan included. Runs views-1, views-2 and models-1 compared the views of earlier layouts, with the outline and pins of releases 1.1 to 1.3.1.

Views
-----

``make views`` writes the views into build/handoff from the routed database, and ``make handoff`` adds the capture-skew report, the equivalence of the hand-off netlist with the RTL and the comparison of the netlist with supply pins with the sign-off's. The abstract and the six timing models, three for each mode, are also committed under views/, each naming in its first line the target that generates it. In runs views-1 and views-2 a second ``make views`` wrote every view again to the byte, and in run release-1.4 both sign-offs found the committed abstract and the models of both modes equal to the rebuilt ones.

========================== ====== ============= ============================================================================
File                       Mode   Corner        Use
========================== ====== ============= ============================================================================
rae.gds                    any    any           the layout that the sign-off judged, metal fill included, for the chip's GDS
rae.lef                    any    any           abstract for the chip's floorplan, placement and routing
rae_ss_100C_1v60.lib       func   ss_100C_1v60  timing model for setup at the chip
rae_tt_025C_1v80.lib       func   tt_025C_1v80  timing model at the typical corner
rae_ff_n40C_1v95.lib       func   ff_n40C_1v95  timing model for hold at the chip
rae_shift_ss_100C_1v60.lib shift  ss_100C_1v60  timing model of scan shift, for setup and recovery at the chip
rae_shift_tt_025C_1v80.lib shift  tt_025C_1v80  timing model of scan shift at the typical corner
rae_shift_ff_n40C_1v95.lib shift  ff_n40C_1v95  timing model of scan shift, for hold and removal at the chip
rae.v                      any    any           netlist for simulation and timing, without supply pins
rae.pg.v                   any    any           netlist with VDD and VSS, for LVS and power-aware checks
rae_CORNER.spef            any    each          parasitics of rae.v, for timing the netlist alone or flat in the chip
rae_func_100_CORNER.sdc    func   each          constraints of the functional mode at the 100 MHz grade
rae_func_80_CORNER.sdc     func   each          constraints of the functional mode at the 80 MHz grade
rae_shift_CORNER.sdc       shift  each          constraints of scan shift at 25 MHz, for both grades
scan_chains.txt            shift  any           scan description, with every chain's flops in shift order
capture_skew.txt           func   each          per-lane capture skew from the sign-off's extraction (``make handoff``)
pins.rst                   any    any           pin table by edge, written from the abstract
========================== ====== ============= ============================================================================

==================== ========================================================================== =============
Abstract             Content                                                                    Run
==================== ========================================================================== =============
outline              2,992.96 x 1,870.6 um, class BLOCK                                         release-1.4
north and south pins met2, 0.14 x 0.49 um, one rectangle each at the die edge                   release-1.4
west and east pins   met3, 0.80 x 0.30 um, one rectangle each at the die edge                   release-1.4
supply pins          VDD on 68 and VSS on 68 met5 straps, 1.6 um wide, x = 14.72 to 2,978.50 um release-1.4
obstructions         li1 and met1 to met4 over the whole die, met5 open between the straps      release-1.4
==================== ========================================================================== =============

The hand-off netlist with supply pins, rae.pg.v, holds the same cells as the netlist that the sign-off's LVS compares the GDS with, joined in the same way, and every supply pin of every cell is on VDD or VSS. ``make handoff`` checks this against the sign-off's own netlist of the layout (build/signoff/rae/layout/final.pg.v), once the sign-off's report shows that it read the same final DEF. Register names are compared after the renaming below.

Timing models
~~~~~~~~~~~~~

Each timing model is written by the model writer in a session with one mode and one corner alone, from that mode's constraints without a driving cell on the clock ports. Each model therefore holds its own corner's clock-to-output, and no driver's delay enters its arcs. The models of mode ``func`` come from the func constraints, and those of mode ``shift`` from the shift constraints, with every clock at 25 MHz and scan_en and test_mode bounded as those constraints bound them. A chip times its functional mode with rae_CORNER.lib and its scan shift with rae_shift_CORNER.lib. Both name the cell ``rae`` and serve both grades.

==================== ================================================ ==========================================================
Arcs                 Mode ``func``                                    Mode ``shift``
==================== ================================================ ==========================================================
setup and hold       data inputs against their clocks                 data and scan inputs against their clocks
setup only           every reset, against the clocks that it reaches  scan_en and test_mode, against every clock, and the resets,
                                                                      against the clocks of the other domains' synchronizers
recovery and removal none                                             every reset, against each edge of its own clock
clock to output      data and scan outputs                            data and scan outputs
pulse width          every clock pin, high and low                    every clock pin, high and low
minimum period       every clock pin                                  every clock pin
==================== ================================================ ==========================================================

In mode ``func`` every reset enters a synchronizer of its own domain, so its release need not meet the recovery of any flop, and the func constraints bound it like a crossing, at 10 ns without hold. The model writer still writes the recovery at the synchronizers' own flops, and the setup at the synchronizers that carry core_rst_n and rx_rst_nk into other domains, as setup arcs on the reset pins. The func models therefore hold a setup arc from each reset to its own clock and from core_rst_n to buf_clk and each rx_clkk and from each rx_rst_nk to core_clk, and no hold, recovery or removal arcs.

In test_mode the synchronizers are bypassed, so each reset acts directly on the reset pins of its domain's flops, and its release must meet their recovery and removal against that domain's clock. The model writer has no recovery or removal arcs of its own and writes those checks as setup and hold arcs. ``make views`` therefore measures the worst recovery and removal of each reset against each edge of each clock with the timer's own checks, in the session that writes the shift model, and scripts/handoff/model_arcs.py puts recovery and removal arcs in place of the setup arcs that stood for them. The setup arcs into the synchronizers of other domains stay. For these checks the exceptions that bound the resets are taken back, and the uncertainty is left to the chip, as in every other arc. Each arc counts from the block's pin, is a table over the transition at the clock pin, and is taken with the reset driven as the constraints drive it (sky130_fd_sc_hd__buf_4). The lane resets have arcs against both edges of rx_clkk, because each lane's capture flops take its falling edge. The figures below are those of run release-1.4 at an ideal clock edge. A negative removal allows the release before the clock edge.

========== ======== ======= ============ ============ ============ ============ ============ ============
Reset      Clock    Edge    Recovery     Recovery     Recovery     Removal      Removal      Removal
                            ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
                            (ns)         (ns)         (ns)         (ns)         (ns)         (ns)
========== ======== ======= ============ ============ ============ ============ ============ ============
core_rst_n core_clk rising  6.496        3.478        2.259        2.170        1.243        0.824
buf_rst_n  buf_clk  rising  2.232        1.153        0.727        1.384        0.765        0.510
rx_rst_n0  rx_clk0  rising  4.298        2.329        1.525        -3.246       -1.760       -1.150
rx_rst_n0  rx_clk0  falling 4.134        2.241        1.468        -3.093       -1.698       -1.117
rx_rst_n1  rx_clk1  rising  2.513        1.376        0.906        -1.441       -0.796       -0.523
rx_rst_n1  rx_clk1  falling 2.362        1.310        0.864        -1.450       -0.835       -0.557
rx_rst_n2  rx_clk2  rising  4.213        2.294        1.500        -2.842       -1.554       -1.017
rx_rst_n2  rx_clk2  falling 4.103        2.239        1.460        -2.931       -1.627       -1.066
rx_rst_n3  rx_clk3  rising  2.500        1.352        0.881        -1.480       -0.799       -0.516
rx_rst_n3  rx_clk3  falling 2.302        1.253        0.818        -1.441       -0.807       -0.529
========== ======== ======= ============ ============ ============ ============ ============ ============

core_rst_n's recovery is set by a flop of the register port's copy of ki (u_reg_port.ki_reg[1] at ss_100C_1v60 and tt_025C_1v80, ki_reg[2] at ff_n40C_1v95), and its removal at every corner by the first flop of its own synchronizer (u_core_reset.stage_q_reg[0]), which the pin reaches at once while core_clk arrives about 3 ns late at ss_100C_1v60. That flop is on a scan chain, so its removal matters in scan shift as well.

The model writer gives every clock pin a minimum pulse width, high and low, as a table over the transition at the pin, and a minimum period. ``make views`` holds the pulse widths against the timer's own pulse-width checks at every register and SRAM clock pin, each counted back to the port as the port's width less the worst slack, and fails where a model asks for less. The models of run release-1.4 ask for 0.027 to 0.305 ns more than those checks, because the writer takes no credit for clock reconvergence pessimism. The pulse widths are the same in both modes.

======== ============ ============ ============ ============ ============ ============
Clock    High         High         High         Low          Low          Low
         ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
         (ns)         (ns)         (ns)         (ns)         (ns)         (ns)
======== ============ ============ ============ ============ ============ ============
core_clk 1.598        1.304        1.174        1.359        1.155        1.098
buf_clk  0.629        0.315        0.191        0.956        0.503        0.268
rx_clk0  0.691        0.340        0.188        0.787        0.408        0.213
rx_clk1  0.752        0.382        0.239        0.743        0.379        0.188
rx_clk2  0.760        0.374        0.214        0.766        0.384        0.201
rx_clk3  0.682        0.334        0.207        0.711        0.417        0.221
======== ============ ============ ============ ============ ============ ============

The only cells of the block that set a minimum period are the SRAM macros on core_clk, 1.791 ns for the delay banks and 1.956 ns for the tap banks. The standard cells set none. The minimum period that the writer gives each clock pin follows from the setup slack of the block's own paths on that clock under the mode's constraints (core_clk at ss_100C_1v60 in mode ``func`` in run release-1.4: 10 ns less the worst slack of 0.252 ns), so it lies above the macros' and differs between the modes with their uncertainty. ``make views`` fails where it lies below a macro's.

======== ===================== ======================
Clock    Minimum period, func  Minimum period, shift
         ss_100C_1v60 (ns)     ss_100C_1v60 (ns)
======== ===================== ======================
core_clk 9.748                 10.648
buf_clk  4.735                 5.635
rx_clk0  5.654                 6.637
rx_clk1  5.568                 6.575
rx_clk2  6.371                 7.571
rx_clk3  5.879                 7.079
======== ===================== ======================

The hand-off SDC files stand alone and source no other file. The sign-off counts the port budgets from the mean clock arrival at the registers of the routed tree. The hand-off files write those delays as numbers against the clock edge at the port, with the tree's late arrival in the -max delays and its early arrival in the -min delays. They therefore differ from corner to corner, and each must be read with the parasitics of its own corner. They carry the block's own on-chip variation, 5% on cells and wires and 10% on the SRAM macros.

In both netlists the registers end in ``_reg`` (``det_data_reg[0]`` for the flop that drives det_data[0]), in place of the cell type that synthesis appends. The renamed netlist is proven equal to the RTL, with scan_en held at 0 (run release-1.2). rae.v leaves out fill, tap and antenna diode cells, and rae.pg.v leaves out only the fill and tap cells, which hold no devices.

Pins
----

The lane pins lie on the south edge, facing the AFE parts by the south pad row. The buffer manager's bus enters on the west edge and leaves on the east edge, in the middle third of each, with every bit at the same height on both edges. Everything else is on the north edge: the register port west of the clocks and resets, which sit at the middle of the edge, and the detector, track-following and test pins east of them.

The positions below are the centres of the pin rectangles in the abstract of run release-1.4, in um from the lower left corner of the die along the pin's edge. ``make views`` writes the same tables into build/handoff/pins.rst. The pins are placed by the rule of releases 1.1 to 1.3.1, so they moved with release 1.4's outline. Along their edges the north pins moved by 5.98 um and the west and east pins by 3.40 to 4.08 um. On the south edge lane 0 moved 1.38 um to the west, and lanes 1 to 3 moved 2.30 to 9.66 um to the east.

===== ================== ===== ======================================= ==========
Edge  Pins               Layer Position (um)                           Pitch (um)
===== ================== ===== ======================================= ==========
north reg_req            met2  x = 706.79
north reg_write          met2  x = 715.99
north reg_addr[11:0]     met2  x = 826.39 (bit 0) to 725.19 (bit 11)   9.20
north reg_wdata[31:0]    met2  x = 1120.79 (bit 0) to 835.59 (bit 31)  9.20
north reg_ack            met2  x = 1129.99
north reg_rdata[31:0]    met2  x = 1424.39 (bit 0) to 1139.19 (bit 31) 9.20
north buf_rst_n          met2  x = 1464.41
north buf_clk            met2  x = 1473.61
north rx_rst_n0          met2  x = 1482.81
north rx_rst_n1          met2  x = 1492.01
north core_clk           met2  x = 1501.21
north rx_rst_n2          met2  x = 1510.41
north rx_rst_n3          met2  x = 1519.61
north core_rst_n         met2  x = 1528.81
north det_valid[3:0]     met2  x = 1596.43 (bit 0) to 1568.83 (bit 3)  9.20
north det_lost[3:0]      met2  x = 1633.23 (bit 0) to 1605.63 (bit 3)  9.20
north det_group[2:0]     met2  x = 1660.83 (bit 0) to 1642.43 (bit 2)  9.20
north det_data[31:0]     met2  x = 1955.23 (bit 0) to 1670.03 (bit 31) 9.20
north trk_valid          met2  x = 1995.25
north trk_position[15:0] met2  x = 2142.45 (bit 0) to 2004.45 (bit 15) 9.20
north trk_skew[15:0]     met2  x = 2289.65 (bit 0) to 2151.65 (bit 15) 9.20
north test_mode          met2  x = 2329.67
north scan_en            met2  x = 2338.87
north scan_in[15:0]      met2  x = 2486.07 (bit 0) to 2348.07 (bit 15) 9.20
north scan_out[15:0]     met2  x = 2633.27 (bit 0) to 2495.27 (bit 15) 9.20
east  bm_out_valid       met3  y = 637.50
east  bm_out_be[15:0]    met3  y = 641.58 (bit 0) to 703.46 (bit 15)
east  bm_out_data[127:0] met3  y = 707.54 (bit 0) to 1233.18 (bit 127)
west  bm_in_valid        met3  y = 637.50
west  bm_in_be[15:0]     met3  y = 641.58 (bit 0) to 703.46 (bit 15)
west  bm_in_data[127:0]  met3  y = 707.54 (bit 0) to 1233.18 (bit 127)
===== ================== ===== ======================================= ==========

The lane pins are on met2, one group per lane at a fixed pitch, centred under engine k's column and west to east in lane order, with rx_clkk in the middle of its group.

==== =========================================================== ====================== ==========
Lane Pins, west to east                                          Position (um)          Pitch (um)
==== =========================================================== ====================== ==========
0    rx_data0[7:4], rx_frame0, rx_clk0, rx_servo0, rx_data0[3:0] x = 228.39 to 320.39   9.20
1    rx_data1[7:4], rx_frame1, rx_clk1, rx_data1[3:0]            x = 793.27 to 876.07   9.20
2    rx_data2[7:4], rx_frame2, rx_clk2, rx_data2[3:0]            x = 1353.55 to 1436.35 9.20
3    rx_data3[7:4], rx_frame3, rx_clk3, rx_servo3, rx_data3[3:0] x = 1909.23 to 2001.23 9.20
==== =========================================================== ====================== ==========

Each lane has 10 pins (lanes 1 and 2) or 11 pins (lanes 0 and 3, which carry rx_servo0 and rx_servo3). The input window of 3.0 ns either side of each rx_clkk edge is counted at the block's pins, and the per-lane capture skew inside the block is held to 0.6 ns. The board's traces and the chip's routes of one lane must therefore be matched to each other from the AFE to the block's pins. All four AFEs must put bit 7 of their samples on the same kind of rx_clk edge, because a lane whose bit 7 comes on a rising edge is written one core_clk cycle later, and the lanes are then aligned only to within two core_clk cycles (specification, section Lane aligner).

Clocks
------

======== =============== =======================================================================================
Clock    Period          Requirement at the board
======== =============== =======================================================================================
core_clk 10 ns or 12.5   from the SoC clock generator, derived from the board reference
rx_clkk  20 ns or 25,    forwarded by AFE k with its data. Its sample clock must be derived from the same board
         DDR             reference as core_clk, so that it delivers exactly one sample word per eight core_clk
                         cycles on average
buf_clk  10 ns           from the buffer manager, unrelated to the others
======== =============== =======================================================================================

One layout serves two grades. The 100 MHz grade runs core_clk at 10 ns and the lanes at 20 ns, so that each reader gives 12.5 MS/s, and the 80 MHz grade runs them at 12.5 ns and 25 ns for 10 MS/s. Everything else is the same at both grades: buf_clk, scan shift at 25 MHz, the port budgets in ns, the pins and the power grid. The lane window narrows with the faster lanes: data may change between 3.0 and 7.0 ns after the edge that launched it at 100 MHz, and between 3.0 and 9.5 ns at 80 MHz. A chip that runs the block at 80 MHz reads the rae_func_80 constraints, and one that runs it at 100 MHz the rae_func_100 ones. The timing models serve both grades.

The AFE parts sample free-running, that is, without locking to the recorded data, and the block's timing loops recover the data's timing. Their sample clocks must nevertheless share the board reference with core_clk. A lane whose clock leaves that relation overflows or underruns its FIFO every few thousand samples, and each time it is counted and that lane alone is realigned, losing a few samples.

The drive must keep the tape's bit rate at or below the AFE sample rate (10 MS/s or 12.5 MS/s) over its whole speed tolerance, so that the timing loops only repeat samples (which are marked invalid) and never skip recorded bits. A skip, should it occur, is flagged on det_lost.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets of core_clk and buf_clk count from the mean clock arrival at the block's registers. The chip's tree must therefore treat the core_clk and buf_clk pins as sinks with that insertion delay, so that the chip's registers that talk to the block are clocked with the block's own. The lane inputs are timed against rx_clkk at the block's pin, as their window is given, so the chip does not balance rx_clkk in mode ``func``. Only scan_in[3:0] and scan_out[3:0] count from the mean arrival of rx_clkk, which matters in scan test. The mean arrivals below come from the sign-off's extraction, and mode ``shift`` gives the same figures to within 1 ps. The timing models carry the insertion delays as clock tree paths from the views' own extraction (see Limits of the views).

The latest sink is the latest register or SRAM clock pin found by the project's clock check at the slow corner, on the sign-off's extraction.

======== =============== =============== =============== =================
Clock    Mean arrival at Mean arrival at Mean arrival at Latest sink at
         ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95    ss_100C_1v60
         (ns)            (ns)            (ns)            (ns)
======== =============== =============== =============== =================
core_clk 3.062           1.703           1.123           3.192
buf_clk  1.456           0.842           0.578           1.480
rx_clk0  0.900           0.527           0.371           0.924
rx_clk1  0.992           0.572           0.398           1.032
rx_clk2  0.918           0.535           0.372           0.928
rx_clk3  0.872           0.514           0.363           0.892
======== =============== =============== =============== =================

All figures of this table come from run release-1.4 and hold at both grades. core_clk's tree is a trunk of placed buffers from the pin to the engine and tap-bank clock gates and the groups of ungated registers, balanced on OpenROAD's extraction of the routed layout, and each delay bank's far clock pin has a branch of its own from its engine's gate, balanced to the engine's registers (runs clock-2 and clock-3). Its insertion delay spreads by 0.210 ns over its registers, spare flops and SRAM clock pins on the sign-off's extraction at the slow corner. The chip sees only the mean arrival at the port registers, which the table gives. A layout of the same settings at another placement density ended 0.17 ns later (run clock-3), so a later layout change that moves the placement can move these figures by that much.

Resets
------

Each clock has its own active-low reset, which is asserted asynchronously and released inside the block through a synchronizer of its own domain. Any reset can be applied alone while the others run, and each must be held low for at least four cycles of every clock that it reaches: 100 ns at 80 MHz and 80 ns at 100 MHz for core_rst_n and rx_rst_nk, and 40 ns for buf_rst_n. What each does alone is given in the specification, section Resets. A lane's reset may be held low for as long as its AFE is powered down.

The buffer manager's register requester must be reset with buf_rst_n. It must hold reg_req low while buf_rst_n is asserted and drop a transfer that the reset cuts off, because the port loads a request's address and data even during its reset and would accept a held request a second time after it. The interface specification gives the outcome of each reset in each phase of a transfer.

Power
-----

The block has one supply, VDD at 1.8 V, and its ground VSS. Both are pins on the met5 straps, which run across the whole block and alternate between VDD and VSS. The block is fed only at the west and east ends of these straps, where the chip's straps meet it, so every strap must be joined to the chip's grid at both ends. The sign-off's static IR analysis holds the supply ideal at each of these points and at no other. The straps below are those of the abstract of run release-1.4.

==== ====== ======= ======================== =========== =================== ============
Rail Layer  Straps  Centres (um)             Pitch (um)  Feed points (um)    Width (um)
==== ====== ======= ======================== =========== =================== ============
VDD  met5   68      y = 38.08 to 1,860.48    27.2        x = 15.72, 2,977.50 1.6
VSS  met5   68      y = 24.48 to 1,846.88    27.2        x = 15.72, 2,977.50 1.6
==== ====== ======= ======================== =========== =================== ============

The current per rail is the sign-off's power at the workload, a sustained bench run in mode ``func`` at tt_025C_1v80, divided by 1.8 V. The drop is the block's own, from the strap ends to its worst instance. The drops of the block and the chip add, so the chip's budget for each rail must hold the block's drop below on top of the chip's own drop to the strap ends.

====================================== ===================== ===========
Figure                                 Value                 Run
====================================== ===================== ===========
power at the workload, 100 MHz         192.5 mW              release-1.4
current per rail at 1.8 V, 100 MHz     106.9 mA              release-1.4
static IR drop, VDD, 100 MHz           0.66% (11.9 mV)       release-1.4
static IR drop, VSS, 100 MHz           0.66% (11.8 mV)       release-1.4
power at the workload, 80 MHz          156.0 mW              release-1.4
current per rail at 1.8 V, 80 MHz      86.7 mA               release-1.4
static IR drop, VDD, 80 MHz            0.54% (9.7 mV)        release-1.4
static IR drop, VSS, 80 MHz            0.53% (9.6 mV)        release-1.4
worst instance of the drop             engine 2's clock tree release-1.4
====================================== ===================== ===========

Test
----

In scan shift (mode ``shift``) test_mode and scan_en are 1 and every clock runs at 25 MHz. test_mode bypasses the reset synchronizers and holds the SRAMs' chip selects inactive. Every port then has 10 ns, a quarter of the shift period, each way against the clock of its own domain. scan_en and test_mode reach every domain. They are bounded like the resets, at 10 ns from the port to every flop, and have no hold check, so they must be set before the shift starts and held for all of it. In mode ``func`` test_mode and scan_en must be held at 0, and the timing models and constraints of mode ``func`` hold them there.

There are 16 scan chains on scan_in[15:0] and scan_out[15:0]. Every flop is a mux-D scan flop, no chain crosses a clock domain, and no chain inverts its data. Flop 1 of a chain is the first flop after its scan input, and the lane chains begin with their falling-edge capture flops. scan_chains.txt lists every flop of every chain in shift order. The lengths are those of the layout of run release-1.4, as ``make views`` found them.

===== ======== ====================================== =========== ============ ==============
Chain Clock    Edge                                   Scan in     Scan out     Length (flops)
===== ======== ====================================== =========== ============ ==============
0     rx_clk0  falling for flops 1 to 10, then rising scan_in[0]  scan_out[0]  422
1     rx_clk1  falling for flops 1 to 9, then rising  scan_in[1]  scan_out[1]  378
2     rx_clk2  falling for flops 1 to 9, then rising  scan_in[2]  scan_out[2]  378
3     rx_clk3  falling for flops 1 to 10, then rising scan_in[3]  scan_out[3]  422
4     buf_clk  rising                                 scan_in[4]  scan_out[4]  375
5     core_clk rising                                 scan_in[5]  scan_out[5]  717
6     core_clk rising                                 scan_in[6]  scan_out[6]  717
7     core_clk rising                                 scan_in[7]  scan_out[7]  716
8     core_clk rising                                 scan_in[8]  scan_out[8]  717
9     core_clk rising                                 scan_in[9]  scan_out[9]  717
10    core_clk rising                                 scan_in[10] scan_out[10] 716
11    core_clk rising                                 scan_in[11] scan_out[11] 717
12    core_clk rising                                 scan_in[12] scan_out[12] 717
13    core_clk rising                                 scan_in[13] scan_out[13] 716
14    core_clk rising                                 scan_in[14] scan_out[14] 717
15    core_clk rising                                 scan_in[15] scan_out[15] 716
===== ======== ====================================== =========== ============ ==============

Spare cells
-----------

The layout holds 96 clusters of spare cells for a fix made in metal alone after the base layers are made. Each cluster has the 13 cells below in two adjacent rows, and every logic cell lies within about 150 um of a cluster's centre. In the layout of run release-1.4 the 37 clusters that have no register of their flops' clock within 160 um hold their 10 gates and the tie cell alone. The specification's Floorplan section gives the plan, its derivation and the clock of each cluster's flops.

====================== =========================================== ==========================
Cell                   Kind                                        Inputs
====================== =========================================== ==========================
inv_2, inv_4           inverters                                   A tied low
buf_2, buf_4           buffers                                     A tied low
nand2_2, nor2_2        two-input gates                             tied low
a21oi_2, o21ai_2       and-or-invert and or-and-invert             tied low
mux2_1                 2:1 mux                                     A0, A1 and S tied low
xor2_1                 exclusive or                                tied low
sdfxtp_1               scan flop                                   D, SCD and SCE tied low,
                                                                   CLK on a clock tree
sdfrtp_1               scan flop with reset                        as sdfxtp_1, RESET_B tied high
conb_1                 tie cell of the cluster                     none
====================== =========================================== ==========================

A spare cell is named ``spare_NN_TYPE``, where NN is the cluster's number and TYPE the cell type without the library prefix (``spare_17_nand2_2``). The tie cell of cluster NN drives the nets ``spare_NN_tie_low`` and ``spare_NN_tie_high``, and the spare outputs are open. The spare cells are in rae.v and rae.pg.v like every other cell, and the layout picture shows them. Each spare flop is a sink of the clock tree of the registers around its cluster: an engine's gated clock in the middle band, the lane's rx_clk in the south band, buf_clk by the register port and core_clk elsewhere. Its clock is built and balanced with the rest and counts in the clock checks. The flops are on no scan chain, and the scan shift check and scan_chains.txt leave them out.

A metal-only change takes a spare input off its tie net, connects it and the spare's output to the nets of the fix, and routes the changed nets again, while every cell keeps its place. ``make spare-trial`` does this on a scratch copy of the final database with two changes, an inverter pair on the data input of the register port's copy of kp or ki nearest to a spare cluster, and a spare flop that copies a register on its own clock leaf and takes part of its loads. The sign-off's frozen check then finds the base layers, the placement and every other cell's connections unchanged, the spare flop's clock wire is compared with the final layout's, the trial's netlist is proved equivalent, and the sign-off's timing checks time it at both grades. Such a change names the spare cells it uses, and the cells whose connections it changes, in the frozen check's ``except`` list. The trial ran on release 1.3.1's layout at commit e64d12e (runs spares-3 and release-1.3.1). It has not been run on release 1.4's layout, because its ``except`` list names the cells of release 1.3.1's layout.

A change that needs a register uses a spare flop of the right clock near the fix. It takes the flop's D pin off ``spare_NN_tie_low`` and connects it to the new logic, and connects Q to the register's loads. The clock pin stays on its leaf, so the clock needs no new wire and keeps its balance. SCD and SCE stay on the tie net, since the flop is on no chain, so the new register is not scanned. On sdfrtp_1, RESET_B stays on ``spare_NN_tie_high`` for a register without reset, or moves to the reset net of the registers it joins. Every other spare input that the change does not use stays tied.

Limits of the views
-------------------

The timing models and the hand-off SPEF come from an extraction of their own, made before the sign-off runs so that it can compare the committed views with rebuilt ones. That extraction is OpenROAD's, from the final DEF, with the kit's rules of each corner and the kit's cut resistances, as the sign-off's own. The router's extractor, which views-1 used, found up to 40% less coupling on the long clock wires and left the models' late clock-to-output up to 0.14 ns early.

``make views-compare`` holds the models of both modes against the sign-off's timing of the same ports at each corner: the routed block on the sign-off's parasitics with the sign-off's constraints, against the model in a wrapper with the hand-off constraints, at 100 MHz in mode ``func`` and at 25 MHz in mode ``shift``. In mode ``shift`` both sides also time each reset's recovery and removal against its clock, as the model's arcs state them. The comparison fails where a model gives any single port more than 5 ps beyond the sign-off, that is more setup, hold, recovery or removal slack at an input, or a later earliest or an earlier latest clock to output. The table gives the largest such difference over single ports, and the largest difference of the bounded inputs, from build/handoff/work/compare/summary.rst of run models-1 on the layout of release 1.3.

===== ============ ============================================ ======================
Mode  Corner       Largest beyond the sign-off, one port (ps)   Inputs bounded without
                                                                clock latency (ps)
===== ============ ============================================ ======================
func  ss_100C_1v60 3 (bm_out_data[49], early clock to output)   2,683 (resets)
func  tt_025C_1v80 4 (scan_out[14], early clock to output)      1,313 (resets)
func  ff_n40C_1v95 3 (bm_out_data[45], early clock to output)   810 (resets)
shift ss_100C_1v60 4 (rx_rst_n0 to rx_clk0 falling, recovery)   2,397 (resets)
shift tt_025C_1v80 4 (scan_out[14], early clock to output)      1,458 (resets)
shift ff_n40C_1v95 3 (rx_rst_n3 to rx_clk3 rising, removal)     1,010 (resets)
===== ============ ============================================ ======================

No input on a clock gets more setup or hold slack from a model than from the sign-off, in either mode or at any corner. In run release-1.4 the models give bm_in up to 118 ps less setup slack than the sign-off, which errs on the safe side. The input wires of bm_in and of the core_clk scan inputs run up to 1,080 um from the pin to the input buffer (bm_in_be[11] in run release-1.4), and a Liberty pin holds such a wire as a lumped capacitance. The constraints' driver (sky130_fd_sc_hd__buf_4) is therefore slower into the model's pin than into the wire, and the model's data arrives late. ``make views`` times the routed block and each model on the views' own extraction with the hand-off constraints, and raises each input's setup and hold arcs by the slack that the model gives beyond the block. The chip needs no hold margin of its own on these inputs, provided that it drives them at least as strongly as the constraints do. A weaker driver leaves part of the difference. The table below gives it for sky130_fd_sc_hd__buf_1 in place of the constraints' driver on every input, timed on the views' extraction of release 1.4's layout, and that cell's slew at the longest wires also exceeds the pins' max_transition at ss_100C_1v60.

The resets, and in mode ``shift`` scan_en and test_mode, are bounded by the constraints at 10 ns from the port with the clock latency left out. No timing model can hold such a bound, because its arcs count from the clock pin, so the models give these ports up to the clock tree's latency more slack than the sign-off. At ss_100C_1v60 in run release-1.4 that is up to 2.884 ns for the resets (core_rst_n in mode ``shift``), 1.645 ns for test_mode and 0.756 ns for scan_en. A chip that times these bounds must take them from the hand-off SDC on the netlist and SPEF. The recovery and removal arcs of mode ``shift`` are counted from the clock pins and need no such care. scan_en and test_mode are held at 0 by case analysis in mode ``func``, so neither the models nor the func constraints time them there.

The SRAM macros have a typical timing view only. Every path into or out of a macro is therefore an estimate at every corner, and the constraints derate the macros by 10% where the cells get 5%. The macros' share of power and IR drop is an estimate too, and the power leaves out glitches, because its activity comes from a simulation without cell delays.

========================================================================= ================ =============
Limit                                                                     Figure           Run
========================================================================= ================ =============
timing models against the sign-off, any single port, mode and corner      4 ps at most     models-1
timing models against the sign-off, the released layout's 6,240 figures   within 5 ps      release-1.4
setup slack of bm_in in the models, below the sign-off's by               32 to 118 ps     release-1.4
hold margin added to an input's arcs, at ss_100C_1v60 and ff_n40C_1v95    100 ps and 41 ps release-1.4
hold slack of the models above the block's with sky130_fd_sc_hd__buf_1    84 ps and 3 ps   release-1.4
driving the inputs, at ss_100C_1v60 and ff_n40C_1v95
RTL registers whose next state rests on random cycles (multipliers)       265 of 9,866     release-1.4
random cycles behind those points                                         20,000           release-1.4
========================================================================= ================ =============

The following were not checked in run release-1.4.

- the netlist with supply pins in LVS itself. It is compared cell by cell and pin by pin with the sign-off's netlist of the same layout, which LVS matched.
- the recovery and removal arcs at other reset slews. They are taken with the reset driven as the constraints drive it, and a slower edge at the pin lengthens the path to the flops' reset pins.
- the inside of the SRAM macros, which are black boxes in DRC and LVS.
- a metal-only change that uses a spare flop on a layout signed off in full. The trial of run spares-3 copied a register onto a spare flop of its own clock leaf, and the frozen, structure and equivalence checks and the sign-off's slack check at both grades passed on the trial, but the trial was not signed off in full and is not released.
