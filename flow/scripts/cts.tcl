# Clock trees, SRAM clock branches and repair with propagated clocks

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

read_db $::env(FLOW_DIR)/place.odb
read_corners
read_sdc $::env(FUNC_SDC)
source $::env(SCRIPTS)/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set banks [sram_banks]

# SRAM clock pins off the register tree
# The tree builder would give the macros a tree of their own, balanced to the
# flops. They get their own branch with a lead after the tree is built.
foreach bank $banks {
    set clock_pin [$bank findITerm A_CLK]
    if {[[$clock_pin getNet] getName] ne "clk_cell"} {
        error "[plain_name $bank]/A_CLK is not on clk_cell"
    }
    $clock_pin disconnect
}

# Register trees
# The tree builder takes the root from the west edge pin, runs a buffered
# trunk to the centre of the sinks in the band and builds the balanced tree
# from there. Gated branches get their own subtrees below each clock gate,
# and delay buffers balance them against the free branches. Non-default
# rules are left off, since repair_timing after the tree stops on them
# (ODB-0445), and so are dummy loads, which the builder can't place on this
# kit (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Clock buffers over the fanout limit
# Below some clock gates the builder hangs 16 leaf buffers on one buffer,
# twice the libraries' limit. Each such buffer gets clones on the same input
# net, and its loads are shared out among them by position, so the branch
# keeps its depth.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $iterm $x]
            }
        }
        if {[llength $loads] <= $limit} continue
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -integer -index 1 $loads]
        set input [[$inst findITerm A] getNet]
        for {set group 1} {$group < $groups} {incr group} {
            set name [$inst getName]_clone_$group
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            # The net must not share the clone's name, or the SPEF name map
            # holds one name for both and the net's parasitics are lost.
            set net_name [string map {clkbuf_ clknet_} $name]
            if {$net_name eq $name} {
                set net_name clknet_$name
            }
            set clone_net [odb::dbNet_create $block $net_name]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect $input
            [$clone findITerm X] connect $clone_net
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                set iterm [lindex $member 0]
                lassign [$iterm getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $clone_net
            }
            $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $clone setPlacementStatus PLACED
            incr clones
        }
    }
    puts "clock buffer clones for the fanout limit: $clones"
}
split_clock_fanout 8

# Propagated clocks
# The SDC again, now with the port budgets taken from the built tree. The
# SRAM pins are not counted in the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Nets of the clk_cell tree ahead of any clock gate, with their drivers
proc clock_tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            dict set found $next $output
            lappend pending $next
        }
    }
    return $found
}

# Mean of the rise arrivals (early and late) at a pin, by corner, in ns
proc clock_arrival_at {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk_cell]} {
        return {}
    }
    return [dict map {corner seconds} [dict get $arrival clk_cell] {expr {$seconds * 1e9}}]
}

proc flop_mean_arrival {} {
    lassign [::clock_arrival::measure clk_cell] name pins means
    return [dict map {corner seconds} $means {expr {$seconds * 1e9}}]
}

# SRAM clock branches
# Each pair's A_CLK pins hang on one buffer in its channel, just above the
# mouth, fed from the tree node near the channel whose arrival gives the
# macros the lead over the flops at the slow corner. The lead pays most of
# the macros' input hold on A_DIN and A_BM. The nodes nearest in arrival are
# each tried, and the one closest to the lead is kept.
set tree_nets [clock_tree_nets [[$block findBTerm clk_cell] getNet]]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set macro_bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
set pair 0
foreach {even odd} $banks {
    set flop_mean [dict get [flop_mean_arrival] slow]
    set target [expr {$flop_mean - $sram_clock_lead}]
    set channel_west [[$even getBBox] xMax]
    set channel_east [[$odd getBBox] xMin]
    set x [expr {($channel_west + $channel_east) / 2}]
    set buffer_y [expr {$macro_bottom + [um 10]}]

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$pair]
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_clock_$pair]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    foreach bank [list $even $odd] {
        [$bank findITerm A_CLK] connect $branch
    }
    set clock_pins [lmap bank [list $even $odd] {format "%s/A_CLK" [plain_name $bank]}]

    # Candidate taps within a few channel widths of the channel. The branch
    # delay is guessed from the wire length to the buffer, and the guess is
    # corrected by each trial. Nearer taps are preferred, so that the part of
    # the branch that the flops don't share stays short.
    set reach [expr {$sram_tap_reach * ($channel_east - $channel_west)}]
    set candidates {}
    dict for {net driver} $tree_nets {
        lassign [$driver getAvgXY] ok driver_x driver_y
        if {$driver_x < $channel_west - $reach || $driver_x > $channel_east + $reach} continue
        set arrivals [clock_arrival_at [plain_name [$driver getInst]]/X]
        if {![dict size $arrivals]} continue
        set distance [dbu [expr {abs($driver_x - $x) + abs($driver_y - $buffer_y)}]]
        lappend candidates [list $net [dict get $arrivals slow] $distance]
    }

    set branch_delay 0.3
    set wire_delay 0.0004
    set best {}
    for {set trial 0} {$trial < $sram_tap_trials && [llength $candidates]} {incr trial} {
        set ranked [lsort -real -index 0 [lmap candidate $candidates {
            lassign $candidate net arrival distance
            list [expr {abs($arrival + $branch_delay + $wire_delay * $distance - $target) + 0.0001 * $distance}] {*}$candidate
        }]]
        lassign [lindex $ranked 0] guess net tap_arrival distance
        set candidates [lmap candidate [lrange $ranked 1 end] {lrange $candidate 1 end}]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrivals [lmap pin $clock_pins {dict get [clock_arrival_at $pin] slow}]
        set arrival [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2}]
        set branch_delay [expr {$arrival - $tap_arrival - $wire_delay * $distance}]
        set miss [expr {abs($arrival - $target)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $net $arrival]
        }
        [$buffer findITerm A] disconnect
        if {$miss < 0.03} break
    }
    if {![llength $best]} {
        error "no clock tree node near channel $pair"
    }
    lassign $best miss net arrival
    [$buffer findITerm A] connect $net
    puts [format "channel %d: tap %s, A_CLK %.3f ns against flops %.3f ns at slow, lead %.3f ns" \
        $pair [$net getName] $arrival $flop_mean [expr {$flop_mean - $arrival}]]
    incr pair
}

