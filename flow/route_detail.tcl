source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_views 7_groute
set ::clock_tree_built 1
read_modes $repair_modes
source $rc_script
set_routing_layers -signal $signal_layers
set_thread_count $route_threads
read_guides [file join $out_dir 7_groute.guide]
set block [ord::get_db_block]

# The cell rails of the rows beside a macro end on its edge, where its own
# Metal1 starts, which the router counts as shorts and spacing faults. Each
# such rail end is drawn back into the halo, where no cell stands.
set rail_layer_object [[[ord::get_db] getTech] findLayer $rail_layer]
set space [dbu $rail_clearance]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set trimmed 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $rail_layer_object} {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      foreach macro $macros {
        if {[$box yMin] >= [$macro yMax] || [$box yMax] <= [$macro yMin]} {
          continue
        }
        if {$x2 >= [$macro xMin] - $space && $x1 < [$macro xMin]} {
          set x2 [expr {[$macro xMin] - $space}]
        }
        if {$x1 <= [$macro xMax] + $space && $x2 > [$macro xMax]} {
          set x1 [expr {[$macro xMax] + $space}]
        }
      }
      if {$x1 != [$box xMin] || $x2 != [$box xMax]} {
        set shape [$box getWireShapeType]
        lassign [list [$box yMin] [$box yMax]] y1 y2
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $rail_layer_object $x1 $y1 $x2 $y2 $shape
        incr trimmed
      }
    }
  }
}
puts "cell rails drawn back from the macros: $trimmed"

set report_file [file join $out_dir 8_droute_drc.rpt]
detailed_route -output_drc $report_file -droute_time_limit $route_time_limit -verbose 1

# antennas that the router's own cure left
set antennas [check_antennas -report_file [file join $out_dir 8_droute_antenna.rpt]]
if {$antennas > 0} {
  puts "antenna violations after routing: $antennas"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $report_file -droute_time_limit $route_time_limit -verbose 1
  set antennas [check_antennas -report_file [file join $out_dir 8_droute_antenna.rpt]]
}

filler_placement $fill_cells
global_connect
check_placement

save_stage 8_droute

# the router's own check, on the saved wiring
detailed_route -check_only -output_drc $report_file
set file [open $report_file]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "routed: $violations rule violations, $antennas antenna violations"
