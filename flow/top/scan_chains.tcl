# ============================================================================
# scan_chains.tcl : top scan chains through the slices
# ============================================================================

set lockup_master DLLx1_ASAP7_75t_R

# ---------------------------------------------------------------- stitch
# Chain i runs from scan_in[i] through the top's segment i and then through
# chain i of each slice in the order given, to scan_out[i]. The top's scan
# flops are ordered by clock tree first and then in serpentine bands, and
# cut into equal segments. A lockup latch follows every flop whose
# successor hangs on another clock tree, so one follows the top segment,
# one sits between each pair of slices and one follows the last slice.
# Every link inverts and a latch does not, so a chain inverts when its flop
# count, slices included, is odd. Slice chain lengths come from the chain
# file beside the slice abstract.
proc scan_stitch_top {block in_stem out_stem band_um slices slice_chain_file chain_file} {
    set chains [scan_port_pairs $block $in_stem $out_stem]
    set chain_count [llength $chains]
    set slice_chains [scan_read_chain_file $slice_chain_file $chain_count]

    # top scan flops by tree, then serpentine
    set trees [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFL* $master]} {
            error "scan_stitch_top: [$inst getName] is a falling-edge scan flop, for which no lockup rule is written"
        }
        if {![string match SDFH* $master]} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int([um $y] / $band_um)}]
        set key_x [expr {($band % 2) ? -$x : $x}]
        dict lappend trees [scan_clock_root $inst] [list $band $key_x [$inst getName] $inst]
    }

    # The smallest tree goes first, so that the AXI registers at the west
    # end of the band start chain 0 beside the scan ports. The bands then
    # run down from the north edge, so the south strip comes last and the
    # chains cross the slices to it and back only once.
    set tree_order [lsort -command [list scan_compare_size $trees] [dict keys $trees]]
    set flops {}
    foreach tree $tree_order {
        set members [lsort -integer -index 1 [dict get $trees $tree]]
        foreach entry [lsort -integer -decreasing -index 0 $members] {
            lappend flops [concat $entry [list $tree]]
        }
    }
    puts "scan_stitch_top: [llength $flops] top scan flops on [dict size $trees] clock trees: [join $tree_order {, }]"

    set band_y [scan_band_first_row $block]
    set report [open $chain_file w]
    puts $report "chain\tlength\tinverted\tfirst\tlast\ttop\tlatches"
    set per_chain [expr {double([llength $flops]) / $chain_count}]
    set latch_total 0

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [lindex $chains $chain] in_term out_term
        set first_index [expr {int(round($chain * $per_chain))}]
        set last_index  [expr {int(round(($chain + 1) * $per_chain)) - 1}]
        set members [lrange $flops $first_index $last_index]

        # source of the next link: net, clock net, tree, location, fence group
        set link [dict create net [scan_port_net $block $in_term] clock NULL tree "" location {} group NULL]
        set latches 0

        # top segment
        foreach entry $members {
            set inst [lindex $entry 3]
            set tree [lindex $entry 4]
            if {[dict get $link tree] ne "" && [dict get $link tree] ne $tree} {
                dict set link net [scan_lockup $block $chain $latches $link]
                incr latches
            }
            scan_connect_input [$inst findITerm SI] [dict get $link net]
            set link [dict create \
                net      [scan_output_net $block $inst] \
                clock    [[$inst findITerm CLK] getNet] \
                tree     $tree \
                location [$inst getLocation] \
                group    [$inst getGroup]]
        }

        # slices in chain order
        foreach slice $slices {
            set slice_inst [$block findInst $slice]
            if {$slice_inst eq "NULL"} {
                error "scan_stitch_top: no instance $slice"
            }
            if {[dict get $link tree] ne ""} {
                dict set link net [scan_lockup $block $chain $latches $link]
                incr latches
            }
            set slice_in [$slice_inst findITerm "$in_stem\[$chain\]"]
            set slice_out [$slice_inst findITerm "$out_stem\[$chain\]"]
            set tie_net [$slice_in getNet]
            scan_connect_input $slice_in [dict get $link net]
            if {$tie_net ne "NULL"} {
                scan_drop_driver $tie_net
            }
            lassign [$slice_out getAvgXY] found pin_x pin_y
            if {!$found} {
                error "scan_stitch_top: $slice pin $out_stem\[$chain\] has no shape"
            }
            set link [dict create \
                net      [scan_pin_net $block $slice_out] \
                clock    [[$slice_inst findITerm clk] getNet] \
                tree     $slice \
                location [list $pin_x $band_y] \
                group    NULL]
        }

        if {[dict get $link tree] ne ""} {
            dict set link net [scan_lockup $block $chain $latches $link]
            incr latches
        }
        scan_drive_port $block $out_term [dict get $link net]

        # chain report
        set length [llength $members]
        foreach slice $slices {
            incr length [dict get $slice_chains $chain length]
        }
        if {[llength $members] > 0} {
            set first [lindex $members 0 2]
        } else {
            set first "[lindex $slices 0]/[dict get $slice_chains $chain first]"
        }
        set last "[lindex $slices end]/[dict get $slice_chains $chain last]"
        puts $report [format "%d\t%d\t%d\t%s\t%s\t%d\t%d" $chain $length [expr {$length % 2}] \
            $first $last [llength $members] $latches]
        incr latch_total $latches
    }
    close $report
    puts "scan_stitch_top: $chain_count chains through [llength $slices] slices, $latch_total lockup latches"
}

