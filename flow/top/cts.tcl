source flow/plane/corners.tcl
source flow/plane/report.tcl
source flow/layout_checks.tcl

set results $::env(RESULTS_DIR)
set flow [file dirname [file normalize [info script]]]

# HARDENED PLANE
# Abstract and the timing view of each loaded corner.
set plane_views $::env(PLANE_VIEWS)
read_lef $plane_views/mcw_plane.lef
foreach corner {SS FF} {
  read_liberty -corner $corner $plane_views/mcw_plane_$corner.lib
}
read_db $results/3_place.odb

set ::scan_en_free 1
read_checked_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow/layer_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# No buffers against crosstalk over the planes. No limit asks for them,
# and on global routes they took about 11,000 buffers. The setting is kept
# in the database for the later stages.
layout_without_noise_repair

# The top's rows are under a tenth full, so repairs may buy speed with
# area. At the default price the routed repair stopped 70 ps short, with
# weak inverters on the plane outputs. Kept in the database too.
layout_area_price 20

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram7_2048x39 { set reassembly $inst }
  }
}

# WRITE BUS REPEATERS
# Planned at placement on request (TOP_WRITE_BUS_REPEATERS=planned).
if {[info exists ::env(TOP_WRITE_BUS_REPEATERS)] && $::env(TOP_WRITE_BUS_REPEATERS) eq "planned"} {
  set write_bus_step free
  source $flow/write_bus_repeaters.tcl
}

# CHANNEL AND STRIP GAP BLOCKAGES
# The row channel and the gap between the reassembly SRAM and the planes
# were soft blockages up to here, and the placement's repair buffers
# gathered in their empty rows: at the channel's west mouth they drove the
# ingress bus up and down the 9 um gap, whose vertical tracks then
# overflowed in about 500 gcells, and the wires into them crossed the SRAM
# on M6 alone. Both are now closed to every cell but the clock trunk,
# which is placed fixed below, and the cells there move out before the
# tree is built.
lassign [list [$reassembly getBBox] [[$block findInst u_plane0] getBBox] [[$block findInst u_plane3] getBBox]] \
  sram_box north_box south_box
set gap_blockage [list [um [$sram_box xMax]] [um [expr {[$sram_box yMin] - [dbu 2.0]}]] \
  [um [$north_box xMin]] [um [expr {[$sram_box yMax] + [dbu 2.0]}]]]
set channel_blockage [list [um [$north_box xMin]] [um [$south_box yMax]] [um [$south_box xMax]] [um [$north_box yMin]]]
set hard_blockages {}
foreach region [list $gap_blockage $channel_blockage] {
  lassign $region x0 y0 x1 y1
  lappend hard_blockages [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
detailed_placement

# PORT BUFFERS
# A switching port may meet buffers, inverters and register D pins, never
# logic. A scan input, a reset pin or a plane pin counts as logic: the
# plane's own port buffers stand inside the block, and a top port wired
# straight to a plane pin has none of its own. Each port that still
# meets logic gets a buffer beside its pin, kept from later repairs, which
# would take it out again. The reset inputs always get one, since later
# repairs took out the buffers that placement had put on them, and left the
# ports on the synchronizers' clear pins.
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
set buffered_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set logic [expr {[$bterm getName] in {rst_n reg_rst_n}}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|TIE)} [$master getName]]
        || ([regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D")} {
      continue
    }
    incr logic
  }
  if {!$logic} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
  set buffered [odb::dbNet_create $block port_net_$port_buffers]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  incr port_buffers
  lappend buffered_ports [$bterm getName]
}
puts "FLOW port buffers: $port_buffers"
set report [open $results/port_buffers.txt w]
puts $report [join $buffered_ports "\n"]
close $report
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# CLOCK GATES IN THE CLOCK VT
# The RTL's gates are RVT cells. Repair moves most of them to the first Vt
# by sizing, but leaves the small gates in front of the SRAMs, whose clock
# then takes up to 12 ps longer at SS. Each gate still in another Vt takes
# the first Vt's cell of the same size.
set clock_tag [dict get {RVT R LVT L SLVT SL} [lindex $::env(SYNTH_VT) 0]]
set gates_swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size tag] && $tag ne $clock_tag} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$clock_tag]
    if {$master eq "NULL"} {
      error "cts: no ${size}_ASAP7_75t_$clock_tag for [$inst getName]"
    }
    $inst swapMaster $master
    incr gates_swapped
  }
}
puts "FLOW clock gates moved to the clock Vt: $gates_swapped"

