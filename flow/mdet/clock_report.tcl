# Clock insertion and skew at every register of the top, tiles included
# A tile's registers count at its clock pin plus the tile's own tree, which
# its timing view gives as the clock tree path at the pin's slew.

# Reads a table of the tile's view: the rise values of the clock pin's
# min_clock_tree_path or max_clock_tree_path, with their slew index.
proc tile_tree_table {lib_file kind} {
  set text [read [set file [open $lib_file]]]
  close $file
  set pattern "timing_type : ${kind}_clock_tree_path;.*?cell_rise\\((\\w+)\\).*?values\\(\"(\[^\"\]*)\""
  if {![regexp $pattern $text -> template values]} {
    return {{0} {0}}
  }
  if {$template eq "scalar"} {
    return [list {0} [split $values ,]]
  }
  regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]*)\"" $text -> index
  list [split $index ,] [split $values ,]
}

# Interpolates a table at a slew, flat beyond its ends.
proc table_at {table slew} {
  lassign $table index values
  if {[llength $index] == 1 || $slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$slew <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  lindex $values end
}

# Early and late arrival of the rising clock edge at a pin, in ps.
proc clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc clock_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 2 $pin]
  if {[regexp {\^\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return 0
}

# Writes NAME_insertion.tsv, a line for every register, SRAM and tile clock
# pin of core_clk, and NAME_clock.txt with the extremes and skew by corner.
# Skew is the spread of the pins' mid arrivals, half-way between early and
# late, as the port budgets count them. Tiles count with their own trees.
proc report_clock_insertion {stage} {
  global build corners
  set block [ord::get_db_block]
  set tile_lib [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]
  foreach corner $corners {
    foreach kind {min max} {
      dict set tile_tree $corner $kind [tile_tree_table [dict get $tile_lib $corner] $kind]
    }
  }

  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set kind flop
      set pin_name CLK
    } elseif {[string match fakeram* $master]} {
      set kind sram
      set pin_name clk
    } elseif {$master eq "mdet_tile"} {
      set kind tile
      set pin_name core_clk
    } else {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    set row [list [get_full_name $pin] $kind]
    foreach corner $corners {
      set arrival [clock_arrival $pin $corner core_clk]
      if {$arrival eq ""} {
        break
      }
      lassign $arrival early late
      set inside_early 0.0
      set inside_late 0.0
      if {$kind eq "tile"} {
        set slew [clock_slew $pin $corner]
        set inside_early [table_at [dict get $tile_tree $corner min] $slew]
        set inside_late [table_at [dict get $tile_tree $corner max] $slew]
      }
      lappend row [expr {$early + $inside_early}] [expr {$late + $inside_late}] $inside_late
    }
    if {[llength $row] == 2 + 3 * [llength $corners]} {
      lappend rows $row
    }
  }

  set table [open $build/reports/${stage}_insertion.tsv w]
  puts $table "pin\tkind\t[join [lmap corner $corners {format "%s_early_ps\t%s_late_ps\t%s_inside_ps" $corner $corner $corner}] \t]"
  foreach row $rows {
    puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
  }
  close $table

  set summary [open $build/reports/${stage}_clock.txt w]
  set column 2
  foreach corner $corners {
    foreach kinds {{flop tile} flop tile sram} {
      set late {}
      set middle {}
      foreach row $rows {
        if {[lindex $row 1] ni $kinds} {
          continue
        }
        set early_value [lindex $row $column]
        set late_value [lindex $row [expr {$column + 1}]]
        lappend late $late_value
        lappend middle [expr {($early_value + $late_value) / 2}]
      }
      if {![llength $late]} {
        continue
      }
      set label [join $kinds +]
      puts $summary [format "%s %-10s pins %5d  insertion_late_max_ps %6.1f  mid_min_ps %6.1f  mid_max_ps %6.1f  skew_ps %6.1f" \
        $corner $label [llength $late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$middle] \
        [tcl::mathfunc::max {*}$middle] [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
    }
    incr column 3
  }
  close $summary
}
