# Figures for the integration notes, from one layout and one corner at a time.
# Usage: openroad -no_init -no_splash -exit -threads 2 scripts/integration_report.tcl
# (PLATFORM_DIR and FUNC_SDC in the environment; REPORT_LAYOUT is the layout
# without .odb, REPORT_PART is slow, fast or figures, REPORT_OUT the text file;
# figures also reads REPORT_SIGNOFF, REPORT_SOURCES, REPORT_LEF and REPORT_TOUCHED).

proc existing {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    return $path
}

set layout $::env(REPORT_LAYOUT)
set part $::env(REPORT_PART)
if {$part ni {slow fast figures}} {
    error "REPORT_PART is $part, not slow, fast or figures"
}
set report [open $::env(REPORT_OUT) w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

read_db [existing $layout.odb]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist

proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

proc um {value} {
    global units
    return [expr {round($value * $units)}]
}

# Count, min, max, spread and mean of a list of numbers
proc spread_line {label values} {
    if {![llength $values]} {
        error "$label: nothing measured"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    return [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $low $high [expr {$high - $low}] $mean]
}

# The most frequent gap between neighbours of a sorted list
proc usual_gap {values} {
    set counts {}
    foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
        dict incr counts [format %.2f [expr {$b - $a}]]
    }
    if {![dict size $counts]} {
        error "no gap in a list of [llength $values]"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

if {$part eq "figures"} {
    say "== [file tail [file dirname $layout]]/[file tail $layout]: supply pins and sign-off figures"

    # TopMetal1 stripes, the block's supply pins, and Metal5 straps
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no supply net $net_name"
        }
        set columns {}
        set widths {}
        set rows {}
        set row_widths {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer eq "TopMetal1" && [$wire getDY] > [$wire getDX]} {
                    dict set columns [format %.3f [microns [expr {([$wire xMin] + [$wire xMax]) / 2.0}]]] 1
                    dict set widths [format %.2f [microns [$wire getDX]]] 1
                } elseif {$layer eq "Metal5" && [$wire getDX] > [um 100]} {
                    dict set rows [format %.3f [microns [expr {([$wire yMin] + [$wire yMax]) / 2.0}]]] 1
                    dict set row_widths [format %.2f [microns [$wire getDY]]] 1
                }
            }
        }
        set columns [lsort -real [dict keys $columns]]
        set rows [lsort -real [dict keys $rows]]
        set stripe_x($net_name) $columns
        say [format "%s TopMetal1 stripes: %d columns, width %s um, usual pitch %s um, first at x %s um" \
            $net_name [llength $columns] [join [dict keys $widths] /] [usual_gap $columns] [lindex $columns 0]]
        say [format "%s Metal5 straps: %d, width %s um, usual pitch %s um" \
            $net_name [llength $rows] [join [dict keys $row_widths] /] [usual_gap $rows]]

        set pin_boxes($net_name) {}
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                        error "$net_name has a pin shape on [[$box getTechLayer] getName]"
                    }
                    lappend pin_boxes($net_name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
                }
            }
        }
        if {![llength $pin_boxes($net_name)]} {
            error "$net_name has no pin shape"
        }
        set tops [lsort -real -unique [lmap box $pin_boxes($net_name) {format %.2f [lindex $box 3]}]]
        say "$net_name pin shapes on TopMetal1: [llength $pin_boxes($net_name)], reaching up to y [join $tops { or }] um"
    }

    # Distance from each VDD stripe to the nearest VSS stripe
    set gaps {}
    foreach x $stripe_x(VDD) {
        set nearest 1e9
        foreach y $stripe_x(VSS) {
            set nearest [expr {min($nearest, abs($y - $x))}]
        }
        lappend gaps [format %.2f $nearest]
    }
    say "VDD to nearest VSS stripe, centre to centre: [lindex [lsort -real $gaps] 0] to [lindex [lsort -real $gaps] end] um"

    # Cells at the signal ports
    set drivers {}
    set single 0
    set shared {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "port [$bterm getName] has no net"
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict incr drivers [[[$iterm getInst] getMaster] getName]
                }
            }
        } elseif {[$net getITermCount] == 1} {
            incr single
        } else {
            lappend shared [$bterm getName]
        }
    }
    say "output port drivers: [join [lmap {master count} $drivers {format "%s x %d" $master $count}] {, }]"
    say "input ports on one cell: $single, on more: [llength $shared] ([join $shared {, }])"

    # Feed points of the IR analysis
    set sources_file [existing $::env(REPORT_SOURCES)]
    set stream [open $sources_file]
    set net_name ""
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power.sources]} || $line eq "\]"} continue
        if {[regexp {^(\w+) = \[$} $line -> net_name]} {
            set points($net_name) {}
        } elseif {$net_name ne "" && [regexp {^\["TopMetal1", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
            lappend points($net_name) [list $x $y]
        } else {
            error "$sources_file: unread line: $line"
        }
    }
    close $stream

    # The supply pins of the hand-off abstract, which also declares the SRAM
    # grids' TopMetal1 straps and joints; the chip can join only a feed point
    # that lies on one of these. The database's own pins cover the core grid.
    set abstract_file [existing $::env(REPORT_LEF)]
    set abstract_lib [odb::read_lef [ord::get_db] $abstract_file]
    set abstract [$abstract_lib findMaster bloater_fdi]
    if {$abstract eq "NULL"} {
        error "$abstract_file: no macro bloater_fdi"
    }
    foreach net_name {VDD VSS} {
        set abstract_boxes($net_name) {}
        set mterm [$abstract findMTerm $net_name]
        if {$mterm eq "NULL"} {
            error "$abstract_file: no pin $net_name"
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend abstract_boxes($net_name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
                }
            }
        }
    }
    proc count_inside {points boxes} {
        set inside 0
        foreach point $points {
            lassign $point x y
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    incr inside
                    break
                }
            }
        }
        return $inside
    }
    foreach net_name {VDD VSS} {
        if {![info exists points($net_name)] || ![llength $points($net_name)]} {
            error "$sources_file: no feed points on $net_name"
        }
        set heights [lsort -real -unique [lmap point $points($net_name) {lindex $point 1}]]
        say [format "%s feed points: %d, on %d straps from y %s um, pitch %s um, %d of them on a pin of the abstract, %d on a pin shape of the database" \
            $net_name [llength $points($net_name)] [llength $heights] [lindex $heights 0] [usual_gap $heights] \
            [count_inside $points($net_name) $abstract_boxes($net_name)] [count_inside $points($net_name) $pin_boxes($net_name)]]
    }

    # Sign-off figures of this layout
    package require json
    set signoff_file [existing $::env(REPORT_SIGNOFF)]
    set stream [open $signoff_file]
    set signoff [json::json2dict [read $stream]]
    close $stream
    set figures [dict get $signoff figures]
    proc figure {key} {
        upvar figures figures signoff_file signoff_file
        if {![dict exists $figures $key]} {
            error "$signoff_file: no figure $key"
        }
        return [dict get $figures $key]
    }
    say "sign-off verdict: [dict get $signoff verdict] ($signoff_file)"
    say [format "clk_cell period %.3f ns, DRC markers %d" [figure period_clk_cell_ns] [expr {int([figure drc_violations])}]]
    say [format "placed cells %d, utilization %.1f%%" [expr {int([figure placed_cells])}] [figure utilisation_pct]]
    say [format "power %.1f mW (clock %.1f mW, SRAMs %.1f mW)" \
        [figure power_mw] [figure clock_power_mw] [figure macro_power_mw]]
    foreach {check pattern} {
        slack {^(setup/func/slow|hold/func/fast)}
        clocks {^port_skew/func/(slow|fast)}
        drc {^deck$}
    } {
        set found 0
        foreach item [dict get $signoff checks $check items] {
            if {[regexp $pattern [dict get $item name]]} {
                say "$check [dict get $item name]: [dict get $item text]"
                incr found
            }
        }
        if {!$found} {
            error "$signoff_file: no item of $check matches $pattern"
        }
    }
    foreach note [dict get $signoff checks drc notes] {
        say "drc note: $note"
    }
    set rails 0
    foreach item [dict get $signoff checks ir items] {
        if {[regexp {^drop/(\w+)$} [dict get $item name] -> net_name]} {
            say "IR drop $net_name: [dict get $item text]"
            incr rails
        }
    }
    if {$rails != 2} {
        error "$signoff_file: $rails IR drop rails, not 2"
    }
    if {[dict exists $signoff checks frozen figures] && [dict size [dict get $signoff checks frozen figures]]} {
        set changes {}
        dict for {key value} [dict get $signoff checks frozen figures] {
            lappend changes "$key [dict get $value value]"
        }
        say "against the frozen layout: [join $changes {, }]"
    }

    # The ECO's own touch count
    if {[info exists ::env(REPORT_TOUCHED)] && $::env(REPORT_TOUCHED) ne ""} {
        set stream [open [existing $::env(REPORT_TOUCHED)]]
        set total ""
        while {[gets $stream line] >= 0} {
            say "touched: $line"
            regexp {^pass: (\d+) cells touched in all rounds} $line -> total
        }
        close $stream
        if {$total eq ""} {
            error "$::env(REPORT_TOUCHED) has no passing total"
        }
    }
    close $report
    exit
}

