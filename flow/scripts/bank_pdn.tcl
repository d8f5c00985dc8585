# ---------------------------------------------------------------
# bank_pdn.tcl: power grid of the stash bank
# ---------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows, M5 straps cross them, and the M6 straps
# are the partition's supply pins, which the top's M7 straps land on. The M5
# offset keeps every strap pair clear of the macro edges, where a strap that
# half covers a macro gets no via. The M6 straps repeat every 2.7 um, half
# the M5 pitch, so that every point of a tag macro lies within 1.35 um of a
# pin of each supply.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# Each macro's supply pins are M4 bars across its width. The core grid's M5
# straps pass over the macros and take them up; the rails stop at the halo.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

# Tag macro grid
# Liberty gives each tag macro 3.4 mW in 6 um of height. With the core
# grid's M5 straps alone its thin M4 bars met the grid in three places, which
# left 7 mV of drop at the macro, twice the bank's share. M5 straps at a
# tenth of the core pitch take the bars up every 0.54 um.
define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells fakeram7_64x28 -halo $halo
add_pdn_stripe -grid tag_sram -layer M5 -width 0.120 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}
