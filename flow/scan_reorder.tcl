# SCAN ORDER BY CLOCK LEAF
# The chains were stitched at placement, before the tree, so neighbours
# in a chain often hang on different leaves, and the derate on their
# unshared clock paths reads as a hold miss on the shift path. Once the
# tree stands, each run of flops that are linked straight from QN to SI is
# stitched again in the order of their leaves. The first and last flop of
# each run keep their place, so the links into and out of the run, the
# chain ends and the count of inversions along the chain stay as they were.
set block [ord::get_db_block]

proc scan_next {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] > 1} {
    error "scan_reorder: [$inst getName] drives [llength $next] scan inputs"
  }
  return [expr {[llength $next] ? [lindex $next 0] : "NULL"}]
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Runs start at a flop whose SI is driven by anything but another flop's QN.
set runs {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]
      && [[$driver getMTerm] getName] eq "QN"} {
    continue
  }
  set run [list $inst]
  set next [scan_next $inst]
  while {$next ne "NULL"} {
    lappend run $next
    set next [scan_next $next]
  }
  lappend runs $run
}

set before 0
set after 0
set flops 0
foreach run $runs {
  set count [llength $run]
  incr flops $count
  set crossings 0
  for {set index 1} {$index < $count} {incr index} {
    if {[leaf_of [lindex $run $index]] ne [leaf_of [lindex $run $index-1]]} {
      incr crossings
    }
  }
  incr before $crossings
  if {$count < 4} {
    incr after $crossings
    continue
  }

  # Leaves in the order of their flops' mean place along the old run, with
  # the leaves of the two fixed ends first and last.
  set first [lindex $run 0]
  set last [lindex $run end]
  set members [dict create]
  set index 0
  foreach inst [lrange $run 1 end-1] {
    dict lappend members [leaf_of $inst] [list [incr index] $inst]
  }
  set order {}
  dict for {leaf entries} $members {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
    if {$leaf eq [leaf_of $first]} {
      set mean -1
    } elseif {$leaf eq [leaf_of $last]} {
      set mean 1e9
    }
    lappend order [list $mean $leaf]
  }
  set new [list $first]
  foreach entry [lsort -real -index 0 $order] {
    foreach member [dict get $members [lindex $entry 1]] {
      lappend new [lindex $member 1]
    }
  }
  lappend new $last

  # Each SI moves to the QN net of its new neighbour.
  for {set index 1} {$index < $count} {incr index} {
    set si [[lindex $new $index] findITerm SI]
    set source [[[lindex $new $index-1] findITerm QN] getNet]
    if {[$si getNet] ne $source} {
      $si disconnect
      $si connect $source
    }
    if {[leaf_of [lindex $new $index]] ne [leaf_of [lindex $new $index-1]]} {
      incr after
    }
  }
}
puts "FLOW scan order: [llength $runs] runs of $flops flops, links across leaves $before before, $after after"