# One corner
# One corner a session, each with its own Liberty and the SPEF that the final
# stage wrote for it. The SRAM views are the flow's copies beside the layout.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
lassign [dict get $libraries $part] cells sram
define_corners $part
read_liberty [existing $::env(PLATFORM_DIR)/lib/$cells]
read_liberty [existing [file dirname $layout]/views/$sram]
set ::clock_tree_built 1
read_sdc [existing $::env(FUNC_SDC)]
read_spef [existing ${layout}_$part.spef]

# Insertion delay is reported as built, so the OCV derates come off.
unset_timing_derate
sta::find_timing_cmd 1

say "== [file tail [file dirname $layout]]/[file tail $layout], $part corner, [file tail ${layout}_$part.spef]"

# Active clock edge of every kind of register
set clock_pins [sta::all_registers -clock_pins]
set rising {}
foreach pin $clock_pins {
    set cell [[$pin instance] liberty_cell]
    set master [$cell name]
    if {[dict exists $rising $master]} continue
    set edges {}
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] ne "Reg Clk to Q"} continue
        foreach arc [$arc_set timing_arcs] {
            dict set edges [$arc from_edge_name] 1
        }
    }
    if {[dict keys $edges] ne "rise"} {
        error "$master: clock to output on [dict keys $edges], not on the rising edge alone"
    }
    dict set rising $master 1
}

