# Iksano-ROI outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum the cell and macro areas, counting each flop as the scan flop it becomes
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the fixed outline against whole rows and the 2:1 shape
# The core was sized once, for 54% utilization of release 1.2's netlist, and
# is kept, because sizing it from each netlist would add or drop a row for a
# change of under 1% in cell area and move every pin.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set rows [expr {$height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
    utl::error FLW 2 [format "The core height %.3f um is not a whole number of %.3f um rows" $height $row_height]
}
foreach {label ratio} [list core [expr {$width / $height}] die [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]] {
    if {abs($ratio - $::env(OUTLINE_ASPECT)) > 0.005} {
        utl::error FLW 3 [format "The %s is %.4f times as wide as tall, not %s" $label $ratio $::env(OUTLINE_ASPECT)]
    }
}

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows) at %.1f%%, sized for %s%%" \
    $cell_area $macro_area $width $height [expr {round($rows)}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $::env(OUTLINE_UTILIZATION)]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
