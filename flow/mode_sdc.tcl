# One mode's constraints, written with every reference pin resolved, so that
# a chip flow needs neither the mode variable nor the sign-off's helpers.
set timing_mode $::env(MODE)
set clock_tree_built 1
set previous_stage 11_final
set load_spef build/$::env(DESIGN)/11_final.spef
source flow/load.tcl
write_sdc -no_timestamp build/$design/views/${design}_$timing_mode.sdc
