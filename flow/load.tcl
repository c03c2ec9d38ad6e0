source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
set out_dir $::env(PNR_OUT)

proc read_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db [file join $::out_dir $name.odb]
  read_views
}

proc save_stage {name} {
  write_db [file join $::out_dir $name.odb]
  write_def [file join $::out_dir $name.def]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pad_inst {token} {
  regsub -all {\[(\d+)\]} $token {_\1} base
  set found [find_inst "u_pad_${base}?u_cell"]
  if {[llength $found] != 1} {
    set found [find_inst "u_pad_${base}"]
  }
  if {[llength $found] != 1} {
    error "pad u_pad_$base: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc pad_net {token pin} {
  set iterm [[pad_inst $token] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pad of $token has nothing on $pin"
  }
  return $net
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
