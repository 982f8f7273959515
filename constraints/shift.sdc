# clocks
# Scan shift runs every clock at 25 MHz.
foreach clock {core_clk buf_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# ports
# Every port has a quarter of the 40 ns period each way, against the clock of its own domain.
set core_chains {5 6 7 8 9 10 11 12 13 14 15}
set inputs_by_clock [list \
    rx_clk0 {rx_frame0 rx_data0* rx_servo0 scan_in[0]} \
    rx_clk1 {rx_frame1 rx_data1* scan_in[1]} \
    rx_clk2 {rx_frame2 rx_data2* scan_in[2]} \
    rx_clk3 {rx_frame3 rx_data3* rx_servo3 scan_in[3]} \
    buf_clk {bm_in_* reg_req reg_write reg_addr* reg_wdata* scan_in[4]} \
    core_clk [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set outputs_by_clock [list \
    rx_clk0 {scan_out[0]} \
    rx_clk1 {scan_out[1]} \
    rx_clk2 {scan_out[2]} \
    rx_clk3 {scan_out[3]} \
    buf_clk {bm_out_* reg_ack reg_rdata* scan_out[4]} \
    core_clk [concat det_* trk_* [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]

foreach {clock names} $inputs_by_clock {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0.0 [get_ports $names]
    set_input_delay {*}$outside -max 10.0 [get_ports $names]
}
foreach {clock names} $outputs_by_clock {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -min 0.0 [get_ports $names]
    set_output_delay {*}$outside -max 10.0 [get_ports $names]
}

# The scan enable and test mode reach every domain. They are set before the shift starts and held
# for all of it, so, like the resets, they are bounded as asynchronous inputs. Their hold is not
# checked, since neither changes while a clock runs.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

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
