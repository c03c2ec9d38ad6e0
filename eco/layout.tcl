# Lane drop bits on the spare cells of the base's routed database. No cell is
# added, removed or moved: spares are taken off their ties and wired in, and
# only the nets whose pins changed are routed again.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set timing_corners slow
read_db $::env(BASE_ODB)
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes $repair_modes
source $rc_script
# The base's layer range: a narrower one makes the global router take up
# every net whose route leaves it, not only the touched ones.
set_routing_layers -signal $signal_layers
set_thread_count $route_threads
read_guides $::env(BASE_GUIDES)
set report [open [file join $out_dir eco.rpt] w]

# names as the RTL writes them, without the database's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [plain [$inst getName]]
    if {[string first "$name\$" $plain] == 0 || $plain eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}
# the net above a buffer tree, where the first cell that is not a buffer drives
proc tree_root {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
}
# every net of the buffer tree below net, net included
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      lappend nets {*}[tree_nets [pin_net [$iterm getInst] X]]
    }
  }
  return $nets
}
# the net of a tree whose loads lie nearest a point
proc nearest_tree_net {net point} {
  set best {}
  foreach candidate [tree_nets $net] {
    foreach iterm [loads $candidate] {
      set d [distance [center [$iterm getInst]] $point]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $candidate $d]
      }
    }
  }
  return [lindex $best 0]
}

# spares: a free one has its output on no net
set spare_outputs {dff Q nand2 Y nor2 Y and2 X or2 X inv Y xor2 X mux2 X buf X delay X}
set used {}
proc take_spare {kind point} {
  set best {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${::spare_prefix}g\\d+_${kind}_\\d+\$" [$inst getName]] || [$inst getName] in $::used} {
      continue
    }
    if {[[$inst findITerm [dict get $::spare_outputs $kind]] getNet] ne "NULL"} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $inst $d]
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  lappend ::used [[lindex $best 0] getName]
  return [lindex $best 0]
}

# A spare and its tie are held from change in the base; the hold is lifted
# for the rewiring only.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    if {[string match ${::spare_prefix}* [$old getName]]} {
      $old setDoNotTouch 1
    }
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  if {[llength [loads $net]] > $::fanout_limit} {
    error "[$net getName] would drive [llength [loads $net]] loads, over the fanout limit of $::fanout_limit"
  }
}

# Wire a spare: inputs from the tie onto the given nets, the output onto a new
# net of the given name, or an existing net.
set touched {}
proc wire_spare {kind point inputs output {existing 0}} {
  set inst [take_spare $kind $point]
  foreach {pin net} $inputs {
    rewire [$inst findITerm $pin] $net
  }
  if {$existing} {
    set net $output
  } else {
    set net [odb::dbNet_create $::block $output]
  }
  [$inst findITerm [dict get $::spare_outputs $kind]] connect $net
  lappend ::touched $net
  puts $::report [format "%-40s %-22s at (%.1f %.1f)" [$inst getName] [[$inst getMaster] getName] {*}[center $inst]]
  return $net
}

# registers and nets of the base that the change reads
set assembler u_core.u_frame.u_assembler
set state_0 [register $assembler.state\[0\]]
set state_1 [register $assembler.state\[1\]]
set running_q [register u_core.u_frame.running_q]
set count_gate [lindex [find_inst *u_assembler.u_count_gate.u_cell] 0]
set gate_open [pin_net $count_gate SCE]

