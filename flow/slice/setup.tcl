# ============================================================================
# setup.tcl : sf_slice layout paths and views
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(SLICE_BUILD)
set slice_name   sf_slice

source $flow_dir/../common/views.tcl
source $flow_dir/../common/scan.tcl

set_thread_count $::env(THREADS)

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap_down {value step} {
    return [expr {round(1000.0 * $step * floor($value / $step + 1e-9)) / 1000.0}]
}

proc snap_up {value step} {
    return [expr {round(1000.0 * $step * ceil($value / $step - 1e-9)) / 1000.0}]
}

# A saved stage holds its own LEF, so a session adds only Liberty and SDC.
# With more than one corner, each corner's views are read under its name.
proc open_stage {name mode {corners ss}} {
    global platform_dir build_dir
    read_db $build_dir/$name.odb
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_timing_views $platform_dir $corner $corner
        }
    } else {
        read_timing_views $platform_dir $corners
    }
    read_sdc $::env(SLICE_SDC_[string toupper $mode])
    source $platform_dir/setRC.tcl
}
