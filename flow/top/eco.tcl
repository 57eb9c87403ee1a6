source flow/plane/corners.tcl
source flow/plane/report.tcl
source flow/routed_checks.tcl
source flow/eco_record.tcl

set results $::env(RESULTS_DIR)
set flow [file dirname [file normalize [info script]]]

set plane_views $::env(PLANE_VIEWS)
read_lef $plane_views/mcw_plane.lef
foreach corner {SS FF} {
  read_liberty -corner $corner $plane_views/mcw_plane_$corner.lib
}
read_db $results/5_route.odb

# TIMING ON EXTRACTED WIRES
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow/layer_rc.tcl
extract_parasitics -ext_model_file $rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow/levels.tcl
set_max_transition 280 [current_design]
report_corners "before the ECO"
layout_high_effort
set cells_before [eco_cells]
set slacks_before [eco_slacks]

# LATE LEAVES ON ROUTED WIRES
# Routing makes some branches of the top's tree later than the tree
# stage's estimate, which the late-leaf move there can't see: a gated
# branch of 630 registers (the spray's south gate) came out 30 ps later
# than estimated, and in another route the leaves of the segmenter's
# oldest-id registers beside the trunk's tap 80 ps after the mean, while
# the estimate had both under 25 ps. On the extracted wires, each branch
# whose registers stand more than 30 ps after the mean at SS or FF moves one
# level up, up to six times. Once no branch is late, each corridor leaf
# more than 30 ps before the mean at SS, and not after it at FF, gets one
# delay buffer. Delaying the corridor leaves in every round, beside the
# moves, took some leaves three buffers and the ECO 8,947 cells, most of
# them hold cells. The nets whose pins changed are routed again each time,
# before the repair below mends the hold and setup that the moves shift.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set ::late_leaf_spef $results/5_route.spef
source flow/clock_moves.tcl
source $flow/late_leaves.tcl
source $flow/eco_leaves.tcl
set branch_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[movable $inst]} {
    dict set branch_nets [$inst getName] [[[clock_input_of $inst] getNet] getName]
  }
}
set early_done 0
for {set round 1} {$round <= 6} {incr round} {
  set ::late_leaf_nets {}
  set ::late_leaf_resized {}
  global_route -start_incremental
  set late_moved [move_late_leaves 30.0]
  if {[llength $::late_leaf_resized]} {
    legalize_only $::late_leaf_resized
  }
  puts "FLOW late buffers moved on routed wires, round $round: $late_moved"
  if {!$late_moved && !$early_done} {
    set corridor_leaf {^clk_corridor_(north|south)_[0-9]+$}
    set hastened [hasten_late_leaves 10.0 25.0 $corridor_leaf]
    set early_delayed [delay_early_leaves 30.0 BUFx4_ASAP7_75t_L $corridor_leaf]
    set early_done 1
    if {[llength $early_delayed]} {
      legalize_only $early_delayed
    }
    set late_moved [expr {$hastened + [llength $early_delayed]}]
  }
  foreach net [lsort -unique $::late_leaf_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {!$late_moved} {
    break
  }
  detailed_route -droute_end_iter 64 -verbose 0
  extract_parasitics -ext_model_file $rules
  write_spef $results/5_route_leaves.spef
  read_spef $results/5_route_leaves.spef
  set ::late_leaf_spef $results/5_route_leaves.spef
  report_levels "after the late leaves, round $round"
}
report_corners "after the late leaves"

# moved branches, for the ECO record
set branch_lines {}
dict for {name old_net} $branch_nets {
  set new_net [[[clock_input_of [[ord::get_db_block] findInst $name]] getNet] getName]
  if {$new_net ne $old_net} {
    lappend branch_lines "ECO clock branch moved: $name from $old_net to $new_net"
  }
}

# REPAIR
# Setup, hold, slew and capacitance on extracted wires, and the routes
# they change. Hold is padded 6 ps past zero here, against 3 ps at the
# tree: with 3 ps the routed top of the gated SRAM clocks met hold at FF
# by 4.1 ps in sign-off, below release 1.1's 6.6 ps. A trial at 7 ps read
# 10.2 ps in the port report, for 717 more hold cells than at 3 ps. Global routes read
# hold about 70 ps worse than the extracted wires, so the top repairs hold
# here and at the tree only. The port buffers are kept from setup repair,
# which would take them out, and free in a second pass, since hold repair
# adds no buffer behind a kept cell. That pass takes out no buffer at all:
# in an earlier route it took out the buffers between the outputs of
# planes 1 and 3 and their ports. Each pass may take eight rounds: with
# three, the repair of a trial route ended short of its target, as its log
# said, and left two paths missing setup at sign-off by 12.0 and 4.2 ps.
proc free_port_buffers {free} {
  foreach inst [get_cells -quiet port_buffer_*] {
    if {$free} {
      unset_dont_touch $inst
    } else {
      set_dont_touch $inst
    }
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
layout_wide_late_nets 4
layout_repair_routed $rules 6 0 8
free_port_buffers 1
layout_repair_routed $rules 6 1 8
free_port_buffers 0
extract_parasitics -ext_model_file $rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_corners "after the ECO"
report_insertion "after the ECO"
report_levels "after the ECO"
report_check_types -violators -max_slew -max_capacitance
eco_report $results/eco_changes.txt $cells_before $slacks_before
set record [open $results/eco_changes.txt a]
puts $record "ECO clock branches moved: [llength $branch_lines]"
puts "FLOW ECO clock branches moved: [llength $branch_lines]"
foreach line $branch_lines {
  puts "FLOW $line"
  puts $record $line
}
close $record

# CHECKS
check_routed $results 5_eco

write_db $results/5_eco.odb
write_def $results/5_eco.def
