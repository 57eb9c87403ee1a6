# One line a corner, in ps: setup WNS and TNS, then the worst hold slack
# and its TNS.
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "FLOW timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage [$scene name] {*}$figures]
  }
}

# Insertion at the clock pins of each corner, the registers' mean and the
# skew between registers that share a path.
proc report_insertion {stage} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts [format "FLOW clock %s %s: mean register insertion %.1f ps" $stage $corner \
            [mean_clock_arrival clk $corner]]
    report_clock_latency -scenes $corner -digits 1
  }
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
}
