source flow/plane/corners.tcl
source flow/layout_checks.tcl
source flow/plane/report.tcl

set results $::env(RESULTS_DIR)
set flow [file dirname [file normalize [info script]]]

set plane_views $::env(PLANE_VIEWS)
read_lef $plane_views/mcw_plane.lef
foreach corner {SS FF} {
  read_liberty -corner $corner $plane_views/mcw_plane_$corner.lib
}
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

# PORT NET NAMES
# A buffer put on a port leaves the port's name on the net behind it, and
# a netlist written from the layout then joins that net to the port, which
# makes a loop through the buffer. Such nets take another name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set namesake [$block findNet $port]
  if {$namesake ne "NULL" && [$namesake getName] ne [[$bterm getNet] getName]} {
    set inner [string map {[ _ ] _} $port]_inner
    $namesake rename $inner
    puts "FLOW port net: $port behind its buffer renamed $inner"
  }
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
source $flow/layer_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow/levels.tcl
report_design_area
report_corners final
report_insertion final
report_levels final
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 -group_path_count 10 > $results/final_timing.rpt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 -group_path_count 10 >> $results/final_timing.rpt
