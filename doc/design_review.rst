Hyannis-RAE design review
=========================

The plan was reviewed before design work against the requirements alone, and a second review of the plan followed. Each finding below gives its failing case, its severity, the fix now in the specification, and the bench run or layout run that covers it. The bench runs are those of the top-level testbench, named by their ``+test`` argument.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One lane in reset for 1 us empties its FIFO at every slot 0, so det_valid and trk_valid stop for all 32 readers and the other lanes drop words.
     - high
     - Lanes run independently. A lane that is in reset, disabled or unframed writes nothing, its engine's outputs are invalid (one det_valid bit per engine) and its boundary neighbor terms are zero.
     - runs ``rx_reset`` and ``afe_off``
   * - R2
     - Lanes started 250 ns apart stay 2.5 samples apart for good, and trk_skew carries a false 250 ns.
     - high
     - A lane starts at a slot 0 with one word in reserve and records its latency in eighths of a sample, which is added to its channels' delay. The servo time stamps include the latency.
     - runs ``start_phases`` and ``servo``
   * - R3
     - A Gray pointer reset on one side of a FIFO jumps by several bits, so the other side sees a false fill level.
     - high
     - Both sides of a lane FIFO are flushed when either reset is asserted, each side through a synchronizer of its own domain.
     - runs ``core_reset`` and ``rx_reset``
   * - R4
     - A clamped phase under a 0.1% rate offset freezes the sampling point after 24 ms and the decisions fail 50 us later.
     - high
     - The phase wraps by one whole sample, repeating or skipping one input sample. Repeats are marked invalid and every wrap is counted per channel.
     - run ``rate_offset``
   * - R5
     - An AFE 50 ppm off core_clk overflows a four-word FIFO after about 4 ms.
     - medium
     - The AFE sample clocks and core_clk must share one board reference (integration notes). Outside that, overflow and underrun are counted per lane and that lane alone realigns.
     - run ``clock_offset``
   * - R6
     - The tap banks are 416.54 um tall, so the plan's bands did not fit the core, and end macros flush with the core edge put pins on the boundary.
     - medium
     - Macro rows of 416.5 um, a middle band of about 775 um, and the end macros 20 um in from the west and east core edges behind a placement blockage.
     - floorplan check in CI, and the global route of the first placement
   * - R7
     - The read address of each delay bank reaches addr1[7:4] on the bottom edge and addr1[3:1] on the east edge, about 0.5 mm from the engine.
     - medium
     - The channel number drives addr1[7:5] a cycle ahead, and the word address is budgeted with its wire in visit cycle 0, routed down the gap east of each bank.
     - read-address paths in the placed timing report

Findings of the first review that were not adopted
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Reason
   * - The locked cell count should be 38,000 rather than twice that.
     - Synthesis settings alone move the count by half. The size is held instead by setting XTALK_TAPS nearest 38,000 at the first synthesis and by the outline goal that joins the limits at RTL freeze.
   * - A flat run may not reach GDS in minutes.
     - The place-and-route tool used here has reached GDS with 80,000 cells in about three minutes on this kit.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tape 0.1% faster than the sample rate makes the phase wrap forward every 1,000 samples, so one recorded bit per wrap is never output, while det_valid stays 1.
     - high
     - The drive must keep the bit rate at or below the sample rate, so only marked repeats occur. A skip is counted and flagged on det_lost with the next valid sample.
     - run ``rate_offset``
   * - 2
     - After a lane restarts, the engine reads delay-line words written before the stop (or never written) and marks them valid, and they drive the neighbors and the loop.
     - high
     - Each lane counts the words taken since its start. A channel's output is invalid, its neighbor terms are zero and its loop is frozen until that count covers its delay and filter span, and a start clears the loop.
     - run ``lane_restart``
   * - 3
     - A lane reset asynchronously clears the core_clk read pointer while lane_align, not in reset, captures the fill level and word.
     - high
     - No reset clears a flop of another domain. Each side sees the other's reset through its own synchronizer and clears itself synchronously, and the pointers cross through three stages, so the stop arrives first. An assertion checks that the synchronized write pointer moves by one Gray step at most unless a flush is seen.
     - runs ``rx_reset`` and ``core_reset``, and the assertion in the lane receiver
   * - 4
     - A word that becomes visible at slot 0 was taken at once with a latency of 0, a whole sample away from a lane whose word came one cycle earlier, and one cycle of jitter then underran the lane.
     - medium
     - Exactly one word is taken per period, at slot 0, with one word kept in reserve, and a word visible in the slot 0 of the start counts as latency 8.
     - run ``slot_arrival``
   * - 5
     - A stopped engine's clock gate missed a tap copy and head offset writes, so after the lane started eight readers were cancelled with the wrong taps.
     - medium
     - The gate is open while the lane is enabled, for 32 cycles after, during every tap copy, and for register accesses to that engine's channels.
     - run ``lane_restart``

