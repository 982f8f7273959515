0,/^ *- clkbuf_leaf_[0-9]*_core_clk /s/^\( *- clkbuf_leaf_[0-9]*_core_clk .* PLACED ( \)[0-9]* [0-9]*/\12900000 1800000/
