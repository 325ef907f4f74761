# ============================================================================
# check_targets.tcl : floorplan, layer and scan targets of a placed level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow common views.tcl]

set level    $::env(CHECK_LEVEL)
set flow_dir $::env(CHECK_FLOW)
set def_file $::env(CHECK_DEF)

read_physical_views $::env(PLATFORM_DIR)
if {$level eq "pleat_sf"} {
    read_lef $::env(SLICE_LEF)
}
read_def $def_file

set tech   [ord::get_db_tech]
set block  [ord::get_db_block]
set die    [$block getDieArea]
set misses 0

# A miss whose key has a row in signoff/pending stands open there.
proc pending_lists {key} {
    set pending [open signoff/pending]
    set rows [split [read $pending] "\n"]
    close $pending
    foreach row $rows {
        if {[lindex $row 0] eq $key} {
            return 1
        }
    }
    return 0
}

proc judge {ok pass_text miss_text {key ""}} {
    if {$ok} {
        puts "ok:   $::level: $pass_text"
    } elseif {$key ne "" && [pending_lists $key]} {
        puts "listed: $::level: $miss_text, open as $key in signoff/pending"
    } else {
        puts "miss: $::level: $miss_text"
        incr ::misses
    }
}

proc miss {text} {
    judge 0 {} $text
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc x_center {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc signal_terms {pattern} {
    lmap term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND} || ![string match $pattern [$term getName]]} { continue }
        set term
    }
}

proc pin_edge {term} {
    set box [$term getBBox]
    if {[llength [$term getBPins]] == 0} { return unplaced }
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box yMin] <= [$::die yMin]} { return south }
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
    return inside
}

proc expect_edge {terms label edge} {
    set wrong 0
    foreach term $terms {
        if {[set found [pin_edge $term]] ne $edge} {
            miss "pin [$term getName] is on the $found edge, not $edge"
            incr wrong
        }
    }
    if {$wrong == 0} {
        judge [llength $terms] "[llength $terms] $label pins on the $edge edge" "no $label pins"
    }
}

# ============================================================================
# Routing layers in the settings and in the wiring
# ============================================================================

