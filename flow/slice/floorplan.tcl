# ============================================================================
# floorplan.tcl : sf_slice outline, SRAM columns, scan swap, taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical_views $platform_dir
read_timing_views $platform_dir ss
read_verilog $build_dir/synth.v
link_design $slice_name
read_sdc $::env(SLICE_SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set tap_pitch   25.0
set halo        2.0

# The outline was frozen with the RTL. The top's slice columns, channels
# and bump map are built on it, so it no longer follows the netlist.
set core_width  191.160
set core_height 168.480

# Each DFFHQN counts at the size of the SDFH that replaces it before
# placement.
set cell_area 0.0
set sram_area 0.0
set srams     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        dict lappend srams [$master getName] $inst
        continue
    }
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> twin]} {
        set master [$db findMaster SDFH$twin]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set site       [[$db findMaster $tap_master] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap_area   [expr {[um [[$db findMaster $tap_master] getWidth]] * $row_height}]

# tap estimate, two end caps and one tap per tap_pitch in every row
set taps [expr {floor($core_height / $row_height) * (2 + ceil($core_width / $tap_pitch))}]
set utilization [expr {($cell_area + $sram_area + $taps * $tap_area) / ($core_width * $core_height)}]

set way_master [$db findMaster fakeram_256x64]
set way_width  [um [$way_master getWidth]]
set way_height [um [$way_master getHeight]]

# The height steps by 2.16 um, which keeps the rows and the SRAMs' M4 pins
# on their tracks.
set y_step 2.16

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, taps about %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $sram_area [expr {$taps * $tap_area}] $core_width $core_height [expr {100.0 * $utilization}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# SRAMs
# ============================================================================

# The SRAM pins are on the west edge, so the outer column of each pair is
# mirrored to face its neighbour across the compare channel.
set channel_width 20.0
set column_orient {MY R0 MY R0}
set column_x [list \
    0.0 \
    [snap_up [expr {$way_width + $channel_width}] $site_width] \
    [snap_down [expr {$core_width - 2 * $way_width - $channel_width}] $site_width] \
    [expr {$core_width - $way_width}]]

set ways [lsort -dictionary [lmap inst [dict get $srams fakeram_256x64] {$inst getName}]]
if {[llength $ways] != 12} {
    error "floorplan: expected 12 fakeram_256x64, found [llength $ways]"
}

# ways in columns of three, one per third of the height
set slot [expr {$core_height / 3.0}]
for {set way 0} {$way < 12} {incr way} {
    set column [expr {$way / 3}]
    set y [snap_down [expr {$slot * ($way % 3) + ($slot - $way_height) / 2.0}] $y_step]
    place_macro -macro_name [lindex $ways $way] \
        -location [list [lindex $column_x $column] $y] \
        -orientation [lindex $column_orient $column] -exact
}

# ack SRAM, south edge middle
set ack [lindex [dict get $srams fakeram7_64x256] 0]
set ack_width [um [[$ack getMaster] getWidth]]
place_macro -macro_name [$ack getName] \
    -location [list [snap_down [expr {($core_width - $ack_width) / 2.0}] $site_width] 0.0] \
    -orientation R0 -exact

foreach inst [concat {*}[dict values $srams]] {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Scan flops and taps
# ============================================================================

scan_swap $block scan_en

# Rows within the halo of an SRAM are cut, which keeps cells off its pins.
tapcell -distance $tap_pitch \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $halo \
    -halo_width_y $halo

save_stage $build_dir floorplan
