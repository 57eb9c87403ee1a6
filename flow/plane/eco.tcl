source flow/plane/corners.tcl
source flow/plane/report.tcl
source flow/routed_checks.tcl
source flow/eco_record.tcl

set results $::env(RESULTS_DIR)
read_db $results/5_route.odb

# TIMING ON EXTRACTED WIRES
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
set scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corners "before the ECO"
layout_high_effort
set cells_before [eco_cells]
set slacks_before [eco_slacks]

# REPAIR
# The routed plane is repaired on extracted wires for setup, hold, slew and
# capacitance, and rerouted where it changed. Extracted wires read hold up
# to 8 ps worse than global routes at FF, so most hold cells after the
# tree stage are added here. Hold is repaired up to 8.5 ps and no further,
# which leaves sign-off's hold at FF about 1 ps lower.
set_routing_layers -signal M2-M6 -clock M4-M6
# The router reads the output budgets 20 to 30 ps tighter than sign-off
# (run record Port timing), so its worst ends are outputs that sign-off
# passes, and repair that goes by the worst end left the window's oldest-id
# registers 0.6 ps short at SS. Every end within reach is closed, with
# 10 ps kept in hand, since the flat timing across both levels reads the
# plane's inner paths up to 1 ps worse than the plane alone.
layout_close_reachable
layout_repair_routed_hold_to_margin $rules 8.5 10
extract_parasitics -ext_model_file $rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_corners "after the ECO"
report_check_types -violators -max_slew -max_capacitance
eco_report $results/eco_changes.txt $cells_before $slacks_before

# CHECKS
check_routed $results 5_eco

write_db $results/5_eco.odb
write_def $results/5_eco.def
