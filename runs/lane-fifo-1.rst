Lane FIFO 1: the read side's stop and the crossing read pointer
================================================================

Release 1.3.1's lane receivers and aligner had two faults on the FIFO's read side. A lane disabled by a write at a slot 0 was drained only from the cycle after its next slot 0, so in the slot 0 of its stop the read pointer moved neither by a take nor by a drain. And the Gray read pointer that crosses into rx_clk jumped at a start (to the write pointer less one, two steps with three words waiting) and at a drain (to the write pointer, up to four steps), so a sample in rx_clk could take a value the pointer never held. The RTL was mended at commit 7ebc09a, the reference model and the bench followed at commits 750affe to eef1157, and the layout of release 1.4 was built from the mended RTL (run release-1.4).

Cause and fix
-------------

With a lane running fast, its write side counts four words until each take reaches it through three rx_clk flops. A running lane takes a word at its stop's slot 0 and frees that entry in time for the next word. A disabled lane did not, so the next word reached a write side that still saw four words, was dropped and toggled the overflow flag, which is not counted on a stopped lane. A lane enabled again between 5 and 9 cycles after its stop then started one period late, with its latency taken from the later word. The aligner now also drains a lane whose enable bit is clear in the slot 0 at which it stops. Draining in every cycle with the bit clear, while the lane still runs, gives the same result at the ports, because a register access comes at least 15 cycles (16 at 100 MHz) after one in a slot 0, so no write can set the bit again before that slot 0.

The receiver now keeps the read position in binary, and a Gray read pointer follows it one step per core_clk cycle, its first step at the edge at which the read position changes. The fill level and the word select use the read position. The assertion read_pointer_steps holds every change of the crossing pointer to one step outside a flush. An RTL simulation changes every bit of a register at one instant, so a jump can show only through that assertion.

The reference model was given the same rules. It left the expected outputs of all 24 existing bench runs unchanged. The run clock_offset, whose rx_clk1 runs 4000 ppm fast, was extended to 190 us with four stops of lane 1. Three come just before an overflow, with the write side counting four words at the stop, a write of CONTROL 0xD whose access cycle is a slot 0 at which lane 1 takes a word, and CONTROL 0xF again 7, 8 and 9 cycles after the stop (8, 8 and 9 at 100 MHz), followed by a read of LANE 1 at S + 25. Gaps of 5 and 6 cycles cannot be made through the register port. The fourth stop is followed by a start on three waiting words. ``make lane-fifo-fails`` (in CI) runs clock_offset on a copy of the aligner with release 1.3.1's drain and on a copy of the receiver whose Gray pointer jumps to the read position, and each must fail.

Runs before and after
---------------------

On release 1.3.1's lane_align.sv only clock_offset fails, in Verilator at both grades and in the simulator at 80 MHz:

.. code-block:: text

   mismatch: register operation 91 (read 0x009) at buf_clk edge 13086 (130856250 ps): expected reg_rdata 00120003, seen 00010003
   mismatch: core_clk edge 10532 (131642500 ps): expected valid 1111 ... seen valid 1101 ...
   BENCH FAIL 555

On release 1.3.1's lane_rx.sv with the new assertion added, read_pointer_steps fails in clock_offset (at the existing overflow drains, the four stop drains and the start on three words), rate_offset (lane 1 disabled) and lane_restart (lane 2 off):

.. code-block:: text

   [57305000] %Error: lane_rx.sv:272: Assertion failed in rae_tb.dut.g_lane[1].u_lane_rx: 'assert' failed.

=============================================== ======================== ========================
Run                                             Release 1.3.1's RTL      Mended RTL (7ebc09a)
=============================================== ======================== ========================
clock_offset, 80 MHz                            BENCH FAIL 555           BENCH PASS
clock_offset, 100 MHz                           BENCH FAIL 237           BENCH PASS
read_pointer_steps, receiver with the assertion fails in 3 of 12 runs    holds in all 12 runs
other 11 runs, both grades                      pass                     pass
lane aligner side by side against release 1.1   not run                  passes, 400,000 cycles
=============================================== ======================== ========================

The side-by-side run against release 1.1's lane aligner failed with 275 mismatches on the new drain. Release 1.1's copy in that run is now drained in the slot 0 of a stop as well, which is the one difference it allows. The stepping read pointer shows at no compared output. The run passes with seeds 1 to 3, and ``make lane-align-side-by-side-fails`` still fails on both of its faults.

The sign-off's design, bench, coverage and mutants checks passed at 80 MHz and design and bench at 100 MHz on the final tree: coverage 98.8% of lines and 97.1% of branches, mutants 26 of 30 and 17 of 20, the seven survivors being those the specification's section Verification lists. The one mutant drawn in the new code (lane_rx.sv, read_next) was caught.

Not checked
-----------

The stepping logic of the read pointer is guarded only by read_pointer_steps, because the ports cannot show a multi-bit change in RTL simulation and the sign-off's mutants run without assertions. No run applies the two-step start or the four-step drain to a netlist with delays.
