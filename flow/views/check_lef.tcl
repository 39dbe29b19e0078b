# Abstract check against the block

set failures 0
proc fail {message} {
    global failures
    puts "check_lef: FAIL, $message"
    incr failures
}

# Read the block, then the abstract as a library beside it
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set lef $::env(VIEWS_LEF)
if {[catch {read_lef -library $lef} message]} {
    puts "check_lef: FAIL, $lef does not read: $message"
    exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster iksano_roi]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "check_lef: FAIL, $lef holds no macro iksano_roi"
    exit 1
}
puts "check_lef: read $lef"

# Compare the size with the die
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "SIZE [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy] (dbu)"
}

# Compare every signal port with its pin, layer and edge
set height [$master getHeight]
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "no pin $name"
        continue
    }
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr signals
    set expected [lsort -unique [lmap box [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]] {[$box getTechLayer] getName}]]
    set boxes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {$layers ne $expected} {
        fail "pin $name on {$layers}, the block has it on {$expected}"
    }
    if {![llength [lmap box $boxes {if {[$box yMax] == $height} {set box} else continue}]]} {
        fail "pin $name does not reach the north edge"
    }
}
set extra [lmap mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {$mterm getName} else continue
}]
if {[llength $extra]} {
    fail "pins that the block does not have: $extra"
}
puts "check_lef: $signals signal pins compared"

# Check the supply pins on the M9 straps
foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        continue
    }
    set boxes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set straps [llength [concat {*}[lmap pin [[$block findBTerm $net] getBPins] {$pin getBoxes}]]]
    if {[$mterm getSigType] ne $type || $layers ne "M9" || [llength $boxes] != $straps} {
        fail "$net is [$mterm getSigType] with [llength $boxes] shapes on {$layers}, expected $type with $straps on M9"
    } else {
        puts "check_lef: $net has $straps straps on M9"
    }
}

# Collect the layers that the block draws on
set used {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                dict set used [[$via getBottomLayer] getName] 1
                dict set used [[$via getTopLayer] getName] 1
            } else {
                dict set used [[$box getTechLayer] getName] 1
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            dict set used [[$shape cget -layer] getName] 1
        }
    }
}
# Count M1, where the cells have their pins
dict set used M1 1

# Check an obstruction on each of them
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer [lsort [dict keys $used]] {
    if {$layer ni $blocked} {
        fail "no obstruction on $layer, which the block uses"
    }
}
puts "check_lef: layers in use [lsort [dict keys $used]], obstructions on $blocked"

if {$failures} {
    puts "check_lef: FAIL, $failures problems in $lef"
    exit 1
}
puts "check_lef: PASS, $lef"
