# the scan input of one pass-through flop tied low, which cuts the buf_clk chain in two
/^ *sky130_fd_sc_hd__sdf[a-z]*_[0-9]* \\u_bm_pass\.stage1_valid\$[A-Z0-9_]* /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
