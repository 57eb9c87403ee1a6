# PINS
# At R0 the north edge is the plane's outer edge, on the corridor that
# carries the write bus, credits, enable mask and status. The output stream
# leaves east. The clock pin sits at the middle of the inner (south) edge,
# facing the row channel and its clock tree. rst_n and the scan pins sit
# beside it, because the top's reset synchronizer and scan wiring run with
# the clock in the row channel, away from the crowded corridors.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set middle [expr {$die_width / 2}]

place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

set_io_pin_constraint -pin_names {wr_* cr_* dest_enable* st_*} -region top:*

# The stream's ready and valid sit at the outer end of the east edge. Planes
# 0 and 2 take both from the corner of their corridor, so these pins save
# them about 90 um of column channel.
set die_height [expr {[$die dy] / double($dbu)}]
place_pin -pin_name out_tready -layer M4 -location [list $die_width [expr {$die_height - 6.0}]] -force_to_die_boundary
place_pin -pin_name out_tvalid -layer M4 -location [list $die_width [expr {$die_height - 7.0}]] -force_to_die_boundary
set_io_pin_constraint -pin_names {out_tdata* out_tuser* out_tlast} -region right:*
set_io_pin_constraint -pin_names {rst_n scan_en scan_in* scan_out*} \
  -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
