Clock 2: the delay banks' clock branches
========================================

Release 1.2's layout missed the specification's core_clk skew of 0.7 ns over every register and SRAM clock pin, at 1.042 ns on the sign-off's extraction and 1.119 ns on the flow's, because the delay banks' far clock pins arrived up to 1.1 ns before the registers (run closure-100). This run gives each far bank pin a branch of its own from its engine's clock gate and balances it against the engine's registers. The RTL, the bench, the die, the pins and the straps are those of release 1.2. Every build ran from the clock tree to the GDS with the flow's 8 threads, on release 1.2's placement, which did not change. Setup is the flow's final report at ss_100C_1v60 in mode func at 100 MHz, and the skew and latest sink come from the project's clock check on the flow's extraction.

Cause
-----

Each engine's registers lie in the south half of the middle band, and four of its bank clock pins lie around its two banks. The read port's pin of the even bank (clk1) faces the engine's registers and has a leaf of the tree within 100 um. The other three lie 0.6 to 1.2 mm of wire from the engine's clock gate: the even bank's write port (clk0) in the south band, the odd bank's read port (clk1) at the north end of the middle band, and its write port (clk0) in the north band. Registers of the engine do lie near each of them, so the flow's rule (a register within 150 um) took the pins off the tree builder's net and hung them on the nearest leaf, but that leaf's driver stood 350 to 920 um away, in the engine's block. Through a clkbuf_4 beside that driver, the pins came 0.2 to 0.95 ns before the registers in release 1.2. Through a clkbuf_8 in attempt 3 (88d41c8), they came up to 0.5 ns late.

Structure
---------

Every bank clock pin of an engine is now taken off before the tree is built. After the tree, a pin with a leaf whose driver lies within 100 um goes on that leaf as before. Each of the other twelve gets a branch from the engine's gated clock: a source buffer beside the gate drives a wire on met3 and met4 to a pin buffer 10 um off the macro edge, and the pin buffer drives the pin alone. The trunk balance judges each engine's tap on its registers alone, and each branch is then balanced against the mean insertion delay of its engine's registers at the slow corner, after the tree, on the first global routes and on the routed layout. Before routing, a delay cell ahead of the source buffer takes the bulk, and the sizes of both buffers trim the rest. On the routed layout the branches are only resized, and the last repair of setup and hold follows that last change to the clocks, as in releases 1.1 and 1.2. The specification's section Clock structure derives the branch and gives its figures at ss_100C_1v60 and ff_n40C_1v95. The clock picture (doc/clock_tree.png) shows the trunk in black, each engine's leaf tree in its colour and the twelve branches in magenta.

Builds
------

=========================== ============================================================ ======== ======== ========= ========= =========================
Build (commit)              Change                                                       Overflow Setup    Skew      Latest    Sign-off clocks check
                                                                                                  (ns)     (ns)      sink (ns) at 100 MHz
=========================== ============================================================ ======== ======== ========= ========= =========================
release 1.2 (f4f4ac7)                                                                    13       +0.098   1.119     3.191     passed
1 (04717c5, 5caf172)        bank branches, trunk judged on registers, met3 reserve of    2        +0.187   0.280     3.001     failed: clock slew
                            10% and a last full global route                                                                   181 ps (at most 150)
2 (not committed)           buffers that drive clock pins held to 0.22 ns of slew        2        +0.322   0.377     3.082     not run
3 (64c133c)                 branches only resized on the routed layout                   4        +0.149   0.268     3.013     passed
=========================== ============================================================ ======== ======== ========= ========= =========================

In build 1 the trunk balance had trimmed the tap buffer of one ungated group, core_clk_tap_north_1, to clkbuf_2. It drives six register clock pins of the register port over 159 um, which the sign-off found at 181 ps of slew at the typical corner against its 150 ps (0.290 ns at the slow corner)::

   FAIL  clocks       38 of 40 items passed, 772 s
           fail slew/func/tt_025C_1v80: 180.93 ps (at most 150), u_reg_port.bus_write_data[13]$_DFFE_PP_/CLK; 6 of 9846 pins over

