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
# On the outline fixed at RTL freeze a target density of 0.55 made the placer
# diverge in its last iterations (wire length doubled from 3.1 to 7.0 m), and
# 0.60 converges.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Ring slave fence
# The ring slave's clk_ring registers are held in a strip along the west edge
# beside the ring pins, so that the clk_ring tree stays there. Left free, the
# placer spread them up to 1.4 mm east towards the bridge's readers. A fence
# during global placement made the placer diverge, so the cells are moved
# into the strip after it, and the legalizer keeps them there from here on.
set block [ord::get_db_block]
set ring_y {}
foreach bterm [$block getBTerms] {
    if {[string match ring_* [$bterm getName]]} {
        lappend ring_y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
    }
}
set core [$block getCoreArea]
set site [um $site_width]
set row [um $row_height]
set strip_west [$core xMin]
set strip_east [expr {[$core xMin] + [um $ring_fence_width] / $site * $site}]
set strip_south [expr {max([$core yMin], [$core yMin] + ([tcl::mathfunc::min {*}$ring_y] - [$core yMin]) / $row * $row)}]
set strip_north [expr {min([$core yMax], [$core yMin] + (([tcl::mathfunc::max {*}$ring_y] - [$core yMin]) / $row + 1) * $row)}]
set region [odb::dbRegion_create $block ring_slave]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_west $strip_south $strip_east $strip_north
set group [odb::dbGroup_create $region ring_slave]
set ring_area 0.0
foreach inst [module_cells [cell_modules] ring_slave] {
    $group addInst $inst
    set master [$inst getMaster]
    set ring_area [expr {$ring_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $strip_west), $strip_east - [$master getWidth])}]
    set y [expr {min(max($y, $strip_south), $strip_north - [$master getHeight])}]
    $inst setLocation $x $y
}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $strip_east && $y >= $strip_south && $y < $strip_north} {
        $inst setLocation $strip_east $y
    }
}
set ring_fill [expr {$ring_area / $ring_fence_width / [dbu [expr {$strip_north - $strip_south}]]}]
puts [format "ring slave: x %.2f to %.2f um, y %.2f to %.2f um, %d cells, %.0f%% of the strip" [dbu $strip_west] \
    [dbu $strip_east] [dbu $strip_south] [dbu $strip_north] [llength [$group getInsts]] [expr {100 * $ring_fill}]]
if {$ring_fill > 0.6} {
    error "ring slave fills [format %.0f [expr {100 * $ring_fill}]]% of its strip"
}

# Scan chains by location
stitch_scan_chains $cell_chains $ring_chain
global_connect

# Legalization
legalize_repaired
check_placement -verbose
global_connect

stage_done place_global
