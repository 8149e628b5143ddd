# Power grid

source flow/load.tcl
open_stage tapcell

# Supply domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, and the M8 and M9 mesh that carries the
# block's supply pins. M6 and M7 stay free for signals. M8 straps stay under
# 0.64 um wide, since the M6 pad of each M5 to M8 via stack takes their width
# and the deck limits M6 shapes to 0.64 um across (M6.W.2).
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays break V6 and V8 spacing in the kit's deck, so the
# cuts above M5 get a wider pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps over each macro reach its M4 supply pins. The fault queue's register
# files draw about 9 mW each through an 8 um wide footprint, and with the
# core's M5 pitch and M8 every 21.6 um they dropped 6.3% of VDD. The macros
# get wider M5 straps at half the pitch, and M8 runs every 5.4 um.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.264 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
