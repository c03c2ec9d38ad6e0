set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the clock branch of a register: the cell that drives its clock, seen
# through buffers and inverters
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the net behind any buffers and inverters, with the count of inversions
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      return [list $net $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# split {item x y} lists into the fewest groups of at most size, by halves
# along the wider spread
proc split_groups {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set cut [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $size] [split_groups [lrange $sorted $cut end] $size]]
}

# buffer tree by location, for nets that the repair leaves alone because
# they are constant in the functional mode
proc buffer_tree {net master fanout prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    foreach group [split_groups $sinks $fanout] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [new_inst $master ${prefix}_${level}_$index $x $y]
      set output [new_net ${prefix}_net_${level}_$index]
      [$buffer findITerm X] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $output
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  foreach item $sinks {
    set iterm [lindex $item 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  puts "buffer tree on [$net getName]: $buffers buffers in $level levels"
}

# order a chain's registers: branch by branch along the way from the scan
# input to the scan output, each branch in strips that alternate direction
proc order_chain {flops start finish first_branch} {
  lassign $start start_x start_y
  lassign $finish finish_x finish_y
  set dx [expr {double($finish_x - $start_x)}]
  set dy [expr {double($finish_y - $start_y)}]
  set branches {}
  foreach flop $flops {
    lassign $flop inst x y branch
    dict lappend branches $branch $flop
  }
  set keyed {}
  dict for {branch members} $branches {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + ([lindex $flop 1] - $start_x) * $dx + ([lindex $flop 2] - $start_y) * $dy}]
    }
    set key [expr {$sum / [llength $members]}]
    if {$branch eq $first_branch} {
      set key -Inf
    }
    lappend keyed [list $key $branch]
  }
  set strip [dbu $::scan_strip_height]
  set ordered {}
  set here_x $start_x
  set here_y $start_y
  foreach key [lsort -real -index 0 $keyed] {
    set members [dict get $branches [lindex $key 1]]
    set ys [lmap flop $members {lindex $flop 2}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set strips {}
    foreach flop $members {
      dict lappend strips [expr {([lindex $flop 2] - $low) / $strip}] $flop
    }
    set rows [lsort -integer [dict keys $strips]]
    if {abs($here_y - $high) < abs($here_y - $low)} {
      set rows [lreverse $rows]
    }
    set first [lsort -integer -index 1 [dict get $strips [lindex $rows 0]]]
    set rising [expr {abs($here_x - [lindex $first 0 1]) <= abs($here_x - [lindex $first end 1])}]
    foreach row $rows {
      set line [lsort -integer -index 1 [dict get $strips $row]]
      if {!$rising} {
        set line [lreverse $line]
      }
      lappend ordered {*}$line
      set rising [expr {!$rising}]
    }
    set here_x [lindex $ordered end 1]
    set here_y [lindex $ordered end 2]
  }
  return $ordered
}

set scan_enable [pad_net $scan_enable_port p2c]
set test_mode [pad_net $test_mode_port p2c]

# scan registers with their places and clock branches
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCE] getNet] ne $scan_enable} {
    continue
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y [clock_branch $inst]]
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan registers"
}

# A synchronizer's first stage may feed only its second stage, so in a chain
# each first stage is followed directly by the register that its Q drives,
# which is taken out of the ordering and put back behind it.
set records [dict create]
foreach flop $flops {
  dict set records [[lindex $flop 0] getName] $flop
}
set follower [dict create]
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![string match $sync_first_stage [$inst getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend next [[$iterm getInst] getName]
    }
  }
  if {[llength $next] != 1 || ![dict exists $records [lindex $next 0]]} {
    error "synchronizer stage [$inst getName] drives $next"
  }
  dict set follower [$inst getName] [dict get $records [lindex $next 0]]
}
set second_stages [lmap record [dict values $follower] {[lindex $record 0] getName}]
set flops [lmap flop $flops {
  if {[[lindex $flop 0] getName] in $second_stages} continue
  set flop
}]

# Four balanced groups: south and north halves, each split west and east, in
# the order of the chains' inputs a, b, c, d. A first stage counts twice, for
# the second stage that follows it.
proc weight {flop} {
  if {[dict exists $::follower [[lindex $flop 0] getName]]} {
    return 2
  }
  return 1
}
proc split_weighted {items} {
  set total 0
  foreach item $items {
    incr total [weight $item]
  }
  set target [expr {($total + 1) / 2}]
  set taken 0
  set first {}
  while {$taken < $target && [llength $items] > 0} {
    set index 0
    if {$taken + [weight [lindex $items 0]] > $target} {
      set index [lsearch -exact [lmap item $items {weight $item}] 1]
      if {$index < 0} {
        set index 0
      }
    }
    set item [lindex $items $index]
    set items [lreplace $items $index $index]
    lappend first $item
    incr taken [weight $item]
  }
  return [list $first $items]
}
set groups {}
foreach part [split_weighted [lsort -integer -index 2 $flops]] {
  lappend groups {*}[split_weighted [lsort -integer -index 1 $part]]
}

