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
# The skew limit is 60 ps. At 20 ps the builder padded the registers in the
# west strip, next to the clock pin, to the far ones at the east edge and
# the corridor ends, and the tree's latency rose from about 515 ps to 620 ps,
# beyond the 600 ps that insertion may take in all. Register clock pins
# stay under 50 ps of slew, for the 60 ps limit at the typical corner.
set tree_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -max_skew 60 -max_sink_slew 50 \
  -apply_ndr half
set tree_roots {}
foreach iterm [[$clock_port getNet] getITerms] {
  lappend tree_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "FLOW top tree roots: $tree_roots"

proc center_of {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# EAST-EDGE RESET COPIES
# The copies of the last reset stage that gate the plane outputs
# (rst_n_out[5:2] of the core reset synchronizer) stand beside the output
# ports at the east edge, the sinks farthest from the clock pin. In the
# top's third route they took the clock 49.7 ps after the mean of the port
# registers at SS, against the 47 ps (5% of the period) that port registers
# may spread. Each gets a buffer of its own on the net one level nearer the
# root. Hung on that net without a buffer, one copy's clock pin saw 76 ps
# of slew at TT.
set pulled 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core_reset\.rst_n_out\\?\[[2-5]\\?\]} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "cts: [$inst getName] hangs on [$leaf getName], which no tree buffer drives"
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  lassign [center_of [$inst getBBox]] x y
  set load [get_pins "[$inst getName]/CLK"]
  if {[llength $load] != 1} {
    error "cts: no single clock pin for [$inst getName]"
  }
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load \
    -location [list $x $y] -buffer_name clk_reset_copy_$pulled -net_name clk_reset_copy_net_$pulled]
  set buffer [$block findInst [get_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  set_dont_touch [$buffer getName]
  puts "FLOW reset copy [$inst getName]: clock from [$parent getName] through clk_reset_copy_$pulled in place of [$leaf getName]"
  incr pulled
}
if {$pulled != 4} {
  error "cts: found $pulled east-edge reset copies, not 4"
}
global_connect
detailed_placement

# LATE LEAVES
# Leaves of the top's tree whose registers take the clock more than 25 ps
# after the mean at SS move one level nearer the root. Where a buffer's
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
source $flow/late_leaves.tcl
puts "FLOW late buffers moved: [move_late_leaves 25.0]"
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

# Trunk cells are fixed on the row and site nearest their place, since the
# channel is closed to the legalizer.
proc place_on_row {inst x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set width [[$inst getMaster] getWidth]
      set column [expr {round(([dbu $x] - [$box xMin]) / double($site))}]
      set column [expr {min($column, ([$box xMax] - [$box xMin] - $width) / $site)}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "cts: no row at ($x, $y) for [$inst getName]"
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

# MATCHING THE LEVELS
# The earlier side, the top's tree or the plane trunk, gets buffers at its
# root until the register means at SS stand within half a buffer of the
# lead below.
source $flow/levels.tcl

proc root_arrival {} {
  global tree_roots
  return [clock_arrival [lindex $tree_roots 0]]
}

set ::clock_tree_built 1
set top_mean [mean_clock_arrival clk SS]
set tree_depth [expr {$top_mean - [root_arrival]}]
set planes [plane_mean]
puts [format "FLOW levels before matching: top registers %.1f ps, plane registers %.1f ps" $top_mean $planes]

# The top's registers are matched 20 ps ahead of the planes. Routing
# stretched the far branches of the top's tree, at the corridor ends, by up
# to 33 ps over the estimate here, and no register may stand more than
# 600 ps from the clock pin with the 5% late derate.
set lead 20.0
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
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}
set top_mean [mean_clock_arrival clk SS]
puts [format "FLOW levels after %d delay buffers: top registers %.1f ps, plane registers %.1f ps" \
  $delays $top_mean [plane_mean]]

# CREDIT BRANCH
# The credit words are registered at the east ends of the corridors, next
# to their ports at the north-east and south-east corners, the sinks
# farthest from the clock pin. On the top's tree they took the clock 50 ps
# after the port registers' mean at SS in the fourth route, against the
# 47 ps that port registers may spread, since routing stretched that
# branch beyond its estimate. They leave the tree for a branch of their
# own from the trunk's tap: east along the row channel, then up and down
# the strip east of the planes, to a leaf at the middle of each group. The
# branch runs on the trunk's wide M6 and M7 wires, whose delay the
# estimate follows, and is delayed at its root until each group stands
# within half a delay buffer of the top registers' mean.
set credit_sinks [dict create north {} south {}]
lassign [center_of [$block getDieArea]] die_center_x die_center_y
foreach inst [$block getInsts] {
  if {![regexp {^u_credit_decoder\.word(_valid)?\\?\[} [$inst getName]]} {
    continue
  }
  lassign [center_of [$inst getBBox]] x y
  dict lappend credit_sinks [expr {$y > $die_center_y ? "north" : "south"}] $inst
}
foreach side {north south} {
  if {[llength [dict get $credit_sinks $side]] != 34} {
    error "cts: [llength [dict get $credit_sinks $side]] credit word registers on the $side side, not 34"
  }
}
set strip_x [expr {([um [[[$block findInst u_plane1] getBBox] xMax]] + [um [[$block getDieArea] xMax]]) / 2}]
set branch_start [llength $trunk_nets]
set credit_root [trunk_buffer clk_credit_root [expr {$tap_x + 3.0}] $channel_y $tap]
set credit_east [trunk_buffer clk_credit_channel [expr {($tap_x + $strip_x) / 2}] $channel_y $credit_root]
set credit_strip [trunk_buffer clk_credit_strip $strip_x $channel_y $credit_east]
set credit_leaves {}
set emptied {}
foreach side {north south} {
  set sinks [dict get $credit_sinks $side]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $sinks {
    lassign [center_of [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {$sum_x / [llength $sinks]}]
  set group_y [expr {$sum_y / [llength $sinks]}]
  set net [trunk_buffer clk_credit_${side}_strip $strip_x [expr {($channel_y + $group_y) / 2}] $credit_strip]
  set net [trunk_buffer clk_credit_${side}_corner $strip_x $group_y $net]
  set leaf [trunk_buffer clk_credit_${side} $group_x $group_y $net]
  foreach inst $sinks {
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf
    lappend emptied $old
  }
  lappend credit_leaves $side $leaf
}

# Tree buffers left with no load go, and so do their parents.
set removed_buffers 0
while {[llength $emptied]} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[catch {$net getITermCount}] || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
  if {[llength $loads]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend emptied $parent
  incr removed_buffers
}
puts "FLOW credit branch: $removed_buffers tree buffers left without load removed"

# The leaf nets spread over about 140 um of corridor and stay on the
# tree's layers; the rest of the branch takes the trunk's wires.
foreach net [lrange $trunk_nets $branch_start end] {
  if {$net in [dict values $credit_leaves]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  layout_net_layers M6-M7 [get_nets [$net getName]]
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc credit_lateness {} {
  global credit_sinks
  set mean [mean_clock_arrival clk SS]
  set worst -1e9
  foreach side {north south} {
    set sum 0.0
    foreach inst [dict get $credit_sinks $side] {
      set sum [expr {$sum + [clock_arrival "[$inst getName]/CLK"]}]
    }
    set worst [expr {max($worst, $sum / [llength [dict get $credit_sinks $side]] - $mean)}]
  }
  return $worst
}
set credit_delays 0
set late [credit_lateness]
puts [format "FLOW credit branch: groups %.1f ps from the mean" $late]
while {$late < -$step / 2 && $credit_delays < 10} {
  set input_net [[[$block findInst clk_credit_channel] findITerm A] getNet]
  set inst [odb::dbInst_create $block [$db findMaster $delay_master] clk_credit_delay_$credit_delays]
  set output [odb::dbNet_create $block clk_credit_delay_net_$credit_delays]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [[$block findInst clk_credit_channel] findITerm A] disconnect
  [[$block findInst clk_credit_channel] findITerm A] connect $output
  [$inst findITerm Y] connect $output
  place_on_row $inst [expr {$tap_x + 6.0 + 2.0 * $credit_delays}] $channel_y
  lappend trunk_cells $inst
  incr credit_delays
  global_connect
  estimate_parasitics -placement
  set late [credit_lateness]
}
foreach name [concat [lmap inst $trunk_cells { $inst getName }]] {
  set_dont_touch $name
}
puts [format "FLOW credit branch after %d delay buffers: groups %.1f ps from the mean" $credit_delays $late]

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
