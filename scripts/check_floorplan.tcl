# Holds a placed database to the floorplan and scan targets.
# Usage: openroad -exit scripts/check_floorplan.tcl (FLOW_DIR, SCRIPTS, PLATFORM_DIR
# in the environment; CHECK_DB names another database, CHECK_DAMAGE a script
# that spoils the design first, to see the check fail).

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl
source $::env(SCRIPTS)/scan_insert.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_DIR)/place.odb"}]
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

set failures 0
proc check {condition message} {
    global failures
    if {$condition} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# Outline and utilization
set core [$block getCoreArea]
set core_width [dbu [$core dx]]
set core_height [dbu [$core dy]]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]
set die [$block getDieArea]
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [um $die_width] && [$die yMax] == [um $die_height] \
    && [$core xMin] == [um $core_margin_x] && [$core yMin] == [um $core_margin_y] \
    && [$core xMax] == [um [expr {$die_width - $core_margin_x}]] && [$core yMax] == [um [expr {$die_height - $core_margin_y}]]}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um (fixed outline %.2f x %.2f um)" [dbu [$die dx]] [dbu [$die dy]] \
        $core_width $core_height $die_width $die_height]
set ratio [expr {$core_width / $core_height}]
check [expr {$ratio >= 3.6 && $ratio <= 4.4}] [format "core %.1f x %.1f um, aspect %.2f:1 (3.6 to 4.4)" $core_width $core_height $ratio]
# The core is sized for 52% of macros and synthesized cells. Scan, buffers
# and repair add to the cells, so a placed design may lie up to 62%.
check [expr {$placed >= $utilization - 0.02 && $placed <= 0.62}] \
    [format "utilization %.1f%% of the core (%.0f%% at the start, 62%% at most)" [expr {100 * $placed}] [expr {100 * $utilization}]]

# Macro row
set banks [sram_banks]
set top [$core yMax]
set previous_east ""
set index 0
foreach inst $banks {
    set box [$inst getBBox]
    set name [plain_name $inst]
    set want [expr {$index % 2 ? "R270" : "R90"}]
    check [expr {[$inst getOrient] eq $want}] "$name orientation [$inst getOrient] (want $want)"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    check [expr {[$box yMax] <= $top && [$box yMax] > $top - [um $row_height] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] \
        "$name against the north edge of the core"
    check [expr {[$box xMin] % [um $site_width] == [$core xMin] % [um $site_width]}] "$name on the site grid"

    # Which side its signal pins face
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    set facing [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
    set want_facing [expr {$index % 2 ? "west" : "east"}]
    check [expr {$facing eq $want_facing}] "$name pins face $facing (want $want_facing)"

    if {$previous_east ne ""} {
        set gap [dbu [expr {[$box xMin] - $previous_east}]]
        if {$index % 2} {
            check [expr {$gap >= $channel - 1 && $gap <= $channel + 1}] [format "channel before %s is %.2f um (%.0f)" $name $gap $channel]
        } else {
            check [expr {$gap >= 0 && $gap <= $back_gap + 1}] [format "backs before %s are %.2f um apart (at most %.2f)" $name $gap $back_gap]
        }
    }
    set previous_east [$box xMax]
    incr index
}

# Keep-outs
# No cell may sit on a macro, between the backs of two pairs, or in a
# channel unless it belongs to that channel's group.
set macro_boxes [lmap inst $banks {$inst getBBox}]
set channel_boxes {}
foreach region [$block getRegions] {
    if {![string match channel_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend channel_boxes [list $region $box]
    }
}
check [expr {[llength $channel_boxes] == 4}] "four channel fences ([llength $channel_boxes])"

set on_macro 0
set between_backs 0
set intruders 0
set fenced 0
set back_boxes {}
foreach {left right} [lrange $banks 1 end-1] {
    lappend back_boxes [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] $top]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            incr on_macro
        }
    }
    foreach back $back_boxes {
        lassign $back x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1} {
            incr between_backs
        }
    }
    set group [$inst getGroup]
    foreach entry $channel_boxes {
        lassign $entry region fence
        if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
            if {$group eq "NULL" || [$group getRegion] ne $region} {
                incr intruders
            } else {
                incr fenced
            }
        }
    }
}
check [expr {$on_macro == 0}] "no cell on a macro ($on_macro)"
check [expr {$between_backs == 0}] "no cell between the backs of two pairs ($between_backs)"
check [expr {$intruders == 0}] "channels hold only their own cells ($intruders others, $fenced own)"
check [expr {$fenced > 0}] "channels hold their pairs' cells ($fenced)"

# clk_ring registers in the west end
# The ring slave's cells are held in a strip along the west edge beside the
# ring pins, and every clk_ring register (the ring's reset synchronizer just
# south of the strip too) must lie in the west end column. Before the tree is
# built their clock pins sit on the clk_ring net itself.
set strip [$block findRegion ring_slave]
check [expr {$strip ne "NULL"}] "ring slave strip exists"
set west_limit [expr {[$core xMin] + [um $west_end]}]
set ring_registers 0
set outside 0
set in_strip 0
foreach iterm [[$block findNet clk_ring] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    incr ring_registers
    set box [$inst getBBox]
    if {[$box xMax] > $west_limit} {
        incr outside
    }
    if {$strip ne "NULL" && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "ring_slave"} {
        incr in_strip
    }
}
check [expr {$ring_registers > 0 && $outside == 0}] [format "clk_ring registers in the west end, x up to %.1f um (%d of %d outside, %d in the ring slave strip)" \
    [dbu $west_limit] $outside $ring_registers $in_strip]