The balance now keeps every buffer that drives clock pins itself within 0.22 ns of slew at the slow corner, where it had allowed 0.65 ns for the long trunk wires. In build 2 the routed balance removed the delay cell of engine 2's even bank branch to pull it 0.08 ns earlier, and the balance's own estimate then put the pin 0.24 ns before its target and the check found it 0.21 ns before the clock's mean arrival, because the parasitics read from the routed layout no longer held for the joined net. Build 3 only resizes the branches' cells on the routed layout, and there each branch ended within 0.1 ns of its target by the balance's estimate.

Clock lines
-----------

Before, release 1.2 on the flow's extraction (make layout)::

   core_clk: 7891 sinks, insertion 2.072 to 3.191 ns, mean 3.016 ns, skew 1.119 ns
     2.072 ns g_engine[1].u_engine.u_bank_even.u_macro/clk0
     2.346 ns g_engine[0].u_engine.u_bank_even.u_macro/clk0
     2.532 ns g_engine[3].u_engine.u_bank_odd.u_macro/clk1
   FAIL: core_clk skew 1.119 ns, limit 0.7 ns

After, build 3 on the flow's extraction and on the sign-off's (make signoff-clocks, on the extraction of the partial sign-off run at 100 MHz)::

   core_clk: 7891 sinks, insertion 2.745 to 3.013 ns, mean 2.856 ns, skew 0.268 ns
   PASS: core_clk insertion 3.013 ns, limit 3.5 ns
   PASS: core_clk skew 0.268 ns, limit 0.7 ns

   core_clk: 7891 sinks, insertion 2.905 to 3.127 ns, mean 3.029 ns, skew 0.222 ns
     2.905 ns g_engine[1].u_engine.u_bank_odd.u_macro/clk0
     3.127 ns u_tap_store.u_bank_b.u_macro/clk0
   PASS: core_clk insertion 3.127 ns, limit 3.5 ns
   PASS: core_clk skew 0.222 ns, limit 0.7 ns

The same check at ff_n40C_1v95 on the sign-off's extraction read 0.181 ns (1.012 to 1.193 ns), where release 1.2 read 0.452 ns. The sign-off's clocks check passed at 100 MHz, with the port registers of core_clk 0.098 ns from the mean arrival (0.120 ns in release 1.2) and the worst clock slew 110.95 ps at tt (104.87 ps).

