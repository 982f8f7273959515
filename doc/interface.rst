Hyannis-RAE interface
=====================

This document gives what is seen at the ports and registers of ``rae``. Behaviour inside the block is described in the specification, and pin placement, clocks and resets at the board in the integration notes.

Ports
-----

Times are in mode ``func``. Input and output delays count from the mean arrival of the clock at the block's registers, except the lane inputs, which count from the clock pin.

===================================== ===== ====== ========== ========================================================
Port                                  Dir   Width  Clock      Function
===================================== ===== ====== ========== ========================================================
core_clk                              in    1                 80 MHz core clock
buf_clk                               in    1                 100 MHz buffer manager clock
rx_clk0 .. rx_clk3                    in    1                 40 MHz forwarded clock of AFE k, data on both edges
core_rst_n                            in    1      async      core reset, active low
buf_rst_n                             in    1      async      buf_clk reset, active low
rx_rst_n0 .. rx_rst_n3                in    1      async      reset of lane k's receiver, active low
rx_frame0 .. rx_frame3                in    1      rx_clkk    high on bit 7 of every sample
rx_data0 .. rx_data3                  in    8      rx_clkk    bit-serial samples of readers 8k to 8k + 7, MSB first
rx_servo0, rx_servo3                  in    1      rx_clk0/3  bit-serial servo samples
bm_in_data, bm_in_be, bm_in_valid     in    145    buf_clk    buffer manager bus, input delay 4.0 ns
bm_out_data, bm_out_be, bm_out_valid  out   145    buf_clk    the same bus two cycles later, output delay 5.5 ns
reg_req                               in    1      buf_clk    request, four-phase, input delay 4.5 ns
reg_write                             in    1      buf_clk    1 for a write
reg_addr                              in    12     buf_clk    word address
reg_wdata                             in    32     buf_clk    write data
reg_ack                               out   1      buf_clk    acknowledge, output delay 4.5 ns
reg_rdata                             out   32     buf_clk    read data, valid while reg_ack is high
det_valid                             out   4      core_clk   bit k: engine k's sample is valid, output delay 5.0 ns
det_lost                              out   4      core_clk   bit k: one recorded bit was skipped before this sample
det_group                             out   3      core_clk   group index s
det_data                              out   32     core_clk   byte k: aligned sample of engine k's channel in group s
trk_valid                             out   1      core_clk   a new position and skew, output delay 6.0 ns
trk_position                          out   16     core_clk   lateral position, 65536 per servo frame
trk_skew                              out   16     core_clk   signed skew in eighths of a sample
test_mode                             in    1      static     test mode, bypasses the reset synchronizers
scan_en                               in    1                 scan shift enable
scan_in                               in    16                scan chain inputs
scan_out                              out   16                scan chain outputs
===================================== ===== ====== ========== ========================================================

The lane inputs change between 3.0 ns and 9.5 ns after each edge of their rx_clkk at the pin, so they are valid from 3.0 ns before to 3.0 ns after the next edge.

Detector stream
---------------

In every cycle the detector outputs carry one group. det_group is the group index ``s``, and byte ``k`` of det_data is the aligned sample of engine ``k``'s channel in that group:

====== =============== ================
Byte   Channel         Lane
====== =============== ================
0      ``7 - s``       0
1      ``8 + s``       1
2      ``23 - s``      2
3      ``24 + s``      3
====== =============== ================

det_group equals the slot counter, so the groups come in the order 0 to 7 and repeat. While the core_clk logic is in reset, det_valid, det_lost, det_group and trk_valid are 0. det_valid has one bit for each engine, so that a lane that is not running, or a repeated sample, does not hold back the others. A byte whose det_valid bit is low has no meaning. det_lost is only set with det_valid. In a sustained stream with every lane running and locked at or below the sample rate, det_valid is 1111 in every cycle but those of a repeat, which gives four samples per cycle.

Track following
---------------

trk_valid is high for one cycle once per servo frame, while lanes 0 and 3 are running. trk_position and trk_skew hold their values until the next such cycle. trk_position is the ratio of the interval between a forward and a backward stripe to the interval between two forward stripes, scaled by 65536. trk_skew is the arrival time at servo reader 0 less that at servo reader 3, in eighths of a sample, after the lane latencies are removed.

