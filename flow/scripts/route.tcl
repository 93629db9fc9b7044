# Global route and antennas (ROUTE_STAGE=global), or fill and detailed route

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

set stage $::env(ROUTE_STAGE)
read_db $::env(FLOW_DIR)/[expr {$stage eq "global" ? "cts" : "grt"}].odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SCRIPTS)/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Layers
# Metal1 carries the rails and the cell pins, so global routing starts on
# Metal2 and the detailed router reaches the pins from there. The
# adjustments keep Metal2 and Metal3 clear enough for pin access.
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$stage eq "global"} {
    set block [ord::get_db_block]

    # Tie cells beside their SRAM pins
    # Every tied SRAM input (the BIST port and A_DLY) has a tie cell of its
    # own, and placement leaves most of them at the channel mouth. Their nets
    # then fill the channel's vertical tracks on the way up to the pins, so
    # each tie cell goes into the row beside its pin.
    set moved 0
    foreach bank [sram_banks] {
        set box [$bank getBBox]
        set faces_east [expr {[$bank getOrient] eq "R90"}]
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getITermCount] != 2} continue
            foreach other [$net getITerms] {
                set tie [$other getInst]
                if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
                lassign [$iterm getAvgXY] ok pin_x pin_y
                if {$faces_east} {
                    set x [expr {[$box xMax] + [um [expr {$macro_halo + 1}]]}]
                } else {
                    set x [expr {[$box xMin] - [um [expr {$macro_halo + 1}]] - [[$tie getMaster] getWidth]}]
                }
                $tie setLocation $x [expr {$pin_y - [um [expr {$row_height / 2}]]}]
                incr moved
            }
        }
    }
    puts "tie cells moved beside their SRAM pins: $moved"

    # Diodes beside the SRAM inputs
    # Antenna repair puts its diode on the gate pin itself, which for an SRAM
    # input lies on the macro's edge, and there the legalizer failed to place
    # it (DPL-0036). Each SRAM input on a driven net gets two diodes in the
    # channel rows beside its pin before routing instead.
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach bank [sram_banks] {
        set box [$bank getBBox]
        set faces_east [expr {[$bank getOrient] eq "R90"}]
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            lassign [$iterm getAvgXY] ok pin_x pin_y
            foreach offset {4 6} {
                set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
                if {$faces_east} {
                    set x [expr {[$box xMax] + [um [expr {$macro_halo + $offset}]]}]
                } else {
                    set x [expr {[$box xMin] - [um [expr {$macro_halo + $offset}]] - [$diode_master getWidth]}]
                }
                $diode setLocation $x [expr {$pin_y - [um [expr {$row_height / 2}]]}]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr diodes
            }
        }
    }
    puts "diodes beside SRAM inputs: $diodes"
    legalize_repaired
    global_connect

    # Global route
    global_route -congestion_iterations 100 \
        -congestion_report_file $::env(FLOW_DIR)/grt_congestion.rpt -verbose

    # Channel fences off
    # The legalizer keeps every cell that is not in a fence's group out of
    # the fence, which stopped the buffers of long nets through a channel and
    # the diodes of antenna repair (DPL-0036). Placement is final here, so
    # the fences go before the repairs.
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }

    # Repair on the global routes
    # With the routed clock nets the tree's arrivals move by up to a
    # nanosecond from the estimate at the tree, which broke hold on scan
    # paths by up to 0.39 ns, so setup and hold are repaired again here.
    # Routed lengths also show the long nets that placement underestimated,
    # so slew, capacitance and fanout are repaired first.
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    legalize_repaired
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $cts_setup_passes
    repair_timing -hold -hold_margin $cts_hold_margin -allow_setup_violations
    global_route -start_incremental
    legalize_repaired
    global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/grt_congestion_repaired.rpt

    # Antennas
    # The repair places its diodes and reroutes their nets itself.
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement -verbose
    global_connect
    check_antennas -report_file $::env(FLOW_DIR)/grt_antennas.rpt

    # Timing on the global routes
    estimate_parasitics -global_routing
    report_design_area
    report_path_groups $::env(FLOW_DIR)/grt_timing.rpt

    stage_done grt
} else {
    # Fill
    # Plain fill cells only, since the kit's decap cells break M1.b. Placed
    # ahead of detailed routing, they leave the rails clean.
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    # Detailed route
    # The routed database is kept before the antenna rounds, so that a
    # failure there does not cost the routing.
    detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
    write_db $::env(FLOW_DIR)/route_unrepaired.odb

    # Antennas left after routing
    # Each round needs room for its diodes, so the fill comes out and goes back
    # after the repair.
    set rounds 0
    while {[check_antennas] && $rounds < $antenna_rounds} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
        incr rounds
    }
    check_antennas -report_file $::env(FLOW_DIR)/route_antennas.rpt

    stage_done route
}
