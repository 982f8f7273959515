Release 1.3
===========

Release 1.3 of ``rae`` is meant to be release 1.2.1's RTL in a new layout with spare cells, timing models of both modes with their reset and clock arcs, and the trunk's routed balance made resize-only. The RTL, the bench, the locked files, the die, the pins and the met5 straps are those of release 1.2.1. Its first release run was made at commit 6b2a243 from a clean clone placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The run is not signed off, and no second release run has been made.

The sign-off command
--------------------

Both configurations gave SIGNOFF FAIL at the release bars. 29 checks passed in each, among them lock, rebuilt, drc, lvs, rtl, equiv, slack, clocks, record and goals. Two failed.

========================= ============================================================================== ==============================
Check                     Cause                                                                          State
========================= ============================================================================== ==============================
electrical, slew func     _34385_/C1 at 1.502 ns against 1.5 ns at ss_100C_1v60, both configurations      fixed after the run, see below
electrical, slew shift    the same pin                                                                   fixed after the run
constrained               192 spare flops' tied clock pins counted as unclocked, rows of signoff/pending open, with a reason that starts with 'tool:'
========================= ============================================================================== ==============================

The release bars accept no open row, so the constrained check fails there however its rows read. Signoff 1.6d was tried again on the layout of commit 3b46840 and counts the same 192 clock pins. The project's check of the constraints (flow/ci_checks.tcl) stands in and lets only spare_* clock pins lack a clock.

The slew miss was never seen before the release, because the partial runs that wrote runs/signoff.csv left out the electrical check. The flow's last repair on the routed layout now repairs slews with 5% in hand before setup and hold (commit 3b46840). It found the one net, resized one cell and added one buffer. On that layout the electrical check passed at both grades, and the constrained check stayed open on the same rows:

.. code-block:: text

   signoff/rae_100.toml --only electrical,constrained (commit 3b46840)
   PASS  electrical   19 of 19 items passed, 115 s
   OPEN  constrained  16 of 19 items passed, 270 s

   signoff/rae.toml --only electrical,constrained (commit 3b46840)
   PASS  electrical   19 of 19 items passed, 116 s
   OPEN  constrained  16 of 19 items passed

These lines are in runs/reports/release-1.3-slew-100.txt and release-1.3-slew-80.txt. The views were written again from that layout and committed (commit d7e72c0).

The project's checks
--------------------

``make signoff`` ran every own check in the release clone of 6b2a243, and every one passed. Each check that must fail on a bad input failed on it.

=============================================== ==========================================
Check                                           Result, release-1.3 at 6b2a243
=============================================== ==========================================
core_clk latest sink, own check                 3.064 ns
core_clk skew, flow's and sign-off's extraction 0.390 ns and 0.329 ns, against 0.7 ns
rx_clk latest sink                              0.914 ns
capture skew, worst lane                        0.402 ns (lane 3, slow), against 0.6 ns
scan shift                                      passed, chains of 375 to 716 flops
reset unknowns, views, netlist with supplies    passed (49,291 cells in the powered netlist)
make handoff, make views-compare                ended without an error
=============================================== ==========================================

The capture skew rose from 0.066 ns in release 1.2.1 to 0.402 ns, because lane 3's frame input now runs 240 um to its capture flop. It stays within its target and was left alone.

Release 1.3 against release 1.2.1
---------------------------------

The figures of release 1.3 come from its release run at 6b2a243. The grades differ only where two figures are given.

================================= =================== ===================
Figure                            Release 1.2.1       Release 1.3
================================= =================== ===================
sign-off at the release bars      SIGNOFF PASS        SIGNOFF FAIL (electrical, constrained)
setup func, 100 MHz               +0.243 ns           +0.433 ns
hold at ff, both modes            +0.169 ns           +0.170 ns
power, 100 / 80 MHz               192.8 / 156.2 mW    192.52 / 156.08 mW
standard-cell area, routed        571,856 um2         590,450 um2 with the spare cells
cells, synthesized                40,763              40,763
global-route overflow             4 tracks            2 tracks (run overflow-2)
spare cells                       none                1,248 in 96 clusters, 12,852 um2 (run spares-1)
timing models                     func                func and shift, three corners
================================= =================== ===================

The worst setup path at 100 MHz is now u_servo.forward_period to remainder. The register port's bus address to engine 0's read_hold has +0.512 ns. It is a broadcast of the decoded register address to every engine's 32-channel read mux, which the RTL would have to register in each engine. The RTL stays frozen in this release.

Not checked
-----------

The layout of commit 3b46840 had only the electrical and constrained checks of the command, ``make views`` and its own views check. Its slack, clocks, DRC, LVS and the project's other checks were not run, and views-compare was not run on it. The views-compare figures of doc/integration.rst come from release 1.2.1's layout. The release run's own reports were lost with its machine, and only the figures above were kept.
