# Reads one set of hand-off views back in fresh sessions and holds each
# timing model to the block's own port timing at its corner.
# Usage: openroad -no_init -no_splash -exit -threads 4 scripts/check_views.tcl
# (PLATFORM_DIR in the environment, VIEWS_DIR the hand-off folder, VIEWS_WORK
# a folder for the sessions' logs and figures, VIEWS_DB the database that the
# views were written from and VIEWS_SIGNOFF the sign-off report on it)

# Tolerances on port timing
# The model holds a clock port's net as one capacitance (0.19 pF on
# clk_cell), so the specification's driver (sg13g2_buf_4) reaches the
# model's clock pin at another time than the block's own tree, and every
# port of that clock moves by the same amount. On the databases of runs 008
# and 009 the model's clk_cell pin reads 49 ps late at the slow corner and
# 24 ps at the fast one. That offset is held to clock_offset, 0.5% of the
# clk_cell period. Each port's own figure, less its clock's offset, is held
# to tolerance. The data ports' nets, seen the same way, and the single
# setup and hold values cost up to 11 ps there. A model with the driver
# counted twice, without the block's on-chip variation or with the slow
# corner's delays at the fast one is 0.2 to 2.5 ns off.
set clock_offset 0.060
set tolerance 0.015

# Each hand-off SDC, read alone on its database with the corner's SPEF, must
# give sign-off's worst output setup and hold slack. On the databases of run
# 017 they agree within 0.5 ps, which is the report's rounding to five digits
# at 18 ns. A budget counted from the wrong clock arrival is off by the early
# to late spread of the tree (0.15 ns at fast) or more.
set signoff_tolerance 0.005

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set feed_points [file normalize [file dirname [info script]]/../signoff/bloater_fdi.power.toml]
set platform $::env(PLATFORM_DIR)
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "all"}]
set corners {slow fast}
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc absent {names found} {
    set result {}
    foreach name $names {
        if {![dict exists $found $name]} {
            lappend result $name
        }
    }
    return $result
}

proc listed {names} {
    return [expr {[llength $names] ? ": [join [lrange $names 0 9] {, }]" : ""}]
}

proc finite {value} {
    return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

# Ports of the netlist's top module: name {direction msb lsb}
proc netlist_ports {file} {
    set ports {}
    set inside 0
    foreach line [split [read_text $file] \n] {
        if {[regexp {^module bloater_fdi\M} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
            dict set ports $name [list $direction $msb $lsb]
        } elseif {$inside && [regexp {^\s*(wire|endmodule|\S+\s+\S+\s*\()} $line]} {
            break
        }
    }
    return $ports
}

# Every port and clock that a constraint file names: {ports} {clocks}
proc sdc_names {file} {
    set text [read_text $file]
    set ports [lsort -unique [regexp -all -inline {get_ports \{[^\}]+\}} $text]]
    set clocks [lsort -unique [regexp -all -inline {get_clocks \{[^\}]+\}} $text]]
    return [list [lmap item $ports {string range $item 11 end-1}] [lmap item $clocks {string range $item 12 end-1}]]
}

# Clocks, constraint names and port slacks of a linked design with its constraints
proc timing_figures {sdc} {
    set figures {}
    foreach clock [all_clocks] {
        dict set figures clocks [get_name $clock] [lmap source [get_property $clock sources] {get_full_name $source}]
    }
    lassign [sdc_names $sdc] ports clocks
    set unknown {}
    foreach name $ports {
        if {![llength [get_ports -quiet $name]]} {
            lappend unknown $name
        }
    }
    foreach name $clocks {
        if {![llength [get_clocks -quiet $name]]} {
            lappend unknown $name
        }
    }
    dict set figures unknown $unknown
    foreach port [get_ports *] {
        set name [get_full_name $port]
        dict set figures ports $name [get_property $port direction]
    }
    return $figures
}

proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set values {}
        foreach figure {max_rise max_fall min_rise min_fall} {
            lappend values [get_property $port slack_$figure]
        }
        dict set slacks [get_full_name $port] $values
    }
    return $slacks
}

