Spares 2: spare flops on their clock trees
==========================================

In release 1.3's first layout the 192 spare flops had no clock. The floorplan script connected only the inputs that the library marks as signal pins, and a flop's clock pin is marked as a clock pin, so the clock pins were left open, not tied low as the specification then said. The sign-off's structure check listed them as undriven, and its constrained check counted them as unclocked registers. A flop without a clock also makes a poor spare, because a change that uses it must route a clock wire from the nearest leaf, on a tree that was never balanced for it.

Cause and fix
-------------

Each spare flop's clock pin now joins, when the floorplan creates it, the clock that the plan puts around its cluster, and the tree builder builds and balances its leaf with the registers there. The specification's Floorplan section gives the rule: an engine's gated clock in the middle band, the lane's rx_clk in the south band, buf_clk within 150 um of reg_ack in the north band, and core_clk elsewhere. After the first global placement a cluster whose flops' clock reaches no other register within 160 um of the cluster's centre gives up its flops, and the plan is written again.

At 150 um the same placement removed 37 clusters' flops, three of them with a register at 151 to 156 um. The reach is now the layout check's 160 um, which keeps those three.

The layout check traces each spare flop's clock through the tree's buffers and delay cells to its clock gate or clock port and compares it with the plan. It fails on a copy of the DEF in which one spare flop's clock is moved onto its tie net. The check of the placed constraints no longer exempts spare flops, and it fails on a copy of the placed database in which one spare flop's clock is tied low. The structure check's allowance for spare cells and the constrained check's rows with a reason that started with 'tool:' are gone.

============================================= ================================ ================================
Figure                                        Release 1.3, first run (6b2a243) Spares 2 (367b544)
============================================= ================================ ================================
spare flops without a clock                   192 (clock pins open)            0
spare flops on a clock tree                   0                                124, in 62 clusters
clusters that gave up their flops             none                             34
spare cells                                   1,248, 12,852 um2                1,180, 10,895 um2
'tool:' rows in signoff/pending               4                                0
structure check, listed undriven pins         192                              none listed, passed
constrained check at 100 MHz                  open on the 'tool:' rows         passed, 19 of 19
============================================= ================================ ================================

Of the 124 flops, 60 are on the engines' gated clocks (18, 12, 18 and 12 for engines 0 to 3), 18 on the lanes' rx_clk trees (4, 4, 6 and 4), 2 on buf_clk by the register port and 44 on core_clk. Two core_clk clusters, at the west end of the north band and the east end of the south band, have no other ungated register near them, and each became a tap group of its own with only its two flops. Run release-1.3 gives the clock figures of the layout with every spare flop counted as a sink.

Metal-only trial
----------------

``make spare-trial`` ran again on the layout of commit 367b544. It took the inverter pair of spare_02, 156.7 um from u_reg_port.kp[0], routed the four changed nets again with 0 violations and 0 antenna violations, and kept 1.94 ns of setup and 1.13 ns of hold slack through the pair on placement estimates. The sign-off's structure and frozen checks passed, with 0 changes to the base layers, the placement, the netlist and the logic and 4 nets rerouted. runs/reports/spares-2-trial.txt holds the lines, written by scripts/trial_excerpt.py.

The trial uses gates only. No trial took a spare flop, so a change that uses one rests on the integration notes' description and on the layout check of its clock.
