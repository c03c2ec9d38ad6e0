source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing.tcl]

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock to output for the fast one too.
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set timing_corners [list $corner]
load_views 9_finish
set ::clock_tree_built 1
read_modes $report_modes
read_spef $::env(SPEF)
file mkdir $views_dir

# The constraints of each mode at the session's grade, named with the grade
# but for the mission's. The timing model does not depend on the grade.
set grade_suffix [expr {$::env(ROC_GRADE) eq "135" ? "" : "_$::env(ROC_GRADE)"}]
if {[info exists ::env(VIEW_SDC_ONLY)]} {
  foreach mode $report_modes {
    write_sdc -mode $mode [file join $views_dir roc_chip${grade_suffix}_$mode.sdc]
  }
  exit 0
}

set_mode func
write_timing_model -scene func_$corner -library_name roc_chip_$corner -cell_name $::env(TOP) \
  [file join $views_dir roc_chip_$corner.lib]

# the views that do not depend on the corner, from the first session
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir roc_chip.lef]
  write_verilog -remove_cells [concat $bondpad_master $io_fillers $fill_cells] [file join $views_dir roc_chip.v]
  foreach mode $report_modes {
    write_sdc -mode $mode [file join $views_dir roc_chip${grade_suffix}_$mode.sdc]
  }
}
