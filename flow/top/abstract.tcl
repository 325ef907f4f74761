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

# The delay from clk to the forwarded clock is given in the log as well.
# The check comes ahead of the model, so that a failed session leaves no
# view that make takes as built.
with_output_to_variable arrival [list report_arrival -digits 1 [get_ports axi_aclk]]
if {![regexp {\(axi_aclk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    error "abstract: no rising arrival at axi_aclk"
}
puts "abstract $corner: axi_aclk rises $early to $late ps after clk"

write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $build_dir/${top_name}_$corner.lib

# ---------------------------------------------------------------- forwarded clock arc
# The tool writes no arc to axi_aclk, whose edges come through the clock
# network, so the arc is measured here on a grid of clk slews and pin loads
# and added as an early and a late rising_edge arc, in the model's own form.
# The divider toggles at every clk rise, so a fall of axi_aclk counts from
# the clk edge one period before it.
set period  [get_property [get_clocks clk_core] period]
set slews   {10 40 80 160 320}
set loads   {0.5 5.76 11.52 46.08 92.16}
set tables  [dict create]
foreach slew $slews {
    set_input_transition $slew [get_ports clk]
    foreach load $loads {
        set_load $load [get_ports axi_aclk]
        with_output_to_variable arrival [list report_arrival -digits 2 [get_ports axi_aclk]]
        with_output_to_variable slew_text [list report_slews [get_ports axi_aclk]]
        if {![regexp {\(axi_aclk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> rise_early rise_late]
            || ![regexp {\(axi_aclk v\) r [-:]+ f ([-0-9.]+):([-0-9.]+)} $arrival -> fall_early fall_late]
            || ![regexp {axi_aclk \^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $slew_text -> \
                     rise_slew_early rise_slew_late fall_slew_early fall_slew_late]} {
            error "abstract: no arrival or slew at axi_aclk for $slew ps and $load fF:\n$arrival$slew_text"
        }
        dict lappend tables early_rise $rise_early
        dict lappend tables late_rise  $rise_late
        dict lappend tables early_fall [format %.2f [expr {$fall_early - $period}]]
        dict lappend tables late_fall  [format %.2f [expr {$fall_late - $period}]]
        if {$slew == [lindex $slews 0]} {
            dict lappend tables early_rise_slew $rise_slew_early
            dict lappend tables late_rise_slew  $rise_slew_late
            dict lappend tables early_fall_slew $fall_slew_early
            dict lappend tables late_fall_slew  $fall_slew_late
        }
    }
}

proc delay_rows {values count} {
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $count} {
        lappend rows "\"[join [lrange $values $start [expr {$start + $count - 1}]] ,]\""
    }
    return " values([join $rows ",\\\n "]);"
}

set arcs {}
foreach group {early late} {
    lappend arcs "      timing() {" "        related_pin : \"clk\";" "        timing_type : rising_edge;"
    if {$group eq "early"} {
        lappend arcs "        sdf_cond : \"1'b1\";"
    }
    foreach {table template key count} [list cell_rise forwarded_delay ${group}_rise [llength $loads] \
            rise_transition forwarded_slew ${group}_rise_slew [llength $loads] \
            cell_fall forwarded_delay ${group}_fall [llength $loads] \
            fall_transition forwarded_slew ${group}_fall_slew [llength $loads]] {
        lappend arcs "        $table\($template\) {" [delay_rows [dict get $tables $key] $count] "        }"
    }
    lappend arcs "      }"
}
set templates [list "  lu_table_template(forwarded_delay) {" "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" "    index_1(\"[join $slews ,]\");" \
    "    index_2(\"[join $loads ,]\");" "  }" "  lu_table_template(forwarded_slew) {" \
    "    variable_1 : total_output_net_capacitance;" "    index_1(\"[join $loads ,]\");" "  }"]

# ---------------------------------------------------------------- arc written into the model
set lib_path $build_dir/${top_name}_$corner.lib
set stream [open $lib_path]
set lines [split [read $stream] "\n"]
close $stream
set first_template [lsearch -regexp $lines {^\s*lu_table_template\(}]
set pin_line [lsearch -regexp $lines {^\s*pin\("axi_aclk"\)}]
if {$first_template < 0 || $pin_line < 0} {
    error "abstract: $lib_path has no table template or no pin axi_aclk"
}
set pin_indent [string length [lindex [regexp -inline {^\s*} [lindex $lines $pin_line]] 0]]
set pin_close "[string repeat { } $pin_indent]\x7d"
set pin_end -1
for {set index [expr {$pin_line + 1}]} {$index < [llength $lines]} {incr index} {
    if {[string trimright [lindex $lines $index]] eq $pin_close} {
        set pin_end $index
        break
    }
}
if {$pin_end < 0 || [lsearch -regexp [lrange $lines $pin_line $pin_end] {^\s*timing\(}] >= 0} {
    error "abstract: pin axi_aclk of $lib_path has no end or already has an arc"
}
set lines [concat [lrange $lines 0 [expr {$first_template - 1}]] $templates \
    [lrange $lines $first_template [expr {$pin_end - 1}]] $arcs [lrange $lines $pin_end end]]
set stream [open $lib_path.new w]
puts -nonewline $stream [join $lines "\n"]
close $stream
file rename -force $lib_path.new $lib_path
puts "abstract $corner: arc clk to axi_aclk added, [lindex [dict get $tables early_rise] 0] to\
    [lindex [dict get $tables late_rise] end] ps rising"
