# Timing ECO round on a routed database: the 87.5 MHz stepping (ECO_SDC set),
# or the base's closing round at 84 MHz (the Makefile's close stage sets
# CLOSE_ROUND)

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

set round $::env(ECO_ROUND)
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_SOURCE)
read_corners
if {[info exists ::env(ECO_SDC)]} {
    set cell_period 11.428
}
set ::clock_tree_built 1
source $::env(SCRIPTS)/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Only strong buffers, as in the fix stage. In run 015 the round put a
# sg13g2_buf_1 and a sg13g2_buf_2 on two SRAM write nets, which broke the
# SRAM inputs' slew limit once routed (1.587 and 0.970 ns against 0.595).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics
# Extraction runs in a session of its own, as in the fix stage.
set spef $eco_dir/round${round}_extracted
if {$::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.spef
    exit
}
source $::env(SCRIPTS)/extracted.tcl
read_extracted $spef

# The constraints are read on the extracted block, because each port budget
# counts from the register nearest the mean clock arrival, chosen when the SDC
# is read. Read before the parasitics, the choice came from unloaded clock
# wires, and in run 025 it put a scan input's hold 31 ps above sign-off's.
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(ECO_SDC)]} {
    read_sdc $::env(ECO_SDC)
}
report_path_groups $eco_dir/round${round}_before_timing.rpt

# Shift paths keep their hold repair, so the enable is free from here on, and
# the closing round judges hold that way too.
unset_case_analysis [get_ports scan_en]

# A closing round on a block that meets timing leaves it as it is.
if {[info exists ::env(CLOSE_ROUND)]} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "closing round: setup %.3f ns, hold %.3f ns on the extracted block" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    if {$setup >= 0.0 && $hold >= 0.0} {
        puts "closing round: nothing to repair, database unchanged"
        file copy -force $::env(ECO_SOURCE) $eco_dir/round$round.odb
        exit
    }
}

# The clock tree is frozen
# Its nets and buffers are held. The clock gates need no hold, since they
# have no other size, and held ones stop buffering on their enable nets.
set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr clock_buffers
        }
    }
}
puts "clock buffers held: $clock_buffers"

# Repair
# Only sizing and buffering: pin swaps, gate clones and buffer removal
# change more than the stepping allows.
global_route -start_incremental
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# No electrical repair here: the base leaves the fix and pins stages clean.
# In run 024 repair_design took a fanout miss that counted an SRAM data net's
# antenna diodes and gave the SRAM pin an sg13g2_dlygate4sd3_1 as its driver,
# 1.25 ns of slew once routed, in the closing round and in the ECO alike.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 6 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.02 -allow_setup_violations \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Placement of new and resized cells
# Every other cell is locked, so that only what the repair touched moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Nets to reroute
set changed {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            incr moved
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}
puts "round $round: cells added $added, resized $resized, moved $moved, nets to reroute [dict size $changed]"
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
detailed_route -output_drc $eco_dir/round${round}_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas of the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $eco_dir/round${round}_drc.rpt -drc_report_iter_step 5 -verbose 1
    incr rounds
}
check_antennas -report_file $eco_dir/round${round}_antennas.rpt

write_db $eco_dir/round$round.odb
write_def $eco_dir/round$round.def
