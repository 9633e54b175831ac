# Porrima-SVS in scan shift, with every chain on clk_scan

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]

# clk_a and clk_b still run the clock mux's synchronizers and gates, which sit
# ahead of the scan mux and outside the chains.
create_clock -name clk_a -period 12.5 [get_ports clk_a]
create_clock -name clk_b -period 15.625 [get_ports clk_b]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Shift holds test_mode and scan_en high. The tester also holds both resets
# high, and in test mode they reach every register without synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n}]

# The timer's clock network ignores the scan mux select and would hang clk_a
# and clk_b on every core register, so the functional input of the mux is cut.
set_disable_timing -from A0 -to X [get_cells u_clock_mux.u_scan_mux]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Tester pins
set scan_arrival [at_mean_arrival clk_scan]
set_input_delay {*}$scan_arrival -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports {scan_out[*]}]

# Functional pins, strobed by the tester like the scan pins
set_input_delay {*}$scan_arrival -max 20.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$scan_arrival -max 20.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_output_delay {*}$scan_arrival -max 20.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready wr_inhibit}]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready wr_inhibit}]

# Clock mux
# Only the clock mux crosses here. The format register now runs on clk_scan,
# and it and each side's enable reach the other side's synchronizer. The
# enables also reach the status synchronizer in u_cmd. We bound each path to
# one clk_a period and do not check hold.
set_max_delay 12.5 -ignore_clock_latency -to [get_pins {u_clock_mux.u_sync_a.meta*/D u_clock_mux.u_sync_b.meta*/D}]
set_false_path -hold -to [get_pins {u_clock_mux.u_sync_a.meta*/D u_clock_mux.u_sync_b.meta*/D}]
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_clock_mux.u_sync_a.q* u_clock_mux.u_sync_b.q*}] -to [get_pins u_cmd.u_mux_sync.meta*/D]
set_false_path -hold -from [get_cells {u_clock_mux.u_sync_a.q* u_clock_mux.u_sync_b.q*}] -to [get_pins u_cmd.u_mux_sync.meta*/D]
