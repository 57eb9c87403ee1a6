# ECO RECORD
# What the ECO changed: cells added, removed and resized, by kind, and the
# slack of each corner before and after. The lines go to the log and to
# eco_changes.txt beside the database.
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc eco_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    lappend slacks [$scene name] [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                                       [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $slacks
}

proc eco_kind {name} {
  regsub {_?[0-9]+$} $name "" kind
  return [expr {$kind eq "" ? $name : $kind}]
}

proc eco_report {file before_cells before_slacks} {
  set after_cells [eco_cells]
  set added [dict create]
  set removed [dict create]
  set resized 0
  dict for {name master} $after_cells {
    if {![dict exists $before_cells $name]} {
      dict incr added "[eco_kind $name] $master"
    } elseif {[dict get $before_cells $name] ne $master} {
      incr resized
    }
  }
  dict for {name master} $before_cells {
    if {![dict exists $after_cells $name]} {
      dict incr removed "[eco_kind $name] $master"
    }
  }
  set lines {}
  lappend lines [format "ECO cells: %d before, %d after, %d added, %d removed, %d resized" \
    [dict size $before_cells] [dict size $after_cells] \
    [tcl::mathop::+ 0 {*}[dict values $added]] [tcl::mathop::+ 0 {*}[dict values $removed]] $resized]
  foreach {label counts} [list added $added removed $removed] {
    foreach key [lsort [dict keys $counts]] {
      lappend lines "ECO $label: [dict get $counts $key] $key"
    }
  }
  foreach {corner after} [eco_slacks] {
    lassign [dict get $before_slacks $corner] setup hold
    lassign $after setup_after hold_after
    lappend lines [format "ECO slack %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $corner $setup $setup_after $hold $hold_after]
  }
  set out [open $file w]
  foreach line $lines {
    puts "FLOW $line"
    puts $out $line
  }
  close $out
}
