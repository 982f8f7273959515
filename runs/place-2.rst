Placement 2: shorter paths in the RTL and repair after placement
================================================================

Layout 1 showed three paths far over the core_clk period after placement with regions. Each was cut in the RTL (commit 0be05dd), and a setup repair was added before detailed placement (commit 7bb48ff).

The lane aligner's slot counter drove the channel selects of every engine across the die (``u_lane_align.slot[2]`` to ``g_engine[3].u_engine.u_chan_state.base[18]``, 5.2 ns of wire and buffers before the first mux). Each engine now takes the group from a flop of its own beside it. The base delay's select, 16 x 8 multiply and three-input add shared one cycle, so its operands are now selected in visit cycle -3, which the specification and the model follow. The lane latencies reached the servo skew adder through a subtractor in the same cycle (-1.80 ns), so the latency difference is registered in the period's first cycle, where the time stamps take the latencies anyway. The canceller's neighbor selects were decoded from the group in cycle 4 and now leave flops.

The canceller's cycle 4 then remained the worst path before repair (``u_xtalk.partial``, -1.71 ns), with its mux, three 8 x 8 products and the four-input sum. The setup repair before detailed placement, run once the regions are dropped, sizes and buffers it:

.. code-block:: text

       Iter | Removed | Resized | Inserted |   Area |    WNS |    TNS | Viol
          0 |       0 |       0 |        0 |  +0.0% | -2.687 | -906.7 | 1061
         4b |    4180 |   20263 |     8524 |  +1.4% |  0.347 |    0.0 |    0
        30f |    4180 |   23074 |     8524 |  +1.3% |  0.733 |    0.0 |    0

============ ========== ========== =====================================================
Clock        Before     After      Worst endpoint after
============ ========== ========== =====================================================
core_clk     -2.51 ns   +0.94 ns   ``g_engine[1].u_engine.u_chan_state.skips[3][5]``
buf_clk      +1.63 ns   +2.23 ns   ``bm_out_data[24]``
rx_clk0..3   +1.06 ns   +1.31 ns   ``g_lane[k].u_lane_rx.frame_fall``
============ ========== ========== =====================================================

The read addresses of the delay banks (review item R7) have +1.66 ns at worst, on ``g_engine[3]``'s even bank at addr1[4], whose path runs from the delay register through the read-position subtraction and down the gap east of the bank. The worst paths and the read-address paths are kept in runs/reports/place-2-timing.txt. Hold is not repaired at placement and is left to the clock-tree stage.