# The base forms each header bit from its hit bit in the gates that the CRC
# tree and the write stage read, where the header state masks the hit bit.
# Each such gate is a NAND or an AND-OR-invert whose output goes low when the
# hit bit's term is true, so the change forces that output low while the
# header is written and the lane's flag is set. Synthesis may form a bit in
# one gate for both readers or in one gate each; the scan path of a hit
# register (the next scan input, a lockup latch) is left as it is.
set header_gates {}
foreach lane {0 1 2 3} {
  set bit [expr {16 + $lane}]
  set hit_net [pin_net [register $assembler.hold_hit\[$bit\]] Q]
  set gates {}
  foreach iterm [loads $hit_net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_lockup_* [$inst getName]]} {
      continue
    }
    if {![regexp {^sg13g2_(nand[234]|a[0-9]+oi)_} [[$inst getMaster] getName]]} {
      error "hold_hit\[$bit\] feeds [$inst getName], a [[$inst getMaster] getName], where a NAND or AND-OR-invert was expected"
    }
    lappend gates $inst
  }
  if {[llength $gates] == 0} {
    error "hold_hit\[$bit\] feeds no header gate"
  }
  foreach gate $gates {
    lappend header_gates [list $lane $gate]
  }
  puts $report "header bit $bit: [llength $gates] gates, [join [lmap gate $gates {$gate getName}] {, }]"
}
set sum_x 0.0
set sum_y 0.0
foreach pair $header_gates {
  lassign [center [lindex $pair 1]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set anchor [list [expr {$sum_x / [llength $header_gates]}] [expr {$sum_y / [llength $header_gates]}]]
puts $report [format "header gates centered at (%.1f %.1f) um" {*}$anchor]

# header state, header written, run start and clear
# Header state. Where the base already forms not-header in a NAND2B of
# state[0] and state[1] (state[1] on A_N) whose output has room, one inverter
# on it gives the header state, and the state registers' outputs, which may
# be at the fanout limit, take no load.
set not_header {}
foreach iterm [loads [pin_net $state_1 Q]] {
  set gate [$iterm getInst]
  if {[regexp {^sg13g2_nand2b_} [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "A_N" &&
      [pin_net $gate B] eq [pin_net $state_0 Q] && [llength [loads [pin_net $gate Y]]] < $fanout_limit} {
    set not_header [pin_net $gate Y]
    break
  }
}
if {$not_header ne ""} {
  set header_state [wire_spare inv $anchor [list A $not_header] eco1_header_state]
  puts $report "header state: the inverse of [$not_header getName]"
} else {
  set state_1_low [wire_spare inv $anchor [list A [pin_net $state_1 Q]] eco1_state_1_n]
  set header_state [wire_spare and2 $anchor [list A [pin_net $state_0 Q] B $state_1_low] eco1_header_state]
}
set not_written [wire_spare nand2 $anchor [list A $header_state B [pin_net $state_1 D]] eco1_header_not_written]
# The run start gates sit at the running register, whose input net is a short
# one of the readout unit's; a load far out on it would slow that unit's paths.
set running_point [center $running_q]
set running_q_low [wire_spare inv $running_point [list A [pin_net $running_q Q]] eco1_running_q_n]
set run_start [wire_spare and2 $running_point [list A [pin_net $running_q D] B $running_q_low] eco1_run_start]
set clear [wire_spare or2 $anchor [list A $run_start B $gate_open] eco1_flag_clear]

# flags and their next values
set lanes {a b c d}
foreach lane {0 1 2 3} {
  set flop [take_spare dff $anchor]
  set flag [odb::dbNet_create $block "$assembler.lane_dropped\[$lane\]"]
  [$flop findITerm Q] connect $flag
  lappend touched $flag
  set drop_net [nearest_tree_net [pin_net [register u_core.u_lane_[lindex $lanes $lane].drop] Q] [center $flop]]
  set kept [wire_spare and2 [center $flop] [list A $flag B $not_written] eco1_flag_kept_$lane]
  set any [wire_spare nor2 [center $flop] [list A $drop_net B $kept] eco1_flag_any_n_$lane]
  set next [wire_spare nor2 [center $flop] [list A $clear B $any] eco1_flag_next_$lane]
  rewire [$flop findITerm D] $next
  set flops($lane) $flop
  set flags($lane) $flag
  puts $report [format "%-40s %-22s at (%.1f %.1f), flag of lane %s" [$flop getName] [[$flop getMaster] getName] \
    {*}[center $flop] [lindex $lanes $lane]]
}

# A net's source through buffers and inverters, and whether it is inverted
# there. Repair buffers may stand between the not-header net and its readers.
proc logic_source {net} {
  set inverted 0
  while {[set source [driver $net]] ne "NULL"} {
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      break
    }
    set net [pin_net [$source getInst] A]
    set inverted [expr {$kind eq "inv" ? !$inverted : $inverted}]
  }
  return [list $net $inverted]
}

# header bits: each header gate's loads move to an AND with the lane's flag NAND
proc output_of {inst} {
  return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}
foreach lane {0 1 2 3} {
  set gates [lmap pair $header_gates {expr {[lindex $pair 0] == $lane ? [lindex $pair 1] : [continue]}}]
  set flag_n [wire_spare nand2 [center [lindex $gates 0]] [list A $flags($lane) B $header_state] eco1_header_flag_n_$lane]

  # A NAND of the hit bit masks it with not-header on its other input. An
  # AND-OR-invert that merges the hit bit with another word leaves the mask to
  # the NOR that it feeds, whose other input is that not-header inverted,
  # through buffers or not; the NOR's mask is then lifted too while the flag
  # is written.
  set masks {}
  foreach gate $gates {
    if {[regexp {^sg13g2_nand2_} [[$gate getMaster] getName]]} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [pin_net $gate [[$iterm getMTerm] getName]] ne [pin_net [register $assembler.hold_hit\[[expr {16 + $lane}]\]] Q]} {
          lappend masks [logic_source [$iterm getNet]]
        }
      }
    }
  }
  set index 0
  foreach gate $gates {
    set output [output_of $gate]
    set bit_net [$output getNet]
    if {[regexp {^sg13g2_a[0-9]+oi_} [[$gate getMaster] getName]]} {
      set readers [loads $bit_net]
      set mask_pin {}
      if {[llength $readers] == 1 && [regexp {^sg13g2_nor2_} [[[[lindex $readers 0] getInst] getMaster] getName]]} {
        set nor [[lindex $readers 0] getInst]
        foreach iterm [$nor getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq $bit_net} {
            continue
          }
          lassign [logic_source [$iterm getNet]] root inverted
          foreach mask $masks {
            if {$root eq [lindex $mask 0] && $inverted != [lindex $mask 1]} {
              set mask_pin $iterm
            }
          }
        }
      }
      if {$mask_pin eq ""} {
        error "[$gate getName] feeds no NOR masked by the header state"
      }
      set header_net [$mask_pin getNet]
      rewire $mask_pin [odb::dbNet_create $block eco1_header_mask_${lane}_$index]
      wire_spare and2 [center $nor] [list A $header_net B $flag_n] [$mask_pin getNet] 1
      puts $report "header bit [expr {16 + $lane}]: mask of [$nor getName] lifted while the flag is written"
    }
    $output disconnect
    set base_bit [odb::dbNet_create $block eco1_header_base_n_${lane}_$index]
    $output connect $base_bit
    wire_spare and2 [center $gate] [list A $base_bit B $flag_n] $bit_net 1
    incr index
  }
}

