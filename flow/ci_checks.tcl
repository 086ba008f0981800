source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
set out build/$design
set_thread_count $thread_count
set failures {}

# LIBRARIES
suppress_message STA 1212
foreach file [concat [corner_libraries SS] [macro_libraries SS]] {
    read_liberty $file
}
if {[info exists blocks]} {
    foreach block $blocks {
        read_liberty build/$block/views/${block}_SS.lib
    }
}
read_db $out/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the SDC must find an object; the timer alone would only warn.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [format {
        set found [checked_%1$s {*}$args]
        if {[llength $found] == 0} {
            lappend ::failures "constraint matches nothing: %1$s $args"
        }
        return $found
    } $query]
}
foreach timing_mode {flow func shift bist} {
    read_sdc constraints/$design.sdc
}

# UNCONSTRAINED ENDPOINTS
set timing_mode flow
read_sdc constraints/$design.sdc
tee -quiet -variable found {check_setup -unconstrained_endpoints}
if {[string trim $found] ne ""} {
    lappend failures "unconstrained endpoints:\n$found"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid and clear
# of every other macro and its halo.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo && [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
            lappend failures "macros [$first getName] and [$second getName] overlap or share a halo"
        }
    }
}

# SUPPLY CONNECTIONS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# Before legalization the cells stand off their rails, so only the grid's
# own shapes are held together here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "ci checks on $design $::env(STAGE): [llength $failures] failures"
if {[llength $failures]} {
    exit 1
}
