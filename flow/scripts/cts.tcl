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

# Clock gates over distant register groups
# Placement puts each write-queue word's 32 cell bits beside the write data
# registers in the north-west corner and its 22 tags beside the pointers,
# 1.4 mm away. The tree builder clones a gate only across a gap longer than
# the resizer's longest wire (1,955 um here), and it clusters no gated net of
# 200 sinks or fewer. Each word therefore kept one gate, which the builder
# moved into bank 0, and an H-tree whose unbuffered leaf nets crossed the gap.
# A gate whose registers fall into groups further apart than the split gap
# gets a copy for each further group, with the same inputs, placed at that
# group. Groups smaller than the cluster size join the nearest larger one.
proc group_root {leader index} {
    while {[lindex $leader $index] != $index} {
        set index [lindex $leader $index]
    }
    return $index
}

proc split_clock_gates {gap smallest} {
    set block [ord::get_db_block]
    set copies 0
    foreach gate [$block getInsts] {
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $iterm $x $y]
            }
        }

        # Groups linked by steps no longer than the gap
        set count [llength $sinks]
        set leader {}
        for {set i 0} {$i < $count} {incr i} {
            lappend leader $i
        }
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sinks $i] iterm x y
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $sinks $j] other other_x other_y
                if {abs($x - $other_x) + abs($y - $other_y) <= $gap} {
                    lset leader [group_root $leader $i] [group_root $leader $j]
                }
            }
        }
        set groups {}
        for {set i 0} {$i < $count} {incr i} {
            dict lappend groups [group_root $leader $i] [lindex $sinks $i]
        }
        set large [dict filter $groups script {key members} {expr {[llength $members] >= $smallest}}]
        if {[dict size $large] < 2} continue

        # Stragglers to the nearest large group
        set centres {}
        dict for {key members} $large {
            set sum_x 0
            set sum_y 0
            foreach member $members {
                incr sum_x [lindex $member 1]
                incr sum_y [lindex $member 2]
            }
            dict set centres $key [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        dict for {key members} $groups {
            if {[dict exists $large $key]} continue
            foreach member $members {
                lassign $member iterm x y
                set nearest [lindex [lsort -integer -index 1 [lmap {other centre} $centres {
                    list $other [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                }]] 0 0]
                dict lappend large $nearest $member
            }
        }

        # The gate keeps the group nearest to it
        lassign [$gate getLocation] gate_x gate_y
        set kept [lindex [lsort -integer -index 1 [lmap {key centre} $centres {
            list $key [expr {abs($gate_x - [lindex $centre 0]) + abs($gate_y - [lindex $centre 1])}]
        }]] 0 0]
        set part 0
        dict for {key members} $large {
            if {$key == $kept} continue
            incr part
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part_$part]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set part_net [odb::dbNet_create $block [$net getName]_part_$part]
            $part_net setSigType CLOCK
            [$copy findITerm GCLK] connect $part_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $part_net
            }
            $copy setLocation {*}[dict get $centres $key]
            $copy setPlacementStatus PLACED
            puts [format "clock gate %s: %d registers moved to %s at %.1f %.1f um" [plain_name $gate] \
                [llength $members] [plain_name $copy] {*}[lmap value [dict get $centres $key] {dbu $value}]]
            incr copies
        }
    }
    puts "clock gate copies for distant register groups: $copies"
}
split_clock_gates [um $clock_gate_split_gap] $clock_cluster_size

# Register trees
# The tree builder takes the root from the west edge pin, runs a buffered
# trunk to the centre of the sinks in the band and builds the balanced tree
# from there. Gated branches get their own subtrees below each clock gate,
# and delay buffers balance them against the free branches. Non-default
# rules are left off, since repair_timing after the tree stops on them
# (ODB-0445), and so are dummy loads, which the builder can't place on this
# kit (CTS-0118). Buffer sizes come from the specification's clock structure.
# Left to choose, the builder put sg13g2_buf_16 everywhere, and a full
# max-capacitance derate keeps it from picking the strongest buffer for the
# ends of the gated H-trees.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -sink_buffer_max_cap_derate 1.0 \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Leaf drivers sized for their leaves
# Below the clock gates the builder ends its H-trees on buffers sized for the
# whole gated net, each of which drives a handful of registers. A leaf driver
# whose registers and wire stay within the leaf buffer's reach takes that
# buffer instead.
proc size_clock_leaves {buffer span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set resized 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst getMaster] eq $master} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set sinks 0
        set leaf 1
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            incr sinks
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        if {!$leaf || $sinks == 0 || $sinks > 8} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$reach > $span} continue
        $inst swapMaster $master
        incr resized
    }
    puts "clock leaf drivers resized to $buffer: $resized"
}
size_clock_leaves $clock_leaf_buffer [um $clock_leaf_span]

