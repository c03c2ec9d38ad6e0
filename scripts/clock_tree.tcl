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

set_propagated_clock [all_clocks]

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

# parent of each pin of a network, for the common path of two sinks, which
# ends at a register's data pin
set register_data [dict create]
foreach pin [all_registers -data_pins] {
  dict set register_data [get_full_name $pin] 1
}
set largest_fanout 0
set reconvergent {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set network($name) {}
  set parents($name) [dict create]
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
    if {![dict exists $parents($name) $key]} {
      dict set parents($name) $key {}
    }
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
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} {
        lappend reconvergent $name:$load_name
        continue
      }
      lappend network($name) $load
      dict set seen $load_name 1
      dict set parents($name) $load_name $key
      set inst [get_cells -quiet -of_objects $load]
      if {$inst eq "" || [dict exists $register_data $load_name]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        if {[carries $output $name]} {
          set output_name [get_full_name $output]
          if {[dict exists $parents($name) $output_name]} {
            lappend reconvergent $name:$output_name
          } else {
            dict set parents($name) $output_name $load_name
          }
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

# branches of each pin
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set children($name) [dict create]
  dict for {pin above} $parents($name) {
    if {$above ne ""} {
      dict lappend children($name) $above $pin
    }
  }
}

proc arrival_at {pin edge side {required 1}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    if {$required} {
      error "no arrival at [get_full_name $pin]"
    }
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# insertion and skew over register and macro clock pins, at the rising edge of each clock,
# which lies at time 0, with the derates of the constraints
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
  set arrival [arrival_at $pin rise max]
  set name [get_full_name $pin]
  set arrival_of($name) $arrival
  set early_arrival_of($name) [arrival_at $pin rise min]
  if {[early_sink $name]} {
    lappend early([get_full_name [lindex $clocks 0]]) [list $arrival $name]
  } else {
    lappend latest([get_full_name [lindex $clocks 0]]) [list $arrival $name]
  }
}

# The skew of two sinks is the late arrival of one less the early arrival of the
# other, less the late and early difference on their common path, as a timing path
# between them sees it. Over every pair, it is found at each pin of the network from
# the latest and earliest sinks below each of its branches.
proc common_credit {pin} {
  set credit {}
  foreach edge {rise fall} {
    set late [arrival_at $pin $edge max 0]
    set early [arrival_at $pin $edge min 0]
    if {$late ne "" && $early ne ""} {
      lappend credit [expr {$late - $early}]
    }
  }
  if {[llength $credit] == 0} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$credit]
}

set ambiguous {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set arrivals [lsort -real -index 0 $latest($name)]
  if {[llength $arrivals] == 0} {
    result "CLOCK $name sinks 0"
    continue
  }
  lassign [lindex $arrivals end] last last_pin
  foreach entry $arrivals {
    if {![dict exists $parents($name) [lindex $entry 1]]} {
      error "[lindex $entry 1] is outside the traced network of $name"
    }
  }

  # latest and earliest sink below each pin, from the sinks up
  set below [dict create]
  foreach entry $arrivals {
    set sink [lindex $entry 1]
    dict set below $sink [list [list $arrival_of($sink) $sink] [list $early_arrival_of($sink) $sink]]
  }
  set skew 0.0
  set skew_pair [list $last_pin $last_pin]
  foreach pin [lreverse $network($name)] {
    set key [get_full_name $pin]
    set branches {}
    set branch_pins {}
    if {[dict exists $children($name) $key]} {
      set branch_pins [dict get $children($name) $key]
    }
    foreach child $branch_pins {
      if {[dict exists $below $child]} {
        lappend branches [dict get $below $child]
      }
    }
    if {[dict exists $below $key] && [llength $branches] > 0} {
      lappend branches [dict get $below $key]
    }
    if {[llength $branches] < 2} {
      if {[llength $branches] == 1} {
        dict set below $key [lindex $branches 0]
      }
      continue
    }
    set credit [common_credit $pin]
    set lates [lsort -real -decreasing -index {0 0} $branches]
    set earlies [lsort -real -index {1 0} $branches]
    foreach late_branch [lrange $lates 0 1] {
      foreach early_branch [lrange $earlies 0 1] {
        if {$late_branch eq $early_branch} {
          continue
        }
        set value [expr {[lindex $late_branch 0 0] - [lindex $early_branch 1 0] - $credit}]
        if {$value > $skew} {
          set skew $value
          set skew_pair [list [lindex $early_branch 1 1] [lindex $late_branch 0 1]]
        }
      }
    }
    dict set below $key [list [lindex $lates 0 0] [lindex $earlies 0 1]]
  }
  set roots 0
  dict for {pin above} $parents($name) {
    if {$above eq "" && [dict exists $below $pin]} {
      incr roots
    }
  }
  if {$roots != 1} {
    error "$name has sinks below $roots sources"
  }

  # A pin reached by a second route, such as the clock taken as data into the
  # logic of its data loads, matters only with sinks below it.
  foreach entry $reconvergent {
    set pin [string range $entry [string length $name:] end]
    if {[string equal -length [string length $name:] $entry $name:] && [dict exists $below $pin]} {
      lappend ambiguous $entry
    }
  }
  result [format "CLOCK %s sinks %d insertion %.3f skew %.3f earliest %s latest %s" \
    $name [llength $arrivals] $last $skew {*}$skew_pair]
  result [format "INSERTION %s %.3f at %s" $name $last $last_pin]
}
result "RECONVERGENT [llength $ambiguous] [lindex $ambiguous 0]"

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
