set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner only. The first Vt named gives the flops and clock gates,
# the others add logic cells. Macros come last, since the first library
# sets the units.
set vt_tags {}
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  lappend vt_tags $tag
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
  read_liberty $lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops come from the scan swap after
# the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF*}
foreach tag [lrange $vt_tags 1 end] {
  set_dont_use [list DFF*_$tag DHL*_$tag DLL*_$tag]
}

# RTL
read_rtl -top $design {*}$::env(RTL_BLACKBOX_ARGS) {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their RTL names and values, so that the structural
# sign-off check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, not from the
# clock pin, so the estimate puts no clock tree between pins and registers.
set_layout_estimate -figures {latency 0}

# Clock gates are instantiated through the wrapper. Keep every one of them,
# the always-enabled ones included.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $results/stages

# REPORTS
report_results
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_timing.rpt

# Instances per module, its variants summed, for sizing the window depth.
set counts {}
set module ""
set report [open $results/synth_cells.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^=== (\S+) ===} $line -> name]} {
    regsub {\$.*} $name {} module
    dict incr counts $module 0
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+ cells$} $line -> cells]} {
    dict incr counts $module $cells
    set module ""
  }
}
close $report
puts "MODULE COUNTS"
dict for {module cells} [lsort -stride 2 -index 0 $counts] {
  puts [format "%-28s %8d" $module $cells]
}
puts ""

write_netlist -flat $results/1_synth.v
