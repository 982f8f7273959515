foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
if {[info exists ::env(ACTIVITY)]} {
    read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
}

proc figures {label} {
    set cells [llength [get_cells -hierarchical *]]
    utl::info FLW 961 "$label: setup [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns, $cells cells"
    report_design_area
    report_power
}

# before recovery
figures "before recovery"

# Cells on every path with slack are downsized while the slack stays above the margin.
repair_timing -recover_power 100 -setup_margin 0.05
figures "after recovery"
