source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The slow corner alone: with two corners and extracted wires in one session
# the timer takes clock latencies from one corner and cells from the other.
# Hold at the fast corner is left as the global route stage repaired it.
set timing_corners slow
load_views 8_droute
set ::clock_tree_built 1
read_modes $repair_modes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_thread_count $route_threads
read_guides [file join $out_dir 7_groute.guide]
set block [ord::get_db_block]

# Global routes foresee neither the detours of the detailed router round the
# macro rows nor the extracted coupling, so the last slew, load and setup
# misses show only here. They are repaired on the extracted wires, and the
# router takes up the nets that the repairs touched.
extract_parasitics -ext_model_file $rcx_rules
puts "routed\n[timing_summary]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -start_incremental
remove_fillers
set cells_before [llength [$block getInsts]]
repair_static_nets -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# Only ends that miss are taken on, with moves of a few cells each, so that
# the routes stay as they are elsewhere.
set worst [tcl::mathfunc::min {*}[lmap scene [get_scenes] {sta::worst_slack_scene $scene max}]]
if {$worst < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again
}
detailed_placement
check_placement
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

set report_file [file join $out_dir 8_eco_drc.rpt]
detailed_route -output_drc $report_file -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement

save_stage 8_eco

# the router's own check, on the saved wiring
detailed_route -check_only -output_drc $report_file
set file [open $report_file]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco routed: $violations rule violations"

# the repaired design on its new wires
extract_parasitics -ext_model_file $rcx_rules
puts "after the eco\n[timing_summary]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
