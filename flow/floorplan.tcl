source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_views
read_verilog $::env(NETLIST)
link_design roc_chip

# pad slots along each edge
proc is_supply {token} {
  return [expr {[lsearch -exact $::supply_kinds $token] >= 0}]
}

proc edge_slots {edge} {
  set slots {}
  set position 0
  set after_supply 0
  foreach token $::pads($edge) {
    set supply [is_supply $token]
    if {$supply || $after_supply} {
      set position [expr {$position + $::supply_filler_width}]
    }
    lappend slots $token $position
    set position [expr {$position + $::pad_width}]
    set after_supply $supply
  }
  if {$after_supply} {
    set position [expr {$position + $::supply_filler_width}]
  }
  return [list $position $slots]
}

set signals {}
foreach edge {south north east west} {
  lassign [edge_slots $edge] length($edge) slots($edge)
  foreach token $pads($edge) {
    if {![is_supply $token]} {
      lappend signals $token
    }
  }
}
if {[llength $signals] != [llength [lsort -unique $signals]]} {
  error "the pad lists name a signal twice"
}

# die from the pad counts
set ring_depth [expr {$ring_offset + $corner_size}]
set die_width [expr {2 * $ring_depth + max($length(south), $length(north))}]
set die_height [expr {2 * $ring_depth + max($length(east), $length(west))}]

# core inside the pad ring and the core ring, on whole sites and rows
set core_lx [expr {ceil(($ring_depth + $core_ring_space) / $site_width) * $site_width}]
set core_ly [expr {ceil(($ring_depth + $core_ring_space) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - $ring_depth - $core_ring_space - $core_lx) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - $ring_depth - $core_ring_space - $core_ly) / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
set report [open [file join $out_dir 1_floorplan.rpt] w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f)" \
  $die_width $die_height $core_width $core_height $core_lx $core_ly]

foreach {layer pitch_x pitch_y} $tracks {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}

# pad ring
# the platform's pad views give no corner site
make_fake_io_site -name pad_site -width 1 -height $corner_size
make_fake_io_site -name corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset $ring_offset

set row_of(south) IO_SOUTH
set row_of(north) IO_NORTH
set row_of(east) IO_EAST
set row_of(west) IO_WEST
set span(south) [expr {$die_width - 2 * $ring_depth}]
set span(north) $span(south)
set span(east) [expr {$die_height - 2 * $ring_depth}]
set span(west) $span(east)

foreach edge {south north east west} {
  set shift [expr {floor(($span($edge) - $length($edge)) / 2.0)}]
  foreach kind $supply_kinds {
    set unused($kind) [lsort -dictionary [lmap inst [find_inst "u_pad_${kind}_[string index $edge 0]*"] {$inst getName}]]
  }
  foreach {token position} $slots($edge) {
    if {[is_supply $token]} {
      if {[llength $unused($token)] == 0} {
        error "no $token pad left for the $edge edge"
      }
      set name [lindex $unused($token) 0]
      set unused($token) [lrange $unused($token) 1 end]
    } else {
      set name [[pad_inst $token] getName]
    }
    place_pad -row $row_of($edge) -location [expr {$ring_depth + $shift + $position}] $name
    puts $report [format "%-6s %8.2f %-14s %s" $edge [expr {$ring_depth + $shift + $position}] $token $name]
  }
  foreach kind $supply_kinds {
    if {[llength $unused($kind)] > 0} {
      error "$kind pads left over on the $edge edge: $unused($kind)"
    }
  }
}

# the corner cells of the netlist take the places that place_corners finds
place_corners $corner_master
foreach {side name} {SOUTH_WEST sw SOUTH_EAST se NORTH_EAST ne NORTH_WEST nw} {
  set made [[ord::get_db_block] findInst IO_CORNER_${side}_INST]
  set corner [find_inst u_corner_${name}*]
  if {$made eq "NULL" || [llength $corner] != 1} {
    error "corner $name: no single instance"
  }
  set corner [lindex $corner 0]
  $corner setOrient [$made getOrient]
  $corner setLocation {*}[$made getLocation]
  $corner setPlacementStatus FIRM
  odb::dbInst_destroy $made
}

# pad supplies, so that the ring by abutment takes these nets
add_global_connection -net $power_net -pin_pattern {^vdd$} -power
add_global_connection -net $ground_net -pin_pattern {^vss$} -ground
add_global_connection -net $io_power_net -pin_pattern {^iovdd$} -power
add_global_connection -net $io_ground_net -pin_pattern {^iovss$} -ground
global_connect

foreach edge {south north east west} {
  place_io_fill -row $row_of($edge) {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bondpad_master -offset $bondpad_offset [lmap inst [find_inst u_pad_*] {$inst getName}]
remove_io_rows

# The bond pads take the ports onto TopMetal2, above the top signal layer. A
# signal port goes back onto its pad cell's own pad pin, which the kit draws
# on every layer from Metal2 to TopMetal2, on the top signal layer; the bond
# pad stays above it. Supply ports stay on the bond pads.
set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer $top_signal_layer]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pad_pins [lmap iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    expr {[[$iterm getMTerm] getName] eq "pad" && [$master getName] ne $bondpad_master ? $iterm : [continue]}
  }]
  if {[llength $pad_pins] != 1} {
    error "port [$bterm getName] reaches [llength $pad_pins] pad pins"
  }
  set box [[lindex $pad_pins 0] getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "signal ports on the pad pins, $top_signal_layer: $moved"

# every pad placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_POWER PAD_INOUT PAD_SPACER PAD_AREAIO} && ![$inst isPlaced]} {
    error "pad [$inst getName] is not placed"
  }
}

close $report
save_stage 1_floorplan
