Overflow 1: where release 1.1's global-route overflow lies
===========================================================

Release 1.1's global routing ended with 40 tracks of overflow on 40 gcell edges, and the incremental routes after the stage's repairs left 36 tracks on 35 edges when detailed routing started. The stage was run again on a copy of release 1.1's clock-tree database with the flow's own hooks and settings (30 congestion rounds, 20% adjustment on met1 to met4, 6.9 um gcells). It gave the same overflow, the same congestion report and a database identical to the release's, so every trial below starts from the release's placement unless it says otherwise.

Location
--------

Every overflowing edge lies in the middle band, between 662 and 876 um in y, in the upper part of the four loop regions and in the first 70 um of the spine above engine 2. Each edge exceeds the adjusted capacity by one track, and the router reports free tracks on all of them. The 25 horizontal edges are all on met3, and the 15 vertical ones are 11 on met2 and 4 on met4. None lies at a macro channel, an SRAM edge, an end strip or a pin row.

============================= ===== ================ ===================== ======================================
Area                          Edges Layers           x, y (um)             Logic
============================= ===== ================ ===================== ======================================
engine 0, loop region         5     met3             290-414, 662-697      loop step of the channel state
engine 1, loop region         2     met3             918-925, 704-752      loop step of the channel state
engine 2, loop region         12    met3, met2/met4  1208-1456, 669-807    loop step, taps and products
engine 2, spine               12    met3, met2/met4  1242-1642, 807-876    servo decoder, lane aligner, register port
engine 3, loop region         9     met3, met2/met4  1670-1835, 731-807    loop step of the channel state
============================= ===== ================ ===================== ======================================

Traced back to their registers, 245 of the 515 nets through these edges lead only to registers of a channel state. Most of the others lead to the canceller, the interpolator's taps, the servo decoder, the lane aligner or the register port. The buffer manager bus crosses one edge and clock nets cross 12. About half of the nets leave the loop region through its north edge.

Causes
------

Two things meet in these gcells.

The met4 straps of the core grid stand 13.57 um apart, VDD and VSS in turn, and each one is joined to every met1 rail by a via stack. The rails lie at 10.88 + 2.72k um and the met3 tracks at 0.34 + 0.68n um, so every rail falls exactly between two met3 tracks. The stack's met3 pad (1.58 x 0.33 um) is too close to both of them, and its met2 pads (about 1.5 um wide) cover four or five met2 tracks. Half of the met3 tracks therefore cannot cross a strap, and a strap column has few met2 tracks left. Of the 180 horizontal edges that overflowed after five congestion rounds, 163 have a strap between their gcell centres, where about 60% would have one by chance. At the end, 20 of the 25 horizontal and 14 of the 15 vertical edges lie on a strap column.

The loop regions hold the interpolator, the canceller and the channel state of each engine as a fence at the placer's target density, while the engine regions north of the spine hold under 5%. Cell utilization in the loop regions is 0.54 after global placement and 0.58 after repair (0.70 at the 90th percentile and 0.83 at most, in 27.6 um bins). Over the loop step of engines 0 and 2 it is 0.66 with 0.26 signal pins per um2, against 0.58 and 0.20 over the loop regions as a whole. The shared units that serve all four engines gather in the spine just above engine 2's loop region (0.52). Every layout up to release 1.0 ended global routing with 3 to 6 tracks of overflow, and release 1.1 is the first in which these units share one half of each column (run place-3, step 7).

Trials
------

Each trial ran the whole global-route stage, with its hook, repairs and incremental routes. The count of the flow's global route is given by layer, and the last column gives the overflow left when detailed routing would start. A changed power grid was built again on the same placed database, and a changed placement was placed, built into clock trees and routed again from the floorplan.

