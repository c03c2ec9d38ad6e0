source [file join [file dirname [info script]] load.tcl]

set failures 0
set checked 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok: $message"
  incr ::checked
}

foreach name {CHECK_DEF CHECK_CHAINS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: input $name is missing"
    exit 1
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: no design in $::env(CHECK_DEF)"
  exit 1
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 - 1e-6 && $ay1 >= $by1 - 1e-6 && $ax2 <= $bx2 + 1e-6 && $ay2 <= $by2 + 1e-6}]
}
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# the net and driver ahead of any buffers and inverters that repair added
proc through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [net_of [$driver getInst] A]
  }
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# pads: edge, order, kind, fillers beside supply pads, ports on their edge
set ring_depth [expr {$ring_offset + $corner_size}]
set supply_master(vdd) sg13g2_IOPadVdd
set supply_master(vss) sg13g2_IOPadVss
set supply_master(iovdd) sg13g2_IOPadIOVdd
set supply_master(iovss) sg13g2_IOPadIOVss
set band(south) [list $die_lx [expr {$die_ly + $ring_offset}] $die_ux [expr {$die_ly + $ring_depth}]]
set band(north) [list $die_lx [expr {$die_uy - $ring_depth}] $die_ux [expr {$die_uy - $ring_offset}]]
set band(west) [list [expr {$die_lx + $ring_offset}] $die_ly [expr {$die_lx + $ring_depth}] $die_uy]
set band(east) [list [expr {$die_ux - $ring_depth}] $die_ly [expr {$die_ux - $ring_offset}] $die_uy]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_Filler* [[$inst getMaster] getName]]} {
    lappend fillers [box_um [$inst getBBox]]
  }
}
set pad_total 0
foreach edge {south north east west} {
  set axis [expr {$edge in {south north} ? 0 : 1}]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [inside [box_um [$inst getBBox]] $band($edge)]} {
      lappend found [list [lindex [box_um [$inst getBBox]] $axis] $inst]
    }
  }
  set found [lsort -real -index 0 $found]
  incr pad_total [llength $found]
  if {[llength $found] != [llength $pads($edge)]} {
    fail "$edge edge holds [llength $found] pads, the settings list [llength $pads($edge)]"
    continue
  }
  set wrong 0
  set previous {}
  foreach token $pads($edge) item $found {
    set inst [lindex $item 1]
    set box [box_um [$inst getBBox]]
    set supply [info exists supply_master($token)]
    if {$supply} {
      if {[[$inst getMaster] getName] ne $supply_master($token) || ![string match "u_pad_${token}_[string index $edge 0]*" [$inst getName]]} {
        fail "$edge edge: [$inst getName] stands where a $token pad belongs"
        incr wrong
      }
    } elseif {[catch {pad_inst $token} expected] || $expected ne $inst} {
      fail "$edge edge: [$inst getName] stands where the pad of $token belongs"
      incr wrong
    } else {
      set bterm [$block findBTerm $token]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        fail "port $token has no pin"
        incr wrong
      } else {
        set bpin [lindex [$bterm getBPins] 0]
        set layers [lsort -unique [lmap pin_box [$bpin getBoxes] {[$pin_box getTechLayer] getName}]]
        if {$layers ne $top_signal_layer || ![inside [box_um [$bpin getBBox]] [box_um [[$inst findITerm pad] getBBox]]]} {
          fail "port $token is not on the pad pin of its pad cell on $top_signal_layer"
          incr wrong
        }
      }
    }
    if {$previous ne ""} {
      lassign $previous previous_box previous_supply
      if {$supply || $previous_supply} {
        set gap_lo [lindex $previous_box [expr {$axis + 2}]]
        set gap_hi [lindex $box $axis]
        set filled 0
        foreach filler $fillers {
          if {[lindex $filler $axis] >= $gap_lo - 1e-6 && [lindex $filler [expr {$axis + 2}]] <= $gap_hi + 1e-6 && [inside $filler $band($edge)]} {
            set filled 1
          }
        }
        if {$gap_hi - $gap_lo < $supply_filler_width - 1e-6 || !$filled} {
          fail "$edge edge: no filler beside the supply pad at [lindex $box $axis] um"
          incr wrong
        }
      }
    }
    set previous [list $box $supply]
  }
  if {$wrong == 0} {
    pass "$edge edge: [llength $found] pads in order, fillers beside supply pads, ports on their pad pins"
  }
}
foreach name {sw se ne nw} {
  set corner [find_inst u_corner_${name}*]
  if {[llength $corner] != 1 || ![[lindex $corner 0] isPlaced]} {
    fail "corner $name is not placed"
  }
}
if {$pad_total != 96} {
  fail "$pad_total pads in the ring, not 96"
}

