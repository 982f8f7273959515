Models 1: timing models that never give more slack than the sign-off
=====================================================================

In run release-1.3 the timing models gave scan_in up to 26 ps more hold slack than the sign-off (10 ps at ff_n40C_1v95), by the worst figure of each group of ports, and the integration notes asked the chip to keep that as margin. Every run below used release 1.3's layout and the parasitics of its release sign-off. The models that ``make views`` wrote at commit 670aadd are the committed ones of release 1.3, to the byte.

The check
---------

``make views-compare`` now judges every port of both models at every corner. It fails where a model gives a port more than 5 ps beyond the sign-off, which means more setup, hold, recovery or removal slack at an input, or a later earliest or an earlier latest clock to output. The resets, scan_en and test_mode are listed with their figures and not judged. The constraints bound them by a maximum delay from the port with the clock latency left out, while a Liberty arc counts from the clock pin, so every model counts that latency as slack. The clock ports are listed too, because their slack is that of the paths they clock. A missing file or a figure that is no number fails the check.

The port timing of ``make views-compare`` at 670aadd, judged by the check of commit 0787337, failed on 426 figures, all of them hold slack at inputs on bm_in and scan_in. The worst figure of each group had hidden most of them.

.. code-block:: text

   FAIL: compare: scan_in[9], mode func, ss_100C_1v60, hold slack: model 1.527 ns, sign-off 1.470 ns, 58 ps more slack than the sign-off
   FAIL: compare: bm_in_data[3], mode func, ff_n40C_1v95, hold slack: model 0.512 ns, sign-off 0.488 ns, 23 ps more slack than the sign-off
   FAIL: compare: scan_in[6], mode func, ff_n40C_1v95, hold slack: model 0.411 ns, sign-off 0.394 ns, 17 ps more slack than the sign-off
   FAIL: compare: 426 of 6240 figures of the model runs give more than 5 ps beyond the sign-off

``make views-compare-fails`` runs the check on the fast model with the hold arc of reg_req made 20 ps smaller, on port timing that is missing and on a figure that is no number, and requires each FAIL line. It takes about a second after ``make views-compare``.

Cause
-----

The views' extraction is not the cause. The routed block on the hand-off SPEF times every port exactly as on the sign-off's, and a model written from the sign-off's parasitics gives the same figures as the hand-off model. The clock latency that the model carries is not the cause either. The clock port's driver takes 44.8 ps into the model's pin and 44.7 ps into the block's, and every input with a short wire agrees within 3 ps. The lanes' scan inputs, scan_in[3:0], agree within 2.2 ps.

The difference follows the length of the wire from the input pin to the first cell. The input buffers of bm_in sit up to 937 um east of their pins on the west edge (bm_in_be[4]), and those of the core_clk scan inputs in the middle band, across the north macro row from their pins, up to 1,016 um away (scan_in[15]). The hold slack that the models gave beyond the sign-off, by that length, with the models of commit 670aadd:

================ ====== ======================== ======================== =========================
Wire to the      Inputs ss_100C_1v60, largest    ss_100C_1v60, over 5 ps  ff_n40C_1v95, largest (ps)
first cell (um)         (ps)
================ ====== ======================== ======================== =========================
below 100        54     -1.9                     0                        -0.3
100 to 300       37     1.5                      0                        1.0
300 to 600       59     9.5                      6                        4.7
600 to 800       75     44.0                     54                       19.5
800 to 1,016     20     57.7                     20                       23.4
================ ====== ======================== ======================== =========================

A Liberty pin holds such a wire as a lumped capacitance (0.135 pF on scan_in[9]). The constraints' driver, sky130_fd_sc_hd__buf_4, is slower into that capacitance than into the resistive wire, whose far end it does not see at once. The arcs also time the wire from a ramp at the pin. Both make the model's data arrive late, which gives more hold slack and less setup slack. On scan_in[9] at ss_100C_1v60 the driver takes 195.2 ps into the wire and 240.2 ps into the model's pin, 45 of the 58 ps, and the arcs give the other 13 ps:

.. code-block:: text

   sign-off's parasitics, routed block
        2    0.1344    0.2979    0.1952    3.3867 v scan_in[9] (in)
                       0.3484    0.0881    3.4748 v antbuf40218/A (sky130_fd_sc_hd__buf_6)
                                           1.4695   slack (MET)
   model in its wrapper
        1    0.1344    0.3015    0.2402    3.4317 v scan_in[9] (in)
                       0.3015    0.0000    3.4317 v u_rae/scan_in[9] (rae)
                                           1.5272   slack (MET)

