Placement 1: first placement of the full RTL
============================================

The first placement took the complete RTL (commit 8edce16, flow of commit 87177aa) through synthesis, the floorplan, scan replacement and global and detailed placement. Timing is at the slow corner with ideal clocks, wire estimates from placement, 5% derates on cells and nets, 10% on the SRAMs, and the specified uncertainties.

============ ================== ===================================================
Clock        Worst setup slack  Endpoint
============ ================== ===================================================
core_clk     +0.60 ns           ``g_engine[2].u_engine.u_chan_state.base[18]``
buf_clk      +1.81 ns           ``bm_out_data[107]``
rx_clk0..3   +1.08 to +1.13 ns  ``g_lane[k].u_lane_rx.frame_fall`` (half cycle)
============ ================== ===================================================

The outline came to 2,980.8 x 1,863.0 um (ratio 1.600), at 46.0% utilization at the floorplan and 49.7% after placement, with gaps of about 76.6 um between macros. The read addresses of the delay banks, the paths of review item R7, had +1.17 ns at worst (``g_engine[1]`` even bank, addr1[4]).

The figures met the placement target, but the layout picture of the routed design that followed showed every engine's logic in one heap near the middle of the die, about 1.4 mm from its own banks, and lane 1's capture flops 0.9 mm from their pins. The timing-driven placer had pulled the logic toward the lane aligner and the register port, which fan out to all engines. Column regions for the engines, lanes and pass-through stages during global placement followed (run layout 1).
