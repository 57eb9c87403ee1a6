# SRAM CLOCKS AHEAD OF THE REGISTERS
# The tree builder balances each SRAM's gated clock with the registers. Its
# read data then reaches the window's counters with 2 ps to spare at SS,
# and its inputs, which the macro's view holds 50 ps past the clock, took
# most of the plane's hold buffers at SRAM pins. Each SRAM's clock gate
# moves one level nearer the root at a time, until the macro takes the
# clock at least sram_clock_lead before the registers' mean at SS. The
# address, enable and data have over 250 ps to spare at SS, so an earlier
# clock costs them nothing that matters. Each move is judged with the
# receiving net's driver sized for the load that the move leaves on it
# (clock_moves.tcl): a move that no size keeps from shifting the registers
# is not made, and the SRAM stays where it is.
#
# A move that leaves the macro more than sram_clock_lead_max ahead is taken
# back. Three levels up, two cell banks took the clock 97 ps ahead, on
# nets near the root whose wire to the gate slowed the registers below
# them, and the flat timing across both levels read a skew of 149 ps and
# an insertion of 608 ps at SS.
source flow/clock_moves.tcl

set sram_clock_lead 30.0         ;# ps before the registers' mean, at SS
set sram_clock_lead_max 60.0     ;# ps, the furthest ahead a move may go

proc clock_mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clocks: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The buffer that drives a clock net, or NULL where a gate or the port does
proc clock_buffer_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# The clock gate that drives a macro's clock pin through buffers only
proc sram_gate_of {macro} {
  set net [[$macro findITerm clk] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "sram_clocks: no clock gate drives [$macro getName]"
}

# A tree buffer left without loads goes, with the net it drove
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set buffer [clock_buffer_of $net]
  if {$buffer eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set block [ord::get_db_block]
set register_mean [mean_clock_arrival clk SS]
clock_move_reference
set macros {}
foreach inst [$block getInsts] {
  if {[regexp {^fakeram} [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set gate [sram_gate_of $macro]
  set pin [get_pins [$macro getName]/clk]
  set before [clock_mid_arrival $pin]
  set levels 0
  set drivers {}
  while {[clock_mid_arrival $pin] > $register_mean - $sram_clock_lead && $levels < 4} {
    set clock_pin [$gate findITerm CLK]
    set parent [clock_buffer_of [$clock_pin getNet]]
    if {$parent eq "NULL"} {
      break
    }
    set net [[$parent findITerm A] getNet]
    set old [$clock_pin getNet]
    set move [move_clock_pin $clock_pin $net]
    if {$move eq "NULL"} {
      puts "FLOW SRAM clock [$macro getName]: no driver of [$net getName] holds the registers, not moved"
      break
    }
    if {[clock_mid_arrival $pin] < $register_mean - $sram_clock_lead_max} {
      take_back_clock_move $move
      break
    }
    lappend drivers "[$net getName] [clock_move_driver $move]"
    remove_unloaded $old
    incr levels
  }
  puts [format "FLOW SRAM clock %s: %.1f ps to %.1f ps against the registers' mean %.1f ps, %d levels up%s" \
    [$macro getName] $before [clock_mid_arrival $pin] $register_mean $levels \
    [expr {$levels ? ", on [join $drivers {, }]" : ""}]]
}

# Later moves size the drivers that earlier ones were judged with, so each
# SRAM's lead and the registers are given once all moves stand.
foreach macro $macros {
  set arrival [clock_mid_arrival [get_pins [$macro getName]/clk]]
  puts [format "FLOW SRAM clock %s after the moves: %.1f ps, %.1f ps ahead of the registers' mean" \
    [$macro getName] $arrival [expr {$register_mean - $arrival}]]
}
puts [format "FLOW SRAM clock moves: registers' mean %.1f ps before, %.1f ps after, no register moved more than %.1f ps" \
  $register_mean [mean_clock_arrival clk SS] [clock_move_lateness]]
