set results $::env(RESULTS_DIR)
set flow [file dirname [file normalize [info script]]]
source $flow/../read_platform.tcl
source $flow/../layout_checks.tcl
source $flow/read_plane.tcl
read_db $results/2_floorplan.odb

# Scan enable stays free, so that shift paths are timed at the core clock
# and get hold repair later.
set ::scan_en_free 1
read_checked_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow/layer_rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# PLANE CLOCK INSERTION
# The view's setup and hold arcs carry each plane register's own insertion.
# Under ideal clocks the timer takes it back out, the earliest insertion for
# capture and the latest for launch, as if every plane register stood at the
# top's. The top's tree balances its registers to the planes' mean insertion
# instead, so the plane clock pins get the rest as early and late latency,
# and each crossing loses here what it will lose behind the tree.
set view [open $plane_views/mcw_plane_$corner.lib]
set view_text [read $view]
close $view
foreach side {min max} {
  set pattern [string map [list @SIDE@ $side] {timing_type : @SIDE@_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
  if {![regexp $pattern $view_text -> insertion($side)]} {
    error "place: the plane's $corner view gives no ${side}_clock_tree_path"
  }
}
set spread [expr {($insertion(max) - $insertion(min)) / 2}]
set_clock_latency -min [expr {-$spread}] [get_pins u_plane*/clk]
set_clock_latency -max $spread [get_pins u_plane*/clk]
puts [format "FLOW plane insertion %.1f to %.1f ps, top registers balanced to %.1f" \
  $insertion(min) $insertion(max) [expr {$insertion(min) + $spread}]]

# ROUTING LAYERS
# Top signals stop at M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# PLANE ARRAY
set array_west 1e9
set array_bottom 1e9
set array_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcw_plane"} {
    set box [$inst getBBox]
    set array_west [expr {min($array_west, [ord::dbu_to_microns [$box xMin]])}]
    set array_bottom [expr {min($array_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set array_top [expr {max($array_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}

# WRITE BUS REGISTERS
# Each row's write-bus registers and their clock gate are fenced at the
# west end of their own corridor. Left free, the placer drew them up the
# strip toward the pipeline that feeds them, and a bit for plane 3 spent
# 260 ps in the strip before it reached the corridor. Their inputs are
# plain wires with a whole cycle, and the crossing keeps its 600 ps for
# the corridor.
set fence_west 30.0              ;# um into the strip
set fence_east 25.0              ;# um along the corridor
set core [$block getCoreArea]
set fences [dict create \
  north [list $array_top [ord::dbu_to_microns [$core yMax]]] \
  south [list [ord::dbu_to_microns [$core yMin]] $array_bottom]]
dict for {row span} $fences {
  set region [odb::dbRegion_create $block ${row}_write_bus]
  lassign $span y0 y1
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$array_west - $fence_west}]] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu [expr {$array_west + $fence_east}]] [ord::microns_to_dbu $y1]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_spray\\.(${row}_(data|bitmap|header|inject_\\w+)|u_${row}_gate\\.)" [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  puts "FLOW $row write bus: $count cells fenced at the corridor's west end"
}

# GLOBAL PLACEMENT
# The top's rows are less than a tenth full. A low target density spreads
# the pipelines at the corridor ends, whose clusters otherwise overflow the
# horizontal layers there.
global_placement -timing_driven -routability_driven -density 0.45

# SCAN CHAINS
source $flow/scan_stitch.tcl

# SPARE CELLS
# A grid of 13 by 13 boxes of about 31 um over the core. The row channel
# is closed in the clock tree stage, so it is kept free here as well. So
# are the strip gap over its whole height and the column channel's ends
# with the corridor beside them, where the corridors are most congested.
# With spares there, the south corridor's horizontal overflow at this
# stage rose from 12 gcells to 37 and 62 in two trials, most of it at
# those places.
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set sram_east [um [[$inst getBBox] xMax]]
  }
}
set north_west [[$block findInst u_plane0] getBBox]
set north_east [[$block findInst u_plane1] getBBox]
set south_east [[$block findInst u_plane3] getBBox]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set mouth 15.0                   ;# um of channel end, and of corridor on either side
set mouth_west [expr {[um [$north_west xMax]] - $mouth}]
set mouth_east [expr {[um [$north_east xMin]] + $mouth}]
set spare_keepouts [list \
  [list $array_west [um [$south_east yMax]] [um [$south_east xMax]] [um [$north_west yMin]]] \
  [list $sram_east $core_bottom $array_west $core_top] \
  [list $mouth_west $core_bottom $mouth_east [expr {$array_bottom + $mouth}]] \
  [list $mouth_west [expr {$array_top - $mouth}] $mouth_east $core_top]]
set spare_grid {13 13}

# Spare flops hang on clk, as in the plane. Tied low instead, each clock
# pin failed the layout check as an unclocked register. They stand in the
# west strip only, beside the top's own registers. In the corridors their
# leaves widened the register spread (102.8 to 117.4 ps at SS in a trial,
# with 600 to 1,100 more hold cells), and in the channels and along the
# east edge, far from any register, their leaves came out 80 to 115 ps
# after the mean on routed wires, and the ECO's late-branch moves for them
# never settled.
set spare_flop_keepouts [list [list $array_west $core_bottom [um [$core xMax]] $core_top]]
set spare_clock clk
source $flow/../spare_cells.tcl

# WRITE BUS REPEATERS
# Planned only on request (TOP_WRITE_BUS_REPEATERS=planned).
if {[info exists ::env(TOP_WRITE_BUS_REPEATERS)] && $::env(TOP_WRITE_BUS_REPEATERS) ne ""} {
  if {$::env(TOP_WRITE_BUS_REPEATERS) ne "planned"} {
    error "place: TOP_WRITE_BUS_REPEATERS is '$::env(TOP_WRITE_BUS_REPEATERS)', not planned"
  }
  set write_bus_step plan
  source $flow/write_bus_repeaters.tcl
}

# LEGAL PLACEMENT
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_layout

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# TIMING
estimate_parasitics -placement
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "FLOW timing at placement: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {min(0, $setup)}] $tns $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/place_hold.rpt

# UTILIZATION
# The top's own area is what its rows cover: strip, corridors and channels.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}
puts [format "FLOW utilization of the top's own rows: %.1f%% (%d cells, %.0f of %.0f um2)" \
  [expr {100 * $cell_area / $row_area}] $cell_count $cell_area $row_area]

# WHERE THE UNITS LANDED
# Each unit's cells are summed apart above and below the die's middle,
# since a unit that serves both rows is split between them.
set middle [expr {[[$block getDieArea] yMax] / 2}]
set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    continue
  }
  lassign [center $inst] x y
  set half [expr {$y >= $middle ? "north" : "south"}]
  dict lappend units "$unit $half" [list $x $y]
}
foreach key [lsort [dict keys $units]] {
  set points [dict get $units $key]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  puts [format "FLOW unit %s half: %d cells around (%.0f, %.0f) um" $key $count \
    [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# CORRIDOR CONGESTION
# Global route with the planes' abstracts, for the overflow on the
# east-west layers (M2, M4, M6) in the corridors above and below the
# planes. The routes are not kept.
global_route -allow_congestion -congestion_report_file $results/place_congestion.rpt -verbose

set overflow [dict create north 0 south 0 elsewhere 0]
set type ""
set report [open $results/place_congestion.rpt]
while {[gets $report line] >= 0} {
  regexp {violation type: (\w+) congestion} $line -> type
  if {$type ne "Horizontal" || ![regexp {bbox = \([\d.]+, ([\d.]+)\)} $line -> y]} {
    continue
  }
  if {$y >= $array_top} {
    dict incr overflow north
  } elseif {$y < $array_bottom} {
    dict incr overflow south
  } else {
    dict incr overflow elsewhere
  }
}
close $report
puts "FLOW horizontal overflow, gcells: north corridor [dict get $overflow north],\
  south corridor [dict get $overflow south], elsewhere [dict get $overflow elsewhere]"
