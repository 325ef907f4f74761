# ============================================================================
# setup.tcl : pleat_sf layout paths, views and common sizes
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(TOP_BUILD)
set top_name     pleat_sf
set slice_master sf_slice

source $flow_dir/../common/views.tcl
source $flow_dir/../common/scan.tcl

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- sizes of both floorplan and grid
# Every M7 strap pair repeats at this pitch over the whole die. It is a
# multiple of the M7 track and of the slice placement step (1.728 um), so a
# slice column pitch that is a multiple of it feeds all six slices at the
# same points of their M6 straps.
set m7_strap_pitch 8.640
set keepout_size   60.0
set channel_max    12.0
set core_margin    1.08
set band_m6_pitch  10.800
set band_m6_width  0.288

# ---------------------------------------------------------------- views
proc read_views {} {
    global platform_dir
    read_physical_views $platform_dir
    read_lef $::env(SLICE_LEF)
    read_timing_views $platform_dir ss
    read_slice_timing
}

# Saved stages hold their LEF, so they need only the timing views.
proc open_stage {name} {
    global platform_dir build_dir
    read_db $build_dir/$name.odb
    read_timing_views $platform_dir ss
    read_slice_timing
}

proc read_slice_timing {} {
    if {[file exists $::env(SLICE_LIB)]} {
        read_liberty $::env(SLICE_LIB)
    } else {
        puts "note: no timing view of $::slice_master, so paths into the slices are not timed"
    }
}

# Every cell that a stage adds gets its supply pins joined to the grid nets.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}
