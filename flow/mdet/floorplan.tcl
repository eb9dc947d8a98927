# Top floorplan: outline, macros, pins, rows and taps
source flow/common/setup.tcl
source flow/mdet/setup.tcl

read_verilog $build/synth/$block.v
link_design $block
read_constraints

set db [ord::get_db]
set top [ord::get_db_block]

# Rounds a length up to a grid, in microns.
proc snap {length grid} {
  expr {ceil($length / $grid - 1e-6) * $grid}
}

# Places a macro and fixes it.
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# macros by role
set tiles {}
set rstores {}
foreach inst [$top getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "mdet_tile" && [regexp {gen_orient\\?\[(\d)\\?\]\.gen_part\\?\[(\d)\\?\]} $name -> orientation part]} {
    lappend tiles [list $orientation $part $inst]
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_rstore(\d)} $name -> orientation]} {
    lappend rstores [list $orientation $inst]
  } elseif {[regexp {^u_rotstore} $name]} {
    set rotstore $inst
  } elseif {[regexp {^u_vecstore} $name]} {
    set vecstore $inst
  } elseif {[regexp {^u_priorstore} $name]} {
    set priorstore $inst
  }
}
if {[llength $tiles] != 16 || [llength $rstores] != 4} {
  error "expected 16 tiles and 4 R stores, found [llength $tiles] and [llength $rstores]"
}

