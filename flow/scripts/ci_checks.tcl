# Gate for CI on the placed design, one mode a session (MODE=func or shift)

source $::env(SCRIPTS)/util.tcl

read_db $::env(CHECK_DB)
read_corners
set sdc [expr {$::env(MODE) eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
read_sdc $sdc
source $::env(SCRIPTS)/rc.tcl
estimate_parasitics -placement

set failures 0

# Constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    puts $report
    puts "FAIL: check_setup in $::env(MODE) mode"
    incr failures
} else {
    puts "pass: check_setup clean in $::env(MODE) mode"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [sram_banks]
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {![$inst isFixed]} {
        lappend problems "not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMax] > [$o xMin] && [$box xMin] < [$o xMax] && [$box yMax] > [$o yMin] && [$box yMin] < [$o yMax]} {
            lappend problems "overlaps [plain_name $other]"
        }
    }
    if {[llength $problems]} {
        puts "FAIL: [plain_name $inst] [join $problems {, }]"
        incr failures
    }
}
puts "macros checked: [llength $macros]"

# Supplies
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                incr open_supply
            }
        }
    }
}
if {$open_supply} {
    puts "FAIL: $open_supply supply pins on no supply net"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL: power grid of $net: $message"
        incr failures
    }
}

puts "ci checks ($::env(MODE)): $failures failures"
if {$failures} {
    exit 1
}