# ---------------------------------------------------------------- chain pieces
# Pairs of scan_in and scan_out ports in index order.
proc scan_port_pairs {block in_stem out_stem} {
    set names {}
    foreach term [$block getBTerms] {
        if {[string first "$in_stem\[" [$term getName]] == 0} {
            lappend names [$term getName]
        }
    }
    set pairs {}
    foreach name [lsort -dictionary $names] {
        set output_name $out_stem[string range $name [string length $in_stem] end]
        set output [$block findBTerm $output_name]
        if {$output eq "NULL"} {
            error "scan_stitch_top: no output $output_name beside $name"
        }
        lappend pairs [list [$block findBTerm $name] $output]
    }
    if {[llength $pairs] == 0} {
        error "scan_stitch_top: no $in_stem ports"
    }
    return $pairs
}

# The slice's chain file gives length, first and last flop of each chain.
proc scan_read_chain_file {file_name chain_count} {
    if {![file readable $file_name]} {
        error "scan_stitch_top: no slice chain file $file_name"
    }
    set stream [open $file_name]
    gets $stream header
    set chains [dict create]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] chain length inverted first last
        dict set chains $chain [dict create length $length first $first last $last]
    }
    close $stream
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {![dict exists $chains $chain]} {
            error "scan_stitch_top: chain $chain missing from $file_name"
        }
    }
    return $chains
}

# The net at the root of a flop's clock, found through buffers, inverters
# and clock gates. Flops with the same root share one tree.
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$net eq "NULL"} {
        error "scan_stitch_top: [$inst getName] has no clock"
    }
    return [$net getName]
}

proc scan_compare_size {trees a b} {
    return [expr {[llength [dict get $trees $a]] - [llength [dict get $trees $b]]}]
}

# The y of the band's first row, above the north row of slices.
proc scan_band_first_row {block} {
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set band_y ""
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y > $die_middle && ($band_y eq "" || $y < $band_y)} {
            set band_y $y
        }
    }
    return $band_y
}

proc scan_connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The net on a slice output pin, made if nothing read it.
proc scan_pin_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# A lockup latch on the clock of the link's source, placed beside that
# source and in its fence group. It is transparent while the clock is low,
# so the next tree captures data that changed half a cycle earlier.
proc scan_lockup {block chain index link} {
    global lockup_master
    set master [[ord::get_db] findMaster $lockup_master]
    if {$master eq "NULL"} {
        error "scan_stitch_top: no $lockup_master"
    }
    set clock [dict get $link clock]
    if {$clock eq "NULL"} {
        error "scan_stitch_top: the source of lockup $chain.$index has no clock"
    }
    set name "scan_lockup_${chain}_$index"
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect [dict get $link net]
    [$latch findITerm CLK] connect $clock
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output

    lassign [dict get $link location] x y
    $latch setOrient R0
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    if {[dict get $link group] ne "NULL"} {
        [dict get $link group] addInst $latch
    }
    return $output
}
