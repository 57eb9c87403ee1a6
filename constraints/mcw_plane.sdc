source /opt/signoff/sdc.tcl

# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mcw_plane.sdc: no mode $mode (func or shift)"
}

# CLOCK
if {$mode eq "func"} {
  create_clock -name clk -period 940 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
# The SRAMs have a typical view only, so they are derated 10% at every corner.
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SCAN ENABLE
# scan_en is 0 in func mode and 1 in shift mode. The layout flow sets
# ::scan_en_free to leave it open, so that shift paths are timed at the
# func clock and get hold repair.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

if {$mode eq "func"} {

  # WRITE BUS, CREDITS AND CONTROLS
  # Top flops at the corridor ends drive these across up to 300 um of
  # corridor (600 ps with their clock-to-output), and the plane registers
  # them at its pins in the remaining 312 ps. The status select only picks
  # a quarter of a register's input.
  set registered_inputs [get_ports {wr_* cr_* dest_enable* st_select*}]
  set_input_delay {*}$outside -max 600 $registered_inputs
  set_input_delay {*}$outside -min 0 $registered_inputs

  # OUTPUT STREAM AND STATUS
  # Every output leaves a flop near its pin within 156 ps, the last 40 ps in
  # the buffer that parts the pin from the flop's own hold loop. The top
  # keeps 756 ps: its own 470 ps port budget and 286 ps for the corridor.
  set stream_outputs [get_ports {out_tdata* out_tuser* out_tlast out_tvalid st_free st_ecc_* st_credit_* st_drop* st_stall st_oldest_* st_held}]
  set_output_delay {*}$outside -max 756 $stream_outputs
  set_output_delay {*}$outside -min 0 $stream_outputs

  # out_tready comes in after the top's 420 ps port budget and up to 180 ps
  # of top wire (planes 0 and 2 take it from the east end of their corridor
  # to the pin at the outer end of the plane's east edge). In the plane it
  # selects the next cell at the output and stage registers.
  set_input_delay {*}$outside -max 600 [get_ports out_tready]
  set_input_delay {*}$outside -min 0 [get_ports out_tready]

  # RESET AND SCAN
  # rst_n leaves the top's own copy of the last reset stage, and 360 ps
  # cover its clock-to-output and wire to the four pins. The plane keeps
  # 552 ps, since the reset also enters the credit counters, which take
  # back the credit of cells picked and not begun. scan_en comes from its
  # own buffer tree within 400 ps, and the plane keeps 512 ps for its
  # fan-out.
  set_input_delay {*}$outside -max 360 [get_ports rst_n]
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]

  # Scan data carries nothing in func mode. Half the cycle on each side lets
  # the top route it with any bus.
  set_input_delay {*}$outside -max 470 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 470 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]

} else {

  # SHIFT
  # The tester and the top's scan wiring take 4 ns on each side of the
  # 10 ns shift cycle. That leaves the plane 6 ns for the wire to the first
  # or from the last flop of a chain, and times every other port alike.
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# EARLIEST INPUTS
# Every input but scan_en leaves a top register and crosses the corridor,
# so no data reaches a pin with the clock. Each group's earliest arrival
# is the fastest one at FF over the four planes in the flat timing of the
# routed top (commit 3653261), from the planes' mean register clock, less
# 15 ps for the top's own repairs and routing to move it. Taken at 0 ps,
# the plane padded its input paths for a hold miss that the corridor
# never gives. scan_en is constant in func mode and keeps 0 ps.
set earliest_inputs {
  wr_*           10
  cr_*           20
  dest_enable*   80
  st_select*     25
  out_tready     20
  rst_n          45
  scan_in*       70
}
foreach {group delay} $earliest_inputs {
  set_input_delay {*}$outside -min $delay [get_ports $group]
}
