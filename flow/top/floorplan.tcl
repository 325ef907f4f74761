# ============================================================================
# floorplan.tcl : pleat_sf die, band, slice places, keep-out, pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(TOP_NETLIST)
link_design $top_name

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]

# ---------------------------------------------------------------- slices
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] has no index"
    }
    dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5}} {
    error "expected $slice_master instances 0 to 5, found [lsort [dict keys $slices]]"
}
set slice_lib_master [[dict get $slices 0] getMaster]
set slice_width  [um [$slice_lib_master getWidth]]
set slice_height [um [$slice_lib_master getHeight]]

# ---------------------------------------------------------------- placement steps
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {values} {
    set result 1
    foreach value $values {
        set result [expr {$result / [gcd $result $value] * $value}]
    }
    return $result
}

proc snap_up {value step {base 0.0}} {
    set count [expr {int(ceil(($value - $base) / $step - 1e-9))}]
    return [expr {round(1000.0 * ($base + $count * $step)) / 1000.0}]
}

set site_name asap7sc7p5t
set site NULL
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Slice origins keep every track of M3 to M7 and the cell site in step inside
# all six copies. M2 is left out because its tracks follow the rows.
set x_pitches [list [$site getWidth]]
set y_pitches {}
set band_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 3 || [$layer getRoutingLevel] > 7} {
        continue
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        lappend x_pitches [$layer getPitchX]
    } else {
        lappend y_pitches [$layer getPitchY]
        lappend band_layers $layer
    }
}
set x_step [um [lcm $x_pitches]]
set y_step [um [lcm $y_pitches]]
if {abs($m7_strap_pitch / $x_step - round($m7_strap_pitch / $x_step)) > 1e-6} {
    error "M7 strap pitch $m7_strap_pitch um is not a multiple of the slice step $x_step um"
}

# ---------------------------------------------------------------- band height
# About 2,100 crossbar wires cross a vertical cut at the band middle, and only
# the horizontal layers M4 and M6 can take them there. The band grid takes a
# VDD and a VSS strap of M6 in every band_m6_pitch.
set band_cut_wires 2100
set band_track_use 0.60
set tracks_per_um 0.0
foreach layer $band_layers {
    set pitch [um [$layer getPitchY]]
    set free 1.0
    if {[$layer getName] eq "M6"} {
        set strap_tracks [expr {ceil(($band_m6_width + $pitch / 2.0) / $pitch)}]
        set free [expr {1.0 - 2.0 * $strap_tracks * $pitch / $band_m6_pitch}]
    }
    set tracks_per_um [expr {$tracks_per_um + $free / $pitch}]
}
set band_height [expr {$band_cut_wires / ($band_track_use * $tracks_per_um)}]
set band_height [snap_up $band_height $row_height]

# ---------------------------------------------------------------- columns and rows
# A channel of at least channel_min takes the via stacks that lift slice pins
# to M7 beside the slice edge.
set channel_min   4.0
set column_pitch  [expr {$m7_strap_pitch * ceil(($slice_width + $channel_min) / $m7_strap_pitch)}]
set column_pitch  [expr {round(1000.0 * $column_pitch) / 1000.0}]
set strip_height  [expr {40 * $row_height}]

set core_x0       $core_margin
set core_y0       $core_margin
set column_x0     [snap_up [expr {$core_x0 + $channel_min}] $x_step]
set row_y0        [snap_up [expr {$core_y0 + $strip_height + $channel_min}] $y_step]
set row_y1        [snap_up [expr {$row_y0 + $slice_height + $channel_min}] $y_step]
set band_y0       [snap_up [expr {$row_y1 + $slice_height + $channel_min}] $row_height $core_y0]

# The east edge lies one column pitch past the last column, so the die width
# and the bump map change only when the column pitch does.
set die_width     [expr {$column_x0 + 3.0 * $column_pitch}]
set die_width     [expr {[snap_up [expr {$die_width - 2.0 * $core_margin}] $site_width] + 2.0 * $core_margin}]
set die_height    [expr {$band_y0 + $band_height + $core_margin}]
set die_width     [expr {round(1000.0 * $die_width) / 1000.0}]
set die_height    [expr {round(1000.0 * $die_height) / 1000.0}]

# The die was frozen with the RTL and the bump map is drawn for it, so a
# plan that no longer fits the frozen outline stops here.
set frozen_width  601.344
set frozen_height 460.890
if {abs($die_width - $frozen_width) > 0.0005 || abs($die_height - $frozen_height) > 0.0005} {
    error "the plan needs a die of $die_width x $die_height um, the frozen outline is $frozen_width x $frozen_height um"
}
set die_width     $frozen_width
set die_height    $frozen_height

set channels [dict create \
    column [expr {$column_pitch - $slice_width}] \
    row    [expr {$row_y1 - $row_y0 - $slice_height}] \
    band   [expr {$band_y0 - $row_y1 - $slice_height}]]
dict for {name width} $channels {
    if {$width > $channel_max + 1e-6} {
        error "$name channel is $width um, over $channel_max um"
    }
}

# ---------------------------------------------------------------- keep-out
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
if {$row_y1 + $slice_height > [lindex $keepout 1] - 1e-6} {
    error "north slice row reaches the fuse keep-out"
}

