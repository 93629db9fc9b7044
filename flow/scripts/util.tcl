# Shared setup for the flow's own stages

# Eight threads in every session, so that placement and repair repeat exactly
set_thread_count 8

set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist

# The SRAM views are the flow's copies with the output load limit in picofarads.
proc read_corners {} {
    global platform sram_master
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $::env(FLOW_DIR)/views/${sram_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $::env(FLOW_DIR)/views/${sram_master}_fast_1p32V_m55C.lib
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

# The SRAM instances in bank order. The bank index is the first number after
# "bank" in the instance name (u_bank_3.u_sram... or g_bank[3].u_bank...).
proc sram_banks {} {
    global sram_master
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
            error "SRAM [$inst getName] has no bank index in its name"
        }
        lappend banks [list $index $inst]
    }
    set banks [lsort -integer -index 0 $banks]
    if {[llength $banks] != 8 || [lsort -unique [lmap bank $banks {lindex $bank 0}]] ne {0 1 2 3 4 5 6 7}} {
        error "expected SRAM banks 0 to 7, found [lmap bank $banks {lindex $bank 0}]"
    }
    return [lmap bank $banks {lindex $bank 1}]
}

proc stage_done {name} {
    write_db $::env(FLOW_DIR)/$name.odb
    puts "wrote $::env(FLOW_DIR)/$name.odb"
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Cells that belong in the channel of a macro pair: those named under either
# bank, and those on nets that reach only the pair's macro pins.
proc channel_cells {even odd} {
    set pair [list $even $odd]
    set prefixes {}
    foreach macro $pair {
        if {![regexp {^(.*?bank\D*\d+[^.]*)\.} [plain_name $macro] -> prefix]} {
            error "no bank prefix in [plain_name $macro]"
        }
        lappend prefixes "$prefix."
    }
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                dict set members $inst 1
            }
        }
    }
    foreach macro $pair {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set cells {}
            set private 1
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst in $pair} continue
                if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                    lappend cells $inst
                } else {
                    set private 0
                }
            }
            if {$private} {
                foreach inst $cells {
                    dict set members $inst 1
                }
            }
        }
    }
    return [dict keys $members]
}

# The module of every standard cell, by the first part of its instance name.
# Flat synthesis keeps module names only on registers and a few named cells,
# so an unnamed gate takes the module of its neighbours when every named or
# already labelled cell that it shares a net with has that one module. Nets of
# more than fanout_limit pins (clocks, resets, scan enable, broadcasts) take
# no part. Cells of a group keep the group's name.
proc cell_modules {{fanout_limit 24} {passes 12}} {
    set block [ord::get_db_block]
    set label {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set label $inst macro
        } elseif {[$inst getGroup] ne "NULL"} {
            dict set label $inst "group [[$inst getGroup] getName]"
        } else {
            set parts [split [plain_name $inst] .]
            if {[llength $parts] > 1} {
                dict set label $inst [lindex $parts 0]
            }
        }
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $label $inst]} continue
            set seen {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $label $neighbour]} {
                        dict set seen [dict get $label $neighbour] 1
                    }
                }
            }
            if {[dict size $seen] == 1} {
                lappend joined $inst [lindex [dict keys $seen] 0]
            }
        }
        if {![llength $joined]} break
        foreach {inst module} $joined {
            dict set label $inst $module
        }
    }
    return $label
}

# Cells whose module matches one of patterns (glob)
proc module_cells {modules patterns} {
    set members {}
    dict for {inst module} $modules {
        foreach pattern $patterns {
            if {[string match $pattern $module]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# Legalizes after a repair. Repair puts buffers along their nets, also over
# the SRAMs and between their backs, up to 780 um from the nearest free row.
# A cell over an SRAM near its pin edge goes sideways into the channel, since
# it usually drives or reads those pins. Any other cell over the macro row
# outside the channels is moved straight down to just below the row, so the
# legalizer only has a short way to go. A cell that then lies inside a fence
# serves that fence's own nets and joins its group, since the legalizer would
# otherwise push it out.
proc legalize_repaired {} {
    global macro_halo row_height
    set block [ord::get_db_block]
    set banks [sram_banks]
    set halo [um $macro_halo]
    set row_bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
    set row_west [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
    set landing [expr {$row_bottom - [um [expr {$macro_halo + 2 * $row_height}]]}]
    set pin_edge_reach [um 100]

    # Channels between the pairs' pin edges
    set channels {}
    foreach {even odd} $banks {
        lappend channels [list [expr {[[$even getBBox] xMax] + $halo}] [expr {[[$odd getBBox] xMin] - $halo}]]
    }

    set sideways 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $row_bottom - $halo} continue
        if {[$box xMax] < $row_west - $halo} continue
        set in_channel 0
        foreach channel $channels {
            lassign $channel west east
            if {[$box xMin] >= $west && [$box xMax] <= $east} {
                set in_channel 1
            }
        }
        if {$in_channel} continue

        set x ""
        foreach bank $banks {
            set macro [$bank getBBox]
            if {[$box xMax] <= [$macro xMin] - $halo || [$box xMin] >= [$macro xMax] + $halo} continue
            if {[$bank getOrient] eq "R90" && [$macro xMax] - [$box xMin] < $pin_edge_reach} {
                set x [expr {[$macro xMax] + $halo}]
            } elseif {[$bank getOrient] eq "R270" && [$box xMax] - [$macro xMin] < $pin_edge_reach} {
                set x [expr {[$macro xMin] - $halo - [$box getDX]}]
            }
        }
        if {$x ne ""} {
            $inst setLocation $x [$box yMin]
            incr sideways
        } else {
            $inst setLocation [$box xMin] $landing
            incr moved
        }
    }

    set joined 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
                set bbox [$inst getBBox]
                set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "cells moved into a channel: $sideways, moved off the macro row: $moved, joined a fence: $joined"

    detailed_placement -max_displacement {1000 500}
}

# Setup WNS and TNS at the slow corner for each path group, and the worst
# paths of each, into a report file. The SRAM read and write paths and the
# port paths get groups of their own.
proc report_path_groups {file} {
    global sram_master
    set macros [get_cells -filter "ref_name == $sram_master" *]
    group_path -name sram_read -from $macros
    group_path -name sram_write -to $macros
    group_path -name inputs -from [all_inputs -no_clocks]
    group_path -name outputs -to [all_outputs]

    set stream [open $file w]
    set lines {}
    foreach group [lsort [sta::path_group_names]] {
        set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30 -scenes slow]
        if {![llength $ends]} continue
        set worst 1e30
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [$end slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        lappend lines [format "%-12s %6d endpoints  WNS %8.3f ns  TNS %10.3f ns  %6d failing" \
            $group [llength $ends] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
    }
    set summary [join $lines \n]
    puts "setup at the slow corner by path group\n$summary"
    puts $stream "setup at the slow corner by path group\n$summary\n"
    close $stream
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "hold WNS (all corners) %.3f ns" $hold]
    report_worst_slack -min -digits 3 >> $file
    foreach group [lsort [sta::path_group_names]] {
        report_checks -path_delay max -path_group [list $group] -scenes slow -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $file
    }
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
}
