# KIT CELL MODELS
# The kit ships models for its RVT cells only. The LVT and SLVT cells are
# written as copies under their own names.
proc write_cell_models {file} {
    set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set sources [lsort [glob -nocomplain $kit/asap7sc7p5t_*_RVT_TT_*.v]]
    if {[llength $sources] != 5 || ![file exists $kit/empty.v]} {
        error "the kit's cell models are missing under $kit"
    }
    set text ""
    foreach source [concat $sources $kit/empty.v] {
        set stream [open $source]
        append text [read $stream] \n
        close $stream
    }

    # Gates that only form timing-check conditions are dropped, since Icarus
    # ignores the checks and the gates cost a third of the run time.
    regsub -all {\t// Additional timing gates\n.*?(?=\tspecify)} $text {} text

    # Flop and latch outputs get 20 ps, so that a register behind a clock gate
    # or buffer never takes data launched at the same edge.
    if {[regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.02 (\2, \3);} text] == 0} {
        error "no flop output found in the kit's cell models"
    }

    set stream [open $file w]
    foreach flavour {R L SL} {
        puts $stream [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
    }
    close $stream
    return $file
}
