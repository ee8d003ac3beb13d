# signal_array power grid: rails, M5 and M6 straps in the strips and channels, M7 straps
# landing on the tiles' M6 straps, and M8 and M9 under the bump pads
source flow/scripts/setup.tcl
read_db $build/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]

# The supply pins are the M9 straps, where the bumps land.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Bump pads: each rail has its own 50 um grid of 16 um pads, VSS offset from VDD by
# 25 um in both directions. Three 1.6 um straps on M9 and on M8 run under every pad
# row and column, 5 um apart, inside the pad's footprint.
set pad_pitch 50.0
set pad_first {VDD 25.0 VSS 50.0}
foreach net {VDD VSS} {
  set first [dict get $pad_first $net]
  foreach shift {-5.0 0.0 5.0} {
    add_pdn_stripe -grid core -layer M8 -nets $net -width 1.6 -pitch $pad_pitch \
      -offset [expr {$first + $shift - 0.8 - $core_y}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width 1.6 -pitch $pad_pitch \
      -offset [expr {$first + $shift - 0.8 - $core_x}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 spacing fails with pdngen's default via arrays; V8 likewise fails the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: the top's M7 straps land on each tile's M6 supply pins
# The halo above and below a tile is 0.9 um, short of the 1.08 um that the rows keep from
# the tile: with 1.08 the channel's M5 straps stopped on the centre line of its lowest
# rail (VDD), which then got vias only at the west end of the channel, and sign-off read
# 72 mV of drop (11.5%) along it in every channel (run 2 of the top).
define_pdn_grid -name tiles -macro -cells signal_tile -halo {2.0 0.9 2.0 0.9}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_pdn.odb
