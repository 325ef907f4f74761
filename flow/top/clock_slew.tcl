# ============================================================================
# clock_slew.tcl : pleat_sf slew at every clock tree pin
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode   $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set spef   $::env(CLOCK_SLEW_SPEF)

# The kit's Liberty limit on every input pin
set slew_limit 320.0

read_db $build_dir/final.odb
read_timing_views $platform_dir $corner
read_slice_timing $corner
set sdc [string map {.func.sdc .} $::env(TOP_SDC)]$mode.sdc
read_sdc $sdc
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------- every pin on a clock net
set block [ord::get_db_block]
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        # database names carry their brackets escaped, as get_pins reads them
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "clock_slew: $name has no timing pin"
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            continue
        }
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
        }
    }
}
if {$pins == 0} {
    error "clock_slew: no clock net pin was timed"
}
puts [format "clock_slew %s %s on %s: %d pins, worst %.1f ps at %s, limit %.0f ps" \
    $mode $corner [file tail $spef] $pins $worst $worst_pin $slew_limit]
foreach line $over {
    puts "clock_slew: over the limit: $line"
}
if {[llength $over] > 0} {
    error "clock_slew: [llength $over] clock pins over $slew_limit ps"
}
