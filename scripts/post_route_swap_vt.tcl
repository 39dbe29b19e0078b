# Threshold swap on a database copy

read_db $::env(POST_ROUTE_ODB)
set pattern $::env(POST_ROUTE_SWAP_CELLS)
set flavour $::env(POST_ROUTE_SWAP_FLAVOUR)

# Swap each matching logic cell that has a twin in the flavour
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![string match $pattern [$inst getName]]} {
        continue
    }
    if {![regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] _ASAP7_75t_$flavour twin_name] || $twin_name eq [$master getName]} {
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
if {$swapped == 0} {
    puts "ERROR: no cell matching $pattern could be swapped to $flavour"
    exit 1
}

write_db $::env(POST_ROUTE_BROKEN_ODB)
puts "Swapped $swapped cells matching $pattern to the $flavour flavour in $::env(POST_ROUTE_BROKEN_ODB)"
