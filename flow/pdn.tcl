# Power grid

source flow/load.tcl
open_stage pin_place

# Supply domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, and the M8 and M9 mesh that carries the
# block's supply pins. M6 and M7 stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays break V6 and V8 spacing in the kit's deck, so the
# cuts above M5 get a wider pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps over each macro reach its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
