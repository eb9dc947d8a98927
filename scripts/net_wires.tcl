# Routed length by layer of named nets, where named cells and pins stand, and
# optionally the cells behind named output pins, from a layout database.
read_db $::env(NET_WIRES_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc find_net {block name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net_wires: no net $name in the layout database"
}

# Manhattan length of each routed segment, summed by layer. Vias change the
# layer at the point where they stand.
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous] && [lindex $previous 0] eq $layer} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 1]) + abs([lindex $point 1] - [lindex $previous 2])}]
        dict incr lengths $layer $length
      }
      set previous [list $layer {*}[lrange $point 0 1]]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [llength $previous]} {
      set previous [lreplace $previous 0 0 [[$decoder getLayer] getName]]
    }
  }
  return $lengths
}

set out [open $::env(NET_WIRES_OUT) w]
puts $out "label\tnet\tlength_um\tlayers_um\tdriver\tloads"
set source [open $::env(NET_WIRES_NETS)]
while {[gets $source line] >= 0} {
  set names [split $line \t]
  foreach name [lrange $names 1 end] {
    set net [find_net $block $name]
    set lengths [layer_lengths $net]
    set total [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / $micron}]
    set layers [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.1f" $layer [expr {$length / $micron}]}] ", "]
    set driver -
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port [$bterm getName]"
      } else {
        incr loads
      }
    }
    puts $out [format "%s\t%s\t%.1f\t%s\t%s\t%d" [lindex $names 0] $name $total $layers $driver $loads]
  }
}
close $source

# places of cells and pins, in um
puts $out "\nname\tx_um\ty_um"
set source [open $::env(NET_WIRES_PLACES)]
while {[gets $source name] >= 0} {
  set plain [string map {\\ {}} $name]
  set inst [$block findInst $plain]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  } elseif {[set bterm [$block findBTerm $plain]] ne "NULL"} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  } else {
    error "net_wires: no cell or pin $name in the layout database"
  }
  puts $out [format "%s\t%.2f\t%.2f" $name $x $y]
}
close $source
close $out
puts "net wires: [$block getName] read"

# cells between each named output pin and its register, pin side first
if {[info exists ::env(NET_WIRES_CHAINS)]} {
  set out [open $::env(NET_WIRES_CHAINS_OUT) w]
  puts $out "port\tpin_x_um\tcells (name master x_um y_um), pin side first"
  set source [open $::env(NET_WIRES_CHAINS)]
  while {[gets $source name] >= 0} {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set row [list $name [format %.2f [expr {[$box xMin] / $micron}]]]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {}} {
        break
      }
      set box [$driver getBBox]
      lappend row [format "%s %s %.2f %.2f" [$driver getName] [[$driver getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
      if {[string match *DFF* [$driver getName]] || [llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    puts $out [join $row \t]
  }
  close $source
  close $out
}
