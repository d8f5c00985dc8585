# ---------------------------------------------------------------
# top_pdn.tcl: power grid of the top
# ---------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The top's own regions get the banks' M1, M2, M5 and M6 pattern. M7 straps
# run over everything and land on the M6 straps of the banks and of the
# top. M8 and M9 carry the bumps. Their straps repeat every 10 um, VDD at
# 15.28 + 10n um and VSS at 10.28 + 10n um from the die origin, so that the
# VDD bumps at (25.28 + 50i, 25.28 + 50j) um and the VSS bumps 25 um further
# in both directions each stand on a crossing of their own net's straps.
# The south strip carries the clock trunks and has no VSS bump nearer than
# 20 um, so the M8 and M9 straps take the layers' widest 2.0 um: at 1.6 um
# its VSS drop was 1.94% against the top's share of 1.9%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 9.728 -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 3.000 -pitch 10.0 -offset 9.000 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 3.000 -pitch 10.0 -offset 9.000 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants V6 and V8 cuts further apart than the default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# Each bank's supply pins are its M6 straps; the M7 straps above take them.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name bank -voltage_domains CORE -macro -cells pbc_bank -halo $halo
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}
