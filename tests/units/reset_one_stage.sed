s/assign rst_n_out = test_mode ? rst_n_in : stage_q\[1\];/assign rst_n_out = test_mode ? rst_n_in : stage_q[0];/
