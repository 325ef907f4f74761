# ============================================================================
# picture.tcl : PNG of a pleat_sf layout stage from its DEF
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. common views.tcl]

read_physical_views $::env(PLATFORM_DIR)
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# The display controls act only inside a GUI session, which gui::show opens
# offscreen and closes again. Wires and the grid, which covers the die on M7
# to M9, are left out so that the cells show.
set ::picture_png $::env(PICTURE_PNG)
set ::picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution $::picture_resolution $::picture_png
} false
exit