Review of the register port change
----------------------------------

The change of ECO 1 (the register port withdraws an acknowledged request once the buf_clk side sees the core reset) was reviewed against the requirements and the plan before it was made, by working each reset through every phase of a transfer and by a simulation of the port alone with both resets stepped through reads and writes. The change alters the handshake only while a core reset meets an acknowledged transfer. Without a core reset the port behaves cycle for cycle as before.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - core_rst_n is asserted while reg_ack is high and the requester keeps reg_req high until core_clk has left reset. core_clk makes the access again, the requester lowers reg_req during that second access, and its next transfer is accepted and acknowledged by the second access. The next read returns the old data and is never made.
     - high
     - ECO 1. The request to core_clk is dropped when the core reset is seen while reg_ack is high, and a request is accepted only while reg_ack is low.
     - run ``core_reset`` of the ECO, which release 1.0 fails
   * - E2
     - The interface specification said that an access is made again after a core reset unless core_clk had already acknowledged it. An acknowledge that the reset clears before any buf_clk edge samples it is lost, and the access is made again.
     - low
     - The interface specification gives the outcome by whether a buf_clk edge has sampled the acknowledge.
     - run ``core_reset``
   * - E3
     - The requester raises reg_req during buf_rst_n. The address and data registers, which have no reset, load the new request, and an access already passed to core_clk takes them. The cut-off write is lost and the new transfer is made twice.
     - medium
     - The requester must be reset with buf_rst_n and keep reg_req low while it is asserted. The interface specification and the integration notes say so.
     - none, because the requester must not do this
   * - E4
     - The requester holds reg_req through buf_rst_n. The transfer is accepted again after the release and made a second time, which undoes a COMMAND swap. With a slow requester the second acknowledge can complete the next transfer.
     - medium
     - As E3, the requester drops a transfer that buf_rst_n cuts off.
     - run ``buf_reset``, whose requester drops it
   * - E5
     - The specification's handshake did not state that the request is withdrawn in a core reset, or that a new request needs reg_ack low.
     - low
     - The specification's section Handshake states both.
     - none

Review of the canceller and loop-step restructure
-------------------------------------------------

