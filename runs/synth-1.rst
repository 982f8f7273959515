Synthesis 1: canceller taps
===========================

The first synthesis of the full RTL sized the canceller. With XTALK_TAPS at 4, as planned, the netlist holds 37,861 cells. Fewer taps remove flops and multipliers from each engine, and so move the count away from the planned 38,000, which lies just above the figure at 4.

========== ======== ==================
XTALK_TAPS Cells    Standard-cell area
========== ======== ==================
4          37,861   406,356 um2
3          36,666   389,531 um2
2          33,911   364,181 um2
========== ======== ==================

XTALK_TAPS therefore stays at 4. The counts come from the synthesis report (``report_cell_usage``) of commit 8edce16 at the slow corner, with the SRAM macros counted as ten cells and their area left out. The runs at 3 and 2 taps changed only the parameter's default in a copy of the top.
