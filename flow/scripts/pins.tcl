# Last electrical repair at the SRAM pins, on the fixed block

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

# repair_design never buffers a net that an SRAM output drives, and hold
# repair, which runs after it in each fix round, puts delay cells on the
# write nets, whose SRAM input hold is long. After three rounds run 013 was
# left with two read data nets at 66 and 68 fF (the pin's limit is 64) and a
# delay cell driving a 430 um net through an SRAM data pin (1.4 ns, limit
# 0.595). This stage finds such pins on its own extraction of the fixed block
# and mends them with buffers, without changing any other net.
read_db $::env(FLOW_DIR)/fix.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SCRIPTS)/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics as sign-off extracts them, in a session of their own
set spef $::env(FLOW_DIR)/pins_extracted
if {$::env(PINS_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.spef
    exit
}
source $::env(SCRIPTS)/extracted.tcl
read_extracted $spef

global_route -start_incremental
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The SRAM's own limits at the slow corner (the flow's copy of its Liberty),
# with the fix rounds' margins
set cap_limit [expr {0.9 * 0.064e-12}]
set slew_limit [expr {0.7 * 0.5952}]
set far [um 50]
set macros [get_cells -filter "ref_name == $sram_master" *]

# SRAM outputs over the capacitance limit
# A buffer at the pin takes the whole net.
set outputs 0
foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set load [$net capacitance [sta::cmd_scene] max]
    if {$load <= $cap_limit} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name sram_out_buf \
        -net_name sram_out_net -location [list [dbu $x] [dbu $y]]
    incr outputs
    puts "[get_full_name $pin]: [format %.1f [expr {$load * 1e15}]] fF, buffered"
}
puts "SRAM outputs buffered: $outputs"

# SRAM inputs over the slew limit
# The driver keeps the SRAM pin and every load near it, and a buffer beside
# the driver takes the loads that lie farther than 50 um, so a delay cell that
# hold repair put there keeps its delay to the SRAM.
set inputs 0
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $slew_limit} continue
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok driver_x driver_y
    set distant {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
            lappend distant $load
        }
    }
    if {![llength $distant]} {
        error "[get_full_name $pin]: [format %.3f $slew] ns with no distant load"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $distant -buffer_name sram_in_buf \
        -net_name sram_in_net -location [list [dbu $driver_x] [dbu $driver_y]]
    incr inputs
    puts "[get_full_name $pin]: [format %.3f $slew] ns, [llength $distant] distant loads buffered"
}
puts "SRAM inputs buffered: $inputs"
legalize_repaired

# Nets to reroute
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
detailed_route -output_drc $::env(FLOW_DIR)/pins_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas of the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $::env(FLOW_DIR)/pins_drc.rpt -drc_report_iter_step 5 -verbose 1
    incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/pins_antennas.rpt

stage_done pins
