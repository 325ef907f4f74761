#!/usr/bin/env tclsh
# ============================================================================
# make_bad_def.tcl : placed DEF with known target misses
# ============================================================================

lassign $argv level in_file out_file

set stream [open $in_file]
set def [read $stream]
close $stream

regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $def -> die_x die_y

proc mutate {pattern replacement} {
    global def
    if {[regsub -line $pattern $def $replacement def] != 1} {
        error "make_bad_def: no single match for $pattern"
    }
}

switch $level {
    sf_slice {
        # first way SRAM unmirrored
        mutate {^(\s+- u_lookup\.g_way\\\[0\\\]\.u_ram\.u_ram fakeram_256x64 \+ FIXED \( \d+ \d+ \)) FN ;} {\1 N ;}

        # result_credit moved to the north edge
        mutate {^(\s+- result_credit \+ NET[^\n]*\n(?:\s+\+ (?:PORT|LAYER)[^\n]*\n)*\s+\+ PLACED \( \d+) \d+ \) N ;} \
            "\\1 [expr {$die_y - 42}] ) S ;"

        # an M7 wire on the first signal net
        mutate {^(NETS \d+ ;\n\s+- [^\n]*?)( \+ USE SIGNAL ;)} {\1 + ROUTED M7 ( 1000 1000 ) ( 1000 5000 )\2}
    }
    pleat_sf {
        # slice 0 mirrored
        mutate {^(\s+- u_slice_0 sf_slice \+ FIXED \( \d+ \d+ \)) N ;} {\1 FN ;}

        # keep-out without its M7 blockage
        mutate {^\s+- LAYER M7 RECT [^\n]*\n} {}

        # host_req_valid[15] moved into the keep-out
        mutate {^(\s+- host_req_valid\[15\] \+ NET[^\n]*\n(?:\s+\+ (?:PORT|LAYER)[^\n]*\n)*\s+\+ PLACED \( )\d+ (\d+ \) \w+ ;)} \
            "\\1[expr {$die_x - 30000}] \\2"

        # first lockup latch high-transparent
        mutate {^(\s+- scan_lockup_0_0 )DLLx1_ASAP7_75t_R } {\1DHLx1_ASAP7_75t_R }
    }
    default {
        error "make_bad_def: level must be sf_slice or pleat_sf"
    }
}

set stream [open $out_file w]
puts -nonewline $stream $def
close $stream
