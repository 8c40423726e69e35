# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 with the
# supply pins on M9 for the bumps. The M7 to M9 straps stand every 5.4 um,
# M8 and M9 at the kit's widest (2.0 um), and each slice's current reaches
# its M6 pins through the M7 straps that cross them. Route-3's grid (M7 at
# 10.8 um, M8 and M9 1.6 um wide at 21.6 um, sparse M6 to M7 cuts) dropped
# 4.46% at the slices once fed from the whole bump array; rebuilt on the
# same database, this grid read 1.20% (run record Supply grids).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 need wider cut pitches than pdngen's defaults, or the cuts
# break the spacing rules of the kit's deck. Between M6 and M7 the pitch is
# that of the technology's own via rule (0.078 um, 46 nm between cuts).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# FIFO MACROS
define_pdn_grid -name fifos -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_connect -grid fifos -layers {M4 M5}

# SLICES
# The slices' supply pins are their M6 straps, joined by the M7 straps that
# run over them.
define_pdn_grid -name slices -macro -cells $hard_blocks -voltage_domains CORE \
  -halo [list $macro_halo [expr {$slice_channel / 2}] $macro_halo [expr {$slice_channel / 2}]]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