# TOP REGISTER TREE
# The planes' clock pins leave the net while the top's own tree is built,
# so that the tree builder balances the top's registers, clock gates and
# SRAMs among themselves and takes no plane into a macro tree. The planes
# get a trunk of their own below, and the two are then matched.
set clock_port [$block findBTerm clk]
set plane_pins [dict create]
foreach number {0 1 2 3} {
  set pin [[$block findInst u_plane$number] findITerm clk]
  dict set plane_pins $number $pin
  $pin disconnect
}

# CORRIDOR SINKS
# The registers in the north and south corridors east of the middle of
# the west planes leave the net too. Built by the tree builder, their
# branches ran from legalized branch points in the column channel up and
# back down: routing made one such branch 60 ps later than its estimate,
# and the credit words at the corridor ends took the clock 50 ps after
# the port registers' mean. They take branches of their own from the
# trunk's tap below.
set west_box [[$block findInst u_plane0] getBBox]
set corridor_x [expr {([$west_box xMin] + [$west_box xMax]) / 2}]
set corridor_sinks [dict create north {} south {}]
set north_edge [[[$block findInst u_plane0] getBBox] yMax]
set south_edge [[[$block findInst u_plane2] getBBox] yMin]
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $corridor_x} {
    continue
  }
  if {[$box yMin] >= $north_edge} {
    dict lappend corridor_sinks north $iterm
  } elseif {[$box yMax] <= $south_edge} {
    dict lappend corridor_sinks south $iterm
  }
}
foreach side {north south} {
  foreach iterm [dict get $corridor_sinks $side] {
    $iterm disconnect
  }
  puts "FLOW corridor sinks, $side: [llength [dict get $corridor_sinks $side]] registers"
}

# CLOCK GATES AT THEIR REGISTERS' MIDDLE
# Placement leaves each clock gate beside its enable logic, at one end of
# its registers. The spray's south gate stood at the west end of its 630
# registers, 36 um west of the leaf that fed it, and the tree below it ran
# from two buffers beside the gate on 55 and 76 um legs back east: in the
# release build's routed top that branch took the clock 42 ps after the
# top registers' mean at SS, 30 ps later than estimated at the tree, while
# the north gate, whose legs are short, came out as estimated. Each gate
# moves to the median place of its registers, so that the tree below it
# runs outward from the middle, and the tree above reaches it there. The
# enable paths grow by the same distance; repair after the tree meets them.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set old [$inst getLocation]
  set new_x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set new_y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr gates_moved
  set shift [expr {abs($new_x - [lindex $old 0]) + abs($new_y - [lindex $old 1])}]
  if {$shift > [dbu 10]} {
    puts [format "FLOW clock gate %s: %d registers, moved %.1f um to (%.1f, %.1f) um" \
      [$inst getName] [llength $xs] [um $shift] [um $x] [um $y]]
  }
}
detailed_placement
puts "FLOW clock gates placed at their registers' middle: $gates_moved"

