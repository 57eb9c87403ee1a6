proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "pins: no port matches $args"
  }
  return $names
}

proc edge {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

# CLOCK AND RESETS
# The core clock enters at the southwest corner, where the chip's clock
# tile is, and runs up the west strip to the row channel.
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$margin + 1.0}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names rst_n scan_en] \
  -region [edge left [expr {$margin + 2}] [expr {$margin + 12}]]

# INGRESS
# The ingress pins face the SRAM columns, so that the ingress pipeline sits
# in the middle of the strip and each row's write bus leaves it for its own
# corridor.
set_io_pin_constraint -pin_names [port_names s_axis_*] -region [edge left $sram_bottom $sram_top]

# REGISTER PORT
# Chain 40 is the register domain's, so its pins sit with the register port.
set_io_pin_constraint -pin_names [port_names reg_* {scan_in[40]} {scan_out[40]}] \
  -region [edge bottom [expr {$margin + 2}] [expr {$margin + 60}]]

# READY AND VALID OF PLANES 1 AND 3
# Each port faces its plane's own pin, so that the path through its reset
# gate in the east gap runs straight across.
set facing_pins {}
foreach number {1 3} {
  foreach {port pin} {tready out_tready tvalid out_tvalid} {
    set box [[[dict get $planes $number] findITerm $pin] getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name plane${number}_$port -layer M4 -location [list $die_width $y] -force_to_die_boundary
    lappend facing_pins plane${number}_$port
  }
}

# PLANE OUTPUTS AND CREDIT RETURNS
# Planes 1 and 3 leave straight east. Planes 0 and 2 come up or down the
# column channel and east along their corridor, so their pins take the
# corridor ends, north to south 0, 1, 3, 2. Credits are registered at the
# corridors' east ends and so enter there too.
set plane_edges [dict create \
  0 [list $north_y1 $die_height] \
  1 [list $north_y0 $north_y1] \
  3 [list $south_y0 $south_y1] \
  2 [list 0 $south_y0]]
dict for {number span} $plane_edges {
  set names [port_names plane${number}_*]
  foreach name $facing_pins {
    set names [lsearch -all -inline -not -exact $names $name]
  }
  if {$number in {0 2}} {
    lappend names {*}[port_names credit${number}_* credit[expr {$number + 1}]_*]
  }
  set_io_pin_constraint -pin_names $names -region [edge right {*}$span]
}

# SCAN
# Chains 0 to 31 enter and leave each plane at its inner edge. Their pins
# sit on the die edge beside that plane, so that the wires run straight
# across it on M7 and take no track in the corridors. The top's core chains
# start and end in the west strip, where most of the top's flops are, half
# at each end of the strip.
dict for {number span} $plane_spans {
  lassign $span x0 x1 side
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 * $number + $bit}]
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names $names -region [edge $side $x0 $x1]
}
set north_chains {}
set south_chains {}
for {set chain 32} {$chain < 40} {incr chain} {
  if {$chain < 36} {
    lappend north_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend south_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -pin_names $north_chains -region [edge left $north_y1 [expr {$die_height - 2}]]
set_io_pin_constraint -pin_names $south_chains -region [edge left [expr {$margin + 14}] $south_y0]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0
