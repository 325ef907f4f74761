# ============================================================================
# abstract.tcl : sf_slice LEF abstract or one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(ABSTRACT_CORNER)
read_db $build_dir/final.odb

# ============================================================================
# LEF abstract
# ============================================================================

# The router's own abstract blocks every used layer over the whole slice
# and 23 nm past it, over the slice's M5 edge pins too, so no top wire can
# reach them. Its obstructions are rewritten here: each layer is blocked
# exactly over the outline, and the pin layer leaves a notch around each
# signal pin. The notch keeps the wide-metal spacing (72 nm) beside the pin
# and reaches that far behind its inner end, so a top wire can end on the
# pin. Nothing else of the slice is left open on M1 to M6.
set notch_side 0.072
set notch_end  0.072

# ---------------------------------------------------------------- outline less its notches, as rectangles
proc outline_minus {outline holes} {
    lassign $outline x0 y0 x1 y1
    set cuts [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        lappend cuts [expr {max($y0, min($y1, $hy0))}] [expr {max($y0, min($y1, $hy1))}]
    }
    set cuts [lsort -real -unique $cuts]
    set rects {}
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 < $top && $hy1 > $bottom} {
                lappend spans [list $hx0 $hx1]
            }
        }
        set x $x0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span sx0 sx1
            if {$sx0 > $x} {
                lappend rects [list $x $bottom [expr {min($sx0, $x1)}] $top]
            }
            set x [expr {max($x, $sx1)}]
        }
        if {$x < $x1} {
            lappend rects [list $x $bottom $x1 $top]
        }
    }
    return $rects
}

if {$corner eq "lef"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set outline [list 0.0 0.0 [um [$die dx]] [um [$die dy]]]
    set origin_x [um [$die xMin]]
    set origin_y [um [$die yMin]]

    # ---------------------------------------------------------------- notches by layer
    set notches [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x0 [expr {[um [$box xMin]] - $origin_x}]
                set y0 [expr {[um [$box yMin]] - $origin_y}]
                set x1 [expr {[um [$box xMax]] - $origin_x}]
                set y1 [expr {[um [$box yMax]] - $origin_y}]
                if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                    set grow_x $notch_side
                    set grow_y $notch_end
                } else {
                    set grow_x $notch_end
                    set grow_y $notch_side
                }
                dict lappend notches $layer [list [expr {max(0.0, $x0 - $grow_x)}] [expr {max(0.0, $y0 - $grow_y)}] \
                    [expr {min([lindex $outline 2], $x1 + $grow_x)}] [expr {min([lindex $outline 3], $y1 + $grow_y)}]]
            }
        }
    }

    # ---------------------------------------------------------------- obstructions rewritten
    set bloated $build_dir/${slice_name}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated
    set stream [open $bloated]
    set lines [split [read $stream] "\n"]
    close $stream

    set output {}
    set in_obs 0
    foreach line $lines {
        set word [lindex $line 0]
        if {!$in_obs} {
            lappend output $line
            if {$word eq "OBS"} {
                set in_obs 1
            }
            continue
        }
        if {$word eq "LAYER"} {
            set layer [lindex $line 1]
            lappend output $line
            set holes [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
            foreach rect [outline_minus $outline $holes] {
                lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
            }
        } elseif {$word eq "END"} {
            lappend output $line
            set in_obs 0
        }
    }

    set stream [open $build_dir/$slice_name.lef w]
    puts -nonewline $stream [join $output "\n"]
    close $stream
    file delete $bloated
    puts "abstract: [dict size $notches] pin layers notched, [llength [join [dict values $notches]]] pin shapes"
    exit
}

# ============================================================================
# Timing views
# ============================================================================


# The view is written from the functional SDC without its driving cells,
# because the model would count the clock port's driver into every arc.
set source_sdc [open $::env(SLICE_SDC_FUNC)]
set view_sdc   [open $build_dir/abstract_$corner.sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

# The tree is built, so the port budgets count from the mean clock arrival
# on the extracted wires, and the model carries the slice's own latency.
# The wires are those of sign-off's extraction of the final DEF, so that
# the top is timed on the slice that sign-off judged. The SPEF is read again
# behind the SDC, whose loads count only then.
read_timing_views $platform_dir $corner
read_spef $build_dir/final_def.spef
set ::clock_tree_built 1
read_sdc $build_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final_def.spef

write_timing_model -library_name ${slice_name}_$corner -cell_name $slice_name \
    $build_dir/${slice_name}_$corner.lib
