# Porrima-SVS in format B, with clk_core running on clk_b

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_b -period 15.625 [get_ports clk_b]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

# clk_a reaches only the A side of the clock mux in this mode. It is defined
# so that the A synchronizer and the GATE checks of u_gate_a stay timed.
create_clock -name clk_a -period 12.5 [get_ports clk_a]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Scan is off in a functional mode, and both pins are static.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Format B holds the A-side gated clock low. The constant sits after the gate,
# so that the gate's own setup and hold against clk_a are still checked.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_a/GCLK]

# The timer's clock network ignores that constant and would hang clk_a on every
# core register as a second clock, so the gate's clock arc is cut as well.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux.u_gate_a]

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

# Samples and write inhibit
set core_arrival [at_mean_arrival clk_b]
set_input_delay {*}$core_arrival -max 6.2 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core_arrival -max 7.0 [get_ports wr_inhibit]
set_output_delay {*}$core_arrival -min 0.0 [get_ports wr_inhibit]

# Host streams
set fab_arrival [at_mean_arrival clk_fab]
set_input_delay {*}$fab_arrival -max 9.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$fab_arrival -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_output_delay {*}$fab_arrival -max 9.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$fab_arrival -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]

# Scan ports
# The chains carry data only in shift, which shift.sdc times against clk_scan.
# Here each port takes the clock of its chain (chains 0 to 5 on the core, 6
# and 7 on clk_fab) so that its paths exist and stay inside one clock, and the
# paths are then cut. They are false because scan_en is held at 0 above, so no
# scan flop selects its SCD pin and no chain output changes with the ports.
set_input_delay -clock clk_b 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay -clock clk_b 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay -clock clk_fab 0.0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay -clock clk_fab 0.0 [get_ports {scan_out[6] scan_out[7]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# Both resets are asserted asynchronously and released through the reset
# synchronizers and, for rst_core_n, the clock mux's synchronizers. We bound
# the port paths to one clk_a period and do not check removal.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# Host crossings
# Gray pointers, alive flags and list toggles enter the other clock through
# two-stage synchronizers. Only one bit of each changes at a time, so we bound
# the path to one clk_a period and do not check hold.
set host_syncs [get_pins {u_*_fifo.u_*_sync.meta*/D u_host.u_*_sync.meta*/D u_cmd.u_fab_alive_sync.meta*/D u_rewrite.u_return_sync.meta*/D}]
set_max_delay 12.5 -ignore_clock_latency -to $host_syncs
set_false_path -hold -to $host_syncs

# A FIFO word is read on the other clock only after the synchronized write
# pointer shows it written, two or more cycles after its last change.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_command_fifo.g_entry*word*] -to [get_clocks clk_b]
set_false_path -hold -from [get_cells u_command_fifo.g_entry*word*] -to [get_clocks clk_b]
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_response_fifo.g_entry*word*] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells u_response_fifo.g_entry*word*] -to [get_clocks clk_fab]

# A list count is held while its list is out, and clk_fab reads it only after
# the synchronized hand toggle.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_rewrite.list_count*] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells u_rewrite.list_count*] -to [get_clocks clk_fab]

# Clock mux
# The A-side enable reaches the B-side synchronizer and the status synchronizer
# in u_cmd. The format register and the B-side enable reach the A-side
# synchronizer. All are bounded like the host crossings.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_clock_mux.u_sync_a.q*] -to [get_pins {u_clock_mux.u_sync_b.meta*/D u_cmd.u_mux_sync.meta*/D}]
set_false_path -hold -from [get_cells u_clock_mux.u_sync_a.q*] -to [get_pins {u_clock_mux.u_sync_b.meta*/D u_cmd.u_mux_sync.meta*/D}]
set_max_delay 12.5 -ignore_clock_latency -to [get_pins u_clock_mux.u_sync_a.meta*/D]
set_false_path -hold -to [get_pins u_clock_mux.u_sync_a.meta*/D]
