source [file join [file dirname [info script]] load.tcl]

load_stage 2_macros
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [pad_net $scan_enable_port p2c]

# the kit's scan flops differ from their twins by the SCD and SCE pins, so
# each flop is rebuilt rather than given a new master
foreach {plain scan} $scan_swap {
  set twin($plain) [$db findMaster $scan]
  if {$twin($plain) eq "NULL"} {
    error "no scan twin $scan for $plain"
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set scan_inst [odb::dbInst_create $block $twin($master) ${name}_scan_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[info exists twin([[$inst getMaster] getName])]} {
    incr left
  }
}
puts "scan swap: $swapped flops, $left left"
if {$swapped == 0 || $left > 0} {
  error "scan swap incomplete"
}

save_stage 3_scan
