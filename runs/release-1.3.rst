Release 1.3
===========

Release 1.3 of ``rae`` is release 1.2.1's RTL in a new layout with spare cells, timing models of both modes with their reset and clock arcs, and the trunk's routed balance made resize-only. The RTL, the bench, the locked files, the die, the pins and the met5 straps are those of release 1.2.1. It took two release runs. The first, at commit 6b2a243, gave SIGNOFF FAIL at both grades and is kept below as it was. The second, at commit 9f98ae1, gave SIGNOFF PASS at both grades with every own check passing, and it is the release.

Second release run
------------------

The run was made at commit 9f98ae1 from a clean clone placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make views-compare``. Its final DEF is byte-identical to the one from which the views were committed (commit d74b11b).

The sign-off command
~~~~~~~~~~~~~~~~~~~~

Both configurations gave SIGNOFF PASS at the release bars, with 31 checks passed each and frozen, levels and faults not applicable. Lock, rebuilt, record and goals passed in both, so the committed views and runs/signoff.csv match the released layout.

.. code-block:: text

   signoff/rae.toml (80 MHz)
   PASS  electrical   19 of 19 items passed, 220 s
   PASS  slack        48 of 48 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 456 s
   PASS  drc          3 of 3 items passed, 1600 s
   SIGNOFF PASS rae: 31 passed; not applicable: frozen, levels, faults

   signoff/rae_100.toml (100 MHz)
   PASS  electrical   19 of 19 items passed, 265 s
   PASS  slack        48 of 48 items passed, 273 s
   PASS  constrained  19 of 19 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1580 s
   SIGNOFF PASS rae_100: 31 passed; not applicable: frozen, levels, faults

runs/reports/release-1.3-80.txt and release-1.3-100.txt hold every check line of each configuration and every item of its slack, electrical and constrained checks, written by scripts/release_excerpt.py from the run's console output and report.json.

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran every own check in the release clone, and every one passed. Each check that must fail on a bad input failed on it. runs/reports/release-1.3-own.txt holds their lines.

=============================================== ==========================================
Check                                           Result, release-1.3 at 9f98ae1
=============================================== ==========================================
core_clk latest sink, flow's extraction         3.328 ns, against 3.5 ns
core_clk latest sink, sign-off's extraction     3.457 ns, against 3.5 ns
core_clk skew, flow's and sign-off's extraction 0.302 ns and 0.278 ns, against 0.7 ns
rx_clk latest sink                              0.987 ns (rx_clk2), against 3.0 ns
capture skew, worst lane, flow's extraction     0.096 ns (lane 1, slow); 0.047 ns typical, 0.027 ns fast
capture skew, hand-off report, sign-off's       0.092 ns (lane 1, slow); 0.048 ns typical, 0.028 ns fast
spare cells                                     1,180 in 96 clusters, 124 flops each on its planned tree,
                                                farthest logic cell 147.3 um from a cluster
floorplan, pins, macros and chains              13,078 passed, 0 failed
scan shift                                      passed, chains of 375 to 716 flops
reset unknowns, views, netlist with supplies    passed (49,210 cells in the powered netlist)
hand-off netlist against the RTL                equivalent
make handoff, make views-compare                ended without an error
=============================================== ==========================================

The core_clk latest sink meets its limit by 43 ps on the sign-off's extraction. Its whole tree arrives about 0.33 ns later than release 1.2.1's (3.359 ns mean against 3.029 ns at the slow corner), and the two layouts built in this release from the same settings, before and after the capture flops were put over their pins, read 2.918 ns and 3.328 ns on the flow's extraction. The figure therefore moves with the placement by up to 0.4 ns. Its cause was not traced, and the release keeps the layout that met every limit.

Figures
~~~~~~~

The worst setup path at 100 MHz is again the register port's bus address to engine 0's read_hold (+0.317 ns, design review S6). The models of both modes agree with the sign-off within 26 ps on every port timed against a clock (make views-compare, doc/integration.rst).


Changes since the first run
---------------------------

Each failure and figure of the first run was taken back to its cause.

- The slew miss of 2 ps at _34385_/C1. The last repair on the routed layout left slews to the hold and setup repairs, which can slow an edge. It now repairs slews with 5% in hand first (commit 3b46840).
- The constrained check's count of 192 unclocked spare flops. The floorplan script connected only the inputs that the library marks as signal pins, so the flops' clock pins were open, and a flop without a clock makes a poor spare anyway. Each spare flop now joins the clock tree of the registers around its cluster, and 34 clusters with no register of that clock within 160 um give up their flops (run spares-2). The 'tool:' rows, the structure check's allowance and the placed-constraints check's exemption are gone.
- Lane 3's capture skew of 0.402 ns. The placer had drawn lane 3's frame flops 130 um and 270 um west of their pin, towards the lane's reset mux and the scan input of chain 3, which the falling-edge frame flop heads. Nothing but the lane's whole region held them. The capture flops now have a region of their own over each lane's pins, and after global placement each pin's two flops are put over it. A first layout with the region alone left lane 2's flops up to 70 um from their pins and its skew at 0.142 ns at the slow corner.
- The slew miss was first seen in the release run, because the partial runs that wrote runs/signoff.csv left out the electrical check. On the candidate layout the whole command ran at both grades without --only and with --record, and gave SIGNOFF PASS with 30 checks each, and every own check passed (runs/reports/release-1.3-whole-100.txt and -80.txt). The release run started only then.

