# core clock period of each speed grade
# A run names its grade in ROC_GRADE (the flow's GRADE, a sign-off mode's vars); 135 MHz is the
# mission's grade and the default.
set grade_periods {135 7.407 150 6.667}
set grade 135
if {[info exists ::env(ROC_GRADE)]} {
  set grade $::env(ROC_GRADE)
}
set core_period [dict get $grade_periods $grade]
