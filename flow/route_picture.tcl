# Routed layout picture

read_db $::env(PICTURE_ODB)

# Hide the power mesh, so that the signal and clock wiring shows
set hidden {}
foreach layer {V7 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(PICTURE_PNG)
puts "route_picture: wrote $::env(PICTURE_PNG)"
