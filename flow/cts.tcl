source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_views 5_place
read_modes func
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]
run_hook repair

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every root gate at the centre of the registers and macros behind it. A gate
# that clocks macros alone stands at their clock pins, on the pin side.
foreach name $root_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "root gate $name is missing"
  }
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set at_pins 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set at_pins 0
    }
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm $loads {
    if {$at_pins} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [centre [$iterm getInst]] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
  puts [format "root gate %s at (%.1f %.1f) for %d sinks" $name [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] $count]
}

# The divider's output reaches the divided clock and the forwarded clock
# through buffers and inverters, and also feeds logic and a scan input. Those
# data loads are parted off behind a buffer of their own, so that the tree
# leaves them alone and hold repair can delay them.
lassign $divided_clock_pin name pin
set net [[[$block findInst $name] findITerm $pin] getNet]
set inversions 0
while {1} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set cell [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName] -> kind]} {
    break
  }
  if {$kind eq "inv"} {
    incr inversions
  }
  set net [[$cell findITerm A] getNet]
}
if {[$cell findITerm CLK] eq "NULL"} {
  error "no divider register behind $name/$pin"
}
set divider [$cell getName]
puts "divider $divider"

# A level that sets divided_clock_at_registers has the mux stand at the
# centre of the registers on its clock. Placement can pull it toward the
# divider's data loads, and the wire from there to the output registers
# then hangs on the mux.
if {$divided_clock_at_registers} {
  set mux [$block findInst $name]
  set output [lindex [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $mux setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $mux setPlacementStatus PLACED
  puts [format "divided clock mux at (%.1f %.1f) for %d registers" [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] $count]
}

# The divider's output wire adds to clk_div2's insertion, so the divider
# stands beside the mux that its clock leaves by. Both are held there once
# legal, or the repairs move the divider back toward its data loads.
lassign [centre [$block findInst $name]] x y
$cell setLocation $x $y
$cell setPlacementStatus PLACED
set divided_clock_cells [list $cell [$block findInst $name]]

# With the mux moved, the cell that drives the out_clk pad goes beside the
# divider as well, so that the forwarded clock leaves from the divider's place
# and its own wire to the pad stays in its path, as at the base. Left at the
# pad, it gave out_clk a sharp edge into the pad and a clock 0.2 ns earlier.
if {$divided_clock_at_registers} {
  set forward [lindex [lmap iterm [[pad_net out_clk c2p] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  $forward setLocation $x $y
  $forward setPlacementStatus PLACED
  lappend divided_clock_cells $forward
  puts "forwarded clock: [$forward getName] beside the divider"
}

set queue [list [[$cell findITerm Q] getNet]]
set parted 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set data {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend queue [[$load findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]] getNet]
    } elseif {[$load getName] ne $name && ![string match sg13g2_IOPad* $master]} {
      lappend data [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $data] > 0} {
    insert_buffer -buffer_cell $divider_data_buffer -load_pins $data \
      -buffer_name divider_data -net_name divider_data
    incr parted [llength $data]
  }
}
puts "divider: $parted data loads parted off"

# A delay cell between the forwarded clock's driver and its pad moves out_clk
# later against the output registers, which take the divided clock through
# the mux and two buffer stages. The output ports' hold has ns to spare.
if {$forward_clock_delay ne ""} {
  set pad [pad_inst out_clk]
  set forward [lindex [lmap iterm [[pad_net out_clk c2p] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  lassign [centre $forward] forward_x forward_y
  set delay [insert_buffer -buffer_cell $forward_clock_delay -load_pins [get_pins [$pad getName]/c2p] \
    -location [list [um $forward_x] [um $forward_y]] -buffer_name out_clk_delay -net_name out_clk_delay]
  set_dont_touch $delay
  puts "forwarded clock: [get_name $delay] $forward_clock_delay in front of the pad"
}

# The buffers and inverters that placement left between the divider and the
# divided clock's mux add to its insertion, so an even chain is bypassed.
if {$inversions % 2 == 0} {
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [[$cell findITerm Q] getNet]
  puts "divider: $name/$pin on the divider output, past $inversions inverters"
}

# Root buffers on the way from the clk pad to the centre of the core. Left
# to itself the tree builder puts its first buffer more than 1,000 um from the
# pad, on an unbuffered wire. Each buffer goes in right behind the pad, so the
# one farthest from it comes first.
set pad_net [[[pad_inst clk] findITerm p2c] getNet]
set core [$block getCoreArea]
lassign [centre [pad_inst clk]] start_x start_y
set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]
set length [expr {hypot($end_x - $start_x, $end_y - $start_y)}]
set trunk {}
for {set step $trunk_buffers} {$step >= 1} {incr step -1} {
  set share [expr {$step * [dbu $trunk_step] / $length}]
  set x [um [expr {round($start_x + $share * ($end_x - $start_x))}]]
  set y [um [expr {round($start_y + $share * ($end_y - $start_y))}]]
  lappend trunk [insert_buffer -buffer_cell $trunk_master -net $pad_net -location [list $x $y] \
    -buffer_name clk_trunk -net_name clk_trunk]
}
foreach buffer $trunk {
  set_dont_touch $buffer
}
puts "trunk: [llength $trunk] buffers, [format %.0f [expr {$trunk_buffers * $trunk_step}]] um toward the centre"
detailed_placement
foreach inst $divided_clock_cells {
  $inst setPlacementStatus FIRM
}

# The tree builder follows clk through the test input of each test clock mux
# and would balance the adc and output registers as sinks of clk, and it
# balances the branch of an early gate as well. Those inputs are taken off
# for the build and joined to the clk tree afterwards.
set taken_off [concat $test_clock_muxes $early_clock_gates]
foreach {name pin source} $taken_off {
  [[$block findInst $name] findITerm $pin] disconnect
}
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew -no_gate_clones
foreach {name pin source} $taken_off {
  if {$source eq "trunk"} {
    set net [[[$block findInst [get_name [lindex $trunk 0]]] findITerm X] getNet]
  } else {
    set net [[[$block findInst $source] findITerm CLK] getNet]
  }
  [[$block findInst $name] findITerm $pin] connect $net
  puts "$name/$pin on [$net getName]"
}
report_cts -out_file [file join $out_dir 6_cts_tree.rpt]

# The tree builder roots clk_div2 in buffers of its own behind the divider,
# which the mux does not need; the mux input goes back onto the divider.
lassign $divided_clock_pin name pin
set mux_input [[$block findInst $name] findITerm $pin]
set divider_output [[[$block findInst $divider] findITerm Q] getNet]
set net [$mux_input getNet]
set passed {}
while {$net ne $divider_output} {
  set root [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$root eq "" || ![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    error "$name/$pin is not behind the divider through buffers alone"
  }
  lappend passed [$root getName]
  set net [[$root findITerm A] getNet]
}
if {[llength $passed] > 0} {
  $mux_input disconnect
  $mux_input connect $divider_output
  puts "$name/$pin on the divider output, past [join $passed {, }]"

  # the first of those buffers now drives data alone, from beside the divider
  set first [$block findInst [lindex $passed end]]
  $first setLocation {*}[[$block findInst $divider] getLocation]
  $first setPlacementStatus PLACED
}

# The output registers on clk_div2 launch against the forwarded clock, which
# leaves the divider without the tree, so every buffer stage in front of them
# costs the output port its delay. A root buffer that drives only one other
# buffer is taken out of the tree.
set net [[[$block findInst $name] findITerm X] getNet]
while {1} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    break
  }
  set root_output [[$root findITerm X] getNet]
  set next [lmap iterm [$root_output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $next] != 1 || ![string match sg13g2_buf_* [[[[lindex $next 0] getInst] getMaster] getName]]} {
    break
  }
  [lindex $next 0] disconnect
  [lindex $next 0] connect $net
  puts "clk_div2: root buffer [$root getName] taken out"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_output
}

# The receivers' fences keep every other cell out of the escape strips, so
# the adc clock muxes and the tree builder's buffers of the receivers' clocks
# stand inside the macro row, and each such clock crosses the row twice. A
# buffer or clock mux whose loads all lie in one fence joins that fence at the
# centre of its loads, the leaves first.
set clock_muxes [lmap {name pin source} $test_clock_muxes {set name}]
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || !([string match clkbuf_* [$inst getName]] || [$inst getName] in $clock_muxes)} {
      continue
    }
    set group NULL
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_group [[$iterm getInst] getGroup]
      if {$load_group eq "NULL" || ($group ne "NULL" && $load_group ne $group)} {
        set group NULL
        break
      }
      set group $load_group
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$group ne "NULL"} {
      $group addInst $inst
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      incr joined
      set changed 1
    }
  }
}
detailed_placement
puts "receiver clock cells joined to their fences: $joined"

