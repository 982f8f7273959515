s/^    if (word_load) begin$/    if (period_start) begin/
