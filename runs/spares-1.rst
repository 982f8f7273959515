Spares 1: spare cells in the floorplan and a metal-only trial
=============================================================

Release 1.2.1 had no spare cells, so a fix found after the base layers are made would have needed a new full mask set. Spare cells are now placed in the floorplan, after the taps, as fixed cells in clusters over every band that holds logic, and the placer, repair, resizing and fill work around them. The specification's Floorplan section gives the plan, the mix and its derivation from the synthesized netlist. This run records the layouts that led to it, the counts, the checks and one metal-only change made with the spares on a scratch copy of the final database.

Plan and counts
---------------

Each cluster holds inv_2, inv_4, buf_2, buf_4, nand2_2, nor2_2, a21oi_2, o21ai_2, mux2_1, xor2_1, sdfxtp_1 and sdfrtp_1 with a conb_1 that ties them, in two adjacent rows. The figures below are those of release 1.3's layout (commit 2e25f44), from the layout check. The layout of commit 380064e, which differs only in the end strips, gave 145.9 um and 2.26%.

=================================== ============================================
Figure                              Value
=================================== ============================================
clusters                            96 (56 middle band, 24 outer bands, 16 channels)
spare cells                         1,248, of which 96 tie cells and 192 flops
area                                12,852 um2, 2.23% of the 576,857 um2 of logic cells
farthest logic cell from a cluster  145.7 um (a register of engine 2's channel state), limit 160 um
spare cells moved, resized, missing 0
spare inputs off their tie net      0
=================================== ============================================

The first layout had one cluster at each channel's mid height, 88 clusters and 11,781 um2 (2.05%), and the check found a repair buffer at the foot of the north channel between columns 1 and 2 165.3 um from the nearest cluster. The channels now have two clusters each. That layout also failed the placement's padding check on four tie cells that stood beside a tap, since the free site kept on each side of a tie cell had not counted the taps, and the tie cell now keeps its free sites against every fixed cell.

The layout picture (doc/layout.png) draws the spare cells in dark yellow, each at least 6 um across so that the clusters show, and the clock picture (doc/clock_tree.png) draws them too.

Checks
------

``make layout-checks`` compares every spare cell of the final DEF with the plan that the floorplan writes (build/flow/results/sky130hd/rae/base/spare_cells.tsv): master, fixed place, orientation, every input on its cluster's tie net, every tie net within its cluster, every output open, and the distance of every logic cell to the nearest cluster centre. ``make layout-checks-fail`` runs it on a copy of the DEF with one spare removed, one moved and one input taken off its tie net, and it fails on each.

The spare flops are on no chain. The scan shift check and the floorplan check leave them out of the flops that the chains must hold, and either fails if a spare flop lies on a chain. The CI check of the placed constraints lets only spare flops have an unclocked clock pin. The equivalence check of the placed netlist with its 1,248 spare cells against the RTL passed. The sign-off's structure check counted the 192 spare flop clock pins as undriven, which the configuration lists under ``[[allow]]`` by the name pattern ``spare_*``. Its constant-output and unread checks found nothing to list.

The gates and tie cells are dont_touch, and the flops are not, because a dont_touch flop stops the tree builder. No stage moved, resized or removed a spare in either layout. The clock tree stage, with tied clock pins on 192 flops, built the tree as before.

Metal-only trial
----------------

``make spare-trial`` copies the final database into the flow variant spare_trial and runs flow/spare_trial.tcl. The script takes the inverter pair of the cluster nearest to u_reg_port.kp[0] (spare_02, 111.9 um away), takes both inverters off their tie net, puts them between the register's data net and its D pin, routes the four changed nets again and writes the database for the flow's final report and GDS steps. No cell is added, moved or removed. signoff/rae_spare_trial.toml then judges the result with the 80 MHz limits and a ``[frozen]`` table that keeps the base layers, the placement, the netlist, the logic, the ports, the pins and the outline of the final layout, and names the spare cells and the register in ``except``.

::

    PASS  structure    7 of 7 items passed, 32 s
            note: undriven nets and pins that are listed: 192
    PASS  frozen       8 of 8 items passed, 143 s
            note: netlist: frozen.except allows 3 changes

The command gave 0 changes for base_layers, placement, netlist and logic, and counted 4 nets rerouted, the four that the script routes again. On the layout of commit 380064e the same trial passed too, but the router also rerouted neighbours of the four nets (93 nets in all), so a change can reach more wires than it needs, though only on metal and via layers. Detailed routing ended with 0 violations and 0 antenna violations. On placement estimates the path through the pair kept 2.53 ns of setup and 1.06 ns of hold slack. runs/reports/spares-1-trial.txt holds the lines. A first version named only the spare cells in ``except`` and kept base_layers alone, and the command failed it because no change matched the name. With the netlist kept, the register's new D connection is the one change outside the spares.

The trial is not part of the release, and its layout was not signed off beyond these two checks. Its DRC, LVS, timing at every corner and the GDS pins were not checked, and the trial's GDS is written without the flow's pin copy.
