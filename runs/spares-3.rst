Spares 3: a spare flop in the metal-only trial
==============================================

The 124 spare flops of release 1.3 sit on the clock trees of the registers around their clusters, but the trial of run spares-2 used two spare gates, so no run had shown that a change can take a flop. ``make spare-trial`` now makes a second change on the same scratch copy of the final database, after the inverter pair: a register is copied onto a spare flop of its own clock leaf, and half of its data loads move onto the copy. Only wires change. This run is that trial on release 1.3's layout (commit 9f98ae1). ``make spare-trial`` ran at commit c930117, and its equivalence steps ran again after the checker's result was put into plain words, with the same results.

Change
------

The script (flow/spare_flop_trial.tcl) looks at every spare flop whose D is still on its tie net. A register qualifies if its clock pin is on the same leaf net as the flop, it has at least four data loads (the next flop's scan input is not counted and stays on the register), and the flop can do what it does: an sdfrtp spare copies a register with reset and takes the register's reset net on RESET_B, an sdfxtp spare copies a register without reset. Set flops and the inverter pair's register are left out. The nearest such pair wins. The copy's D joins the register's D net, and its SCD and SCE stay tied low, so it is on no chain and loads D in both modes. The half of the data loads that gain most in distance from the copy's place move to a new net on its Q.

On this layout the rule chose g_engine[2].u_engine.u_xtalk.early_taps[25], an sdfrtp_2 with reset and five data loads, and spare_07_sdfrtp_1, 10.5 um away on clknet_leaf_82_core_clk_gate_driver_2_clock (engine 2's gated clock). Six nets were routed again besides the pair's four: the register's D net (net36811), its output, the copy's output, the reset net (net39981) and the cluster's two tie nets. The leaf's wire is the same before and after, word for word in the database and line for line in the written DEF::

    [INFO FLW-0993] register g_engine\[2\].u_engine.u_xtalk.early_taps\[25\]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_2), spare flop spare_07_sdfrtp_1 10.5 um away, leaf clknet_leaf_82_core_clk_gate_driver_2_clock
    [INFO FLW-0995] _50084_/A2 moves to spare_07_sdfrtp_1_out
    [INFO FLW-0995] _50016_/A moves to spare_07_sdfrtp_1_out
    [INFO FLW-0998] the wire of clknet_leaf_82_core_clk_gate_driver_2_clock is unchanged, word for word
    PASS: net clknet_leaf_82_core_clk_gate_driver_2_clock is unchanged, 82 lines and 79 wire and via segments

Detailed routing ended with 0 violations and check_antennas with 0. The DEF comparison fails on a copy of the trial's DEF with one point of the leaf's wire moved by one met1 track (``make spare-trial-clock-wire-fails``).

Frozen check
------------

The first run of the frozen check failed its logic item with 16 changes: the two moved gates feed g_engine[2].u_engine.u_xtalk.sum_early[2] to [17], whose logic now starts from the copy in place of the register. The check allows inverter pairs and cloned gates but not a copied register, so the 16 registers, the two gates and the spare cells are named in ``except``, with the reason. These names belong to this layout. On another layout the rule may choose another register, and the frozen check then fails until the list names the new choice, which the trial's FLW-0993 and FLW-0995 lines give. With the list, every item passed, with 0 changes to the base layers, the placement, the netlist and the logic outside it, and 10 nets rerouted.

Equivalence
-----------

The copy has no partner in the RTL. With the RTL as the golden design the equivalence checker found no relation between the registers and gave no answer after about 800 s, in each of the settings that the Tools notes list under Commands. The trial's netlist is therefore proved in two steps: the final layout's netlist against the RTL with the project's job, and the trial's netlist against the final one from a reset, with all six resets held for four cycles and scan_en and test_mode at 0. Both were proved equivalent, the second in 11 s. A copy whose D stays on its cluster's tie-high net is found not equivalent in 30 s (``make spare-trial-equivalence-fails``). The sign-off's equiv check, which compares the final netlist with the synthesized one register by register and handles copies, passed too. It proved the clocks, edges and resets of 9,847 registers, one more than in release 1.3's run, the copy.

Timing
------

The 80 MHz configuration ran frozen, structure, equiv and the timing group, and signoff/rae_spare_trial_100.toml the timing group at 100 MHz, each on its own extraction of the trial's DEF. Slack passed 48 of 48 items at each grade. The worst setup and hold slack of every mode and corner is the same as in release 1.3's sign-off runs to the picosecond, because no changed path is among the worst.

======= ===== ============ ============= ============= ============ ============
Grade   Mode  Corner       Setup, 1.3    Setup, trial  Hold, 1.3    Hold, trial
======= ===== ============ ============= ============= ============ ============
80 MHz  func  ss_100C_1v60 1.112         1.112         0.617        0.617
80 MHz  func  tt_025C_1v80 1.804         1.804         0.313        0.313
80 MHz  func  ff_n40C_1v95 2.002         2.002         0.172        0.172
80 MHz  shift ss_100C_1v60 0.768         0.768         0.617        0.617
80 MHz  shift tt_025C_1v80 4.921         4.921         0.313        0.313
80 MHz  shift ff_n40C_1v95 6.636         6.636         0.172        0.172
100 MHz func  ss_100C_1v60 0.317         0.317         0.617        0.617
100 MHz func  tt_025C_1v80 1.954         1.954         0.313        0.313
100 MHz func  ff_n40C_1v95 2.152         2.152         0.172        0.172
100 MHz shift ss_100C_1v60 0.768         0.768         0.617        0.617
100 MHz shift tt_025C_1v80 4.921         4.921         0.313        0.313
100 MHz shift ff_n40C_1v95 6.636         6.636         0.172        0.172
======= ===== ============ ============= ============= ============ ============

Slack in ns. ``make spare-trial-clone`` reads the trial's DEF with the sign-off's extraction of each corner and the func constraints at 100 MHz, and gives the copy's clock arrival against its register's and the worst slack of the copy's own paths (in ns).

============ ============= ============= ============ ============ ============ ============
Corner       Copy arrival  Register      Setup into D Hold into D  Setup from Q Hold from Q
============ ============= ============= ============ ============ ============ ============
ss_100C_1v60 3.371         3.371         2.257        1.752        0.617        2.225
tt_025C_1v80 1.847         1.847         5.872        0.834        5.379        1.100
ff_n40C_1v95 1.213         1.213         7.325        0.484        7.167        0.635
============ ============= ============= ============ ============ ============ ============

The copy arrives within 0.1 ps of its register at every corner, since both hang on the same leaf 10.5 um apart.

=============================================== ============================ ============================
Figure                                          Spares 2 (two spare gates)   Spares 3 (gates and a flop)
=============================================== ============================ ============================
spare cells used                                2 inverters                  2 inverters, 1 sdfrtp_1
nets rerouted                                   4                            10
clock wire of the spare flop's leaf              not compared                 unchanged, compared in full
frozen check                                    passed, 8 of 8               passed, 8 of 8
structure check                                 passed, 6 of 6               passed, 6 of 6
equivalence with the RTL                        not run on the trial         proved, in two steps
timing of the trial                             placement estimates only     sign-off timing, both grades
=============================================== ============================ ============================

runs/reports/spares-3-trial.txt holds the lines, written by ``make spare-trial-excerpt`` (scripts/trial_excerpt.py). The whole of ``make spare-trial`` took 14 min 43 s at four threads: 1 min for the layout and the wire comparison, 2 min for the equivalence steps with their failing case, 7 and 6 min for the sign-off runs at 80 and 100 MHz, and seconds for the rest.

What failed or went unchecked
-----------------------------

The electrical check failed at both grades, in both modes, at ss_100C_1v60 only, on the inverter pair of the first change: the data net of u_reg_port.kp[0] now runs 156.7 um to spare_02 and back, and its driver _35119_ sees 34.49 fF against a limit of 26.56 fF, with a slew of 1.883 ns against 1.491 ns at its output and 1.884 ns at spare_02_inv_2/A. The spare flop's nets pass. The pair has had this wire since run spares-1, whose trial was judged by the frozen and structure checks alone. It is left as it is here. A register for the pair that lies nearer a cluster would avoid the long wire.

The proof of the copy starts from a reset with test_mode at 0, so a state that only power-up without reset reaches is not covered, and neither is scan. In mode shift the copy loads D while its register shifts, and after a capture it holds what its D had in the last shift cycle, so a scan test must treat it as a register outside the chains. The scan shift check and the rest of the sign-off (simulation, DRC, LVS, antennas, routing, IR drop) were not run on the trial, which is not part of the release.

On release 1.3.1's layout
-------------------------

The inverter pair now goes into the register port's copy of kp or ki that lies nearest to a cluster with both inverters, and ``make spare-trial`` ran again on release 1.3.1's layout (commit 34683ae). It took u_reg_port.kp[3], 21.8 um from spare_03, and for the flop g_engine[2].u_engine.u_xtalk.early_taps[24] with spare_07_sdfrtp_1, 6.4 um away on the same leaf, with four of its loads. The frozen check's ``except`` list names the cells of the earlier layout, so its first run failed on the new names, and the list now names this layout's choice and the 18 sum_early registers behind the moved gates. Its second run passed, and so did every other part.

=============================================== ============================
Figure, release 1.3.1's layout                  Result
=============================================== ============================
frozen and structure checks                     passed, 8 of 8 and 6 of 6
electrical check at both grades                 passed, 19 of 19 each
slack at both grades                            passed, 48 of 48 each, +0.301 ns setup at 100 MHz and +0.171 ns hold
clock wire of the spare flop's leaf             unchanged
copy's clock arrival against its register's     equal to 0.1 ps at every corner
equivalence                                     proved in two steps
=============================================== ============================

runs/reports/release-1.3.1-trial.txt holds the lines.