# macros: rows, orientation, grid, pins toward the centre, halos
set failures_before $failures
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set centre_y [expr {($core_ly + $core_uy) / 2.0}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not 10"
}
proc macro_of {pattern master} {
  foreach inst $::macros {
    if {[string match *$pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  return NULL
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  set orient [$inst getOrient]
  if {$orient ni $macro_orients} {
    fail "macro $name is placed $orient"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {![inside $box $core]} {
    fail "macro $name lies outside the core"
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + [um [$pin_box yMin]] + [um [$pin_box yMax]]}]
      incr count 2
    }
  }
  set pins_y [expr {$sum / $count}]
  set middle_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  if {($pins_y - $middle_y) * ($centre_y - $middle_y) <= 0} {
    fail "macro $name has its pins away from the centre"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
set strip_bottom(south) $core_ly
set strip_top(north) $core_uy
foreach edge {south north} {
  set previous_x {}
  foreach {pattern master} $macro_rows($edge) {
    set inst [macro_of $pattern $master]
    if {$inst eq "NULL"} {
      fail "no macro $pattern in the $edge row"
      continue
    }
    set box [box_um [$inst getBBox]]
    if {$previous_x ne "" && [lindex $box 0] <= $previous_x} {
      fail "$edge row: [$inst getName] out of order"
    }
    set previous_x [lindex $box 0]
    if {$edge eq "south"} {
      set depth [expr {[lindex $box 1] - $core_ly}]
      set strip_top(south) [lindex $box 1]
    } else {
      set depth [expr {$core_uy - [lindex $box 3]}]
      set strip_bottom(north) [lindex $box 3]
    }
    if {$depth < $strip_depth - 1e-6} {
      fail [format "%s row: escape strip under [$inst getName] is %.2f um deep" $edge $depth]
    }
  }
}
lassign [lmap {pattern master} $frame_buffers {macro_of $pattern $master}] lower upper
if {$lower eq "NULL" || $upper eq "NULL"} {
  fail "frame buffers not found"
} else {
  set lower_box [box_um [$lower getBBox]]
  set upper_box [box_um [$upper getBBox]]
  if {[lindex $lower_box 3] > $centre_y || [lindex $upper_box 1] < $centre_y || [lindex $lower_box 0] < ($core_lx + $core_ux) / 2.0} {
    fail "frame buffers are not one above the other at the east of the centre band"
  }
}
# halos on every side but the strip side of a row macro
set halos {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x1 y1 x2 y2
  set below [expr {$y1 < $strip_top(south) + 1e-6 ? 0 : $macro_halo}]
  set above [expr {$y2 > $strip_bottom(north) - 1e-6 ? 0 : $macro_halo}]
  lappend halos [list [expr {$x1 - $macro_halo}] [expr {$y1 - $below}] [expr {$x2 + $macro_halo}] [expr {$y2 + $above}]]
}
set halo_faults 0
set supply_faults 0
set strip_faults 0
set fence_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr supply_faults
    }
  }
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      incr halo_faults
    }
  }
  foreach edge {south north} {
    if {[overlaps $box [list $core_lx $strip_bottom($edge) $core_ux $strip_top($edge)]]} {
      set group [$inst getGroup]
      if {$group eq "NULL" || [lsearch -exact [lmap {unit side pad} $receivers {set unit}] [$group getName]] < 0} {
        incr strip_faults
      }
    }
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set region [$group getRegion]
    set held 0
    foreach region_box [$region getBoundaries] {
      if {[inside $box [box_um $region_box]]} {
        set held 1
      }
    }
    if {!$held} {
      incr fence_faults
    }
  }
}
if {$supply_faults} {
  fail "$supply_faults supply pins on no net"
}
if {$halo_faults} {
  fail "$halo_faults cells inside the $macro_halo um macro halos"
}
if {$strip_faults} {
  fail "$strip_faults cells other than receivers in the escape strips"
}
if {$fence_faults} {
  fail "$fence_faults receiver cells outside their fences"
}
foreach {unit edge clock_pad} $receivers {
  set group [$block findGroup $unit]
  if {$group eq "NULL" || [$group getRegion] eq "NULL" || [[$group getRegion] getRegionType] ne "EXCLUSIVE"} {
    fail "receiver $unit has no fence"
  } elseif {[llength [$group getInsts]] == 0} {
    fail "fence of $unit holds no cells"
  }
}

