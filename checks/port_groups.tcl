proc stop {text} {
  global corner
  if {[info exists corner]} {
    puts "port_groups: $corner FAIL $text"
  } else {
    puts "port_groups: FAIL $text"
  }
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {what path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$what $path is missing or empty"
  }
  return $path
}

# CORNER SESSIONS
# A session reads one corner only, because with several corners loaded the
# plane's view takes the delays of the wrong one. Without PORT_GROUPS_CORNER
# the script runs one session of its own per corner and sums them up.
if {![info exists ::env(PORT_GROUPS_CORNER)]} {
  set corners [setting PORT_GROUPS_CORNERS "SS TT FF"]
  set log_dir [setting PORT_GROUPS_LOGS build/port_groups]
  set threads [setting PORT_GROUPS_THREADS 1]
  file mkdir $log_dir
  foreach corner $corners {
    set ::env(PORT_GROUPS_CORNER) $corner
    set command [list [info nameofexecutable] -no_init -exit -threads $threads [info script]]
    set sessions($corner) [open |[concat $command [list > $log_dir/$corner.log 2>@1]] w]
  }
  unset corner
  foreach corner $corners {
    set status($corner) 0
    if {[catch {close $sessions($corner)}]} {
      set status($corner) 1
    }
  }

  set failures {}
  set worst_distance -1
  foreach corner $corners {
    set handle [open $log_dir/$corner.log]
    set lines [split [read $handle] \n]
    close $handle
    set verdict ""
    foreach line $lines {
      if {[regexp {^(port_groups|FIGURE|Error|  )} $line]} {
        puts $line
      }
      if {[regexp "^port_groups: $corner (PASS|FAIL)(.*)" $line -> verdict detail]} {
        set details($corner) [string trim $detail " ,"]
      }
      if {[regexp "^FIGURE port_skew_worst_$corner (\\S+)" $line -> value]} {
        set worst($corner) $value
      }
    }
    puts ""
    if {$verdict eq ""} {
      lappend failures "$corner gave no result, see $log_dir/$corner.log"
    } elseif {$verdict eq "FAIL" || $status($corner)} {
      lappend failures "$corner $details($corner)"
    }
    if {[info exists worst($corner)] && $worst($corner) > $worst_distance} {
      set worst_distance $worst($corner)
      set worst_corner $corner
    }
  }
  if {$worst_distance < 0 && [llength $failures] == 0} {
    lappend failures "no corner gave its worst distance"
  }
  if {[llength $failures]} {
    puts "port_groups: FAIL [join $failures {; }]"
    exit 1
  }
  puts [format "port_groups: PASS at %s, worst %.1f ps at %s" [join $corners ", "] $worst_distance $worst_corner]
  exit 0
}

proc inputs_of {instance} {
  return [get_pins -quiet -of_objects $instance -filter "direction==input"]
}

proc outputs_of {instance} {
  return [get_pins -quiet -of_objects $instance -filter "direction==output"]
}

proc loads_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc driver_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# INPUTS
set corner $::env(PORT_GROUPS_CORNER)
if {$corner ni {SS TT FF}} {
  stop "no corner $corner (SS, TT or FF)"
}
set platform [setting PLATFORM_DIR build/platform/asap7]
set netlist [input_file netlist [setting PORT_GROUPS_NETLIST build/mcw_top/6_final.v]]
set spef [input_file SPEF [setting PORT_GROUPS_SPEF build/mcw_top/6_final.spef]]
set views [setting PORT_GROUPS_VIEWS build/mcw_plane/views]
set view $views/mcw_plane_$corner.lib
if {![file isfile $view] || [file size $view] == 0} {
  stop "no timing view of the plane at $corner ($view)"
}
set sdc [input_file SDC [setting PORT_GROUPS_SDC constraints/mcw_top.sdc]]
set extra_sdc [setting PORT_GROUPS_EXTRA_SDC ""]
if {$extra_sdc ne ""} {
  input_file "extra SDC" $extra_sdc
}
set through [setting PORT_GROUPS_TRACE buffers]
if {$through ni {buffers logic}} {
  stop "no trace $through (buffers or logic)"
}
set planes {u_plane0 u_plane1 u_plane2 u_plane3}

# LIBERTY
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {$files eq ""} {
      stop "no $group $vt Liberty for $corner under $platform"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_2048x39} {
  read_liberty [input_file "$macro Liberty" $platform/lib/NLDM/$macro.lib]
}
read_liberty $view