# The skew limit is 60 ps. At 20 ps the builder padded the registers in the
# west strip, next to the clock pin, to the far ones at the east edge and
# the corridor ends, and the tree's latency rose from about 515 ps to 620 ps,
# beyond the 600 ps that insertion may take in all. Register clock pins
# stay under 50 ps of slew, for the 60 ps limit at the typical corner.
# The tree is built of BUFx16f and BUFx12 alone. The builder's branches
# from the clk pin to the far sinks run about 13 levels deep; with BUFx6f
# and BUFx8 among them the top's registers took the clock about 47 ps
# later on average, and the latest sinks of both levels stood over the
# 600 ps limit once routed.
set tree_buffers {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 60 -max_sink_slew 50 \
  -apply_ndr half
set tree_roots {}
foreach iterm [[$clock_port getNet] getITerms] {
  lappend tree_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "FLOW top tree roots: $tree_roots"

proc center_of {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# LATE LEAVES
# Leaves of the top's tree whose registers take the clock more than 25 ps
# after the mean at SS or FF move one level nearer the root. Where a buffer's
# leaves are late on average, that buffer moves instead, since hanging all
# its leaves on the level above loaded that net and made them later still.
# Such leaves stand at the corridor ends and the east edge, farthest from
# the clock pin, and routing stretched them further: in the top's fourth
# route the credit decoder's registers stood 66.5 ps after the port
# registers' mean, against 47 ps, and 621 ps from the clock pin, against
# 600 ps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_moves.tcl
source $flow/late_leaves.tcl
puts "FLOW late buffers moved: [move_late_leaves 25.0]"
estimate_parasitics -placement
puts "FLOW early leaves delayed: [llength [delay_early_leaves 25.0 BUFx2_ASAP7_75t_L]]"
detailed_placement
estimate_parasitics -placement

# PLANE TRUNK
# From the clk pin east along the die edge to the logic lane, up the lane
# to the row channel and east along it to a tap at the array centre. The
# tap feeds one buffer halfway to each column of planes, and each of
# these a buffer beside each of its two plane pins, so that the four
# branches are equal.
set lane_x [expr {([um [[[lindex $banks 0] getBBox] xMax]] + [um [[$reassembly getBBox] xMin]]) / 2}]
lassign [center_of [[dict get $plane_pins 0] getBBox]] west_pin_x north_pin_y
lassign [center_of [[dict get $plane_pins 3] getBBox]] east_pin_x south_pin_y
set channel_y [expr {($north_pin_y + $south_pin_y) / 2}]
set tap_x [expr {([um [[[$block findInst u_plane0] getBBox] xMax]] + [um [[[$block findInst u_plane1] getBBox] xMin]]) / 2}]
lassign [center_of [$clock_port getBBox]] port_x port_y

# Trunk cells are fixed on the free site nearest their place, since the
# channel is closed to the legalizer. The search takes the rows within
# three of the place and, on each, the free run of sites nearest it; every
# placed cell counts as taken, the other trunk cells too. Put on the
# nearest site alone, a corridor leaf once landed on a placed cell, and
# the placement check stopped the stage.
proc place_on_row {inst x y} {
  global block
  set width [[$inst getMaster] getWidth]
  set want_x [dbu $x]
  set want_y [dbu $y]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_x < [$box xMin] || $want_x >= [$box xMax]} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend rows [list [expr {abs($middle - $want_y)}] $row]
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 6]
  if {$rows eq {} || [lindex $rows 0 0] > [dbu 1.0]} {
    error "cts: no row at ($x, $y) for [$inst getName]"
  }
  set band_low [tcl::mathfunc::min {*}[lmap entry $rows { [[lindex $entry 1] getBBox] yMin }]]
  set band_high [tcl::mathfunc::max {*}[lmap entry $rows { [[lindex $entry 1] getBBox] yMax }]]
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] > $band_low && [$other_box yMin] < $band_high} {
      lappend nearby [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
    }
  }
  set best {}
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other_box $nearby {
      if {[lindex $other_box 3] > [$box yMin] && [lindex $other_box 2] < [$box yMax]} {
        lappend taken $other_box
      }
    }
    set last [expr {([$box xMax] - [$box xMin] - $width) / $site}]
    set target [expr {min(max(round(($want_x - [$box xMin]) / double($site)), 0), $last)}]
    for {set offset 0} {$offset <= 400} {incr offset} {
      set found 0
      foreach column [list [expr {$target - $offset}] [expr {$target + $offset}]] {
        if {$column < 0 || $column > $last} {
          continue
        }
        set x0 [expr {[$box xMin] + $column * $site}]
        set x1 [expr {$x0 + $width}]
        set free 1
        foreach span $taken {
          if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {abs($x0 - $want_x) + [lindex $entry 0]}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row $x0]
          }
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "cts: no free site near ($x, $y) for [$inst getName]"
  }
  lassign $best distance row x0
  $inst setOrient [$row getOrient]
  $inst setLocation $x0 [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  if {$distance > [dbu 2.0]} {
    puts [format "FLOW %s placed %.2f um from its place, on the nearest free site" [$inst getName] [um $distance]]
  }
}