# Registers at the far end of long clock nets
# Where the registers of a gate spread over a millimetre of the band, an
# H-tree end drives registers up to 1 mm apart, and a few free registers hang
# on a branch net far from the rest. Their clock edges come out slower than
# the target at the slow corner. The registers of such a net are split into
# leaves within the leaf span, by halving the longer side of their box, and
# each leaf away from the driver gets a leaf buffer at its centre.
proc leaf_groups {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || $width + $height <= $span} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [leaf_groups [lrange $sorted $half end] $span]]
}

proc split_long_clock_nets {buffer span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {$driver eq "" || ![llength $sinks]} continue
        lassign [$driver getAvgXY] ok driver_x driver_y
        set index 0
        foreach group [leaf_groups $sinks $span] {
            set xs [lmap sink $group {lindex $sink 1}]
            set ys [lmap sink $group {lindex $sink 2}]
            set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
            set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
            if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $span} continue
            set name [$net getName]_far_$index
            set leaf [odb::dbInst_create $block $master clkbuf_$name]
            set leaf_net [odb::dbNet_create $block clknet_$name]
            $leaf_net setSigType CLOCK
            [$leaf findITerm A] connect $net
            [$leaf findITerm X] connect $leaf_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            $leaf setLocation $centre_x $centre_y
            $leaf setPlacementStatus PLACED
            incr index
            incr added
        }
    }
    puts "leaf buffers for far registers: $added"
}
split_long_clock_nets $clock_leaf_buffer [um $clock_leaf_span]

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

# Clock buffers driving long wires
# A leaf driver whose net still runs to distant leaf buffers, or a gated
# H-tree end over most of a millimetre, gives its registers slow edges. Each
# such driver is made one size stronger until every register clock pin is
# within the tree stage's transition target at the slow corner, which leaves
# room for the routed wires.
proc strengthen_clock_drivers {target} {
    set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    for {set pass 0} {$pass < 3} {incr pass} {
        set drivers {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[get_property $pin slew_max] <= $target} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [dict exists $stronger [[[$iterm getInst] getMaster] getName]]} {
                    dict set drivers [$iterm getInst] 1
                }
            }
        }
        if {![dict size $drivers]} break
        foreach inst [dict keys $drivers] {
            $inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$inst getMaster] getName]]]
        }
        puts "clock drivers made stronger: [dict size $drivers]"
        estimate_parasitics -placement
    }
}
strengthen_clock_drivers $clock_pin_target

# Gated registers against the free ones
# The tree builder balances each clock gate's own clock pin against the
# registers and puts its balancing buffers on the gate tree, so the
# registers behind a gate arrive later by the gate and its subtree: the map
# entries' by up to 0.6 ns at slow in run 021. A balancing buffer whose
# loads reach only gates, and whose gates are all later than the free
# registers by more than the buffer's delay, is taken out of the tree.
proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc gates_below {net} {
    set gates {}
    set free 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master]} {
                dict set gates $inst 1
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                set free 1
            }
        }
    }
    return [list $free [dict keys $gates]]
}

proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $arrival clk_cell slow] * 1e9}]
}