# NETLIST AND PARASITICS
read_verilog $netlist
if {[catch {link_design mcw_top} message]} {
  stop "mcw_top does not link: $message"
}
foreach plane $planes {
  set cell [get_cells -quiet $plane]
  if {$cell eq "" || [get_property $cell ref_name] ne "mcw_plane" || ![get_property $cell is_macro]} {
    stop "$plane is not linked to the plane's timing view"
  }
}
read_spef $spef
# A net without parasitics would be timed as an ideal wire. Only drivers
# without loads, such as spare adder outputs, may be left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  stop "cannot read the parasitic annotation report"
}
set listed [string trim $listed]
if {[llength $listed] != $unannotated} {
  stop "the annotation report lists [llength $listed] drivers for $unannotated"
}
if {$partial} {
  stop "$partial nets are partly annotated by $spef"
}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    stop "cannot find the unannotated driver $name"
  }
  if {[llength [loads_of [get_nets -of_objects $pin]]]} {
    stop "net of $name has loads but no parasitics"
  }
}
puts "port_groups: $corner $unannotated drivers without loads have no parasitics: [join $listed {, }]"

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]
foreach clock {clk reg_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the SDC defines no $clock"
  }
}
# reg_clk registers are held to the same 47 ps, 5% of the core period
# rather than of their own.
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]

# CELL KINDS
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}

# SRAMs are left out, as the tree balances registers only. Clock gates
# and other clocked cells end a trace.
proc kind {instance} {
  global registers kinds
  set reference [get_property $instance ref_name]
  if {$reference eq "mcw_plane"} {
    return plane
  }
  if {[get_property $instance is_macro]} {
    return macro
  }
  if {[dict exists $registers [get_full_name $instance]]} {
    return register
  }
  if {![info exists kinds($reference)]} {
    set lib_cell [$instance liberty_cell]
    if {$lib_cell eq "NULL"} {
      stop "[get_full_name $instance] has no Liberty cell $reference"
    }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kinds($reference) buffer
    } else {
      set kinds($reference) logic
      foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin is_clock]} {
          set kinds($reference) clocked
        }
      }
    }
  }
  return $kinds($reference)
}

# TRACING
# A trace passes buffers and inverters, or with PORT_GROUPS_TRACE=logic
# any cell that is not clocked, which takes the first register stage
# behind every port.
set passing [expr {$through eq "logic" ? {buffer logic} : {buffer}}]

# found: register name -> list of {port how}, cells: register name -> instance
set found [dict create]
set cells [dict create]

proc note {instance port how} {
  global found cells
  set name [get_full_name $instance]
  dict lappend found $name [list $port $how]
  dict set cells $name $instance
}

proc pin_of {instance name} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  stop "[get_full_name $instance] has no pin $name"
}

# Register pins that a port may reach. Scan enable and the asynchronous
# set and clear are not data, and an unknown pin stops the run.
set data_pins {D SI}
set other_pins {CLK SE SETN RESETN}

proc trace_forward {port net} {
  global data_pins other_pins passing
  set visited [dict create]
  set pending [loads_of $net]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set instance [$pin instance]
    set load_kind [kind $instance]
    if {$load_kind in $passing} {
      foreach output [outputs_of $instance] {
        lappend pending {*}[loads_of [get_nets -of_objects $output]]
      }
    } elseif {$load_kind eq "register"} {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name in $data_pins} {
        note $instance $port $pin_name
      } elseif {$pin_name ni $other_pins} {
        stop "$port reaches pin $name, neither data nor clock nor control"
      }
    }
  }
}

# The cell behind a net through buffers and inverters, as {kind pin}, with
# the kind "none" where a port or nothing drives the net.
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {[llength $driver] != 1} {
      return [list none ""]
    }
    set instance [$driver instance]
    set driver_kind [kind $instance]
    if {$driver_kind ne "buffer"} {
      return [list $driver_kind $driver]
    }
    set net [get_nets -of_objects [inputs_of $instance]]
  }
  stop "the buffer chain behind [get_full_name $net] does not end"
}