proc check_layers {top_layer exact} {
    set limit [[$::tech findLayer $top_layer] getRoutingLevel]
    set highest 0
    foreach script [glob -nocomplain $::flow_dir/*.tcl $::flow_dir/*.mk] {
        set stream [open $script]
        foreach line [split [read $stream] \n] {
            if {[regexp {^\s*#} $line]} { continue }
            set found [regexp -all -inline {(?:-signal|-clock)\s+M\d+-M(\d+)} $line]
            lappend found {*}[regexp -all -inline {(?:-top_routing_layer|MAX_ROUTING_LAYER\)?\s*[?:]?=?)\s*M(\d+)} $line]
            foreach {match layer} $found {
                set highest [expr {max($highest, $layer)}]
                if {$layer > $limit} {
                    miss "[file tail $script] routes on M$layer, above $top_layer"
                }
            }
        }
        close $stream
    }
    if {$highest == 0 || ($exact && $highest != $limit)} {
        miss "highest routing layer in the settings of $::flow_dir is M$highest, not $top_layer"
    } elseif {$highest <= $limit} {
        judge 1 "routing layers in the settings up to M$highest" {}
    }

    set wired 0
    set above {}
    set decoder [odb::dbWireDecoder]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} { continue }
        incr wired
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend above [$net getName]
                break
            }
        }
    }
    judge [expr {[llength $above] == 0}] "$wired routed signal nets, none above $top_layer" \
        "[llength $above] of $wired routed nets use a layer above $top_layer, the first [lindex $above 0]"
}

# ============================================================================
# Scan flops and chains
# ============================================================================

# Storage cells are told by master name, because no Liberty is read. Cells
# named by the lockup pattern must be low-transparent latches (DLL).
proc check_scan_flops {exceptions {lockup_pattern ""}} {
    set scan 0
    set lockups 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan
        } elseif {$lockup_pattern ne "" && [string match $lockup_pattern $name]} {
            if {[string match DLL* $master]} {
                incr lockups
            } else {
                miss "lockup $name is $master, not a DLL latch"
            }
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && [lsearch -exact [lmap pattern $exceptions {string match $pattern $name}] 1] < 0} {
            miss "flop $name is $master, not a scan flop"
        }
    }
    if {$lockup_pattern ne ""} {
        judge 1 "$scan scan flops, $lockups lockup latches" {}
    } else {
        judge 1 "$scan scan flops" {}
    }
    return $scan
}

# A chain runs from scan_in[k] through buffers and inverters to the SI of
# the next scan flop, and on from its QN to scan_out[k].
proc scan_successors {net} {
    set found [lmap term [$net getBTerms] {
        if {![string match scan_out* [$term getName]]} { continue }
        list port [$term getName]
    }]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_successors [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc check_chains {chain_count scan_flops} {
    set inputs [lsort -dictionary [lmap term [signal_terms {scan_in\[*\]}] {$term getName}]]
    set lengths {}
    foreach input $inputs {
        set net [[$::block findBTerm $input] getNet]
        for {set length 0} {$length <= $scan_flops} {incr length} {
            set next [scan_successors $net]
            lassign [lindex $next 0] kind item
            if {[llength $next] != 1} {
                miss "chain $input has [llength $next] successors after $length flops"
                break
            } elseif {$kind eq "port"} {
                if {$item ne "scan_out[string range $input 7 end]"} {
                    miss "chain $input ends at $item"
                }
                lappend lengths $length
                break
            }
            set net [[$item findITerm QN] getNet]
        }
    }
    if {[llength $lengths] != $chain_count} {
        miss "[llength $lengths] complete scan chains, not $chain_count"
        return
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set total    [tcl::mathop::+ {*}$lengths]
    judge [expr {$longest <= 1.05 * $shortest && $total == $scan_flops}] \
        "$chain_count chains of $shortest to $longest flops, $total in all" \
        "chains of $shortest to $longest flops hold $total of $scan_flops scan flops"
}

# ============================================================================
# sf_slice
# ============================================================================

proc check_slice {} {
    set insts [$::block getInsts]
    set core  [$::block getCoreArea]

    # core utilization, cells, taps and SRAMs
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set utilization [format %.1f [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]]
    judge [expr {abs($utilization - 64.0) <= 3.0}] "utilization $utilization%" "utilization $utilization%, not 64 +-3%" slice-utilization

    # SRAMs
    set macros [dict create fakeram_256x64 {} fakeram7_64x256 {}]
    foreach inst $insts {
        if {[[$inst getMaster] isBlock]} {
            dict lappend macros [[$inst getMaster] getName] $inst
        }
    }
    set counts [dict map {name members} $macros {llength $members}]
    judge [expr {$counts eq "fakeram_256x64 12 fakeram7_64x256 1"}] "macros $counts" "macros $counts"

    set columns [dict create]
    foreach inst [dict get $macros fakeram_256x64] {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set column_x [lsort -integer [dict keys $columns]]
    if {[llength $column_x] != 4} {
        miss "way SRAMs stand in [llength $column_x] columns, not 4"
        set column_x {}
    }

    # The SRAM pins are on the master's west edge, so columns 1 and 3 are
    # mirrored to face the compare channel east of them.
    foreach x $column_x orient {MY R0 MY R0} side {east west east west} column {1 2 3 4} {
        set members [dict get $columns $x]
        if {[llength $members] != 3} {
            miss "column $column holds [llength $members] way SRAMs, not 3"
        }
        foreach inst $members {
            if {[$inst getOrient] ne $orient} {
                miss "[$inst getName] is [$inst getOrient], column $column wants $orient"
            }
            set pins [lmap iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} { continue }
                x_center [$iterm getBBox]
            }]
            set found [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] < [x_center [$inst getBBox]] ? "west" : "east"}]
            if {$found ne $side} {
                miss "[$inst getName] has its pins on its $found edge, column $column needs $side"
            }
        }
    }
    if {[llength $column_x] == 4} {
        set west_box [[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox]
        set east_box [[lindex [dict get $columns [lindex $column_x 3]] 0] getBBox]
        judge [expr {[$west_box xMin] == [$core xMin] && [$east_box xMax] == [$core xMax]}] \
            "way SRAMs in 4 columns, outer columns flush with the core edges" \
            "outer way columns are not flush with the west and east core edges"
    }
    foreach inst [dict get $macros fakeram7_64x256] {
        judge [expr {[[$inst getBBox] yMin] == [$core yMin]}] "ack SRAM on the south core edge" \
            "[$inst getName] is not on the south core edge"
    }

    # pins
    set results [signal_terms result_*]
    expect_edge $results result_* south
    expect_edge [lmap term [signal_terms *] {expr {$term in $results ? [continue] : $term}}] other north

    check_layers M6 0
    check_chains 8 [check_scan_flops {}]
}

# ============================================================================
# pleat_sf
# ============================================================================

proc check_top {} {
    set die $::die

    # die shape
    set aspect [format %.3f [expr {double([$die dx]) / [$die dy]}]]
    judge [expr {abs($aspect - 1.3) <= 0.1 && $aspect > 1.0}] \
        [format "die %.3f x %.3f um, aspect %s" [um [$die dx]] [um [$die dy]] $aspect] \
        "die aspect $aspect, not 1.3 +-0.1 and wider than tall"

    # slice s in column s/2 and row s mod 2, south row 0
    set slices [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sf_slice" && [regexp {(\d+)$} [$inst getName] -> index]} {
            dict set slices $index [$inst getBBox]
            if {[$inst getOrient] ne "R0"} {
                miss "[$inst getName] is [$inst getOrient], not R0"
            }
        }
    }
    set xs [lsort -integer -unique [lmap box [dict values $slices] {$box xMin}]]
    set ys [lsort -integer -unique [lmap box [dict values $slices] {$box yMin}]]
    if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5} || [llength $xs] != 3 || [llength $ys] != 2} {
        miss "slices [lsort -integer [dict keys $slices]] in [llength $xs] columns and [llength $ys] rows"
        return
    }
    set misplaced [dict keys [dict filter $slices script {index box} {
        expr {[lsearch $xs [$box xMin]] != $index / 2 || [lsearch $ys [$box yMin]] != $index % 2}
    }]]
    judge [expr {$misplaced eq ""}] "six slices in two rows of three, in plan order" \
        "slices $misplaced are not in column s/2 and row s mod 2"

    # channels, with the band starting at the first row above the north slices
    set band_y [$die yMax]
    foreach row [$::block getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= [[dict get $slices 1] yMax] && $y < $band_y} {
            set band_y $y
        }
    }
    set channels [dict create]
    foreach index {0 1 2 3} {
        dict lappend channels column [expr {[[dict get $slices [expr {$index + 2}]] xMin] - [[dict get $slices $index] xMax]}]
    }
    foreach index {1 3 5} {
        dict lappend channels row  [expr {[[dict get $slices $index] yMin] - [[dict get $slices [expr {$index - 1}]] yMax]}]
        dict lappend channels band [expr {$band_y - [[dict get $slices $index] yMax]}]
    }
    dict for {name widths} $channels {
        set widest [format %.3f [um [tcl::mathfunc::max {*}$widths]]]
        judge [expr {$widest <= 12.0}] "$name channel at most $widest um" "$name channel $widest um, over 12 um"
    }

    # fuse keep-out, 60 x 60 um at the northeast corner
    set size [ord::microns_to_dbu 60.0]
    set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
    lassign $keepout x0 y0 x1 y1
    set covered {}
    foreach blockage [concat [$::block getBlockages] [$::block getObstructions]] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set layer [$box getTechLayer]
            lappend covered [expr {$layer eq "NULL" ? "placement" : [$layer getName]}]
        }
    }
    foreach name {placement M1 M2 M3 M4 M5 M6 M7} {
        if {$name ni $covered} {
            miss "keep-out has no $name blockage"
        }
    }
    set intruders [concat \
        [lmap inst [$::block getInsts] {expr {[overlaps [$inst getBBox] {*}$keepout] ? [$inst getName] : [continue]}}] \
        [lmap term [signal_terms *] {expr {[pin_edge $term] ne "unplaced" && [overlaps [$term getBBox] {*}$keepout] ? [$term getName] : [continue]}}]]
    judge [expr {$intruders eq ""}] "keep-out blockages on [lsort -unique $covered], nothing inside" \
        "[lindex $intruders 0] and [expr {[llength $intruders] - 1}] more overlap the keep-out"

    # pins
    set hosts [signal_terms host_*]
    expect_edge $hosts host_* north
    foreach term $hosts {
        if {[[$term getBBox] xMax] > $x0} {
            miss "pin [$term getName] is not west of the keep-out"
        }
    }
    foreach pattern {dedup_* axi_* clk rst_* test_mode scan_*} {
        expect_edge [signal_terms $pattern] $pattern west
    }

    # Bit i of an mc_ vector that is W wide for each slice belongs to slice i / W.
    set mc_terms [signal_terms mc_*]
    expect_edge $mc_terms mc_* south
    set widths [dict create]
    foreach term $mc_terms {
        dict incr widths [regsub {\[\d+\]$} [$term getName] {}]
    }
    set placed [lmap term $mc_terms {
        regexp {^(.*)\[(\d+)\]$} [$term getName] -> base bit
        list [x_center [$term getBBox]] [expr {$bit * 6 / [dict get $widths $base]}]
    }]
    set order [lmap pair [lsort -real -index 0 $placed] {lindex $pair 1}]
    judge [expr {$order eq [lsort -integer $order]}] "mc_ pins in slice order" "mc_ pins are not in slice order west to east"

    check_layers M7 1

    # The clock divider and the reset synchronizer stages stay plain flops,
    # and the chains' lockup latches are latches.
    check_scan_flops {u_clock_div.* u_core_reset_sync.* u_axi_reset_sync.*} scan_lockup_*
}

# ============================================================================
# Verdict
# ============================================================================

switch $level {
    sf_slice { check_slice }
    pleat_sf { check_top }
    default  { error "CHECK_LEVEL must be sf_slice or pleat_sf, not $level" }
}

if {$misses > 0} {
    puts "check_targets: $level FAIL, $misses misses in $def_file"
    exit 1
}
puts "check_targets: $level PASS, $def_file"
