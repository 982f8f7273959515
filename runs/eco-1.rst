ECO 1: the register port under its resets
=========================================

The register port of release 1.0 was tested with each reset asserted in every phase of a read and a write, and with an access in the first buf_clk cycle after each release. The reference model crashed on one of these phases and differed from the RTL on three more points, and a requester that keeps reg_req high after reg_ack made release 1.0's port lose a transfer after a core reset. The model was corrected at commit f25665a, and the port was changed by a functional ECO on release 1.0's routed database at commit f3497ff. The sign-off of the ECO is run eco-1.

Reset sweeps
------------

The runs buf_reset and core_reset end with a sweep of their reset across 105 reads and 105 writes of SERVO, with the assertion 1.9 ns later in each trial, and with buf_clk 0.1% fast so that the two clocks take every offset (specification, section Verification). Each trial's outcome is checked against the phase tables of the interface specification when the model generates the run, and the bench then compares the RTL with the model edge by edge.

The first sweeps found the model wrong, not the RTL:

- The model crashed when buf_rst_n came after the core_clk side had sampled a request and before it took it. The model cleared the held request with the buf_clk side, while the RTL's address, data and direction registers have no reset and core_clk takes them.
- The model raised the core_clk acknowledge at the end of cycle ``a + 2`` even when the request was already seen low, and the RTL did not. The RTL's choice is the right one. A one-cycle acknowledge of a cut-off access could complete a request accepted after buf_rst_n. The RTL mutant with the pulse is now caught by the buf_reset run alone.
- The model cleared the core_clk read data register in a core reset, and the RTL keeps it. A transfer acknowledged just before a core reset then returned 0 in the model.
- The model cleared a lane FIFO's words in a lane reset. The read side could take a word in the two cycles before it saw the reset, and the model crashed on the empty word. This showed only once the core reset sweep held all four lanes in reset at once.

With these corrected, the RTL of release 1.0 agreed with the model and with the interface tables in all 420 trials, in every phase of both resets, with resets from their minimum width to 11.6 ns longer. The first request after each release was accepted 20.0 to 30.0 ns after it and acknowledged 120.1 to 141.1 ns after it.

The port relies on the 40 ns minimum of buf_rst_n. The buf_reset sweep was also generated with shorter pulses, which the specification does not allow. At 25 ns every trial passed. At 20 ns two trials, and at 10 ns twenty, lost the write that followed the release: it completed on the acknowledge of the cut-off access and was never made. The RTL and the model agree on this, so the bench alone cannot see it, and the generator's check against the interface tables reports it.

Failing run
-----------

Worked through cycle by cycle, a core reset that meets an acknowledged transfer turns out to depend on how long the requester keeps reg_req high after reg_ack. The core_reset sweep was therefore given 80 more trials with a requester that holds reg_req for 30 buf_clk cycles after reg_ack, and with core_rst_n asserted from 20 ns before the core_clk acknowledge to 150 ns after it. On release 1.0 the model's checks against the interface tables failed:

.. code-block:: text

   ERROR: trial 279 (write, reset at 523393701 ps, acknowledge high): read back 0 and 39256270
   ERROR: trial 279 (write, reset at 523393701 ps, acknowledge high): later transfers made [1, 0, 1] times

All 68 acknowledged transfers of these trials were made a second time after the reset, so a write landed after the reset instead of being cleared by it. In 6 of them the requester lowered reg_req while the second access was in flight, its next read of HEAD_OFFSET was accepted and completed on that access, and the read returned 0 without being made. The run generated for the fixed port fails on release 1.0's RTL (``make eco-bench-fails``):

.. code-block:: text

   mismatch: register operation 1245 (write 0x05c): reg_ack seen at buf_clk edge 40631 (405899951 ps), expected at edge 40626

Cause and patch
---------------

The buf_clk side kept its request to core_clk high until reg_req fell, even after reg_ack had risen. A core reset clears the core_clk side, which then took the still-high request as a new one. The patch (eco/request_withdrawn.patch) drops the request when the buf_clk side sees the core reset while reg_ack is high, and accepts a request only while reg_ack is low, since the request can now fall first. Without a core reset reg_ack high implies the request high, so the port is cycle for cycle the same as before, and every other run gives the same expected files. The patch also sets the model's choice ``ACKNOWLEDGED_REQUEST_WITHDRAWN`` and turns on the 80 slow trials. make applies it to a copy (build/eco/source), regenerates the core_reset run there, and runs the bench, the synthesis and the sign-off of the ECO on that copy. The change was reviewed against the requirements and the plan before it was made. The review's cases stand in the design review under Review of the register port change.

Layout
------

