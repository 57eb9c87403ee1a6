source flow/plane/corners.tcl
source flow/layout_checks.tcl
source flow/plane/report.tcl

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
read_db $results/5_eco.odb

# FILL
# Every gap in the rows takes a filler, and their rails join the grid.
set fillers {}
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
if {[catch {check_placement} message]} {
  puts "CHECK placement: FAIL $message"
  exit 1
}

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# REPORTS
# The wires are read before the constraints, as sign-off does, because
# each port budget counts from the register whose clock arrival is nearest
# the mean when the constraints are read.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_design_area
report_corners final
report_insertion final
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $results/final_timing.rpt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 >> $results/final_timing.rpt
