# Spare groups on a grid over the rows between the macro rows, and one in each
# receiver fence. Each group is created at its point and placed by the
# legalizer that follows; place.tcl fixes them after it.
set block [ord::get_db_block]
set db [ord::get_db]

lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {um $value}] core_lx core_ly core_ux core_uy

# band between the macro rows and their halos
set band_ly $core_ly
foreach {pattern master} $macro_rows(south) {
  foreach inst [find_inst *$pattern] {
    set band_ly [expr {max($band_ly, [um [[$inst getBBox] yMax]] + $macro_halo)}]
  }
}
set band_uy $core_uy
foreach {pattern master} $macro_rows(north) {
  foreach inst [find_inst *$pattern] {
    set band_uy [expr {min($band_uy, [um [[$inst getBBox] yMin]] - $macro_halo)}]
  }
}

# free row segments: rows less the hard blockages over them
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_ly [um [$box yMin]]
  set row_uy [um [$box yMax]]
  set free [list [list [um [$box xMin]] [um [$box xMax]]]]
  foreach area $blocked {
    lassign $area x1 y1 x2 y2
    if {$y1 >= $row_uy || $y2 <= $row_ly} {
      continue
    }
    set left {}
    foreach span $free {
      lassign $span a b
      if {$x2 <= $a || $x1 >= $b} {
        lappend left $span
        continue
      }
      if {$x1 > $a} {
        lappend left [list $a $x1]
      }
      if {$x2 < $b} {
        lappend left [list $x2 $b]
      }
    }
    set free $left
  }
  foreach span $free {
    lassign $span a b
    if {$b - $a >= $spare_span_min} {
      lappend segments [list $a $b [expr {($row_ly + $row_uy) / 2.0}]]
    }
  }
}

proc nearest_free {x y} {
  set best {}
  foreach segment $::segments {
    lassign $segment a b row_y
    set margin [expr {$::spare_span_min / 2.0}]
    set near_x [expr {min(max($x, $a + $margin), $b - $margin)}]
    set distance [expr {hypot($near_x - $x, $row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $near_x $row_y $distance]
    }
  }
  return $best
}

# grid points, south-west first, then the receiver fences
set points {}
set pitch_x [expr {($core_ux - $core_lx) / $spare_columns}]
set pitch_y [expr {($band_uy - $band_ly) / $spare_rows}]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
    set y [expr {$band_ly + ($row + 0.5) * $pitch_y}]
    lappend points [list $x $y NULL]
  }
}
foreach {unit edge clock_pad} $receivers {
  set region [$block findRegion $unit]
  set group [$block findGroup $unit]
  if {$region eq "NULL" || $group eq "NULL"} {
    error "receiver fence $unit is missing"
  }
  set box [lindex [$region getBoundaries] 0]
  lappend points [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
    [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}] $group]
}
puts [format "spare grid: pitch %.1f x %.1f um over the band %.1f to %.1f um" $pitch_x $pitch_y $band_ly $band_uy]

# the groups
set tie_master [$db findMaster $spare_tie_master]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] \
  {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set number 0
foreach point $points {
  lassign $point x y group
  set name [format "%sg%02d" $spare_prefix $number]
  if {$group eq "NULL"} {
    lassign [nearest_free $x $y] place_x place_y moved
  } else {
    lassign [list $x $y 0.0] place_x place_y moved
  }
  set cells {}
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
      lappend cells $inst
    }
  }

  # inputs tied low, at most spare_tie_loads each
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties [expr {([llength $inputs] + $spare_tie_loads - 1) / $spare_tie_loads}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$index]
    set net [odb::dbNet_create $block ${name}_low_$index]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_loads}] [expr {($index + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }

  foreach inst $cells {
    $inst setLocation [dbu $place_x] [dbu $place_y]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    # the tree builder stops at a flip-flop held from change
    if {![string match $spare_flop_pattern [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "%s at (%.1f %.1f) um, moved %.1f um, %d cells, %d inputs on %d ties" $name $place_x $place_y \
    $moved [llength $cells] [llength $inputs] $ties]
  incr number
}