set chain_file [open [file join $out_dir scan_chains.txt] w]
puts $chain_file "# generated by flow/scan_stitch.tcl: chain, position, kind, instance"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_pad [pad_inst [lindex $scan_in_ports $chain]]
  set out_pad [pad_inst [lindex $scan_out_ports $chain]]
  # The chain starts in the clock branch of the register that captures its
  # scan input, so that the input reaches no other domain in functional mode.
  set scan_in [pad_net [lindex $scan_in_ports $chain] p2c]
  set first_branch {}
  foreach iterm [$scan_in getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set first_branch [clock_branch [$iterm getInst]]
    }
  }
  set ordered {}
  foreach flop [order_chain [lindex $groups $chain] [centre $in_pad] [centre $out_pad] $first_branch] {
    lappend ordered $flop
    set name [[lindex $flop 0] getName]
    if {[dict exists $follower $name]} {
      lappend ordered [dict get $follower $name]
    }
  }

  # a chain must not end on the first stage of a synchronizer
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $sync_first_stage [[lindex $ordered $last 0] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  # stitch, with a lockup latch wherever the clock branch changes
  set previous $scan_in
  set previous_flop {}
  set position 0
  foreach flop $ordered {
    lassign $flop inst x y branch
    if {$previous_flop ne "" && $branch ne [lindex $previous_flop 3]} {
      set name scan_lockup_${chain}_$position
      set latch [new_inst $lockup_master $name $x $y]
      set tie [new_inst $tie_high_master ${name}_tie $x $y]
      set high [new_net ${name}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
      set previous [new_net ${name}_q]
      [$latch findITerm Q] connect $previous
      puts $chain_file "$chain $position lockup $name"
      incr position
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [new_net [$inst getName]_scan_q]
    }
    set previous [$q getNet]
    set previous_flop $flop
    puts $chain_file "$chain $position flop [$inst getName]"
    incr position
  }

  # The chain's last register replaces the tie at the test multiplexer of its
  # output. Where synthesis has folded the tie into an AND with the inverted
  # test_mode (an and2 with test_mode inverted, or a nor2b with test_mode on
  # A), that gate becomes the multiplexer; else one is added.
  set c2p [$out_pad findITerm c2p]
  set functional [$c2p getNet]
  set driver [driver_of $functional]
  set tied {}
  set data_input {}
  if {$driver ne "NULL"} {
    set gate [$driver getInst]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [source_of [$iterm getNet]] source_net inversions
      set source [driver_of $source_net]
      if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo" && $inversions == 0} {
        lappend tied $iterm
      } elseif {$source_net eq $test_mode && $inversions % 2 == 1} {
        set inverted $iterm
      } elseif {$source_net eq $test_mode} {
        set direct $iterm
      } else {
        set data_input $iterm
      }
    }
  }
  if {[llength $tied] == 1} {
    set iterm [lindex $tied 0]
    $iterm disconnect
    $iterm connect $previous
    puts "chain $chain: tie at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] replaced"
  } elseif {$driver ne "NULL" && $data_input ne "" && (
      ([regexp {^sg13g2_and2_} [[$gate getMaster] getName]] && [info exists inverted]) ||
      ([regexp {^sg13g2_nor2b_} [[$gate getMaster] getName]] && [info exists direct] &&
       [[$direct getMTerm] getName] eq "A" && [[$data_input getMTerm] getName] eq "B_N"))} {
    set data [$data_input getNet]
    lassign [$gate getLocation] x y
    set name [$gate getName]
    odb::dbInst_destroy $gate
    set mux [new_inst $scan_mux_master scan_out_mux_$chain $x $y]
    [$mux findITerm A0] connect $data
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $functional
    puts "chain $chain: $name, an AND with the inverted test_mode, made a test multiplexer"
  } else {
    lassign [centre $out_pad] x y
    set core [$block getCoreArea]
    set mux [new_inst $scan_mux_master scan_out_mux_$chain [$core xMax] $y]
    set pad_side [new_net scan_out_$chain]
    $c2p disconnect
    $c2p connect $pad_side
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $pad_side
    puts "chain $chain: test multiplexer scan_out_mux_$chain added"
  }
  unset -nocomplain inverted direct
  puts "chain $chain: [llength $ordered] registers, [lindex $scan_in_ports $chain] to [lindex $scan_out_ports $chain]"
}
close $chain_file
puts "scan: $total registers in $scan_chains chains, $lockups lockup latches"

buffer_tree $scan_enable sg13g2_buf_4 8 scan_enable_tree
buffer_tree $test_mode sg13g2_buf_4 8 test_mode_tree
