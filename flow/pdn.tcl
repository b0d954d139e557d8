# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 and M6, also over the SRAMs
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run horizontally, so M7 has to join them. A via stack from M6
# straight to M9 would leave an M7 landing as wide as the M9 strap (1.6 um),
# and M7 allows widths up to 544 nm only, so M7 carries straps of that width.
# They take 14% of the M7 tracks. M7 to M9 run at a 9.6 um pitch, so that the
# current from M6 reaches a thick layer within 5 um and each rail has 22
# supply pins on M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 9.6 -offset 4.528

# Mesh on M8 and M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 4.0

# Vias, one layer pair at a time. The cut pitches keep the cuts of V6 at 45 nm
# and of V8 at the spacing that the rule deck asks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The coefficient SRAMs are 5.5 um wide, so the core's M5 straps cross each
# of their M4 rails only once per net. The macro's whole current would then
# pass one via a rail after up to half a rail of M4. Their own M5 straps at a
# fifth of the core pitch put a via within 0.6 um of every point of a rail.
define_pdn_grid -name sram_narrow -voltage_domains CORE -macro -cells {fakeram7_64x21} -grid_over_boundary
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}

# The other SRAMs: the core straps run over them, since they block only M1 to
# M4, and drop onto their M4 rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
