source flow/read_platform.tcl

set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set view $::env(VIEW)
if {$design eq "mcw_top"} {
  source flow/top/read_plane.tcl
}
read_db $::env(FINAL_DB)
file mkdir $handoff

# WIRES
# Each corner's session extracts with the platform's one rules file, so the
# three SPEF files differ in no net's total capacitance. The mode
# constraints are resolved on the slow corner's wires.
proc read_wires {design spef extract} {
  if {$extract} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$design eq "mcw_top"} {
      source flow/top/layer_rc.tcl
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
}

switch $view {
  lef {

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    puts "FLOW handoff $design: abstract written"
  }
  corner {

    # TIMING VIEW AND WIRES OF ONE CORNER
    # scan_en is left open, so that the view holds the shift paths beside the
    # func ones. The constraints come without their driving cells, since a
    # driver on the clock port would be counted into every arc.
    read_wires $design $handoff/$design.$corner.spef 1
    set ::scan_en_free 1
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design \
      $handoff/${design}_$corner.lib
    puts "FLOW handoff $design: $corner timing view and wires written"
  }
  mode {

    # CONSTRAINTS OF ONE MODE
    # The port budgets count from the register nearest the mean clock
    # arrival, which only the routed tree gives, so the wires are read first.
    set mode $::env(SIGNOFF_MODE)
    read_wires $design $handoff/$design.SS.spef 0
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc $handoff/$design.$mode.sdc
    puts "FLOW handoff $design: $mode constraints written"
  }
  default {
    error "handoff_views: no view $view (lef, corner or mode)"
  }
}
