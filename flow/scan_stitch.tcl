# Iksano-ROI scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

source $::env(FLOW_SCRIPTS)/trace.tcl

# Sort the scan flops by clock and mark the synchronizer first stages, whose D
# comes straight from a port or from the other clock
set flops [dict create clk_core {} clk_reg {}]
set ::first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        utl::error FLW 921 "[$inst getName] is clocked from '$root', not from clk_core or clk_reg"
    }
    set box [$inst getBBox]
    dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set source [data_source [$inst findITerm D]]
    if {$source eq "port" || ($source ne $root && [dict exists $flops $source])} {
        dict set ::first_stages $inst 1
    }
}

# Order flops in a serpentine of bands ten rows high across the die
proc serpentine {entries} {
    set band_height [expr {round(2.7 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Split the core flops into all chains but the last, which takes the clk_reg flops
set core_order [serpentine [dict get $flops clk_core]]
set core_chains [expr {$chain_count - 1}]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine [dict get $flops clk_reg]]

# Never end a chain on a synchronizer's first stage, since its output would
# then reach a port as well as the next stage
proc fix_tail {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $::first_stages [lindex $chain $index]]} {
            set tail [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $tail]]
        }
    }
    utl::error FLW 922 "A scan chain holds only synchronizer first stages"
}

# Return the output net of a flop, made when the flop drives nothing yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Add a port buffer next to the port's pin, for detailed placement to legalize
proc add_port_buffer {name port input_net output_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - $height}]
    $buffer setPlacementStatus PLACED
}

# Feed a scan output from the chain's last flop in place of its tie cell
proc connect_output {port net} {
    set load [[ord::get_db_block] findBTerm $port]
    set load_net [$load getNet]
    set load_is_port 1
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $load_net]
        if {$driver eq ""} {
            utl::error FLW 923 "$port has no driver to replace"
        }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            break
        }
        set load [lindex [input_terms $inst] 0]
        set load_net [$load getNet]
        set load_is_port 0
    }
    if {$load_is_port} {
        $driver disconnect
        add_port_buffer "[string map {[ _ ] {}} $port]_buffer" $port $net $load_net
    } else {
        $load disconnect
        $load connect $net
    }

    # Remove the tie once it drives nothing
    set tie_net [$driver getNet]
    if {$tie_net eq "NULL" || ([llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$tie_net ne "NULL"} {
            odb::dbNet_destroy $tie_net
        }
    }
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach chain $chains {
    set chain [fix_tail $chain]
    set port "scan_in\[$index\]"
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    add_port_buffer "scan_in_${index}_buffer" $port [[$block findBTerm $port] getNet] $previous
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }
    connect_output "scan_out\[$index\]" $previous
    puts [format "Scan chain %2d: %5d flops on %s" $index [llength $chain] [expr {$index < $core_chains ? "clk_core" : "clk_reg"}]]
    incr index
}