# strips: fences and hard blockages cover them
foreach edge {south north} {
  set spans {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [box_um [$blockage getBBox]]
      if {[lindex $box 1] <= $strip_bottom($edge) + 1e-6 && [lindex $box 3] >= $strip_top($edge) - 1e-6} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
  }
  foreach region [$block getRegions] {
    foreach region_box [$region getBoundaries] {
      set box [box_um $region_box]
      if {[lindex $box 1] <= $strip_bottom($edge) + 1e-6 && [lindex $box 3] >= $strip_top($edge) - 1e-6} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
  }
  set reach $core_lx
  foreach span [lsort -real -index 0 $spans] {
    if {[lindex $span 0] > $reach + 1e-6} {
      break
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {$reach < $core_ux - 1e-6} {
    fail [format "%s escape strip is open to other cells from %.2f um" $edge $reach]
  }
}
# read registers within reach of their data pins, through the hold
# multiplexer and any buffers that repair added
proc registers_behind {data} {
  set registers {}
  set nets [list $data]
  for {set level 0} {$level < 5 && [llength $nets] > 0} {incr level} {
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
  return [lsort -unique $registers]
}
set read_registers 0
set far_registers 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
      continue
    }
    set registers [registers_behind [$iterm getNet]]
    if {[llength $registers] != 1} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] reaches [llength $registers] read registers"
      continue
    }
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    lassign [box_um [[lindex $registers 0] getBBox]] rx1 ry1 rx2 ry2
    set px [expr {($px1 + $px2) / 2.0}]
    set py [expr {($py1 + $py2) / 2.0}]
    set reach [expr {max(0, $rx1 - $px, $px - $rx2) + max(0, $ry1 - $py, $py - $ry2)}]
    if {$reach > $read_register_reach} {
      incr far_registers
    }
    incr read_registers
  }
}
if {$far_registers} {
  fail "$far_registers of $read_registers read registers lie beyond $read_register_reach um of their pins"
}

if {$failures == $failures_before} {
  pass "$read_registers read registers within $read_register_reach um of their pins"
  pass "ten macros in rows and bands, R0/MX/MY/R180, on grid, pins toward the centre, halos and strips kept, every supply pin connected"
}

# utilization over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization > $max_utilization} {
  fail "$line, above $max_utilization %"
} else {
  pass $line
}

