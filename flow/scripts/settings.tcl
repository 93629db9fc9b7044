# Floorplan and scan targets, read by the stages and by the floorplan check

# Outline
# Fixed at RTL freeze from 52% starting utilization at an aspect of 4:1. The
# floorplan stage still works out the starting utilization of each netlist,
# and stops if it falls outside the check's range.
set die_width 5987.04
set die_height 1515.78
set utilization 0.52
set aspect 4.0
set site_width 0.48
set row_height 3.78
set core_margin_x 10.08
set core_margin_y 11.34

# Macro row
set west_end 300.0
set channel 140.16
set back_gap 10.08
set macro_halo 5.04
set mouth_depth 60.48
set min_band 400.0

# Pins
set north_layer Metal2
set south_layer Metal2
set west_layer Metal3
set pin_depth 1.0
set pin_width 0.3

# Routing
set min_signal_layer Metal1
set max_signal_layer Metal5

# Scan
set cell_chains 7
set ring_chain 7

# Placement
# Width of the ring slave's strip along the west edge
set ring_fence_width 80.0

# Timing repair at placement
set setup_passes 6
set hold_margin 0.1

# Clock tree
# The libraries' fanout limit of 8 binds the tree as well, so leaves are
# clusters of at most 8 sinks.
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_tree_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
# Width plus height of the box around a leaf buffer and its registers
set clock_leaf_span 150
# Register clock-pin transition that the tree stage holds on placement estimates
set clock_pin_target 0.12
# Lateness that a gate's registers keep over the free registers after balancing
set clock_gate_tolerance 0.05
# Registers on port paths: the offset from the mean arrival at slow beyond
# which their leaf is moved, the reach of that move in um, the tree nodes
# tried for it, and the wire delay per um that ranks the nodes (run 022's
# tree: 0.18 ns over 1.1 mm from a buf_8)
set port_register_tolerance 0.15
set port_leaf_reach 1600
set port_leaf_trials 3
set port_leaf_wire_delay 0.00017
set clock_cluster_size 8
set clock_cluster_diameter 50
set clock_buffer_distance 400
# Registers of one clock gate further apart than this get a gate of their own.
set clock_gate_split_gap 400
set sram_clock_buffer sg13g2_buf_16
set sram_clock_lead 0.8
set sram_tap_trials 6
set sram_tap_reach 6
set cts_setup_passes 10
set cts_hold_margin 0.08

# Routing
# Global-route capacity held back on each layer. Every net into a macro pair
# climbs its channel on Metal2 and Metal4, and the usual 0.65, 0.5 and 0.15
# overflowed the channel mouths, so less is held back here. The tracks are
# made at the floorplan.
set min_route_layer Metal2
set route_adjustments {Metal2 0.4 Metal3 0.45 Metal4 0.0 Metal5 0.1}
set antenna_rounds 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
