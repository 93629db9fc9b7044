# Holds the final layout to the targets that the sign-off command does not measure.
# Usage: openroad -no_init -no_splash -exit -threads 2 scripts/check_targets.tcl
# (FLOW_DIR, SCRIPTS, PLATFORM_DIR in the environment; CHECK_DB names the layout,
# START_DB the floorplan, CHECK_DAMAGE a script that spoils the layout first).

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl
# util.tcl asks for eight threads, which this check has no use for.
set_thread_count 2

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

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_size {block box} {
    return [format "%.2f x %.2f um" [microns $block [$box dx]] [microns $block [$box dy]]]
}

# Floorplan database
set start_database [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$::env(FLOW_DIR)/floorplan.odb"}]
set start [odb::dbDatabase_create]
odb::read_db $start $start_database
set start_block [[$start getChip] getBlock]

# Final database
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_DIR)/final.odb"}]
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}
puts "layout $database, floorplan $start_database"

# Starting utilization
# The core is sized for 52% of the macros and the synthesized cells, before
# the scan swap at the floorplan, so every scan flop counts at the area of
# the plain flop that synthesis gave.
set start_core [$start_block getCoreArea]
set start_area 0.0
set missing_twins {}
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^sg13g2_sdf} [$master getName] sg13g2_df twin_name]} {
        set twin [$start findMaster $twin_name]
        if {$twin eq "NULL"} {
            dict set missing_twins [$master getName] 1
            continue
        }
        set master $twin
    }
    set start_area [expr {$start_area + [microns $start_block [$master getWidth]] * [microns $start_block [$master getHeight]]}]
}
set start_core_area [expr {[microns $start_block [$start_core dx]] * [microns $start_block [$start_core dy]]}]
set start_utilization [expr {100.0 * $start_area / $start_core_area}]
check [expr {![dict size $missing_twins] && abs($start_utilization - 100.0 * $utilization) <= 1.0}] \
    [format "starting utilization %.1f%% (%.0f%% within a point), macros and synthesized cells %.0f um2 over %.0f um2%s" \
        $start_utilization [expr {100.0 * $utilization}] $start_area $start_core_area \
        [expr {[dict size $missing_twins] ? ", no plain flop for [dict keys $missing_twins]" : ""}]]

# Final utilization
# Scan, the clock trees, repair and the antenna diodes grow the cells by
# about 40%, to near 56%. The ceiling is the placement check's 62%, which
# leaves the timing ECO room to resize and buffer.
set final_ceiling 62.0
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set final_utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
check [expr {$final_utilization >= $start_utilization - 1.0 && $final_utilization <= $final_ceiling}] \
    [format "final utilization %.1f%% (%.0f%% at most), %d cells of %.0f um2 and macros of %.0f um2, fill aside" \
        $final_utilization $final_ceiling $cells $cell_area $macro_area]

# Outline
# The long edges face the equalizer and the time deinterleaver, north and
# south. The outline is frozen at the floorplan.
set die [$block getDieArea]
set start_die [$start_block getDieArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
check [expr {$ratio >= 0.9 * $aspect && $ratio <= 1.1 * $aspect}] \
    [format "core %s, die %s, aspect %.2f:1 (%.1f:1 within 10%%), long edges north and south" \
        [box_size $block $core] [box_size $block $die] $ratio $aspect]
set same_core [expr {[$core xMin] == [$start_core xMin] && [$core yMin] == [$start_core yMin] \
    && [$core xMax] == [$start_core xMax] && [$core yMax] == [$start_core yMax]}]
set same_die [expr {[$die xMin] == [$start_die xMin] && [$die yMin] == [$start_die yMin] \
    && [$die xMax] == [$start_die xMax] && [$die yMax] == [$start_die yMax]}]
check [expr {$same_core && $same_die}] \
    "core and die as at the floorplan ([box_size $start_block $start_core], [box_size $start_block $start_die])"

# Pin sides and layers
set west_ports {^(ring_|scan_|clk_cell$|clk_ring$|rst_cell_n$|rst_ring_n$|test_mode$)}
set west_third [expr {[$die xMin] + [$die dx] / 3}]
set east_third [expr {[$die xMax] - [$die dx] / 3}]
set wrong_side {}
set wrong_layer {}
set east_pins {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {[regexp {^in_} $name]} {
        set side north
    } elseif {[regexp {^pipe[0-3]_} $name]} {
        set side south
    } elseif {[regexp $west_ports $name]} {
        set side west
    } elseif {$supply} {
        set side ""
    } else {
        lappend wrong_side "$name (no edge)"
        continue
    }
    if {!$supply} {
        incr signal_ports
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes] && !$supply} {
        lappend wrong_side "$name (no pin shape)"
    }
    foreach box $boxes {
        if {[$box xMax] >= [$die xMax]} {
            lappend east_pins $name
        }
        if {$side eq ""} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        switch $side {
            north {
                set ok [expr {[$box yMax] >= [$die yMax] && $x <= $west_third}]
                set layer $north_layer
            }
            south {
                set ok [expr {[$box yMin] <= [$die yMin] && $x >= $east_third}]
                set layer $south_layer
            }
            west {
                set ok [expr {[$box xMin] <= [$die xMin]}]
                set layer $west_layer
            }
        }
        if {!$ok} {
            lappend wrong_side $name
        }
        if {[[$box getTechLayer] getName] ne $layer} {
            lappend wrong_layer "$name on [[$box getTechLayer] getName]"
        }
    }
}
check [expr {![llength $wrong_side]}] \
    "$signal_ports ports on their edges: in_* north west third, pipe* south east third, ring, clocks, resets and scan west ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
