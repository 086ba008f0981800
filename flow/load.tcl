source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
if {![info exists setup_margin]} {
    set setup_margin 0
}
set out build/$design
set_thread_count $thread_count

# LIBRARIES
suppress_message STA 1212
# Setup is repaired at SS and hold at FF, in one session.
set timing_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
    foreach file [macro_libraries $corner] {
        read_liberty -corner $corner $file
    }
    if {[info exists blocks]} {
        foreach block $blocks {
            read_liberty -corner $corner build/$block/views/${block}_$corner.lib
        }
    }
}

read_db $out/$previous_stage.odb

# CONSTRAINTS
# A session that writes one mode's constraints names that mode first.
if {![info exists timing_mode]} {
    set timing_mode flow
}
# The port budgets count from the register whose clock arrives nearest the
# mean (at_mean_arrival in the SDC), which the SDC picks once, as it is read.
# After the tree, the constraints are therefore read first as before the
# tree, and again once the stage's parasitics are in: the extracted ones of
# load_spef where the stage names a file, placement estimates otherwise.
# Picked on the tree without its wires, the register can lie tens of
# picoseconds from the mean, so the port paths read better than in sign-off
# and hold repair puts delay cells on request and configuration inputs.
set tree_built [expr {[info exists clock_tree_built] && $clock_tree_built}]
set clock_tree_built 0
read_sdc constraints/$design.sdc
source $platform_dir/setRC.tcl
# The platform estimates every wire at M2/M3 resistance. The tree is routed
# on the upper clock layers, whose resistance is less than half of that.
set_wire_rc -clock -layer [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$tree_built} {
    set_propagated_clock [all_clocks]
    if {[info exists load_spef]} {
        foreach corner $timing_corners {
            read_spef -corner $corner $load_spef
        }
    } else {
        estimate_parasitics -placement
    }
    set clock_tree_built 1
    read_sdc constraints/$design.sdc
    set_propagated_clock [all_clocks]
}

# A stage whose tree or wires change reads the constraints again on the
# parasitics that the timer holds then, so that the pick follows.
proc read_constraints_again {} {
    uplevel #0 {
        read_sdc constraints/$design.sdc
        set_propagated_clock [all_clocks]
    }
}


# ELECTRICAL REPAIR
# The flow's constraints hold some inputs constant, such as test_mode and the
# top's scan inputs, and repair_design leaves a constant net alone, although
# the sign-off modes that toggle it read its slew. Electrical repair sees
# those inputs free, and timing repair keeps them held.
proc repair_design_free {args} {
    set held {}
    foreach port [all_inputs] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value eq "0" || $value eq "1"} {
            lappend held $port $value
        }
    }
    foreach {port value} $held {
        unset_case_analysis $port
    }
    repair_design {*}$args
    foreach {port value} $held {
        set_case_analysis $value $port
    }
}

# FLIGHT NETS
# Nets between flight repeaters and block pins alone, which run on M6 and M7.
# A flight net that also feeds logic is not among them, since its branch to
# that logic runs on the lower layers and, repaired as a flight, reaches
# several hundred picoseconds of slew once routed.
proc flight_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match flight_repeater_* [$inst getName]]} {
            continue
        }
        foreach iterm [list [$inst findITerm A] [$inst findITerm Y]] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $nets $net]} {
                continue
            }
            set logic_loads 0
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {![$load isOutputSignal] && ![string match flight_repeater_* [$load_inst getName]] && ![[$load_inst getMaster] isBlock]} {
                    incr logic_loads
                }
            }
            dict set nets $net [expr {$logic_loads == 0}]
        }
    }
    return [dict keys [dict filter $nets value 1]]
}
