source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
set out build/$design
set_thread_count $thread_count

read_db $out/3_tapcell.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRIDS
source flow/pdn_$design.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# A level whose pins must keep clear of the grid places them after it.
if {[file exists flow/pins_$design.tcl]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    source flow/pins_$design.tcl
}

write_db $out/4_pdn.odb
