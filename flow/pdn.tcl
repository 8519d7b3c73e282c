# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the M9 straps
# Each rail joins every M9 strap it crosses through a stacked via. The straps
# alternate every 2.7 um, so the 8.36 um memories and the shortest row runs
# meet straps of both nets. Space the cuts of every stack at 0.114 um:
# pdngen's default arrays stand closer than the deck's V6 and V7 spacing of
# 45 nm and V8 spacing of 57 nm. pdngen applies one cut pitch to every layer
# of a stack, so keep each stack two cuts wide: four cuts at this pitch made
# 0.36 um pads on M3 to M7 under every strap and blocked ten M3 tracks at
# each of them (run route-1: 4,420 M3 shorts in the first iteration and
# four hours of detailed routing). Two cuts give the same footprint as the
# earlier four cuts at the default pitch. The straps are 1.2 um wide, because
# u_ibuf has a single VDD strap over it and at 0.8 um its drop read 3.03%.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# Join the memories
# Each memory's M4 supply pins join every M9 strap that crosses them through
# a stack four cuts wide. M8 stays off the memories: straps there took the
# place of the stacks of the other net (run route-2: 4 stacks on the 18 VDD
# pins of u_ibuf), and power_mesh.tcl ties the M9 straps together over the
# rows.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
