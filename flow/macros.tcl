source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

proc find_macro {pattern master} {
  set found {}
  foreach inst [find_inst *$pattern] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# side of the macro that holds its signal pins, unrotated
proc pin_side {master} {
  set height [$master getHeight]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count < $height / 2.0 ? "bottom" : "top"}]
}

# pins toward north or south, by a flip in y only
proc orient_for {master facing} {
  set side [pin_side $master]
  if {($facing eq "north") == ($side eq "top")} {
    return R0
  }
  return MX
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set report [open [file join $out_dir 2_macros.rpt] w]
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $::report [format "macro %-40s %-32s %-4s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# macro rows just inside the escape strips, pins toward the centre; the end
# gaps equal the halo, so that no sliver of rows is left beside the core edge
set row_y(south) [expr {$core_ly + [snap_up $strip_depth $row_height]}]
set facing(south) north
set facing(north) south
foreach edge {south north} {
  set macros {}
  set total 0.0
  foreach {pattern master} $macro_rows($edge) {
    set inst [find_macro $pattern $master]
    lappend macros $inst
    set total [expr {$total + [um [[$inst getMaster] getWidth]]}]
  }
  set gap [expr {floor(($core_ux - $core_lx - $total - 2 * $macro_halo) / ([llength $macros] - 1) / $site_width) * $site_width}]
  set x [expr {$core_lx + $macro_halo}]
  foreach inst $macros {
    set master [$inst getMaster]
    if {$edge eq "south"} {
      set y $row_y(south)
    } else {
      set y [expr {$core_uy - [snap_up $strip_depth $row_height] - [um [$master getHeight]]}]
    }
    put_macro $inst [snap $x $site_width] $y [orient_for $master $facing($edge)]
    set x [expr {$x + [um [$master getWidth]] + $gap}]
  }
}

# frame buffers at the east of the centre band, pins toward each other
lassign [lmap {pattern master} $frame_buffers {find_macro $pattern $master}] lower upper
set centre [expr {($core_ly + $core_uy) / 2.0}]
set height [um [[$lower getMaster] getHeight]]
set x [snap [expr {$core_ux - $macro_halo - [um [[$lower getMaster] getWidth]]}] $site_width]
put_macro $lower $x [snap [expr {$centre - $frame_channel / 2.0 - $height}] $row_height] \
  [orient_for [$lower getMaster] north]
put_macro $upper $x [snap_up [expr {$centre + $frame_channel / 2.0}] $row_height] \
  [orient_for [$upper getMaster] south]

# Rows are cut only at the clearance round each macro, and the halos are hard
# blockages, so that every row height keeps some row. A row macro has no halo
# on its strip side, where the escape strip gives the room.
cut_rows -halo_width_x $macro_row_clearance -halo_width_y $macro_row_clearance
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
  set below $macro_halo
  set above $macro_halo
  if {$y1 < $row_y(south) + 1e-6} {
    set below 0
  }
  if {$y2 > $core_uy - [snap_up $strip_depth $row_height] - 1e-6} {
    set above 0
  }
  odb::dbBlockage_create $block [dbu [expr {max($core_lx, $x1 - $macro_halo)}]] [dbu [expr {$y1 - $below}]] \
    [dbu [expr {min($core_ux, $x2 + $macro_halo)}]] [dbu [expr {$y2 + $above}]]
}

# the register behind a data pin, through the hold multiplexer of its enable
proc read_register {data} {
  if {[llength [$data getITerms]] <= 1} {
    return unused
  }
  set registers {}
  set nets [list $data]
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend registers $cell
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set registers [lsort -unique $registers]
  return [expr {[llength $registers] == 1 ? [lindex $registers 0] : ""}]
}

# Each read register stands in one of the two rows just beyond the halo, over
# its data pin, in alternate rows by pin order. The memory's clock to output
# leaves 1.28 ns for wire and skew, and the placer would pull the template
# registers up to 200 um away toward the fit logic.
set db [ord::get_db]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set levels [lsort -real -unique [lmap row $rows {lindex $row 0}]]
set fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[orient_for [$inst getMaster] north] eq [$inst getOrient]}]
  if {$pins_up} {
    set edge [expr {[um [$box yMax]] + $macro_halo}]
    set near [lmap level $levels {expr {$level >= $edge - 1e-6 ? $level : [continue]}}]
  } else {
    set edge [expr {[um [$box yMin]] - $macro_halo - $row_height}]
    set near [lreverse [lmap level $levels {expr {$level <= $edge + 1e-6 ? $level : [continue]}}]]
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [read_register [$iterm getNet]]
    if {$register eq "unused"} {
      continue
    }
    if {$register eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] reaches no single read register"
    }
    set pin [$iterm getBBox]
    lappend registers [list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] $register]
  }
  set index 0
  foreach item [lsort -real -index 0 $registers] {
    lassign $item pin_x register
    set y [lindex $near [expr {$index % 2}]]
    set width [um [[$db findMaster [dict get $scan_swap [[$register getMaster] getName]]] getWidth]]
    set placed 0
    foreach row $rows {
      lassign $row row_bottom row_lx row_ux row_orient
      if {abs($row_bottom - $y) > 1e-6} {
        continue
      }
      set x [expr {$row_lx + round(($pin_x - $width / 2.0 - $row_lx) / $site_width) * $site_width}]
      if {$x >= $row_lx - 1e-6 && $x + $width <= $row_ux + 1e-6} {
        $register setOrient $row_orient
        $register setLocation [dbu $x] [dbu $y]
        $register setPlacementStatus FIRM
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no row for the read register [$register getName]"
    }
    incr index
    incr fixed
  }
}
puts $report "read registers: $fixed placed at their memories"

