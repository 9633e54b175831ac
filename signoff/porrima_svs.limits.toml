# Porrima-SVS: limits from the specification

kind = "block"
kit = "sky130hd"

# planned size is 36,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 72000

[limits]
ir_drop_pct = 3.0

[timing]
# longest bound on a crossing or an asynchronous input: one period of the fastest functional clock
max_delay_ns = 12.5

# clocks
[[timing.clock]]
name = ["clk_a"]
modes = ["func_a"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_b"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func_a", "func_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.40]

# samples and write inhibit, west edge, against the front end's clock
[[timing.port]]
name = ["smp_*"]
modes = ["func_a"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_*"]
modes = ["func_b"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = ["wr_inhibit"]
modes = ["func_a"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["wr_inhibit"]
modes = ["func_b"]
output_ns = [0.0, 7.0]

# host streams, north edge, on clk_fab
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan shift: the tester strobes every pin at 20 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[power]
# each SRAM taken as 6 mW for the IR analysis
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# throughput: one map update per core cycle, measured by the workload run
[[goal]]
figure = "bench_map_updates_per_cycle"
min = 0.99

# write inhibit within 10 cycles of an unmatched sync window's close
[[goal]]
figure = "bench_inhibit_latency_cycles"
max = 10

# outline fixed at RTL freeze: 3:2 at 48% utilization of cells and macros, die 2744.12 x 1836.96 um
[[goal]]
figure = "die_area_um2"
max = 5041000
