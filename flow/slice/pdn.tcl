# ============================================================================
# pdn.tcl : sf_slice power grid, M1 to M6, and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M6 straps are the slice's supply pins, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.60
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.60

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAMs block only M1 to M4, so the core's M5 straps run on over them
# and drop onto their M4 supply bars. Straps of their own would be cut off
# from the core grid.
define_pdn_grid -name sram -macro -cells $sram_masters \
    -halo [list 2.0 2.0 2.0 2.0] -voltage_domains CORE

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Pins
# ============================================================================

# The pins were frozen with the outline, since the top's M7 runs and band
# buffers are laid out against them, and they go in after the grid, so that
# none lands on an M5 strap that runs out to the die edge. Every signal pin
# must be in the table and every row must name a pin.
set pin_path  [expr {[info exists ::env(SLICE_PINS)] ? $::env(SLICE_PINS) : "$flow_dir/pins.txt"}]
set pin_table [open $pin_path]
set placed {}
foreach line [split [read $pin_table] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer x y width height
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pdn: pin $name of the pin table is not a port of the slice"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend placed $name
}
close $pin_table
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
        error "pdn: port [$term getName] has no row in the pin table"
    }
}
puts "pdn: [llength $placed] pins placed from the frozen table"

save_stage $build_dir pdn