Release 1.1 moves work of the canceller (``xtalk_cancel``) from visit cycle 4 into visit cycle 3 and forms the loop step of the channel state (``chan_state``) in parallel sums, because the placed design of release 1.0.1 missed the core_clk period by 2.69 ns before timing repair (run place-3). The proposal was reviewed against the requirements and the plan before the RTL was changed. The review worked the engines' first and last visits, the outer engines, stopped, gated and restarted neighbor lanes, tap writes in visit cycles 2 to 4, lane starts, the core reset and XTALK_TAPS of 2 to 4 cycle by cycle. It ran the proposed canceller beside the old one for 200,000 cycles at each XTALK_TAPS with one gated clock per engine, and checked the loop-step arithmetic bit for bit over 1,582,944 cases. Both checks were seen to fail on a deliberately wrong input.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The proposal claimed the same y in every cycle. y differs in cycles where y_valid is 0: for two or three cycles after a gated engine's clock opens again, because the new cycle-3 registers still hold values from before the gate closed, and when the core reset is asserted in visit cycle 4 of a boundary visit.
     - low
     - The function is stated as y equal whenever y_valid is set, with every flag, register read, phase, frequency and count equal in every cycle. det_data has no meaning while det_valid is low.
     - all bench runs, which compare det_data under det_valid
   * - C2
     - The proposal listed the neighbor port of the previous-period sample as unchanged, but it now carries the sample two cycles younger.
     - low
     - The port is renamed ``x_early`` and the specification's canceller section describes the copy.
     - all bench runs
   * - C3
     - The visit table kept its cycle numbers but its Work column still put the previous-period terms in cycle 4.
     - low
     - The specification's visit table and canceller section give the new split. The tap word used in a visit is still the one held in visit cycle 3.
     - none
   * - C4
     - The worst path of release 1.0.1 was said to come from the earlier neighbor's previous-period port. It reaches engine 1 on the later neighbor's port from engine 2, in the next column.
     - low
     - The run record place-3 names the path as found.
     - run place-3
   * - C5
     - The tap read in cycle 3 would have put a 32-bit 8:1 multiplexer ahead of three products and their sum, estimated at -1.2 to +0.2 ns before repair.
     - medium
     - The tap word is registered at the end of visit cycle 2 from the tap flops, and takes the write data when the same channel is written in that cycle, so it equals the word held in cycle 3.
     - run place-3, and the bench runs ``registers``, ``servo`` and ``lane_restart``, which change the band and copy taps while the engines run

The review found that the proposal keeps every valid output. Its timing estimates rested on the place-2 report and were checked only by the placement of run place-3. The loop-step change keeps every register of the channel state and adds four, and an equivalence proof of the channel state before and after the change passed (run place-3).

Review of the 100 MHz restructure
---------------------------------

The 100 MHz grade left four units of release 1.1 beyond the placed bound at a core_clk period of 10 ns (run grade-1): the canceller in visit cycles 3, 4 and 5, and the delay banks' read address in visit cycle 0. Two changes were proposed. The read address forms the word addresses as a select among three 5-bit differences and keeps every register of ``interp_engine``. The canceller (``xtalk_cancel``) registers the radix-4 Booth digits of each product a cycle ahead, moves terms between visit cycles 2 to 5, replaces the neighbor copies by registered digits and takes the visit flags from the group. Both were reviewed against the requirements and the plan before the RTL was changed. The review worked the engines' first and last visits, the outer engines, lane starts and stops, gated engines and gated neighbors, tap writes in visit cycles 2 to 5, the core reset in mid-visit and XTALK_TAPS of 2 to 4 cycle by cycle. It checked the address identity over all 4,194,304 pairs of sample index and delay, and the Booth rows and bias over all 65,536 operand pairs. It ran the proposed canceller beside release 1.1's for 1,000,000 cycles at each XTALK_TAPS, with gated engine clocks, tap copies and core resets. Each check was seen to fail on a deliberately wrong input.

A third proposal restructures the loop step of the channel state (``chan_state``), whose ``frequency``, ``phase`` and ``repeats`` lay within 0.5 ns of the bound in run grade-1. Visit cycle 5 registers the detector's offset for both signs of ``y``, so that no adder precedes the shifters. Cycle 6 reduces the frequency and phase sums through explicit carry-save levels to one adder each and registers them. Cycle 7 saturates, wraps and writes the phase, the frequency, the pending flags and the wrap counts, and every read of them takes the staged result meanwhile. ``reg_port`` keeps a copy of kp and ki for each engine. The review worked WRAPS reads and clears in every visit cycle, counts at 254 and 255, wraps in consecutive visits, lane starts and stops, the engine's clock gate, LOOP writes with the gate closed, register writes and the core reset in mid-visit cycle by cycle. It compared the loop arithmetic with the reference model's loop update for every combination of last sample, sample, kp and ki at 171 pairs of phase and frequency near zero, the wrap and the frequency limits, and at 24 random vectors (817,889,280 cases). It ran the proposed channel state beside release 1.1's for 400,000 cycles in each of six runs, with a random register bus and one that keeps the register port's timing, a random engine clock gate, core resets and the loop state set near its limits, comparing every output and every channel's state each cycle. Both checks were seen to fail on deliberately wrong inputs.