proc balance_gated_registers {tolerance} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk_cell] name pins means
    set free_sum 0.0
    set free_count 0
    set sums {}
    dict for {pin corners} $pins {
        set arrival [expr {[dict get $corners slow] * 1e9}]
        set gate [gate_of [sta::sta_to_db_pin $pin]]
        if {$gate eq ""} {
            set free_sum [expr {$free_sum + $arrival}]
            incr free_count
        } else {
            dict lappend sums $gate $arrival
        }
    }
    set free_mean [expr {$free_sum / $free_count}]
    set lateness {}
    dict for {gate arrivals} $sums {
        dict set lateness $gate [expr {[tcl::mathfunc::max {*}$arrivals] - $free_mean}]
    }

    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        lassign [gates_below [[$inst findITerm X] getNet]] free gates
        if {$free || ![llength $gates]} continue
        set delay [expr {[slow_arrival [plain_name $inst]/X] - [slow_arrival [plain_name $inst]/A]}]
        lappend candidates [list $inst $delay $gates]
    }
    set removed 0
    set saved 0.0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate inst delay gates
        set late [tcl::mathfunc::min {*}[lmap gate $gates {expr {[dict exists $lateness $gate] ? [dict get $lateness $gate] : 0.0}}]]
        if {$late - $delay < $tolerance} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
        if {[llength [$input getITerms]] - 2 + [llength $loads] > 8} continue
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        foreach gate $gates {
            if {[dict exists $lateness $gate]} {
                dict set lateness $gate [expr {[dict get $lateness $gate] - $delay}]
            }
        }
        incr removed
        set saved [expr {$saved + $delay}]
    }
    set worst [tcl::mathfunc::max {*}[dict values $lateness]]
    puts [format "balancing buffers taken off late gates: %d (%.3f ns in all); latest gate now %.3f ns after the free registers' mean of %.3f ns" \
        $removed $saved $worst $free_mean]
    estimate_parasitics -placement
}
balance_gated_registers $clock_gate_tolerance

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

# Registers on port paths near the mean arrival
# Sign-off holds the registers on port paths to 500 ps of the mean clock
# arrival at every corner. The leaves at the ends of the longest branches
# miss that by themselves: in run 022's tree the input registers in the
# north-west corner arrived 0.37 ns after the mean at slow, on leaves that
# hang 1.1 mm from their branch node. Each leaf driver whose port registers
# lie further from the mean than the port tolerance is tried on other nodes
# of its own tree (the free tree, or the subtree of its clock gate) within
# reach, and one size stronger, and keeps the trial that brings its port
# registers nearest the mean without taking any other port register beyond
# the tolerance. A node takes at most 8 loads. The later steps of the stage
# move the registers by a few tens of picoseconds more, so the tolerance is
# below sign-off's limit by more than that.
proc port_register_cells {} {
    set cells {}
    foreach end [find_timing_paths -path_delay max -from [get_ports {in_* pipe*_ready ring_in_* scan_in*}] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
        dict set cells [get_full_name [[get_property $end endpoint] instance]] 1
    }
    foreach end [find_timing_paths -path_delay max -to [all_outputs] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
        dict set cells [get_full_name [[get_property $end startpoint] instance]] 1
    }
    return $cells
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Slow-corner offset from a mean arrival, in ns, of each pin in a list
proc port_offsets {pins mean} {
    sta::worst_slack_cmd max
    return [lmap pin $pins {
        expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_cell slow] * 1e9 - $mean}
    }]
}

