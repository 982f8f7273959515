201s/frequency\[result_channel\]\[23:15\] == 9'h0ff/(frequency[result_channel][23:15] \& 9'h1ef) == 9'h0ff/