# Pins
set die [$block getDieArea]
set west_third [expr {[$die xMin] + [$die dx] / 3}]
set east_third [expr {[$die xMax] - [$die dx] / 3}]
set wrong_side 0
set wrong_layer 0
set east_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set level [[$box getTechLayer] getRoutingLevel]
            set low [[[ord::get_db_tech] findLayer $min_signal_layer] getRoutingLevel]
            set high [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
            if {$level < $low || $level > $high} {
                puts "  $name on $layer"
                incr wrong_layer
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box xMax] >= [$die xMax]} {
                incr east_pins
            }
            if {[string match in_* $name]} {
                set ok [expr {[$box yMax] >= [$die yMax] && $x <= $west_third}]
            } elseif {[regexp {^pipe[0-3]_} $name]} {
                set ok [expr {[$box yMin] <= [$die yMin] && $x >= $east_third}]
            } else {
                set ok [expr {[$box xMin] <= [$die xMin]}]
            }
            if {!$ok} {
                puts "  $name at [dbu $x] um is off its edge"
                incr wrong_side
            }
        }
    }
}
check [expr {$wrong_side == 0}] "every pin on its edge: in_* north west third, pipe* south east third, others west ($wrong_side off)"
check [expr {$east_pins == 0}] "no pin on the east edge ($east_pins)"
check [expr {$wrong_layer == 0}] "signal pins on $min_signal_layer to $max_signal_layer ($wrong_layer off)"

# Routing layers
set top_metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal
            }
        }
    }
}
check [expr {$top_metal == 0}] "nothing on TopMetal2 ($top_metal shapes)"
set high [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $high} {
            incr high_wires
        }
    }
}
check [expr {$max_signal_layer eq "Metal5" && $high_wires == 0}] "signal routing ends at $max_signal_layer ($high_wires shapes above)"

# Scan chains
# A chain is followed from scan_in through SCD and Q, across any buffers
# that repair put on the way, to scan_out.
proc buffered_loads {net} {
    set loads {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate)} $master] && [$inst findITerm X] ne "NULL"} {
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} {
                        lappend next_nets $out
                    }
                } else {
                    lappend loads $iterm
                }
            }
            foreach bterm [$current getBTerms] {
                lappend loads $bterm
            }
        }
        set nets $next_nets
    }
    return $loads
}

set flops [scan_flops]
set seen {}
for {set index 0} {$index <= $ring_chain} {incr index} {
    set net [port_net "scan_in\[$index\]"]
    set length 0
    set clocks {}
    set first ""
    set last ""
    set xs {}
    while {1} {
        set next ""
        foreach load [buffered_loads $net] {
            if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD" && ![dict exists $seen [$load getInst]]} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} break
        dict set seen $next 1
        dict set clocks [clock_root $next] 1
        lappend xs [dbu [[$next getBBox] xMin]]
        incr length
        if {$first eq ""} {
            set first $next
        }
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set want_clock [expr {$index == $ring_chain ? "clk_ring" : "clk_cell"}]
    set reaches_out 0
    if {$last ne ""} {
        foreach load [buffered_loads [[$last findITerm Q] getNet]] {
            if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$index\]"} {
                set reaches_out 1
            }
        }
    }
    # A chain must not end on a synchronizer's first stage: the last flop's
    # data may not come from a flop of the other clock, and its Q may not
    # feed only the D of one other flop (as in a reset synchronizer).
    set ends_on_first_stage 0
    if {$last ne ""} {
        set data_loads {}
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
                lappend data_loads $iterm
            }
        }
        if {[llength $data_loads] == 1 && [[[lindex $data_loads 0] getMTerm] getName] eq "D"
                && [clock_root [[lindex $data_loads 0] getInst]] eq $want_clock} {
            set ends_on_first_stage 1
        }
        set data [[$last findITerm D] getNet]
        if {$data ne "NULL"} {
            foreach iterm [$data getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL" && [clock_root [$iterm getInst]] ne $want_clock} {
                    set ends_on_first_stage 1
                }
            }
        }
    }
    set ok [expr {$length > 0 && [dict keys $clocks] eq $want_clock && $reaches_out && !$ends_on_first_stage}]
    check $ok "chain $index: $length flops on [dict keys $clocks] (want $want_clock), reaches scan_out\[$index\] $reaches_out, ends on a first stage $ends_on_first_stage"

    # The chain is folded: it runs east and comes back, so both ends lie in
    # the west half of its own flops, on the side of the scan pins.
    if {$first ne "" && $last ne ""} {
        set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
        set first_x [dbu [[$first getBBox] xMin]]
        set last_x [dbu [[$last getBBox] xMin]]
        check [expr {$first_x <= $middle && $last_x <= $middle}] \
            [format "chain %d is folded: starts at x %.1f um and ends at x %.1f um, its median flop at %.1f um" $index $first_x $last_x $middle]
    }
}
check [expr {[dict size $seen] == [llength $flops]}] "chains cover every scan flop ([dict size $seen] of [llength $flops])"
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
        incr plain
    }
}
check [expr {$plain == 0}] "no flop without scan ($plain)"

puts "floorplan check: $failures failures"
if {$failures} {
    exit 1
}
