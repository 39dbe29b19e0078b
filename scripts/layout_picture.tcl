# Layout picture

read_db $::env(PICTURE_ODB)

# Hide the power grid and the upper layers, so that cells and macros show
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}

# Draw at 0.2 um a pixel, since coarser pictures leave out the cells
save_image -resolution 0.2 {*}$hidden $::env(PICTURE_PNG)
puts "layout_picture: wrote $::env(PICTURE_PNG)"