# BUFx16f drives the trunk's 110 um legs. With BUFx12 the plane pins took
# the clock 40 ps later at SS, and every plane register stood that much
# nearer the 600 ps limit on insertion; BUFx24's larger input loads each
# leg more than it gains.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name x y input} {
  global block trunk_master trunk_cells trunk_nets
  # Nets and cells never share a name, which parasitics readers take for a
  # pin of the cell and then drop the net.
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_on_row $inst $x $y
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}

set segment 110.0                ;# um of trunk between buffers
set corners [list [list $port_x $port_y] [list $lane_x $port_y] [list $lane_x $channel_y] [list $tap_x $channel_y]]
set net [$clock_port getNet]
set count 0
set along 3.0
for {set leg 0} {$leg < 3} {incr leg} {
  lassign [lindex $corners $leg] x0 y0
  lassign [lindex $corners [expr {$leg + 1}]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$along < $length - 1.0} {
    set share [expr {$along / $length}]
    set net [trunk_buffer clk_trunk_[incr count] [expr {$x0 + $share * ($x1 - $x0)}] \
      [expr {$y0 + $share * ($y1 - $y0)}] $net]
    set along [expr {$along + $segment}]
  }
  set along [expr {$along - $length}]
}
set tap [trunk_buffer clk_tap $tap_x $channel_y $net]
set half [expr {($tap_x - $west_pin_x) / 2}]
foreach {side x numbers} [list west [expr {$tap_x - $half}] {0 2} east [expr {$tap_x + $half}] {1 3}] {
  set branch [trunk_buffer clk_branch_$side $x $channel_y $tap]
  foreach number $numbers {
    lassign [center_of [[dict get $plane_pins $number] getBBox]] pin_x pin_y
    set y [expr {$pin_y > $channel_y ? $pin_y - 3.0 : $pin_y + 3.0}]
    set leaf [trunk_buffer clk_plane$number $pin_x $y $branch]
    [dict get $plane_pins $number] connect $leaf
  }
}
puts [format "FLOW plane trunk: %d buffers, tap at (%.1f, %.1f) um" [llength $trunk_cells] $tap_x $channel_y]

# The trunk runs on M6 and M7, whose resistance is under two thirds of
# M5's, at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list [$clock_port getNet]] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  layout_net_layers M6-M7 [get_nets [$net getName]]
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CORRIDOR BRANCHES
# From the trunk's tap, up and down the column channel between the east
# and west planes to each corridor, on the trunk's wide M6 and M7 wires,
# whose delay the estimate follows. In each corridor the registers taken
# off the net above are split by place into groups of at most 40 and
# 70 um, and each group gets a leaf at its middle, fed from the corridor's
# root. Each leaf is delayed at its input until its registers stand
# within half a delay buffer of 70 ps before the top registers' mean.
# Routing makes the corridor leaves later than this estimate, and the
# mean far less: their long legs run on M6 and M7 beside the corridor
# buses, whose coupling the estimate leaves out. Balanced on the mean
# itself, the leaves took the clock 41 to 60 ps later once routed, while
# the mean moved 10 ps. Balanced 40 ps early, the credit words still stood
# 21 ps after the port registers' mean at SS and 42 ps after it at FF,
# where the wire of the long legs weighs more against the faster cells.
# The 70 ps aim puts the SS and FF figures on either side of the mean.
# The branches stand before the levels are matched, since their column
# legs load the trunk's tap: in release 1.3, built after the match, they
# took the planes' clock 16 ps later than the match had set it, and the
# flat timing read the top's registers 21 ps before the planes' on
# average. Their leaves are delayed once the levels are matched.
set column_x [expr {([um [[[$block findInst u_plane0] getBBox] xMax]] + [um [[[$block findInst u_plane1] getBBox] xMin]]) / 2}]
set branch_start [llength $trunk_nets]
set corridor_leaves {}
foreach side {north south} {
  set sinks [dict get $corridor_sinks $side]
  if {[llength $sinks] == 0} {
    continue
  }
  set places {}
  foreach iterm $sinks {
    lassign [center_of [[$iterm getInst] getBBox]] x y
    lappend places [list $x $y $iterm]
  }
  set places [lsort -real -index 0 $places]
  set corridor_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  set net [trunk_buffer clk_corridor_${side}_column $column_x [expr {($channel_y + $corridor_y) / 2}] $tap]
  set root [trunk_buffer clk_corridor_$side $column_x $corridor_y $net]

  # Groups by place along the corridor
  set groups {}
  set group {}
  foreach place $places {
    if {[llength $group] >= 40 || ([llength $group] && [lindex $place 0] - [lindex $group 0 0] > 70.0)} {
      lappend groups $group
      set group {}
    }
    lappend group $place
  }
  lappend groups $group
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group]}]
    set name clk_corridor_${side}_$index
    set leaf [trunk_buffer $name $x $y $root]
    foreach place $group {
      [lindex $place 2] connect $leaf
    }
    lappend corridor_leaves $name [lmap place $group { [[lindex $place 2] getInst] getName }]
    puts [format "FLOW corridor leaf %s at (%.1f, %.1f) um: %d registers" $name $x $y [llength $group]]
    incr index
  }
}