A fourth change concerns the lane aligner (``lane_align``), whose lane words missed the bound by 0.653 ns in the placed integration build, because the fill level drove both their load enable and the FIFO read select. The words now load at every slot 0 from a flop of their own (``word_load``). Each lane receiver selects the second newest word while its lane is stopped and the read position while it runs, from ``lane_running``. The review worked starts, running takes, stops by the lane enable, underruns, overflows and flushes at slot 0 and elsewhere, disabled lanes, core resets at any slot, the servo decoder's use of lanes 0 and 3, and the engines' neighbor terms cycle by cycle. It showed that the old and new read selects differ only while a lane is stopped and not starting, when nothing is taken. It ran the side-by-side bench against release 1.1's receivers and aligner on three more faults, and the twelve bench runs with the new port wired to the wrong lane.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The canceller takes the next engine's ``x_now`` without its valid flag, because ``x`` is zero whenever ``valid[4]`` is low. That holds only because the engine's clock gate is open during a core reset, so that ``x``, which has no reset, loads zero at the first edge. With the gate closed during the reset, the engine keeps its last sample, and the next engine's first visit subtracts it. The side-by-side run with only that change gave 263 mismatches in 1,000,000 cycles, all on first visits.
     - medium
     - ``x`` is reset to zero with the valid flags, so it is zero whenever ``x_now_valid`` is low in every cycle. The specification's canceller section states the rule, and an assertion in ``interp_engine`` holds it.
     - all bench runs, with the assertion, which failed all twelve runs on a copy that keeps ``x`` when the sample is not valid
   * - G2
     - Release 1.1 passed the sign-off's mutation check with 26 of 30 mutants killed, against a bar of 85%, so one more survivor fails it. The hand-written recode, row selection and bias of the canceller give new mutants whose effect on ``y`` is confined to a few operand values or hidden by saturation.
     - medium
     - The mutation check runs on the restructured RTL before the merge, and any canceller survivor gets a bench case or unit check that kills it. On the merged RTL before the lane-word change it caught 27 of 30 mutants and 17 of 20 in control logic, and in the sign-off of release 1.2 26 of 30 and 17 of 20, with a survivor in lane 3's write-pointer synchronizer that the specification explains. The canceller's one survivor (``xtalk_cancel.sv:103``, engine 3's last visit taking its own history for the absent right neighbor) is caught by the side-by-side run.
     - the sign-off's mutation check, and ``make canceller-side-by-side-fails``
   * - G3
     - The odd bank's select was written as the even bank's low difference less 4, and synthesis shares the two, so the odd path passes one more full adder. In the synthesized netlist without wires the odd address path has 0.79 ns less slack than the even one (+1.47 and +2.26 ns, against -0.45 and -0.93 ns for release 1.1).
     - low
     - The odd word is taken from bits 4 and 2 of the even low difference ``v``. It is ``Ih - Dh`` when ``v[4]`` is 0 and ``v[2]`` is 1, ``Ih - Dh - 2`` when ``v[4]`` is 1 and ``v[2]`` is 0, and ``Ih - Dh - 1`` otherwise. This form was checked over all pairs.
     - the equivalence proof of ``interp_engine`` against release 1.1, and the placed report of run grade-2
   * - G4
     - The canceller's side-by-side bench counts tap writes in visit cycles 2 to 4 but not 5, sets no floor on unsaturated outputs (about 27% of those compared are saturated), and models ``x`` as zero when not valid by construction, so it cannot show G1. A fault that drops the mask of ``x_early`` shows only as unknown values from power-up.
     - low
     - The list of faults gains engine 3's last visit on its own history (G2). The count of writes in visit cycle 5, a minimum of unsaturated outputs and the faults of the gate closed during the reset and the unmasked ``x_early`` were not added, and G1 is covered by the assertion instead.
     - ``make canceller-side-by-side-fails``
   * - G5
     - The proposal described one digit set for the earlier neighbor's term and a masked port sample, and the prototype uses two digit sets and no mask. The description also said that each product's constant part is added a cycle early, but the earlier neighbor's is added in visit cycle 4 with its rows, and ``earlier_term`` still ends in a carry-propagate sum.
     - low
     - The specification's canceller section gives the two digit sets, the condition of G1 and the cycle in which each constant is added.
     - none
   * - G6
     - The timing claims were checked on the synthesized netlists without wires at 10 ns. The slack of ``sum_early`` rose from +0.45 to +2.41 ns, that of the cycle-4 products from +0.46 to +2.67 ns and that of ``y_loop`` from +0.98 to +2.59 ns. Placement cost these endpoints 1.1 to 1.7 ns in run grade-1, so cycle 5 is expected to be the worst of the canceller at about +0.9 ns once placed. No new path comes within 2.4 ns of the period, and the cycle-2 path from the next engine's history keeps 7.2 ns.
     - low
     - None needed. If cycle 5 misses once placed, the select of the last visit's sample moves into the row selection, as the two digit sets of cycle 4 do.
     - the placed report of run grade-2
   * - G7
     - The proposal writes the phase, the frequency, the last sample, ``primed`` and both pending flags at the end of cycle 6 and adds three flops for the held wrap counts. The prototype registers the three phase sums, the frequency sum and the top and bottom flags at the end of cycle 6 instead, and saturates, wraps and writes in cycle 7. The unit synthesized alone grows from 905 to 993 flops and from 45,694 to 49,008 um2. The loop still closes in eight cycles, but only through the bypass into the cycle -1 read. Cycle 7 of a visit is cycle -1 of the channel's next visit. The specification's loop derivation still says that the phase written at the end of cycle 6 is read in the next cycle.
     - medium
     - The proposal describes the staged write and its bypass. The specification's visit table (cycles 6 and 7), loop derivation and sizes follow, and the two channel-order assertions are stated against the staged write.
     - the side-by-side run against release 1.1
   * - G8
     - The placement regions label only registers under ``g_engine[k]`` into engine k's loop region. The kp and ki copies in ``reg_port`` are shared logic, so global placement keeps them out of the loop regions, which are exclusive, and copy k cannot sit beside engine k's loop step. In the prototype's unit synthesis at 10 ns the five worst endpoints start at ki or kp (``stage_frequency[23]`` -0.334 ns from ki, ``stage_high[17]`` -0.314 ns from kp, inputs taken at 1.0 ns).
     - medium
     - The placement regions take copy k of kp and ki into engine k's loop region.
     - the placed report of run grade-2
   * - G9
     - The stage flops now start a chain through the saturation select, the wrap, the bypass, the 8-way read, the delay adder and its clamp to ``delay``, with +0.177 ns in the unit synthesized alone (release 1.1: +0.088 ns from ``phase_channel``). The bypass also puts the stage on the cycle-5 operand reads (``loop_drift`` +0.476 ns), although ``result_channel`` (group - 5) never equals the stage's channel (group + 1), and on ``read_hold`` (+0.503 ns). Placement took 1.1 to 1.7 ns from such endpoints in run grade-1.
     - medium
     - Proposed: the cycle-5 operands read from the stored values without the bypass, and the cycle -1 read selecting the staged phase after the 8-way read. Not applied, because the placed design of run grade-2 keeps ``loop_drift`` at +0.251 ns and ``delay`` at +0.323 ns before repair, within the bound.
     - the placed report of run grade-2
   * - G10
     - The proposal's WRAPS read adds the held increment to the stored count, which puts an 8-bit incrementer on the path into ``read_hold``. That path was already at -0.145 ns placed in run grade-1.
     - low
     - The prototype forms the saturated increment from the count of the stage's channel and selects it with a 2:1 select, and ``read_hold`` keeps +0.503 ns in the unit synthesized alone. A WRAPS clear of the same channel in cycle 6 drops the held increment, and one in cycle 7 is assigned after it. Release 1.1's values were seen in every visit cycle, at 254 and 255, and with the gate closed while an increment was held.
     - the side-by-side run, which fails when the clear does not drop the increment and when the read skips the held increment
   * - G11
     - The stage's data flops have no reset. They are used only while ``stage_write`` or ``stage_count`` is set, and both are reset, so no unknown reached an output or the state in the 4-state side-by-side run with resets in mid-visit. The check of unknowns after reset on the routed netlist was not run on the new netlist.
     - low
     - None in the RTL. The reset-unknowns check runs on the restructured RTL before the merge, and it passed.
     - ``make reset-unknowns``
   * - G12
     - The four kp and ki copies are equal only because they share their reset and write condition, and the LOOP read shows copy 0 alone. After a scan shift they differ until the core reset. Because the registers change, the equivalence checker cannot prove ``reg_port`` against release 1.1 register by register.
     - low
     - The specification's register section states that LOOP holds one value for all engines and that the core reset follows a scan test. The copies rest on the bench runs with LOOP writes.
     - all bench runs
   * - G13
     - The new ``running`` input of ``lane_rx`` is connected only in ``rae``, and the side-by-side bench wires the receivers to the aligner itself. With every receiver's ``running`` taken from lane 0, all twelve bench runs at 100 MHz passed. A start with exactly two words waiting takes the same entry from either index, so only a start with three or more words waiting shows the fault.
     - medium
     - ``lane_rx`` asserts that ``take`` implies ``running`` and that ``take_second_newest`` implies the lane is stopped. With the assertion, the twelve runs failed with the wrong wiring and passed with the correct one.
     - all bench runs, with the assertion
   * - G14
     - A word that is not taken is still loaded, for example at an underrun from the entry at the read position, which rx_clk may be writing, and during a core reset in every cycle. The reason of the lane FIFO's qualified crossing in the sign-off configuration still says that FIFO words are read only behind the synchronized write pointer. The sign-off's crossings check accepts the crossing when its select, enable or clock gate follows from the synchronizer, and it does not judge data stability, so it cannot show an unqualified load. The read select still depends on the synchronized write pointer, so the check is expected to pass. It was not run, because no routed netlist of the change exists.
     - low
     - The reason says that FIFO words are used only behind the synchronized write pointer and that a word loaded without being taken is discarded.
     - the sign-off's crossings check on the routed netlist
   * - G15
     - A metastable word is never used. The engine samples ``lane_word`` into ``new_sample`` in every cycle, but the sample reaches only the banks' write data, whose chip select is off while ``run[4]`` is clear. The servo decoder uses its samples and loads ``previous_sample`` only when both servo lanes run. No register read, neighbor term or output takes the word. ``new_sample`` samples the word at the next edge, so the statement of the specification's lane aligner section that the word has a full cycle to settle before any flop samples it is not exact.
     - low
     - The lane aligner section states that the word and every register loaded from it are discarded while run is clear.
     - the side-by-side run, with each lane word compared while its run bit is set
   * - G16
     - The reset value of ``word_load`` has no effect. The synchronized write pointer is reset, so nothing is taken at the first slot 0 after a core reset. The side-by-side run passed with the value inverted. If the sign-off's mutation check draws that constant, it can end as a survivor (G2).
     - low
     - None in the RTL. The value keeps ``word_load`` equal to the slot 0 decode in every cycle, and a survivor there is explained by this row.
     - the sign-off's mutation check
   * - G17
     - In the placement before repair at 10 ns, the worst lane word endpoint goes from -0.653 to +2.437 ns, on a path from the synchronized write pointer through the select's buffer tree (0.94 ns for a fan-out of 72). ``word_load`` drives 272 enables within that slack, and ``lane_running`` keeps +2.833 ns. ``underrun_count`` fell from +0.944 to +0.232 ns on a path from the register address, which the change does not touch.
     - low
     - None needed.
     - the placed report of run grade-2

The review found that both proposals keep every valid output and that the read-address change keeps every register value in every cycle. The loop-step prototype keeps every output and every channel's phase, frequency, flags and wrap counts (stored plus held) of release 1.1 in every cycle, and its arithmetic equals the reference model's. Its timing figures come from synthesized netlists without wires and are confirmed only by the placement of run grade-2. The lane aligner change keeps every output of release 1.1's receivers and aligner and each lane word while its run bit is set, and its read select agrees with release 1.1's whenever a word is taken.

Review of release 1.2
---------------------

Release 1.2 was reviewed after its release run. The command's sign-off had passed at both grades, while the project's clock check had failed, and the review asked which checks had run and which survivors of the mutation check a test could reach.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - The core_clk skew over registers and SRAM clock pins is 1.042 ns on the sign-off's extraction, against 0.7 ns. The delay banks' far clock pins hang on leaves whose drivers lie 350 to 920 um away and arrive up to 0.95 ns before the registers.
     - high
     - Each far bank pin has a branch of its own from its engine's clock gate, balanced to the mean arrival of the engine's registers (section Clock structure of the specification).
     - runs clock-2 and release-1.2.1
   * - R2
     - The floorplan check of the routed layout never ran in release 1.2, because the failing clock check stopped make, and the scan shift and reset checks ran by hand.
     - medium
     - ``make signoff`` runs every own check with ``make -k``, and the layout checks keep going after a failure.
     - run release-1.2.1
   * - R3
     - Run release-1.2 called the release signed off at the release bars with nothing open while the project's own check failed.
     - medium
     - The records give the command's verdict and the project's checks separately, and the README says "signed off" only where both pass. A miss of an own check stands in signoff/pending.
     - runs release-1.2 and release-1.2.1
   * - R4
     - Engine 3's last visit without the port (xtalk_cancel.sv:103) is caught only by the canceller's side-by-side run, and it was not known whether any top-level run gives channel 31 an R1 tap.
     - medium
     - No top-level run does (``tests/units/edge_taps.py``). A unit bench compares the cancellers with the formula under random edge taps.
     - ``make canceller-formula`` and its failure on the mutant, in CI
   * - R5
     - Lane 3's write-pointer synchronizer without reset (sync_2ff.sv:13) rested on an argument, and lane 1's reset synchronizer without its bypass (reset_sync.sv:19) on the absence of test_mode from the runs.
     - low
     - The synchronizer is reset by the core reset, not by rx_rst_n3, so a test of the rx reset cannot reach it, and the argument in the specification's section Verification now follows the mutant's single register. A unit bench resets each domain alone in mode func and in test_mode.
     - the specification's survivors table; ``make reset-bypass`` and its failure on the mutant, in CI

Review of release 1.2.1
-----------------------

Release 1.2.1 was reviewed after its release run, for what still stood between it and a hand-off that a chip team takes as it is.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - The layout holds no spare cells, so a fix found after the base layers are made needs a new full mask set.
     - high
     - 96 clusters of 13 tied spare cells are placed and fixed in the floorplan (the specification's Floorplan section).
     - the layout check of the spares and its failures; ``make spare-trial`` and the sign-off's frozen check (run spares-1)
   * - S2
     - The timing models hold mode func only, with no recovery, removal, pulse-width or period arcs, and the netlist with supply pins is checked against nothing.
     - high
     - Models of mode shift at three corners with recovery and removal of the resets, pulse width and period on every clock pin in both modes, and a check of the netlist with supply pins against the sign-off's.
     - ``make views-compare``, ``make powered-netlist`` and their failures; [[rebuilt]] in both configurations
   * - S3
     - The global-route overflow is fixed by routing settings alone, while the loop regions hold most of each engine at the placement density and the north halves stand nearly empty.
     - medium
     - Loop regions sized from their cells, padding and density screens were tried at the placement. None reached 0, so release 1.2.1's regions stay, and the overflow stays open.
     - run overflow-2; signoff/pending
   * - S4
     - On the routed layout the trunk balance still inserts and removes delay cells against extracted parasitics, which no longer hold once a net is cut.
     - medium
     - The trunk's routed balance only resizes its delay cells and buffers, as the bank branches' does.
     - the flow's log line FLW-0960 (cells changed by size alone)
   * - S5
     - The lane aligner's side-by-side run applies core resets of 20 to 300 ns, below the specified minimum of 100 ns.
     - low
     - The run now holds the core reset for 100 to 300 ns and each lane reset for 100 to 400 ns, measures every reset it applies and fails on one shorter than 100 ns. The canceller, loop-step and unit benches also hold their resets for at least the minimum width.
     - ``make lane-align-side-by-side`` and its failures, in CI
   * - S6
     - The worst setup path at 100 MHz runs from the register port's bus address to engine 0's read_hold through slow edges, and it was not known whether placement or the RTL sets it.
     - low
     - The path was read in release 1.3's layout (run release-1.3). It is a broadcast of the decoded register address to every engine's read multiplexer, which the RTL would have to register in each engine. The RTL stays frozen.
     - run release-1.3

Findings of release 1.3's first run
-----------------------------------

Release 1.3's first release run, at commit 6b2a243, ended SIGNOFF FAIL at both grades. Its failures and figures left these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - T1
     - The 192 spare flops have no clock. A change that uses one must route a clock wire from the nearest leaf to it, on a tree never balanced for that wire, and the constrained check rightly counts them as unclocked registers. Their clock pins were in fact left open, not tied low, because the floorplan script connected only pins that the library marks as signal pins.
     - high
     - Each spare flop's clock pin joins, in the floorplan, the clock of the registers around its cluster, and the tree builder balances it with them. A cluster with no register of that clock within 160 um after the first global placement gives up its flops (34 of 96). The 'tool:' rows, the structure check's allowance for spare cells and the placed-constraints check's exemption are gone.
     - run release-1.3, second run; the layout check of the spares and the placed-constraints check, each with its failure on a spare flop without its clock
   * - T2
     - Lane 3's capture skew rose from 0.066 ns to 0.402 ns, because the placer drew its frame flops 130 um and 270 um from their pin.
     - medium
     - The capture flops have a region of their own over the lane's pins, and after global placement each pin's two flops are put over the pin.
     - run release-1.3, second run; the capture-skew check at three corners
   * - T3
     - The slew miss was first seen in the release run, because the partial runs that wrote runs/signoff.csv left out the electrical check.
     - medium
     - The last routed repair repairs slews with 5% in hand (commit 3b46840), and the whole command ran at both grades, with every own check, on the candidate layout before the release run.
     - run release-1.3, second run

Findings of release 1.3
-----------------------

Release 1.3, at commit 9f98ae1, is signed off at both grades. Three of its figures and claims would not have held up in a chip team's hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - U1
     - core_clk's latest sink met 3.5 ns by 43 ps on the sign-off's extraction, 0.33 ns later than release 1.2.1's, and two layouts of the release differed by 0.41 ns. The tree builder had given two engines' trees five and six levels with larger leaves, and the slowest engine sets the trunk's target.
     - high
     - Leaf clusters of at most 16 sinks and up to 500 um between the tree's cells, spare flops on core_clk in the group of their nearest register, and each lane's delay cell beside its capture flops, which the new trees had left 60 um away. The latest sink is 3.190 ns and the mean 3.051 ns. A second layout at another placement density still ends 0.17 ns later, through one engine's tree against the balance's estimates.
     - run clock-3 and run release-1.3.1; make clock-taps, the clock and capture-skew checks on both extractions
   * - U2
     - The timing models gave scan_in up to 26 ps more hold slack than the sign-off, and judged port by port up to 58 ps on scan_in and bm_in, because a Liberty pin holds a long input wire as a lumped load. The integration notes asked the chip to keep the difference as margin.
     - medium
     - The model writer raises each input's setup and hold arcs by the slack the model gives beyond the routed block on the same parasitics, and make views-compare fails where any port in either mode at any corner gets more than 5 ps beyond the sign-off.
     - run models-1 and run release-1.3.1; make views-compare and views-compare-fails
   * - U3
     - No metal-only trial had used a spare flop, so the clocked spare flops were a claim without a run.
     - medium
     - make spare-trial also copies a register onto a spare flop on its own clock leaf and moves part of its loads to the copy, checks that the leaf's wire is unchanged, proves the result equivalent and times it at both grades.
     - run spares-3 and run release-1.3.1
