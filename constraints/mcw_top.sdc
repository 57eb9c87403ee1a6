source /opt/signoff/sdc.tcl

# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mcw_top.sdc: no mode $mode (func or shift)"
}

# CLOCKS
# Both clocks come from the tester at 10 ns in shift mode.
if {$mode eq "func"} {
  set core_period 940
  set register_period 8000
} else {
  set core_period 10000
  set register_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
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

set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# CLOCK CROSSINGS
# The register port crosses between the two asynchronous clocks through
# synchronizers, and its data is held until a synchronized request or
# acknowledge qualifies it. The data must settle within one period of the
# clock that takes it, and no hold check applies.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $register_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asynchronous. They clear their reset
# synchronizers at once and release through them, so only the wire to
# those flops is bounded, by one period of their clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $register_period
set_false_path -hold -from [get_ports reg_rst_n]

# SCAN CHAINS BY DOMAIN
set core_scan_in_names {}
set core_scan_out_names {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in_names "scan_in\[$chain\]"
  lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in_names]
set core_scan_out [get_ports $core_scan_out_names]
set register_scan_in [get_ports {scan_in[40]}]
set register_scan_out [get_ports {scan_out[40]}]

if {$mode eq "func"} {

  # INGRESS
  set ingress_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
  set_input_delay {*}$core -max 380 $ingress_inputs
  set_input_delay {*}$core -min 0 $ingress_inputs
  set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
  set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

  # PLANE OUTPUTS
  set plane_outputs [get_ports {plane*_tdata* plane*_tuser* plane*_tlast plane*_tvalid}]
  set_output_delay {*}$core -max 470 $plane_outputs
  set_output_delay {*}$core -min 0 $plane_outputs
  set_input_delay {*}$core -max 420 [get_ports plane*_tready]
  set_input_delay {*}$core -min 0 [get_ports plane*_tready]

  # CREDIT RETURNS
  set_input_delay {*}$core -max 420 [get_ports credit*]
  set_input_delay {*}$core -min 0 [get_ports credit*]

  # REGISTER PORT
  set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_input_delay {*}$register -max 4000 $register_inputs
  set_input_delay {*}$register -min 0 $register_inputs
  set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
  set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

  # SCAN
  # scan_en comes from the chip's test controller on a flop near the pin;
  # 100 ps leaves its tree 300 ps to reach the planes' pins, which count
  # on it there at 400 ps.
  set_input_delay {*}$core -max 100 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # The tester neither drives scan_in nor reads scan_out in func mode.
  # 200 ps outside leaves 270 ps of top wire to the planes' scan pins,
  # which count on 470 ps outside the plane. Chain 40 is the register
  # domain's, so its ports are timed on reg_clk like the register port.
  set_input_delay {*}$core -max 200 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 200 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$register -max 4000 $register_scan_in
  set_input_delay {*}$register -min 0 $register_scan_in
  set_output_delay {*}$register -max 4000 $register_scan_out
  set_output_delay {*}$register -min 0 $register_scan_out

} else {

  # SHIFT
  # The tester takes 4 ns on each side of the 10 ns shift cycle, as at the
  # planes. Every port has that budget on the clock of its own logic.
  set register_ports [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
  set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $register_ports $register_scan_in [get_ports {rst_n reg_rst_n}]]]
  set core_outputs [delete_from_list [all_outputs] [concat $register_ports $register_scan_out]]
  set_input_delay {*}$core -max 4000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 4000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
  set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]
  set_input_delay {*}$register -max 4000 $register_scan_in
  set_input_delay {*}$register -min 0 $register_scan_in
  set_output_delay {*}$register -max 4000 $register_scan_out
  set_output_delay {*}$register -min 0 $register_scan_out
}
