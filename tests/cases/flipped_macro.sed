# engine 0 odd bank turned to R0 (N in DEF) in place of MX (FS)
/g_engine\\\[0\\\]\.u_engine\.u_bank_odd\.u_macro sky130_sram/s/ FS ;$/ N ;/
