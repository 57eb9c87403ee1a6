source flow/read_platform.tcl
source flow/layout_checks.tcl

set results $::env(RESULTS_DIR)
read_db $results/2_floorplan.odb

# scan_en is left open, so that repair builds its buffer tree and the shift
# paths are timed too.
set scan_en_free 1
read_checked_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# The chains follow the first placement, and a second, incremental one
# takes in their wires.
source flow/plane/scan_stitch.tcl
global_placement -timing_driven -incremental -density 0.60

# SPARE CELLS
# A grid of seven by seven boxes of about 21 um over the core
set spare_grid {7 7}
set spare_clock clk
source flow/spare_cells.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_layout

# REPORTS
estimate_parasitics -placement
report_design_area
puts [format "FLOW timing at placement (slow corner, func): WNS %.1f ps, TNS %.1f ps" \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/place_timing.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
