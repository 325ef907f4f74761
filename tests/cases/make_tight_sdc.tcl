#!/usr/bin/env tclsh
# ============================================================================
# make_tight_sdc.tcl : top SDC copy with a shorter core clock
# ============================================================================

lassign $argv in_file out_file period

set stream [open $in_file]
set sdc [read $stream]
close $stream

if {[regsub -line {^(create_clock -name clk_core -period) \d+} $sdc "\\1 $period" sdc] != 1} {
    error "make_tight_sdc: no single clk_core definition in $in_file"
}

set stream [open $out_file w]
puts -nonewline $stream $sdc
close $stream