# scan chains from the chain file, traced in the netlist
set chains {}
set stream [open $::env(CHECK_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+)$} $line -> chain position kind name]} {
    close $stream
    fail "chain file line not understood: $line"
    puts "$failures failed"
    exit 1
  }
  dict lappend chains $chain [list $kind $name]
}
close $stream
set scan_enable [net_of [pad_inst $scan_enable_port] p2c]
set lengths {}
set listed 0
if {[dict size $chains] != $scan_chains} {
  fail "[dict size $chains] chains, not $scan_chains"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $chains $chain]} {
    continue
  }
  set previous [net_of [pad_inst [lindex $scan_in_ports $chain]] p2c]
  set previous_clock {}
  set registers 0
  set broken 0
  foreach element [dict get $chains $chain] {
    lassign $element kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain: $name is not in the design"
      incr broken
      break
    }
    if {$kind eq "lockup"} {
      if {[lindex [through_buffers [net_of $inst D]] 0] ne $previous || [lindex [through_buffers [net_of $inst GATE_N]] 0] ne [lindex [through_buffers $previous_clock] 0]} {
        fail "chain $chain: lockup latch $name is not on the chain or its clock"
        incr broken
      }
      set previous [net_of $inst Q]
      set previous_clock lockup
      continue
    }
    if {[lindex [through_buffers [net_of $inst SCD]] 0] ne $previous} {
      fail "chain $chain: $name does not follow its predecessor"
      incr broken
      break
    }
    set clock [net_of $inst CLK]
    if {$previous_clock ne "" && $previous_clock ne "lockup" && [lindex [through_buffers $previous_clock] 1] ne [lindex [through_buffers $clock] 1]} {
      fail "chain $chain: $name changes clock branch without a lockup latch"
      incr broken
    }
    if {[lindex [through_buffers [net_of $inst SCE]] 0] ne $scan_enable} {
      fail "chain $chain: $name has its scan enable off the scan_en tree"
      incr broken
    }
    set previous [net_of $inst Q]
    set previous_clock $clock
    set last $name
    incr registers
  }
  incr listed $registers
  lappend lengths $registers
  if {$broken} {
    continue
  }
  if {[string match $sync_first_stage $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  set c2p [net_of [pad_inst [lindex $scan_out_ports $chain]] c2p]
  lassign [through_buffers $c2p] mux_net mux
  set reaches 0
  if {$mux ne "NULL"} {
    foreach iterm [[$mux getInst] getITerms] {
      if {[$iterm isInputSignal] && [lindex [through_buffers [$iterm getNet]] 0] eq $previous} {
        set reaches 1
      }
    }
  }
  if {!$reaches} {
    fail "chain $chain does not reach [lindex $scan_out_ports $chain]"
  } else {
    pass "chain $chain: $registers registers from [lindex $scan_in_ports $chain] to [lindex $scan_out_ports $chain]"
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match ${spare_prefix}* [$inst getName]]} {
    incr scan_total
  }
}
if {$scan_total == 0 || $listed != $scan_total} {
  fail "$listed registers in the chains, $scan_total scan registers in the design"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains unbalanced: $lengths"
}

