# ============================================================================
# flat_timing.tcl : pleat_sf timed flat with the routed slice netlists
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. common views.tcl]

set_thread_count $::env(THREADS)

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set report     $::env(FLAT_REPORT)
set tree_built $::env(FLAT_TOP_TREE)

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_timing_views $::env(PLATFORM_DIR) $corner
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pleat_sf

set slices [get_cells -filter "ref_name == sf_slice" *]
if {[llength $slices] != 6} {
    error "flat_timing: expected 6 sf_slice instances in the top netlist, found [llength $slices]"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# A driver without parasitics is timed as if its wire were free. Unread
# inputs, unloaded outputs and tie cells may lack them, any other stops
# the run. Drivers with some loads off their resistor network are counted
# only, because each of those nets still carries its extracted load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set section ""
set loaded_unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> partial]} {
        set section partial
        continue
    }
    if {[string match Found* $name]} {
        set section none
        continue
    }
    if {$name eq "" || $section ne "none"} {
        continue
    }
    incr unannotated
    set exact_name [string map {[ \[ ] \]} $name]
    set driver [get_pins -quiet $exact_name]
    if {$driver ne ""} {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $exact_name] ne ""} {
        set net [get_nets -quiet $exact_name]
    } else {
        error "flat_timing: no pin or port '$name' among the unannotated drivers"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded_unannotated $name
    }
}
if {[llength $loaded_unannotated]} {
    error "flat_timing: [llength $loaded_unannotated] loaded drivers have no parasitics, first [lindex $loaded_unannotated 0]"
}

# ============================================================================
# Constraints
# ============================================================================

# The SRAMs sit inside the slices, so the top SDC has no derate for their
# typical-only views. The slice SDC of the same mode holds those lines, and
# they are taken from it as they stand.
proc read_constraints {} {
    global sram_derates
    read_sdc $::env(FLAT_SDC)
    set sram_derates 0
    set stream [open $::env(FLAT_SLICE_SDC)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
            uplevel #0 $line
            incr sram_derates
        }
    }
    close $stream
    if {$sram_derates == 0} {
        error "flat_timing: $::env(FLAT_SLICE_SDC) holds no SRAM derate"
    }

    # The top SDC ends its functional scan links at the slices' scan_in
    # pins, which are block pins there and hierarchical pins here, so no
    # path ends at them. The same links are cut through those pins instead.
    if {$::env(FLAT_MODE) eq "func"} {
        set scan_links [get_pins -quiet {u_slice_?/scan_in[*]}]
        if {[llength $scan_links] == 0} {
            error "flat_timing: no slice scan_in pins to cut the functional scan links at"
        }
        set_false_path -setup -through $scan_links
    }
    set_propagated_clock [all_clocks]
}

# Behind a built tree the port budgets count from the registers' mean clock
# arrival, which the SDC finds when this flag is set.
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints

# ---------------------------------------------------------------- port budgets of the top alone
# Read flat, the mean clock arrival takes in the slices' registers, and the
# port budgets would count from a register inside a slice. The port delays
# are therefore replaced by those that a session of the top alone resolves
# at this corner and mode, which count from one of the top's own registers.
proc port_delay_lines {} {
    set file [file join [file dirname $::report] port_delays_[pid].sdc]
    write_sdc -no_timestamp -digits 6 $file
    set stream [open $file]
    set lines [lmap line [split [read $stream] \n] {
        expr {[regexp {^set_(input|output)_delay } $line] ? $line : [continue]}
    }]
    close $stream
    file delete $file
    return $lines
}

