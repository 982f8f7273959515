Closure 100: one layout at 10 ns
================================

The layout was closed at the 100 MHz grade, which binds, in both modes at every corner, and the same layout was signed off at 80 MHz. Every build ran from synthesis to the GDS with the flow's 8 threads. Slack is the flow's final report at ss_100C_1v60 in mode func, and the clock figures come from the project's clock check on the flow's extraction. Global-route overflow is the count that detailed routing starts from, after the global-route stage's repairs.

Builds
------

=============================== ========================================================= ========= ======== ========== ===========
Build (commit)                  Change                                                    Overflow  Setup    Failing    core_clk
                                                                                                    (ns)     endpoints  skew (ns)
=============================== ========================================================= ========= ======== ========== ===========
release 1.1's RTL (3223ba7)     constraints at 100 MHz                                    35        -0.256   416        0.383
read address and canceller      RTL of run grade-2, in part                               121       -0.220   395        not read
loop step (63ad1ff)             met4 straps 54.28 um apart, spine 120 um, density 0.50,   4         -0.105   3          0.268
                                kp and ki copies in the loop regions
lane words (f4f4ac7), release   last repair keeps 0.25 ns of setup in hand                13        +0.098   0          1.119
global-route changes (52e61a2)  slew margin at global route, electrical repair on the     1         -0.249   1          1.146
                                routed layout, 10% reserve on met3, a last full route
bank clocks (8a3f668)           every bank clock pin on its engine's register tree,       11        +0.119   0          0.856
                                taken back
register balance (88d41c8)      as 8a3f668, each engine balanced on its registers         10        +0.152   0          0.644
=============================== ========================================================= ========= ======== ========== ===========

Causes and fixes
----------------

Release 1.1's RTL routed at -0.256 ns over 416 endpoints in the loop step, and its placed design missed by 0.933 ns before repair (run grade-1). The restructured RTL of run grade-2 left three endpoints of the loop step at -0.105 ns, where the last repair on the routed layout had estimated +0.063 ns and the new routes of the repaired cells took it back. With 0.25 ns of setup in hand in that repair the layout closed at +0.098 ns. The sign-off, run with the 100 MHz configuration on that layout (slack, electrical, clocks, corners, power and IR drop), passed each check.

In the build of 63ad1ff the sign-off found three pins of trk_skew at 1.62 ns of slew against 1.5 ns, on a 1.5 mm net from the servo decoder to the four engines. The following build did not show it. A slew margin at global route and an electrical repair on the routed layout (52e61a2) cost 0.35 ns of setup on a register read path through the router's detours and were taken back.

From f4f4ac7 on, the project's clock check found the delay banks' clock pins up to 1.1 ns earlier than the registers (skew 1.119 ns against 0.7 ns). The flow hangs an SRAM clock pin on the register tree only where a register of its clock lies within 150 um. The write clocks of the banks lie 400 to 860 um from their engine's registers, so they stayed on the tree builder's net, and it gave them leaves of their own that its balance did not reach. With a reach of 1,000 um (8a3f668) every bank clock pin hangs on the nearest leaf of its engine's tree, through a clkbuf_8 of its own beside that leaf's driver when the pin is more than 100 um away. The far pins then became the latest sinks of their engines, 0.3 to 0.5 ns after the registers on the 400 to 920 um wire from that buffer, and the trunk balance matches the latest sink below each tap, so it balanced the engines on those pins rather than on their registers. That is the likely reason why the registers of engine 0 came out early, but it was not traced further. Engine 0's registers were at 2.707 ns while the tap banks' clock pins stayed at 3.56 ns, so the insertion (3.563 ns against 3.5 ns) and the skew (0.856 ns) both miss::

   core_clk: 7891 sinks, insertion 2.707 to 3.563 ns, mean 2.910 ns, skew 0.856 ns
     2.707 ns g_engine[0].u_engine.u_chan_state.loop_frequency[21]$_DFF_P_/CLK
     3.489 ns det_data[13]$_DFF_P_/CLK
     3.505 ns g_engine[1].u_engine.u_bank_odd.u_macro/clk0
     3.563 ns u_tap_store.u_bank_a.u_macro/clk1

