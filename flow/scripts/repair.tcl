# Repair at placement, with the chains stitched

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

read_db $::env(FLOW_DIR)/place_global.odb
read_corners
read_sdc $::env(FUNC_SDC)
source $::env(SCRIPTS)/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The functional SDC holds scan_en at 0, which hides the shift paths from Q to
# the next flop's SCD. Repair sees them with the enable left free, so hold is
# repaired on the chains too.
unset_case_analysis [get_ports scan_en]

# Port buffers
# Sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs
legalize_repaired

# Slew, capacitance, fanout and long wires
# Two rounds, the second for the nets that the moves off the macro row
# stretched.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_design -max_wire_length 600
    legalize_repaired
}

# Setup
# Repair runs on both corners at once and setup binds at the slow one.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $setup_passes
legalize_repaired

# Hold
# The margin covers the change from estimated to extracted parasitics and
# the clock tree that is built later. Hold binds at the fast corner.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
legalize_repaired
optimize_mirroring
check_placement -verbose
global_connect

# Timing at placement
estimate_parasitics -placement
report_design_area
report_path_groups $::env(FLOW_DIR)/place_timing.rpt

stage_done place
