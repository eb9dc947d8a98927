# Clock insertion delay at every flop, slow corner
# CLOCK_DATABASES lists the level's databases, latest stage first.
source flow/common/platform.tcl
set block_name $::env(FLOW_BLOCK)
set out $::env(CLOCK_OUT)
file mkdir $out

set database ""
foreach candidate $::env(CLOCK_DATABASES) {
  if {[file exists $candidate]} {
    set database $candidate
    break
  }
}
if {$database eq ""} {
  error "no clock tree: none of $::env(CLOCK_DATABASES) exists"
}

read_db $database
foreach lib [liberty_files ss] {
  read_liberty $lib
}
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]

# Insertion is the plain slow-corner figure that the chip balances to, so
# the on-chip variation derates of the constraints come off.
unset_timing_derate

# tree
# Before the tree, the clock port drives the flops, clock gates and macros
# itself.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      error "no clock tree: [get_name $clock] drives [[$iterm getInst] getName] straight from its port in $database"
    }
  }
}

# parasitics
# A routed stage's own SPEF is read where the flow wrote one beside it.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file dirname $database]/parasitics/[file rootname [file tail $database]].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# flops and tile clock pins
# Every flop must take a rising clock edge. A tile's flops count from its
# clock pin, and its own report gives the rest.
set arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set arrivals [get_full_name $cell] [list [get_name $clock] [get_property $pin arrival_max_rise]]
  }
}

set flops [open $out/insertion.tsv w]
set tile_pins [open $out/tile_pins.tsv w]
puts $flops "instance\tclock\tinsertion_ps"
puts $tile_pins "instance\tclock\tpin_arrival_ps"
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mdet_tile"} {
    set pin [get_pins [$inst getName]/core_clk]
    puts $tile_pins [format "%s\t%s\t%.1f" [get_full_name [get_cells -of_objects $pin]] core_clk \
                       [get_property $pin arrival_max_rise]]
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set name [get_full_name [get_cells [$inst getName]]]
    # Spare flops have their clock pins tied; the spare check holds them
    # to their ties.
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {![dict exists $arrivals $name]} {
      lappend unclocked $name
      continue
    }
    puts $flops [format "%s\t%s\t%.1f" $name {*}[dict get $arrivals $name]]
  }
}
close $flops
close $tile_pins
if {[llength $unclocked]} {
  error "[llength $unclocked] flops take no rising clock edge, such as [lindex $unclocked 0]"
}
puts "clock report of $block_name from $database, parasitics: $parasitics"
