Layout 1: regions, clock trees, routing and GDS
===============================================

The flow of commit 1a65f93 on the RTL of commit 8edce16 placed each engine's logic in a region between its two banks, each lane's front end over its pins and the pass-through stages in their halves of the middle band, built the clock trees, repaired timing at both corners, routed on met1 to met4, repaired antennas and wrote the GDS. Slack is from the flow's own extraction.

============= ========== ========== ========= ========= ============ ===========
Stage         Setup slow Setup fast Hold slow Hold fast Cell area    Utilization
============= ========== ========== ========= ========= ============ ===========
placement     -2.51 ns                                  
clock tree    +0.340     +2.318     +0.474    +0.149    582,450 um2  49.3%
global route  +0.371     +2.318     +0.485    +0.152    594,386 um2  49.5%
route         +0.366     +2.318     +0.483    +0.150    594,589 um2  49.5%
final         +0.690     +2.313     +0.414    +0.111    594,589 um2  49.5%
============= ========== ========== ========= ========= ============ ===========

Global routing ended with 6 tracks of overflow on 6 edges and no edge short of tracks, the router reported no violation, and no antenna violation remained. core_clk's insertion delay was 2.886 to 3.128 ns with 0.295 ns of skew over 6,859 sinks including all 20 SRAM clock pins, rx_clk0 to rx_clk3 had 0.85 to 1.02 ns, and the per-lane capture skew was 0.076 to 0.202 ns at the slow corner.

With the regions, placement alone left core_clk at -2.51 ns before repair, because the placer's own repair was turned off to keep new buffers inside the regions, and the clock-tree stage repaired it. The worst placed paths were the lane aligner's slot counter fanning out into every engine's channel selects (-2.51 ns), and after that the servo skew adder fed from the lane latencies (-1.80 ns). Both were shortened in the RTL (run placement 2).

Ten SRAM clock pins without a register of their clock within 150 um stayed on the tree during tree building, and the tree builder buffered them. The shift-mode hold slack was only +17 ps at the fast corner, on the lane capture flops. Neither the sign-off command nor KLayout's DRC and LVS had been run on this layout when these figures were taken.