puts [format "floorplan: %-16s %.3f x %.3f um (%.2f : 1)" die $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: %-16s %.3f x %.3f um" slice $slice_width $slice_height]
puts [format "floorplan: %-16s %.3f um, %.2f tracks/um, %d wires at %.0f%%" band $band_height \
    $tracks_per_um $band_cut_wires [expr {100 * $band_track_use}]]
puts [format "floorplan: %-16s %.3f um (%d M7 strap pitches)" "column pitch" $column_pitch \
    [expr {round($column_pitch / $m7_strap_pitch)}]]
dict for {name width} $channels {
    puts [format "floorplan: %-16s %.3f um" "$name channel" $width]
}

# ---------------------------------------------------------------- bump map
set bump_die {}
set map [open $::env(BUMP_MAP)]
while {[gets $map line] >= 0} {
    if {[regexp {^#\s+die_um\s+(\S+)\s+(\S+)} $line -> map_width map_height]} {
        set bump_die [list $map_width $map_height]
    }
}
close $map
if {$bump_die eq "" || abs([lindex $bump_die 0] - $die_width) > 0.0005 || abs([lindex $bump_die 1] - $die_height) > 0.0005} {
    error "bump map $::env(BUMP_MAP) is for die '$bump_die', the floorplan is $die_width $die_height:\
           rerun flow/bumps/make_bump_map.tcl [format {%.3f %.3f} $die_width $die_height]"
}

# ---------------------------------------------------------------- die and tracks
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- slice placement
# Slice s lies in column s/2 and row s mod 2, always R0.
dict for {index inst} $slices {
    set x [expr {$column_x0 + ($index / 2) * $column_pitch}]
    set y [expr {$index % 2 == 0 ? $row_y0 : $row_y1}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- rows
# Cells go only into the south strip and the band. Rows between them would
# give the placer channels too narrow for taps, and the band rows stop at the
# keep-out.
set strip_top [expr {$core_y0 + $strip_height}]
set row_end   [dbu [expr {$core_x0 + floor(([lindex $keepout 0] - $core_x0) / $site_width) * $site_width}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y_low  [um [$box yMin]]
    set y_high [um [$box yMax]]
    if {$y_high <= $strip_top + 1e-6} {
        continue
    }
    if {$y_low < $band_y0 - 1e-6} {
        odb::dbRow_destroy $row
        continue
    }
    if {$y_high > [lindex $keepout 1] + 1e-6} {
        set name      [$row getName]
        set origin    [$row getOrigin]
        set orient    [$row getOrient]
        set spacing   [$row getSpacing]
        set num_sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $num_sites $spacing
    }
}

# ---------------------------------------------------------------- fuse keep-out blockages
lassign [lmap value $keepout {dbu $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
        odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
    }
}

# ---------------------------------------------------------------- pin groups
proc port_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            lappend bits [list $name $base $index]
        } else {
            lappend bits [list $name $name 0]
        }
    }
    return $bits
}

# Bit i of a vector that is W wide per unit belongs to unit i / W.
proc group_by_unit {bits units} {
    set widths [dict create]
    foreach bit $bits {
        dict incr widths [lindex $bit 1]
    }
    set groups [dict create]
    foreach bit $bits {
        lassign $bit name base index
        set width [dict get $widths $base]
        if {$width % $units != 0} {
            error "$base is $width bits wide, not a multiple of $units"
        }
        dict lappend groups [expr {$index / ($width / $units)}] $name
    }
    return $groups
}

set placed_ports [dict create]
proc constrain_pins {names region} {
    foreach name $names {
        dict set ::placed_ports $name $region
    }
    set_io_pin_constraint -pin_names $names -region $region
}

# Host groups run west to east in host order and stop short of the keep-out.
set pin_margin  [expr {$core_margin + 2.0}]
set host_x0     $pin_margin
set host_x1     [expr {[lindex $keepout 0] - $pin_margin}]
set host_groups [group_by_unit [port_bits host_*] 16]
set host_span   [expr {($host_x1 - $host_x0) / 16.0}]
dict for {host names} $host_groups {
    set x0 [expr {$host_x0 + $host * $host_span}]
    constrain_pins $names [format "top:%.3f-%.3f" $x0 [expr {$x0 + $host_span}]]
}

# Each slice's lookup-result port lies under its column, south row slice first.
set mc_groups [group_by_unit [port_bits mc_*] 6]
dict for {slice names} $mc_groups {
    set x0 [expr {$column_x0 + ($slice / 2) * $column_pitch + ($slice % 2) * $slice_width / 2.0}]
    constrain_pins $names [format "bottom:%.3f-%.3f" $x0 [expr {$x0 + $slice_width / 2.0}]]
}

# Dedup, control, clock, reset and test ports face the band's west end.
set west_names {}
foreach pattern {dedup_* axi_* clk rst_* test_mode scan_*} {
    foreach bit [port_bits $pattern] {
        lappend west_names [lindex $bit 0]
    }
}
constrain_pins $west_names [format "left:%.3f-%.3f" $band_y0 [expr {$die_height - $pin_margin}]]

set unplaced {}
foreach port [get_ports *] {
    if {![dict exists $placed_ports [get_full_name $port]]} {
        lappend unplaced [get_full_name $port]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without an edge: [lrange $unplaced 0 9]"
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

save_stage $build_dir 1_floorplan
