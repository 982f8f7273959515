s/phase\[c\] = stage_clear ? '0 : next_phase;/phase[c] = phase_store[c];/
