source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_views 7_groute
set ::clock_tree_built 1
read_modes $repair_modes
source $rc_script
set_routing_layers -signal $signal_layers
set_thread_count $route_threads
read_guides [file join $out_dir 7_groute.guide]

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