Release 1.3 against its first run and release 1.2.1
----------------------------------------------------

============================================ =================== ========================= =========================
Figure                                       Release 1.2.1       Release 1.3, first run    Release 1.3, second run
                                                                 (6b2a243)                 (9f98ae1)
============================================ =================== ========================= =========================
sign-off at the release bars, both grades    SIGNOFF PASS        SIGNOFF FAIL              SIGNOFF PASS
spare flops without a clock                  no spare cells      192                       0 (124 flops on trees)
'tool:' rows in signoff/pending              0                   4                         0
structure check's allowance for spare cells  none                undriven spare_*          none
capture skew, worst lane, every corner       0.066 ns            0.402 ns (lane 3)         0.096 ns (lane 1, slow)
core_clk skew, sign-off's / flow's           0.222 / 0.268 ns    0.329 / 0.390 ns          0.278 / 0.302 ns
core_clk latest sink, sign-off's / flow's    3.127 / 3.013 ns    3.064 ns (flow's)         3.457 / 3.328 ns
rx_clk latest sink                           0.986 ns            0.914 ns                  0.987 ns
electrical at both grades                    passed              failed by 2 ps            passed in the whole run
setup func, 100 / 80 MHz                     +0.243 / +1.156 ns  +0.433 ns at 100 MHz      +0.317 / +1.112 ns
setup shift                                  +0.940 ns           not kept                  +0.768 ns
hold at ff, both modes                       +0.169 ns           +0.170 ns                 +0.172 ns
IR drop, 100 / 80 MHz                        0.67% / 0.55%       not kept                  0.66% / 0.54%
power, 100 / 80 MHz                          192.8 / 156.2 mW    192.52 / 156.08 mW        193.5 / 156.8 mW
standard-cell area, routed                   571,856 um2         590,450 um2               587,585 um2
spare cells                                  none                1,248, 12,852 um2         1,180, 10,895 um2
global-route overflow                        4 tracks            2 tracks                  3 tracks
own checks                                   all passed          all passed                all passed
============================================ =================== ========================= =========================

The RTL, the bench, the locked files, the die, the pins and the met5 straps are those of release 1.2.1 in both runs. The global-route overflow stays open in signoff/pending, since seven trials of three kinds missed 0 (run overflow-2), and no edge over is short of tracks.

Not checked in the second run
-----------------------------

No metal-only change used a spare flop. The trial of run spares-2 used two gates, so a flop's use rests on the integration notes and on the layout check of its clock. The core_clk insertion's spread between layouts was not traced to its cause. The spare trial's layout was judged by the frozen and structure checks alone, as in run spares-1.


First release run
-----------------

The first release run was made at commit 6b2a243 from a clean clone placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. It is not signed off.

The sign-off command
~~~~~~~~~~~~~~~~~~~~

Both configurations gave SIGNOFF FAIL at the release bars. 29 checks passed in each, among them lock, rebuilt, drc, lvs, rtl, equiv, slack, clocks, record and goals. Two failed.

========================= ============================================================================== ==============================
Check                     Cause                                                                          State
========================= ============================================================================== ==============================
electrical, slew func     _34385_/C1 at 1.502 ns against 1.5 ns at ss_100C_1v60, both configurations      fixed after the run, see below
electrical, slew shift    the same pin                                                                   fixed after the run
constrained               192 spare flops' tied clock pins counted as unclocked, rows of signoff/pending open, with a reason that starts with 'tool:'
========================= ============================================================================== ==============================

The release bars accept no open row, so the constrained check fails there however its rows read. Signoff 1.6d was tried again on the layout of commit 3b46840 and counts the same 192 clock pins. The project's check of the constraints (flow/ci_checks.tcl) stood in and let only spare_* clock pins lack a clock. The check was right, and the 'tool:' rows were wrong: the flops had no clock, and their clock pins were in fact open, not tied low (run spares-2).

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
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

The layout of commit 3b46840 had only the electrical and constrained checks of the command, ``make views`` and its own views check. Its slack, clocks, DRC, LVS and the project's other checks were not run, and views-compare was not run on it. The views-compare figures of doc/integration.rst come from release 1.2.1's layout. The release run's own reports were lost with its machine, and only the figures above were kept.