=========================================================== ==== ==== ==== ==== ===== =============
Trial                                                       met1 met2 met3 met4 Total Before detail
=========================================================== ==== ==== ==== ==== ===== =============
release 1.1, met4 straps 13.57 um apart                     0    11   25   4    40    36
straps 27.14 um apart                                       1    2    20   0    23    24
straps 54.28 um apart                                       0    0    7    0    7     7
straps 108.56 um apart                                      1    0    4    0    5     5
straps 13.57 um apart, stack vias on met2 and met3 tracks   2    17   12   3    34    29
loop regions 60 um taller, density 0.50                     4    14   13   1    32    30
the same with straps 54.28 um apart                         0    0    6    0    6     5
spine 120 um, density 0.50                                  1    10   27   1    39    29
the same with straps 54.28 um apart                         0    0    1    0    1     3
adjustment 10% on met1 to met4, straps 13.57 um apart       0    1    2    0    3     4
=========================================================== ==== ==== ==== ==== ===== =============

With straps 54.28 um apart the derated capacity of met2 rose by 14.7%, of met3 by 16.6% and of met4 by 15.7%. The overflow of the first routes fell from 34,776 to 26,484 tracks, the wire length from 5,215,009 to 5,147,804 um, and the router ran 26 rounds instead of 16. An edge of the release's congestion report, and one that remains with the new spacing (capacity and usage add up met1 and met3, and the overflow is met3's)::

   violation type: Horizontal congestion
      srcs: net:_05349_ net:_05827_ net:_07970_ ... net:g_engine\[2\].u_engine.u_chan_state.phase\[3\]\[15\] ...
      comment: capacity:16 usage:17 congestion:1
      bbox = (1242.0000, 800.4000) - (1248.9000, 807.3000) on Layer -

   violation type: Horizontal congestion
      srcs: net:_03233_ net:_04174_ ... net:g_engine\[2\].u_engine.u_chan_state.loop_drift\[8\] net:net44710 ...
      comment: capacity:13 usage:11 congestion:1
      bbox = (1214.4000, 690.0000) - (1221.3000, 696.9000) on Layer -

The remaining edges lie on met3 at engine 0's and engine 2's loop step and in the spine above engine 2, each on one of the straps left. The router's two full routes in one stage, on netlists that differ only by the trunk balance, gave 40 and 40 on the release's grid but 22 and 7 with straps 54.28 um apart and 6 and 23 with straps 27.14 um apart, so counts under about 20 say little about a single change. More congestion rounds (100), routing without timing weights, and padding of one site on every cell with legalization changed the count by less than that spread. A 10% adjustment on every layer left 3 and 4 tracks at the same spots, and it takes away the reserve that the count is meant to watch. A 15% adjustment on met2 and met3 alone stayed within that spread.

The proposed change sets the met4 straps 54.28 um apart (pitch 108.56 um for each net). The generator still places a VDD and a VSS strap in every channel between macros, and every shape of both nets stayed connected. A static analysis of the global-routed layout, fed at both ends of the met5 straps and with default activities, gave 0.83% drop on the release's grid and 1.15% on the new one. These are not the sign-off's figures (0.45% for release 1.1). The abstract does not change, since met1 to met4 are obstructed whole and the pins are the met5 straps.

The global-route stage took 112 to 205 s on 4 threads of a shared machine, of which the two full routes took about 5 s each and the trunk balance of the hook about 100 s. Placement and the clock trees took about 6.5 min.

Not checked
-----------

- No trial reached zero overflow. The best, the spine at 120 um with density 0.50 and straps 54.28 um apart, ended with 1 and then 3 tracks. The router rates its tightest 27.6 um window, in the spine above engine 2, at 108 to 116% of what detailed routing can take in every trial. With the wider strap spacing it rose from 108% to 114%, and the share of the die above 100% from 0.7% to 1.1%.
- Detailed routing, its violations and antenna repair were not run on any trial, nor the kit's DRC of the new grid.
- The sign-off's IR drop and power were not run on the new grid.
- The trials ran at the 80 MHz grade on release 1.1's netlist. The 100 MHz grade's netlist and repair were not tried.
- Timing of the placement trials was read only from the stage's figures, before the last repair.
- The stack vias on tracks were routed but not checked for DRC.
