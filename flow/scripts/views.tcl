# Hand-off views of the routed block: abstract, netlist, parasitics, timing
# models and constraints

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

set view $::env(VIEW)
set out $::env(HANDOFF_DIR)
read_db $::env(FLOW_DIR)/final.odb

if {$view eq "layout"} {
    # Abstract and netlist
    write_abstract_lef -bloat_occupied_layers $out/bloater_fdi.lef
    write_verilog -remove_cells $fill_cells $out/bloater_fdi.v

    # Parasitics at nominal
    # The kit's rules have one corner. The slow and fast files are this one
    # with the capacitance unit scaled by 1.12 and 0.88, as for sign-off.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/bloater_fdi_typ.spef
    exit
}

# Timing model of one corner
# One corner a session, since with both loaded the fast model takes the slow
# clock-to-output delays.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
lassign [dict get $libraries $view] cells sram
read_liberty $platform/lib/$cells
read_liberty $::env(FLOW_DIR)/views/$sram
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(ECO_SDC)]} {
    read_sdc $::env(ECO_SDC)
}
read_spef $out/bloater_fdi_$view.spef
write_timing_model -library_name bloater_fdi_$view $out/bloater_fdi_$view.lib

# Constraints with the port budgets as numbers
if {$view eq "slow"} {
    write_sdc -no_timestamp $out/bloater_fdi_func.sdc
}
