proc load_views {name} {
  read_db [file join $::out_dir $name.odb]
  foreach corner $::timing_corners {
    foreach lib $::corner_libs($corner) {
      read_liberty $lib
    }
  }
}

# the SDC of each mode, from MODE_SDCS as mode:file pairs
proc mode_sdc {mode} {
  foreach pair $::env(MODE_SDCS) {
    lassign [split $pair :] name file
    if {$name eq $mode} {
      return $file
    }
  }
  error "MODE_SDCS names no SDC for mode $mode"
}

# An object query that finds nothing stops the stage, so that no constraint
# of the SDC is lost silently.
proc read_constraints {mode} {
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
  set status [catch {read_sdc -mode $mode [mode_sdc $mode]} message]
  foreach command $queries {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$status} {
    error $message
  }
}

# One scene for each mode and corner, named mode_corner. A mode read again
# after the tree keeps its scenes.
set modes_read {}
proc read_modes {modes} {
  foreach mode $modes {
    read_constraints $mode
    if {$mode ni $::modes_read} {
      foreach corner $::timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
      }
      lappend ::modes_read $mode
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# worst and total slack of each scene, one line each
proc timing_summary {} {
  set lines {}
  foreach scene [get_scenes] {
    lappend lines [format "%-10s setup %7s ns tns %9s ns  hold %7s ns tns %9s ns" [get_name $scene] \
      [ns [sta::worst_slack_scene $scene max]] [ns [sta::total_negative_slack_scene_cmd $scene max]] \
      [ns [sta::worst_slack_scene $scene min]] [ns [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return [join $lines \n]
}

# a clock pin of a macro that the level clocks early by design
proc early_clock_pin {pin} {
  foreach {macro reference} $::early_clock_groups {
    if {[string match $macro/* $pin]} {
      return 1
    }
  }
  return 0
}

# Clock arrival at every register and macro clock pin, midway between the
# early and the late arrival, as {clock {pin latency}} for one scene. Clock
# gates and the registers that make generated clocks count as part of the
# tree, not as sinks. The early macros' pins are left out unless asked for,
# and clock_leads gives their lead.
proc clock_arrivals {scene {with_early 0}} {
  set tree_cells {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        foreach pin [get_fanin -to $source -flat -startpoints_only] {
          if {![get_property $pin is_port]} {
            lappend tree_cells [get_full_name [get_property $pin instance]]
          }
        }
      }
    }
  }
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set in_tree [expr {[get_full_name $cell] in $tree_cells}]
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set in_tree 1
      }
    }
    if {$in_tree || (!$with_early && [early_clock_pin [get_full_name $pin]])} {
      continue
    }
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set found $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# clk arrival at one pin, midway between the early and the late arrival
proc clock_midpoint {scene pin} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# insertion and skew of each clock, over registers and macro clock pins
proc clock_summary {scene} {
  set block [ord::get_db_block]
  set lines [list [format "%-10s %6s %6s %7s %7s %7s %7s" clock pins macros min mean max skew]]
  dict for {clock pins} [clock_arrivals $scene] {
    set values [dict values $pins]
    set macros 0
    foreach pin [dict keys $pins] {
      set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-10s %6d %6d %7.3f %7.3f %7.3f %7.3f" $clock [llength $values] $macros \
      $least [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most [expr {$most - $least}]]
  }
  return [join $lines \n]
}

# Lead of each early macro's clock pins over the registers that take its
# read data (early_clock_groups), against the earliest and the latest of them,
# and the spread of clk with the early pins in it.
proc clock_leads {scene} {
  set arrivals [dict get [clock_arrivals $scene 1] clk]
  set lines {}
  foreach {macro reference} $::early_clock_groups {
    set references [dict values [dict filter $arrivals key $reference]]
    set pins [dict filter $arrivals key $macro/*]
    if {[llength $references] == 0 || [dict size $pins] == 0} {
      error "no clk arrival at $macro or at $reference"
    }
    set earliest [tcl::mathfunc::min {*}$references]
    set latest [tcl::mathfunc::max {*}$references]
    dict for {pin arrival} $pins {
      lappend lines [format "%-50s %6.3f ns, lead %.3f to %.3f ns over %d registers" $pin $arrival \
        [expr {$earliest - $arrival}] [expr {$latest - $arrival}] [llength $references]]
    }
  }
  set values [dict values $arrivals]
  lappend lines [format "clk spread with the early pins %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return [join $lines \n]
}

# Settings of the router's own, from the folder that HOOKS names. Without
# HOOKS the stages run on plain OpenROAD commands alone.
proc run_hook {name} {
  if {![info exists ::env(HOOKS)]} {
    return
  }
  set file [file join $::env(HOOKS) $name.tcl]
  if {![file exists $file]} {
    error "hook $file is missing"
  }
  uplevel #0 [list source $file]
}

# Design rule repair on the nets that case analysis holds constant. The timer
# gives such a net no slew, so a plain repair passes over test_mode and its
# loads, which then ramp for nanoseconds on the routed chip. The constants are
# lifted for one repair and the constraints read again after it.
proc repair_static_nets {args} {
  foreach mode $::modes_read {
    set_mode $mode
    foreach port [list $::test_mode_port $::scan_enable_port] {
      unset_case_analysis [get_ports $port]
    }
  }
  set_mode [lindex $::modes_read 0]
  repair_design {*}$args
  read_modes $::modes_read
}
