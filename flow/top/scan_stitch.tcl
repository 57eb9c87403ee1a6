# Chains 32 to 39 take the core domain's scan flops and chain 40 the
# register domain's, each cut from one path through the placed flops so
# that neighbours in a chain are neighbours on the die.
set core_chains {32 33 34 35 36 37 38 39}
set register_chains {40}
set band 20.0                    ;# um, height of one pass of the path
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} [lindex $::env(SYNTH_VT) 0]]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
  global clock_ports
  set start $net
  if {[dict exists $clock_ports $start]} {
    return [dict get $clock_ports $start]
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set clock_ports $start $port
  return $port
}

# Flop that drives a net, through buffers and inverters.
proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The cone behind a scan output may hold only tie cells, buffers and inverters.
proc constant_only {net port} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "scan stitch: $port is driven by [$inst getName] ($master), not by a constant"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine over bands of the die, west to east in even bands and back in
# odd ones.
proc path_order {flops band_dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# DOMAINS
set clock_ports [dict create]
set domain_flops [dict create clk {} reg_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port', not clk or reg_clk"
  }
  dict lappend domain_flops $port $inst
}
foreach port {clk reg_clk} {
  foreach inst [dict get $domain_flops $port] {
    set source [source_flop [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
      continue
    }
    # A flop that takes a reset synchronizer's cleared output samples a
    # signal that falls at any time, so it counts as a first stage too.
    set source_port [clock_port [[$source findITerm CLK] getNet]]
    if {$source_port ne $port || [string match DFFASR* [[$source getMaster] getName]]} {
      lappend first_stages $inst
    }
  }
}
puts "FLOW scan domains: [llength [dict get $domain_flops clk]] core, [llength [dict get $domain_flops reg_clk]]\
  register, [llength $first_stages] synchronizer first stages"

# CHAINS
set band_dbu [ord::microns_to_dbu $band]
set chain_report [open $results/scan_chains.txt w]
foreach {port chains} [list clk $core_chains reg_clk $register_chains] {
  set ordered [path_order [dict get $domain_flops $port] $band_dbu]
  set count [llength $ordered]
  set pieces {}
  set start 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set end [expr {($index + 1) * $count / [llength $chains]}]
    lappend pieces [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }

  # Each piece goes to the free chain whose pins are nearest its ends, and
  # runs from the end nearer the scan input.
  set free $chains
  foreach piece $pieces {
    set best ""
    foreach chain $free {
      set in [port_center "scan_in\[$chain\]"]
      set out [port_center "scan_out\[$chain\]"]
      set head [center [lindex $piece 0]]
      set tail [center [lindex $piece end]]
      foreach reverse {0 1} {
        if {$reverse} {
          set cost [expr {[distance $in $tail] + [distance $head $out]}]
        } else {
          set cost [expr {[distance $in $head] + [distance $tail $out]}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $reverse]
        }
      }
    }
    lassign $best cost chain reverse
    set free [lsearch -all -inline -not -exact $free $chain]
    if {$reverse} {
      set piece [lreverse $piece]
    }

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $piece] - 1}]
    for {set index $last} {$index >= 0 && [lindex $piece $index] in $first_stages} {incr index -1} {}
    if {$index < 0} {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set moved [lindex $piece $index]
      set piece [linsert [lreplace $piece $index $index] end $moved]
    }

    # Scan input to the first flop.
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $net
    }
    foreach inst $piece {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
        $output connect $net
      }
    }

    # Last flop to the scan output, through a buffer beside it. The netlist
    # drives the port with a constant, whose cells go once they drive
    # nothing else.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      constant_only $old_net "scan_out\[$chain\]"
      $out_term disconnect
      remove_dead_drivers $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $piece end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $chain_report "chain $chain [llength $piece]"
    foreach inst $piece {
      puts $chain_report "  [$inst getName]"
    }
    puts "FLOW scan chain $chain: [llength $piece] flops, pins to ends [format %.0f [ord::dbu_to_microns $cost]] um"
  }
}
close $chain_report
global_connect
