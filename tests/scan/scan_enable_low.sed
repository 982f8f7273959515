# one pass-through flop with its scan enable tied low, so it takes its functional input in the shift
/^ *sky130_fd_sc_hd__sdf[a-z]*_[0-9]* \\u_bm_pass\.stage1_be\[3\]\$[A-Z0-9_]* /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
