source flow/read_platform.tcl

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)

source flow/plane/scan_swap.tcl

# CORE SIZE
# The core is sized from the swapped netlist so that cells, taps and SRAMs
# fill 53% of it. Its height is an even number of rows, so that the
# mirrored copies at the top sit on the row grid.
set utilization 0.53
set tap_master TAPCELL_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} [lindex $::env(SYNTH_VT) 0]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instance_area {kind} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set is_macro [$master isBlock]
    set is_tap [string match TAPCELL* [$master getName]]
    if {($kind eq "macro" && $is_macro) || ($kind eq "tap" && $is_tap)
        || ($kind eq "cell" && !$is_macro && !$is_tap)} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

# The die, the core and 2.16 um on each side, stays within the plane's
# outline goal of 24,400 um2. With the SRAM clock gates the cells at 53%
# gave a die of 24,414 um2, and the core then loses the sites that take
# it back under, which leaves 53.0% to one decimal.
set die_goal 24400.0
proc plan_core {area} {
  set side [expr {sqrt($area)}]
  set rows [expr {2 * round($side / 0.54)}]
  set sites [expr {int(ceil($area / ($rows * 0.27) / 0.054))}]
  set widest [expr {int(floor(($::die_goal / ($rows * 0.27 + 4.32) - 4.32) / 0.054))}]
  set sites [expr {min($sites, $widest)}]
  initialize_floorplan -rows $rows -sites $sites -core_space 2.16 -site asap7sc7p5t
  source flow/plane/macros.tcl
  tapcell -distance 25 -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x 2 -halo_width_y 2
}

set cell_area [instance_area cell]
set macro_area [instance_area macro]
plan_core [expr {($cell_area + $macro_area) / $utilization}]

# The taps of the first plan are counted in the second.
set tap_area [instance_area tap]
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
plan_core [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used [expr {[instance_area cell] + [instance_area tap] + [instance_area macro]}]
puts [format "FLOW core %.2f x %.2f um, %d rows, utilization %.1f%% (cells %.0f, taps %.0f, SRAMs %.0f um2)" \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
        [expr {round([$core dy] / double($dbu) / 0.27)}] [expr {100 * $used / $core_area}] \
        [instance_area cell] [instance_area tap] [instance_area macro]]

source flow/plane/pins.tcl
source flow/plane/grid.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