Register port
-------------

A transfer follows the four-phase handshake. The requester sets reg_write, reg_addr and reg_wdata, raises reg_req, and holds them until reg_ack is high. It then lowers reg_req, and may start the next transfer once reg_ack is low. reg_rdata is valid while reg_ack is high after a read, and has no meaning after a write. A write has taken effect in core_clk before reg_ack rises.

No transfer is accepted while the logic behind it is in reset. While buf_rst_n is asserted, reg_ack is low and reg_req is ignored. While the core_clk logic is in reset, a request waits, and its access is made after the reset ends. An access that had already reached core_clk when core_rst_n was asserted is made again after the reset ends, so its write lands in the reset state, unless core_clk had already acknowledged it. In that case the transfer completes and its write is cleared by the reset. A request seen in the first buf_clk cycle after buf_rst_n ends is accepted.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero, and writes to them are ignored. Fields not listed read as zero.

======== ================= ====== ==============================================================================
Address  Register          Access Fields
======== ================= ====== ==============================================================================
0x000    ID                R      0x52414531
0x001    CONTROL           RW     [3:0] lane enable, reset 0xF
0x002    COMMAND           W      [0] swap: exchange the live and shadow tap banks and copy the current band
0x003    STATUS            R      [3:0] lane running, [4] tap copy busy, [5] bank B is live, [11:8] band
0x004    LOOP              RW     [2:0] kp, reset 2; [6:4] ki, reset 3
0x005    SERVO             RW     [7:0] pulse threshold, reset 64; [27:16] band hysteresis, reset 256
0x006    TRACK             R      [15:0] trk_position, [31:16] trk_skew
0x008+k  LANE k            R/W    [7:0] overflows, [15:8] underruns, [19:16] latency, [20] running;
                                  a write of any value clears both counts
0x040+i  HEAD_OFFSET i     RW     [13:0] head offset of channel i in 1/64 sample, reset 0
0x060+i  READER_POSITION i RW     [7:0] position of channel i from servo reader 0, 1/256 of the servo span, reset 0
0x080+i  PHASE i           R      phase P of channel i, sign-extended from 17 bits
0x0A0+i  FREQUENCY i       R      frequency F of channel i, sign-extended from 24 bits
0x0C0+i  WRAPS i           R/W    [7:0] skips, [15:8] repeats, saturating; a write of any value clears both
0x200+j  TAPS j            RW     tap word of band ``j div 32``, channel ``j mod 32``, in the shadow bank
======== ================= ====== ==============================================================================

Counters saturate at 255 and are cleared by core_rst_n.

Requests that meet
------------------

Register accesses are made one at a time, so two accesses never meet. The cases in which an access meets the block's own activity are these:

========================================================= ==========================================================================
Case                                                      Outcome
========================================================= ==========================================================================
write to TAPS, then COMMAND swap                          the write lands in the bank that becomes live, and the copy reads it
COMMAND swap, then write to TAPS                          the write lands in the new shadow bank and is not copied
write to TAPS during a copy                               no conflict, because the copy reads only the live bank
COMMAND swap during a copy                                the copy starts again from channel 0 with the new live bank
band change during a copy                                 the copy starts again from channel 0 with the new band
swap and band change in one cycle                         one copy, of the new band from the new live bank
read of PHASE or FREQUENCY while the loop updates it      the value held in the access cycle; an update at its end is seen by the next read
write to HEAD_OFFSET or READER_POSITION                   the channel's base delay uses it from the visit whose cycle -3 follows the write
write to CONTROL clearing a lane's enable                 the lane stops at its next slot 0, its engine clock stops 32 cycles later
write to TAPS, HEAD_OFFSET or READER_POSITION of a lane   the access reaches the stopped engine, because its clock gate opens for it
that is stopped
request while buf_rst_n is asserted                       ignored, reg_ack stays low
request while core_rst_n is asserted                      waits, made after the reset ends
core_rst_n asserted during an access                      made again after the reset ends, unless already acknowledged
buf_rst_n asserted during an access                       reg_ack falls; the access, once passed to core_clk, is completed there
========================================================= ==========================================================================
