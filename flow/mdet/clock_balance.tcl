# Clock skew balancing by delay buffers
# A branch of the clock network whose registers all come early gets buffers
# in series at its input, at the highest point where every register below it
# is early, so that few buffers are spent. Arrivals are mid arrivals at the
# slow corner, and a tile counts with its own tree added. SRAMs are balanced
# with the registers.

proc clock_sink_kind {pin} {
  set master [[$pin getInst] getMaster]
  set name [$master getName]
  if {$name eq "mdet_tile"} {
    return tile
  }
  if {[string match fakeram* $name]} {
    return sram
  }
  if {[$master isSequential] && ![string match ICG* $name]} {
    return register
  }
  return ""
}

# The cell that carries the clock on from an input pin, or "" at a sink.
proc clock_stage_output {pin} {
  set inst [$pin getInst]
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name] || [string match ICG* $name]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return ""
}

proc iterm_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Mid arrival of a sink at the slow corner, with a tile's own tree.
proc sink_mid_arrival {pin kind} {
  global balance_tree
  set sta_pin [get_pins [iterm_name $pin]]
  set arrival [clock_arrival $sta_pin ss core_clk]
  if {$arrival eq ""} {
    return ""
  }
  set mid [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
  if {$kind eq "tile"} {
    set slew [clock_slew $sta_pin ss]
    set mid [expr {$mid + ([table_at [dict get $balance_tree min] $slew] + [table_at [dict get $balance_tree max] $slew]) / 2}]
  }
  return $mid
}

# Latest mid arrival of the registers, SRAMs and tiles below a net.
proc branch_latest {net} {
  global branch_latest_of
  if {[dict exists $branch_latest_of [$net getName]]} {
    return [dict get $branch_latest_of [$net getName]]
  }
  set latest -1e9
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set next [clock_stage_output $pin]
    if {$next ne ""} {
      set latest [expr {max($latest, [branch_latest $next])}]
      continue
    }
    set kind [clock_sink_kind $pin]
    if {$kind in {register sram tile}} {
      set mid [sink_mid_arrival $pin $kind]
      if {$mid ne ""} {
        set latest [expr {max($latest, $mid)}]
      }
    }
  }
  dict set branch_latest_of [$net getName] $latest
  return $latest
}

# Puts count buffers in series in front of the given load pins.
proc insert_delay {pins count cell x y} {
  global delay_buffers
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap pin $pins {iterm_name $pin}]] \
      -location [list $x $y] -buffer_name clock_delay -net_name clock_delay]
    set pins [list [[ord::get_db_block] findITerm "[get_name $buffer]/A"]]
    incr delay_buffers
  }
}

# One pass from a net downward: the direct registers as one group, and each
# buffer or gate below as a branch.
proc balance_net {net target step cell} {
  global leaf_cell
  set driver [$net getFirstOutput]
  set driver_x 0
  set driver_y 0
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
  }
  set direct {}
  set direct_latest -1e9
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set next [clock_stage_output $pin]
    if {$next ne ""} {
      # A branch with no sink below it follows its parent.
      if {[branch_latest $next] < -1e8} {
        continue
      }
      set gap [expr {$target - [branch_latest $next]}]
      set count [expr {int(floor($gap / $step))}]
      if {$count > 0} {
        lassign [[$pin getInst] getLocation] x y
        insert_delay [list $pin] $count $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      } else {
        balance_net $next $target $step $cell
      }
      continue
    }
    set kind [clock_sink_kind $pin]
    if {$kind in {register sram}} {
      lappend direct $pin
      set mid [sink_mid_arrival $pin $kind]
      if {$mid ne ""} {
        set direct_latest [expr {max($direct_latest, $mid)}]
      }
    }
  }

  # Registers beside other branches on one net share one strong buffer,
  # which drives their wire as the net's own driver did. Its delay depends
  # on that wire, so it goes in one at a time and is timed again.
  if {[llength $direct] && $target - $direct_latest >= $step} {
    insert_delay $direct 1 $leaf_cell [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]
  }
}

# Balances the tree of a clock port to its latest sink, pass by pass, until
# a pass adds no buffer. Returns the buffers added.
proc balance_clock {port step cell strong_cell passes} {
  global branch_latest_of delay_buffers balance_tree leaf_cell
  set leaf_cell $strong_cell
  foreach kind {min max} {
    dict set balance_tree $kind [tile_tree_table $::env(TILE_LIB_SS) $kind]
  }
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set total 0
  set target ""
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set branch_latest_of {}
    set latest [branch_latest $root]
    if {$target eq ""} {
      set target $latest
    }
    set delay_buffers 0
    balance_net $root $target $step $cell
    puts [format "balance pass %d: target %.1f ps, latest %.1f ps, %d buffers" $pass $target $latest $delay_buffers]
    incr total $delay_buffers
    if {$delay_buffers == 0} {
      break
    }
  }
  return $total
}
