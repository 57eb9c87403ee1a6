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

# REPAIR
# Setup, hold, slew and capacitance on extracted wires, with 3 ps of hold
# margin as at the tree, and the routes they change. Global routes read
# hold about 70 ps worse than the extracted wires, so the top repairs hold
# here and at the tree only. The port buffers are kept from setup repair,
# which would take them out, and free in a second pass, since hold repair
# adds no buffer behind a kept cell. That pass takes out no buffer at all:
# in an earlier route it took out the buffers between the outputs of
# planes 1 and 3 and their ports.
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
layout_repair_routed $rules 3
free_port_buffers 1
layout_repair_routed $rules 3 1
free_port_buffers 0
extract_parasitics -ext_model_file $rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_corners "after the ECO"
report_insertion "after the ECO"
report_levels "after the ECO"
report_check_types -violators -max_slew -max_capacitance
eco_report $results/eco_changes.txt $cells_before $slacks_before

# CHECKS
check_routed $results 5_eco

write_db $results/5_eco.odb
write_def $results/5_eco.def
