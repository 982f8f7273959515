Hyannis-RAE integration notes
=============================

``rae`` is a flat hard block with a rectangular outline of width 1.6 times its height. Its signals use met1 to met4, and its power grid ends in horizontal met5 straps that the chip's grid meets at the block's west and east edges. The block has one instance per controller.

Pins
----

========================== ======= ===================================================================================
Group                      Edge    Placement
========================== ======= ===================================================================================
lane k (k = 0 to 3)        south   one group per lane at a fixed pitch, centred under engine k's column, west to east in
                                   lane order, with rx_clkk in the middle of its group
bm_in_*                    west    middle third of the edge
bm_out_*                   east    middle third of the edge, each bit at the height of the same bit on the west edge
core_clk                   north   middle of the edge
buf_clk, resets            north   beside core_clk
reg_*                      north   west of the clocks
det_*, trk_*               north   east of the clocks
test_mode, scan_*          north   at the east end
========================== ======= ===================================================================================

Each lane has 10 pins (lanes 1 and 2) or 11 pins (lanes 0 and 3, which carry rx_servo0 and rx_servo3). The AFE parts sit on the board by the south pad row, so the lane groups face them. The board's traces of one lane should be matched to each other, because the per-lane capture skew inside the block is held to 0.6 ns and the input window leaves 3.0 ns each side of the edge.

Clocks
------

======== ========= =============================================================================================
Clock    Period    Requirement at the board
======== ========= =============================================================================================
core_clk 12.5 ns   from the SoC clock generator, derived from the board reference
rx_clkk  25 ns     forwarded by AFE k with its data, DDR. Its sample clock must be derived from the same board
                   reference as core_clk, so that it delivers exactly one sample word per eight core_clk cycles
                   on average
buf_clk  10 ns     from the buffer manager, unrelated to the others
======== ========= =============================================================================================

The AFE parts sample free-running, that is, without locking to the recorded data, and the block's timing loops recover the data's timing. Their sample clocks must nevertheless share the board reference with core_clk. A lane whose clock leaves that relation overflows or underruns its FIFO every few thousand samples, and each time it is counted and that lane alone is realigned, losing a few samples.

The drive must keep the tape's bit rate at or below the AFE sample rate of 10 MS/s over its whole speed tolerance, so that the timing loops only repeat samples (which are marked invalid) and never skip recorded bits. A skip, should it occur, is flagged on det_lost.

Resets
------

Each clock has its own active-low reset, which is asserted asynchronously and released inside the block through a synchronizer of its own domain. Any reset can be applied alone while the others run, and each must be held low for at least 100 ns (core_rst_n and rx_rst_nk) or 40 ns (buf_rst_n). What each does alone is given in the specification, section Resets. A lane's reset may be held low for as long as its AFE is powered down.

Test
----

In scan shift (mode ``shift``) test_mode and scan_en are 1 and every clock runs at 25 MHz. test_mode bypasses the reset synchronizers and holds the SRAMs' chip selects inactive. There are 16 scan chains on scan_in[15:0] and scan_out[15:0]: chains 0 to 3 are lanes 0 to 3 (rx_clk0 to rx_clk3), chain 4 is buf_clk, and chains 5 to 15 are core_clk. No chain crosses a clock domain. In mode ``func`` test_mode and scan_en must be held at 0.
