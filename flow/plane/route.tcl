source flow/plane/corners.tcl
source flow/plane/report.tcl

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
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route, repaired"

# DETAILED ROUTE
detailed_route -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Fast-corner hold lost about 4 ps of its margin from global routes to
# extracted wires, and the top's flat timing takes a few more. The routed
# plane is repaired again with the same margins and rerouted where it
# changed.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
layout_repair_routed $rules
extract_parasitics -ext_model_file $rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_corners "detailed route"

# Violations left by the router stop the stage, and so does a missing
# report. The database is kept beside it for an ECO on the routed plane.
file delete $results/5_route_drc.rpt
detailed_route -check_only -output_drc $results/5_route_drc.rpt
if {![file exists $results/5_route_drc.rpt]} {
  puts "FLOW detailed route: no violation report"
  exit 1
}
set violations 0
set report [open $results/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
puts "FLOW detailed route: $violations violations"

# ANTENNAS
# ASAP7 has no antenna rules, so this finds nothing; it runs to match
# sign-off.
set antennas [check_antennas -report_file $results/5_route_antenna.rpt]
puts "FLOW antennas: $antennas violations"

if {$violations || $antennas} {
  write_db $results/5_route_failed.odb
  exit 1
}

write_db $results/5_route.odb
write_def $results/5_route.def
