# Final database, netlist, DEF and GDS

source $::env(SCRIPTS)/util.tcl
source $::env(SCRIPTS)/settings.tcl

# The ECO passes its last round's database, the base its closing round's
if {[info exists ::env(FINAL_SOURCE)]} {
    read_db $::env(FINAL_SOURCE)
} else {
    read_db $::env(FLOW_DIR)/pins.odb
}
read_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(ECO_SDC)]} {
    read_sdc $::env(ECO_SDC)
}
set final $::env(FLOW_DIR)/final

write_db $final.odb
write_verilog -remove_cells $fill_cells $final.v
write_def $final.def

# GDS
# KLayout streams the DEF with the platform's layer map, which puts the pin
# shapes and labels of the ports on the pin purpose of their layers, and
# merges in the layouts of the cells and the SRAM. The technology file
# names the LEFs relative to the DEF's folder, or the vias are lost.
set flow_home $::env(FLOW_HOME)
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $::env(FLOW_DIR)/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $::env(FLOW_DIR) --map-files $platform/sg13g2.map >@ stdout 2>@ stderr
# The SRAM layout's empty bit-cell views are expected, as in the platform's
# configuration.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$final.def \
    -rd in_files=[join [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$sram_master.gds]] \
    -rd seal_file= -rd out_file=$final.gds -rd tech_file=$::env(FLOW_DIR)/klayout.lyt \
    -rd layer_map=$platform/sg13g2.map -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $final.gds"

# Timing on extracted parasitics
# Only after the database and the DEF are written, since extraction drops
# the router's patches.
source $::env(SCRIPTS)/extracted.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_extracted $final
report_path_groups $::env(FLOW_DIR)/final_timing.rpt