flow/eco.tcl reads release 1.0's routed database (5_route.odb of the flow), finds the request's gates by their connections, and makes two edits. The or3b that decodes reg_req, the core reset seen and the acknowledge seen into the accept term is replaced by an or4b that also reads reg_ack, which gates both the request's set term and the load of the held registers. An and2b passes reg_req to the o21ai that keeps the request only while the core reset is not seen. Every other cell is locked while the two are legalized, and only the nets of the new gates are routed again. The flow's fill, final report and GDS steps then run in its variant eco.

================================= ===================================================================
Change                            Figure
================================= ===================================================================
cells added                       2 (eco_reg_port_accept, or4b_1; eco_reg_port_request_gate, and2b_1)
cells removed                     1 (_43467_, or3b_1)
cells moved or resized            0
nets rerouted                     7
largest displacement              3.6 um, the two new gates only
detailed routing                  0 violations, 0 antenna violations
================================= ===================================================================

The new gates stand one row above the old or3b, at x = 1057 to 1061 um in the north band. The filler cells are placed again, and the [frozen] check does not count them. The router's estimate after the change gave +3.11 ns of setup slack on the request's path from reg_req and +1.17 ns on the held data's, whose or4b takes 1.24 ns at the slow corner.

Sign-off
--------

The ECO's configuration (signoff/rae_eco.toml) includes the same locked limits as release 1.0's and the settings both share, names the patched copy's design, adds a [frozen] table against release 1.0's final DEF, and sets the ECO's own targets as goals. The equivalence checker proved the ECO's netlist equal to the patched RTL (``make eco-equivalence``), after the stages of the ECO's own synthesis were given as hints.

``make signoff-eco-run SIGNOFF_ARGS=--record`` at commit f3497ff gave SIGNOFF PASS with 31 checks, after the [power] workload was named in each configuration, since the sign-off names the copy's runs ``test=workload,cases=cases``. A first try had failed power and IR drop on that name alone. The check lines are in runs/reports/eco-1.txt, and the worst paths and clock lines in eco-1-paths.txt and eco-1-clocks.txt.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 357 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1844 s
   SIGNOFF PASS rae_eco: 31 passed; not applicable: levels, faults, record

============================================ ========================== ==========================
Figure                                       Release 1.0 (signoff-3)    ECO 1 (eco-1)
============================================ ========================== ==========================
setup slack, func and shift, ss_100C_1v60    +0.115 ns, +0.615 ns       +0.115 ns, +0.615 ns
setup slack of buf_clk, func, ss_100C_1v60   +1.484 ns                  +1.239 ns
hold slack, func and shift, ff_n40C_1v95     +0.112 ns, +0.112 ns       +0.113 ns, +0.113 ns
core_clk insertion and skew, sign-off        3.158 ns, 0.203 ns         3.158 ns, 0.203 ns
core_clk latest sink and skew, own check     3.264 ns, 0.262 ns         3.264 ns, 0.262 ns
per-lane capture skew, sign-off's extraction 0.132 ns (lane 3, slow)    0.132 ns (lane 3, slow)
power at the workload, static IR drop        166.9 mW, 0.45%            166.9 mW, 0.45%
cell area                                    602,279 um2                602,288 um2
wire length                                  4,808,660 um               4,808,690 um
synthesized cells (files.synth)              36,382                     36,931
line and branch coverage                     98.6%, 96.7%               98.9%, 97.1%
mutants caught, all and control              28 of 30, 17 of 20         28 of 30, 17 of 20
DRC markers, LVS                             0, matched                 0, matched
============================================ ========================== ==========================

Coverage and mutants of release 1.0 in this table are those of its runs before the sweeps. With the sweeps, release 1.0's RTL covers 98.9% and 97.1% as well (commit f25665a), with the same five survivors. The worst func setup path is still the scan_en path in the 10 ns path-delay group. The buf_clk group lost 0.245 ns through the or4b, on the path from reg_req to the held data. The ECO's synthesized netlist, against which the sign-off proves the layout, has 549 cells more than release 1.0's, because synthesis of the patched RTL maps the whole design again. The layout itself gained one cell.

The project's own checks passed on the ECO's layout (``make eco-checks``): the clock and capture-skew checks on the flow's extraction and on the sign-off's, the scan shift through all 16 chains and the four-state reset check on the patched RTL. ``make handoff`` then wrote the capture-skew report from the sign-off's extraction and proved the hand-off netlist equal to the patched RTL. The timing models changed only in the setup and hold arcs of reg_req, and the abstract did not change.

Not checked
-----------

The bench checks the port only with the requesters that the interface allows. A requester that raises or holds reg_req while buf_rst_n is asserted still loses or repeats a transfer, as the design review's cases E3 and E4 state, and release 1.0.1 relies on the rule instead. The port also relies on the minimum widths of both resets, which no check of the layout can see.
