Views 2: the hand-off extraction from the final DEF
===================================================

``make views views-compare`` and ``make views-extractors`` ran at commit 673930b on the layout of run views-1, the layout of run signoff-2. The sign-off's port figures, which serve as the reference, came out the same as in views-1 to the picosecond, so the two runs compare directly.

Cause
-----

The sign-off extracts each corner with OpenROAD's extractor from a database that it reads from the final DEF. It uses the kit's rules file of the corner (max at ss_100C_1v60, nom at tt_025C_1v80, min at ff_n40C_1v95), model index 0, and the kit's cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm). The hand-off extraction of views-1 had the same rules file, model index and cut resistances, but ran the router's own extractor on the router's database.

``make views-extractors`` repeats the router's extraction at ss_100C_1v60 from its database (router), from the final DEF (router_def), with a reach of 10 tracks for coupling (router_reach) and with a context of 5 layers (router_depth), and sets the nets beside the hand-off and sign-off SPEF files. Resistance is summed over the net's segments.

============================= ================ ====== ========== ============ ============ ======== ========
Net                           Figure           router router_def router_reach router_depth hand-off sign-off
============================= ================ ====== ========== ============ ============ ======== ========
clknet_0_buf_clk              total (fF)       93.36  93.36      93.36        93.36        114.55   114.55
clknet_0_buf_clk              coupling (fF)    12.75  12.75      12.75        12.75        36.50    36.50
clknet_0_buf_clk              resistance (ohm) 185.16 185.16     185.16       185.16       186.57   186.57
clknet_0_core_clk             total (fF)       107.28 107.28     107.28       107.28       122.79   122.79
clknet_0_core_clk             coupling (fF)    26.54  26.54      26.54        26.54        45.71    45.71
clknet_0_core_clk             resistance (ohm) 207.23 207.23     207.23       207.23       208.65   208.65
bm_out_data[48]               total (fF)       153.38 153.38     153.38       153.38       172.68   172.68
bm_out_data[48]               coupling (fF)    49.12  49.12      49.12        49.12        68.74    68.74
bm_out_data[48]               resistance (ohm) 717.83 717.83     717.83       717.83       724.94   724.94
nets under a non-default rule total (fF)       2252   2252       2252         2252         2374     2374
other clock nets              total (fF)       29707  29707      29707        29707        27190    27190
other nets                    total (fF)       881345 881345     881345       881345       840463   840463
============================= ================ ====== ========== ============ ============ ======== ========

The cause is the extractor itself. The router's extractor gives the same figures from the DEF as from its own database, and neither the wider reach nor the deeper context moves them, so no setting of the former extraction closes the gap. Resistance agrees within 1% on these nets, as the cuts are set alike. The two extractors differ in capacitance, net by net and both ways. The router's finds 35% and 58% of the sign-off's coupling on the buf_clk and core_clk root nets and 71% on the bm_out_data[48] port wire, and gives the 53 nets under the clock tree's non-default rule 5% less capacitance in sum. It gives the remaining clock nets 9% and the other nets 5% more. The models follow the parasitics that they are written on (within 7 ps in views-1), so the gap of views-1 comes from these differences.

Fix
---

The hand-off SPEF of each corner is now extracted by OpenROAD from the final DEF with the layout's LEF files, the same rules file, model index and cut resistances, and the registers renamed as in the hand-off netlist. OpenROAD's extractor is used because the router's was seen to miss the sign-off's parasitics in run views-1. The timing models and the hand-off SDC are written in the router as before, reading these SPEF files. The writer's date line is emptied, so a rebuilt SPEF is the same to the byte. The views still come from the layout alone, so ``make views`` runs before the sign-off. It took 2 min 11 s with one job.

Results
-------

The table gives the model's difference from the sign-off in ps, model less sign-off, for each group of ports and corner, in views-1 and in this run.

