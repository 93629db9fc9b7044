# Worst setup and hold slack of each clock's endpoints, for one mode at one
# corner of a routed layout, with its extracted parasitics
# (SLACK_LAYOUT without .odb, SLACK_CORNER slow or fast, SLACK_MODE func or
# shift; CELL_PERIOD and ECO_SDC for the ECO's layout)

set layout $::env(SLACK_LAYOUT)
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
lassign [dict get $libraries $corner] cells sram
read_liberty $::env(PLATFORM_DIR)/lib/$cells
read_liberty [file dirname $layout]/views/$sram
read_db $layout.odb
read_spef ${layout}_$corner.spef

set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $::env(FUNC_SDC)
    if {[info exists ::env(ECO_SDC)]} {
        read_sdc $::env(ECO_SDC)
    }
} else {
    read_sdc $::env(SHIFT_SDC)
}

foreach clock {clk_cell clk_ring} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "$clock: no $check path in $mode mode"
        }
        puts [format "slack %s %s %s %s %.3f %s" $mode $corner $clock $check [expr {[[lindex $paths 0] slack] * 1e9}] \
            [get_full_name [[lindex $paths 0] pin]]]
    }
}
