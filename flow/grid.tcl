source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings grid.tcl]
open_stage floorplan

# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMS
# The met5 straps cross every SRAM and drop onto its met4 vccd1 and vssd1 bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_*} \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# pdngen makes each met5 strap a pin along its whole length. The block's pins
# are only the strap ends on the west and east edges, where the chip top joins
# them and sign-off feeds the grid.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set end [expr {round($pin_length * $micron)}]
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $end}] [expr {[$die xMax] - $end}] [$die xMax]] {
                if {[$box xMin] > $x1 || [$box xMax] < $x2} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "grid: $name has $ends pins at the met5 strap ends"
}

save_stage grid
