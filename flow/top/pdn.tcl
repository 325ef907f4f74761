# ============================================================================
# pdn.tcl : pleat_sf power grid from the rails to M9
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/1_floorplan.odb

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

# ---------------------------------------------------------------- bump map
set bumps {}
set map [open $::env(BUMP_MAP)]
while {[gets $map line] >= 0} {
    if {[regexp {^#\s+pitch_um\s+(\S+)} $line -> bump_pitch]} {
        continue
    }
    if {[llength $line] == 5 && [string index $line 0] ne "#"} {
        lappend bumps $line
    }
}
close $map
if {[llength $bumps] == 0} {
    error "no bumps in $::env(BUMP_MAP)"
}
set bump_x0 [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 1}]]
set bump_y0 [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 2}]]

# ---------------------------------------------------------------- strap sizes
# M8 and M9 are power only, so both are filled with 2 um straps, the widest
# the deck allows, in VDD/VSS pairs that repeat 8 times in a bump pitch. The
# first VDD strap centre lies 1.5 half pitches before a bump centre, which
# puts four straps, two of each net, under every 16 um pad.
set upper_width   2.000
set upper_pitch   [expr {$bump_pitch / 8.0}]
set upper_spacing [expr {$upper_pitch / 2.0 - $upper_width}]
set upper_lead    [expr {1.5 * $upper_pitch / 2.0}]

# M7 shares its tracks with the crossbar wires over the slices. A 0.544 um
# strap and its spacing take 9 of the 135 tracks in a strap pitch, so a VDD
# and a VSS strap leave 87% of M7 to the crossbar, which needs about 13%
# over a slice column.
set m7_width   0.544
set m7_spacing [expr {$m7_strap_pitch / 2.0 - $m7_width}]

set band_m5_width 0.120
set band_m5_pitch 10.800

# pdngen counts a strap offset from the core edge to the strap centre.
proc grid_offset {first_centre origin pitch} {
    set offset [expr {fmod($first_centre - $origin, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [expr {round(1000.0 * $offset) / 1000.0}]
}

# Each M7 strap centre lies on an M7 track.
set m7_track [$block findTrackGrid [$tech findLayer M7]]
set m7_track_x0 [um [lindex [$m7_track getGridX] 0]]
set m7_first_centre [expr {$m7_track_x0 + 0.064 * ceil(($core_x0 + 2.0 - $m7_track_x0) / 0.064)}]

set m9_offset [grid_offset [expr {$bump_x0 - $upper_lead}] $core_x0 $upper_pitch]
set m8_offset [grid_offset [expr {$bump_y0 - $upper_lead}] $core_y0 $upper_pitch]
set m7_offset [grid_offset $m7_first_centre $core_x0 $m7_strap_pitch]

# ---------------------------------------------------------------- supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- where the cell grid stops
# Only the south strip and the band hold cells. Their M5 and M6 straps must
# stay out of the channels, and M8 and M9 must stay off the fuse keep-out, so
# both areas are blocked while the grid is drawn and opened again after it.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_ys [lsort -real -unique [lmap row [$block getRows] {um [[$row getBBox] yMin]}]]
set strip_top ""
for {set i 1} {$i < [llength $row_ys]} {incr i} {
    if {[lindex $row_ys $i] - [lindex $row_ys $i-1] > 1.0} {
        set strip_top [expr {[lindex $row_ys $i-1] + $row_height}]
        set band_y0   [lindex $row_ys $i]
        break
    }
}
if {$strip_top eq ""} {
    error "no gap between the south strip rows and the band rows"
}
set drawing_blocks {}
foreach layer_name {M5 M6} {
    lappend drawing_blocks [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$core xMin] [dbu [expr {$strip_top + 1.0}]] [$core xMax] [dbu [expr {$band_y0 - 1.0}]]]
}
set die [$block getDieArea]
foreach layer_name {M8 M9} {
    lappend drawing_blocks [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {[$die xMax] - [dbu $keepout_size]}] [expr {[$die yMax] - [dbu $keepout_size]}] \
        [$die xMax] [$die yMax]]
}

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width $band_m5_width -pitch $band_m5_pitch \
    -spacing [expr {$band_m5_pitch / 2.0 - $band_m5_width}] -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $band_m6_width -pitch $band_m6_pitch \
    -spacing [expr {$band_m6_pitch / 2.0 - $band_m6_width}] -offset 0.513

add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_strap_pitch \
    -spacing $m7_spacing -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch \
    -spacing $upper_spacing -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch \
    -spacing $upper_spacing -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# The slice supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name slices -macro -cells [list $slice_master] -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach obstruction $drawing_blocks {
    odb::dbObstruction_destroy $obstruction
}

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage $build_dir 2_pdn
