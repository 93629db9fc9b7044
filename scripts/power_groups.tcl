# Power of a routed layout by group, from sign-off's per-instance table
# Usage: openroad -exit scripts/power_groups.tcl (POWER_DB, POWER_SPEF typical, POWER_TABLE)

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Sign-off's table
# Watts per leaf instance at the typical corner with the workload's activity.
# The switching column is that of the instance's output nets.
set table [open $::env(POWER_TABLE)]
gets $table
set power [dict create]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set power $name [list $internal $switching $leakage]
}
close $table

# Clock trees
# Each tree is walked from its port through buffers and clock gates. A
# buffer's level counts the buffers from the port down to it, gates not
# counted, and buffers below a gate are marked gated. Sinks are register,
# gate and SRAM clock pins. Antenna diodes on the tree are loads but not
# sinks.
set buffer_of [dict create]
set gate_of [dict create]
set sink_of [dict create]
set tree_nets {}
foreach clock {clk_cell clk_ring} {
    set root [[$block findBTerm $clock] getNet]
    set pending [list [list $root 0 PORT free]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level driver branch
        set pending [lrange $pending 1 end]
        lappend tree_nets [list $clock $net $driver]
        set sinks 0
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend next [list [[$inst findITerm X] getNet] [expr {$level + 1}] $inst $branch]
            } elseif {[string match sg13g2_slgcp_* $master]} {
                incr sinks
                dict set gate_of $inst $clock
                lappend next [list [[$inst findITerm GCLK] getNet] $level $inst gated]
            } elseif {![string match sg13g2_antenna* $master]} {
                incr sinks
                dict set sink_of $inst "$clock, $branch"
            }
        }
        if {$driver ne "PORT" && ![dict exists $gate_of $driver]} {
            dict set buffer_of $driver [list $clock $level $sinks [llength $next] $branch]
        }
        foreach item $next {
            if {[lindex $item 0] ne "NULL"} {
                lappend pending $item
            }
        }
    }
}

# Trunk
# From the port down to the first net with more than one load, the
# buffer driving that net included
set trunk {}
set net [[$block findBTerm clk_cell] getNet]
while 1 {
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![dict exists $buffer_of $inst]} break
    lappend trunk $inst
    set net [[$inst findITerm X] getNet]
}

# Group of every instance
proc role {inst} {
    global buffer_of trunk
    lassign [dict get $buffer_of $inst] clock level sinks branches branch
    set name [plain_name $inst]
    if {$clock eq "clk_ring"} {
        return "clk_ring tree buffers"
    } elseif {[string match sram_clock_buffer_* $name]} {
        return "SRAM clock branch buffers"
    } elseif {[string match clkbuf_pin* $name]} {
        return "clock-pin buffers (fix stage)"
    } elseif {[string match delaybuf_* $name]} {
        return "delay buffers (balancing)"
    } elseif {$inst in $trunk} {
        return "trunk"
    } elseif {$sinks > 0} {
        return "leaf drivers, $branch"
    }
    return [format "tree level %2d" $level]
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [string map {\\ {}} [get_full_name $cell]] 1
}

set group_of [dict create]
set odd_names {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[dict exists $buffer_of $inst]} {
        set group "clock: [role $inst]"
    } elseif {[dict exists $gate_of $inst]} {
        set group "clock: gates, [dict get $gate_of $inst]"
    } elseif {[[$inst getMaster] isBlock]} {
        set group "SRAM macros"
    } elseif {[string match sg13g2_dlygate* $master] || [string match hold* $name]} {
        set group "hold buffers"
        if {![string match hold* $name]} {
            lappend odd_names "$name ($master)"
        }
    } elseif {[dict exists $registers $name]} {
        set group "registers"
        if {[dict exists $sink_of $inst]} {
            append group ", [dict get $sink_of $inst]"
        }
    } elseif {[string match sg13g2_buf_* $master]} {
        set group "data buffers (repair)"
    } elseif {[regexp {^sg13g2_(fill|decap|antenna|tie)} $master]} {
        set group "filler, tie and antenna cells"
    } else {
        set group "combinational logic"
    }
    dict set group_of $name $group
}

# Sums
proc add {sums key values} {
    upvar $sums table
    if {![dict exists $table $key]} {
        dict set table $key {0 0 0 0}
    }
    lassign [dict get $table $key] count internal switching leakage
    lassign $values add_internal add_switching add_leakage
    dict set table $key [list [incr count] [expr {$internal + $add_internal}] \
        [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}]]
}

set groups [dict create]
set by_master [dict create]
dict for {name group} $group_of {
    if {![dict exists $power $name]} {
        error "$name is not in the power table"
    }
    add groups $group [dict get $power $name]
}
if {[dict size $power] != [dict size $group_of]} {
    error "the power table has [dict size $power] instances, the database [dict size $group_of]"
}
dict for {inst entry} $buffer_of {
    set name [plain_name $inst]
    add by_master "[lindex $entry 0] [[$inst getMaster] getName]" [dict get $power $name]
}

