s/carry_of(free_save, free_carry, sample_proportional, low_byte_carry)/carry_of(free_save, free_carry, sample_proportional, 1'b0)/
