# Routed ECO copy with an open net

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Take the wire off the new register's output
set net [$block findNet u_register_file/error_irq_enable_n]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "ERROR: no routed net u_register_file/error_irq_enable_n in $::env(ECO_INPUT_ODB)"
    exit 1
}
odb::dbWire_destroy [$net getWire]
puts "ECO-BROKEN took the wire off u_register_file/error_irq_enable_n"
write_db $::env(ECO_OUTPUT_ODB)
