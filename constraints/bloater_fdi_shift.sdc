# Bloater-FDI scan shift mode

set shift_period 40.0

# clk_cell, chains 0 to 6
create_clock -name clk_cell -period $shift_period [get_ports clk_cell]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk_cell]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cell]

# clk_ring, chain 7
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode: every scan flop takes SI, so only the chains are timed into the flops.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly in test, past the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Fanout
# The libraries' limit of 8, stated here so that repair holds the nets to it.
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Scan chains 0 to 6 on clk_cell
set outside [at_mean_arrival clk_cell]
set cell_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set cell_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] $cell_scan_in
set_input_delay {*}$outside -min 0.0 $cell_scan_in
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] $cell_scan_out
set_output_delay {*}$outside -min 0.0 $cell_scan_out

# Cell input and pipe outputs
set cell_inputs [get_ports {in_valid in_data[*] in_symbol_start in_subframe_start in_fft_size[*] pipe*_ready}]
set cell_outputs [get_ports {in_ready pipe*_valid pipe*_data[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] $cell_inputs
set_input_delay {*}$outside -min 0.0 $cell_inputs
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $cell_outputs
set_output_delay {*}$outside -min 0.0 $cell_outputs

# Scan chain 7 and the register ring on clk_ring
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {scan_in[7] ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {scan_out[7] ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Crossings between clk_ring and clk_cell
# No chain crosses between the clocks, and the tester runs them without a
# phase relation, so the functional crossings stay bounded as in functional
# mode, here to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_cell] $shift_period
# No phase relation between the clocks, so a hold check across them is meaningless.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_cell]
# The reverse direction is bounded the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cell] -to [get_clocks clk_ring] $shift_period
# No phase relation between the clocks, so a hold check across them is meaningless.
set_false_path -hold -from [get_clocks clk_cell] -to [get_clocks clk_ring]

# Asynchronous resets
# A reset has no clock. Each gets a zero input delay on its own domain's
# clock only so that the ring side's synchronizer, which takes rst_cell_n on
# its data pin, has an arrival and check_setup sees it as constrained. The
# bound below replaces every check from the two ports.
set_input_delay 0.0 -clock clk_cell [get_ports rst_cell_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
# With test_mode set, the resets reach every flop directly. The tester holds
# them steady while it shifts, so the wire is bounded to one shift period
# instead of a recovery check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_cell_n rst_ring_n}] $shift_period
# The tester never changes a reset near a shift edge, so no hold or removal
# check applies at the pins.
set_false_path -hold -from [get_ports {rst_cell_n rst_ring_n}]
