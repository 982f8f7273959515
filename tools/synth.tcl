set_thread_count $::env(SYNTH_THREADS)

# libraries
# The slow corner comes first, since the first library sets the units, and the SRAMs' views last.
read_liberty $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)

# Scan flops, enable flops and latches stay out. Scan swaps plain flops after the floorplan, and
# the only latches are the clock gates that the RTL instantiates.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}

# design
# Every register of the RTL keeps its own flop with its own polarity, so that the layout can be
# compared with the RTL register by register.
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions $::env(SYNTH_SOURCES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock gate stays even where it is never shut.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# The layout estimate takes the constraints' 5% late derate. Without it synthesis counted no derate
# and built ripple-carry adders on paths that then missed the clock once placed (run place-3).
set_layout_estimate -figures {derate 0.05}

# High effort also builds at medium effort and keeps the better netlist. At medium effort the loop
# step's sums came out up to 1.3 ns slower in some builds of nearly the same RTL once placed, and
# with them the placed timing before repair (run place-3).
synthesize -effort high -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
write_netlist $::env(SYNTH_OUT)
