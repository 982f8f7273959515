Views 1: the timing models against the sign-off
================================================

``make views`` and ``make views-compare`` ran at commit 5ea6eea on the layout that the last sign-off judged, the layout of run signoff-2 (its DEF and GDS have the hashes that the sign-off recorded, setup slack +0.258 ns, core_clk insertion 3.407 ns). Each timing model was written at ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95 in a session with that corner alone, on the hand-off extraction of that corner, from the func constraints without driving cells on the clock ports.

Every group of ports was then timed four ways at each corner:

- the routed block on the sign-off's parasitics, with the func constraints and their port delays written in numbers as the sign-off used them (the reference; where checked, its port slacks equal the sign-off's own within 2 ps, for example det_data[0] setup 4.496 ns at ss_100C_1v60),
- the model in a wrapper with the hand-off SDC of the corner,
- the routed block on the hand-off parasitics with the same SDC,
- a model written in the same way from the sign-off's parasitics.

A group's figure is the least setup and hold slack over its inputs, and the latest and earliest arrival over its outputs, counted from the clock edge at the port. The table gives the reference and the model's difference from it.

============= ====================== ================= =============== ================= =============== ================= ===============
Ports         Figure                 ss_100C_1v60 (ns) difference (ps) tt_025C_1v80 (ns) difference (ps) ff_n40C_1v95 (ns) difference (ps)
============= ====================== ================= =============== ================= =============== ================= ===============
rx lane 0     setup slack            2.192             -16             2.303             -12             2.337             -7
rx lane 0     hold slack             2.243             +21             2.531             +16             2.653             +9
rx lane 1     setup slack            2.165             -5              2.298             -6              2.337             -4
rx lane 1     hold slack             2.269             +8              2.533             +8              2.651             +5
rx lane 2     setup slack            2.277             -6              2.355             -8              2.374             -5
rx lane 2     hold slack             2.142             +8              2.468             +10             2.609             +6
rx lane 3     setup slack            2.161             -6              2.274             -6              2.314             -3
rx lane 3     hold slack             2.281             +11             2.567             +10             2.679             +5
bm_in         setup slack            3.244             -9              4.427             +24             4.902             +17
bm_in         hold slack             0.464             +30             0.223             +12             0.113             +5
bm_out        clock to output, late  4.458             -133            2.394             -127            1.541             -89
bm_out        clock to output, early 2.364             -56             1.300             -55             0.873             -44
reg_* inputs  setup slack            1.002             -64             3.008             -14             3.826             -3
reg_* inputs  hold slack             0.510             +53             0.211             +30             0.107             +17
reg_* outputs clock to output, late  4.337             -84             2.315             -79             1.504             -59
reg_* outputs clock to output, early 2.603             -74             1.405             -65             0.931             -50
det           clock to output, late  6.619             -28             3.596             -79             2.360             -60
det           clock to output, early 4.264             -27             2.298             -53             1.511             -44
trk           clock to output, late  7.130             -30             3.867             -84             2.519             -61
trk           clock to output, early 4.982             -56             2.727             -78             1.794             -57
scan_in       setup slack            2.802             -27             4.033             +9              4.549             +13
scan_in       hold slack             0.728             -26             0.364             -27             0.212             -17
scan_en       setup slack            0.258             +786            3.088             +483            4.376             +364
scan_en       hold slack             1.345             +31             0.755             +12             0.495             -2
scan_out      clock to output, late  8.356             -98             4.515             -140            2.950             -98
scan_out      clock to output, early 3.184             +23             1.758             -22             1.159             -23
============= ====================== ================= =============== ================= =============== ================= ===============

The comparison's own summary of the four ways:

.. code-block:: text

   model less sign-off: at most 786 ps, 140 ps without the setup of scan_en
   flat less sign-off: at most 141 ps, 141 ps without the setup of scan_en
   model-on-sign-off less sign-off: at most 776 ps, 10 ps without the setup of scan_en
   model less flat: at most 728 ps, 7 ps without the setup of scan_en

Extraction
----------

Every difference above 25 ps but those of scan_en setup comes from the parasitics. The model follows the block that it was written from within 7 ps, and a model written from the sign-off's parasitics lands within 10 ps of the sign-off. The router's extraction, with the same rules of the kit, gives the clock trees' trunk nets, which are routed at wide spacing under a non-default rule, less coupling than the sign-off's extraction. The buf_clk root net ``clknet_0_buf_clk`` holds 93.4 fF in the hand-off SPEF at ss_100C_1v60 and 114.6 fF in the sign-off's. The trees are therefore faster on the hand-off parasitics, so every clock-to-output comes out early (by up to 140 ps at the late side, on bm_out and scan_out) and the input hold slack large (by up to 53 ps, on the register port at ss_100C_1v60).

The models are right for the parasitics that they were timed on, and nothing in them was changed. They must be written before the sign-off extracts the layout, because the sign-off compares them with the committed views. The integration notes carry the gap instead: against the sign-off, the models' late clock-to-output is up to 0.14 ns early and their input hold slack up to 0.06 ns large.

scan_en
-------

The func constraints bound the paths from scan_en into the flops of rx_clk0 to rx_clk3 and buf_clk, which are crossings from core_clk, by 10 ns with the clock latency ignored. The model leaves out exceptions that name a clock with ``-to`` (its writer warns of this in each corner's log) and times these paths against the capturing clock, latency included, which a Liberty arc cannot avoid. That clock's insertion delay then counts as margin, so the model's setup slack of scan_en is 364 to 786 ps above the sign-off's, and the model written from the sign-off's parasitics shows the same. The arcs are the true setup of those flops against their own clocks. scan_en must be held at 0 in func, and its crossing bound is the block's own budget, so the view was not changed. The integration notes state the limit.

Other checks of the run
-----------------------

.. code-block:: text

   PASS: views: 529 signal pins on their edges and layers, supply pins on met5, met1 to met4 obstructed;
   clock-to-output ss_100C_1v60 4.972 ns, tt_025C_1v80 2.615 ns, ff_n40C_1v95 1.762 ns
   PASS: scan chains: 16 chains, 9007 flops
   PASS: the view check fails on a pin off its edge and on a slow model at the fast corner, and the
   capture-skew report without the sign-off's extraction

A second ``make views``, into another folder and once more with four jobs in parallel, wrote every view again to the byte. The sign-off command's rebuilt check, run alone from a copy of the configuration with two ``[[rebuilt]]`` entries, passed 4 of 4 items. ``make handoff-equivalence`` proved the netlist with its 9,007 registers renamed equal to the RTL (exit 0). ``make capture-skew-report`` gave at most 0.117 ns of per-lane capture skew (lane 3, ss_100C_1v60) from the sign-off's extraction.

Not compared: the shift mode, which has no model, the recovery and removal arcs of the resets, the minimum period and pulse width of the clocks, and the shift SDC against the sign-off. Paths through the SRAM macros rest on their typical-only views. The netlist with supply pins was not run through LVS.