# escape strips: fences for the receivers, hard blockages elsewhere
set strip_top(south) $row_y(south)
set strip_bottom(south) $core_ly
set strip_top(north) $core_uy
set strip_bottom(north) [expr {$core_uy - [snap_up $strip_depth $row_height]}]
foreach edge {south north} {
  set fences($edge) {}
}
foreach {unit edge clock_pad} $receivers {
  set pad_box [[pad_inst $clock_pad] getBBox]
  set middle [expr {([um [$pad_box xMin]] + [um [$pad_box xMax]]) / 2.0}]
  set fence_lx [snap [expr {max($core_lx, $middle - $receiver_fence_width / 2.0)}] $site_width]
  set fence_ux [snap [expr {min($core_ux, $middle + $receiver_fence_width / 2.0)}] $site_width]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $fence_lx] [dbu $strip_bottom($edge)] [dbu $fence_ux] [dbu $strip_top($edge)]
  set group [odb::dbGroup_create $region $unit]
  set members [find_inst *${unit}?*]
  if {[llength $members] == 0} {
    error "receiver $unit has no cells"
  }
  foreach inst $members {
    $group addInst $inst
  }

  # The flat netlist names only the receiver's registers after it. The logic
  # that they alone drive, the read multiplexer and the pointer arithmetic,
  # joins the fence too, so that only its results cross the macro row and the
  # long wires start at cells that repair can size.
  set queue $members
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [$cell getGroup] ne "NULL" || [[$cell getMaster] getType] ne "CORE"} {
          continue
        }
        set fed 1
        foreach input [$cell getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set drivers [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
          if {[llength $drivers] != 1 || [[lindex $drivers 0] getGroup] ne $group} {
            set fed 0
            break
          }
        }
        if {$fed} {
          $group addInst $cell
          lappend members $cell
          lappend queue $cell
        }
      }
    }
  }
  lappend fences($edge) [list $fence_lx $fence_ux]
  puts $report [format "fence %s (%.2f %.2f) (%.2f %.2f), %d cells" $unit $fence_lx $strip_bottom($edge) $fence_ux $strip_top($edge) [llength $members]]
}
foreach edge {south north} {
  set x $core_lx
  foreach fence [lsort -real -index 0 $fences($edge)] {
    lassign $fence fence_lx fence_ux
    if {$fence_lx > $x} {
      odb::dbBlockage_create $block [dbu $x] [dbu $strip_bottom($edge)] [dbu $fence_lx] [dbu $strip_top($edge)]
    }
    set x $fence_ux
  }
  if {$x < $core_ux} {
    odb::dbBlockage_create $block [dbu $x] [dbu $strip_bottom($edge)] [dbu $core_ux] [dbu $strip_top($edge)]
  }
}

close $report
save_stage 2_macros
