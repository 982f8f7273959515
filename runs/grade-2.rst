Grade 2: the RTL at 10 ns
=========================

Run grade-1 left four units beyond the placed bound at 10 ns, and the builds of this run showed two more near it, whose slack moved by up to 1.2 ns between builds of nearly the same RTL. Each unit was restructured at its cause, with the timing loop kept at 8 cycles and every output cycle-exact, so the reference model and the bench did not change. Each proposal was reviewed against the requirements and the plan before it entered the RTL (design review G1 to G17). The figures come from the CI check's database (3_4_place_resized) at ss_100C_1v60 with the 100 MHz constraints.

Changes
-------

Read address (visit cycle 0)
   The difference of the lane index and the delay was a 14-bit ripple chain followed by an increment for the even bank. The high word difference is now formed for a borrow of 0, 1 and 2 beside the low difference, which only selects among them. No register changed, and the equivalence checker proved the engine against release 1.1's for engines 0 and 1 (review G3 took the odd bank's select from bits of the low difference).

Canceller (visit cycles 2 to 5)
   Every product is a radix-4 Booth product whose digits are registered a cycle ahead, and the previous-period samples are selected and recoded in cycle 2. Cycle 3 sums the two previous-period terms, cycle 4 adds 256 x and registers the earlier neighbor's term, and cycle 5 adds the later neighbor's term. y and y_loop stay registered at the end of cycle 5. The registers changed, so the new canceller runs beside release 1.1's in ``make canceller-side-by-side``. The interpolated sample is now reset with its valid flags and an assertion holds it at zero while not valid, since the first visit's term takes the next engine's sample unmasked (G1).

Loop step (visit cycles 5 to 7)
   The phase detector's error no longer passes an adder ahead of the shifters, and the sums end in explicit carry-save levels. Cycle 6 registers the frequency sum and the three phase sums, and cycle 7, which is the next visit's cycle -1, selects the saturation, wraps, writes the channel's registers and counts the wrap. While a result is staged every read takes it, so the delay in cycle -1, the register reads and the outputs are those of release 1.1 in every cycle, and the loop still closes in 8 cycles. kp and ki are kept once for each engine in the register port, placed in the engine's loop region (G8). ``make loop-step-side-by-side`` runs the new channel state beside release 1.1's.

Lane words (lane aligner)
   The fill level reached the 288 lane-word flops through their load enable. The words now load at every slot 0 from a flop of their own, and the FIFO's read index is selected by the aligner's running state. A word that the lane did not take differs from release 1.1's and is never used. ``make lane-align-side-by-side`` compares every output, and each lane word while its lane runs, and assertions in the receiver hold the running state to the take (G13).

Results
-------

Synthesis draws its cells anew on any change of the text, and the loop step's slack moved with it by up to 1.2 ns between builds in which its RTL did not change. The first builds therefore took one change each, and the last took them all.

========================================== ========= =======================================================
Build                                      WNS (ns)  Worst unit
========================================== ========= =======================================================
release 1.1's RTL (run grade-1)            -0.933    canceller, ``sum_early``
read address                               -1.455    loop step, ``skips`` (its RTL unchanged)
canceller                                  -1.404    loop step, ``repeats`` (its RTL unchanged)
read address and loop step                 -0.285    loop step, ``stage_free``
lane words                                 -1.378    loop step and canceller (their RTL unchanged)
read address, canceller and loop step      +0.111    loop step, ``stage_free``
all four (commit f4f4ac7)                  +0.093    servo decoder, ``remainder``
========================================== ========= =======================================================

The endpoints of run grade-1 in the last build:

======================================= ========== ==========
Endpoint                                grade-1    grade-2
======================================= ========== ==========
``u_xtalk.sum_early``                   -0.933     +0.877
``u_bank_even`` addr1                   -0.892     +1.219
``u_xtalk.y_loop``                      -0.731     +0.823
``u_bank_odd`` addr1                    -0.666     +0.678
``u_xtalk.partial``                     -0.635     +0.842
``u_chan_state.repeats``                -0.438     +1.938
``u_chan_state.frequency``              -0.413     +4.454
``u_xtalk.y``                           -0.332     +0.827
``u_lane_align.lane_word``              +0.773     +3.407
======================================= ========== ==========

The loop step's own new endpoints are its staging registers (``stage_free`` +0.252, ``stage_frequency`` +0.342, ``stage_low`` +0.468, ``stage_high`` +0.501), the loop drift (+0.251) and the delay of cycle -1 (+0.323), which design review G9 asked to watch. The CI check holds the whole placed design to -0.5 ns against the 100 MHz constraints, and a copy of the constraints with core_clk at 88% of its period makes it fail.

Checks
------

The twelve bench runs pass at both grades, and so do the unit benches of the loop saturation and the tap gates. The side-by-side runs of the canceller (200,000 cycles at XTALK_TAPS 2, 3 and 4), the channel state (200,000 cycles, engines 0 and 3) and the lane aligner (400,000 cycles) pass, and each fails on each of its faults. The equivalence checker proved the read-address change for engines 0 and 1. The sign-off's mutation check caught 27 of 30 mutants and 17 of 20 in control logic, and its coverage check passed. The new survivors are described in the specification's Verification section.

Not checked: the equivalence of the canceller, the loop step and the lane aligner, whose registers changed, rests on the side-by-side runs and the bench. The four kp and ki copies are equal only through their shared reset and write (design review G12).
