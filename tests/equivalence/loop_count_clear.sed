s/stage_count <= loop_update & ~(wraps_clear && register_channel == base_channel);/stage_count <= loop_update;/
