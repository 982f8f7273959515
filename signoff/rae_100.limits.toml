# Hyannis-RAE read alignment engine, 100 MHz grade: the limits of the same
# flat level, rae, with core_clk at 100 MHz (12.5 MS/s per reader) and the
# lanes at 50 MHz DDR. buf_clk, scan shift, port budgets in ns, the outline
# and the clock targets are those of the 80 MHz grade.

kind = "block"
kit = "sky130hd"
# planned size 38,000 cells; ceiling at twice that
cells = 76000

[limits]
# static IR drop per rail
ir_drop_pct = 3.0

[routing]
# signals on met1 to met4; power grid on met4 and met5
top_layer = "met4"
top_supply_layer = "met5"

[power]
# assumed macro power, 6 mW per delay-line bank and 2 mW per tap bank at
# 80 MHz, scaled with the clock
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.5
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.5

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 10.0

# clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["buf_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lane inputs: valid from 3.0 ns before to 3.0 ns after each forwarded edge at
# the pin, so against the previous (launching) edge they change between 3.0 and
# 7.0 ns
[[timing.port]]
name = ["rx_frame*", "rx_data*", "rx_servo*"]
modes = ["func"]
input_ns = [3.0, 7.0]
against = "pin"
both_edges = true

# buffer manager pass-through, west in and east out
[[timing.port]]
name = ["bm_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["bm_out_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

# register port, four-phase handshake on buf_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# detector stream and servo words, on core_clk
[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["trk_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# scan ports in both modes, and every port in scan shift: a quarter period each way
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sustained throughput of the detector stream, from the bench's workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# the 80 MHz grade's die, 2,981.5 x 1,863.4 um within 1%
[[goal]]
figure = "die_area_um2"
min = 5500000
max = 5612000
