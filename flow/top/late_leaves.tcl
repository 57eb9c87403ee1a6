# LATE LEAVES
# A tree buffer whose registers take the clock more than the threshold
# after the mean, at SS or at FF, moves one level nearer the root. Wire
# takes a larger share of a leaf's delay at FF, so a leaf at the end of a
# long wire can be later there than at SS: release 1.1's worst port
# register stood 46.6 ps after the mean at FF, against 47. The buffer's
# input joins its parent's input net. Where all the leaves under one
# parent are late on average, the parent moves instead, since hanging
# every leaf on the level above loaded that net and made them later still;
# where the parent can't move, its late leaves move one by one. Where all
# the registers below a clock gate are late on average, the gate moves
# instead, so that its whole branch stays balanced. Only the tree
# builder's buffers (clkbuf_*) and clock gates move: the trunk, the
# corridor branches and their delay buffers keep their places. Each net
# whose pins change is kept in ::late_leaf_nets, for a router that works
# incrementally.
#
# Each move is judged with the receiving net's driver sized for its new
# load, as clock_moves.tcl describes, and a move that no size keeps from
# shifting the other registers is not made. In the tree stage the wires
# are estimated throughout. On routed wires (the ECO stage, where
# ::late_leaf_spef names the extracted wires) the late branches are found
# on the extracted wires, the moves are judged on placement estimates,
# before and after alike, and the extracted wires are read again once the
# moves stand.
set ::late_leaf_nets {}
set ::late_leaf_resized {}

proc tree_buffer_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_input_of {inst} {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc movable {inst} {
  return [expr {$inst ne "NULL" && ([regexp {^clkbuf_} [$inst getName]] || \
    [regexp {^ICG} [[$inst getMaster] getName]])}]
}

# A move never lands on the first four levels of the core clock's own tree:
# hung on clknet_3_0__f_clk, the wire to six late registers raised the mean
# of all the top's registers by 32 ps, and the moves that followed it onto
# the root never settled.
proc move_up {inst} {
  set input [clock_input_of $inst]
  set old [$input getNet]
  set parent [tree_buffer_of $old]
  if {$parent eq "NULL"} {
    return NULL
  }
  set net [[$parent findITerm A] getNet]
  if {[regexp {^clknet_([0-9]+)_.*_clk$} [$net getName] -> level] && $level < 4} {
    return NULL
  }
  set move [move_clock_pin $input $net]
  if {$move eq "NULL"} {
    puts "FLOW late branch [$inst getName]: no driver of [$net getName] holds the other registers, not moved"
    return NULL
  }
  lappend ::late_leaf_nets $old $net
  # A resized driver is legalized, and its input net routed again too.
  lassign $move iterm old_net buffer original
  if {$buffer ne "NULL" && [$buffer getMaster] ne $original} {
    lappend ::late_leaf_nets [[$buffer findITerm A] getNet]
    lappend ::late_leaf_resized [$buffer getName]
    puts "FLOW late branch [$inst getName]: [$buffer getName] now [[$buffer getMaster] getName]"
  }
  return $net
}

# The clock gate above a leaf, through buffers only, or NULL
proc gate_of {leaf} {
  set inst $leaf
  for {set level 0} {$level < 8} {incr level} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return $inst
    }
    if {![regexp {^BUF} $master]} {
      return NULL
    }
  }
  return NULL
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc move_late_leaves {threshold} {
  set moved [find_and_move_late_leaves $threshold]
  if {[info exists ::late_leaf_spef]} {
    read_spef $::late_leaf_spef
  }
  return $moved
}

