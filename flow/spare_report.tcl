# spare counts by kind and by unit, and their share of the cell area
set block [ord::get_db_block]
set report [open [file join $out_dir spares.rpt] w]

set cell_area 0.0
set spare_area 0.0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp "^${spare_prefix}(g\\d+)_(\[a-z0-9]+)_\\d+\$" [$inst getName] -> group kind]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict incr kinds "$kind [$master getName]"
  dict lappend groups $group $inst
}
puts $report "spare cells by kind"
foreach key [lsort [dict keys $kinds]] {
  puts $report [format "  %-6s %-22s %4d" {*}$key [dict get $kinds $key]]
}
puts $report [format "spare area %.1f um2 of %.1f um2 of cells, %.2f%%" $spare_area $cell_area \
  [expr {100.0 * $spare_area / $cell_area}]]

# each group's center, and the units whose registers lie within reach of it
set centers {}
foreach group [lsort [dict keys $groups]] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $groups $group] {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  set count [llength [dict get $groups $group]]
  dict set centers $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set near {}
foreach inst [$block getInsts] {
  if {![string match $spare_flop_pattern [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set path [split [$inst getName] .]
  set unit [expr {[llength $path] > 2 ? [join [lrange $path 0 1] .] : "u_core"}]
  lassign [$inst getLocation] x y
  dict for {group center} $centers {
    lassign $center center_x center_y
    if {hypot([um $x] - $center_x, [um $y] - $center_y) <= $spare_unit_reach} {
      dict incr near "$unit $group"
    }
  }
}
set units {}
dict for {key count} $near {
  lassign $key unit group
  dict lappend units $unit $group
}
puts $report [format "groups %d; units with registers within %.0f um of a group" [dict size $groups] $spare_unit_reach]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "  %-16s %2d groups: %s" $unit [llength [dict get $units $unit]] [lsort [dict get $units $unit]]]
}
dict for {group center} $centers {
  puts $report [format "  %s at (%.1f %.1f) um" $group {*}$center]
}
close $report
