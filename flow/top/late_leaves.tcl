# LATE LEAVES
# A tree buffer whose registers take the clock more than the threshold
# after the mean at SS moves one level nearer the root: its input joins
# its parent's input net. Where all the leaves under one parent are late
# on average, the parent moves instead, since hanging every leaf on the
# level above loaded that net and made them later still.
proc tree_buffer_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc move_up {buffer} {
  set input [$buffer findITerm A]
  set parent [tree_buffer_of [$input getNet]]
  if {$parent eq "NULL"} {
    return NULL
  }
  set net [[$parent findITerm A] getNet]
  $input disconnect
  $input connect $net
  return $net
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc move_late_leaves {threshold} {
  set block [ord::get_db_block]
  set arrivals [dict get [::clock_arrival::sinks clk] SS]
  set mean [::clock_arrival::mean $arrivals]
  set leaves [dict create]
  dict for {pin arrival} $arrivals {
    set leaf [tree_buffer_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf ne "NULL"} {
      dict lappend leaves [$leaf getName] [expr {$arrival - $mean}]
    }
  }
  set families [dict create]
  dict for {name lates} $leaves {
    set parent [tree_buffer_of [[[$block findInst $name] findITerm A] getNet]]
    if {$parent ne "NULL"} {
      dict lappend families [$parent getName] $name
    }
  }
  set moved 0
  dict for {parent names} $families {
    set all {}
    foreach name $names {
      lappend all {*}[dict get $leaves $name]
    }
    set late [mean_of $all]
    if {$late > $threshold} {
      set net [move_up [$block findInst $parent]]
      if {$net ne "NULL"} {
        puts [format "FLOW late branch %s: %d registers %.1f ps after the mean, now on %s" \
          $parent [llength $all] $late [$net getName]]
        incr moved
      }
      continue
    }
    foreach name $names {
      set late [mean_of [dict get $leaves $name]]
      if {$late > $threshold} {
        set net [move_up [$block findInst $name]]
        if {$net ne "NULL"} {
          puts [format "FLOW late leaf %s: %d registers %.1f ps after the mean, now on %s" \
            $name [llength [dict get $leaves $name]] $late [$net getName]]
          incr moved
        }
      }
    }
  }
  return $moved
}
