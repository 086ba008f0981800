source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
set out build/$design
set_thread_count $thread_count

read_db $out/2_floorplan.odb

# Rows stop one halo short of each macro, which is the keep-out for cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $out/3_tapcell.odb
