source flow/read_platform.tcl

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb

if {$::env(VIEW) eq "lef"} {

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef

} else {

  # TIMING VIEW
  # The routed plane is timed with its tree and extracted wires, so the
  # view carries the real clock insertion and clock-to-output. scan_en is
  # left open, so that the view holds the shift paths as well as the func
  # ones and serves both modes at the top. One corner per session: with
  # several loaded, every view takes the slow corner's clock-to-output.
  set corner $::env(VIEW_CORNER)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/views/$design.$corner.spef
  read_spef $results/views/$design.$corner.spef
  set scan_en_free 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $results/views/${design}_$corner.lib

  # REGISTER INSERTION
  # The view's earliest clock tree path is an SRAM's, clocked 30 to 60 ps
  # ahead of the registers, so the midpoint of its earliest and latest
  # paths no longer stands for the registers. The top balances its own
  # registers to this mean instead.
  set insertion [open $results/views/${design}_$corner.clock w]
  puts $insertion [format "register_insertion_ps %.3f" [mean_clock_arrival clk]]
  close $insertion
}
