source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

# One corner a session, as sign-off times it: with several corners loaded a
# forwarded clock takes its latency from one and its data from another.
set corner $::env(CORNER)
set timing_corners [list $corner]
load_views 9_finish
set ::clock_tree_built 1
read_modes $report_modes
read_spef $::env(SPEF)

set failures {}
set report [open [file join $out_dir 9_timing_$corner.rpt] w]
puts $report [timing_summary]
foreach scene [get_scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      lappend failures "[get_name $scene] [dict get {max setup min hold} $side] [ns [sta::worst_slack_scene $scene $side]] ns"
    }
  }
}

puts $report "\nclock arrival in the functional mode (ns)"
set summary [clock_summary func_$corner]
puts $report $summary
if {$corner eq "slow"} {
  foreach line [lrange [split $summary \n] 1 end] {
    lassign $line clock pins macros least mean most skew
    if {$most > $clock_insertion_limit} {
      lappend failures "clock $clock insertion $most ns over $clock_insertion_limit"
    }
    if {$skew > $clock_skew_limit} {
      lappend failures "clock $clock skew $skew ns over $clock_skew_limit"
    }
  }
  if {[llength $early_clock_groups] > 0} {
    set leads [clock_leads func_$corner]
    puts $report "\nearly macros, lead window $early_clock_lead ns\n$leads"
    lassign $early_clock_lead shortest longest
    foreach line [split $leads \n] {
      if {[regexp {^(\S+) .* lead ([-0-9.]+) to} $line -> pin lead] && ($lead < $shortest || $lead > $longest)} {
        lappend failures "$pin leads its read registers by $lead ns, outside $early_clock_lead"
      }
    }
  }
}
close $report

foreach mode $report_modes {
  set file [file join $out_dir 9_timing_${corner}_$mode.rpt]
  report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 5 -format end > $file
  report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 5 -format end >> $file
  report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir 9_timing_${corner}_limits.rpt]

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] timing or clock tree targets missed at the $corner corner"
}
puts "ok: timing and clock tree at the $corner corner"
