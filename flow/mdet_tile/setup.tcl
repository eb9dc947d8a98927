# Tile settings, by stage

# floorplan
# The outline is derived from the cell area, counted with scan flops, at the
# planned utilization and aspect. Set tile_die_um to {width height} to hold an
# outline once it is frozen.
set tile_utilization 0.58
set tile_aspect [expr {82.0 / 71.0}]
set tile_die_um {}
set tile_core_margin_x 0.864
set tile_core_margin_y 1.08

# The outline snaps to common multiples of the site, the rows and the M1 to M5
# pitches, so that every copy lands on the same tracks at the top.
set tile_grid_x 1.728
set tile_grid_y 2.16

# spare cells
# A 45 um grid cuts the tile into 2 x 3 cells of 40.6 x 31.7 um. On a 50 um
# grid (2 x 2 cells) the groups moved the placement so that the routed tile
# kept only 12.5 ps of sign-off setup, against 21.7 ps at 45 um. The content
# follows the synthesized netlist's mix (scripts/spare_mix.py).
set tile_spare_pitch 45.0
set tile_spare_least_rows 0.1
set tile_spare_content {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 4
  buf BUFx2_ASAP7_75t_L 1
  aoi AOI22x1_ASAP7_75t_R 1
  oai OAI22x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}

# power grid
# VDD and VSS straps alternate every half pitch. The top's analysis draws a
# tile's current from the middle of each strap, 3.4 um from the nearest
# landing of the top's stacks, where straps of 0.216 um lost 8.3 mV.
set tile_strap_width 0.408
set tile_strap_pitch 10.8

# routing layers
set tile_signal_layers M2-M5
set tile_clock_layers M4-M5

# scan
set tile_scan_chains 5
set tile_scan_chain_limit 1500

# placement
set tile_place_density 0.65
