source [file join [file dirname [info script]] load.tcl]

load_stage 4_pdn

# An object query that finds nothing stops the stage, so that no constraint
# of the SDC is lost silently.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach command $queries {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [uplevel 1 [list ::sdc_@ {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraint matches nothing: @ $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command $queries {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# While the clocks are ideal, the forwarded clock lacks the delay of its own
# output pad, which the data through the same pad cell has. For placement,
# repair and the reports of this stage, that delay into the board load is the
# clock's source latency. The stages from the clock tree on time it propagated.
set out_clk_pad [get_cells -hierarchical u_pad_out_clk*]
sta::redirect_string_begin
report_dcalc -from [get_pins -of_objects $out_clk_pad -filter "name == c2p"] \
  -to [get_pins -of_objects $out_clk_pad -filter "name == pad"] -max
set dcalc [sta::redirect_string_end]
set pad_delay 0
foreach {match value} [regexp -all -inline {Delay = ([0-9.]+)} $dcalc] {
  set pad_delay [expr {max($pad_delay, $value)}]
}
if {$pad_delay <= 0} {
  error "no delay found for the out_clk pad"
}
puts "out_clk pad delay $pad_delay ns, taken as its source latency"
set_clock_latency -source $pad_delay [get_clocks out_clk]

# first placement gives the registers their places for the chains
global_placement -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] scan_stitch.tcl]

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
repair_design

# The timing-driven placement leaves long paths, such as rst_n to the far
# receivers, as chains of small buffers; a setup repair here brings them back
# to a plain buffered wire before the clock tree.
repair_timing -setup
detailed_placement
check_placement

# Spares are fixed from here on: the clock tree, repair and routing leave them
# where the legalizer put them.
set spares [find_inst ${spare_prefix}*]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
source [file join [file dirname [info script]] spare_report.tcl]

# supply pins of the cells added since the power grid
global_connect

save_stage 5_place

# the netlist for the equivalence check, without the ring's bond pads and fillers
write_verilog -remove_cells [concat $bondpad_master $io_fillers] [file join $out_dir 5_place.v]

# reports
set report [file join $out_dir 5_place.rpt]
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Every endpoint must be constrained. The forwarded clock's own port is the
# source of the generated clock out_clk and has no data check by nature.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
puts $unconstrained_text
set clock_ports {out_clk}
set unconstrained {}
foreach line [split $unconstrained_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || $name in $clock_ports} {
    continue
  }
  lappend unconstrained $name
}
set constrained [check_setup -verbose -generated_clocks -loops]

# The spare flip-flops have their clock pins tied low, and no other register
# may be without a clock.
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_text [sta::redirect_string_end]
set unclocked {}
foreach line [split $unclocked_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || [string match "${spare_prefix}*/CLK" $name]} {
    continue
  }
  lappend unclocked $name
}

global_route -allow_congestion -verbose

if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] unclocked register pins: [lrange $unclocked 0 9]"
}
if {!$constrained} {
  error "the constraints leave clocks unlinked or loops uncut"
}
