source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

# one corner a session, as in the route check
set corner $::env(CORNER)
set timing_corners [list $corner]
load_views 9_finish
set ::clock_tree_built 1
read_modes $report_modes
read_spef $::env(SPEF)

set reports_dir $::env(TIMING_OUT)
file mkdir $reports_dir

# enable pins of the kit's integrated clock gates
set gate_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "GATE"} {
        lappend gate_pins $pin
      }
    }
  }
}
if {[llength $gate_pins] == 0} {
  puts "Error: no clock gate found"
  exit 1
}

# board interfaces, each as a group of ports on one side of the chip
set interfaces {
  adc_a {from {adc_a_data[*] adc_a_frame}}
  adc_b {from {adc_b_data[*] adc_b_frame}}
  adc_c {from {adc_c_data[*] adc_c_frame}}
  adc_d {from {adc_d_data[*] adc_d_frame}}
  spi_in {from {spi_sclk spi_cs_n spi_mosi}}
  rst_n {from {rst_n}}
  out_port {to {out_data[*] out_valid}}
  status {to {spi_miso bist_done bist_fail}}
}

foreach mode $report_modes {
  set scene ${mode}_$corner
  set_mode $mode
  set file [file join $reports_dir ${mode}_$corner.rpt]
  set report [open $file w]
  puts $report "== summary $mode $corner"
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    set failing {}
    foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count 100000 \
                    -endpoint_path_count 1] {
      if {[get_property $path slack] < 0} {
        dict set failing [get_full_name [get_property $path endpoint]] 1
      }
    }
    puts $report [format "%-5s worst slack %8s ns  total negative slack %9s ns  failing endpoints %d" \
      [dict get {max setup min hold} $side] [ns $worst] [ns $total] [dict size $failing]]
  }

  # worst slack of each interface, with the endpoint that has it
  puts $report "\n== interfaces $mode $corner"
  foreach {name spec} $interfaces {
    lassign $spec direction patterns
    set ports [get_ports -quiet $patterns]
    foreach side {max min} {
      set paths [find_timing_paths -scenes $scene -$direction $ports -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $report [format "%-9s %-5s unconstrained" $name [dict get {max setup min hold} $side]]
        continue
      }
      set path [lindex $paths 0]
      foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
          set path $other
        }
      }
      puts $report [format "%-9s %-5s slack %8s ns  %s -> %s" $name [dict get {max setup min hold} $side] \
        [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }

  # the setup and hold checks of every clock gate's enable (its GATE pin, against the gate's own
  # clock), with the number of gates whose enable is timed
  puts $report "\n== clock gates $mode $corner"
  set timed {}
  set worst {}
  foreach side {max min} {
    dict set timed $side {}
    dict set worst $side {}
    foreach path [find_timing_paths -scenes $scene -to $gate_pins -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1] {
      dict set timed $side [get_full_name [get_property $path endpoint]] 1
      set current [dict get $worst $side]
      if {$current eq {} || [get_property $path slack] < [get_property $current slack]} {
        dict set worst $side $path
      }
    }
  }
  puts $report [format "clock gates %d, enables timed %d setup, %d hold" [llength $gate_pins] \
    [dict size [dict get $timed max]] [dict size [dict get $timed min]]]
  foreach side {max min} {
    set path [dict get $worst $side]
    if {$path ne {}} {
      puts $report [format "gate %-5s slack %8s ns  %s -> %s" [dict get {max setup min hold} $side] \
        [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $report

  foreach side {max min} {
    set label [dict get {max setup min hold} $side]
    set report [open $file a]
    puts $report "\n== $label endpoints $mode $corner"
    close $report
    report_checks -scenes $scene -path_delay $side -group_path_count 5 -format end >> $file

    # the worst path of every group, reported again from its own start and end
    set worst {}
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    foreach {format title} {full path full_clock_expanded "path with its clock tree"} {
      set report [open $file a]
      puts $report "\n== $label $title $mode $corner"
      close $report
      if {$worst ne {}} {
        report_checks -scenes $scene -path_delay $side -from [get_property $worst startpoint] \
          -to [get_property $worst endpoint] -format $format -fields {slew cap fanout} -digits 3 >> $file
      }
    }
  }
  puts "$mode $corner: [file normalize $file]"
}
