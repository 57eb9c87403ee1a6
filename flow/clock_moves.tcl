# CLOCK MOVES JUDGED WITH THEIR FINAL LOAD
# A clock pin that moves to a net nearer the root loads that net, and every
# register below the net takes the clock later: eight SRAM clock gates
# and their wire on a BUFx6f one level below a plane's root gave it 60 fF
# and 136 ps of slew, and the credit counters below it took the clock
# 45 ps after the registers' mean. A move
# here is judged once the net's driver is sized for the load that the move
# leaves on it: the driver takes the smallest buffer of the list, from its
# own size up, that keeps every register but those below the moving cell
# within clock_move_tolerance of its arrival before the stage's first
# move, at SS and at FF, neither later nor earlier. Where no size does, the move and the sizing are taken back.
# A register may not move earlier either, since the port budgets count
# from the registers' mean: sized only against lateness, the plane's
# drivers took its queue registers 4.7 ps earlier, and its outputs, whose
# registers stayed, lost as much of their budget.
set clock_move_tolerance 3.0   ;# ps that a register may move, either way
set clock_driver_sizes {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Midpoint arrivals of the registers on clk, per corner
proc clock_move_reference {} {
  set ::clock_move_before [::clock_arrival::sinks clk]
}

# The clock pins of the registers and SRAMs below a clock cell, through
# buffers, inverters and gates, as a set of timing pins
proc clock_pins_below {inst} {
  set pins [dict create]
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $pins
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
      set pins [dict merge $pins [clock_pins_below $load]]
    } else {
      dict set pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
  return $pins
}

# The most that any register now stands from its reference arrival,
# later or earlier, leaving out the SRAMs, which the moves take earlier on
# purpose, and the pins below the cell that moves.
proc clock_move_lateness {{below {}}} {
  set worst 0.0
  dict for {corner arrivals} [::clock_arrival::sinks clk] {
    set before [dict get $::clock_move_before $corner]
    dict for {pin arrival} $arrivals {
      if {[dict exists $before $pin] && ![dict exists $below $pin]
          && ![string match fakeram* [get_property [$pin instance] ref_name]]} {
        set worst [expr {max($worst, abs($arrival - [dict get $before $pin]))}]
      }
    }
  }
  return $worst
}

# The buffer that drives a clock net, or NULL where a gate or a port does
proc clock_driver_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Buffers of the list from the driver's own size up, in its Vt; a kept
# driver (the trunk's) keeps its size
proc clock_driver_candidates {buffer} {
  if {[$buffer isDoNotTouch]} {
    return [list [$buffer getMaster]]
  }
  set name [[$buffer getMaster] getName]
  if {![regexp {^(BUF\w+?)_ASAP7_75t_(\w+)$} $name -> size tag]} {
    return [list [$buffer getMaster]]
  }
  set sizes $::clock_driver_sizes
  set start [lsearch -exact $sizes $size]
  set masters [list [$buffer getMaster]]
  if {$start < 0} {
    return $masters
  }
  foreach larger [lrange $sizes [expr {$start + 1}] end] {
    set master [[ord::get_db] findMaster ${larger}_ASAP7_75t_$tag]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}

# Moves a clock input pin to a net and sizes the net's driver. Returns a
# record of the move for take_back_clock_move, or NULL where the move was
# taken back already since no size held the registers.
proc move_clock_pin {iterm net} {
  set below [clock_pins_below [$iterm getInst]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  set buffer [clock_driver_buffer $net]
  set masters [list {}]
  set original {}
  if {$buffer ne "NULL"} {
    set masters [clock_driver_candidates $buffer]
    set original [$buffer getMaster]
  }
  foreach master $masters {
    if {$master ne ""} {
      $buffer swapMaster $master
      estimate_parasitics -placement
    }
    if {[clock_move_lateness $below] <= $::clock_move_tolerance} {
      return [list $iterm $old $buffer $original]
    }
  }
  take_back_clock_move [list $iterm $old $buffer $original]
  return NULL
}

proc take_back_clock_move {move} {
  lassign $move iterm old buffer original
  if {$buffer ne "NULL"} {
    $buffer swapMaster $original
  }
  $iterm disconnect
  $iterm connect $old
  estimate_parasitics -placement
}

# The driver's master after a move, or "port"
proc clock_move_driver {move} {
  set buffer [lindex $move 2]
  if {$buffer eq "NULL"} {
    return port
  }
  return [[$buffer getMaster] getName]
}
