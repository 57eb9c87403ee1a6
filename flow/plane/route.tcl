source flow/plane/corners.tcl
source flow/plane/report.tcl
source flow/routed_checks.tcl
set delay_cells [get_lib_cells */HB*]

set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb

# Wires before constraints, for the port budgets' reference register.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M6 and the tree on M4 to M6. M6 is the plane's top
# layer, since the top routes over it on M7.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
if {[catch {global_route -congestion_report_file $results/congestion.rpt} message]} {
  puts "FLOW global route: overflow left, no detailed route ($message)"
  exit 1
}
puts "FLOW global route: no overflow"

# REPAIR ON GLOBAL ROUTES
layout_high_effort
estimate_parasitics -global_routing
report_corners "global route"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# Hold is repaired up to 8 ps and no further. By default the router also
# padded 1,466 ends that already met the margin, with 1,310 cells, and
# the ECO on extracted wires needs under half as many.
unset_dont_use $delay_cells
layout_hold_to_margin 8
set_dont_use $delay_cells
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