============= ====================== ========== ========== ========== ========== ========== ==========
Ports         Figure                 ss views-1 ss views-2 tt views-1 tt views-2 ff views-1 ff views-2
============= ====================== ========== ========== ========== ========== ========== ==========
rx lane 0     setup slack            -16        +1         -12        +1         -7         +1
rx lane 0     hold slack             +21        -1         +16        -1         +9         -1
rx lane 1     setup slack            -5         +2         -6         +1         -4         +1
rx lane 1     hold slack             +8         -3         +8         -1         +5         -1
rx lane 2     setup slack            -6         +2         -8         +1         -5         +1
rx lane 2     hold slack             +8         -2         +10        -1         +6         -1
rx lane 3     setup slack            -6         +2         -6         +0         -3         +1
rx lane 3     hold slack             +11        -2         +10        -1         +5         -1
bm_in         setup slack            -9         -3         +24        -1         +17        -1
bm_in         hold slack             +30        +1         +12        +0         +5         -0
bm_out        clock to output, late  -133       +2         -127       +3         -89        +1
bm_out        clock to output, early -56        +1         -55        +1         -44        -0
reg_* inputs  setup slack            -64        +1         -14        +1         -3         +0
reg_* inputs  hold slack             +53        +1         +30        +0         +17        +0
reg_* outputs clock to output, late  -84        +5         -79        +1         -59        +1
reg_* outputs clock to output, early -74        +1         -65        +1         -50        -0
det           clock to output, late  -28        +6         -79        +3         -60        +2
det           clock to output, early -27        +0         -53        -1         -44        -0
trk           clock to output, late  -30        +8         -84        +2         -61        +2
trk           clock to output, early -56        +2         -78        +0         -57        +1
scan_in       setup slack            -27        +1         +9         -10        +13        -6
scan_in       hold slack             -26        +0         -27        -0         -17        -0
scan_en       setup slack            +786       +776       +483       +419       +364       +300
scan_en       hold slack             +31        -3         +12        -2         -2         -1
scan_out      clock to output, late  -98        +9         -140       +2         -98        +2
scan_out      clock to output, early +23        +3         -22        +0         -23        -3
============= ====================== ========== ========== ========== ========== ========== ==========

The comparison's own summary:

.. code-block:: text

   model less sign-off: at most 776 ps, 10 ps without the setup of scan_en
   flat less sign-off: at most 0 ps, 0 ps without the setup of scan_en
   model-on-sign-off less sign-off: at most 776 ps, 10 ps without the setup of scan_en
   model less flat: at most 776 ps, 10 ps without the setup of scan_en

The routed block now times on the hand-off SPEF exactly as on the sign-off's, and every model lies within 10 ps of the sign-off but for the setup of scan_en. That figure stays 300 to 776 ps above the sign-off, as in the model written from the sign-off's own parasitics, for the reason given in run views-1. The func constraints bound the crossing from core_clk by a maximum delay without clock latency, which a Liberty arc cannot carry. It is the only difference above 25 ps, and it does not come from the parasitics.

Other checks of the run
-----------------------

.. code-block:: text

   PASS: views: 529 signal pins on their edges and layers, supply pins on met5, met1 to met4 obstructed;
   clock-to-output ss_100C_1v60 4.939 ns, tt_025C_1v80 2.683 ns, ff_n40C_1v95 1.824 ns
   PASS: the view check fails on a pin off its edge and on a slow model at the fast corner, and the
   capture-skew report without the sign-off's extraction

A second ``make views`` with four jobs in parallel, into another folder, wrote all 18 views again to the byte, the three SPEF files included. The sign-off command's rebuilt check, run alone from a copy of the configuration with two ``[[rebuilt]]`` entries, passed 4 of 4 items on the refreshed views/.

Not checked
-----------

The abstract and netlists did not change, so ``make handoff-equivalence`` and ``make capture-skew-report`` were not run again. The router's extraction was studied at ss_100C_1v60 only. Everything that views-1 left out is still out: the shift mode, which has no model, the recovery and removal arcs of the resets, the minimum period and pulse width of the clocks, the shift SDC against the sign-off, paths through the SRAM macros beyond their typical-only views, and LVS of the netlist with supply pins. The integration notes (Limits of the views) still give the gap of views-1.