set port_budgets ""
if {[info exists ::env(FLAT_BUDGET_DIR)] && $::env(FLAT_BUDGET_DIR) ne ""} {
    set port_budgets [file join $::env(FLAT_BUDGET_DIR) port_budgets_${corner}_${mode}.sdc]
    if {![file exists $port_budgets]} {
        error "flat_timing: no port budgets of the top alone at $port_budgets"
    }
    set stream [open $port_budgets]
    set budget_lines [lmap line [split [read $stream] \n] {
        expr {[string trim $line] eq "" ? [continue] : $line}
    }]
    close $stream
    if {[llength $budget_lines] == 0} {
        error "flat_timing: $port_budgets holds no port delay"
    }

    foreach clock [all_clocks] {
        foreach edge {{} -clock_fall} {
            unset_input_delay  -clock $clock {*}$edge [all_inputs]
            unset_output_delay -clock $clock {*}$edge [all_outputs]
        }
    }
    set left [port_delay_lines]
    if {[llength $left]} {
        error "flat_timing: [llength $left] port delays of the SDC were not removed, first [lindex $left 0]"
    }

    foreach line $budget_lines {
        uplevel #0 $line
    }
    set applied [port_delay_lines]
    if {[llength $applied] != [llength $budget_lines]} {
        error "flat_timing: [llength $applied] port delays in the session against [llength $budget_lines] in $port_budgets"
    }
    foreach line $applied {
        if {[regexp {\-reference_pin \[get_pins \{u_slice_} $line]} {
            error "flat_timing: a port budget counts from a slice register: $line"
        }
    }
}

# ---------------------------------------------------------------- stand-in for a top without a tree
# Before the top has its tree, clk and the gated clocks are single nets of
# up to 2,600 sinks, and propagated through them every register reads tens
# of ns of latency. Those nets are then taken as a balanced tree. Each
# slice's clock root gets no wire delay and the tree's sink slew, so the
# slices' own trees stay propagated. Every top register and clock gate is
# clocked ideally at the mean arrival of the slice registers, as the real
# tree will balance them.
if {!$tree_built} {
    set sink_slew $::env(FLAT_SINK_SLEW)
    set clock_port [get_ports clk]
    set_assigned_transition $sink_slew $clock_port

    foreach slice $slices {
        set roots [get_pins -of_objects [get_nets [get_full_name $slice]/clk] -filter "direction == input"]
        set_assigned_delay -net -from $clock_port -to $roots 0
        set_assigned_transition $sink_slew $roots
    }

    set slice_clock_pins {}
    set top_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match {u_slice_[0-5]/*} [get_full_name $pin]]} {
            lappend slice_clock_pins $pin
        } else {
            lappend top_clock_pins $pin
        }
    }
    lappend top_clock_pins {*}[get_pins *u_icg/CLK]

    # Every 50th slice register gives the mean, to spare a report per pin.
    set arrivals {}
    for {set index 0} {$index < [llength $slice_clock_pins]} {incr index 50} {
        set pin [lindex $slice_clock_pins $index]
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $arrivals] == 0} {
        error "flat_timing: no clock arrival found at the slice registers"
    }
    set ideal_latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set_clock_latency $ideal_latency $top_clock_pins
    set_assigned_transition $sink_slew $top_clock_pins

    # A generated clock would take its source latency through the single
    # net up to the divider, and its ports would count from there. It gets
    # the mean as its source latency instead, and its registers none of
    # their own.
    proc balance_generated_clocks {latency} {
        set generated [lmap clock [all_clocks] {
            expr {[get_property $clock is_generated] ? $clock : [continue]}
        }]
        if {[llength $generated]} {
            set_clock_latency -source $latency $generated
            set_clock_latency 0 [all_registers -clock $generated -clock_pins]
        }
    }
    balance_generated_clocks $ideal_latency

    # The port budgets are read again on the balanced clocks, so that they
    # count from the mean arrival as they will behind the tree.
    set ::clock_tree_built 1
    read_constraints
    balance_generated_clocks $ideal_latency
    puts [format "flat_timing: no top tree, %d top clock pins ideal at %.1f ps, the mean of %d slice registers" \
        [llength $top_clock_pins] $ideal_latency [llength $arrivals]]
}

# ============================================================================
# Reports
# ============================================================================

set setup_count [sta::endpoint_violation_count max]
set hold_count  [sta::endpoint_violation_count min]

# ---------------------------------------------------------------- slice boundary
# The slice keeps only 40 ps of hold on its registered inputs, which the
# top must give it. Paths through the slice pins show that side.
set boundary [dict create \
    inputs  [get_pins -of_objects $slices -filter "direction == input"] \
    outputs [get_pins -of_objects $slices -filter "direction == output"]]
dict set boundary inputs [lmap pin [dict get $boundary inputs] {
    expr {[string match */clk [get_full_name $pin]] ? [continue] : $pin}
}]

proc worst_through {pins side} {
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "flat_timing: no $side path through the slice pins"
    }
    return $worst
}

set stream [open $report w]
puts $stream "pleat_sf flat timing, corner $corner, mode $mode"
puts $stream "top netlist   $::env(FLAT_TOP_NETLIST)"
puts $stream "top SPEF      $::env(FLAT_TOP_SPEF)"
puts $stream "slice netlist $::env(FLAT_SLICE_NETLIST)"
puts $stream "slice SPEF    $::env(FLAT_SLICE_SPEF) on [join [lmap slice $slices {get_full_name $slice}] {, }]"
puts $stream "constraints   $::env(FLAT_SDC), $sram_derates SRAM derates from $::env(FLAT_SLICE_SDC)"
if {$port_budgets ne ""} {
    puts $stream "port budgets  [llength $budget_lines] port delays from $port_budgets, resolved on the top alone"
} else {
    puts $stream "port budgets  as the SDC resolves them on the flat design"
}
puts $stream "parasitics    $unannotated drivers unannotated, each an unread input, an unloaded output or a tie cell,\
    $partial partially annotated"
if {$tree_built} {
    puts $stream "clocks        propagated through the built tree"
} else {
    puts $stream [format "clocks        no top tree: top registers ideal at %.1f ps, slice trees propagated" $ideal_latency]
}
puts $stream [format "setup         wns %10.2f ps  tns %12.2f ps  %6d endpoints violating" \
    [worst_slack -max] [total_negative_slack -max] $setup_count]
puts $stream [format "hold          wns %10.2f ps  tns %12.2f ps  %6d endpoints violating" \
    [worst_slack -min] [total_negative_slack -min] $hold_count]
dict for {side pins} $boundary {
    puts $stream [format "slice %-7s setup wns %10.2f ps  hold wns %10.2f ps  through %d pins" $side \
        [worst_through $pins max] [worst_through $pins min] [llength $pins]]
}
puts $stream ""
close $stream

proc puts_report {text} {
    set stream [open $::report a]
    puts $stream "\n$text"
    close $stream
}

report_worst_slack -max -digits 2                                     >> $report
report_worst_slack -min -digits 2                                     >> $report
report_tns -max -digits 2                                             >> $report
report_tns -min -digits 2                                             >> $report
report_parasitic_annotation                                           >> $report
report_checks -path_delay max -group_path_count 20 -format end        >> $report
report_checks -path_delay min -group_path_count 20 -format end        >> $report
puts_report "violating setup endpoints, at most 1000 a group"
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end >> $report
puts_report "violating hold endpoints, at most 1000 a group"
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -format end >> $report
puts_report "worst hold paths through the slice inputs"
report_checks -path_delay min -through [dict get $boundary inputs] -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_clock_latency                                                  >> $report

puts [format "flat_timing %s %s: setup wns %.1f ps, tns %.1f ps, %d endpoints; hold wns %.1f ps, tns %.1f ps, %d endpoints" \
    $corner $mode [worst_slack -max] [total_negative_slack -max] $setup_count \
    [worst_slack -min] [total_negative_slack -min] $hold_count]
