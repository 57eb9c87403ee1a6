set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER
# The mix follows the cell kinds of both levels' synthesized netlists, as
# the run record Spare cells derives it. The kit's libraries have no mux,
# so AO22 stands in for one, with a spare inverter for its select.
# Flops take the first Vt flavour, as in synthesis, and gates the last.
set vt_tags {RVT R LVT L SLVT SL}
set flop_vt [dict get $vt_tags [lindex $::env(SYNTH_VT) 0]]
set logic_vt [dict get $vt_tags [lindex $::env(SYNTH_VT) end]]
set cluster [list \
  flop SDFHx1_ASAP7_75t_$flop_vt 2 \
  inverter INVx1_ASAP7_75t_$logic_vt 2 \
  nand NAND2x1_ASAP7_75t_$logic_vt 1 \
  nor NOR2x1_ASAP7_75t_$logic_vt 1 \
  mux AO22x1_ASAP7_75t_$logic_vt 3 \
  buffer BUFx2_ASAP7_75t_$logic_vt 1 \
  tie_low TIELOx1_ASAP7_75t_$logic_vt 1 \
  tie_high TIEHIx1_ASAP7_75t_$logic_vt 1]

set members {}
foreach {kind name count} $cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $kind $index $master [$master getWidth]]
  }
}

# Two rows, widest cells first, each into the shorter row
set lines {{} {}}
set line_widths {0 0}
foreach member [lsort -integer -decreasing -index 3 $members] {
  set line [expr {[lindex $line_widths 0] <= [lindex $line_widths 1] ? 0 : 1}]
  lset lines $line [concat [lindex $lines $line] [list $member]]
  lset line_widths $line [expr {[lindex $line_widths $line] + [lindex $member 3]}]
}

# ROWS
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set footprint_width [expr {max([lindex $line_widths 0], [lindex $line_widths 1]) + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set footprint_height [expr {2 * $row_height}]

# The row piece at y that holds x0 to x1, or an empty list
proc spare_row_piece {y x0 x1} {
  global row_pieces
  if {![dict exists $row_pieces $y]} {
    return {}
  }
  foreach piece [dict get $row_pieces $y] {
    if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} {
      return $piece
    }
  }
  return {}
}

# KEEP-OUTS
# Macros with their 2 um halo, hard blockages, fenced regions, and the
# boxes in spare_keepouts (um) that the caller knows to close later in the
# flow. Soft blockages stay open to spares, as they are to repair buffers.
if {![info exists spare_keepouts]} {
  set spare_keepouts {}
}
set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach area $spare_keepouts {
  lappend keepouts [lmap value $area { expr {round($value * $dbu)} }]
}

# GRID
# spare_grid gives the columns and rows of boxes over the core. Each box
# takes one cluster at the free place nearest its middle, found on a
# lattice of two rows by 1 um. A box with less than an eighth of that
# lattice free takes its cluster only where it stands three quarters of a
# box or more from every other, since it would otherwise crowd the next
# box's cluster at the edge between them. This fills gaps such as the
# top's east edge. With a plain threshold of a quarter, the top's logic
# lane between the SRAM columns got no cluster.
lassign $spare_grid columns grid_rows
set core [$block getCoreArea]
set box_width [expr {[$core dx] / double($columns)}]
set box_height [expr {[$core dy] / double($grid_rows)}]
set step_x [expr {round(1.0 * $dbu)}]
set candidates {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + round($column * $box_width)}]
    set y0 [expr {[$core yMin] + round($row * $box_height)}]
    set x1 [expr {[$core xMin] + round(($column + 1) * $box_width)}]
    set y1 [expr {[$core yMin] + round(($row + 1) * $box_height)}]
    set middle_x [expr {($x0 + $x1 - $footprint_width) / 2}]
    set middle_y [expr {($y0 + $y1 - $footprint_height) / 2}]
    set near {}
    foreach keepout $keepouts {
      lassign $keepout k0 l0 k1 l1
      if {$k0 < $x1 && $k1 > $x0 && $l0 < $y1 && $l1 > $y0} {
        lappend near $keepout
      }
    }
    set samples 0
    set free 0
    set best {}
    foreach y [lsort -integer [dict keys $row_pieces]] {
      if {$y < $y0 || $y + $footprint_height > $y1 || ![dict exists $row_pieces [expr {$y + $row_height}]]} {
        continue
      }
      if {(($y - [$core yMin]) / $row_height) % 2} {
        continue
      }
      for {set x $x0} {$x + $footprint_width <= $x1} {incr x $step_x} {
        incr samples
        set x_end [expr {$x + $footprint_width}]
        if {[spare_row_piece $y $x $x_end] eq {} || [spare_row_piece [expr {$y + $row_height}] $x $x_end] eq {}} {
          continue
        }
        set blocked 0
        foreach keepout $near {
          lassign $keepout k0 l0 k1 l1
          if {$k0 < $x_end && $k1 > $x && $l0 < $y + $footprint_height && $l1 > $y} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          continue
        }
        incr free
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$free} {
      lappend candidates [list $column $row [lindex $best 1] [lindex $best 2] [expr {$free >= $samples / 8.0}]]
    }
  }
}
set places [lsearch -all -inline -index 4 $candidates 1]
set spacing [expr {0.75 * min($box_width, $box_height)}]
foreach candidate [lsearch -all -inline -index 4 $candidates 0] {
  lassign $candidate column row x y
  set apart 1
  foreach place $places {
    if {abs($x - [lindex $place 2]) + abs($y - [lindex $place 3]) < $spacing} {
      set apart 0
      break
    }
  }
  if {$apart} {
    lappend places $candidate
  }
}