# With buffers only, an output port that meets a two-input gate, as at the
# reset gates of s_axis_tready, reg_ack and the plane tvalid outputs, also
# counts the registers behind both gate inputs.
proc trace_back {port net} {
  global through
  if {$through eq "logic"} {
    set visited [dict create]
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      lassign [source_of $net] source_kind pin
      if {$source_kind eq "register"} {
        note [$pin instance] $port [get_property $pin lib_pin_name]
      } elseif {$source_kind eq "logic" && ![dict exists $visited [get_full_name $pin]]} {
        dict set visited [get_full_name $pin] 1
        foreach input [inputs_of [$pin instance]] {
          lappend pending [get_nets -of_objects $input]
        }
      }
    }
    return
  }
  lassign [source_of $net] source_kind pin
  if {$source_kind eq "register"} {
    note [$pin instance] $port [get_property $pin lib_pin_name]
    return
  }
  if {$source_kind ne "logic"} {
    return
  }
  set gate_inputs [inputs_of [$pin instance]]
  if {[llength $gate_inputs] != 2} {
    return
  }
  foreach input $gate_inputs {
    lassign [source_of [get_nets -of_objects $input]] source_kind pin
    if {$source_kind eq "register"} {
      note [$pin instance] $port gated
    }
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    stop "no net on port $name"
  }
  if {[get_property $port direction] eq "input"} {
    trace_forward $name $net
  } else {
    trace_back $name $net
  }
}

# RESET COPIES
# Registers that drive a plane's rst_n pin, and every copy of the same
# stage, which shares its first stage.
proc first_stage_of {instance} {
  lassign [source_of [get_nets -of_objects [pin_of $instance D]]] source_kind pin
  if {$source_kind ne "register"} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

set first_stages {}
foreach plane $planes {
  lassign [source_of [get_nets -of_objects [get_pins $plane/rst_n]]] source_kind pin
  if {$source_kind ne "register"} {
    stop "$plane/rst_n is not driven by a register through buffers"
  }
  note [$pin instance] $plane/rst_n plane_reset
  set stage [first_stage_of [$pin instance]]
  if {$stage ne "" && $stage ni $first_stages} {
    lappend first_stages $stage
  }
}

proc group_of {register clock} {
  global found cells first_stages
  if {$clock eq "reg_clk"} {
    return register_port
  }
  set uses [dict get $found $register]
  if {[lsearch -index 1 $uses plane_reset] >= 0
      || [first_stage_of [dict get $cells $register]] in $first_stages} {
    return reset_copies
  }
  set ports [lmap use $uses {lindex $use 0}]
  foreach {group pattern} {credits credit* ingress s_axis_* plane_stream plane* register_port reg_* scan scan_*} {
    if {[lsearch -glob $ports $pattern] >= 0} {
      return $group
    }
  }
  return other
}

# ARRIVALS
# Midpoint of the early and late arrival of a rising clock edge, in ps,
# which leaves out the derates. Returns {clock arrival}.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set rising {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      lappend rising [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  if {[llength $rising] != 1} {
    stop "[get_full_name $pin] takes [llength $rising] rising clock edges, not one"
  }
  return [lindex $rising 0]
}

proc register_clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property [$pin liberty_port] is_register_clock]} {
      return $pin
    }
  }
  stop "[get_full_name $instance] has no clock pin"
}

