# the slot counter of the lane aligner left out of the core reset
/^ *slot <= '0;$/d
