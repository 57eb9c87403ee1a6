# The timer only warns of a query that matches nothing, so every query of
# the constraints is recorded and judged with the other checks.
proc read_checked_sdc {file} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::checked_QUERY {*}$options -quiet [list $pattern]]]} {
            lappend ::unmatched_queries "QUERY $pattern"
          }
        }
      }
      ::checked_QUERY {*}$args
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::checked_$query ::$query
    }
  }
}

proc check_failed {name text} {
  puts "CHECK $name: FAIL $text"
  incr ::check_failures
}

# A stage that fails any of these exits non-zero before it writes.
proc check_layout {} {
  set ::check_failures 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CONSTRAINTS
  foreach query $::unmatched_queries {
    check_failed constraints "matches nothing: $query"
  }
  set unconstrained [sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
  }]
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      check_failed constraints $line
    }
  }

  # MACROS
  # Each SRAM is placed and fixed inside the core, overlaps no other SRAM,
  # and no cell stands in its halo.
  set core [$block getCoreArea]
  set halo [expr {round(2.0 * $dbu) - 1}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      check_failed macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_failed macros "$name lies outside the core"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax]
          && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
        check_failed macros "$name overlaps [$other getName]"
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
          && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
        check_failed macros "[$inst getName] stands in the halo of [$macro getName]"
      }
    }
  }

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        check_failed supplies "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      check_failed supplies "$net: $message"
    }
  }

  # PLACEMENT
  if {[catch {check_placement} message]} {
    check_failed placement $message
  }

  if {$::check_failures} {
    puts "CHECK layout: $::check_failures failures"
    exit 1
  }
  puts "CHECK layout: constraints, macros, supplies and placement pass"
}
