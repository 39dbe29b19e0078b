# Iksano-ROI broken floorplan copy

# Move the first pixel pin to the south edge, turn one bank on its side and
# add dense M5 straps over the logic, so that check_floorplan must report
# pin_side, pin_order, macro_orientation and lower_straps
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

# Add 0.216 um M5 straps every 3.6 um across the middle of the core
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set strap_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set y_low [expr {[$core yMin] + [$core dy] / 3}]
set y_high [expr {[$core yMin] + 2 * [$core dy] / 3}]
for {set x [expr {[$core xMin] + round(1.0 * $unit)}]} {$x < [$core xMax]} {incr x [expr {round(3.6 * $unit)}]} {
    odb::dbSBox_create $strap_wire [[ord::get_db_tech] findLayer M5] $x $y_low [expr {$x + round(0.216 * $unit)}] $y_high STRIPE
}

write_db $::env(BROKEN_ODB)
puts "Broken copy written to $::env(BROKEN_ODB)"