# Clock and reset of the new flip-flops: a leaf of the branch that clocks
# state, and a last net of the tree that resets it, each with room under the
# fanout limit and nearest the flip-flop.
proc tree_choice {net point} {
  set best {}
  foreach candidate [tree_nets [tree_root $net]] {
    if {[driver $candidate] eq "NULL" || ![is_buffer [[driver $candidate] getInst]]} {
      continue
    }
    set sinks [loads $candidate]
    if {[llength $sinks] >= $::fanout_limit || [llength [lmap iterm $sinks {expr {[is_buffer [$iterm getInst]] ? 1 : [continue]}}]] > 0} {
      continue
    }
    set d [distance [center [[driver $candidate] getInst]] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $candidate $d]
    }
  }
  if {$best eq ""} {
    error "no net of the tree of [$net getName] has room"
  }
  return [lindex $best 0]
}
set clock_net [pin_net $state_0 CLK]
set reset_net [pin_net $state_0 RESET_B]
foreach lane {0 1 2 3} {
  set flop $flops($lane)
  foreach {pin net} [list CLK $clock_net RESET_B $reset_net] {
    set choice [tree_choice $net [center $flop]]
    rewire [$flop findITerm $pin] $choice
    puts $report [format "  %s on %s, %d loads" $pin [$choice getName] [llength [loads $choice]]]
  }
}

# route the touched nets again
set touched [lsort -unique $touched]
puts $report "[llength $touched] nets touched"
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report [file join $out_dir eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
set antennas [check_antennas -report_file [file join $out_dir eco_antenna.rpt]]
global_connect
check_placement
save_stage 10_eco1
write_verilog -remove_cells [concat $bondpad_master $io_fillers $fill_cells] [file join $out_dir 10_eco1.v]

detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts $report "routed: $violations rule violations, $antennas antenna violations"
close $report
puts "eco routed: $violations rule violations, $antennas antenna violations"
