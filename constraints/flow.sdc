# Porrima-SVS for the flow, in format A with test_mode and scan_en left free

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_a -period 12.5 [get_ports clk_a]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

# clk_b reaches only the B side of the clock mux here, as in func_a.
create_clock -name clk_b -period 15.625 [get_ports clk_b]

# test_mode and scan_en stay free here, so that repair also sees the shift
# paths on clk_scan.
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk_scan shares the core and host trees with the functional clocks through
# the scan muxes, and never runs at the same time as they do.
set_clock_groups -physically_exclusive -group clk_scan -group {clk_a clk_b clk_fab}

# Formats
# The tree is built in format A: clk_b stops at the B-side gate, since two
# clocks on the core tree's root would stop the tree builder. Once the tree is
# built (post_cts.tcl reads this file again with ::clock_tree_built set), both
# formats are timed in one view: clk_a and clk_b each reach the core through
# their own gate, and never together, since the mux passes one of them. Repair
# after the tree then sees the paths that exist only in format B, such as the
# B-side enable into the status synchronizer, which is inside one clock there.
set both_formats [expr { [info exists ::clock_tree_built] && $::clock_tree_built }]
if { $both_formats } {
  # post_cts.tcl starts from the placement's constraints, which still hold
  # format A's constant and cut arc on the B side: they are taken back here.
  # Where they were never set, these commands change nothing.
  unset_case_analysis [get_pins u_clock_mux.u_gate_b/GCLK]
  unset_disable_timing -from CLK -to GCLK [get_cells u_clock_mux.u_gate_b]

  # The mux passes one of clk_a and clk_b to the core, so no core path has
  # clk_a at one end and clk_b at the other. We cut such paths with false
  # paths, because a clock group set here did not stop them in the tree
  # stage's session, where this file is read a second time. This also cuts the
  # synchronizer crossings between the two mux sides, which lose their bound
  # in this view only. The mode SDCs keep it.
  set_false_path -from [get_clocks clk_a] -to [get_clocks clk_b]
  set_false_path -from [get_clocks clk_b] -to [get_clocks clk_a]
} else {
  # Format A holds the B-side gated clock low. The constant sits after the
  # gate, so that the gate's own setup and hold against clk_b are still checked.
  set_case_analysis 0 [get_pins u_clock_mux.u_gate_b/GCLK]

  # The timer's clock network ignores that constant and would hang clk_b on
  # every core register as a second clock, so the gate's clock arc is cut as
  # well.
  set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux.u_gate_b]
}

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
set core_arrival [at_mean_arrival clk_a]
set_input_delay {*}$core_arrival -max 5.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core_arrival -max 5.6 [get_ports wr_inhibit]
set_output_delay {*}$core_arrival -min 0.0 [get_ports wr_inhibit]

# Host streams
set fab_arrival [at_mean_arrival clk_fab]
set_input_delay {*}$fab_arrival -max 9.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$fab_arrival -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_output_delay {*}$fab_arrival -max 9.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$fab_arrival -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]

# Scan ports
set scan_arrival [at_mean_arrival clk_scan]
set_input_delay {*}$scan_arrival -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports {scan_out[*]}]

# test_mode selects the clock at the scan muxes and scan_en enables every
# clock gate. With a reference pin behind them the timer never finishes a
# report, so they count from the clk_scan edge at the port.
set_input_delay -clock clk_scan -max 20.0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_scan -min 0.0 [get_ports {scan_en test_mode}]

# Resets
# Both resets are asserted asynchronously and released through reset
# synchronizers, so we bound the port paths to one clk_a period and do not
# check removal. With test_mode free they also reach every register through
# the synchronizers' bypass, and the flow buffers that net too.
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
# Once both formats are timed, clk_b reads it on the core as well.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_command_fifo.g_entry*word*] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_cells u_command_fifo.g_entry*word*] -to [get_clocks {clk_a clk_b}]
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_response_fifo.g_entry*word*] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells u_response_fifo.g_entry*word*] -to [get_clocks clk_fab]

# A list count is held while its list is out, and clk_fab reads it only after
# the synchronized hand toggle.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_rewrite.list_count*] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells u_rewrite.list_count*] -to [get_clocks clk_fab]

# Clock mux
# The B-side enable reaches the A-side synchronizer and the status synchronizer
# in u_cmd. The format register and the A-side enable reach the B-side
# synchronizer. All are bounded like the host crossings.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_clock_mux.u_sync_b.q*] -to [get_pins {u_clock_mux.u_sync_a.meta*/D u_cmd.u_mux_sync.meta*/D}]
set_false_path -hold -from [get_cells u_clock_mux.u_sync_b.q*] -to [get_pins u_clock_mux.u_sync_a.meta*/D]
# In format B the status synchronizer runs on clk_b, the B-side enable's own
# clock, so its hold is checked once both formats are timed. Before that, the
# path crosses from clk_b to clk_a and its hold is not checked.
if { $both_formats } {
  unset_path_exceptions -hold -from [get_cells u_clock_mux.u_sync_b.q*] -to [get_pins u_cmd.u_mux_sync.meta*/D]
} else {
  set_false_path -hold -from [get_cells u_clock_mux.u_sync_b.q*] -to [get_pins u_cmd.u_mux_sync.meta*/D]
}
set_max_delay 12.5 -ignore_clock_latency -to [get_pins u_clock_mux.u_sync_b.meta*/D]
set_false_path -hold -to [get_pins u_clock_mux.u_sync_b.meta*/D]
