# Bad input for the slice-pin slew case: 600 fF on the net into one slice
# input, so that the pin's slew lies far above the 320 ps limit of the top's SDC.
set_load 600 [get_nets -of_objects [get_pins u_slice0/cfg_write]]
