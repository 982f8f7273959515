0,/^ *- clkbuf_leaf_[0-9]*_core_clk_gate_driver_0_clock /s/^\( *- clkbuf_leaf_[0-9]*_core_clk_gate_driver_0_clock .* PLACED ( \)[0-9]* [0-9]*/\12900000 1800000/
