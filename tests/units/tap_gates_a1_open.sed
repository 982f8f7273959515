/u_gate_a1 (/,/);/s/(bank_a_port1_enable)/(1'b1)/
