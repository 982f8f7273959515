s/running ? read_position\[1:0\] : write_level\[1:0\] - 2'd2;/running ? read_position[1:0] : write_level[1:0] - 2'd1;/
