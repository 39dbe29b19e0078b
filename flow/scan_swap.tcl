# Iksano-ROI scan flop swap

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive and flavour, with its scan enable on scan_en. The scan
# inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # Record the connections and the placement of the plain flop
    set connections {}
    foreach term {D CLK QN} {
        set net [[$inst findITerm $term] getNet]
        if {$net ne "NULL"} {
            lappend connections $term $net
        }
    }
    set inst_name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set dont_touch [$inst isDoNotTouch]

    # Replace it by the scan flop under the same name
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {term net} $connections {
        [$scan_inst findITerm $term] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

# Refuse any other sequential cell, since it would stay out of the chains
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DLL|DHL|SDFL)} $name]} {
        utl::error FLW 911 "[$inst getName] is a $name, which has no scan swap"
    }
}
puts "Scan swap: $swapped flops now SDFH, scan enable on [$scan_enable getName]"
