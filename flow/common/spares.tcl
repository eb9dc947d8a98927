# Spare cell groups
# Each grid cell whose rows cover at least spare_least_rows of it gets one
# group on the free sites nearest its middle. Inputs of spare_high_kinds go to
# the group's TIEHI and the rest to its TIELO, which share the load. The cells
# are fixed and kept from the repair, which would otherwise remove cells that
# drive nothing. Expects spare_pitch, spare_least_rows and spare_content from
# the level's settings.

set spare_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# row pieces and what already stands on them
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spare_rows [lsort -integer -index 0 $spare_rows]
set spare_taken [lrepeat [llength $spare_rows] {}]

set spare_bottoms {}
set spare_height 0
set index 0
foreach row $spare_rows {
  dict lappend spare_bottoms [lindex $row 0] $index
  set spare_height [expr {max($spare_height, [lindex $row 1] - [lindex $row 0])}]
  incr index
}

set spare_origin [lindex $spare_rows 0 0]

# Rows stand on one pitch, so a box's rows are found by its y alone.
proc spare_take {x0 y0 x1 y1} {
  global spare_rows spare_taken spare_bottoms spare_height spare_origin
  set bottom [expr {$spare_origin + (($y0 - $spare_origin) / $spare_height) * $spare_height}]
  for {} {$bottom < $y1} {incr bottom $spare_height} {
    if {![dict exists $spare_bottoms $bottom]} {
      continue
    }
    foreach index [dict get $spare_bottoms $bottom] {
      lassign [lindex $spare_rows $index] low top left right
      if {$y0 < $top && $y1 > $low && $x0 < $right && $x1 > $left} {
        lset spare_taken $index [concat [lindex $spare_taken $index] [list [list $x0 $x1]]]
      }
    }
  }
}

foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# Blockages, soft ones too, are kept free: they hold room for the hold
# buffers in front of macro pins.
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The site nearest x on a row where a cell of the given width fits, as
# {distance x}, or {} where none does.
proc spare_fit {index x width} {
  global spare_rows spare_taken
  lassign [lindex $spare_rows $index] bottom top left right orient site
  set gaps {}
  set from $left
  foreach span [lsort -integer -index 0 [lindex $spare_taken $index]] {
    lassign $span x0 x1
    if {$x0 > $from} {
      lappend gaps [list $from $x0]
    }
    set from [expr {max($from, $x1)}]
  }
  if {$right > $from} {
    lappend gaps [list $from $right]
  }
  set best {}
  foreach gap $gaps {
    lassign $gap g0 g1
    set first [expr {int(ceil(double($g0 - $left) / $site))}]
    set last [expr {int(floor(double($g1 - $width - $left) / $site))}]
    if {$last < $first} {
      continue
    }
    set step [expr {round(double($x - $width / 2 - $left) / $site)}]
    set step [expr {min(max($step, $first), $last)}]
    set at [expr {$left + $step * $site}]
    set distance [expr {abs($at + $width / 2.0 - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $at]
    }
  }
  return $best
}

# Places one cell at the free site nearest the point, and fixes it.
proc spare_place {inst x y} {
  global spare_rows
  set width [[$inst getMaster] getWidth]
  set best {}
  set index 0
  foreach row $spare_rows {
    lassign $row bottom top
    set dy [expr {abs(($bottom + $top) / 2.0 - $y)}]
    if {$best eq {} || $dy < [lindex $best 0]} {
      set fit [spare_fit $index $x $width]
      if {$fit ne {}} {
        set distance [expr {hypot([lindex $fit 0], $dy)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $index [lindex $fit 1]]
        }
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "spares: no room for [$inst getName]"
  }
  lassign $best distance index at
  lassign [lindex $spare_rows $index] bottom top left right orient
  $inst setOrient $orient
  $inst setLocation $at $bottom
  $inst setPlacementStatus FIRM
  spare_take $at $bottom [expr {$at + $width}] $top
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# grid
set core [$spare_block getCoreArea]
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]

set spare_report [open $build/reports/spares.txt w]
puts $spare_report [format "grid %d x %d, pitch %.2f x %.2f um" $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
set groups 0
set spare_cells 0
set spare_area 0.0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $step_x}]
    set y0 [expr {[$core yMin] + $row * $step_y}]
    set x1 [expr {$x0 + $step_x}]
    set y1 [expr {$y0 + $step_y}]

    # rows in the grid cell
    set covered 0.0
    foreach piece $spare_rows {
      lassign $piece bottom top left right
      set dx [expr {min($x1, $right) - max($x0, $left)}]
      set dy [expr {min($y1, $top) - max($y0, $bottom)}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + $dx * $dy}]
      }
    }
    if {$covered < $spare_least_rows * $step_x * $step_y} {
      continue
    }

    set name [format "%s%02d_%02d" $spare_prefix $column $row]
    set low [odb::dbNet_create $spare_block ${name}_low]
    set high [odb::dbNet_create $spare_block ${name}_high]
    set cells {}
    foreach {kind master_name count} $spare_content {
      set master [spare_master $master_name]
      set net [expr {$kind in $spare_high_kinds ? $high : $low}]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $spare_block $master ${name}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            $iterm connect $net
          }
        }
        lappend cells $inst
      }
    }
    foreach {tie master_name net} [list tielo $spare_tie_low $low tiehi $spare_tie_high $high] {
      set inst [odb::dbInst_create $spare_block [spare_master $master_name] ${name}_$tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }

    # Largest first, so the flops sit in the middle and the small gates round them.
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set cells [lsort -decreasing -command {apply {{a b} {
      expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    set extent {}
    foreach inst $cells {
      spare_place $inst $x $y
      $inst setDoNotTouch 1
      set box [$inst getBBox]
      if {$extent eq {}} {
        set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $extent ex0 ey0 ex1 ey1
      set extent [list [expr {min($ex0, [$box xMin])}] [expr {min($ey0, [$box yMin])}] \
        [expr {max($ex1, [$box xMax])}] [expr {max($ey1, [$box yMax])}]]
      set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
      incr spare_cells
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr groups
    lassign $extent ex0 ey0 ex1 ey1
    puts $spare_report [format "%s: %d cells in %.2f %.2f to %.2f %.2f um, grid cell middle %.2f %.2f um" $name [llength $cells] \
      [expr {double($ex0) / $dbu}] [expr {double($ey0) / $dbu}] [expr {double($ex1) / $dbu}] [expr {double($ey1) / $dbu}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
puts $spare_report [format "%d groups, %d cells, %.2f um2" $groups $spare_cells $spare_area]
close $spare_report
puts [format "spares: %d groups on a %d x %d grid, %d cells, %.2f um2" $groups $columns $grid_rows $spare_cells $spare_area]