# sizes
set tile_master [$db findMaster mdet_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set rstore_width [ord::dbu_to_microns [[$rotstore getMaster] getWidth]]
set rstore_height [ord::dbu_to_microns [[$rotstore getMaster] getHeight]]
set store_width [ord::dbu_to_microns [[$vecstore getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[$vecstore getMaster] getHeight]]

# Macro x positions keep to 0.432 um, a common multiple of the site and of
# the M5 track pitch, so the tiles' M5 pins fall on the top's tracks. Die
# height and macro y positions keep to 2.16 um, a common multiple of the
# row height and of the M4 track pitch, which the SRAM pins need.
set x_grid 0.432
set y_grid 2.16

# spine
# An R store with its halos, a strip above and below it, and the tiles'
# halos. The strips carry the tiles' pin approaches and the spine's traffic
# past the stores on M2 and M4, which the tiles block over their own area.
# At 4.3 um each, global routing overflowed by 766 tracks round R store 0
# and column 0's pins; at 10.8 um it routes without overflow.
set spine_least [expr {$rstore_height + 2 * ($macro_halo_y + $spine_strip) + 2 * $macro_halo_y}]

# outline
# The core stands one site and one row inside the die, since pdngen carries
# its straps a few nanometres past the core's edge, and every macro stays in
# the core.
set margin_x $x_grid
set margin_y $row_height
set die_height [snap [expr {2 * ($tile_height + $margin_y) + $spine_least}] $y_grid]
set spine_bottom [expr {$margin_y + $tile_height}]
set spine_top [expr {$die_height - $margin_y - $tile_height}]
set spine_height [expr {$spine_top - $spine_bottom}]

# west end
# ROT and the two stores stand in a column on the west edge, with the input
# registers, QR update and issue to their east. The west end is sized for
# these units' cells, flops counted as their scan twins, at 50% density
# beside the three SRAMs, and leaves at least 16 um of rows east of ROT.
set west_area 0.0
foreach inst [$top getInsts] {
  if {![regexp {^u_(input|qr|rotator|issue)[./]} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavor]} {
    set master [$db findMaster [format $scan_flop_twin $drive $flavor]]
  }
  set west_area [expr {$west_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set store_footprint [expr {($edge_gap + $store_width + $macro_halo_x) * ($store_height + $macro_halo_y)}]
set rot_footprint [expr {($edge_gap + $rstore_width + $macro_halo_x) * ($rstore_height + 2 * $macro_halo_y)}]
set west_by_area [expr {($west_area / $west_density + 2 * $store_footprint + $rot_footprint) / $die_height}]
set west_by_rows [expr {$edge_gap + $rstore_width + $macro_halo_x + $west_least_strip}]
set west_width [snap [expr {max($west_by_area, $west_by_rows)}] $x_grid]
puts [format "west end: %.1f um2 of cells, %.1f um by area, %.1f um by rows" $west_area $west_by_area $west_by_rows]

# east end
# The output FIFO sits in the spine's east end, so the east end only gives
# the LLR pins and their buffers room.
set pitch [expr {$tile_width + $channel}]
set die_width [snap [expr {$west_width + 8 * $tile_width + 7 * $channel + $east_width}] $x_grid]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height], west end [format %.3f $west_width], spine [format %.3f $spine_height]"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# scan flops
source flow/common/scan_swap.tcl

# tiles
# Orientation k owns columns 2k and 2k+1 of both rows. Parts 0 and 1 sit in
# the north row, upright with their pins on the south edge, and parts 2 and
# 3 in the south row, mirrored so that their pins face north.
foreach entry $tiles {
  lassign $entry orientation part inst
  set column [expr {2 * $orientation + $part % 2}]
  set x [snap [expr {$west_width + $column * $pitch}] $x_grid]
  if {$part < 2} {
    place_fixed $inst $x $spine_top R0
  } else {
    place_fixed $inst $x $margin_y MX
  }
}

# R stores
# Store k sits in the spine over the channel between its own two columns,
# pins west, where its write data and read address arrive from the west end.
foreach entry $rstores {
  lassign $entry orientation inst
  set channel_middle [expr {$west_width + (2 * $orientation + 1) * $pitch - $channel / 2}]
  set x [snap [expr {$channel_middle - $rstore_width / 2}] $x_grid]
  set y [snap [expr {$spine_bottom + ($spine_height - $rstore_height) / 2}] 0.048]
  place_fixed $inst $x $y R0
}

# west end stores
# The vector and prior stores stand at the north and south corners and ROT
# between them at the spine's height, all mirrored so that their pins face
# east into the issue and QR logic that reads them. A stack flush with the
# west edge leaves the pin placer no slots there, so it stands 1.08 um in.
set vec_bottom [expr {[snap [expr {$die_height - $margin_y - $store_height}] 0.048] - 0.048}]
place_fixed $vecstore $edge_gap $vec_bottom MY
place_fixed $priorstore $edge_gap [snap $margin_y 0.048] MY
place_fixed $rotstore $edge_gap [snap [expr {$die_height / 2 - $rstore_height / 2}] 0.048] MY

# port registers
# Every core input goes from its pin into a port register, and the LLR
# outputs come from one, so each register sits where its pin's wire is
# shortest. The vector and prior registers take the first rows past their
# stores' hold-buffer strips, 35 to 45 um from their pins. The channel's
# transfer flop and index register take the row gaps above and below ROT,
# beside their pins, and the LLR port register, its skid and the credit
# flop the rows at the east edge. The ready flops and their gates join their
# stream's registers. The channel's scaling register, which takes chan_r
# and also scales R in place, stays with the QR update in the west region:
# held in the gaps it added 70 um to its write buses into the R stores, and
# the bus to R store 3 missed the crosstalk bound by 15 ps.
set port_x1 [snap [expr {$edge_gap + $store_width + $macro_halo_x + $sram_front + $port_width}] $x_grid]
set core_x0 $margin_x
set rot_y0 [ord::dbu_to_microns [[$rotstore getBBox] yMin]]
set rot_y1 [ord::dbu_to_microns [[$rotstore getBBox] yMax]]
set prior_y1 [ord::dbu_to_microns [[$priorstore getBBox] yMax]]
set vec_y0 [ord::dbu_to_microns [[$vecstore getBBox] yMin]]
set port_x0 [expr {$port_x1 - $port_width}]
set llr_x1 [expr {$die_width - $margin_x}]
set llr_x0 [snap [expr {$llr_x1 - $llr_port_width}] $x_grid]

proc port_region {name boxes pattern} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "port region $name: no cell matches $pattern"
  }
  puts "port region $name: $count cells"
  return $region
}

set vec_port_region [port_region vec_port \
  [list [list $port_x0 $vec_y0 $port_x1 [expr {$die_height - $margin_y}]]] \
  {^u_input[./](u_vector_queue[./]u_port[./]|vec_ready_q)}]
set prior_port_region [port_region prior_port \
  [list [list $port_x0 $margin_y $port_x1 $prior_y1]] \
  {^u_input[./](u_prior_queue[./]u_port[./]|prior_ready_q)}]
set chan_port_region [port_region chan_port \
  [list [list $core_x0 [expr {$prior_y1 + $macro_halo_y}] $port_x1 [expr {$rot_y0 - $macro_halo_y}]] \
    [list $core_x0 [expr {$rot_y1 + $macro_halo_y}] $port_x1 [expr {$vec_y0 - $macro_halo_y}]]] \
  {^u_qr[./](u_channel[./]|accept|ready)}]
set llr_port_region [port_region llr_port \
  [list [list $llr_x0 $spine_bottom $llr_x1 $spine_top]] \
  {^u_output[./]u_port[./]}]

# Synthesis left the inverter behind each LLR port register's QN, which
# drives the pin, outside the output stage. Left free, it stood up to
# 100 um from its register, and that wire cost the outputs about 100 ps at
# SS under the crosstalk bound. Each output's inverters and buffers up to
# its register join the port region.
set joined 0
foreach bterm [$top getBTerms] {
  if {![string match llr_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} {
      break
    }
    $llr_port_region addInst $inst
    incr joined
    set net "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}
puts "port region llr_port: $joined inverters and buffers before the pins"

# west region
# The QR update, the rotator that it shares with the issue unit, the issue
# unit and the input stage form one tight loop. Left free, the placer spread
# them across R store 0, where every wire detours round the SRAM, and the
# rotator's paths grew to 100 um. They are held west of that store's pin
# front.
set rstore0 [lindex [lsearch -index 0 -inline $rstores 0] 1]
set west_limit [expr {[ord::dbu_to_microns [[$rstore0 getBBox] xMin]] - $macro_halo_x - $sram_front}]
set west_region [odb::dbRegion_create $top west]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region [ord::microns_to_dbu $port_x1] 0 [ord::microns_to_dbu $west_limit] [ord::microns_to_dbu $die_height]
foreach inst [$top getInsts] {
  if {[$inst getRegion] eq "NULL" && [regexp {^u_(input|qr|rotator|issue)[./]} [$inst getName]]} {
    $west_region addInst $inst
  }
}

# center region
# The four clusters' minima meet at the final reduction, and clusters 2 and
# 3 take their operands through the center feed register. Both are held to
# the spine between columns 3 and 4. Left free, the placer drew the final
# reduction 100 um east toward the output FIFO and stretched its own paths.
# The core reset synchronizer joins them, since its core copy resets units
# along the whole spine. The port copies move to their edges below.
set center_channel [expr {$west_width + 4 * $pitch - $channel / 2}]
set center_region [odb::dbRegion_create $top center]
$center_region setRegionType INCLUSIVE
odb::dbBox_create $center_region \
  [ord::microns_to_dbu [expr {$center_channel - $center_half_width}]] [ord::microns_to_dbu $spine_bottom] \
  [ord::microns_to_dbu [expr {$center_channel + $center_half_width}]] [ord::microns_to_dbu $spine_top]
foreach inst [$top getInsts] {
  if {[regexp {^u_(reduce|center|core_reset)[./]} [$inst getName]]} {
    $center_region addInst $inst
  }
}

# east region
# The output FIFO and the LLR port registers meet the decoder's 445 ps
# budgets on the east edge, so they are held to the spine east of R store 3.
set rstore3 [lindex [lsearch -index 0 -inline $rstores 3] 1]
set east_start [expr {[ord::dbu_to_microns [[$rstore3 getBBox] xMax]] + $macro_halo_x}]
set east_region [odb::dbRegion_create $top east]
$east_region setRegionType INCLUSIVE
odb::dbBox_create $east_region \
  [ord::microns_to_dbu $east_start] [ord::microns_to_dbu $spine_bottom] \
  [ord::microns_to_dbu $llr_x0] [ord::microns_to_dbu $spine_top]
foreach inst [$top getInsts] {
  if {[$inst getRegion] eq "NULL" && [regexp {^u_output[./]} [$inst getName]]} {
    $east_region addInst $inst
  }
}

# port gates
# Each ready output, and llr_valid, is its flop ANDed with a copy of the
# synchronized core reset. From the center, a copy's path to the west ports
# ran 400 um and missed the 417 ps that the port budget leaves by 60 ps. So
# the gate on each port's net joins its port registers, and the reset copy
# that feeds it the region at that port's edge.
foreach {port gate_region region} [list chan_ready $chan_port_region $west_region \
    vec_ready $vec_port_region $west_region prior_ready $prior_port_region $west_region \
    llr_valid $llr_port_region $east_region] {
  set gate [[[[$top findBTerm $port] getNet] getFirstOutput] getInst]
  if {[$gate getRegion] ne "NULL"} {
    [$gate getRegion] removeInst $gate
  }
  $gate_region addInst $gate
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^u_core_reset[./]} [[$driver getInst] getName]]} {
      set copy [$driver getInst]
      [$copy getRegion] removeInst $copy
      $region addInst $copy
      puts "port $port: gate [$gate getName], reset copy [$copy getName]"
    }
  }
}