# Sessions
# The two clocks are asynchronous and every path between them is bounded by
# set_max_delay, so the timer's note that they share no period (STA-1010) is
# expected once timing starts. Any other warning fails the check.
switch -glob $step {
    lef {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $views/bloater_fdi.lef
        set master [[ord::get_db] findMaster bloater_fdi]
        set figures [dict create class [$master getType] pins {}]
        foreach mterm [$master getMTerms] {
            set shapes 0
            set edge 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr shapes
                    if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
                        incr edge
                    }
                }
            }
            dict set figures pins [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType] $shapes $edge]
        }

        # Feed points on the supply pins
        # The IR analysis feeds each rail where the chip's TopMetal2 straps
        # cross its TopMetal1 straps, so the chip can join only those that lie
        # on a pin shape of the abstract.
        set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set sources [read_text $feed_points]
        foreach net {VDD VSS} {
            set points {}
            if {[regexp "\n$net = \\\[(.*?)\n\\\]" $sources -> body]} {
                set points [regexp -all -inline {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $body]
            }
            set boxes {}
            set mterm [$master findMTerm $net]
            if {$mterm ne "NULL"} {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            }
            set covered 0
            foreach {- x y} $points {
                set x [expr {round($x * $units)}]
                set y [expr {round($y * $units)}]
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        incr covered
                        break
                    }
                }
            }
            dict set figures feeds $net [list [expr {[llength $points] / 3}] $covered]
        }
        write_text $work/lef.figures $figures
        exit
    }
    netlist_* {
        lassign [split $step _] - mode corner
        lassign [dict get $libraries $corner] cells sram
        read_liberty $platform/lib/$cells
        read_liberty $platform/lib/$sram
        read_verilog $views/bloater_fdi.v
        link_design bloater_fdi
        set sdc $views/bloater_fdi_${mode}_$corner.sdc
        if {$mode eq "func"} {
            read_spef $views/bloater_fdi_$corner.spef
        }
        read_sdc $sdc
        suppress_msg 1010
        set figures [timing_figures $sdc]
        if {$mode eq "func"} {
            dict set figures slacks [port_slacks]

            # Inputs held only by a set_max_delay bound, which a model can't carry
            set bounded {}
            foreach port [all_inputs] {
                set ends [find_timing_paths -from $port -path_delay max]
                if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
                    lappend bounded [get_full_name $port]
                }
            }
            dict set figures bounded $bounded
        }
        write_text $work/$step.figures $figures
        exit
    }
    ports_* {
        lassign [split $step _] - mode corner
        lassign [dict get $libraries $corner] cells sram
        read_liberty $platform/lib/$cells
        read_liberty $platform/lib/$sram
        read_db $::env(VIEWS_DB)
        read_spef $views/bloater_fdi_$corner.spef
        read_sdc $views/bloater_fdi_${mode}_$corner.sdc
        suppress_msg 1010
        set figures {}
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end endpoint]]]
                }
            }
            dict set figures $side $worst
        }
        write_text $work/$step.figures $figures
        exit
    }
    model_* {
        set corner [lindex [split $step _] 1]
        read_liberty $platform/lib/[lindex [dict get $libraries $corner] 0]
        read_liberty $views/bloater_fdi_$corner.lib

        # The model alone in a top of the netlist's ports
        set ports [netlist_ports $views/bloater_fdi.v]
        set declarations {}
        set connections {}
        dict for {name port} $ports {
            lassign $port direction msb lsb
            lappend declarations "  $direction [expr {$msb ne "" ? "\[$msb:$lsb\] " : ""}]$name;"
            lappend connections ".$name\($name\)"
        }
        set top "module bloater_fdi_top ([join [dict keys $ports] {, }]);\n"
        append top "[join $declarations \n]\n  bloater_fdi block ([join $connections {, }]);\nendmodule\n"
        write_text $work/model_top_$corner.v $top
        read_verilog $work/model_top_$corner.v
        link_design bloater_fdi_top

        set sdc $views/bloater_fdi_func_$corner.sdc
        read_sdc $sdc
        suppress_msg 1010
        set figures [timing_figures $sdc]
        dict set figures slacks [port_slacks]
        foreach pin [get_pins block/*] {
            dict set figures pins [string range [get_full_name $pin] 6 end] [get_property $pin direction]
        }
        set cell [get_lib_cells */bloater_fdi]
        dict set figures library [get_name [get_property $cell library]]
        write_text $work/$step.figures $figures
        exit
    }
}

