# Timing fix on the routed block, with extracted parasitics

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

# Three rounds, each on its own extraction. A round sees its new nets without
# any wire, so they are routed longer than it assumed (one buffer of 1 drove
# 358 fF against 300 in run 007), and the next round repairs them on their
# real routes. Run 012 ended after two rounds with a buffer of 1 that the
# second round had put on a 430 um net (1.6 ns at an SRAM pin) and a read data
# net that its moves had stretched to 66 fF, so a third round follows.
set round $::env(FIX_ROUND)

# Nets whose extracted resistors leave a pin apart from the others
proc split_nets {spef} {
    set found {}
    set names [dict create]
    set net ""
    set section ""
    set in [open $spef]
    while {[gets $in line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        set key [lindex $fields 0]
        if {$net eq "" && [llength $fields] == 2 && [regexp {^\*\d+$} $key]} {
            dict set names $key [lindex $fields 1]
        } elseif {$key eq "*D_NET"} {
            set net [lindex $fields 1]
            set section ""
            set pins {}
            array unset parent
        } elseif {$net ne "" && $key in {*CONN *CAP *RES}} {
            set section $key
        } elseif {$net ne "" && $key eq "*END"} {
            set roots {}
            foreach pin $pins {
                dict set roots [spef_root parent $pin] 1
            }
            if {[dict size $roots] > 1} {
                lappend found [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
            }
            set net ""
        } elseif {$section eq "*CONN" && $key in {*I *P}} {
            set node [lindex $fields 1]
            lappend pins $node
            set parent($node) $node
        } elseif {$section eq "*RES"} {
            lassign [lrange $fields 1 2] a b
            if {![info exists parent($a)]} {set parent($a) $a}
            if {![info exists parent($b)]} {set parent($b) $b}
            set parent([spef_root parent $a]) [spef_root parent $b]
        }
    }
    close $in
    return $found
}

proc spef_root {tree node} {
    upvar $tree parent
    while {$parent($node) ne $node} {
        set node $parent($node)
    }
    return $node
}

set inputs {first route second fix_first third fix_second}
read_db $::env(FLOW_DIR)/[dict get $inputs $round].odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SCRIPTS)/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Only strong buffers, since a new net's length is unknown until it is routed
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics as sign-off extracts them
# Extraction drops the router's patches, after which detailed routing stops
# on non-orthogonal wires (DRT-1010), so it runs in a session of its own.
set spef $::env(FLOW_DIR)/fix_${round}_extracted
if {$::env(FIX_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.spef
    exit
}
source $::env(SCRIPTS)/extracted.tcl
read_extracted $spef
report_path_groups $::env(FLOW_DIR)/fix_${round}_before_timing.rpt


# Repair
# The shift paths are repaired too, with the enable free as in the stages
# before. With the placed cells locked, the legalizer found no site for 28
# new hold buffers, so neighbours may move and their nets are rerouted too.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock pins with slow edges
# A register whose clock edge is slower than 150 ps at the slow corner gets a
# buffer of its own beside it. In run 007 two registers on tree nets between
# levels, at the end of long wires, broke the typical corner's limit of
# 150 ps (203 ps at the slow corner), and some behind the map entries' clock
# gates came close to it.
set clock_pin_slew 0.15
set buffered 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    if {[get_property $pin slew_max] <= $clock_pin_slew} continue
    set box [$inst getBBox]
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name clkbuf_pin \
        -net_name clknet_pin -location [list [dbu [$box xMin]] [dbu [$box yMin]]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    $net setSigType CLOCK
    puts "clock pin [get_full_name $pin] buffered on [$net getName]"
}
puts "clock pins buffered: $buffered"

# Slew, capacitance and fanout
# The flow repairs at the slow and fast corners only, and the SRAM pins'
# slew limits at the typical corner lie lower against them, so slew gets a
# margin here.
repair_design -slew_margin 30 -cap_margin 10

# Setup and hold
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 0.02 -allow_setup_violations

# New cells into the core
# Hold repair puts the buffers of input ports at the pins, outside the rows.
set core [$block getCoreArea]
set clamped 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$box getDX]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$box getDY]))}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        incr clamped
    }
}
puts "new cells moved into the core: $clamped"
legalize_repaired

# Nets to reroute
# Every net on a new, resized or moved cell loses its wires, and detailed
# routing connects them again around the existing routing.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}

# Nets that extract in parts
# The router can end a wire on an antenna diode's pin and start the next
# from it, and the extraction then finds the net open (net8452 in run 007).
# Such nets are routed again.
foreach name [split_nets $spef.spef] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "extracted net $name is not in the database"
    }
    dict set changed $name $net
    puts "net $name extracts in parts and is routed again"
}
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $before]}], nets to reroute: [dict size $changed]"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the changed nets
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $::env(FLOW_DIR)/fix_${round}_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas of the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $::env(FLOW_DIR)/fix_${round}_drc.rpt -drc_report_iter_step 5 -verbose 1
    incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/fix_${round}_antennas.rpt

stage_done [dict get {first fix_first second fix_second third fix} $round]
