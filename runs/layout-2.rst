Layout 2: the frozen RTL from a clean checkout
==============================================

``make signoff`` rebuilt every stage from an empty build folder at commit 64b5d81: synthesis, the floorplan, placement with its setup repair, the clock trees, repair at both corners, routing, antenna repair, fill and the merged GDS, in about 3 minutes on 8 threads. A second rebuild gave the same figures to the last digit. Slack is from the flow's own extraction.

============= ========== ========== ========= ========= ============ ===========
Stage         Setup slow Setup fast Hold slow Hold fast Cell area    Utilization
============= ========== ========== ========= ========= ============ ===========
placement     +0.94
clock tree    +0.165     +2.318     +0.495    +0.151    580,203 um2  49.3%
global route  +0.332     +2.326     +0.505    +0.150    587,983 um2  49.4%
route         +0.317     +2.326     +0.505    +0.151    588,278 um2  49.4%
final         +0.544     +2.312     +0.443    +0.122    588,278 um2  49.4%
============= ========== ========== ========= ========= ============ ===========

Global routing ended with 3 tracks of overflow on 3 edges and no edge short of tracks. The router reported no violation and no antenna violation remained. Eight SRAM clock pins were hung on the register tree, each within 64 um of its leaf's driver, so no pin needed a buffer of its own, and the other twelve stayed on the tree while it was built.

The project's own checks of this layout, from the flow's extraction, are in runs/reports/layout-2-own-checks.txt:

.. code-block:: text

   PASS: core_clk insertion 3.261 ns, limit 3.5 ns
   PASS: core_clk skew 0.193 ns, limit 0.7 ns
   PASS: rx_clk0 insertion 0.936 ns, limit 3.0 ns
   PASS: lane 3 capture skew 0.120 ns at slow over 20 flops, limit 0.6 ns
   PASS: scan shift: every chain returns its pattern after exactly its length (375 to 640 flops)

core_clk's insertion delay is 0.24 ns inside its limit, the least margin of the clock targets. The per-lane capture skew is at most 0.120 ns at the slow corner, 0.073 ns at the typical and 0.058 ns at the fast one. The 16 chains hold 375 to 640 flops, 9,007 in all.
