# Floorplan: outline, macro row, fences, pins and scan flops

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl
source $::env(SCRIPTS)/scan_insert.tcl

read_db $::env(FLOW_DIR)/synth.odb
read_corners
set block [ord::get_db_block]

# Netlist clean-up
# One tie cell a load, so that no tie drives a buffer tree to several
# outputs, then without the buffers that ABC adds. Placement repair buffers
# what the layout needs, and the core is sized without the ABC buffers.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# Areas from the netlist
set banks [sram_banks]
set sram [[lindex $banks 0] getMaster]
set macro_width [dbu [$sram getHeight]]
set macro_height [dbu [$sram getWidth]]
set macro_area [expr {8 * $macro_width * $macro_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}

# Core size
# The die is the outline fixed at RTL freeze. The turned macros are 626.7 um
# wide and 784.48 um tall, and the macro row with its west end column must
# fit across the core.
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "core size $size um is not a whole number of $step um steps"
    }
}
set macro_step [expr {ceil($macro_width / $site_width) * $site_width}]
set row_width [expr {$west_end + 8 * $macro_step + 4 * $channel + 3 * $back_gap}]
if {$core_width < $row_width} {
    error "macro row of $row_width um does not fit in the core's $core_width um"
}
set band [expr {$core_height - $macro_height}]
if {$band < $min_band} {
    error "band below the macros is $band um, under $min_band um"
}
set start_utilization [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2, %.2f:1), band %.1f um, row %.1f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    [expr {$core_width / $core_height}] $band $row_width]
puts [format "die %.2f x %.2f um, starting utilization %.1f%%" $die_width $die_height [expr {100.0 * $start_utilization}]]
if {abs($start_utilization - $utilization) > 0.02} {
    error [format "starting utilization %.1f%% is more than 2 points from %.0f%%" \
        [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization}]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro row
# Pairs face each other across a channel: bank 2p turned R90 has its pins on
# the east side, bank 2p+1 turned R270 on the west side. Pairs stand back to back.
set core_top [expr {$core_margin_y + $core_height}]
set macro_y [expr {$core_margin_y + floor(($core_height - $macro_height) / $row_height) * $row_height}]
proc place_bank {inst x y orientation} {
    global site_width
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at (%.2f %.2f) (%.2f %.2f)" [plain_name $inst] $orientation \
        [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    return [expr {ceil([dbu [$box xMax]] / $site_width) * $site_width}]
}

# The row stands flush with the east edge, so any width that the core has
# beyond the row goes to the west end.
set x [expr {$core_margin_x + $core_width - ($row_width - $west_end)}]
set x [expr {floor(($x - $core_margin_x) / $site_width) * $site_width + $core_margin_x}]
set west_end [expr {$x - $core_margin_x}]
puts [format "west end %.2f um" $west_end]
set channels {}
foreach {even odd} $banks {
    set x [place_bank $even $x $macro_y R90]
    set channel_start $x
    set x [expr {$x + $channel}]
    lappend channels [list $channel_start $x $even $odd]
    set x [place_bank $odd $x $macro_y R270]
    set x [expr {$x + $back_gap}]
}

# Rows under the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Blockages between backs and east of the row
foreach {left right} [lrange $banks 1 end] {
    set x1 [lindex [[$left getBBox] xMax] 0]
    if {$right eq ""} {
        set x2 [um [expr {$core_margin_x + $core_width}]]
    } else {
        set x2 [[$right getBBox] xMin]
    }
    if {$x2 > $x1} {
        odb::dbBlockage_create $block $x1 [[$left getBBox] yMin] $x2 [um $core_top]
    }
}

# Channel fences
# Each channel and a band below its mouth take only the cells of their pair:
# the read registers, the half select and AND term, and the logic that drives
# only the pair's macro pins (such as the per-bank address mux).
set index 0
foreach entry $channels {
    lassign $entry x1 x2 even odd
    set region [odb::dbRegion_create $block channel_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [um $x1] [um [expr {$macro_y - $mouth_depth}]] [um $x2] [um $core_top]
    set group [odb::dbGroup_create $region channel_$index]
    set members [channel_cells $even $odd]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "channel %d: x %.2f to %.2f um, %d cells" $index $x1 $x2 [llength $members]]
    incr index
}

# Pins
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set north [lsearch -all -inline -glob $ports in_*]
set south [lsearch -all -inline -regexp $ports {^pipe[0-3]_}]
set west {}
foreach port $ports {
    if {$port ni $north && $port ni $south} {
        lappend west $port
    }
}
set west [concat [lsearch -all -inline -glob $west scan_in*] [lsearch -all -inline -glob $west scan_out*] \
    [lsearch -all -inline -regexp $west {^(scan_en|test_mode|rst_cell_n|clk_cell)$}] \
    [lsearch -all -inline -regexp $west {^(rst_ring_n|clk_ring)$}] \
    [lsearch -all -inline -glob $west ring_*]]
if {[llength $north] + [llength $south] + [llength $west] != [llength $ports]} {
    error "ports without an edge: [llength $ports] ports, [llength $north] north, [llength $south] south, [llength $west] west"
}

proc place_edge {names layer side from to} {
    global die_width die_height pin_depth pin_width
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            north {
                set x [expr {round($position / 0.48) * 0.48}]
                place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
                    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
            }
            south {
                set x [expr {round($position / 0.48) * 0.48}]
                place_pin -pin_name $name -layer $layer -location [list $x 0] \
                    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
            }
            west {
                set y [expr {round($position / 0.42) * 0.42}]
                place_pin -pin_name $name -layer $layer -location [list 0 $y] \
                    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
            }
        }
        set position [expr {$position + $step}]
    }
}

# Cell input over the west end column, the only part of the west third of
# the north edge that is not above a macro
place_edge $north $north_layer north [expr {$core_margin_x + 10}] [expr {$core_margin_x + $west_end - 10}]

# Pipe outputs along the east third of the south edge
place_edge $south $south_layer south [expr {$core_margin_x + 2 * $core_width / 3}] [expr {$core_margin_x + $core_width - 20}]

# Clocks, resets, scan and ring along the west edge, south to north
place_edge $west $west_layer west [expr {$core_margin_y + 20}] [expr {$core_margin_y + $core_height - 20}]

# Scan flops
# Swap every flop for its scan twin before the grid is built, since
# scan_replace crashes on this kit once the grid exists.
replace_scan_flops

# repair_tie_fanout leaves its tie cells placed where their loads were, off
# the rows. The placer takes them with every other cell.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

stage_done floorplan
