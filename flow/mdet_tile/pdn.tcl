# Tile power grid
# M1 rails under every row, M2 rails over them, and M5 straps, which are the
# tile's power pins. Nothing is drawn above M5, since the top routes over the
# tile. The M2 rails carry the current between straps beside the thin M1
# rails, and stepping the vias through M2 keeps the stacks' V1 cuts clear of
# the scan flops' own V1.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile_strap_width -pitch $tile_strap_pitch \
  -spacing [expr {$tile_strap_pitch / 2 - $tile_strap_width}] -offset [expr {$tile_strap_pitch / 4}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