Fix
---

The cause lies in the layout, which places these input buffers by their loads, and in Liberty, which has no way to state a wire's resistance. Moving the buffers to the pins is a layout change outside the views, so the model writer adds the margin that the comparison measures. After the writer and model_arcs.py, ``make views`` times the routed block on the views' own extraction and the model in its wrapper, both with the hand-off constraints of the same mode and corner. scripts/handoff/model_margins.py then raises every setup and hold table of each input by the slack that the model gives beyond the block, rounded up to 10 fs. It leaves the bounded inputs and the clock ports alone, and it fails where the model lacks a check that the block has. The block on the views' extraction times as the sign-off does, so the views still come before the sign-off, and a second run wrote the slow func model again to the byte.

.. code-block:: text

   PASS: model margins: hold arcs of 149 ports by up to 57.7 ps (scan_in[9]), setup arcs of 81 ports by up to 2.8 ps (rx_data1[2]), written to .../rae_ss_100C_1v60.lib
   PASS: model margins: hold arcs of 150 ports by up to 23.4 ps (bm_in_data[3]), setup arcs of 104 ports by up to 1.2 ps (rx_data3[3]), written to .../rae_ff_n40C_1v95.lib

Results
-------

The largest slack that a model gives any single port beyond the sign-off, by mode and corner, before (models of 670aadd, check of 0787337) and after (``make views views-compare`` at commit 1046794).

===== ============ ======================== ========= ========================================== =========
Mode  Corner       Before (ps)              Over 5 ps After (ps)                                 Over 5 ps
===== ============ ======================== ========= ========================================== =========
func  ss_100C_1v60 58 (scan_in[9], hold)    80        3 (bm_out_data[49], early clock to output) 0
func  tt_025C_1v80 37 (scan_in[9], hold)    70        4 (scan_out[14], early clock to output)    0
func  ff_n40C_1v95 23 (bm_in_data[3], hold) 63        3 (bm_out_data[45], early clock to output) 0
shift ss_100C_1v60 58 (scan_in[9], hold)    80        4 (rx_rst_n0 to rx_clk0 falling, recovery) 0
shift tt_025C_1v80 37 (scan_in[9], hold)    70        4 (scan_out[14], early clock to output)    0
shift ff_n40C_1v95 23 (bm_in_data[3], hold) 63        3 (rx_rst_n3 to rx_clk3 rising, removal)   0
===== ============ ======================== ========= ========================================== =========

No input on a clock now gets more setup or hold slack from a model than from the sign-off, in either mode or at any corner. On scan_in the largest hold difference went from 58, 37 and 17 ps at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 to 0 ps. The models still give bm_in up to 26 ps less setup slack than the sign-off, which is safe.

.. code-block:: text

   PASS: compare: 6240 figures of the model runs within 5 ps of the sign-off or below it, 0 untimed in both, 16 bounded inputs by mode and 6 clock ports listed
   PASS: the comparison fails on a model with one hold arc 20 ps smaller, on missing port timing and on a figure that is no number

The bounded inputs did not change. The worst reset of each mode still gets 2,683 ps (func) and 2,397 ps (shift) more setup slack from the model at ss_100C_1v60, as in run release-1.3. At 1046794 ``make views views-compare views-compare-fails`` took 5 min 14 s with four threads, of which the views took about 2 min and the comparison about 3 min. ``make views-compare-fails`` alone takes about a second.

Not checked
-----------

The margins are constants over each table, measured with the constraints' driver at the slews it gives. A weaker driver leaves part of the difference. With sky130_fd_sc_hd__buf_1 on every input the models gave up to 42 ps more hold slack than the block at ss_100C_1v60 (bm_in_be[6], where the slew at the pin reaches 2.15 ns, beyond the pin's max_transition) and 15 ps at ff_n40C_1v95 (scan_in[9]). With sky130_fd_sc_hd__buf_16 they stayed within 2.4 ps. Other drivers and the typical corner were not tried. The outputs and the recovery and removal arcs get no margin and stay within 4 ps. The committed views under views/ are still release 1.3's, so the sign-off's rebuilt check will fail until they are written again from the final layout.
