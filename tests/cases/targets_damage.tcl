# Spoils the floorplan and the final layout in memory so that every line of
# the targets check fails: a ninth SRAM in the floorplan, a core cut short,
# pipe0_valid on the east edge, in_valid on Metal4, an obstruction on TopMetal2,
# two more registers after one read-data bit of bank 0, and one cell bit of
# bank 1 cut from its SRAM.

set die [$block getDieArea]
set tech [ord::get_db_tech]

# Ninth SRAM at the floorplan
set sram [$start findMaster $sram_master]
odb::dbInst_create $start_block $sram spare_sram

# Core cut short
# The final cells then fill more of the core, and its aspect and outline
# leave the floorplan's.
set core [$block getCoreArea]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 4}]
$block setCoreArea $short

# Pin on the east edge
set bterm [$block findBTerm pipe0_valid]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - [um 1]}] [expr {[$die yMin] + [um 100]}] [$die xMax] [expr {[$die yMin] + [um 100.3]}]
$bpin setPlacementStatus FIRM

# Pin on the wrong layer, in its place
set bterm [$block findBTerm in_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer Metal4] {*}$corners
$bpin setPlacementStatus FIRM

# Obstruction on TopMetal2
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbObstruction_create $block [$tech findLayer TopMetal2] [expr {[$die xMin] + [um 100]}] $y [expr {[$die xMin] + [um 400]}] [expr {$y + [um 10]}]

# Two registers after A_DOUT[0] of bank 0
set bank [lindex [sram_banks] 0]
set dout [$bank findITerm "A_DOUT\[0\]"]
set loads [$dout getNet]
set clock [[$bank findITerm A_CLK] getNet]
set flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
$dout disconnect
set driver $dout
foreach stage {0 1} {
    set net [odb::dbNet_create $block extra_read_stage_$stage]
    $driver connect $net
    set register [odb::dbInst_create $block $flop extra_read_stage_$stage]
    [$register findITerm D] connect $net
    [$register findITerm CLK] connect $clock
    set driver [$register findITerm Q]
}
$driver connect $loads

# Cell bit 5 of bank 1 cut from both halves of the word
set bank [lindex [sram_banks] 1]
foreach bit {5 37} {
    [$bank findITerm "A_DOUT\[$bit\]"] disconnect
}
