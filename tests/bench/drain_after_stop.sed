s/^  assign drain = (~lane_enable & (~lane_running | {4{slot_zero}})) | overflow_event;$/  assign drain = (~lane_running \& ~lane_enable) | overflow_event;/
