source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_views 6_cts
set ::clock_tree_built 1
read_modes $repair_modes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

run_hook repair

foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set congestion [file join $out_dir 7_groute_congestion.rpt]
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
puts "on global routes\n[timing_summary]"

repair_static_nets -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement

# the repairs moved cells, so the routes are made again where they changed
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
global_connect
estimate_parasitics -global_routing
puts "after repair\n[timing_summary]"

save_stage 7_groute
write_guides [file join $out_dir 7_groute.guide]

# reports
set report [open [file join $out_dir 7_groute.rpt] w]
puts $report [timing_summary]
foreach corner $timing_corners {
  puts $report "\nclock arrival at the $corner corner (ns)\n[clock_summary func_$corner]"
}
if {[llength $early_clock_groups] > 0} {
  puts $report "\nearly macros at the slow corner, lead window $early_clock_lead ns\n[clock_leads func_slow]"
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 5 -format end >> [file join $out_dir 7_groute.rpt]
report_checks -path_delay min -group_path_count 5 -format end >> [file join $out_dir 7_groute.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> [file join $out_dir 7_groute.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $out_dir 7_groute.rpt]
