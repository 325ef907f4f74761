# ============================================================================
# picture.tcl : PNG of a sf_slice stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] .. common views.tcl]

read_physical_views $::env(PLATFORM_DIR)
read_def $::env(PICTURE_DEF)

# At this scale signal wires and the M5 straps would hide the floorplan, so
# cells, SRAMs, pins and the M6 supply straps are drawn.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true

# A routed stage shows its signal and clock wires on every layer in place
# of the supply straps.
if {[info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}

# The offscreen viewer has no window size, so the die is named outright.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $::env(PICTURE_PNG)
exit
