# Power grid: Metal1 rails, Metal5 east-west, TopMetal1 north-south, SRAM macro grids

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

read_db $::env(FLOW_DIR)/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 stripes are the block's supply pins. Nothing is drawn on
# TopMetal2, which belongs to the chip. Every strap stays at or under 5 um,
# so the kit's wide-metal spacing rules on the top metals don't apply.
set strap_pitch 75.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Turned by 90 degrees, the SRAM's Metal4 supply pins run east-west, so
# TopMetal1 straps cross them. Each SRAM's straps continue the columns of the
# core straps and are joined to them at its south edge. pdngen puts a pair's
# VSS strap 2 um before its offset and the VDD strap 6 um after it.
set core_x [dbu [[[ord::get_db_block] getCoreArea] xMin]]
set stub_length 38.8
foreach inst [sram_banks] {
    set box [$inst getBBox]
    set x_min [dbu [$box xMin]]
    set width [dbu [$box getDX]]
    set offset [expr {fmod($core_x + 13.6 - $x_min, $strap_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $strap_pitch}]
    }
    set name sram_[string map {[ _ ] {} . _} [plain_name $inst]]
    # The grid command matches instances by regular expression.
    set pattern "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
    define_pdn_grid -macro -name $name -voltage_domains CORE -instances [list $pattern] \
        -halo {0 0 0 0} -grid_over_boundary
    add_pdn_stripe -grid $name -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $offset

    # VDD! has short stubs within 38.8 um of the pin edge. Where no VDD
    # column falls on them, one more pair is added there.
    set stub_start [expr {[$inst getOrient] eq "R90" ? $width - $stub_length : 0.0}]
    set regular {}
    for {set pair $offset} {$pair < $width} {set pair [expr {$pair + $strap_pitch}]} {
        lappend regular $pair
    }
    set covered 0
    foreach pair $regular {
        if {$pair + 6.0 >= $stub_start && $pair + 10.0 <= $stub_start + $stub_length} {
            set covered 1
        }
    }
    if {!$covered} {
        # First offset whose VDD strap lies on the stubs and whose pair keeps
        # 4 um from every regular pair and stays on the SRAM
        set extra ""
        for {set candidate [expr {$stub_start - 6.0}]} {$candidate + 10.0 <= $stub_start + $stub_length} {set candidate [expr {$candidate + 0.48}]} {
            if {$candidate - 2.0 < 0 || $candidate + 10.0 > $width} continue
            set clear 1
            foreach pair $regular {
                if {$candidate + 14.0 > $pair - 2.0 && $candidate - 6.0 < $pair + 10.0} {
                    set clear 0
                }
            }
            if {$clear} {
                set extra $candidate
                break
            }
        }
        if {$extra eq ""} {
            error "[plain_name $inst]: no room for a strap pair on the VDD! stubs"
        }
        add_pdn_stripe -grid $name -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch \
            -offset $extra -number_of_straps 1
    }
    add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
}

pdngen

# Joints between core and SRAM straps
# The core straps stop short of an SRAM's south edge and its own straps start
# a little above it, in the same columns.
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $topmetal1} {
            lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
    }
    set joints {}
    foreach inst [sram_banks] {
        set edge [[$inst getBBox] yMin]
        foreach lower $straps {
            lassign $lower x1 x2 y1 y2
            if {$y2 > $edge || $y2 < $edge - [um 12]} continue
            foreach upper $straps {
                lassign $upper u1 u2 v1 v2
                if {$u1 == $x1 && $u2 == $x2 && $v1 >= $edge && $v1 < $edge + [um 12] && ![dict exists $joints $x1]} {
                    odb::dbSBox_create $swire $topmetal1 $x1 $y2 $x2 $v1 STRIPE
                    dict set joints $x1 1
                }
            }
        }
    }
    puts "strap joints on $net_name: [dict size $joints]"
}

# Metal5 straps
# With Metal5 stripes in the core grid, pdngen stops with PDN-0179 on the
# channels between the SRAMs, so the straps are drawn here, after the grid.
# They run east-west over the band and the west end, where no SRAM supply pin
# lies below, each right over a rail of its own net (VDD on the top edge of
# even rows, VSS on the bottom), so no rail's via stack meets a strap of the
# other net. Where a TopMetal1 strap of the net crosses, the rail's own via
# stack from Metal1 to TopMetal1 joins the two. No via array of their own is
# drawn there, since one beside the stack merges with its cuts and breaks the
# TopVia1 spacing rules.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_start [lindex [lsort -integer [lmap inst [sram_banks] {[$inst getBBox] xMin}]] 0]
set row_bottom [[[lindex [sram_banks] 0] getBBox] yMin]
set strap_width [um 1.8]
set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} first_row {1 2} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set columns {}
    set top_cuts {}
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $topmetal1 && [$wire getDY] > [$wire getDX]} {
            lappend columns [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
        if {[$wire isVia]} {
            set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
            if {[$via getTopLayer] eq $topmetal1} {
                lappend top_cuts [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }

    set straps 0
    set crossings 0
    set joints 0
    for {set y [expr {[$core yMin] + $first_row * [um $row_height]}]} {$y < [$core yMax] - [um $row_height]} {set y [expr {$y + [um $strap_pitch]}]} {
        set x_end [expr {$y + $strap_width < $row_bottom - [um $macro_halo] ? [$core xMax] : $row_start - [um $macro_halo]}]
        set y_low [expr {$y - $strap_width / 2}]
        set y_high [expr {$y + $strap_width / 2}]
        odb::dbSBox_create $swire $metal5 [$core xMin] $y_low $x_end $y_high STRIPE
        incr straps

        # Each crossing with a TopMetal1 strap must hold a rail stack's cut
        foreach column $columns {
            lassign $column x1 x2 c1 c2
            if {$x2 < [$core xMin] || $x1 > $x_end || $y < $c1 || $y > $c2} continue
            incr crossings
            foreach cut $top_cuts {
                lassign $cut v1 w1 v2 w2
                if {$v1 >= $x1 && $v2 <= $x2 && $w1 < $y_high && $w2 > $y_low} {
                    incr joints
                    break
                }
            }
        }
    }
    puts "Metal5 straps on $net_name: $straps, crossings with TopMetal1: $crossings, joined by a rail stack: $joints"
    if {$joints != $crossings} {
        error "$net_name: [expr {$crossings - $joints}] Metal5 strap crossings have no TopVia1 cut"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

stage_done pdn
