# Iksano-ROI macro and pin placement

source $::env(FLOW_SCRIPTS)/pin_order.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

proc macros_named {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 901 "Expected $count instances of $master_name named $pattern, found [llength $found]"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place a macro by its lower left corner and return its upper x
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    return [expr {double([$box xMax]) / $::dbu}]
}

# Find the macros
set feature_banks [macros_named fakeram_256x128 *feature_bank* 4]
set weight_bank [macros_named fakeram_256x128 *weight_bank* 1]
set offset_maps [macros_named fakeram_256x64 *offset_map* 2]
set track_table [macros_named fakeram7_128x64 *track_table* 1]
set macro_width [expr {double([[[lindex $feature_banks 0] getMaster] getWidth]) / $dbu}]

# Stand the bank row along the south edge
# Pins are on the west edge in R0 and on the east edge in MY. Banks 0 and 1
# face one channel, banks 2 and 3 the next, and the weight bank faces the array.
lassign $feature_banks bank0 bank1 bank2 bank3
set x [place_at $bank0 $core_lx $core_ly MY]
set channel_lx [list $x]
set x [place_at $bank1 [expr {$x + $channel}] $core_ly R0]
set x [place_at $bank2 $x $core_ly MY]
lappend channel_lx $x
set x [place_at $bank3 [expr {$x + $channel}] $core_ly R0]
set bank_row_ux [place_at $weight_bank $x $core_ly MY]

# Spread the pins of each group over its span of the north edge
set ::track_pitch 0.048
set ::track_offset 0.012
set ::die_uy [expr {double([$die yMax]) / $dbu}]
set track_pitch $::track_pitch

proc place_group {pins span_lx span_ux} {
    set count [llength $pins]
    set step [expr {($span_ux - $span_lx) / $count}]
    if {$step < 4 * $::track_pitch} {
        utl::error FLW 902 "Span of [format %.1f [expr {$span_ux - $span_lx}]] um is too short for $count pins"
    }
    set index 0
    foreach pin $pins {
        set x [expr {$span_lx + ($index + 0.5) * $step}]
        set x [expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}]
        place_pin -pin_name $pin -layer M5 -location [list $x $::die_uy] -pin_size {0.024 0.384} -force_to_die_boundary
        incr index
    }
}

# Put the stream pins above the bank row
set bank2_lx [expr {double([[$bank2 getBBox] xMin]) / $dbu}]
place_group [dict get $pin_groups pixel] [expr {$core_lx + 1}] $bank2_lx
place_group [dict get $pin_groups weight] $bank2_lx $bank_row_ux

# Close the row with the map, register, clock and test pins at eight tracks apart
set east_pins {}
foreach group {map register interrupt clocks test} {
    lappend east_pins {*}[dict get $pin_groups $group]
}
set east_pitch [expr {8 * $track_pitch}]
set east_lx [expr {$core_ux - 1 - [llength $east_pins] * $east_pitch}]
set map_ux [expr {$east_lx + [llength [dict get $pin_groups map]] * $east_pitch}]
place_group $east_pins $east_lx [expr {$core_ux - 1}]

# Stand the offset maps under the map pins, facing a channel, and the track
# table against the back of map 0, facing the tracker
lassign $offset_maps map0 map1
set map_center [expr {($east_lx + $map_ux) / 2}]
set map0_lx [expr {$map_center - $channel / 2 - $macro_width}]
place_at $track_table [expr {$map0_lx - $macro_width}] $core_ly R0
set x [place_at $map0 $map0_lx $core_ly MY]
lappend channel_lx $x
place_at $map1 [expr {$x + $channel}] $core_ly R0

# Keep standard cells off a halo around each macro
foreach inst [concat $feature_banks $weight_bank $offset_maps $track_table] {
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Block the channel mouths softly, so that the placer does not pack them
set bank_top [expr {double([[$bank0 getBBox] yMax]) / $dbu}]
set map_top [expr {double([[$map0 getBBox] yMax]) / $dbu}]
foreach lx $channel_lx top [list $bank_top $bank_top $map_top] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($lx + $halo) * $dbu)}] [expr {round(($top - $channel) * $dbu)}] \
        [expr {round(($lx + $channel - $halo) * $dbu)}] [expr {round(($top + 2 * $halo) * $dbu)}]]
    $blockage setSoft
}

# Report the macro positions
foreach inst [concat $feature_banks $weight_bank $offset_maps $track_table] {
    set box [$inst getBBox]
    puts [format "Macro %-32s %-4s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