# The tree builder gives most registers in a fence a leaf buffer of their
# own, placed and sized for the way round the macro row. Once the leaves
# stand in the fence, a level that names fence_leaf_master has such siblings
# of one net share the first of them, made that master.
if {$fence_leaf_master ne ""} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    dict lappend leaves [list [[[$inst findITerm A] getNet] getName] [[$inst getGroup] getName]] $inst
  }
  set removed 0
  dict for {key siblings} $leaves {
    set keeper [lindex $siblings 0]
    replace_cell [get_cells [$keeper getName]] $fence_leaf_master
    set net [[$keeper findITerm X] getNet]
    foreach leaf [lrange $siblings 1 end] {
      set output [[$leaf findITerm X] getNet]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      odb::dbInst_destroy $leaf
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $output
      incr removed
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $keeper setPlacementStatus PLACED
  }
  detailed_placement
  puts "fenced leaves: [dict size $leaves] $fence_leaf_master for $removed buffers taken out"
}


# the constraints again, now on the built tree, and the shift mode, whose
# divided clock on the divider register the tree builder cannot take
set ::clock_tree_built 1
read_modes $repair_modes
estimate_parasitics -placement
puts "after the tree\n[timing_summary]"

# The tree builder clocks the divider about 1 ns ahead of the other clk
# registers, and in shift the output registers, which take clk through the
# test input of the output mux, half a ns ahead. Both count as clk skew. Delay
# cells go in front of each of those two pins, longest first and a shorter
# one where it overshoots, until the registers behind it arrive within the
# tolerance short of the earliest other clk register at the slow corner. They
# stop short rather than beyond it, because every ns in front of the divider
# adds to the divided clock's insertion.
proc delay_clock_pin {pin sinks scene target} {
  set name [get_full_name $pin]
  lassign [centre [$::block findInst [get_full_name [get_property $pin instance]]]] x y
  set arrival [tcl::mathfunc::min {*}[lmap sink $sinks {clock_midpoint $scene $sink}]]
  puts [format "%s: %.3f ns in %s, target %.3f ns" $name $arrival $scene $target]
  set count 0
  set delays {}
  while {$arrival < $target - $::clock_delay_tolerance} {
    if {$count == $::clock_delay_limit} {
      error "$name still at $arrival ns after $count delay cells"
    }
    set masters $::clock_delay_cells
    set delay [insert_buffer -buffer_cell [lindex $masters 0] -load_pins $pin \
      -location [list [um $x] [um $y]] -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::min {*}[lmap sink $sinks {clock_midpoint $scene $sink}]]
    while {$arrival > $target && [llength $masters] > 1} {
      set masters [lrange $masters 1 end]
      replace_cell $delay [lindex $masters 0]
      estimate_parasitics -placement
      set arrival [tcl::mathfunc::min {*}[lmap sink $sinks {clock_midpoint $scene $sink}]]
    }
    set_dont_touch $delay
    incr count
    lappend delays $delay
    puts [format "  %s %s, %.3f ns" [get_name $delay] [lindex $masters 0] $arrival]
  }
  return $delays
}

