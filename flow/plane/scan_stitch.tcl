# SCAN STITCHING
# The scan flops are split by place into one chain per scan_in bit,
# balanced to one flop. The core is cut into vertical strips of equal flop
# count, one strip a chain. A chain climbs the west half of its strip and
# comes down the east half in bands of 10 um, so that both of its ends
# lie near the scan pins on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
if {$chain_count == 0} {
  error "scan_stitch: no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]

proc chain_end_allowed {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    return 0
  }
  expr {![regexp {\.meta[\[$]} [$inst getName]]}
}

proc serpentine {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set order [lreverse $order]
  }
  set path {}
  set east 1
  foreach row $order {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    lappend path {*}[expr {$east ? $sorted : [lreverse $sorted]}]
    set east [expr {!$east}]
  }
  return $path
}

set band [expr {10 * $dbu}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $by_x $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {[llength $strip] / 2}]
  set path [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band up] \
                   [serpentine [lrange $strip $half end] $band down]]

  # A synchronizer's first stage never ends a chain, since the scan output
  # would then carry a value that can be metastable. Nor does a flop that
  # drives a port, to keep scan_out off that port's net.
  set last [expr {[llength $path] - 1}]
  while {$last > 0 && ![chain_end_allowed [lindex $path $last 0]]} {
    set path [concat [lrange $path 0 [expr {$last - 2}]] [list [lindex $path $last] [lindex $path $last-1]]]
    incr last -1
  }
  lappend chains [lmap flop $path { lindex $flop 0 }]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The synthesized scan outputs are constants or copies of the inputs; the
# cells that drove them go once they drive nothing.
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
  if {[llength $loads]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
      set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? [$term getNet] : "NULL"} }]
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_driver $input
      }
    }
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_dead_driver $old
  $port connect $previous
}

puts "FLOW scan chains: $chain_count chains, [join [lmap chain $chains { llength $chain }] /] flops"
