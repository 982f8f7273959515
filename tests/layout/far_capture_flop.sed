/^ *- g_lane\\\[1\\\]\.u_lane_rx\.data_rise\\\[3\\\]\$_DFF_P_ /s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1500000 1500000 )/
