source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_views 8_eco
set ::clock_tree_built 1
read_modes $repair_modes
set block [ord::get_db_block]

# the database and the DEF; the hand-off parasitics are extracted from the DEF
# by the open extractor (extract.tcl)
save_stage 9_finish
write_verilog -remove_cells [concat $bondpad_master $io_fillers $fill_cells] [file join $out_dir 9_finish.v]

# reports
set report [open [file join $out_dir 9_finish.rpt] w]
set cells 0
set area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fill
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts $report [format "standard cells %d, %.0f um2, and %d fill cells" $cells $area $fill]
puts $report "antenna violations [check_antennas]"
close $report
report_design_area
