# Iksano-ROI broken floorplan copy

# Move the first pixel pin to the south edge and turn one bank on its side,
# so that check_floorplan must report pin_side, pin_order and macro_orientation
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm "pix_tdata\[63\]"]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {[$die xMax] - [$box xMax]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
}

foreach inst [$block getInsts] {
    if {[string match *feature_bank_2* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
    }
}

write_db $::env(BROKEN_ODB)
puts "Broken copy written to $::env(BROKEN_ODB)"
