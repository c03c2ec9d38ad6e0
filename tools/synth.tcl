# gatesyn tools/synth.tcl, with the inputs in the environment (tools/tools.mk)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# kit views, standard cells first
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef {*}$env(SYNTH_CELL_LEFS)

# Pad cells are barred because they would otherwise serve as buffers. Scan flops are swapped in by
# the flow, and the delay cells are left to hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlygate4sd*}

# Registers keep their names and polarity, and constant or equal ones stay, because the
# sign-off rtl check pairs them with the RTL one by one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each unit is built apart, with the ports of its text and nothing optimised across them, so that
# a change inside one unit leaves the cells of every other unit as they were. The frame assembler
# is a unit of its own inside the frame unit. Copies of a unit are built once, for the worst of
# their places.
set units {
  roc_clkrst roc_spi roc_regs roc_bist roc_readout roc_rx roc_lane roc_merge
  roc_frame roc_frame_assembler
}
set_keep_hierarchy -ports $units

set folders {}
foreach folder $env(SYNTH_RTL_DIRS) {
  lappend folders -library_dir $folder
}
read_rtl -top $env(SYNTH_TOP) -ignore_assertions {*}$folders {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Under ideal clocks the forwarded clock would reach its port with no delay, while the data pass
# an output pad into 10 pF (4.4 ns at the slow corner), so the output port would look missed by
# far. Its source latency is set to what it lags the output registers' clock on the sign-off
# timer, 3.6 ns through the inverter and the pad, plus the 1.2 ns tree that synthesis counts on
# those registers behind the back-end gate.
set_clock_latency -source 4.8 [get_clocks out_clk]

# An instantiated clock gate whose enable turns out constant would be dissolved, and the flow
# and sign-off expect every gate of the RTL.
set gates {}
foreach cell [get_cells -hierarchical *.u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend gates $cell
  }
}
puts "clock gates held: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# A change level is built with the border times of the base's run, so that the units it leaves
# keep their times and with them their cells. Made-up names follow what a gate computes, so
# they too stay in the units that the change leaves.
set options [list -content_names -stages $out/stages]
if {[info exists env(SYNTH_BORDERS)] && $env(SYNTH_BORDERS) ne ""} {
  lappend options -borders $env(SYNTH_BORDERS)
}
synthesize {*}$options
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_borders > $out/borders.txt

# the flat netlist for layout, its cells named by their unit's path, and the units as modules
write_netlist -flat -paths $out/$env(SYNTH_TOP).v
write_netlist $out/units.v

# count by unit, buffers and tie cells left out
set counted {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set levels [split $name /]
  if {[llength $levels] > 1} {
    set unit [lindex [split [lindex $levels 0] .] end]
  } elseif {[string match u_pad_* $name] || [string match u_corner_* $name]} {
    set unit pads
  } elseif {[string match u_core.* $name]} {
    set unit u_core
  } else {
    set unit top
  }
  if {[string match RM_IHPSG13_* $master]} {
    set kind macros
  } elseif {[string match sg13g2_IOPad* $master] || [string match sg13g2_Corner* $master]} {
    set kind pads
  } elseif {[string match sg13g2_tie* $master] || [get_property [get_lib_cells $master] is_buffer]} {
    set kind buffers
  } elseif {[string match *_DFF* $name] || [string match sg13g2_df* $master]} {
    set kind registers
  } else {
    set kind logic
  }
  dict incr counted "$unit $kind"
}

set units [lsort -unique [lmap key [dict keys $counted] { lindex $key 0 }]]
set report [open $out/units.txt w]
puts $report [format "%-12s %8s %10s %8s %8s %8s" unit cells registers buffers macros pads]
set total {}
foreach unit $units {
  set row {}
  foreach kind {logic registers buffers macros pads} {
    set value [expr {[dict exists $counted "$unit $kind"] ? [dict get $counted "$unit $kind"] : 0}]
    dict set row $kind $value
    dict incr total $kind $value
  }
  set cells [expr {[dict get $row logic] + [dict get $row registers]}]
  puts $report [format "%-12s %8d %10d %8d %8d %8d" $unit $cells [dict get $row registers] \
    [dict get $row buffers] [dict get $row macros] [dict get $row pads]]
}
set cells [expr {[dict get $total logic] + [dict get $total registers]}]
puts $report [format "%-12s %8d %10d %8d %8d %8d" total $cells [dict get $total registers] \
  [dict get $total buffers] [dict get $total macros] [dict get $total pads]]
close $report