proc find_and_move_late_leaves {threshold} {
  set block [ord::get_db_block]
  set sinks [::clock_arrival::sinks clk]
  if {[info exists ::late_leaf_spef]} {
    estimate_parasitics -placement
  }
  clock_move_reference
  set lates [dict create]
  dict for {corner arrivals} $sinks {
    set mean [::clock_arrival::mean $arrivals]
    dict for {pin arrival} $arrivals {
      set late [expr {$arrival - $mean}]
      if {![dict exists $lates $pin] || $late > [dict get $lates $pin]} {
        dict set lates $pin $late
      }
    }
  }
  set leaves [dict create]
  dict for {pin late} $lates {
    set leaf [tree_buffer_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf ne "NULL"} {
      dict lappend leaves [$leaf getName] $late
    }
  }
  set moved 0

  # Gated branches
  set gates [dict create]
  dict for {name lates} $leaves {
    set gate [gate_of [$block findInst $name]]
    if {$gate ne "NULL"} {
      dict lappend gates [$gate getName] $name
    }
  }
  set done [dict create]
  dict for {gate names} $gates {
    set all {}
    foreach name $names {
      lappend all {*}[dict get $leaves $name]
    }
    set late [mean_of $all]
    if {$late > $threshold} {
      set net [move_up [$block findInst $gate]]
      if {$net ne "NULL"} {
        puts [format "FLOW late gate %s: %d registers %.1f ps after the mean, now on %s" \
          $gate [llength $all] $late [$net getName]]
        incr moved
        foreach name $names {
          dict set done $name 1
        }
      }
    }
  }

  # Families of leaves
  set families [dict create]
  dict for {name lates} $leaves {
    if {[dict exists $done $name]} {
      continue
    }
    set parent [tree_buffer_of [[[$block findInst $name] findITerm A] getNet]]
    set key [expr {$parent eq "NULL" ? "" : [$parent getName]}]
    dict lappend families $key $name
  }
  dict for {parent names} $families {
    if {$parent ne ""} {
      set all {}
      foreach name $names {
        lappend all {*}[dict get $leaves $name]
      }
      set late [mean_of $all]
      set inst [$block findInst $parent]
      if {$late > $threshold && [movable $inst]} {
        set net [move_up $inst]
        if {$net ne "NULL"} {
          puts [format "FLOW late branch %s: %d registers %.1f ps after the mean, now on %s" \
            $parent [llength $all] $late [$net getName]]
          incr moved
          continue
        }
      }
    }
    foreach name $names {
      set late [mean_of [dict get $leaves $name]]
      set inst [$block findInst $name]
      if {$late > $threshold && [movable $inst]} {
        set net [move_up $inst]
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

# EARLY LEAVES
# A leaf whose registers take the clock more than the threshold before
# the mean at SS, on average, and stand no later than the mean at FF,
# gets a delay buffer in front of it. The top's tree builder left the
# segmenter's held-cell registers beside the clock pin 35 ps ahead of the
# mean at SS, and they set the skew across both levels at 102.3 ps in the
# flat timing, against 100. The corridor leaves are built 60 to 80 ps
# ahead for the wire that routing adds to them, and a leaf that routing
# lengthens less stays early: on routed wires, south leaf 0 held the
# earliest port register 44.2 ps before the mean at SS. A pattern names
# leaves that the tree builder did not make, such as those, which are kept
# from repair, as their delay buffers are. The new cell stands on the leaf
# until it is legalized.
proc delay_early_leaves {threshold master_name {pattern ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set offsets [dict create]
  dict for {corner arrivals} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $arrivals]
    dict for {pin arrival} $arrivals {
      set leaf [tree_buffer_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf eq "NULL"} {
        continue
      }
      if {$pattern eq "" ? [movable $leaf] : [regexp $pattern [$leaf getName]]} {
        dict lappend offsets [$leaf getName],$corner [expr {$arrival - $mean}]
      }
    }
  }
  set delayed {}
  foreach key [dict keys $offsets *,SS] {
    set name [lindex [split $key ,] 0]
    set early [expr {-[mean_of [dict get $offsets $key]]}]
    set fast_late [expr {[dict exists $offsets $name,FF] ? [mean_of [dict get $offsets $name,FF]] : 0.0}]
    set leaf [$block findInst $name]
    if {$early <= $threshold || $fast_late > 0.0 || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      continue
    }
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    set input [$leaf findITerm A]
    set parent [$input getNet]
    set index 0
    while {[$block findInst ${name}_early$index] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block $master ${name}_early$index]
    set net [odb::dbNet_create $block ${name}_early_net$index]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $parent
    [$delay findITerm Y] connect $net
    $input connect $net
    $leaf setDoNotTouch $kept
    $delay setDoNotTouch $kept
    $delay setLocation {*}[$leaf getLocation]
    $delay setPlacementStatus PLACED
    lappend ::late_leaf_nets $parent $net
    puts [format "FLOW early leaf %s: %d registers %.1f ps before the mean at SS, %.1f ps at FF, delayed" \
      $name [llength [dict get $offsets $key]] $early [expr {-$fast_late}]]
    lappend delayed [$delay getName]
  }
  return $delayed
}

# Only the named cells move: every other placed cell is locked while the
# detailed placer runs, so that routed wires stay where they are.
proc legalize_only {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