# The plane's port registers stand the midpoint of its min and max clock
# tree path behind its clk pin, looked up at the pin's rising slew.
set handle [open $view]
set view_text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $view_text]} {
  stop "the plane's $corner view is not in ps"
}
if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $view_text clock_group]} {
  stop "the plane's $corner view has no clk pin"
}
set clock_text [string range $view_text [lindex $clock_group 1] end]
if {[regexp -indices {\n\s*pin\s*\(} $clock_text next_pin]} {
  set clock_text [string range $clock_text 0 [lindex $next_pin 0]]
}
foreach side {min max} {
  set pattern [string map [list @SIDE@ $side] {timing_type\s*:\s*@SIDE@_clock_tree_path;[^\}]*?cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
  if {![regexp $pattern $clock_text -> template values]} {
    stop "the plane's $corner view gives no ${side}_clock_tree_path rise table"
  }
  set pattern [string map [list @TEMPLATE@ $template] {lu_table_template\(@TEMPLATE@\)\s*\{\s*variable_1\s*:\s*input_net_transition;\s*index_1\("([^"]+)"}]
  if {![regexp $pattern $view_text -> slews]} {
    stop "the plane's $corner view has no slew index for $template"
  }
  set insertion_slews($side) [split [string map {" " ""} $slews] ,]
  set insertion_values($side) [split [string map {" " ""} $values] ,]
  if {[llength $insertion_slews($side)] != [llength $insertion_values($side)] || [llength $insertion_slews($side)] < 2} {
    stop "the plane's $corner ${side}_clock_tree_path table does not match its index"
  }
}

proc interpolate {xs ys x} {
  for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# clock pin name -> {group clock arrival}
set arrivals [dict create]
dict for {register uses} $found {
  set pin [register_clock_pin [dict get $cells $register]]
  lassign [clock_arrival $pin] clock arrival
  if {$clock ni {clk reg_clk}} {
    stop "$register is clocked by $clock"
  }
  dict set arrivals [get_full_name $pin] [list [group_of $register $clock] $clock $arrival]
}
foreach plane $planes {
  set pin [get_pins $plane/clk]
  lassign [clock_arrival $pin] clock arrival
  set slew [get_property $pin slew_max_rise]
  set inside [expr {([interpolate $insertion_slews(min) $insertion_values(min) $slew]
                     + [interpolate $insertion_slews(max) $insertion_values(max) $slew]) / 2.0}]
  puts [format "port_groups: %s %s/clk at %.1f ps, %.1f ps slew, %.1f ps inside" $corner $plane $arrival $slew $inside]
  dict set arrivals $plane/clk [list planes $clock [expr {$arrival + $inside}]]
}

# SPREAD
foreach clock {clk reg_clk} {
  set values {}
  dict for {pin record} $arrivals {
    if {[lindex $record 1] eq $clock} {
      lappend values [lindex $record 2]
    }
  }
  if {[llength $values] == 0} {
    stop "no port register on $clock"
  }
  set count($clock) [llength $values]
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "port_groups: %s %s mean %.1f ps over %d port registers" $corner $clock $mean($clock) $count($clock)]
}

set over {}
set worst_distance -1
foreach group {ingress plane_stream credits reset_copies scan planes other register_port} {
  set members {}
  dict for {pin record} $arrivals {
    lassign $record member_group clock arrival
    if {$member_group eq $group} {
      lappend members [list $pin $clock $arrival [expr {$arrival - $mean($clock)}]]
    }
  }
  if {[llength $members] == 0} {
    if {$group in {ingress credits reset_copies planes register_port}} {
      stop "no port register found in group $group"
    }
    puts "port_groups: $corner group $group has no registers"
    continue
  }
  set members [lsort -real -index 2 $members]
  set earliest [lindex $members 0]
  set latest [lindex $members end]
  set clocks [lsort -unique [lmap member $members {lindex $member 1}]]
  set group_mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set group_offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
  set group_worst $earliest
  if {abs([lindex $latest 3]) > abs([lindex $earliest 3])} {
    set group_worst $latest
  }
  set distance [expr {abs([lindex $group_worst 3])}]
  puts [format "port_groups: %s %-13s %-7s %4d registers, mean %6.1f ps (%+5.1f), worst %+5.1f ps" \
    $corner $group [join $clocks ,] [llength $members] $group_mean $group_offset [lindex $group_worst 3]]
  puts [format "  earliest %6.1f ps %s" [lindex $earliest 2] [lindex $earliest 0]]
  puts [format "  latest   %6.1f ps %s" [lindex $latest 2] [lindex $latest 0]]
  puts [format "FIGURE port_skew_%s_%s %.1f" $group $corner $distance]
  foreach member $members {
    if {abs([lindex $member 3]) > $limit} {
      lappend over $member
    }
  }
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst [list $group {*}$group_worst]
  }
}
puts [format "FIGURE port_registers_clk_%s %d" $corner $count(clk)]
puts [format "FIGURE port_registers_reg_clk_%s %d" $corner $count(reg_clk)]
puts [format "FIGURE port_skew_worst_%s %.1f" $corner $worst_distance]

# RESULT
lassign $worst group pin clock arrival offset
foreach member [lsort -real -decreasing -index 3 $over] {
  puts [format "port_groups: %s over %s %+.1f ps" $corner [lindex $member 0] [lindex $member 3]]
}
if {[llength $over]} {
  puts [format "port_groups: %s FAIL, %d of %d port registers over %.1f ps, worst %+.1f ps at %s (%s)" \
    $corner [llength $over] [dict size $arrivals] $limit $offset $pin $group]
  exit 1
}
puts [format "port_groups: %s PASS, worst %+.1f ps at %s (%s), limit %.1f ps" $corner $offset $pin $group $limit]
exit 0
