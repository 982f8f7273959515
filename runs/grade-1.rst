Grade 1: where 10 ns is missed
==============================

The 100 MHz grade runs core_clk at 10 ns and the lanes at 20 ns. This run built the placed design of release 1.1's RTL against the 100 MHz constraints, from synthesis on, and timed it as the CI check does: the database after the electrical repair and before any timing repair (3_4_place_resized), at ss_100C_1v60 with 5% OCV, the 0.30 ns setup uncertainty, the scan flops and clock gates, the placement's wire estimate and ideal clocks. The bound is 5% of the period, -0.5 ns.

Synthesis now aims at 10 ns. It built 40,580 cells (38,394 at 12.5 ns) and estimated the clock missed by 0.15 ns. At the same outline the floorplan utilization rose from 46.0% to 46.6%.

Release 1.1's netlist, synthesized for 12.5 ns and timed at 10 ns on its own placement, missed by 2.705 ns over 2,124 ns of TNS, in nearly every unit of the engines, the lane aligner and the servo decoder. Synthesized for 10 ns, the design misses by 0.933 ns, and only four units lie beyond the bound.

Causes
------

================================== ========= ==========================================================================================
Unit, endpoint                     Slack     Cause
================================== ========= ==========================================================================================
canceller, ``u_xtalk.sum_early``   -0.933    visit cycle 3: the tap word's select of the previous-period samples, three products and their sum in one cycle
read address, ``u_bank_even``      -0.892    visit cycle 0: ``{lane_index - 4, 0} - delay`` and the even word's increment as ripple chains of seven full adders, then the 0.5 mm wire to addr1
canceller, ``u_xtalk.y_loop``      -0.731    visit cycle 5: the later neighbor's product and the subtraction from ``x``
read address, ``u_bank_odd``       -0.666    as the even bank, without the increment
canceller, ``u_xtalk.partial``     -0.635    visit cycle 4: the neighbor engine's valid flag and sample through the first visit's product and ``256 x``
================================== ========= ==========================================================================================

Within the bound, and near it, are the loop step (``u_chan_state.repeats`` -0.438, ``frequency`` -0.413, ``phase`` -0.296), the canceller's ``y`` (-0.332) and the channel state's ``read_hold`` (-0.145). The lane aligner, the servo decoder, the lane receivers, the pass-through and the register port all meet 10 ns before repair.

The worst path::

   g_engine[1].u_engine.u_xtalk.history[6][3]$_DFF_P_/Q     0.602
   load_slew32373/X (buf_8)                                  1.055
   ... nine levels of nand, nor and and2 (select and partial products)
   _36858_/COUT (fa_2)                                       5.537
   _40128_/SUM (fa_2)                                        8.052
   ... carry chain of the sum
   _55731_/Y (xnor2_1)                                      10.159   slack -0.933

Figures
-------

=================================== ============================ ============================
Figure                              Release 1.1 netlist (12.5)   Synthesized for 10 ns
=================================== ============================ ============================
placed WNS at 10 ns, before repair  -2.705                       -0.933
placed TNS at 10 ns                 -2,123.9                     -133.8
units beyond -0.5 ns                23 endpoint groups           5 endpoint groups, 4 units
synthesized cells                   38,394                       40,580
floorplan utilization               46.0%                        46.6%
=================================== ============================ ============================

The first column times release 1.1's own placed database, the second a new build of the same RTL. Both used the committed flow with the 100 MHz constraints. The restructure of the canceller and the read address follows in run grade-2.
