# CLOCK ARRIVAL AT BOTH LEVELS
# A plane's registers stand the view's insertion behind its clock pin. The
# view gives it by the slew at the pin, early and late, and the midpoint
# of the two is taken here, as for the top's own registers.
foreach corner {SS FF} {
  set view [open $plane_views/mcw_plane_$corner.lib]
  set view_text [read $view]
  close $view
  if {![regexp {lu_table_template\(template_2\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"} \
          $view_text -> slews]} {
    error "levels: the plane's $corner view has no clock tree path table"
  }
  set plane_slews($corner) [split $slews ,]
  foreach side {min max} {
    set pattern [string map [list @SIDE@ $side] {timing_type : @SIDE@_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)}]
    if {![regexp $pattern $view_text -> values]} {
      error "levels: the plane's $corner view gives no ${side}_clock_tree_path"
    }
    set plane_insertion($corner,$side) [split $values ,]
  }
  set clock_file [open $plane_views/mcw_plane_$corner.clock]
  if {![regexp {register_insertion_ps ([-0-9.]+)} [read $clock_file] -> plane_registers($corner)]} {
    error "levels: the plane's $corner view gives no register insertion"
  }
  close $clock_file
}

proc interpolate {xs ys x} {
  for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Midpoint of early and late arrival of the clk rise at a pin, in ps.
proc clock_arrival {pin {corner SS}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "levels: no clk arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Registers of each plane, in ps: pin arrival and the registers' mean
# insertion, which the view's session measured at its own clock slew. The
# view's tables give how the insertion grows with the slew at the pin.
proc plane_arrivals {{corner SS}} {
  global plane_slews plane_insertion plane_registers
  set arrivals {}
  foreach number {0 1 2 3} {
    set slew [get_property [get_pins u_plane$number/clk] slew_max]
    set growth 0.0
    foreach side {min max} {
      set growth [expr {$growth + ([interpolate $plane_slews($corner) $plane_insertion($corner,$side) $slew]
                                   - [lindex $plane_insertion($corner,$side) 0]) / 2}]
    }
    set inner [expr {$plane_registers($corner) + $growth}]
    lappend arrivals [expr {[clock_arrival u_plane$number/clk $corner] + $inner}]
  }
  return $arrivals
}

proc plane_mean {{corner SS}} {
  set arrivals [plane_arrivals $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The spread of clk arrivals over the top's registers and the planes'
# registers together, at each corner, without derates or uncertainty.
proc report_levels {stage} {
  foreach corner {SS FF} {
    set top [dict values [dict get [::clock_arrival::sinks clk] $corner]]
    set planes [plane_arrivals $corner]
    set all [concat $top $planes]
    puts [format "FLOW clock levels %s %s: top registers %.1f to %.1f ps (mean %.1f), planes %.1f to %.1f ps, spread %.1f ps" \
      $stage $corner [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
      [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
      [tcl::mathfunc::min {*}$planes] [tcl::mathfunc::max {*}$planes] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}
