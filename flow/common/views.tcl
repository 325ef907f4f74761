# ============================================================================
# views.tcl : ASAP7 physical and timing views for layout sessions
# ============================================================================

set sram_masters {fakeram_256x64 fakeram7_64x256}

# ---------------------------------------------------------------- LEF
proc read_physical_views {platform_dir} {
    global sram_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram $sram_masters {
        read_lef $platform_dir/lef/$sram.lef
    }
}

# ---------------------------------------------------------------- Liberty
# corner is ss, tt or ff. The SRAMs ship a typical view only, which every
# corner reads, and the SDC derates it by 10%. A session with several
# corners names the one that each set of views belongs to.
proc read_timing_views {platform_dir corner {scene ""}} {
    global sram_masters
    set lib_dir $platform_dir/lib/NLDM
    set tag [string toupper $corner]
    set scene_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene_args $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty {*}$scene_args $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach sram $sram_masters {
        read_liberty {*}$scene_args $lib_dir/$sram.lib
    }
}

# ---------------------------------------------------------------- cell choice
# Synthesis and every layout step keep out the scan flops, the latches and
# the flops without a scan twin, because the layout swaps each DFFHQN for an
# SDFH. The top keeps the flop with an asynchronous reset for its reset
# synchronizers, which are not in a chain. The fractional drives stay out,
# since they crowd the pins.
proc dont_use_cells {level} {
    set cells {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
    if {$level ne "pleat_sf"} {
        lappend cells DFFASRHQNx1_*
    }
    return $cells
}

# ---------------------------------------------------------------- stages
# Each stage leaves an .odb for the next layout session and a DEF for
# OpenROAD and the sign-off runs, which cannot read that .odb.
proc save_stage {build_dir name} {
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}