check [expr {![llength $east_pins]}] "no pin on the east edge ([llength $east_pins]: [lrange $east_pins 0 4])"
set low [[[ord::get_db_tech] findLayer $min_signal_layer] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
set edge_levels [lmap layer [list $north_layer $south_layer $west_layer] {[[ord::get_db_tech] findLayer $layer] getRoutingLevel}]
check [expr {![llength $wrong_layer] && [tcl::mathfunc::min {*}$edge_levels] >= $low && [tcl::mathfunc::max {*}$edge_levels] <= $high}] \
    "signal pins on $north_layer north, $south_layer south, $west_layer west, within $min_signal_layer to $max_signal_layer ([llength $wrong_layer] off: [lrange $wrong_layer 0 4])"

# Nothing on TopMetal2
# TopMetal2 belongs to the chip. The sign-off routing check already holds
# nets, ports and supply wires to their top layers, so this counts what it
# doesn't see: obstructions and fill of the block, and what the cells' and
# the SRAM's LEF views draw there. The GDS is measured on its own.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
proc via_reaches {via layer} {
    return [expr {[$via getTopLayer] eq $layer}]
}
set on_top [dict create obstructions 0 fill 0 masters 0]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $top_layer} {
        dict incr on_top obstructions
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $top_layer} {
        dict incr on_top fill
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
set sram_layers {}
foreach master [dict keys $masters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
            set reaches [via_reaches [$box getTechVia] $top_layer]
        } else {
            set reaches [expr {$layer eq $top_layer}]
        }
        if {$reaches} {
            dict incr on_top masters
        }
        if {[$master isBlock] && $layer ne "NULL"} {
            dict set sram_layers [$layer getName] 1
        }
    }
}
set shapes [tcl::mathop::+ {*}[dict values $on_top]]
check [expr {$shapes == 0}] "nothing on TopMetal2 ($shapes shapes: [join [lmap {kind count} $on_top {format "%s %d" $kind $count}] {, }])"
puts "  the SRAM's LEF view draws on [join [lsort [dict keys $sram_layers]] {, }]"

# Read latency
# A read starts at the edge at which an SRAM samples its address, and
# A_DOUT changes after that edge, so the latency in cycles is the number of
# registers between A_DOUT and a port. The walk runs forward from every
# A_DOUT pin through logic, enters a register only at D (scan data and
# clock gates carry no read data) and leaves at Q. A register's hold loop
# to its own D adds no stage. The FIFO words stand side by side between the
# bank-mux register and the output register, so a path through a full FIFO
# crosses as many registers as one through an empty FIFO, and every path
# should count 4: read register, bank-mux register, FIFO word and output
# register. The valid, layer and last bits come from the pipe mask that
# travels beside the read in fdi_demux, so only the 32 cell bits of each
# pipe lie on these paths.
set latency_cap 5
set latency_expected 4
set kinds {}
proc cell_kind {master} {
    global kinds
    if {![dict exists $kinds $master]} {
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs [$mterm getName]
            }
        }
        if {[$master isBlock]} {
            set kind macro
        } elseif {"GCLK" in $outputs} {
            set kind gate
        } elseif {[$master isSequential]} {
            set kind [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" ? "register" : "other"}]
        } else {
            set kind logic
        }
        dict set kinds $master $kind
    }
    return [dict get $kinds $master]
}

