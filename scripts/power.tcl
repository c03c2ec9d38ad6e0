source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(POWER_CORNER)
set out_dir $::env(POWER_OUT)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(POWER_DEF)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS extracted"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "PARASITICS estimated"
}
set_propagated_clock [all_clocks]

# one window after the other; each file annotates the same pins, so the second replaces the first
foreach {window saif} $::env(POWER_WINDOWS) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > [file join $out_dir $window.annotation]
  report_power > [file join $out_dir $window.power]
  report_power -format json -digits 6 > [file join $out_dir $window.json]
  puts "WINDOW $window done"
}
