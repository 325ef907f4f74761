# ============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ============================================================================

# ---------------------------------------------------------------- swap
# Replaces each DFFHQN by the SDFH of the same drive and threshold, with SE
# on the scan enable net. Both cells store D and drive QN, so the function
# keeps its polarity. SI stays open until the chains are stitched. Flops
# whose names match a keep pattern (synchronizer stages, a clock divider)
# stay as they are and out of the chains.
proc scan_swap {block enable_port {keep_patterns {}}} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        error "scan_swap: port $enable_port has no net"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$old_master getName] -> drive flavour]} {
            continue
        }
        set new_master [$db findMaster SDFH${drive}_$flavour]
        if {$new_master eq "NULL"} {
            error "scan_swap: no SDFH${drive}_$flavour for [$inst getName]"
        }

        set name [$inst getName]
        if {[scan_kept $name $keep_patterns]} {
            continue
        }
        set pins {}
        foreach term {D CLK QN} {
            set net [[$inst findITerm $term] getNet]
            if {$net ne "NULL"} {
                dict set pins $term $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $new_master $name]
        dict for {term net} $pins {
            [$scan_inst findITerm $term] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    # Any other flip-flop left here has no scan twin and would break a chain.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master] && ![scan_kept [$inst getName] $keep_patterns]} {
            error "scan_swap: [$inst getName] ($master) has no scan twin"
        }
    }
    puts "scan_swap: $swapped flip-flops now scan flops"
    return $swapped
}

proc scan_kept {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------- stitch
# Cuts the placed scan flops into as many chains as there are scan_in ports,
# in a serpentine through bands of the core, so that each link is short.
# SDFH drives only QN, so every link inverts: a chain of odd length delivers
# scan_in inverted at scan_out. The chain file records length and parity.
proc scan_stitch {block in_stem out_stem band_um chain_file {skip_pattern ""}} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {$skip_pattern ne "" && [string match $skip_pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / $band_um)}]
        set key_x [expr {($band % 2) ? -$x : $x}]
        lappend flops [list $band $key_x [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    set input_names {}
    foreach term [$block getBTerms] {
        if {[string first "$in_stem\[" [$term getName]] == 0} {
            lappend input_names [$term getName]
        }
    }
    set inputs  {}
    set outputs {}
    foreach name [lsort -dictionary $input_names] {
        set output_name $out_stem[string range $name [string length $in_stem] end]
        lappend inputs [$block findBTerm $name]
        set output [$block findBTerm $output_name]
        if {$output eq "NULL"} {
            error "scan_stitch: no output $output_name beside $name"
        }
        lappend outputs $output
    }
    set chains [llength $inputs]
    if {$chains == 0 || [llength $flops] < $chains} {
        error "scan_stitch: [llength $flops] scan flops for $chains chains"
    }

    set report [open $chain_file w]
    puts $report "chain\tlength\tinverted\tfirst\tlast"
    set per_chain [expr {double([llength $flops]) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {int(round($chain * $per_chain))}]
        set last  [expr {int(round(($chain + 1) * $per_chain)) - 1}]
        set members [lrange $flops $first $last]

        set previous_net [scan_port_net $block [lindex $inputs $chain]]
        foreach entry $members {
            set inst [lindex $entry 3]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous_net
            set previous_net [scan_output_net $block $inst]
        }
        scan_drive_port $block [lindex $outputs $chain] $previous_net

        set length [llength $members]
        puts $report [format "%d\t%d\t%d\t%s\t%s" $chain $length [expr {$length % 2}] \
            [lindex $members 0 2] [lindex $members end 2]]
    }
    close $report
    puts "scan_stitch: [llength $flops] flops in $chains chains"
}

# The net on a scan input port, made if the netlist left the port unread.
proc scan_port_net {block term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$term getName]]
        $term connect $net
    }
    return $net
}

# The net on a flop's QN, made if nothing read it.
proc scan_output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# The RTL ties scan_out low, through a shared tie cell and a buffer for each
# port, and the layout puts a port buffer at the pin. The last flop of the
# chain takes over the input of the port buffer, and the cells behind it go
# once they drive nothing else.
proc scan_drive_port {block term net} {
    set port_net [$term getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old_net $port_net
        $term disconnect
        $term connect $net
    }
    if {$old_net ne "NULL" && $old_net ne $net} {
        scan_drop_driver $old_net
    }
}

proc scan_drop_driver {net} {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] > 1} {
        return
    }
    if {[llength $iterms] == 1} {
        if {![[lindex $iterms 0] isOutputSignal]} {
            return
        }
        set driver [[lindex $iterms 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            return
        }
        set input_net NULL
        if {[string match BUF* $master]} {
            set input_net [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        if {$input_net ne "NULL"} {
            scan_drop_driver $input_net
        }
    }
    odb::dbNet_destroy $net
}

# ---------------------------------------------------------------- enable tree
# The functional SDC, which the layout reads, holds the scan enable by case
# analysis, so repair passes over its net and leaves the SE pins behind it
# at whatever slew they get. This lifts the case for one repair of slew and
# load. The parasitics must be
# estimated again once the case is gone, or the repair still sees a
# constant net. The caller reads its SDC again afterwards.
proc scan_enable_repair {port margin estimate} {
    unset_case_analysis [get_ports $port]
    estimate_parasitics $estimate
    repair_design -slew_margin $margin -cap_margin $margin
}

# ---------------------------------------------------------------- enable hold
# The functional SDC holds scan_en (and at the top test_mode) at 0, so the
# scan enable and the test clock path get no hold repair of their own. Each
# hold repair is therefore followed by one with the enable free and the
# ports in held at 1, which times the scan enable and the capture paths as the
# shift mode does. Setup is not repaired in that state, since the scan
# enable then counts against the functional period.
proc repair_test_hold {margin enable_port {held {}}} {
    foreach port $held {
        set_case_analysis 1 [get_ports $port]
    }
    unset_case_analysis [get_ports $enable_port]
    repair_timing -hold -hold_margin $margin
    foreach port $held {
        set_case_analysis 0 [get_ports $port]
    }
    set_case_analysis 0 [get_ports $enable_port]
}
