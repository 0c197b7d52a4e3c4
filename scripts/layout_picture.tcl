# -----------------------------------------------------------------------------
# layout_picture.tcl  Picture of the final layout with cell density
# -----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
read_def $::env(PICTURE_DEF)

# =============================================================================
# Density map
# =============================================================================

# Bins of 2.5 um resolve the 5 um keep-out ring around the monitor
gui::set_heatmap Placement GridX      2.5
gui::set_heatmap Placement GridY      2.5
gui::set_heatmap Placement Alpha      70
gui::set_heatmap Placement ShowLegend 1

# =============================================================================
# Picture
# =============================================================================

# Wires, supplies, fill and tap cells and placement blockages are hidden, so
# the cells, the macro outlines and the pins stay readable. M1 to M3 are
# hidden too, which leaves the keep-out drawn once, by its M4 routing blockage.
set block      [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$die_height / 1000.0}]

file delete -force $::env(PICTURE_PNG)
save_image -resolution $resolution \
    -display_option {{Shape Types/Routing/*}     false} \
    -display_option {Nets/Power                  false} \
    -display_option {Nets/Ground                 false} \
    -display_option {Instances/Physical/*        false} \
    -display_option {Misc/Instances/Names        false} \
    -display_option {Misc/Instances/Pins         false} \
    -display_option {Misc/Instances/Blockages    false} \
    -display_option {Blockages/Placement         false} \
    -display_option {Blockages/Routing           true} \
    -display_option {Layers/M1                   false} \
    -display_option {Layers/M2                   false} \
    -display_option {Layers/M3                   false} \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Misc/Scale bar}            true} \
    $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)] || [file size $::env(PICTURE_PNG)] == 0} {
    error "layout_picture: no picture written to $::env(PICTURE_PNG)"
}
