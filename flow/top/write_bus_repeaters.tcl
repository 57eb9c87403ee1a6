set db [ord::get_db]
set block [ord::get_db_block]
set repeater_list $::env(RESULTS_DIR)/write_bus_repeaters.txt

# CLOCK TREE STAGE
# The planned cells are FIRM from placement on, since setup repair moves
# cells toward their loads, dont_touch or not: in a trial the tree stage's
# repair took a repeater from halfway along the south corridor to its far
# plane pin, 97 um on, and left its inverter driving 210 um of wire at
# 777 ps of slew. The tree stage frees them while its trunk and leaf cells,
# which are FIRM too, take their places, and holds them again before its
# repair.
if {$write_bus_step in {free hold}} {
  set status [dict get {free PLACED hold FIRM} $write_bus_step]
  set list [open $repeater_list]
  set names [split [string trim [read $list]] "\n"]
  close $list
  foreach name $names {
    [$block findInst $name] setPlacementStatus $status
  }
  puts "FLOW write bus repeaters: [llength $names] cells $status"
  return
}

# Every write-bus register drives its own output inverter, which synthesis
# left at INVx1 with both plane pins of the row on its net. That inverter
# becomes an INVx8 in the register's fence, and BUFx12f repeaters follow it
# along the corridor on the bit's way to its far plane pin.
# Placement repair otherwise strings small buffers along these nets, the
# tree-stage repair takes about half of them out again and the routed
# repair puts them back, up to ten on a bit to plane 1 or plane 3.
set inverter_size INVx8
set repeater_size BUFx12f
set repeater_spacing 120.0       ;# um of route, at most, from one driver to the next

# LAYERS
# The inverters' nets keep to M4 and up. On M2 to M5, about half their wire
# went to M2 and the first repeaters saw up to 345 ps of slew, against
# 280 ps in the flow and 320 ps in the library. These nets end short of the
# column channel's mouth, so M6 over the west planes is theirs. The
# repeaters' nets keep off M6 and M7, which the plane streams of planes 0
# and 2 need east of the mouth. With every write-bus net on M4 to M7, the
# streams' share of M6 and M7 fell from 51% to 37% of their wire, and they
# missed setup by up to 147 ps before the routed repair, against 84 ps.
set inverter_layers M4-M7
set repeater_layers M2-M5

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The repeaters take the names that repair gives its wire repeaters, so
# that the cell counts by stage know them.
set next_wire 1
foreach inst [$block getInsts] {
  if {[regexp {^wire(\d+)$} [$inst getName] -> number]} {
    set next_wire [expr {max($next_wire, $number + 1)}]
  }
}

# The plane streams of planes 0 and 2 turn from the column channel into
# the corridors there, and the spare cells keep 15 um off it for the same
# reason.
set mouth [dict create]
foreach {row west east} {north u_plane0 u_plane1 south u_plane2 u_plane3} {
  dict set mouth $row west [expr {[ord::dbu_to_microns [[[$block findInst $west] getBBox] xMax]] - 15.0}]
  dict set mouth $row east [expr {[ord::dbu_to_microns [[[$block findInst $east] getBBox] xMin]] + 15.0}]
}

