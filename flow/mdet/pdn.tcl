# Top power grid

set_voltage_domain -name CORE -power VDD -ground VSS

# mesh and standard-cell areas
# M8 and M9 carry the supply over the whole die and are the block's pins.
# Signals route up to M7, so M6 and M7 hold only via stacks. M5 straps
# reach down to the rails in the spine and the ends, and stop at the tiles,
# which use M5 themselves.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 1.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break the kit's V6 and V8 spacing rules, so the
# stacks from M5 and the M8 to M9 vias take wider cut pitches. A stack as
# wide as the M8 strap closed 25 M6 tracks at every crossing, and the spine's
# horizontal traffic over the tiles and SRAMs overflowed, so each stack
# keeps two rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile's supply pins are its M5 straps, joined from the M8 mesh. A
# third row of cuts in the tiles' stacks closed so many M6 tracks over the
# tiles that detailed routing ended with 483 shorts on M6, so the stacks keep
# two rows and the tiles' wider straps give them more cuts across.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mdet_tile
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows $tile_stack_rows

# SRAMs
# Their supply pins run across them on M4, so M5 straps cross them at half
# the core pitch and rise to M8.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width $m5_width -pitch $sram_m5_pitch \
  -spacing [expr {$sram_m5_pitch / 2 - $m5_width}] -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

check_power_grid -net VDD -floorplanning -error_file $build/reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build/reports/pdn_vss.rpt
