Release 1.0.1
=============

Release 1.0.1 of ``rae`` is commit 853a8dc: release 1.0 with ECO 1, which withdraws the register port's acknowledged request in a core reset (run eco-1). It was built from a clean clone of that commit with an empty build folder by ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. make built release 1.0 from its unchanged RTL and scripts, applied the ECO to its routed database, and ran the sign-off command on both. Both gave SIGNOFF PASS at the release bars with nothing open, and the project's own checks and the hand-off passed on the same build. The check lines of both sign-offs are in runs/reports/release-1.0.1.txt.

.. code-block:: text

   SIGNOFF PASS rae: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rae_eco: 31 passed; not applicable: lock, levels, faults

The lock check had nothing to compare in the clone, which holds the project alone. It passed in runs eco-1 and fn3 in the project's own folder. The record check found every main figure of release 1.0 within 2% of run signoff-3 and every one of the ECO within 2% of run eco-1. The rebuilt check, which only the ECO's configuration holds, found the committed abstract and timing models equal to the ones that the release built from the ECO's layout.

Figures
-------

Release 1.0's final DEF in the clone is the same to the byte as that of the project's own build, and so are the ECO's final DEF and the synthesis of the patched RTL. Every figure of run eco-1 therefore holds for release 1.0.1.

=========================================================== ========================= =========================
Figure                                                      Release 1.0 (in this run) Release 1.0.1
=========================================================== ========================= =========================
setup slack, func and shift, ss_100C_1v60                   +0.115 ns, +0.615 ns      +0.115 ns, +0.615 ns
hold slack, func and shift, ff_n40C_1v95                    +0.112 ns, +0.112 ns      +0.113 ns, +0.113 ns
core_clk insertion and skew, sign-off                       3.158 ns, 0.203 ns        3.158 ns, 0.203 ns
core_clk latest sink and skew, own check, sign-off's        3.264 ns, 0.262 ns        3.264 ns, 0.262 ns
extraction
rx_clk latest sink, sign-off's extraction                   1.068 ns (rx_clk1)        1.068 ns (rx_clk1)
per-lane capture skew, worst lane and corner                0.132 ns (lane 3, slow)   0.132 ns (lane 3, slow)
power at the workload, static IR drop                       166.9 mW, 0.45%           166.9 mW, 0.45%
die, utilization routed                                     2,981.5 x 1,863.4 um,     the same, 50.7%
                                                            50.7%
line and branch coverage, mutants (all, control)            98.9%, 97.1%; 28 of 30,   the same
                                                            17 of 20
DRC markers (density included), LVS                         0, matched                0, matched
=========================================================== ========================= =========================

The ECO added two cells and removed one, moved none and rerouted seven nets ([frozen] and the ECO's goals). Its buf_clk setup slack is +1.239 ns against release 1.0's +1.484 ns, because of the or4b on the path from reg_req to the held data. The flow's extraction gives the same clock figures as in run eco-1: core_clk's latest sink at 3.107 ns and a skew of 0.299 ns, and a capture skew of 0.131 ns on lane 3.

The release took 68 minutes on 8 threads from the start of ``make signoff`` to the end of ``make handoff``. Each sign-off took about 30 minutes, most of it in DRC, and the ECO with its bench, synthesis, layout and equivalence took about 5 minutes.

Views
-----

``make handoff`` left the views of the ECO's layout in build/handoff of the clone, as in release 1.0, and proved the hand-off netlist equal to the patched RTL. The abstract is the same as release 1.0's. The timing models differ from release 1.0's in the setup and hold arcs of reg_req, which now pass through the ECO's or4b and and2b, and in the table templates that index their transitions. ``make views-compare`` then held the timing models against the sign-off's timing of the same ports. Every group and corner agreed within 18 ps, the largest on scan_in setup at ss_100C_1v60, except the setup of scan_en, where the models give 0.32 to 0.99 ns more slack, as in release 1.0. The setup slack of the reg_* inputs at ss_100C_1v60 is 1.236 ns in the sign-off and 1 ps more in the model.

What went unchecked
-------------------

As in release 1.0, the SRAM macros have typical timing views only, 236 of 27,853 compare points of the RTL check rest on random cycles, the timing models hold mode func alone without the recovery, removal and pulse-width arcs, and the netlist with supply pins was not run through LVS. The register port relies on a requester that shares buf_rst_n and keeps reg_req low while it is asserted, and on the minimum widths of both resets. The bench applies these rules, and no check can see them in the layout.