# The root and column legs take the trunk's wires; the leaf nets stay on
# the tree's layers.
foreach net [lrange $trunk_nets $branch_start end] {
  if {[regexp {^clk_corridor_(north|south)_[0-9]+_net$} [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  layout_net_layers M6-M7 [get_nets [$net getName]]
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MATCHING THE LEVELS
# The earlier side, the top's tree or the plane trunk, gets buffers at its
# root until the register means at SS stand within half a buffer of the
# lead below.
source $flow/levels.tcl

proc root_arrival {} {
  global tree_roots
  return [clock_arrival [lindex $tree_roots 0]]
}

# The corridor registers are left out of the top's mean here, since
# their leaves get their delays only after the match.
set corridor_pins [dict create]
foreach side {north south} {
  foreach iterm [dict get $corridor_sinks $side] {
    dict set corridor_pins $iterm 1
  }
}
proc tree_mean {} {
  global corridor_pins
  set sum 0.0
  set count 0
  set left_out 0
  dict for {pin arrival} [dict get [::clock_arrival::sinks clk] SS] {
    if {[dict exists $corridor_pins [sta::sta_to_db_pin $pin]]} {
      incr left_out
    } else {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$left_out != [dict size $corridor_pins]} {
    error "cts: $left_out of [dict size $corridor_pins] corridor registers found among the clock's sinks"
  }
  return [expr {$sum / $count}]
}

set ::clock_tree_built 1
set top_mean [tree_mean]
set tree_depth [expr {$top_mean - [root_arrival]}]
set planes [plane_mean]
puts [format "FLOW levels before matching: top registers %.1f ps, plane registers %.1f ps" $top_mean $planes]

# The top's registers are matched to the planes, with no lead. A lead of
# 20 ps kept the far corridor branches under the 600 ps insertion limit
# while the trunk was driven by BUFx12, but it put the planes' clock pins,
# which count among the port registers, 43 ps after the port registers'
# mean, and it added as much to the hold of every path from the top into
# a plane.
set lead 0.0
set delay_master BUFx4_ASAP7_75t_L
set delays 0
set gap [expr {$planes - $top_mean - $lead}]
# One delay buffer adds about 26 ps, so a gap under half of that is left.
set step 26.0
while {$delays < 40 && abs($gap) > $step / 2} {
  if {$gap > 0} {
    set loads [lmap pin $tree_roots {get_pins $pin}]
    lassign [center_of [$clock_port getBBox]] x y
  } else {
    set loads [list [get_pins clk_trunk_1/A]]
    lassign [center_of [[lindex $trunk_cells 0] getBBox]] x y
  }
  set inst [insert_buffer -buffer_cell $delay_master -load_pins $loads -location [list [expr {$x + 2}] [expr {$y + 2}]] \
    -buffer_name clk_delay_$delays -net_name clk_delay_net_$delays]
  lappend trunk_cells [$block findInst [get_name $inst]]
  incr delays
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set top_mean [expr {[root_arrival] + $tree_depth}]
  set planes [plane_mean]
  set next [expr {$planes - $top_mean - $lead}]
  set step [expr {abs($next - $gap)}]
  set crossed [expr {($gap > 0) != ($next > 0)}]
  set gap $next
  if {$crossed} {
    break
  }
}
set top_mean [tree_mean]
puts [format "FLOW levels after %d delay buffers: top registers %.1f ps, plane registers %.1f ps" \
  $delays $top_mean [plane_mean]]

# CORRIDOR LEAF DELAYS
# Each corridor leaf is delayed at its input as the corridor branches
# above describe.
proc leaf_lateness {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [clock_arrival "$name/CLK"]}]
  }
  return [expr {$sum / [llength $names] - [mean_clock_arrival clk SS]}]
}
set branch_delays 0
set routing_allowance 70.0
foreach {leaf names} $corridor_leaves {
  set late [leaf_lateness $names]
  set delays 0
  while {$late + $routing_allowance < -$step / 2 && $delays < 8} {
    set leaf_inst [$block findInst $leaf]
    set input_net [[$leaf_inst findITerm A] getNet]
    set inst [odb::dbInst_create $block [$db findMaster $delay_master] ${leaf}_delay_$delays]
    set output [odb::dbNet_create $block ${leaf}_delay_net_$delays]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$leaf_inst findITerm A] disconnect
    [$leaf_inst findITerm A] connect $output
    [$inst findITerm Y] connect $output
    lassign [center_of [$leaf_inst getBBox]] x y
    place_on_row $inst [expr {$x + 3.0 + 2.0 * $delays}] $y
    lappend trunk_cells $inst
    incr delays
    incr branch_delays
    global_connect
    estimate_parasitics -placement
    set late [leaf_lateness $names]
  }
  puts [format "FLOW corridor leaf %s after %d delay buffers: %.1f ps from the mean" $leaf $delays $late]
}
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree stands, so that each port budget
# counts from the registers' mean clock arrival.
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion cts
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_corners "after the tree"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/cts_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end

# WRITE BUS REPEATERS
# Planned at placement on request (TOP_WRITE_BUS_REPEATERS=planned).
if {[info exists ::env(TOP_WRITE_BUS_REPEATERS)] && $::env(TOP_WRITE_BUS_REPEATERS) eq "planned"} {
  set write_bus_step hold
  source $flow/write_bus_repeaters.tcl
}

# REPAIR
# Setup at SS, then hold at both corners. Hold repair adds no buffer on a
# net whose driver is kept, so the port buffers are free while it runs:
# the ingress bits went from a port buffer straight into their register
# and missed hold by up to 25 ps at FF.
proc free_port_buffers {free} {
  foreach inst [get_cells -quiet port_buffer_*] {
    if {$free} {
      unset_dont_touch $inst
    } else {
      set_dont_touch $inst
    }
  }
}
source flow/scan_reorder.tcl
layout_high_effort
repair_design
repair_timing -setup -setup_margin 10

# Hold is padded 3 ps past zero, as in the plane, and may take the kit's
# delay cells, which are barred again for setup repair.
set delay_cells [get_lib_cells */HB*]
free_port_buffers 1
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3
set_dont_use $delay_cells
free_port_buffers 0
detailed_placement

# The taps and end caps in the channel stand under the blockages, which
# the placement check refuses, so they are soft again from here on.
foreach blockage $hard_blockages {
  $blockage setSoft
}

# UNLOADED INPUTS
# An input port that drives nothing (reg_addr[1:0], the register port's
# unused byte lanes) reads as an unconstrained endpoint once its delay
# counts from a register's clock pin. The check leaves such ports out and
# names them.
set unloaded_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getITermCount] == 0)} {
    lappend unloaded_inputs [$bterm getName]
  }
}
if {$unloaded_inputs ne {}} {
  puts "FLOW unloaded inputs, left out of the endpoint check: $unloaded_inputs"
  rename check_setup check_setup_all
  proc check_setup {args} {
    with_output_to_variable text [list check_setup_all {*}$args]
    set kept {}
    foreach line [split $text "\n"] {
      if {[string trim $line] ni $::unloaded_inputs && ![regexp {There are \d+ unconstrained endpoints} $line]} {
        lappend kept $line
      }
    }
    puts [join $kept "\n"]
  }
}
check_layout

# REPORTS
estimate_parasitics -placement
report_design_area
report_corners cts
report_insertion cts
report_levels cts
report_clock_skew -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 10 > $results/cts_timing.rpt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 -group_path_count 10 >> $results/cts_timing.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
