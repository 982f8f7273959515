Release 1.3.1
=============

Release 1.3.1 of ``rae`` is release 1.3's RTL, die, pins, met5 straps and spare cluster plan in a new layout. Its core_clk leaf trees are built with clusters of at most 16 sinks and up to 500 um between the tree's cells, a spare flop on core_clk joins the group of its nearest register, and each lane pin's delay cell stands beside its capture flops (run clock-3). Its timing models carry the margin that the long input wires need, and ``make views-compare`` fails where a model gives any port more than 5 ps beyond the sign-off (run models-1). ``make spare-trial`` also uses a spare flop (run spares-3). The RTL, the bench, the locked files and the clock structure of the specification's section Clock structure are unchanged, apart from the leaf trees' settings and the spare flops' groups that run clock-3 traced as the cause of release 1.3's late core_clk.

Release run
-----------

The run was made at commit e64d12e from a clean clone placed beside the locked files, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make views-compare views-compare-fails``, in 65 minutes. Its final DEF is byte-identical to the candidate's, from which the committed views were written (commit d76157e), and its abstract and models are equal to the committed ones.

The sign-off command
~~~~~~~~~~~~~~~~~~~~

Both configurations gave SIGNOFF PASS at the release bars, with 31 checks passed each and frozen, levels and faults not applicable. Lock, rebuilt, record and goals passed in both.

.. code-block:: text

   signoff/rae.toml (80 MHz)
   PASS  electrical   19 of 19 items passed, 222 s
   PASS  slack        48 of 48 items passed, 223 s
   PASS  clocks       40 of 40 items passed, 432 s
   PASS  drc          3 of 3 items passed, 1434 s
   SIGNOFF PASS rae: 31 passed; not applicable: frozen, levels, faults

   signoff/rae_100.toml (100 MHz)
   SIGNOFF PASS rae_100: 31 passed; not applicable: frozen, levels, faults

runs/reports/release-1.3.1-80.txt and release-1.3.1-100.txt hold every check line of each configuration and every item of its slack, electrical and constrained checks, written by scripts/release_excerpt.py from the run's console output and report.json.

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran every own check in the release clone, and every one passed. Each check that must fail on a bad input failed on it, and make signoff, make handoff and make views-compare views-compare-fails ended with exit 0. runs/reports/release-1.3.1-own.txt holds their lines.

=============================================== ==========================================
Check                                           Result, release-1.3.1 at e64d12e
=============================================== ==========================================
core_clk latest sink, flow's extraction         3.076 ns, against 3.5 ns and the target 3.2 ns
core_clk latest sink, sign-off's extraction     3.190 ns
core_clk mean, sign-off's extraction            3.051 ns, release 1.2.1 3.029 ns
core_clk skew, flow's and sign-off's extraction 0.279 ns and 0.251 ns, against 0.7 ns and the target 0.35 ns
rx_clk latest sink, sign-off's extraction       1.118 ns (rx_clk1), against 3.0 ns
capture skew, worst lane, flow's extraction     0.072 ns (lane 3, slow)
capture skew, hand-off report, sign-off's       0.066 ns (lane 3, slow)
timing models against the sign-off              6,240 figures within 5 ps of the sign-off or below it
views-compare-fails                             failed on the hold arc 20 ps smaller, missing timing and an unread figure
scan shift, reset unknowns, views, powered      passed
netlist, hand-off netlist against the RTL
=============================================== ==========================================

Before the release run
----------------------

On the candidate layout the whole command ran at both grades without --only and with --record, and gave SIGNOFF PASS with 30 checks each (not applicable: frozen, levels, faults and record, which --record writes), and every own check passed in the same ``make signoff`` (runs/reports/release-1.3.1-whole-100.txt and -80.txt). The metal-only trial ran on the same layout (run spares-3, runs/reports/release-1.3.1-trial.txt).

Release 1.3 against 1.3.1
-------------------------

=============================================== ========================= =========================
Figure                                          Release 1.3 (9f98ae1)     Release 1.3.1 (e64d12e)
=============================================== ========================= =========================
sign-off at the release bars, both grades       SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
core_clk latest sink, sign-off's / flow's       3.457 / 3.328 ns          3.190 / 3.076 ns
core_clk mean, sign-off's                       3.359 ns                  3.051 ns
core_clk skew, sign-off's / flow's              0.278 / 0.302 ns          0.251 / 0.279 ns
latest sink over two layouts of one setting     2.918 and 3.328 (flow's)  3.190 and 3.359 ns
model slack above the sign-off, one port        58 ps (26 ps by group)    within 5 ps, and the check fails past it
metal-only trial with a spare flop              none                      passed frozen, timed at both grades
capture skew, sign-off's                        0.092 ns                  0.066 ns
rx_clk latest sink                              0.987 ns                  1.118 ns
setup func, 100 / 80 MHz                        +0.317 / +1.112 ns        +0.301 / +1.105 ns
setup shift                                     +0.768 ns                 +1.205 ns
hold at ff, both modes                          +0.172 ns                 +0.171 ns
IR drop, 100 / 80 MHz                           0.66% / 0.54%             0.66% / 0.54%
power, 100 / 80 MHz                             193.5 / 156.8 mW          193.3 / 156.7 mW
standard-cell area, routed                      587,585 um2               586,509 um2
global-route overflow                           3 tracks                  1 track
=============================================== ========================= =========================

The RTL, the bench, the locked files, the die, the pins, the met5 straps and the spare cluster plan are those of release 1.3. The global-route overflow stays open in signoff/pending with this layout's figure.

Not checked
-----------

The second layout of run clock-3 at a placement density of 0.52 was timed by the sign-off's timing group at 100 MHz and the project's clock checks only, and it ended 0.17 ns later than the release's. The metal-only trial is not released and was not signed off in full. Its copy's equivalence starts from reset with test_mode at 0.