# Parent: runs every session, then compares
file mkdir $work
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

proc session {name tool} {
    global work
    set ::env(VIEWS_STEP) $name
    set log $work/$name.log
    file delete -force $work/$name.figures
    set status [catch {exec $tool -no_init -no_splash -exit -threads 4 [info script] >& $log}]
    set warnings [regexp -all -line -inline {^(\[WARNING|\[ERROR|Warning|Error).*$} [read_text $log]]
    check [expr {!$status && [file exists $work/$name.figures] && ![llength $warnings]}] \
        "session $name ran without a warning or an error ($log)"
    foreach warning [lrange $warnings 0 4] {
        puts "  $warning"
    }
    if {[file exists $work/$name.figures]} {
        return [read_text $work/$name.figures]
    }
    return {}
}

# Files of the set
set files {bloater_fdi.lef bloater_fdi.v bloater_fdi.gds bloater_fdi_typ.spef manifest.txt}
foreach corner $corners {
    lappend files bloater_fdi_$corner.lib bloater_fdi_$corner.spef bloater_fdi_func_$corner.sdc bloater_fdi_shift_$corner.sdc
}
set missing {}
foreach file $files {
    if {![file exists $views/$file]} {
        lappend missing $file
    }
}
check [expr {![llength $missing]}] "every view is in $views ([llength $files] files, [llength $missing] missing[listed $missing])"

# Constraints stand alone
foreach file [glob -nocomplain $views/bloater_fdi_*.sdc] {
    set found {}
    foreach line [split [read_text $file] \n] {
        if {![string match #* $line] && [regexp {\$|\mexpr\M|\msource\M|get_pins|get_cells|get_nets|reference_pin|/} $line]} {
            lappend found $line
        }
    }
    check [expr {![llength $found]}] "[file tail $file] holds numbers and names of ports and clocks only"
    foreach line [lrange $found 0 2] {
        puts "  $line"
    }
}

# Netlist, constraints on it, and the abstract
set sessions {}
foreach corner $corners {
    foreach mode {func shift} {
        dict set sessions netlist_${mode}_$corner [session netlist_${mode}_$corner sta]
    }
    dict set sessions model_$corner [session model_$corner sta]
    foreach mode {func shift} {
        dict set sessions ports_${mode}_$corner [session ports_${mode}_$corner openroad]
    }
}
set lef [session lef openroad]

set netlist [dict get $sessions netlist_func_slow]
set ports [expr {[dict exists $netlist ports] ? [dict get $netlist ports] : {}}]
check [expr {[dict size $ports] > 0}] "the netlist has [dict size $ports] port bits"

proc compare_pins {what pins ports} {
    set extra [absent [dict keys $pins] $ports]
    set missing [absent [dict keys $ports] $pins]
    set turned {}
    dict for {name direction} $ports {
        if {[dict exists $pins $name] && [dict get $pins $name] ne $direction} {
            lappend turned $name
        }
    }
    check [expr {[dict size $ports] && ![llength [concat $missing $extra $turned]]}] \
        "$what has the netlist's [dict size $ports] port bits, and so its buses, with their directions ([llength $missing] missing, [llength $extra] extra, [llength $turned] turned[listed [concat $missing $extra $turned]])"
}

# Abstract
if {[dict size $lef]} {
    set signals {}
    set supplies {}
    set bare {}
    set inland {}
    dict for {name pin} [dict get $lef pins] {
        lassign $pin direction type shapes edge
        if {$type in {POWER GROUND}} {
            dict set supplies $name $type
        } else {
            dict set signals $name $direction
            if {!$edge} {
                lappend inland $name
            }
        }
        if {!$shapes} {
            lappend bare $name
        }
    }
    check [expr {[dict get $lef class] eq "BLOCK"}] "the abstract is a block ([dict get $lef class])"
    compare_pins "the abstract" $signals $ports
    check [expr {$supplies eq {VDD POWER VSS GROUND} || $supplies eq {VSS GROUND VDD POWER}}] "the abstract's supply pins are VDD and VSS ($supplies)"
    check [expr {![llength $bare] && ![llength $inland]}] \
        "every pin of the abstract has a shape on the outline ([llength $bare] without a shape, [llength $inland] signal pins inside[listed [concat $bare $inland]])"
    foreach net {VDD VSS} {
        lassign [expr {[dict exists $lef feeds $net] ? [dict get $lef feeds $net] : {0 0}}] points covered
        check [expr {$points > 0 && $covered == $points}] \
            "every feed point of $net lies on a supply pin of the abstract ($covered of $points)"
    }
}

# The clock of every port that has a budget
set port_clocks {}
if {[file exists $views/bloater_fdi_func_slow.sdc]} {
    set pattern {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$}
    foreach {- clock port} [regexp -all -line -inline $pattern [read_text $views/bloater_fdi_func_slow.sdc]] {
        dict set port_clocks $port $clock
    }
}
check [expr {[dict size $port_clocks] > 0}] "[dict size $port_clocks] ports have a budget in the func constraints"

# Constraints and models at each corner
foreach corner $corners {
    foreach name [list netlist_func_$corner netlist_shift_$corner model_$corner] {
        set figures [dict get $sessions $name]
        if {![dict size $figures]} continue
        set clocks [dict get $figures clocks]
        set clocks [lsort -stride 2 $clocks]
        check [expr {$clocks eq {clk_cell clk_cell clk_ring clk_ring}}] "$name: the constraints create clk_cell and clk_ring on their ports ($clocks)"
        set unknown [dict get $figures unknown]
        check [expr {![llength $unknown]}] "$name: every port and clock that the constraints name is found ([llength $unknown] not found[listed $unknown])"
    }

    set model [dict get $sessions model_$corner]
    set netlist [dict get $sessions netlist_func_$corner]
    if {![dict size $model] || ![dict size $netlist]} continue
    check [expr {[dict get $model library] eq "bloater_fdi_$corner"}] "the $corner model is library bloater_fdi_$corner ([dict get $model library])"
    compare_pins "the $corner model" [dict get $model pins] $ports
    set text [read_text $views/bloater_fdi_$corner.lib]
    set found {}
    foreach {- name type} [regexp -all -inline {pg_pin\("(\S+)"\) \{\s*voltage_name : \S+;\s*pg_type : (\S+);} $text] {
        lappend found [list $name $type]
    }
    set found [lsort $found]
    check [expr {$found eq {{VDD primary_power} {VSS primary_ground}}}] "the $corner model's supply pins are VDD and VSS ([join $found {, }])"

    # Port timing
    # A later clock pin in the model raises input setup and output hold
    # slack and lowers the other two, by the same amount at every port of
    # that clock. That offset is measured on the outputs, whose paths start
    # at one register each, and every port is then held to it.
    set bounded [dict get $netlist bounded]
    set differences {}
    set mismatches {}
    dict for {port clock} $port_clocks {
        if {$port in $bounded} continue
        if {![dict exists $ports $port] || ![dict exists $netlist slacks $port] || ![dict exists $model slacks $port]} {
            lappend mismatches "$port: no figure from the netlist or the model"
            continue
        }
        set direction [dict get $ports $port]
        foreach figure {max_rise max_fall min_rise min_fall} block [dict get $netlist slacks $port] view [dict get $model slacks $port] {
            set side [string range $figure 0 2]
            set check [expr {$side eq "max" ? "setup" : "hold"}]_[string range $figure 4 end]
            if {![finite $block] && ![finite $view]} continue
            if {![finite $block] || ![finite $view]} {
                lappend mismatches "$port $check: block $block, model $view"
                continue
            }
            set difference [expr {$view - $block}]
            set sign [expr {($direction eq "input") == ($side eq "max") ? 1 : -1}]
            dict lappend differences $port [list $clock $side $sign $difference $check $block $view]
        }
    }
    set offsets {}
    dict for {port items} $differences {
        foreach item $items {
            lassign $item clock side sign difference
            if {[dict get $ports $port] eq "output"} {
                dict lappend offsets "$clock $side" [expr {$sign * $difference}]
            }
        }
    }
    set medians {}
    dict for {key values} $offsets {
        set values [lsort -real $values]
        dict set medians $key [lindex $values [expr {[llength $values] / 2}]]
    }
    set worst 0.0
    set worst_at ""
    set compared 0
    dict for {port items} $differences {
        incr compared
        foreach item $items {
            lassign $item clock side sign difference check block view
            if {![dict exists $medians "$clock $side"]} {
                lappend mismatches "$port $check: no output of $clock to measure its offset on"
                continue
            }
            set residual [expr {$difference - $sign * [dict get $medians "$clock $side"]}]
            if {abs($residual) > abs($worst)} {
                set worst $residual
                set worst_at "$port $check"
            }
            if {abs($residual) > $tolerance} {
                lappend mismatches [format "%s %s: block %.3f ns, model %.3f ns, %+.1f ps off its clock's offset" \
                    $port $check $block $view [expr {1000 * $residual}]]
            }
        }
    }
    set late [lmap {key value} $medians {format "%s %s %+.1f ps" {*}$key [expr {1000 * $value}]}]
    set beyond {}
    dict for {key value} $medians {
        if {abs($value) > $clock_offset} {
            lappend beyond $key
        }
    }
    check [expr {[dict size $medians] == 4 && ![llength $beyond]}] [format \
        "%s model's clock pins within %.0f ps of the netlist's clock arrival (%s)" \
        $corner [expr {1000 * $clock_offset}] [join $late {, }]]
    check [expr {$compared > 0 && ![llength $mismatches]}] [format \
        "%s model's port slack within %.0f ps of the netlist's, beside its clock's offset, on %d ports (worst %+.1f ps, %s; %s left out as a set_max_delay bound)" \
        $corner [expr {1000 * $tolerance}] $compared [expr {1000 * $worst}] $worst_at [join $bounded {, }]]
    foreach mismatch [lrange $mismatches 0 19] {
        puts "  $mismatch"
    }
    if {[llength $mismatches] > 20} {
        puts "  and [expr {[llength $mismatches] - 20}] more"
    }
}

# Constraints read alone against sign-off
# Sign-off reads the project's SDC, whose port budgets follow the clock
# arrival at a register, and reports the worst slack into the output ports
# for each mode and corner.
set signoff_report [expr {[info exists ::env(VIEWS_SIGNOFF)] ? $::env(VIEWS_SIGNOFF) : ""}]
set report [expr {[file isfile $signoff_report] ? [read_text $signoff_report] : ""}]
check [expr {$report ne ""}] "the sign-off report ($signoff_report) is there"
foreach mode {func shift} {
    foreach corner $corners {
        set figures [dict get $sessions ports_${mode}_$corner]
        foreach side {max min} group {output_setup output_hold} {
            set pattern "\"name\": \"$group/$mode/${corner}_\[^\"\]*\",\\s*\"status\": \"\[^\"\]*\",\\s*\"text\": \"(\[-0-9.eE+\]+) ns"
            set signoff ""
            regexp $pattern $report -> signoff
            lassign [expr {[dict exists $figures $side] ? [dict get $figures $side] : {{} {}}}] alone port
            set close [expr {[finite $signoff] && [finite $alone] && abs($alone - $signoff) <= $signoff_tolerance}]
            if {[finite $alone]} {
                set alone [format %.4f $alone]
            }
            if {$signoff eq ""} {
                set signoff none
            }
            check $close [format "%s %s constraints read alone give sign-off's %s slack within %.0f ps (alone %s ns at %s, sign-off %s ns)" \
                $mode $corner $group [expr {1000 * $signoff_tolerance}] $alone $port $signoff]
        }
    }
}

puts "views check: $failures failures"
if {$failures} {
    exit 1
}
