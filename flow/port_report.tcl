set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)

# LEF AND LIBERTY OF ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
foreach lib [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
  read_liberty $lib
}
if {$::env(DESIGN) eq "mcw_top"} {
  read_lef $::env(PLANE_VIEWS)/mcw_plane.lef
  read_liberty $::env(PLANE_VIEWS)/mcw_plane_$corner.lib
}
read_def $results/$stage.def

# ONE CORNER, AS SIGN-OFF TIMES IT
# Each port budget counts from the register nearest the mean clock arrival
# when the constraints are read. The router's own sessions find that mean
# by another route, and on the routed plane of release 1.1 they took a
# register that read out_tdata 30 ps worse at SS than sign-off. This
# session runs in the open timer, which sign-off also uses, with one corner
# loaded, the stage's wires read first and the constraints after them.
read_spef $results/$stage.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT PATHS
set reference [lindex [at_mean_arrival clk] end]
puts "FLOW ports $stage $corner: budgets count from [get_full_name $reference]"
foreach {name side ends} [list input setup -from input hold -from output setup -to output hold -to] {
  set ports [expr {$name eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths $ends $ports -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "port_report: no $name $side path"
  }
  puts [format "FLOW ports %s %s: %s %s slack %.1f ps at %s" $stage $corner $name $side \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Whole-design worst slacks of the same session, for comparison with the
# stage's own report of both corners together.
puts [format "FLOW ports %s %s: design setup %.1f ps, hold %.1f ps" $stage $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
