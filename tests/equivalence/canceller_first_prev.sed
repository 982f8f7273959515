s/recode_first ? earlier_port_early : history\[7\]/history[7]/