set kept_cells {}
set inverter_nets {}
set repeater_nets {}
foreach row {north south} {
  set region [$block findRegion ${row}_write_bus]
  if {$region eq "NULL"} {
    error "write_bus_repeaters: no ${row}_write_bus fence"
  }
  set inverters 0
  set repeaters 0
  set stripped 0
  set skipped {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_spray\\.${row}_" [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  foreach register $registers {
    # REGISTER, INVERTER AND PLANE PINS
    # Timing-driven placement has already buffered most of these nets. The
    # buffers and inverters below the register are traced to the plane pins
    # and the scan inputs, and all but one inverter go.
    set output [$register findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend skipped [$register getName]
      continue
    }
    set source [$output getNet]
    set stack [list [list $source 0]]
    set passed {}
    set inverter {}
    set pins {}
    set others {}
    set usable 1
    while {$stack ne {}} {
      lassign [lindex $stack end] net parity
      set stack [lrange $stack 0 end-1]
      if {[llength [$net getBTerms]]} {
        set usable 0
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set repeater [regexp {^(BUF|INV|HB)} $master]
        if {$repeater && [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
          # the buffer of a chain's scan output port stays a load of the register
          set repeater 0
        }
        if {$repeater} {
          set flip [regexp {^INV} $master]
          if {$flip && $parity == 0 && $inverter eq {}} {
            set inverter $inst
          } else {
            lappend passed $inst
          }
          lappend stack [list [[$inst findITerm Y] getNet] [expr {($parity + $flip) % 2}]]
        } elseif {[[$inst getMaster] isBlock] && $parity == 1} {
          lappend pins $iterm
        } elseif {![[$inst getMaster] isBlock] && $parity == 0} {
          lappend others $iterm
        } else {
          set usable 0
        }
      }
    }
    if {!$usable || $inverter eq {} || $pins eq {}
        || ![regexp {^INVx\d+_(ASAP7_75t_\w+)$} [[$inverter getMaster] getName] -> flavour]} {
      lappend skipped [$register getName]
      continue
    }

    # The register drives the inverter and its scan loads, the inverter the
    # plane pins.
    set bus [[$inverter findITerm Y] getNet]
    foreach iterm [concat $pins $others] {
      $iterm disconnect
    }
    set stale {}
    foreach inst $passed {
      lappend stale [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $source
    foreach iterm $others {
      $iterm connect $source
    }
    foreach iterm $pins {
      $iterm connect $bus
    }
    foreach net [lsort -unique $stale] {
      if {$net ne $bus && $net ne $source && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr stripped [llength $passed]

    # OUTPUT INVERTER
    $inverter swapMaster [$db findMaster ${inverter_size}_$flavour]
    set register_box [$register getBBox]
    $inverter setOrient [$register getOrient]
    $inverter setLocation [$register_box xMax] [$register_box yMin]
    $inverter setPlacementStatus PLACED
    $region addInst $inverter
    lappend kept_cells [$inverter getName]
    incr inverters

    # ROUTE
    # East along the inverter's row to the farthest pin, then across the
    # corridor to the plane's edge. A pin west of the inverter counts from
    # the inverter itself.
    lassign [pin_center [$inverter findITerm Y]] start_x start_y
    set far_x $start_x
    set far_y $start_y
    foreach iterm $pins {
      lassign [pin_center $iterm] x y
      if {$x > $far_x} {
        set far_x $x
        set far_y $y
      }
    }
    set run [expr {$far_x - $start_x}]
    set length [expr {$run + abs($far_y - $start_y)}]

    # REPEATERS
    # Each one stands a whole spacing after the last, or short of the
    # column channel's mouth where that spacing would end in it.
    set segments [list [list 0.0 $bus]]
    set net $bus
    set along 0.0
    while {$length - $along > $repeater_spacing} {
      set next [expr {$along + $repeater_spacing}]
      set x [expr {$start_x + $next}]
      if {$next <= $run && $x > [dict get $mouth $row west] && $x < [dict get $mouth $row east]
          && [dict get $mouth $row west] - $start_x > $along} {
        set next [expr {[dict get $mouth $row west] - $start_x}]
      }
      set along $next
      if {$along <= $run} {
        set x [expr {$start_x + $along}]
        set y $start_y
      } else {
        set x $far_x
        set y [expr {$start_y + ($far_y > $start_y ? 1 : -1) * ($along - $run)}]
      }
      while {[$block findInst wire$next_wire] ne "NULL"} {
        incr next_wire
      }
      set repeater [odb::dbInst_create $block [$db findMaster ${repeater_size}_$flavour] wire$next_wire]
      set output [odb::dbNet_create $block write_bus_net_$next_wire]
      incr next_wire
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      set master [$repeater getMaster]
      $repeater setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
      $repeater setPlacementStatus PLACED
      lappend segments [list $along $output]
      lappend kept_cells [$repeater getName]
      set net $output
      incr repeaters
    }

    # Each pin hangs on the segment that passes over it
    foreach iterm $pins {
      lassign [pin_center $iterm] x y
      set along [expr {$x >= $far_x ? $length : max(0.0, $x - $start_x)}]
      set target $bus
      foreach segment $segments {
        if {[lindex $segment 0] <= $along} {
          set target [lindex $segment 1]
        }
      }
      if {$target ne $bus} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    lappend inverter_nets [$bus getName]
    foreach segment [lrange $segments 1 end] {
      lappend repeater_nets [[lindex $segment 1] getName]
    }
  }
  puts "FLOW $row write bus repeaters: $inverters inverters sized to $inverter_size, $repeaters $repeater_size,\
    $stripped placement buffers and inverters taken out, [llength $skipped] registers left as they were"
  if {$skipped ne {}} {
    puts "FLOW $row write bus registers left as they were: [lrange $skipped 0 9]"
  }
}
global_connect

# LEGAL AND FIRM
detailed_placement
foreach name $kept_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set list [open $repeater_list w]
puts $list [join $kept_cells "\n"]
close $list

# KEPT FROM REPAIR
# The cells and their nets are wired before they are marked, since
# set_dont_touch on a cell that is not yet wired does not hold.
proc exact {name} {
  return [string map [list \[ {\[} \] {\]} * {\*} ? {\?}] $name]
}
set_dont_touch [get_cells [lmap name $kept_cells { exact $name }]]
foreach {names layers} [list $inverter_nets $inverter_layers $repeater_nets $repeater_layers] {
  set nets [get_nets [lmap name $names { exact $name }]]
  set_dont_touch $nets
  layout_net_layers $layers $nets
}
puts "FLOW write bus repeaters: [llength $kept_cells] cells kept, [llength $inverter_nets] nets on $inverter_layers,\
  [llength $repeater_nets] on $repeater_layers"
