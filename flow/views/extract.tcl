# Block extraction for the views

set database $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
read_db $database
puts "views: extracting $database"

# Set the via resistance of each cut layer, as the sign-off extraction does,
# because the technology LEF leaves the cuts without resistance
set tech [ord::get_db_tech]
foreach {cuts ohms} {{V1 V2 V3} 17.2 {V4 V5} 11.8 {V6 V7} 8.2 {V8 V9} 6.3} {
    foreach cut $cuts {
        [$tech findLayer $cut] setResistance $ohms
    }
}

# Extract with the platform rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
puts "views: wrote $spef"
