source flow/read_platform.tcl

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
read_db $results/3_place.odb

# scan_en is left open, so that the views carry the shift paths as well as
# the func ones and serve both modes at the top.
set scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef

} else {

  # TIMING VIEW
  # One corner per session: with several loaded, every view takes the slow
  # corner's clock-to-output.
  set corner $::env(VIEW_CORNER)
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $results/views/${design}_$corner.lib
}
