# functional and scan shift modes
# Naming the functional mode drops the constraints that the stage has read, so they are read
# again before the shift mode and its scenes are added. Once ::clock_tree_built is set, both modes
# take their port budgets from the built tree.
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
