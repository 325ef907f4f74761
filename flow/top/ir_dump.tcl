# ============================================================================
# ir_dump.tcl : supply wires, vias and macros of a layout as text
# ============================================================================

read_db $::env(IR_DB)

set block [ord::get_db_block]
set out [open $::env(IR_DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# ---------------------------------------------------------------- macros and rows
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match BLOCK* $type]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ---------------------------------------------------------------- supply wires and vias
proc cut_count {via} {
    set cuts 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
        }
    }
    return $cuts
}

foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $x $y [cut_count $via]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
