# ============================================================================
# port_buffers.tcl : pleat_sf buffers at ports that lack one
# ============================================================================

# Every switching port must meet a buffer of its own. The port buffering
# passes by inputs under case analysis (test_mode, scan_en) and by the
# forwarded clock, so each port whose net has any other load or driver
# than one buffer gets one here, next to its pin. The clock input is left
# to the tree, whose root buffer stands at the pin.
proc buffer_left_ports {block buffer_cell} {
    set inserted 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            continue
        }
        if {[llength $iterms] == 0} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [exact [$net getName]]] \
            -location [list [um $x] [um $y]] -buffer_name port_buffer
        incr inserted
    }
    puts "buffer_left_ports: $inserted more port buffers"
}
