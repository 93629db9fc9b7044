# Bloater-FDI functional mode

# The cell period comes from the caller (Tcl variable or environment) so the
# 87.5 MHz run reads this same file with 11.428.
if {![info exists cell_period]} {
    set cell_period [expr {[info exists ::env(CELL_PERIOD)] ? $::env(CELL_PERIOD) : 11.904}]
}
set ring_period 40.0

# clk_cell
create_clock -name clk_cell -period $cell_period [get_ports clk_cell]
set_clock_uncertainty -setup [expr {0.03 * $cell_period}] [get_clocks clk_cell]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cell]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is off in functional mode, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode; test_mode only bypasses them for test.
set_case_analysis 0 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Fanout
# The libraries' limit of 8, stated here so that repair holds the nets to it.
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Cell input from the equalizer
set outside [at_mean_arrival clk_cell]
set cell_inputs [get_ports {in_valid in_data[*] in_symbol_start in_subframe_start in_fft_size[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $cell_period}] $cell_inputs
set_input_delay {*}$outside -min 0.0 $cell_inputs
set_output_delay {*}$outside -max [expr {0.40 * $cell_period}] [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Pipe outputs to the time deinterleaver
set pipe_outputs [get_ports {pipe*_valid pipe*_data[*]}]
set pipe_inputs [get_ports {pipe*_ready}]
set_output_delay {*}$outside -max [expr {0.45 * $cell_period}] $pipe_outputs
set_output_delay {*}$outside -min 0.0 $pipe_outputs
set_input_delay {*}$outside -max [expr {0.45 * $cell_period}] $pipe_inputs
set_input_delay {*}$outside -min 0.0 $pipe_inputs

# Scan chains 0 to 6 on clk_cell
set_input_delay {*}$outside -max [expr {0.50 * $cell_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max [expr {0.50 * $cell_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Register ring
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Scan chain 7 on clk_ring
set_input_delay {*}$outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk_ring and clk_cell
set crossing_bound $cell_period
# The ring and cell sides exchange requests and acknowledges through two-flop
# synchronizers, with the data held stable on the sending side until the
# synchronized handshake arrives. Bound every crossing path to one cell period
# so the held data settles before the receiving side can sample it.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_cell] $crossing_bound
# The two clocks have no phase relation, so a hold check across them is meaningless;
# the synchronizers and the held data cover both orders of arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_cell]
# Acknowledge and read data back to the ring side, bounded like the request path.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cell] -to [get_clocks clk_ring] $crossing_bound
# Same reason as above: no phase relation between the clocks.
set_false_path -hold -from [get_clocks clk_cell] -to [get_clocks clk_ring]

# Asynchronous resets
# A reset has no clock. Each gets a zero input delay on its own domain's
# clock only so that the ring side's synchronizer, which takes rst_cell_n on
# its data pin, has an arrival and check_setup sees it as constrained. The
# bound below replaces every check from the two ports.
set_input_delay 0.0 -clock clk_cell [get_ports rst_cell_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
# The resets assert at any time and release through two-flop synchronizers,
# so no setup or recovery check applies at the pins. The wire to the
# synchronizers is bounded to one cell period instead.
set_max_delay -ignore_clock_latency -from [get_ports {rst_cell_n rst_ring_n}] $cell_period
# Both edges of a reset are asynchronous to both clocks, so a hold or removal
# check at the pins has no meaning. The synchronizers retime the release.
set_false_path -hold -from [get_ports {rst_cell_n rst_ring_n}]