# Legalization of the tree
legalize_repaired

# Setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $cts_setup_passes
legalize_repaired

# Hold
# The functional SDC leaves scan_en free here as at placement, so the shift
# paths get hold repair too. The margin covers extraction after routing.
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -allow_setup_violations
legalize_repaired
check_placement -verbose
global_connect

# Timing with the tree
estimate_parasitics -placement
report_design_area
report_path_groups $::env(FLOW_DIR)/cts_timing.rpt
stage_done cts

# Clock figures
# Insertion delay of each clock, skew at the registers on port paths, the
# SRAM lead of each bank, and the worst hold paths into A_DIN and A_BM.
set report [open $::env(FLOW_DIR)/cts_clock.rpt w]
foreach clock {clk_cell clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set times [lsort -real [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e9}}]]
        puts $report [format "%-8s %-4s insertion mean %.3f  min %.3f  max %.3f ns  (%d registers)" $clock $corner \
            [expr {[dict get $means $corner] * 1e9}] [lindex $times 0] [lindex $times end] [llength $times]]
    }
}

set port_cells {}
foreach end [find_timing_paths -path_delay max -from [get_ports {in_* pipe*_ready ring_in_* scan_in*}] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    dict set port_cells [get_full_name [[get_property $end endpoint] instance]] 1
}
foreach end [find_timing_paths -path_delay max -to [all_outputs] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    dict set port_cells [get_full_name [[get_property $end startpoint] instance]] 1
}
foreach clock {clk_cell clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set mean [expr {[dict get $means $corner] * 1e9}]
        set worst 0.0
        set worst_pin ""
        set count 0
        dict for {pin corners} $pins {
            if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
            incr count
            set off [expr {[dict get $corners $corner] * 1e9 - $mean}]
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_pin [sta::get_full_name $pin]
            }
        }
        puts $report [format "%-8s %-4s port registers %d, furthest %+.3f ns from the mean at %s" \
            $clock $corner $count $worst $worst_pin]
    }
}

set flop_means [flop_mean_arrival]
foreach bank $banks {
    set arrival [clock_arrival_at [plain_name $bank]/A_CLK]
    puts $report [format "%-40s lead %.3f ns slow, %.3f ns fast" [plain_name $bank] \
        [expr {[dict get $flop_means slow] - [dict get $arrival slow]}] \
        [expr {[dict get $flop_means fast] - [dict get $arrival fast]}]]
}

foreach bank $banks {
    foreach corner {slow fast} {
        foreach pins {A_DIN* A_BM*} {
            set paths [find_timing_paths -path_delay min -to [get_pins [plain_name $bank]/$pins] \
                -group_path_count 1 -scenes $corner]
            foreach path $paths {
                puts $report [format "%-40s %-4s %-6s hold slack %.3f ns from %s to %s" [plain_name $bank] $corner \
                    [string trimright $pins *] [sta::time_sta_ui [$path slack]] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

foreach corner {slow fast} {
    foreach group [lsort [sta::path_group_names]] {
        set paths [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 1 -scenes $corner]
        foreach path $paths {
            puts $report [format "hold %-4s %-12s WNS %.3f ns" $corner $group [sta::time_sta_ui [$path slack]]]
        }
    }
}
close $report
puts [read [open $::env(FLOW_DIR)/cts_clock.rpt]]
