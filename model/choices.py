# Points that the specification leaves open, decided here so that the model can follow a change.
# A name that the model reads switches the behaviour; the others name a behaviour that rae.py codes
# at the place that cites the name.

# taps kept in flops per channel (XTALK_TAPS); taps beyond it count as zero
XTALK_TAPS = 4

# A write to WRAPS clears the counts even if a wrap is counted at the end of the same cycle, as the
# specification states for LANE.
CLEAR_WINS_OVER_COUNT = True

# Synchronizer flops of the core_clk domain are cleared by the core reset, so a request that waits
# through a core reset is seen in cycle 2 after the reset ends (c0 = 2).
CORE_SYNC_FLOPS_RESET = True

# kp and ki are those held in visit cycle 6, the cycle of the loop update.
LOOP_GAINS_CYCLE = 6

# The servo decoder takes the words of period P, the threshold and the lane latencies as held in
# cycle 8P + 1 (the cycle with slot 1), and the hysteresis as held in the cycle of the band update.
SERVO_DECODE_OFFSET = 1

# The divider, busy in cycles 8P + 2 to 8P + 17, refuses the pulses of periods P + 1 and P + 2.
DIVIDER_BUSY_PERIODS = 2

# A start of either lane sets the previous sample of both servo readers to zero, as part of the
# pulse history of both readers that it clears.
SERVO_START_CLEARS_BOTH = True

# A tap word due to be written at the end of the cycle in which a swap or band change restarts the
# copy is still written. Words read but not yet registered or written are dropped.
COPY_WRITE_AT_RESTART_LANDS = True

# The acknowledge of the core_clk side rises at the end of cycle a + 2 only if the request is still
# seen high in that cycle. True gives a one-cycle pulse instead, which a request accepted after a
# buf_rst_n could take for its own acknowledge; kept only for the model's self-test.
ACK_PULSE_AFTER_EARLY_DROP = False

# An acknowledged request stays with core_clk until reg_req falls, so a core reset that ends
# while reg_req is still high has the access made again. True withdraws it once the buf_clk side
# sees the core reset.
ACKNOWLEDGED_REQUEST_WITHDRAWN = True

# A read of COMMAND, or of a write-only field, returns zero.
WRITE_ONLY_READS_ZERO = True

# sign of the phase detector output; +1 is the sign of the specification, -1 only for self-tests
LOOP_SIGN = 1

# The servo skew D = t0 - t3 is a signed 16-bit difference before the test 2D > B.
SKEW_DIFFERENCE_SIGNED = True