# pins
# Inputs enter on M6 on the west edge, where M6 also crosses the stores.
# Vector pins face the vector store, channel pins the QR update at the
# spine's height, and prior pins the prior store.
set prior_top [ord::dbu_to_microns [[$priorstore getBBox] yMax]]
set_io_pin_constraint -pin_names {vec_valid vec_ready vec_y[*]} \
  -region left:[expr {$vec_bottom + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names {chan_valid chan_ready chan_r[*] chan_index[*]} \
  -region left:[expr {$prior_top + 1}]-[expr {$vec_bottom - 1}]
set_io_pin_constraint -pin_names {prior_valid prior_ready prior_llr[*] prior_index[*]} \
  -region left:2-[expr {$prior_top - 2}]

# LLR pins leave on the east edge at the spine's height.
set_io_pin_constraint -pin_names {llr_valid llr_ready llr_data[*]} \
  -region right:[expr {$spine_bottom + 2}]-[expr {$spine_top - 2}]

# The clock, core reset and scan enable enter in the channel between the
# fourth and fifth south tiles, below the spine's middle.
set_io_pin_constraint -pin_names {core_clk core_rst_n scan_en} \
  -region bottom:[expr {$center_channel - 3}]-[expr {$center_channel + 3}]

# Each column's ten tile chains enter and leave in the south channel east of
# the column, and column 7's in the east end.
foreach entry $tiles {
  lassign $entry orientation part inst
  set tile [expr {4 * $orientation + $part}]
  set column [expr {2 * $orientation + $part % 2}]
  set names {}
  for {set chain [expr {5 * $tile}]} {$chain < 5 * $tile + 5} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set middle [expr {$west_width + ($column + 1) * $pitch - $channel / 2}]
  if {$column == 7} {
    set middle [expr {$die_width - $east_width / 2}]
  }
  set_io_pin_constraint -pin_names $names -region bottom:[expr {$middle - 3.5}]-[expr {$middle + 3.5}]
}

# The ring node and the core chains sit in the west end, so the ring, its
# clock and reset and the core chains use the west end's south edge.
set names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
for {set chain 80} {$chain < 88} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $names -region bottom:10-[expr {$west_width - 2}]

place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# rows and taps
# Rows stay 5 um clear of every macro side, so the 10 um channels between
# tiles hold no cells, and 1.08 um (four rows) above and below.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 14

# SRAM pin fronts
# Every SRAM input needs about 50 ps of hold buffering next to its pin, and
# the pins stand 0.09 um apart. A soft blockage over a 10 um strip beyond
# the halo in front of each pin edge keeps the global placer out, and leaves
# the strip to those buffers and the pin escapes. A partial blockage would
# serve too, but it fails the placement check over the taps.
foreach inst [list $rotstore $vecstore $priorstore {*}[lmap entry $rstores {lindex $entry 1}]] {
  set box [$inst getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo_x}]
    set x1 [expr {$x0 + $sram_front}]
  } else {
    set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo_x}]
    set x0 [expr {$x1 - $sram_front}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# spare cells
# After the pin-front blockages, which the groups keep clear of.
set spare_pitch $top_spare_pitch
set spare_least_rows $top_spare_least_rows
set spare_content $top_spare_content
source flow/common/spares.tcl

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source flow/mdet/pdn.tcl

save_stage floorplan
