source [file join [file dirname [info script]] load.tcl]

load_stage 3_scan

# supply connections of cells, memories and pads
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
add_global_connection -net $power_net -pin_pattern {^vdd$} -power
add_global_connection -net $ground_net -pin_pattern {^vss$} -ground
add_global_connection -net $io_power_net -pin_pattern {^iovdd$} -power
add_global_connection -net $io_ground_net -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core ring fed from the supply pads, mesh, cell rails
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers $core_ring_layers -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins -extend_to_core_ring
foreach layer $mesh_layers {
  add_pdn_stripe -grid core_grid -layer $layer -width $mesh_width -pitch $mesh_pitch \
    -offset $mesh_offset -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers [list $rail_layer [lindex $mesh_layers 0]]
add_pdn_connect -grid core_grid -layers $mesh_layers

# memories: straps across their upright supply pins, joined to the mesh
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer [lindex $mesh_layers 0]]

pdngen

# Cell rails clear of the macros. The rows stop short of them, and a rail that
# reaches one is a row cut wrongly, which the router would take as shorts.
set block [ord::get_db_block]
set rail_layer_object [[ord::get_db_tech] findLayer $rail_layer]
set space [dbu $rail_clearance]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set close 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $rail_layer_object} {
        continue
      }
      foreach inst $macros {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] + $space && [$box xMax] > [$macro xMin] - $space &&
            [$box yMin] < [$macro yMax] + $space && [$box yMax] > [$macro yMin] - $space} {
          if {$close < 5} {
            puts [format "%s rail (%.2f %.2f) (%.2f %.2f) within %.2f um of %s" $net_name \
              [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $rail_clearance [$inst getName]]
          }
          incr close
        }
      }
    }
  }
}
if {$close > 0} {
  error "$close cell rails within $rail_clearance um of a macro"
}

# every supply pin on its net, every net whole
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins unconnected"
}
foreach net [list $power_net $ground_net $io_power_net $io_ground_net] {
  check_power_grid -net $net -error_file [file join $out_dir 4_pdn_$net.rpt]
}

save_stage 4_pdn