Timing closed in this build at +0.119 ns in func and +0.536 ns in shift at the slow corner, with hold +0.175 ns at the fast corner. The sign-off's clock check, run on it with the 100 MHz configuration, failed: it holds each port's registers within 0.5 ns of the clock's mean arrival, and the detector's port registers came 0.569 ns after it::

   FAIL  clocks       39 of 40 items passed, 735 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.56924 ns (at most 0.5), det_data[13]$_DFF_P_/CLK at 3.64, mean 3.071; 9 of 97 port registers over

The change was therefore taken back (1fc2626), and release 1.2 is the layout of f4f4ac7, whose sign-off checks of slack, electrical limits, clocks, corners, power and IR drop had passed at 100 MHz. Its own clock check misses the skew target by the early bank write clocks (1.119 ns against 0.7 ns), with the insertion delay within its target (3.191 ns). A third attempt, started after the release had begun, hangs every bank pin on its engine's tree as in 8a3f668 and balances each engine's tap on the latest register below it, leaving the bank pins out where a tap has registers (``tap_latency`` in clock_balance.tcl, commit 88d41c8 on the branch exp-clock, which is 8a3f668 with that change). It met both clock targets on the flow's extraction, insertion 3.338 ns and skew 0.644 ns (2.694 to 3.338 ns, the latest sinks the far bank pins), with setup +0.152 ns and hold +0.174 ns, and the sign-off's clock check with the 100 MHz configuration passed (40 of 40 items). It came too late for release 1.2 and is not in main's flow, so that main keeps the layout that release 1.2 signed off. It was not signed off in full.

Worst paths
-----------

Before, in the layout of release 1.1's RTL at 10 ns (flow's final report, ss_100C_1v60)::

   Startpoint: u_reg_port.kp[1] (the one copy of kp, in the register port)
   Endpoint:   g_engine[0].u_engine.u_chan_state.phase[7][11] (loop step, visit cycle 6)
   -0.26   slack (VIOLATED), 416 endpoints failing

It starts at kp, which the register port held once for all four engines, and runs through the loop step's shifter and sums. Release 1.2 keeps a copy of kp and ki for each engine in its loop region (design review G8).

After, in the layout of release 1.2 (f4f4ac7)::

   Startpoint: g_engine[1].u_engine.u_chan_state.stage_channel[1] (loop step's stage, visit cycle 7)
   Endpoint:   g_engine[1].u_engine.u_chan_state.delay[12] (delay of the next visit's cycle -1)
   0.10    slack (MET)

The new worst path is the chain that design review G9 named: from the staged result through the saturation select, the wrap and the bypass into the next visit's delay. The sign-off read +0.244 ns on the same layout.

Global routing
--------------

Run overflow-1 placed release 1.1's overflow beside the met4 straps in the loop regions. Straps 54.28 um apart in place of 13.57 um and a looser placement (a spine of 120 um, density 0.50) took the 100 MHz grade's count from 121 to between 4 and 13 tracks, depending on the build. Trials of the global-route stage alone on the clock-tree database of f4f4ac7, each deterministic:

=========================================================== ========
Trial                                                       Overflow
=========================================================== ========
stock reserve of 20% on met1 to met4                        13
reserve of 10% on met3                                      3
reserve of 10% on met1 and met3                             5
reserve of 15% on met1 and 10% on met3                      3
10% on met3, and the whole design routed again after the    1
stage's repairs (50 congestion rounds)
the same with 10% on met4, or with 100 rounds               1
reserve of 45%, 35%, 10% and 10% on met1 to met4            171
=========================================================== ========

No attempt reached zero. The last edge lies on met1 or met3 beside a strap in engine 3's loop region, where the router rates a 27.6 um window at 116% of what detailed routing can fill. Detailed routing finished without a violation in every build, and the edges that the router counts over all have free tracks. The target stays listed with its best figure, one track on one gcell edge (52e61a2). The release keeps the stock reserve, 13 tracks in its own build, because the changes that reached one track cost setup in the build that carried them.

Not checked
-----------

- The clock skew target of the release's layout, which misses as above. The flow's final report and the sign-off read the same layout, so the sign-off's clock check, which judges the tree against the ports' mean arrival, is no substitute.
- The effect of the global-route changes of 52e61a2 on timing alone, apart from the slew margin and the electrical repair that came with them.
- A layout at the 80 MHz constraints. The one layout is signed off at both grades instead (run release-1.2).
