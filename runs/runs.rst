Runs
====

Every run that decided something, oldest first. WNS is the worst setup slack at the slow corner and hold the worst hold slack at the fast corner, both in ns and in mode ``func`` unless noted. Overflow is the global router's, in tracks. DRC counts the router's violations, and KLayout's markers where the sign-off ran. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 8edce16
     - synthesis
     -
     -
     -
     -
     -
     - 406,356
     - synth-1.rst: XTALK_TAPS stays at 4
   * - place-1
     - 87177aa
     - placement
     - +0.60
     - 0
     -
     -
     -
     -
     - place-1.rst: logic heaped in the middle of the die
   * - layout-1
     - 1a65f93
     - GDS
     - +0.690
     - 0
     - +0.111
     - 6
     - 0
     - 594,589
     - layout-1.rst: regions; -2.51 at placement before repair
   * - signoff-1
     - ca6ca7d
     - sign-off
     - +0.417
     - 0
     - +0.104; +0.011 (shift)
     - 6
     - 0
     - 594,844
     - signoff-1.rst: FAIL on crossings, clock slew, mutants, record
   * - place-2
     - 7bb48ff
     - placement
     - +0.94
     - 0
     -
     -
     -
     -
     - place-2.rst: RTL paths cut, repair after placement
   * - layout-2
     - 64b5d81
     - GDS
     - +0.544
     - 0
     - +0.122
     - 3
     - 0
     - 588,278
     - layout-2.rst: rebuilt from a clean checkout by make signoff
   * - signoff-2
     - 64b5d81
     - sign-off
     - +0.258
     - 0
     - +0.108; +0.017 (shift)
     - 3
     - 0
     - 588,566
     - signoff-2.rst: SIGNOFF PASS
   * - views-1
     - 5ea6eea
     - views
     -
     -
     -
     -
     -
     -
     - views-1.rst: models within 7 ps of their own extraction, up to 140 ps from the sign-off's
   * - views-2
     - 673930b
     - views
     -
     -
     -
     -
     -
     -
     - views-2.rst: OpenROAD's extraction, models within 10 ps of the sign-off but scan_en
   * - clock-tree-1
     - a057787
     - GDS
     - +0.249
     - 0
     - +0.092
     - 4
     - 0
     - 602,027
     - clock-tree-1.rst: own core_clk trunk, lane input delay cells
   * - signoff-3
     - 4f60779
     - sign-off
     - +0.115
     - 0
     - +0.112; +0.112 (shift)
     - 4
     - 0
     - 602,279
     - signoff-3.rst: SIGNOFF PASS, insertion 3.158 ns, skew 0.203 ns
   * - release-1.0
     - 07dac22
     - release
     - +0.115
     - 0
     - +0.112; +0.112 (shift)
     - 4
     - 0
     - 602,279
     - release-1.0.rst: SIGNOFF PASS at the release bars, views rebuilt equal
   * - eco-1
     - f3497ff
     - sign-off of ECO 1
     - +0.115
     - 0
     - +0.113; +0.113 (shift)
     -
     - 0
     - 602,288
     - eco-1.rst: reset sweeps, register port ECO, SIGNOFF PASS
   * - release-1.0.1
     - 853a8dc
     - release of release 1.0 and ECO 1
     - +0.115
     - 0
     - +0.113; +0.113 (shift)
     -
     - 0
     - 602,288
     - release-1.0.1.rst: SIGNOFF PASS on both at the release bars, views from the ECO
   * - area-1
     - 853a8dc
     - release 1.0.1, measured
     - +0.115
     - 0
     - +0.113; +0.113 (shift)
     -
     - 0
     - 602,288
     - area-1.rst: area by step and unit, power by class, SRAM clock energy on every edge
   * - place-3
     - 7a8c792
     - placement, before timing repair
     - -0.280
     - -4.65
     -
     -
     -
     - 522,814 (after electrical repair)
     - place-3.rst: placed timing before repair from -2.687 to -0.280 ns
   * - release-1.1
     - cce9ae5
     - release
     - +0.056
     - 0
     - +0.172; +0.172 (shift)
     - 40
     - 0
     - 541,294
     - release-1.1.rst: SIGNOFF PASS at the release bars, area -10.1%, power -9.2%, views rebuilt equal
   * - grade-1
     - 3223ba7
     - placement at 10 ns, before timing repair
     - -0.933
     - -133.8
     -
     -
     -
     -
     - grade-1.rst: release 1.1's RTL at 10 ns, four units beyond the bound
   * - overflow-1
     - 2f675fb
     - global route, release 1.1 at 80 MHz
     -
     -
     -
     - 40 to 1
     -
     -
     - overflow-1.rst: the overflow lies beside the met4 straps in the loop regions
   * - grade-2
     - f4f4ac7
     - placement at 10 ns, before timing repair
     - +0.093
     - 0
     -
     -
     -
     -
     - grade-2.rst: read address, canceller, loop step and lane words restructured
   * - closure-100
     - 8a3f668
     - GDS at 10 ns
     - +0.119
     - 0
     - +0.175
     - 11
     - 0
     - 574,657
     - closure-100.rst: timing closed at 100 MHz, core_clk insertion and skew missed
   * - release-1.2
     - 1c9212b
     - release at both grades
     - +0.244 (100 MHz); +1.270 (80 MHz)
     - 0
     - +0.171; +0.171 (shift)
     - 13
     - 0
     - 574,432
     - release-1.2.rst: SIGNOFF PASS at the release bars at 100 and 80 MHz, not signed off in full: own core_clk skew check failed, overflow open
   * - clock-2
     - 64c133c
     - GDS at 10 ns, partial sign-off at both grades
     - +0.243
     - 0
     - +0.169
     - 4
     - 0
     - 571,856
     - clock-2.rst: a clock branch for each far delay bank pin, core_clk skew 0.222 ns
   * - release-1.2.1
     - 999b88a
     - release at both grades
     - +0.243 (100 MHz); +1.156 (80 MHz)
     - 0
     - +0.169; +0.169 (shift)
     - 4
     - 0
     - 571,856
     - release-1.2.1.rst: SIGNOFF PASS at the release bars at 100 and 80 MHz and every own check passed
   * - overflow-2
     - c2482f4 (patches)
     - global route at 10 ns, trial 5 to GDS
     - +0.497 (trial 5, routed)
     - 0
     -
     - 1
     - 0
     - 582,457 (trial 5)
     - overflow-2.rst: loop regions sized from their cells, padding and density screens, 1 track at best, not kept
   * - spares-1
     - 2e25f44
     - GDS at 10 ns, metal-only trial, partial sign-off
     - +0.433 (100 MHz)
     - 0
     - +0.170
     - 2
     - 0
     - 590,450
     - spares-1.rst: 96 clusters of spare cells, and a metal-only trial that the frozen check passed
   * - release-1.3
     - 6b2a243
     - release sign-off from a clean clone, both grades
     - +0.433 (100 MHz)
     - 0
     - +0.170
     - 2
     - 0
     - 590,450
     - release-1.3.rst: SIGNOFF FAIL, a 2 ps slew miss (repaired in 3b46840) and the constrained check's tool rows
   * - spares-2
     - 367b544
     - routed layout, whole sign-off at both grades, metal-only trial
     - +0.317 (100 MHz)
     - 0
     - +0.172
     - 3
     - 0
     - 587,585
     - spares-2.rst: the spare flops on the clock trees of the registers around their clusters, 124 of them, and the trial again
   * - release-1.3
     - 9f98ae1
     - second release sign-off from a clean clone, both grades
     - +0.317 (100 MHz)
     - 0
     - +0.172
     - 3
     - 0
     - 587,585
     - release-1.3.rst: SIGNOFF PASS at both grades at the release bars, with every own check passing
   * - models-1
     - 1046794
     - views and their comparison with the sign-off
     -
     -
     -
     -
     -
     -
     - models-1.rst: models within 4 ps of the sign-off on every single port, the comparison fails past 5 ps
   * - spares-3
     - c930117
     - metal-only trial with a spare flop on release 1.3's layout, partial sign-off at both grades
     - +0.317 (100 MHz)
     - 0
     - +0.172
     - 3
     - 0
     - 587,585
     - spares-3.rst: a register copied onto a spare flop of its own clock leaf, frozen and slack checks passed, electrical failed on the older inverter pair's wire
   * - clock-3
     - 34683ae
     - GDS and sign-off timing at 100 MHz, with trial layouts at two placement densities
     - +0.301 (100 MHz)
     - 0
     - +0.171
     -
     -
     -
     - clock-3.rst: core_clk latest sink 3.190 ns and mean 3.051 ns on the sign-off's extraction, from leaf clusters of 16 sinks; a second layout 0.17 ns later
   * - release-1.3.1
     - e64d12e
     - release sign-off at both grades, hand-off and views comparison
     - +0.301 (100 MHz)
     - 0
     - +0.171
     - 1
     - 0
     - 586,509
     - release-1.3.1.rst: SIGNOFF PASS at both grades at the release bars, core_clk latest sink 3.190 ns, every own check passing
   * - lane-fifo-1
     - eef1157
     - bench runs on release 1.3.1's lane receiver and aligner and on the mended ones, at both grades
     -
     -
     -
     -
     -
     -
     - lane-fifo-1.rst: the run clock_offset fails on the stop-slot drain (BENCH FAIL 555) and the assertion read_pointer_steps on the jumping read pointer, and both pass on the mended RTL
   * - release-1.4
     - fa7e6ad
     - release sign-off at both grades, hand-off and views comparison
     - +0.253 (100 MHz)
     - 0
     - +0.171
     - 1
     - 0
     - 585,637
     - release-1.4.rst: SIGNOFF PASS at both grades at the release bars on an outline at 46.33% starting utilization, every own check passing
