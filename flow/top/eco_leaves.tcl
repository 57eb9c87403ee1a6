# LATE CORRIDOR LEAVES AT FF
# Wire is most of a corridor leaf's delay at FF and its delay buffers most
# of it at SS. In release 1.2's first sign-off the leaves at the east ends
# of the south corridor stood 48.2 and 43.2 ps after the port registers'
# mean at FF on average (u_credit_decoder.word[38] 50.9 ps, against 47) and
# 9.4 and 0.9 ps after it at SS, where the flow's extraction reads them
# about 20 ps earlier at FF. A corridor leaf whose registers stand more than
# fast_late after the mean at FF, and no more than slow_early before it at
# SS, loses the last buffer of its delay chain, about 18 ps at FF and 30 ps
# at SS.
proc hasten_late_leaves {fast_late slow_early pattern} {
  set block [ord::get_db_block]
  set offsets [dict create]
  dict for {corner arrivals} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $arrivals]
    dict for {pin arrival} $arrivals {
      set leaf [tree_buffer_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf ne "NULL" && [regexp $pattern [$leaf getName]]} {
        dict lappend offsets [$leaf getName],$corner [expr {$arrival - $mean}]
      }
    }
  }
  set hastened 0
  foreach key [dict keys $offsets *,FF] {
    set name [lindex [split $key ,] 0]
    set late [mean_of [dict get $offsets $key]]
    set slow [expr {[dict exists $offsets $name,SS] ? [mean_of [dict get $offsets $name,SS]] : 0.0}]
    puts [format "FLOW corridor leaf %s on routed wires: %.1f ps from the mean at FF, %.1f ps at SS" $name $late $slow]
    if {$late <= $fast_late || $slow < -$slow_early} {
      continue
    }
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set net [$input getNet]
    set delay [tree_buffer_of $net]
    if {$delay eq "NULL" || ![regexp {_delay_[0-9]+$} [$delay getName]]} {
      continue
    }
    set parent [[$delay findITerm A] getNet]
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $delay setDoNotTouch 0
    $input disconnect
    $input connect $parent
    $leaf setDoNotTouch $kept
    puts [format "FLOW late corridor leaf %s: %s taken out" $name [$delay getName]]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    lappend ::late_leaf_nets $parent
    incr hastened
  }
  return $hastened
}
