# ============================================================================
# abstract.tcl : pleat_sf LEF abstract or one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(ABSTRACT_CORNER)

# ============================================================================
# LEF abstract
# ============================================================================

# The router's own abstract blocks every used layer over the whole die, the
# fuse keep-out and the edge pins included. Its obstructions are rewritten:
# every layer is blocked over the die less the keep-out, which stays open on
# all layers for the fuse bank. A signal pin's layer leaves a notch of the
# wide-metal spacing (72 nm) around the pin, so that a wire of the next level
# can end on it. M9 is left open only over the supply straps, which are the
# supply pins. Each supply bump of the map is added to its net's pin as a
# bump port on the pad layer. The fuse bump feeds only the fuse bank and is
# left out.
set notch 0.072

# ---------------------------------------------------------------- a box less its holes, in dbu
# Bands between the holes' edges are cut into spans, and a span that goes on
# unchanged into the next band is joined with it.
proc box_minus {box holes} {
    lassign $box x0 y0 x1 y1
    set cuts [list $y0 $y1]
    set kept {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set hx0 [expr {max($x0, $hx0)}]
        set hy0 [expr {max($y0, $hy0)}]
        set hx1 [expr {min($x1, $hx1)}]
        set hy1 [expr {min($y1, $hy1)}]
        if {$hx0 < $hx1 && $hy0 < $hy1} {
            lappend kept [list $hx0 $hy0 $hx1 $hy1]
            lappend cuts $hy0 $hy1
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set waiting [lsort -integer -index 1 $kept]
    set active {}
    set open [dict create]
    set rects {}
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
        set still {}
        foreach hole $active {
            if {[lindex $hole 3] > $bottom} {
                lappend still $hole
            }
        }
        set active $still
        while {[llength $waiting] && [lindex $waiting 0 1] <= $bottom} {
            lappend active [lindex $waiting 0]
            set waiting [lrange $waiting 1 end]
        }
        set spans {}
        set x $x0
        foreach hole [lsort -integer -index 0 $active] {
            lassign $hole hx0 - hx1
            if {$hx0 > $x} {
                lappend spans "$x $hx0"
            }
            set x [expr {max($x, $hx1)}]
        }
        if {$x < $x1} {
            lappend spans "$x $x1"
        }
        dict for {span start} $open {
            if {$span ni $spans} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom]
                dict unset open $span
            }
        }
        foreach span $spans {
            if {![dict exists $open $span]} {
                dict set open $span $bottom
            }
        }
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $rects
}

if {$corner eq "lef"} {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set keepout [list [expr {[$die xMax] - [dbu $keepout_size]}] [expr {[$die yMax] - [dbu $keepout_size]}] \
        [$die xMax] [$die yMax]]

    # ---------------------------------------------------------------- holes by layer
    set grow [dbu $notch]
    set holes [dict create]
    foreach bterm [$block getBTerms] {
        set signal [expr {[$bterm getSigType] eq "SIGNAL"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$signal} {
                    dict lappend holes $layer [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
                } else {
                    dict lappend holes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # ---------------------------------------------------------------- supply bumps
    set bump_ports [dict create]
    set map [open $::env(BUMP_MAP)]
    while {[gets $map line] >= 0} {
        if {[regexp {^#\s+pad_um\s+(\S+)} $line -> pad]} {
            continue
        }
        if {[llength $line] != 5 || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name x y net use
        if {$use ne "supply"} {
            continue
        }
        set half [expr {$pad / 2.0}]
        dict lappend bump_ports $net [format "        RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    close $map

    # ---------------------------------------------------------------- abstract rewritten
    set bloated $build_dir/${top_name}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated
    set stream [open $bloated]
    set lines [split [read $stream] "\n"]
    close $stream

    set output {}
    set in_obs 0
    set obs_rects 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$in_obs} {
            if {$word eq "LAYER"} {
                set layer [lindex $line 1]
                lappend output $line
                set layer_holes [concat [list $keepout] [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]]
                foreach rect [box_minus $outline $layer_holes] {
                    lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {um $value}]]
                    incr obs_rects
                }
            } elseif {$word eq "END"} {
                lappend output $line
                set in_obs 0
            }
            continue
        }
        if {$word eq "END" && [dict exists $bump_ports [lindex $line 1]]} {
            lappend output "    PORT" "      CLASS BUMP ;" "      LAYER Pad ;" {*}[dict get $bump_ports [lindex $line 1]] "    END"
        }
        lappend output $line
        if {$word eq "OBS"} {
            set in_obs 1
        }
    }

    set stream [open $build_dir/$top_name.lef w]
    puts -nonewline $stream [join $output "\n"]
    close $stream
    file delete $bloated
    puts "abstract: [dict size $holes] layers with pin holes, $obs_rects obstruction rectangles,\
        [llength [join [dict values $bump_ports]]] supply bumps"
    exit
}

# ============================================================================
# Timing views
# ============================================================================

open_stage final $corner

# The driving cells are left out, because the model would count the clock
# port's driver into every arc.
set source_sdc [open $::env(TOP_SDC)]
set view_sdc   [open $build_dir/abstract_$corner.sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

# The SDC is read between two reads of the SPEF: its port budgets count
# from the mean register arrival on these wires, and its loads take effect
# only once the parasitics are read again.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $build_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# The model carries no arc to the forwarded clock, so its delay from clk is
# given in the log. The check comes ahead of the model, so that a failed
# session leaves no view that make takes as built.
with_output_to_variable arrival [list report_arrival -digits 1 [get_ports axi_aclk]]
if {![regexp {\(axi_aclk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    error "abstract: no rising arrival at axi_aclk"
}
puts "abstract $corner: axi_aclk rises $early to $late ps after clk"

write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $build_dir/${top_name}_$corner.lib
