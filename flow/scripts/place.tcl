# Placement: unit fences, global placement and scan stitch

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl
source $::env(SCRIPTS)/scan_insert.tcl

read_db $::env(FLOW_DIR)/pdn.odb
read_corners
read_sdc $::env(FUNC_SDC)
source $::env(SCRIPTS)/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# No unit fences
# Exclusive fences for the west-end units (input, memory controller, ring
# slave, bridge) and the east-end units (match stage, map entries, FIFOs)
# tripled the wire length after global placement and made repair add 18,456
# buffers, because the units talk across the whole strip. Left free apart
# from the channel fences, the repaired placement came within 0.31 ns of
# setup (runs/003), so only the channels are fenced.

# Global placement
# Not timing-driven: that mode resizes and buffers cells while it places,
# before the chains exist. The chains are stitched first and repaired after.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Scan chains by location
stitch_scan_chains $cell_chains $ring_chain
global_connect

# Legalization
legalize_repaired
check_placement -verbose
global_connect

stage_done place_global