# Clock arrival at every sink
set sinks {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock reaches $name"
    }
    if {![regexp { (\S+) (\^|v) \(clock (\w+)\)} [$path tag] -> clock edge kind] || $edge ne "^" || $kind ne "prop"} {
        error "$name: not a propagated rising clock ([$path tag])"
    }
    set sram [expr {[[[$pin instance] liberty_cell] name] eq $sram_master}]
    dict set sinks [get_full_name [$pin instance]] [list $clock $sram [expr {[$path arrival] * 1e9}]]
}

# Port registers
# Those that capture a timed input port and those that launch a timed output
# port. Each port must reach at least one register.
set capture_ports [get_ports {in_valid in_data[*] in_symbol_start in_subframe_start in_fft_size[*] pipe*_ready ring_in_*}]
set launch_ports [get_ports {in_ready pipe*_valid pipe*_data[*] ring_out_*}]
set port_registers {}
set reached {}
foreach port $capture_ports {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 1e30] {
        set inst [get_full_name [[$end pin] instance]]
        if {[dict exists $sinks $inst]} {
            dict set port_registers $inst 1
            dict set reached [get_full_name $port] 1
        }
    }
}
foreach end [find_timing_paths -to $launch_ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max 1e30] {
    set inst [get_full_name [[[[$end path] start_path] pin] instance]]
    if {[dict exists $sinks $inst]} {
        dict set port_registers $inst 1
        dict set reached [get_full_name [$end pin]] 1
    }
}
set unreached {}
foreach port [concat $capture_ports $launch_ports] {
    if {![dict exists $reached [get_full_name $port]]} {
        lappend unreached [get_full_name $port]
    }
}
if {[llength $unreached]} {
    error "[llength $unreached] ports reach no register: [lrange $unreached 0 4]"
}

say "clock insertion delay, propagated, without OCV derates (ns)"
say [format "%-34s %6s %8s %8s %8s %8s" sinks count min max spread mean]
foreach clock {clk_cell clk_ring} {
    set groups {}
    dict for {inst sink} $sinks {
        lassign $sink sink_clock sram arrival
        if {$sink_clock ne $clock} continue
        if {[dict exists $port_registers $inst]} {
            dict lappend groups port $arrival
        }
        dict lappend groups [expr {$sram ? "sram" : "register"}] $arrival
        dict lappend groups all $arrival
    }
    foreach {key label} {port "port registers" register "all registers" sram "SRAM clock pins" all "all sinks"} {
        if {[dict exists $groups $key]} {
            say [spread_line "$clock $label" [dict get $groups $key]]
        } elseif {$key ne "sram" || $clock eq "clk_cell"} {
            error "$clock has no $label"
        }
    }
}

# Input capacitance
# Pin and wire capacitance that each input port puts on the chip's driver,
# at this corner's Liberty and extraction.
say "input capacitance, pins and wire (fF)"
say [format "%-34s %6s %8s %8s" ports count min max]
foreach {label patterns} {
    "in_*" {in_valid in_data[*] in_symbol_start in_subframe_start in_fft_size[*]}
    "pipe<k>_ready" {pipe*_ready}
    "ring_in_*" {ring_in_*}
    "clk_cell" {clk_cell}
    "clk_ring" {clk_ring}
    "rst_cell_n, rst_ring_n" {rst_cell_n rst_ring_n}
    "scan_en, test_mode" {scan_en test_mode}
    "scan_in" {scan_in[*]}
} {
    set values {}
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port [get_full_name $port] has no net"
        }
        set net [get_nets [[$bterm getNet] getName]]
        lappend values [expr {[$net capacitance $part max] * 1e15}]
    }
    if {![llength $values]} {
        error "no port matches $patterns"
    }
    say [format "%-34s %6d %8.1f %8.1f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $report
