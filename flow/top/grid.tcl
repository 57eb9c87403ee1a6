add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the top's own rows in the strip, corridors
# and channels. M7 straps cross everything, planes included, and the M8/M9
# mesh carries the current from the bumps. M8 and M9 hold no signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 straps are 1.8 um wide, just under the width at which a via
# needs two cuts, with the 1.1 um between them that wide straps need. The
# earlier 1.6 um on an 8 um pitch dropped 2.56% on VSS at the west strip.
add_pdn_stripe -grid top -layer M8 -width 1.8 -pitch 5.8 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch 5.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants more room between V6 and between V8 cuts than the default
# via arrays leave.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PLANES
# Each plane's grid ends in M6 pins, which the M7 straps pick up.
define_pdn_grid -name plane -macro -cells {^mcw_plane$} -voltage_domains CORE -halo 0
add_pdn_connect -grid plane -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# SRAM supply pins run on M4 across the macro, under the top's M5 straps.
define_pdn_grid -name sram -macro -cells {^fakeram} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# GRID CHECK
# Every supply pin of a macro must be on its net and the grid must be one
# piece per net, or the stage fails.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "grid: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $results/grid_$net.rpt} message]} {
    error "grid: $net is not one connected grid: $message"
  }
}
puts "CHECK grid VDD and VSS connected, every macro supply pin on its net"
