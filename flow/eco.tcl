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
# The timer reads the extraction through a SPEF, scaled as sign-off scales the
# slow corner; straight from the extractor it takes clock arrivals up to
# 0.9 ns early.
extract_parasitics -ext_model_file $rcx_rules
set spef_file [file join $out_dir 8_eco_routed.spef]
write_spef $spef_file
set file [open $spef_file]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $eco_cap_scale PF" text]} {
  error "no capacitance unit in $spef_file"
}
set file [open $spef_file w]
puts -nonewline $file $text
close $file
read_spef $spef_file
puts "routed\n[timing_summary]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -start_incremental
remove_fillers
set cells_before [llength [$block getInsts]]

# The delay cells in front of the divider were chosen on estimated wires, and
# the divider comes out up to 0.15 ns off on the extracted ones. They are
# chosen again here, each shortened a step at a time while the divider stays
# no more than divider_lead ahead of the latest clk register, and never later
# than the earliest: that keeps the clk skew and clk_div2's insertion both
# clear of their limits.
lassign $divided_clock_pin name pin
set net [[[$block findInst $name] findITerm $pin] getNet]
set divider [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
if {$divider eq "" || [$divider findITerm CLK] eq "NULL"} {
  error "$name/$pin is not on the divider output"
}
set divider_clock [get_pins [$divider getName]/CLK]
set chain {}
set net [[$divider findITerm CLK] getNet]
while {1} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {[lsearch -exact $clock_delay_cells [[$driver getMaster] getName]] < 0} {
    break
  }
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
set clk_arrivals [dict values [dict get [clock_arrivals func_slow] clk]]
set target [expr {min([tcl::mathfunc::min {*}$clk_arrivals], [tcl::mathfunc::max {*}$clk_arrivals] - $divider_lead)}]
set arrival [clock_midpoint func_slow $divider_clock]
puts [format "divider at %.3f ns behind %d delay cells, target %.3f ns" $arrival [llength $chain] $target]
set shorter [concat $clock_delay_cells $divider_delay_shortest]
while {1} {
  set best {}
  foreach cell $chain {
    set master [[$cell getMaster] getName]
    set step [lindex $shorter [expr {[lsearch -exact $shorter $master] + 1}]]
    if {$step eq ""} {
      continue
    }
    unset_dont_touch [get_cells [$cell getName]]
    replace_cell [get_cells [$cell getName]] $step
    set trial [clock_midpoint func_slow $divider_clock]
    replace_cell [get_cells [$cell getName]] $master
    set_dont_touch [get_cells [$cell getName]]
    if {$trial >= $target && ($best eq "" || $trial < [lindex $best 2])} {
      set best [list $cell $step $trial]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best cell step arrival
  unset_dont_touch [get_cells [$cell getName]]
  replace_cell [get_cells [$cell getName]] $step
  set_dont_touch [get_cells [$cell getName]]
  puts [format "  %s to %s, divider at %.3f ns" [$cell getName] $step $arrival]
}
repair_static_nets -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# Only ends that miss are taken on, with moves of a few cells each, so that
# the routes stay as they are elsewhere. A level that sets eco_buffering has
# ends that still miss after that buffered as well. That repair aims at zero
# slack, not at the margin, because on the derivative it also sped up the
# rst_n paths to the receivers, which met their bound, and broke their hold
# in shift at the fast corner, which this stage does not time.
set worst [tcl::mathfunc::min {*}[lmap scene [get_scenes] {sta::worst_slack_scene $scene max}]]
if {$worst < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again
  if {$eco_buffering} {
    set worst [tcl::mathfunc::min {*}[lmap scene [get_scenes] {sta::worst_slack_scene $scene max}]]
    if {$worst < 0} {
      puts [format "after the few-cells repair %.3f ns" [expr {$worst * 1e9}]]
      repair_timing -setup -setup_margin 0 -skip_size_down -skip_buffer_removal \
        -skip_cell_moves -skip_placing_again
    }
  }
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

