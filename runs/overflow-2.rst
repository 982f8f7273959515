Overflow 2: the loop regions sized from their cells
===================================================

Release 1.2.1 started detailed routing with 4 tracks of global-route overflow on 4 gcell edges in the loop regions of engines 2 and 3, where the router rated a 27.6 um window at 116% of what detailed routing can fill. The placement regions gave each engine's interpolator, canceller and channel state the south half of its column and the rest of the engine the north half, and the north halves held about 330 instances each against about 7,560 in each loop region. This run moved rows from the north halves to the loop regions, sized from the cells, padded the loop cells and then screened the last window. No trial reached 0, so release 1.3 keeps release 1.2.1's regions, and the overflow stays open in signoff/pending.

Change
------

regions.tcl labels the cells first and then sizes the regions. From the top of each column it takes rows until their free area (each row less its fixed cells) holds the rest of the engine's cell area at the placement density of 0.50. The rest of the engine came to 3,875 to 4,257 um2, which takes 6 or 7 rows, and the largest need (7 rows) is used in every column so that the spine stays straight. The 120 um spine then lies from 1,193.8 to 1,313.8 um, the pass-through strips in its middle, and each loop region runs from 525.4 to 1,193.8 um with about 362,000 um2 free where it had 187,000. A global-placement hook pads every loop cell by one site on each side. The padding is a chosen value, while the split is derived. runs/overflow-2.patch holds the change as a patch on commit c2482f4, and runs/overflow-2-screen.patch the screen of trial 7 on top of it (both written by git format-patch).

The room alone did not help. The placer packs a region's cells at its target density wherever it puts them, so the loop moved north at the same density, and the 90th percentile of bin utilization stayed at 0.60. With one site of padding it fell to 0.52, and the largest bin from 0.74 to 0.63.

Trials
------

Trials 1 to 4 ran from placement to global route without spare cells, and trial 5 is trial 2 with the spare cells of release 1.3, routed to the end. Trials 6 and 7 add to trial 5 a soft placement blockage, a density screen two gcells (6.9 um each) wider than the router's tightest window, which keeps the placer's cells out of it. Setup is the flow's figure at the slow corner at 100 MHz, at global route for trials 1 to 4 and after detailed routing for trial 5 and the kept layout. Reruns of trials 2 and 3 gave byte-identical global-route databases.

========================================== ============= =============== =================== ==================
Trial                                      Overflow      Tightest window Setup func / shift  Notes
========================================== ============= =============== =================== ==================
release 1.2.1                              4 on 4 edges  116%            -0.445 ns           at global route
1: rows sized from the cells, no padding   2 on 2        116%            +0.354 ns
2: as 1, loop cells padded by one site     1 on 1        114%            +0.206 / +0.143 ns  shift by script
3: padding that fills the region (4 sites) 1 on 1        115%            +0.250 ns           loop step placed at -0.429 ns
4: as 3, shared cells padded by one site   1 on 1                        +0.167 ns           -0.299 ns after the tree
5: trial 2 with the spare cells            1 on 1        113%            +0.497 / +1.411 ns  routed, DRC 0
6: trial 5, soft screen over its window     2 on 2        115%            +0.800 / +0.178 ns  edges moved east
7: trial 5, soft screen over both windows  1 on 1        111%            +0.621 / -0.094 ns  shift fails
kept: release 1.2.1's regions, spare cells 2 on 2        114%            +0.158 / +0.444 ns  release 1.3
========================================== ============= =============== =================== ==================

The screens moved the overflow rather than removing it. In trial 6 it went to the screen's east side, and in trial 7 to the north half of the spine above the pass-through strip, while repair added 18,000 to 20,000 um2 of cells and scan shift missed setup at global route. A screen with a maximum density of 25% kept the density under it to 0.12, but detailed placement then failed on the taps under it. The edge left in trials 2 to 5 lies on the boundary between the top of the loop regions and the spine above engine 2, where the buffer manager bus and nets of the lane aligner and the register port cross. In the kept layout the tightest window is (1,476.6, 841.8) to (1,504.2, 869.4) um, in engine 2's loop region below the spine.

Unchecked
---------

Trial 5 was not signed off, and none of the trials ran the project's own checks beyond the floorplan check of trial 2 (13,080 passed). Trials 1 to 4 read their 80 MHz and shift figures with a script of their own that reroutes the saved database, which reads 0.04 to 0.3 ns below the stage's metrics. Trials 6 and 7 were not routed, and the 80 MHz grade was not timed for them.