# spare groups: the mix, fixed, inputs on their own ties, outputs open, out
# of the chains, their share of the cell area, and a group near every unit
set failures_before $failures
set chained {}
dict for {chain elements} $chains {
  foreach element $elements {
    dict set chained [lindex $element 1] 1
  }
}
set groups {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![regexp "^${spare_prefix}(g\\d+)_(\[a-z0-9]+)_\\d+\$" $name -> group kind]} {
    fail "spare $name does not follow the name pattern"
    continue
  }
  dict incr groups "$group $kind"
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spare $name is [$inst getPlacementStatus], not fixed"
  }
  if {[dict exists $chained $name]} {
    fail "spare $name is in a scan chain"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {$kind eq "tie"} {
      if {$net eq "NULL" || ![string match ${spare_prefix}${group}_low_* [$net getName]] || [llength [$net getITerms]] - 1 > $spare_tie_loads} {
        fail "spare tie $name does not drive its group's tie net within $spare_tie_loads loads"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        fail "spare $name drives [$net getName]"
      }
    } elseif {$net eq "NULL" || [$net getSigType] eq "CLOCK" || ![string match ${spare_prefix}${group}_low_* [$net getName]]} {
      fail "spare $name input [[$iterm getMTerm] getName] is not on a tie of its group"
    } else {
      set tie [driver_of $net]
      if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne $spare_tie_master} {
        fail "spare $name input [[$iterm getMTerm] getName] is not driven by a tie cell"
      }
    }
  }
}
set expected_groups [expr {$spare_columns * $spare_rows + [llength $receivers] / 3}]
set group_names [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
if {[llength $group_names] != $expected_groups} {
  fail "[llength $group_names] spare groups, not $expected_groups"
}
foreach group $group_names {
  foreach {kind master count} $spare_mix {
    if {![dict exists $groups "$group $kind"] || [dict get $groups "$group $kind"] != $count} {
      fail "spare group $group lacks its $count $kind"
    }
  }
}
set spare_share [expr {100.0 * $spare_area / $cell_area}]
if {$spare_share > $spare_area_limit} {
  fail [format "spares take %.2f %% of the cell area, above %.1f %%" $spare_share $spare_area_limit]
}
if {$failures == $failures_before} {
  pass [format "%d spare groups of %s, fixed, tied and open, out of the chains, %.0f um2 (%.2f %% of the cell area)" \
    [llength $group_names] [join [lmap {kind master count} $spare_mix {expr {"$count $kind"}}] ", "] $spare_area $spare_share]
}

# routing layers: signals up to Metal5, supply on the top metals, Metal5
# straps over the memories only
set failures_before $failures
if {[lindex [split $signal_layers -] end] ne $top_signal_layer || $top_signal_layer ne "Metal5"} {
  fail "signal layers $signal_layers do not end at Metal5"
}
if {[lsort $supply_layers] ne {TopMetal1 TopMetal2} || [lsort $mesh_layers] ne {TopMetal1 TopMetal2} || [lsort $core_ring_layers] ne {TopMetal1 TopMetal2}} {
  fail "the core supply is not on TopMetal1 and TopMetal2"
}
set high_wires 0
set stream [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\m(TopMetal1|TopMetal2)\M} $line]} {
    incr high_wires
  }
}
close $stream
if {$high_wires} {
  fail "$high_wires signal wire segments above $top_signal_layer"
}
set supply_layers_seen {}
set loose_straps 0
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set covered {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # via stacks leave small fill patches on the layers between
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      dict incr supply_layers_seen $layer
      if {$layer eq $sram_strap_layer} {
        set box [box_um $sbox]
        set over {}
        foreach macro $macros {
          if {[overlaps $box [box_um [$macro getBBox]]]} {
            set over [$macro getName]
          }
        }
        if {$over eq ""} {
          incr loose_straps
        } else {
          dict set covered $over 1
        }
      }
    }
  }
  foreach macro $macros {
    if {![dict exists $covered [$macro getName]]} {
      fail "no $sram_strap_layer strap of $name over [$macro getName]"
    }
  }
}
foreach layer {TopMetal1 TopMetal2} {
  if {![dict exists $supply_layers_seen $layer]} {
    fail "no supply wires on $layer"
  }
}
if {$loose_straps} {
  fail "$loose_straps supply straps on $sram_strap_layer away from the memories"
}
set bad_layers [lsearch -all -inline -not -regexp [dict keys $supply_layers_seen] "^($rail_layer|$sram_strap_layer|TopMetal1|TopMetal2)$"]
if {[llength $bad_layers] > 0} {
  fail "supply wires on $bad_layers"
}
if {$failures == $failures_before} {
  pass "signals on $signal_layers, supply on TopMetal1 and TopMetal2 with $rail_layer rails, $sram_strap_layer straps over every memory"
}

puts "$checked passed, $failures failed"
if {$failures > 0} {
  exit 1
}