proc worst_offset {offsets} {
    if {![llength $offsets]} {
        return 0.0
    }
    return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# Worst offsets of a leaf's own port registers and of all the others
proc leaf_score {leaf_pins other_pins mean} {
    return [list [worst_offset [port_offsets $leaf_pins $mean]] [worst_offset [port_offsets $other_pins $mean]]]
}

proc balance_port_leaves {tolerance reach trials wire_delay} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk_cell] getNet]
    set port_cells [port_register_cells]
    lassign [::clock_arrival::measure clk_cell] name pins means

    # Port register pins grouped by their leaf driver
    set leaves {}
    set all_pins {}
    dict for {pin corners} $pins {
        if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
        lappend all_pins $pin
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend leaves [$driver getInst] $pin
    }
    set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

    # Furthest leaves first
    set mean [expr {[dict get $means slow] * 1e9}]
    set order {}
    foreach leaf [dict keys $leaves] {
        lappend order [list [worst_offset [port_offsets [dict get $leaves $leaf] $mean]] $leaf]
    }
    set moved 0
    set resized 0
    set checked 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
        set leaf [lindex $entry 1]
        set leaf_pins [dict get $leaves $leaf]
        set other_pins {}
        foreach pin $all_pins {
            if {[lsearch -exact $leaf_pins $pin] < 0} {
                lappend other_pins $pin
            }
        }
        # The mean moves by under a picosecond for one leaf, so it is
        # measured once a leaf.
        set mean [dict get [flop_mean_arrival] slow]
        set offsets [port_offsets $leaf_pins $mean]
        set worst [worst_offset $offsets]
        if {$worst <= $tolerance} continue
        incr checked
        set others [worst_offset [port_offsets $other_pins $mean]]
        set others_limit [expr {max($others, $tolerance) + 0.005}]
        set shift [expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2.0}]

        # Nodes of the leaf's own tree: the free tree, or its gate's subtree
        set leaf_input [$leaf findITerm A]
        set home [$leaf_input getNet]
        set home_master [[$leaf getMaster] getName]
        set gate [gate_of $leaf_input]
        if {$gate eq ""} {
            set nodes [clock_tree_nets $root]
        } else {
            set gate_net [[$gate findITerm GCLK] getNet]
            set nodes [clock_tree_nets $gate_net]
            dict set nodes $gate_net [$gate findITerm GCLK]
        }
        set below [clock_tree_nets [[$leaf findITerm X] getNet]]
        dict set below [[$leaf findITerm X] getNet] 1
        set input_arrival [dict get [clock_arrival_at [plain_name $leaf]/A] slow]
        set target [expr {$input_arrival - $shift}]
        lassign [$leaf getLocation] leaf_x leaf_y
        set candidates {}
        dict for {net driver} $nodes {
            if {$net eq $home || [dict exists $below $net]} continue
            if {[input_count $net] >= 8} continue
            lassign [$driver getAvgXY] ok x y
            set distance [dbu [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
            if {$distance > $reach} continue
            set driver_pin [plain_name [$driver getInst]]/[[$driver getMTerm] getName]
            set arrivals [clock_arrival_at $driver_pin]
            if {![dict size $arrivals]} continue
            set guess [expr {[dict get $arrivals slow] + $wire_delay * $distance}]
            lappend candidates [list [expr {abs($guess - $target)}] $net]
        }

        # Trials: each node with the leaf's own size, then the best node with
        # the leaf one size stronger
        set best [list $worst $home $home_master]
        set tried [lrange [lsort -real -index 0 $candidates] 0 [expr {$trials - 1}]]
        foreach candidate $tried {
            set net [lindex $candidate 1]
            $leaf_input disconnect
            $leaf_input connect $net
            estimate_parasitics -placement
            lassign [leaf_score $leaf_pins $other_pins $mean] own rest
            if {$rest <= $others_limit && $own < [lindex $best 0] - 0.01} {
                set best [list $own $net $home_master]
            }
        }
        lassign $best own net master
        $leaf_input disconnect
        $leaf_input connect $net
        if {[dict exists $stronger $home_master]} {
            $leaf swapMaster [[ord::get_db] findMaster [dict get $stronger $home_master]]
            estimate_parasitics -placement
            lassign [leaf_score $leaf_pins $other_pins $mean] own rest
            if {$rest <= $others_limit && $own < [lindex $best 0] - 0.01} {
                set best [list $own $net [dict get $stronger $home_master]]
            }
        }
        lassign $best result net master
        $leaf swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        if {$net ne $home} {
            incr moved
        }
        if {$master ne $home_master} {
            incr resized
        }
        puts [format "port leaf %s (%s): %d port registers, furthest %.3f ns from the mean, now %.3f ns on %s as %s (%d nodes tried)" \
            [plain_name $leaf] $home_master [llength $leaf_pins] $worst $result [$net getName] $master [llength $tried]]
    }
    set final [worst_offset [port_offsets $all_pins [dict get [flop_mean_arrival] slow]]]
    puts [format "port leaves beyond %.3f ns: %d, moved %d, made stronger %d; furthest port register now %.3f ns from the mean" \
        $tolerance $checked $moved $resized $final]
}
balance_port_leaves $port_register_tolerance $port_leaf_reach $port_leaf_trials $port_leaf_wire_delay
strengthen_clock_drivers $clock_pin_target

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

# Transition at the register and SRAM clock pins
set clock_pin_limit 0.15
foreach corner {slow fast} {
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge $scene max 0 4}]]
        incr count
        if {$slew > $clock_pin_limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $report [format "clock pins %-4s worst transition %.3f ns at %s, %d of %d above %.3f ns" $corner $worst \
        $worst_pin $over $count $clock_pin_limit]
}

set port_cells [port_register_cells]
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
