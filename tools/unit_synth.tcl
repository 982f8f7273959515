set_thread_count $::env(UNIT_THREADS)
read_liberty $::env(UNIT_LIBS)
read_rtl -top $::env(UNIT_TOP) $::env(UNIT_SOURCES)

# Every register keeps its own flop, as in the synthesis of the block. With registers joined the
# checker left the restructured channel state against its own RTL open after 300 s.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stages $::env(UNIT_STAGES)
write_netlist $::env(UNIT_NETLIST)