# Registers and output ports that a set of nets reaches through logic
proc cone {nets} {
    global odd_cells
    set registers {}
    set ports {}
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    dict set ports [$bterm getName] 1
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                switch [cell_kind [$inst getMaster]] {
                    logic {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                    register {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            dict set registers $inst 1
                        }
                    }
                    other {
                        dict set odd_cells [$inst getName] 1
                    }
                }
            }
        }
        set nets $next
    }
    return [list [dict keys $registers] [dict keys $ports]]
}

proc register_cone {register} {
    global register_cones
    if {![dict exists $register_cones $register]} {
        set nets {}
        foreach iterm [$register getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        dict set register_cones $register [cone $nets]
    }
    return [dict get $register_cones $register]
}

# Most and fewest registers from a register to an output port, and the
# ports that it reaches
proc stages {register} {
    global longest shortest reach successor on_path loops
    if {[dict exists $longest $register]} {
        return
    }
    if {[dict exists $on_path $register]} {
        dict set loops $register 1
        return
    }
    dict set on_path $register 1
    lassign [register_cone $register] registers ports
    set most [expr {[llength $ports] ? 1 : -1}]
    set fewest [expr {[llength $ports] ? 1 : 1e9}]
    set after [lindex $ports 0]
    set reached {}
    foreach port $ports {
        dict set reached $port 1
    }
    foreach next $registers {
        if {$next eq $register} continue
        stages $next
        if {![dict exists $longest $next] || [dict get $longest $next] < 0} continue
        if {1 + [dict get $longest $next] > $most} {
            set most [expr {1 + [dict get $longest $next]}]
            set after $next
        }
        set fewest [expr {min($fewest, 1 + [dict get $shortest $next])}]
        foreach port [dict get $reach $next] {
            dict set reached $port 1
        }
    }
    dict unset on_path $register
    dict set longest $register $most
    dict set shortest $register $fewest
    dict set reach $register [dict keys $reached]
    dict set successor $register $after
}

set register_cones {}
set longest {}
set shortest {}
set reach {}
set successor {}
set on_path {}
set loops {}
set odd_cells {}
set latency_min 1e9
set latency_max -1
set data_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^pipe[0-3]_data\[([0-9]+)\]$} [$bterm getName] -> bit] && $bit < 32} {
        lappend data_ports [$bterm getName]
    }
}
set short_banks {}
foreach bank [sram_banks] {
    set nets {}
    foreach iterm [$bank getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    lassign [cone $nets] registers ports
    set bank_min [expr {[llength $ports] ? 0 : 1e9}]
    set bank_max [expr {[llength $ports] ? 0 : -1}]
    set first ""
    set reached $ports
    foreach register $registers {
        stages $register
        if {![dict exists $longest $register] || [dict get $longest $register] < 0} continue
        set bank_min [expr {min($bank_min, [dict get $shortest $register])}]
        if {[dict get $longest $register] > $bank_max} {
            set bank_max [dict get $longest $register]
            set first $register
        }
        lappend reached {*}[dict get $reach $register]
    }
    set missing 0
    foreach port $data_ports {
        if {$port ni $reached} {
            incr missing
        }
    }
    puts [format "  %s: %d A_DOUT nets, latency %s to %s cycles, %d of %d pipe data bits reached" \
        [plain_name $bank] [llength $nets] $bank_min $bank_max [expr {[llength $data_ports] - $missing}] [llength $data_ports]]
    set path {}
    for {set step $first} {[dict exists $successor $step] && [llength $path] < 16} {set step [dict get $successor $step]} {
        lappend path [plain_name $step]
    }
    puts "    longest: [join [concat $path [list $step]] { > }]"
    if {$missing || $bank_max < 0} {
        lappend short_banks [plain_name $bank]
    }
    set latency_min [expr {min($latency_min, $bank_min)}]
    set latency_max [expr {max($latency_max, $bank_max)}]
}
check [expr {![llength $short_banks] && ![dict size $loops] && ![dict size $odd_cells]}] \
    "read data of every bank reaches all [llength $data_ports] pipe data bits, through registers without loops ([llength $short_banks] banks short, [dict size $loops] loops, [dict size $odd_cells] other sequential cells)"
check [expr {$latency_max >= 0 && $latency_max <= $latency_cap}] \
    "read latency to the pipe port at most $latency_cap cycles (longest $latency_max, shortest $latency_min)"
check [expr {$latency_min == $latency_expected && $latency_max == $latency_expected}] \
    "read latency to the pipe port $latency_expected cycles on every path (from $latency_min to $latency_max)"

puts "targets check: $failures failures"
if {$failures} {
    exit 1
}
