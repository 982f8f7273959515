Placement 3: placed timing before repair within 5% of the period
=================================================================

Release 1.0.1 reached its timing only through repair. Its placed design, after the electrical repair and before any timing repair, missed core_clk by 2.687 ns at ss_100C_1v60 with 5% OCV and the 0.375 ns setup uncertainty, over 1,061 endpoints. This run traced each unit beyond the bound of 5% of the period (-0.625 ns) to its cause and removed the causes in the RTL, in synthesis and in placement. The figures come from the database after the electrical repair (3_4_place_resized), timed with the func constraints, the placement's wire estimate and ideal clocks, as the CI check times it.

Causes
------

=================================== ========= ================================================================================
Unit, endpoint                      Slack     Cause
=================================== ========= ================================================================================
canceller, ``u_xtalk.partial``      -2.687    engine 2's ``history_valid[8]`` reaches engine 1 on its later neighbor's previous-period port, 3.6 ns of wire and buffers from the next column, ahead of the mux, three 8 x 8 products and the four-input sum
loop step, ``u_chan_state.repeats`` -2.374    error, frequency sum, saturation, phase sum and wrap in series (923 endpoints)
interpolator, ``product_h1``        -0.965    ripple-carry chains of full adders, built because synthesis counted no derate
canceller, ``u_xtalk.y``            -0.839    the cycle 5 select shared the flop of the cycle 4 select, 2.7 ns to the first partial product
interpolator, ``x``                 -0.840    ripple-carry chains, as above
=================================== ========= ================================================================================

Release 1.0.1's worst canceller path, as placed::

   g_engine[2].u_engine.u_xtalk.history_valid[8]$_DFF_PP0_/Q   0.644
   load_slew91256/X (buf_1)                                      2.273
   _29810_/X (a32o_2)                                            3.041
   load_slew92133/X (buf_6)                                      4.245
   _30095_/SUM (fa_1)                                            8.156
   ...
   _46531_/X (xor2_1)                                           14.330   slack -2.687

Steps
-----

Each step was placed from synthesis on. Synthesis draws its cells anew on any change of the text, so the loop step's figure moved between builds of nearly the same RTL, and the last step fixed that.

==== ======================================================================================================== ========== ====================================
Step Change                                                                                                   WNS (ns)   Worst unit
==== ======================================================================================================== ========== ====================================
0    release 1.0.1                                                                                            -2.687     canceller -2.69, loop step -2.37
1    synthesis counts the constraints' 5% late derate                                                         -3.568     loop step -3.57, canceller -0.85
2    loop step: phase sum for each outcome of the saturation beside the frequency sum                         -2.730     canceller -2.73, loop step -1.19
3    loop step: saturation from the carry of the low 15 bits, phase plus frequency over 256 taken in cycle 5  -2.227     canceller -2.23, loop step within
4    canceller restructure (design review C1 to C5)                                                           -3.206     loop step -3.21 (long wires)
5    routability mode of the placer off                                                                       -0.661     loop step -0.66, canceller -0.57
6    the loop's own copy of y, the previous sample's negation in cycle 5                                      -1.025     loop step -1.03 (long wires)
7    interpolator, canceller and loop step in one half of the engine's column                                 -0.276     canceller -0.28
8    both modes, slew limit                                                                                   1.5        ns with half of it held at placement                                          -1.278     loop step -1.28, canceller -0.59
9    synthesis at high effort                                                                                 -0.529     canceller -0.53
10   tap bank clock gates, end strips one row longer                                                          -0.507     canceller -0.51
11   the outline of release 1.0.1 given by its corners (release 1.1's layout)                                 -0.280     loop step -0.28, canceller -0.13
==== ======================================================================================================== ========== ====================================

In step 4 and again in steps 6 and 8 the loop step's paths carried 2 to 2.5 ns of slew buffers on long wires. The placer's routability mode had spread each engine over its whole region, and the region's two halves lie on either side of the 240 um spine, so the canceller and the channel state of engine 0 were placed 300 to 500 um apart. Step 5 packs the engines and step 7 keeps the loop from the interpolated sample to the phase in the south half. The synthesis netlists of steps 8 and 9 read the same RTL; at medium effort the loop step's sums came out slow, and high effort, which also builds at medium and keeps the better netlist, left the whole placed design within the bound.

Up to step 10 the die followed the synthesized area at 46%, and grew by 0.6% with the restructured RTL. Step 11 fixes it at release 1.0.1's outline. In its layout 33 endpoints miss, by at most 0.28 ns, in the loop step and in the canceller's visit cycle 3 (``u_xtalk.sum_early``, the tap word times three samples and their sum), and the setup repair at placement has little to do (run release-1.1). The CI check holds this bound on every landing.

The loop step's restructure keeps every register of the channel state and adds four. An equivalence proof of the channel state of release 1.0.1 against the new one, first run outside CI with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``), proved all 1,101 compare points and failed with the positive saturation constant changed by one, with the phase-and-frequency sum off by one, and with the bound of the saturation detect changed. The proof now runs in CI with the equivalence checker (``make loop-step-equivalence``, under a minute), which proves each unit's netlist against its own RTL and then the two netlists against each other. It fails with a trace on the phase-and-frequency sum off by one (``make loop-step-equivalence-fails``). With the phase constant at positive frequency saturation off by one, or with the top bound of the saturation detect changed, the checker gives no answer within its 300 s budget, and the unit bench of the loop saturation fails on both. The canceller changes which registers exist, so it was checked by its review's cycle-by-cycle simulation and by the bench.
