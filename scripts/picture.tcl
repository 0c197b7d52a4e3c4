# -----------------------------------------------------------------------------
# picture.tcl  Picture of a placed floorplan from its DEF
# -----------------------------------------------------------------------------

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and blockages; supply straps and pins hide the placement
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
