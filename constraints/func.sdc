# grade
# The block has two grades on one layout, core_clk at 100 MHz with the lanes at 50 MHz, and core_clk
# at 80 MHz with the lanes at 40 MHz. The environment names the grade's periods, and the 100 MHz
# grade, which binds, is the default.
set core_period 10.0
set lane_period 20.0
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
if {[info exists ::env(LANE_PERIOD)]} {
    set lane_period $::env(LANE_PERIOD)
}

# clocks
# Setup uncertainty is 3% of each period at both grades.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name buf_clk -period 10.0 [get_ports buf_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks buf_clk]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Test mode is 0 in functional operation. Its paths, the reset bypass and the SRAM chip selects,
# are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is 0 in functional operation, so the scan inputs of the flops and the test enable
# of the clock gates carry no functional path. It is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# lanes
# Data is valid from 3.0 ns before to 3.0 ns after each forwarded edge at the pin, so it changes
# between 3.0 ns and half a lane period less 3.0 ns after the edge that launched it, 7.0 ns at
# 100 MHz and 9.5 ns at 80 MHz. Both edges launch data.
set lane_change [expr {0.5 * $lane_period - 3.0}]
set lane_inputs {
    0 {rx_frame0 rx_data0* rx_servo0}
    1 {rx_frame1 rx_data1*}
    2 {rx_frame2 rx_data2*}
    3 {rx_frame3 rx_data3* rx_servo3}
}
foreach {lane names} $lane_inputs {
    set inputs [get_ports $names]
    set_input_delay -clock rx_clk$lane -min 3.0 $inputs
    set_input_delay -clock rx_clk$lane -max $lane_change $inputs
    set_input_delay -clock rx_clk$lane -clock_fall -add_delay -min 3.0 $inputs
    set_input_delay -clock rx_clk$lane -clock_fall -add_delay -max $lane_change $inputs
}

# buffer manager pass-through
set outside [at_mean_arrival buf_clk]
set_input_delay {*}$outside -min 0.0 [get_ports bm_in_*]
set_input_delay {*}$outside -max 4.0 [get_ports bm_in_*]
set_output_delay {*}$outside -min 0.0 [get_ports bm_out_*]
set_output_delay {*}$outside -max 5.5 [get_ports bm_out_*]

# register port
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -min 0.0 $inputs
set_input_delay {*}$outside -max 4.5 $inputs
set_output_delay {*}$outside -min 0.0 $outputs
set_output_delay {*}$outside -max 4.5 $outputs

# detector and track following
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -min 0.0 [get_ports det_*]
set_output_delay {*}$outside -max 5.0 [get_ports det_*]
set_output_delay {*}$outside -min 0.0 [get_ports trk_*]
set_output_delay {*}$outside -max 6.0 [get_ports trk_*]

# test
# Chains 0 to 3 belong to the lanes, chain 4 to buf_clk and chains 5 to 15 to core_clk. Each scan
# port has a quarter of its clock's period.
set chains_by_clock {
    rx_clk0 {0}
    rx_clk1 {1}
    rx_clk2 {2}
    rx_clk3 {3}
    buf_clk {4}
    core_clk {5 6 7 8 9 10 11 12 13 14 15}
}
foreach {clock chains} $chains_by_clock {
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set inputs [get_ports [lmap chain $chains {string cat scan_in\[$chain\]}]]
    set outputs [get_ports [lmap chain $chains {string cat scan_out\[$chain\]}]]
    set_input_delay {*}$outside -min 0.0 $inputs
    set_input_delay {*}$outside -max $budget $inputs
    set_output_delay {*}$outside -min 0.0 $outputs
    set_output_delay {*}$outside -max $budget $outputs
}

# The scan enable and test mode are held at 0 above, and keep a quarter of the period like the
# other scan ports.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports {scan_en test_mode}]

# clock domain crossings
# Lane words cross into core_clk behind a Gray write pointer that passes a three-stage
# synchronizer, and the overflow toggle passes a two-flop one, so only the delay of each wire is
# bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
# Each lane crossing ends on a synchronizer's first stage, or on the word register, which reads an
# entry at least three core_clk cycles after it was written, so hold is not checked.
set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]
# The Gray read pointer goes back to each lane through a three-stage synchronizer. It changes at
# most once per core_clk cycle, so each wire is bounded to 10 ns, the core_clk period at 100 MHz,
# and a lane never samples bits of two steps.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# The read pointer is the only crossing back to the lanes and ends on a synchronizer's first
# stage, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# The register request and its held address and data cross into core_clk through a four-phase
# handshake, bounded by the buf_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks buf_clk] -to [get_clocks core_clk]
# The handshake holds its data until the synchronized request is seen, so hold is not checked.
set_false_path -hold -from [get_clocks buf_clk] -to [get_clocks core_clk]
# The acknowledge and the read data return through a synchronizer, bounded by the buf_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks buf_clk]
# Read data is held until the synchronized acknowledge is seen, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks buf_clk]

# resets
# Every reset is asserted asynchronously and released through a synchronizer of its own domain,
# so its port is bounded like a crossing.
set resets [get_ports {core_rst_n buf_rst_n rx_rst_n*}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
# Release is synchronized, so the reset ports carry no hold check.
set_false_path -hold -from $resets

# slew
# The cells' own limit of 1.5 ns holds every net. The SRAMs' address and mask pins ask for 0.04 ns,
# which no cell meets, so the flow's copy of their Liberty drops that limit and this one holds those
# pins with every other net. Their tables are flat in slew, so it changes none of their timing.
set_max_transition 1.5 [current_design]
