s/assign read_pending = count_channel == register_channel;/assign read_pending = 1'b0;/
