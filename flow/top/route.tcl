source flow/plane/corners.tcl
source flow/plane/report.tcl
source flow/routed_checks.tcl

set results $::env(RESULTS_DIR)
set flow [file dirname [file normalize [info script]]]

set plane_views $::env(PLANE_VIEWS)
read_lef $plane_views/mcw_plane.lef
foreach corner {SS FF} {
  read_liberty -corner $corner $plane_views/mcw_plane_$corner.lib
}
read_db $results/4_cts.odb

# Wires before constraints, for the port budgets' reference register.
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow/layer_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow/levels.tcl

# SLEW
# Repairs aim at 280 ps of slew, against the cells' 320 ps. Sign-off's
# extraction read 323 to 365 ps on long nets that the flow's own had put
# under 320 ps.
set_max_transition 280 [current_design]

# GLOBAL ROUTE
# Signals on M2 to M7. M8 and M9 hold only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {[catch {global_route -congestion_report_file $results/congestion.rpt} message]} {
  puts "FLOW global route: overflow left, no detailed route ($message)"
  exit 1
}
puts "FLOW global route: no overflow"

# REPAIR ON GLOBAL ROUTES
# Setup only. Global routes read hold about 70 ps worse than the extracted
# wires did, and hold repair on them took some 9,000 buffers, up to twelve
# on one credit input, which then missed setup by 50 ps. Hold is repaired
# on the extracted wires instead.
layout_high_effort
estimate_parasitics -global_routing
report_corners "global route"

# Long late nets, the plane streams in the corridors above all, may take a
# free track beside them and up to four times the width from the third
# signal layer up. Without it the outputs of planes 0 and 2 kept chains of
# small buffers on thin wires and missed by up to 15 ps.
layout_wide_late_nets 4
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route, repaired"

# DETAILED ROUTE
detailed_route -droute_end_iter 64 -verbose 1

# CHECKS
check_routed $results 5_route

write_db $results/5_route.odb
write_def $results/5_route.def