proc print_table {title sums} {
    puts ""
    puts $title
    puts [format "%-44s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
    set all {0 0 0 0}
    foreach key [lsort [dict keys $sums]] {
        lassign [dict get $sums $key] count internal switching leakage
        puts [format "%-44s %7d %9.3f %9.3f %9.4f %9.3f" $key $count \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
            [expr {($internal + $switching + $leakage) * 1e3}]]
        set all [lmap a $all b [list $count $internal $switching $leakage] {expr {$a + $b}}]
    }
    lassign $all count internal switching leakage
    puts [format "%-44s %7d %9.3f %9.3f %9.4f %9.3f" sum $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
        [expr {($internal + $switching + $leakage) * 1e3}]]
    return [expr {$internal + $switching + $leakage}]
}

set total 0.0
dict for {name values} $power {
    set total [expr {$total + [tcl::mathop::+ {*}$values]}]
}
set clock_total 0.0
dict for {group values} $groups {
    if {[string match clock:* $group]} {
        set clock_total [expr {$clock_total + [tcl::mathop::+ {*}[lrange $values 1 3]]}]
    }
}
set grouped [print_table "Power by group (mW)" $groups]
print_table "Clock buffers by master (mW)" $by_master
puts [format "\ntable total %.3f mW, groups %.3f mW, clock groups %.3f mW" \
    [expr {$total * 1e3}] [expr {$grouped * 1e3}] [expr {$clock_total * 1e3}]]
if {abs($grouped - $total) > 1e-9} {
    error "groups do not add up to the table"
}

# Clock net switching by load
# A driver's switching power is 0.5 C V^2 times the net's transition density,
# with C the wire and every load pin, so each net's share is split in
# proportion to its capacitances. The port net has no driving cell and no
# share in the table.
set parts [dict create]
foreach entry $tree_nets {
    lassign $entry clock net driver
    if {$driver eq "PORT"} continue
    set sta_net [sta::find_net [$net getName]]
    set wire [$sta_net wire_capacitance $scene max]
    set capacitance [$sta_net capacitance $scene max]
    set shares [dict create wire $wire]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set load "buffer inputs"
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set load "clock gate inputs"
        } elseif {[[$inst getMaster] isBlock]} {
            set load "SRAM clock pins"
        } elseif {[string match sg13g2_antenna* $master]} {
            set load "antenna diodes"
        } else {
            set load "register clock pins"
        }
        set port [[sta::find_liberty_cell $master] find_liberty_port [[$iterm getMTerm] getName]]
        if {![dict exists $shares $load]} {
            dict set shares $load 0.0
        }
        dict set shares $load [expr {[dict get $shares $load] + [$port capacitance $scene max]}]
    }
    set switching [lindex [dict get $power [plain_name $driver]] 1]

    # The timer takes the larger of the rise and fall sums, and each pin's
    # capacitance here is its larger one, so the pins are scaled to the
    # timer's sum.
    set pins [expr {[tcl::mathop::+ {*}[dict values $shares]] - $wire}]
    set scale [expr {$pins > 0 ? ($capacitance - $wire) / $pins : 0}]
    dict for {load value} $shares {
        if {$load ne "wire"} {
            dict set shares $load [expr {$value * $scale}]
        }
    }
    dict for {load value} $shares {
        set key "$clock $load"
        if {![dict exists $parts $key]} {
            dict set parts $key {0 0}
        }
        lassign [dict get $parts $key] power_sum cap_sum
        dict set parts $key [list [expr {$power_sum + $switching * $value / $capacitance}] [expr {$cap_sum + $value}]]
    }
}
puts "\nClock net switching by load (mW, pF)"
foreach key [lsort [dict keys $parts]] {
    lassign [dict get $parts $key] share capacitance
    puts [format "%-44s %9.3f %9.3f" $key [expr {$share * 1e3}] [expr {$capacitance * 1e12}]]
}

# Tree shape
puts "\nClock buffers by level and master"
set shape [dict create]
dict for {inst entry} $buffer_of {
    lassign $entry clock level sinks branches branch
    dict incr shape [format "%-8s level %2d %-5s %-14s %s" $clock $level $branch [[$inst getMaster] getName] [role $inst]]
}
foreach key [lsort [dict keys $shape]] {
    puts [format "%-76s %5d" $key [dict get $shape $key]]
}

puts "\nSinks per leaf driver"
set fanout [dict create]
dict for {inst entry} $buffer_of {
    lassign $entry clock level sinks branches branch
    if {$sinks == 0} continue
    dict incr fanout [format "%-8s %-32s %2d sinks, %d buffers" $clock [role $inst] $sinks $branches]
}
foreach key [lsort [dict keys $fanout]] {
    puts [format "%-70s %5d" $key [dict get $fanout $key]]
}
puts "trunk: [llength $trunk] buffers, [lmap inst $trunk {plain_name $inst}]"
if {[llength $odd_names]} {
    puts "delay cells in the hold group without a hold name: [join $odd_names {, }]"
}