============================================= ============= =============
Figure (sign-off's extraction)                Release 1.2   Build 3
============================================= ============= =============
core_clk skew, registers and SRAM pins, ss    1.042 ns      0.222 ns
core_clk latest sink, ss                      3.301 ns      3.127 ns
core_clk skew, ff                             0.452 ns      0.181 ns
port registers from the mean arrival, ss      0.120 ns      0.098 ns
clock slew at tt                              104.87 ps     110.95 ps
============================================= ============= =============

Delay bank paths
----------------

Moving the bank clocks moves each bank's read, which gives data after the falling edge, and its write port. ``make bank-paths`` reports the worst slack of each bank's read data into the engine's registers, its read address and chip select, and its write port, on the sign-off's extraction: setup at ss_100C_1v60 at each grade and hold at ff_n40C_1v95. Each cell gives release 1.2 / build 3, in ns.

====== ===== ============ ================= ================= =================
Engine Bank  Path         Setup at 100 MHz  Setup at 80 MHz   Hold at ff
====== ===== ============ ================= ================= =================
0      even  read data     1.022 / 0.745     2.197 / 1.920     5.591 / 5.660 
0      even  read address  1.425 / 1.485     3.850 / 3.910     0.338 / 0.317 
0      even  write port    5.962 / 6.596     8.387 / 9.021     0.568 / 0.352 
0      odd   read data     1.634 / 1.229     2.809 / 2.404     5.464 / 5.563 
0      odd   read address  0.928 / 1.258     3.353 / 3.683     0.399 / 0.313 
0      odd   write port    6.153 / 6.329     8.578 / 8.754     0.499 / 0.435 
1      even  read data     1.205 / 1.097     2.380 / 2.272     5.613 / 5.670 
1      even  read address  1.128 / 1.047     3.553 / 3.472     0.493 / 0.536 
1      even  write port    5.615 / 6.570     8.040 / 8.995     0.660 / 0.355 
1      odd   read data     1.938 / 1.499     3.113 / 2.674     5.394 / 5.528 
1      odd   read address  0.587 / 0.954     3.012 / 3.379     0.542 / 0.401 
1      odd   write port    6.154 / 6.410     8.579 / 8.835     0.510 / 0.396 
2      even  read data     1.020 / 0.695     2.195 / 1.870     5.584 / 5.702 
2      even  read address  1.551 / 1.576     3.976 / 4.001     0.367 / 0.368 
2      even  write port    6.307 / 6.527     8.732 / 8.952     0.476 / 0.383 
2      odd   read data     1.637 / 1.183     2.812 / 2.358     5.421 / 5.553 
2      odd   read address  0.967 / 1.229     3.392 / 3.654     0.483 / 0.344 
2      odd   write port    6.276 / 6.554     8.701 / 8.979     0.456 / 0.349 
3      even  read data     1.155 / 1.094     2.330 / 2.269     5.600 / 5.643 
3      even  read address  1.855 / 2.003     4.280 / 4.428     0.473 / 0.509 
3      even  write port    6.435 / 6.803     8.860 / 9.228     0.444 / 0.389 
3      odd   read data     2.039 / 1.671     3.214 / 2.846     5.479 / 5.488 
3      odd   read address  1.090 / 1.498     3.515 / 3.923     0.533 / 0.411 
3      odd   write port    6.024 / 6.440     8.449 / 8.865     0.450 / 0.366 
====== ===== ============ ================= ================= =================

The far pins now arrive with the registers rather than up to 0.9 ns before them, so the read data of each bank lost 0.06 to 0.45 ns of setup and its write port gained 0.18 to 0.96 ns. The worst path of a bank is now the even bank's read data of engine 2, at +0.695 ns at 100 MHz. The read addresses of the odd banks gained 0.26 to 0.41 ns. Hold at the write ports fell by up to 0.31 ns and stays at +0.35 ns or more.

Global routing
--------------

The met3 reserve of 10% and the last full global route of 52e61a2 were tried alone, without its slew margin and routed electrical repair, in build 1 and kept. They left 2 tracks of overflow in builds 1 and 2 and 4 in build 3, where release 1.2 had 13, and the setup of build 3 at 100 MHz passed the sign-off. Trials of the final global route alone on build 1's database, each deterministic:

=========================================== ========
Trial                                       Overflow
=========================================== ========
met3 10%, 50 congestion rounds              1
the same with 100 rounds                    1
met3 10% and met4 10%                       1
met1 10% and met3 10%, 80 rounds            1
met1 15% and met3 10%                       4
met2 15% and met3 10%                       4
met3 5%                                     3
=========================================== ========

No trial reached zero. The edges left over lie in the loop regions of engines 2 and 3, one track over on met2 or met3 each, where the router rates a 27.6 um window at 116% of what detailed routing can fill, and all have free tracks. Detailed routing finished without a violation in every build. The overflow stays listed in signoff/pending with the release's figure.

Not checked
-----------

- Build 2's layout was not signed off, and its flow was not committed on its own.
- The own clock check holds its limits at the slow corner only. The fast corner's figures above come from the same script run by hand with the fast Liberty.
- The bank paths at the typical corner, and hold at the slow corner.