# Clusters in the boxes of spare_flop_keepouts (um) take no flops
if {![info exists spare_flop_keepouts]} {
  set spare_flop_keepouts {}
}
proc spare_flop_kept_out {x y} {
  global spare_flop_keepouts dbu
  foreach area $spare_flop_keepouts {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu} {
      return 1
    }
  }
  return 0
}

# PLACEMENT AND TIES
# Each cluster is placed on its two rows at PLACED, so that legalization
# makes room for it among the design's cells. NOR inputs are tied high and
# all others low, which turns off the series stack of every gate and gives
# the least leakage. A spare flop's clock pin is on the clock net, so the
# tree builder takes it as a sink and balances it, and a flop put to use
# needs new wires only on its data pins. Tied off, its clock pin would
# leave it an unclocked register, and the change would have to reach a
# clock leaf. The flops stay free of dont_touch, because the tree builder
# must move their clock pins.
set clock_net [[$block findBTerm $spare_clock] getNet]
if {$clock_net eq "NULL"} {
  error "spare_cells: port $spare_clock has no net"
}
set gates 0
set flops 0
set tie_nets {}
foreach place $places {
  lassign $place column row x y
  set prefix spare_${column}_$row
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  lappend tie_nets $low $high
  set cells [dict create]
  for {set line 0} {$line < 2} {incr line} {
    set line_y [expr {$y + $line * $row_height}]
    set piece [spare_row_piece $line_y $x [expr {$x + $footprint_width}]]
    lassign $piece piece_x0 piece_x1 orient site
    set at [expr {$piece_x0 + (($x - $piece_x0) / $site) * $site}]
    foreach member [lindex $lines $line] {
      lassign $member kind index master width
      if {$kind eq "flop" && [spare_flop_kept_out $x $y]} {
        set at [expr {$at + $width}]
        continue
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
      $inst setOrient $orient
      $inst setLocation $at $line_y
      $inst setPlacementStatus PLACED
      dict set cells $kind$index $inst
      set at [expr {$at + $width}]
    }
  }
  dict for {name inst} $cells {
    set kind [regsub {\d+$} $name ""]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tie_low" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$kind eq "tie_high" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind eq "nor"} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {$kind eq "flop"} {
      incr flops
    } else {
      set_dont_touch [$inst getName]
      incr gates
    }
  }
}
foreach net $tie_nets {
  set_dont_touch [get_nets [$net getName]]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts [format "FLOW spare cells: %d clusters on a %dx%d grid, %d gates and ties, %d flops" \
  [llength $places] $columns $grid_rows $gates $flops]
