# Iksano-ROI timing ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and read them into each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record where every cell stands
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
}

# Start an incremental route, so that the global router follows each change
remove_fillers
global_route -start_incremental

# Buffer the register clock pins far from their leaf driver
# The clock-gate subtrees with few sinks have leaf wires up to 100 um long,
# which put 18 register clock pins over the 60 ps clock slew limit at TT.
set split_distance 20.0
set split_buffer BUFx4_ASAP7_75t_L
set unit [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($unit) < $split_distance} {
            continue
        }
        insert_buffer -buffer_cell $split_buffer -buffer_name clock_split_$split -net_name clock_split_net_$split \
            -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
        incr split
    }
}
puts "ECO: $split clock pins buffered"

# Repair on the extracted parasitics
# Extraction put 14 flop inputs 15 ps over the 320 ps slew limit that the
# estimates had met, so slew and load are repaired with 10% margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -hold -hold_margin 5 -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# Take the wires off every net whose cells moved, changed or are new
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [concat [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"

# Route the touched nets and fill the rows again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
