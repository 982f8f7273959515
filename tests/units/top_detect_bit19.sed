174s/frequency\[result_channel\]\[23:15\] == 9'h0ff/(frequency[result_channel][23:15] | 9'h010) == 9'h0ff/
