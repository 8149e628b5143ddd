# Tap cells

source flow/load.tcl
open_stage pin_place

# Cut the rows 1 um clear of the macros, and tap every row at both ends and
# every 25 um, inside the kit's 30 um reach. This comes before the power grid,
# whose M1 and M2 rails follow the rows and would otherwise cross the macros.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08
global_connect

save_stage tapcell