set arrivals [clock_arrivals func_slow]
set earliest [tcl::mathfunc::min {*}[dict values [dict get $arrivals clk]]]
set divider_target $earliest
if {$divider_aim eq "lead"} {
  set latest [tcl::mathfunc::max {*}[dict values [dict get $arrivals clk]]]
  set divider_target [expr {min($earliest, $latest - $divider_lead + $clock_delay_tolerance)}]
}
set divider_clock [get_pins $divider/CLK]
delay_clock_pin $divider_clock [list $divider_clock] func_slow $divider_target
set output_registers [get_pins [dict keys [dict get $arrivals clk_div2]]]
foreach {name pin source} $test_clock_muxes {
  if {$name eq [lindex $divided_clock_pin 0]} {
    delay_clock_pin [get_pins $name/$pin] $output_registers shift_slow $earliest
  }
}

# In shift the trunk clocks the registers behind a test clock mux well ahead
# of the lanes. A level that lists the mux in test_clock_delays has delay
# cells put in front of its test input until the earliest of those registers
# stays no more than test_clock_lead ahead of the latest clk register. The
# delay cells join the mux's fence.
set latest [tcl::mathfunc::max {*}[dict values [dict get $arrivals clk]]]
foreach {name pin source} $test_clock_muxes {
  if {$name ni $test_clock_delays} {
    continue
  }
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  sta::with_output_to_variable text [list report_arrival -scene func_slow $output]
  if {![regexp {\((\S+) \^\) r} $text -> clock] || ![dict exists $arrivals $clock]} {
    error "no registers behind $name in func_slow"
  }
  set delays [delay_clock_pin [get_pins $name/$pin] [get_pins [dict keys [dict get $arrivals $clock]]] \
    shift_slow [expr {$latest - $test_clock_lead + $clock_delay_tolerance}]]
  set group [[$block findInst $name] getGroup]
  foreach delay $delays {
    if {$group ne "NULL"} {
      $group addInst [$block findInst [get_name $delay]]
    }
  }
}

repair_static_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
puts "after repair\n[timing_summary]"

save_stage 6_cts

# reports
set report [open [file join $out_dir 6_cts.rpt] w]
estimate_parasitics -placement
puts $report [timing_summary]
foreach corner $timing_corners {
  puts $report "\nclock arrival at the $corner corner (ns)\n[clock_summary func_$corner]"
}
if {[llength $early_clock_groups] > 0} {
  set leads [clock_leads func_slow]
  puts "early macros at the slow corner\n$leads"
  puts $report "\nearly macros at the slow corner, lead window $early_clock_lead ns\n$leads"
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 5 -format end >> [file join $out_dir 6_cts.rpt]
report_checks -path_delay min -group_path_count 5 -format end >> [file join $out_dir 6_cts.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> [file join $out_dir 6_cts.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $out_dir 6_cts.rpt]
