source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) w]

proc result {line} {
  puts $::report $line
  puts $line
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

# clock-path slew limits, recorded as the constraints set them
set slew_limits [dict create]
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lsearch -inline -regexp $args {^[0-9.]+$}]
    foreach object [lindex $args end] {
      dict set ::slew_limits [get_full_name $object] $value
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
read_sdc $::env(CLOCK_SDC)
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires extracted
} else {
  source $rc_script
  estimate_parasitics -placement
  set wires estimated
}

# The tree is judged without the derates of the constraints, which the timing checks apply on
# top of it.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# clock network of each clock: every pin that carries it, from its sources
proc carries {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_full_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

# cell inputs and output ports on a net
proc loads_of {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction eq "output" : $direction eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

set largest_fanout 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set network($name) {}
  set queue [get_property $clock sources]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set key [get_full_name $pin]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    lappend network($name) $pin
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet $key]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [loads_of $net]
    set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
    foreach load $loads {
      if {![carries $load $name]} {
        continue
      }
      lappend network($name) $load
      dict set seen [get_full_name $load] 1
      set inst [get_cells -quiet -of_objects $load]
      if {$inst eq ""} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        if {[carries $output $name]} {
          lappend queue $output
        }
      }
    }
  }
}

# A leaf cluster of the tree drives at most eight sinks, so a clock net with many more loads
# means that no tree has been built yet.
if {$largest_fanout > 32} {
  result "TREE none $largest_fanout $wires"
} else {
  result "TREE built $largest_fanout $wires"
}

# insertion and skew over register and macro clock pins, at the rising edge of each clock,
# which lies at time 0
set sinks [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]]
foreach clock [all_clocks] {
  set latest([get_full_name $clock]) {}
  set early([get_full_name $clock]) {}
}

# A level may clock some macros early by design (early_clock_groups in its
# settings: macro instance, then the registers its lead is taken against).
# Their pins leave the skew and are judged by their lead over the registers
# that take their read data.
if {![info exists early_clock_groups]} {
  set early_clock_groups {}
}
proc early_sink {pin} {
  foreach {macro reference} $::early_clock_groups {
    if {[string match $macro/* $pin]} {
      return 1
    }
  }
  return 0
}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no arrival at [get_full_name $pin]"
  }
  set arrival [expr {[$path arrival] * 1e9}]
  set name [get_full_name $pin]
  set arrival_of($name) $arrival
  if {[early_sink $name]} {
    lappend early([get_full_name [lindex $clocks 0]]) [list $arrival $name]
  } else {
    lappend latest([get_full_name [lindex $clocks 0]]) [list $arrival $name]
  }
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set arrivals [lsort -real -index 0 $latest($name)]
  if {[llength $arrivals] == 0} {
    result "CLOCK $name sinks 0"
    continue
  }
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  result [format "CLOCK %s sinks %d insertion %.3f skew %.3f earliest %s latest %s" \
    $name [llength $arrivals] $last [expr {$last - $first}] $first_pin $last_pin]
}

# lead of each early macro pin over the earliest of its reference registers,
# and the whole spread of its clock with the early pins in it
foreach {macro reference} $early_clock_groups {
  set references {}
  foreach name [array names arrival_of $reference] {
    lappend references [list $arrival_of($name) $name]
  }
  if {[llength $references] == 0} {
    error "no clock pin of a register matches $reference"
  }
  lassign [lindex [lsort -real -index 0 $references] 0] reference_arrival reference_pin
  set pins [array names arrival_of $macro/*]
  if {[llength $pins] == 0} {
    error "no clock pin of $macro"
  }
  foreach pin [lsort $pins] {
    result [format "EARLY %s arrival %.3f lead %.3f over %s" $pin $arrival_of($pin) \
      [expr {$reference_arrival - $arrival_of($pin)}] $reference_pin]
  }
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[llength $early($name)] == 0} {
    continue
  }
  set arrivals [lsort -real -index 0 [concat $latest($name) $early($name)]]
  result [format "SPREAD %s sinks %d skew %.3f" $name [llength $arrivals] \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}

# slew on every pin of the tree, where the constraints limit it
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![dict exists $slew_limits $name]} {
    result "SLEW $name unlimited"
    continue
  }
  set limit [dict get $slew_limits $name]
  set worst 0.0
  set worst_pin none
  set over 0
  foreach pin $network($name) {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result [format "SLEW %s limit %.3f pins %d worst %.3f at %s over %d" \
    $name $limit [llength $network($name)] $worst $worst_pin $over]
}

result END
close $report
