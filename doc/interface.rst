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
rx_frame0 .. rx_frame3                in    1      rx_clkk    high on bit 7 of every sample, on either edge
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

trk_valid is high for one cycle once per servo frame, while lanes 0 and 3 are running. A measurement whose pulse was taken while both lanes ran is shown, even if one of them stops before its trk_valid cycle. trk_position and trk_skew are 0 after the core reset, and hold their values until the next such cycle. trk_position is the ratio of the interval between a forward and a backward stripe to the interval between two forward stripes, scaled by 65536. trk_skew is the arrival time at servo reader 0 less that at servo reader 3, in eighths of a sample, after the lane latencies are removed.

Register port
-------------

A transfer follows the four-phase handshake. The requester sets reg_write, reg_addr and reg_wdata, raises reg_req, and holds them until reg_ack is high. It then lowers reg_req, and may start the next transfer once reg_ack is low. reg_rdata is valid while reg_ack is high after a read, and has no meaning after a write. A write has taken effect in core_clk before reg_ack rises.

Transfers under reset
~~~~~~~~~~~~~~~~~~~~~

No transfer is accepted while the logic behind it is in reset. The requester must be reset with buf_rst_n. It holds reg_req low while buf_rst_n is asserted, and drops a transfer that buf_rst_n cuts off. The minimum widths of the resets in the specification's section Resets (40 ns for buf_rst_n and 100 ns for core_rst_n) are part of the protocol, because the port relies on them to separate a cut-off access from the next one.

The outcome of a reset depends on how far the transfer had gone when the reset was asserted. The phases below are counted from the events of an undisturbed transfer. Cycles ``c0`` and ``a`` are those of the specification's handshake.

===== ================================================================================
Phase Begins when
===== ================================================================================
1     reg_req rises
2     the first flop of the core_clk request synchronizer samples the request high
3     core_clk takes the address, data and direction, at the end of cycle ``c0``
4     the access is made, at the end of cycle ``a``
5     the core_clk acknowledge rises, at the end of cycle ``a + 2``
6     reg_req falls
7     the core_clk acknowledge falls
===== ================================================================================

buf_rst_n asserted alone:

========= ========================================================= ============================================================
Phase     Seen by the requester                                      Access in core_clk
========= ========================================================= ============================================================
1         reg_ack stays low, and the transfer is lost                not made
2, 3, 4   reg_ack stays low, and the transfer is lost                made once and completed without reg_ack
5         reg_ack stays low or falls, and the transfer is lost       made once
6, 7      the transfer has completed                                 made once
========= ========================================================= ============================================================

core_rst_n asserted alone, with reg_req held high as the handshake requires:

=============================================== ======================================== =====================================================
Phase                                           Seen by the requester                    Access in core_clk
=============================================== ======================================== =====================================================
1, 2, 3                                         reg_ack rises after the reset ends       made once after the reset, so a write lands in the
                                                                                         reset state
4                                               reg_ack rises after the reset ends       made before the reset and again after it, so a write
                                                                                         lands in the reset state
5, no buf_clk edge has sampled the acknowledge  reg_ack rises after the reset ends       as in phase 4
5, a buf_clk edge has sampled the acknowledge   reg_ack rises with the read data of the  made once, and a write is cleared by the reset
                                                access before the reset
6, 7                                            the transfer has completed               made once, and a write is cleared by the reset
=============================================== ======================================== =====================================================

A transfer that the buf_clk side has acknowledged is never made again, however long the requester keeps reg_req high after reg_ack rises. The port withdraws its request to core_clk as soon as it sees the core reset while reg_ack is high.

A request raised in the first buf_clk cycle after the release of either reset, or one that the port had not accepted when it saw the core reset, is accepted at the third buf_clk edge after the release, 20 to 30 ns after it, and its access is made exactly once. Its core_clk acknowledge rises more than six and at most seven core_clk cycles after that. A request that the port accepted before it saw the core reset is seen as the core logic leaves reset, at the second core_clk edge after the release, and its core_clk acknowledge rises seven core_clk cycles later. In both cases reg_ack rises at the third buf_clk edge after the core_clk acknowledge. The first reg_ack after the release, for any of these requests, rises more than 120 ns and at most 142.5 ns after the release in the 80 MHz grade, and more than 100 ns and at most 130 ns after it in the 100 MHz grade. After buf_rst_n the port does not wait for the acknowledge of a cut-off access to be seen low, since its synchronizer starts low. The 40 ns minimum makes this safe. The cut-off access decides its acknowledge on a request sampled at most 50 ns after buf_rst_n was asserted, and that acknowledge has fallen 37.5 ns after it, while the new request rises no earlier than 60 ns after it. A shorter pulse of buf_rst_n can let the new transfer complete on the acknowledge of the cut-off access, without its own access.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero, and writes to them are ignored. Fields not listed read as zero.

======== ================= ====== ==============================================================================
Address  Register          Access Fields
======== ================= ====== ==============================================================================
0x000    ID                R      0x52414531
0x001    CONTROL           RW     [3:0] lane enable, reset 0xF
0x002    COMMAND           W      [0] swap: exchange the live and shadow tap banks and copy the current band;
                                  reads as zero
0x003    STATUS            R      [3:0] lane running, [4] tap copy busy, [5] bank B is live, [11:8] band
0x004    LOOP              RW     [2:0] kp, reset 2; [6:4] ki, reset 3
0x005    SERVO             RW     [7:0] pulse threshold, unsigned, reset 64, so a value above 127 finds no
                                  positive pulse; [27:16] band hysteresis, reset 256
0x006    TRACK             R      [15:0] trk_position, [31:16] trk_skew, 0 after the core reset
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
read of LANE k or STATUS in the cycle in which lane k      the value before the change, which the next read sees
starts, stops, counts or takes a new latency
write to TAPS, HEAD_OFFSET or READER_POSITION of a lane   the access reaches the stopped engine, because its clock gate opens for it
that is stopped
request while buf_rst_n is asserted                       not allowed, because the port still loads the request's address and data,
                                                          which an access already passed to core_clk can then take
request while core_rst_n is asserted                      waits, made once after the reset ends
buf_rst_n asserted in phase 1 of a transfer               the transfer is lost and its access is not made
buf_rst_n asserted in phases 2 to 5                       the transfer is lost, and its access is made once without reg_ack
buf_rst_n asserted in phase 6 or 7                        the transfer has completed, made once
core_rst_n asserted in phases 1 to 3                      reg_ack waits, and the access is made once after the reset
core_rst_n asserted in phase 4, or in phase 5 before a    reg_ack waits, and the access is made before the reset and again
buf_clk edge has sampled the acknowledge                  after it
core_rst_n asserted in phase 5 after a buf_clk edge has   the transfer completes with the read data from before the reset,
sampled the acknowledge                                   made once, and a write is cleared by the reset
core_rst_n asserted in phase 6 or 7                       the transfer has completed, made once, and a write is cleared
first request after either reset ends                     accepted at the third buf_clk edge after the release, made once
request held through buf_rst_n                            not allowed, because it is accepted again after the release and made twice
========================================================= ==========================================================================
