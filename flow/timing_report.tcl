foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst path of each clock
report_checks -path_delay max -group_path_count 1 -format end
foreach clock {core_clk buf_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    report_checks -path_delay max -path_group $clock -fields {slew cap fanout}
}
report_worst_slack -max
report_tns

# read address of the delay banks
set banks [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input && name =~ addr1*"] \
    -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input && name =~ addr1*"]
