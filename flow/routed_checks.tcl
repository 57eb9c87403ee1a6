# ROUTED CHECKS
# The router's own check of the routed database, and the antenna check,
# which finds nothing on ASAP7 (no antenna rules) but runs as sign-off
# does. A missing report stops the stage, and so do violations; the
# database is then kept beside the stage's own as NAME_failed.odb.
proc check_routed {results name} {
  file delete $results/${name}_drc.rpt
  detailed_route -check_only -output_drc $results/${name}_drc.rpt
  if {![file exists $results/${name}_drc.rpt]} {
    puts "FLOW $name: no violation report"
    exit 1
  }
  set violations 0
  set report [open $results/${name}_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
  puts "FLOW $name: $violations routing violations"
  set antennas [check_antennas -report_file $results/${name}_antenna.rpt]
  puts "FLOW $name: $antennas antenna violations"
  if {$violations || $antennas} {
    write_db $results/${name}_failed.odb
    exit 1
  }
}
