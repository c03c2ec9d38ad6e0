# Hand-off parasitics: the routed DEF extracted by the open extractor with the
# kit's extraction rules and the kit's via resistances, as sign-off extracts
# the layout. One extraction at the rules' own (typical) values; make scales
# the capacitance of each corner from it (flow.mk, SPEF_SCALE_*).
#   EXTRACT_DEF   routed DEF, written before the router's own extraction
#   EXTRACT_SPEF  SPEF to write
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance of each cut layer, in ohms a cut, from the kit's technology
# LEF. The platform's RC script sets other values in the flow's sessions, and
# these are the ones that sign-off takes.
proc lef_cut_resistances {lef} {
  set cuts {}
  set layer ""
  set type ""
  set in [open $lef]
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { if {[llength $words] == 2} { set layer [lindex $words 1]; set type "" } }
      TYPE { set type [lindex $words 1] }
      RESISTANCE {
        if {$type eq "CUT" && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          dict set cuts $layer [lindex $words 1]
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $in
  return $cuts
}
set cuts [lef_cut_resistances $kit_tech_lef]
if {[dict size $cuts] < 7} {
  puts "Error: only [dict size $cuts] cut layers with a resistance in $kit_tech_lef"
  exit 1
}
set tech [ord::get_db_tech]
dict for {name ohms} $cuts {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "Error: cut layer $name of the technology LEF is not in the database"
    exit 1
  }
  $layer setResistance $ohms
  puts [format "cut %-8s %6.2f ohm" $name $ohms]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(EXTRACT_SPEF)
