package require json

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "hold_cells: FAIL $text"
}

proc stop {text} {
  puts "hold_cells: FAIL $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not set"
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$name $path is missing or empty"
  }
  return $path
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# INPUTS
set platform [setting PLATFORM_DIR build/platform/asap7]
set design [setting HOLD_DESIGN]
set netlist [input_file HOLD_NETLIST]
set sdc [input_file HOLD_SDC]
set work [setting HOLD_WORK]
file mkdir $work
set path_file [file join $work path.json]
# A netlist without wires, such as a test case, names its SPEF "none".
if {[setting HOLD_SPEF] eq "none"} {
  set spef ""
} else {
  set spef [input_file HOLD_SPEF]
}
set def ""
if {[info exists ::env(HOLD_DEF)] && $::env(HOLD_DEF) ne ""} {
  set def [input_file HOLD_DEF]
}
set views ""
if {[info exists ::env(HOLD_VIEWS)] && $::env(HOLD_VIEWS) ne ""} {
  set views [setting HOLD_VIEWS]
}

# LIBERTY
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {$found eq ""} {
        stop "no $group $vt Liberty for $corner under $platform"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_2048x39} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$views ne ""} {
    if {![file isfile $views/mcw_plane_$corner.lib]} {
      stop "no timing view $views/mcw_plane_$corner.lib"
    }
    read_liberty -corner $corner $views/mcw_plane_$corner.lib
  }
}

# NETLIST AND WIRES
read_verilog $netlist
if {[catch {link_design $design} message]} {
  stop "$design does not link: $message"
}
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
}

# CONSTRAINTS
# As in the layout flow: func mode with scan_en left open, so that the
# shift paths are timed at the func clock, and the port budgets taken
# from the built tree.
set ::env(SIGNOFF_MODE) func
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "hold_cells: %s hold slack %.1f ps at FF" $design [ps [sta::worst_slack_scene FF min]]]

# HOLD CELLS
# The repair names every buffer it adds for hold hold<N>.
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_name $cell]]} {
    lappend hold_cells $cell
    set is_hold([get_name $cell]) 1
  }
}
if {$def ne ""} {
  set in_def 0
  set in_components 0
  set stream [open $def]
  while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*- hold[0-9]+ } $line]} {
      incr in_def
    }
  }
  close $stream
  puts "hold_cells: $in_def hold cells in the DEF, [llength $hold_cells] in the netlist"
  if {$in_def != [llength $hold_cells]} {
    fail "the DEF holds $in_def hold cells and the netlist [llength $hold_cells]"
  }
}
if {[llength $hold_cells] == 0} {
  stop "no hold cells in $design"
}

# ENDPOINT CLASSES
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set classes {scan_si functional_d sram output_port plane_input other}
set class_names {scan_si "scan SI" functional_d "functional D" sram "SRAM input" output_port "output port"
  plane_input "plane input" other "other"}

# The class of a pin where a hold check ends, or "" for a pin of logic.
proc endpoint_class {pin} {
  global registers
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "output" ? "output_port" : ""}]
  }
  set cell [$pin instance]
  set reference [get_property $cell ref_name]
  if {$reference eq "mcw_plane"} {
    return plane_input
  }
  if {[string match fakeram* $reference]} {
    return sram
  }
  if {[string match ICG* $reference]} {
    return other
  }
  if {[dict exists $registers [get_full_name $cell]]} {
    switch [get_property $pin lib_pin_name] {
      SI { return scan_si }
      D { return functional_d }
      default { return other }
    }
  }
  return ""
}

# The worst hold path at FF to or through a pin, as a dict, or "".
proc hold_path {option pin} {
  global path_file
  report_checks -path_delay min -scenes FF $option $pin -format json > $path_file
  set stream [open $path_file]
  set text [read $stream]
  close $stream
  if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
    fail "the path report for [get_full_name $pin] does not read"
    return ""
  }
  set checks [dict get $report checks]
  if {[llength $checks] != 1} {
    return ""
  }
  return [lindex $checks 0]
}

# FANOUT OF EACH HOLD CELL
# The endpoints behind every hold cell: through further hold cells to the
# pins they drive. A hold cell that feeds logic takes the endpoint of the
# worst hold path through its output.
set paths [dict create]
set unclassified {}
proc endpoints_behind {cell} {
  global behind is_hold paths unclassified
  set name [get_name $cell]
  if {[info exists behind($name)]} {
    return $behind($name)
  }
  set behind($name) {}
  set library_cell [lindex [get_lib_cells -quiet -of_objects $cell] 0]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$library_cell eq "" || ![$library_cell is_buffer] || [llength $inputs] != 1 || [llength $outputs] != 1} {
    lappend unclassified "$name ([get_property $cell ref_name]) is not a buffer"
    return {}
  }
  set found {}
  set through 0
  set net [get_nets -quiet -of_objects $outputs]
  if {$net ne ""} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![$load is_leaf]} {
        continue
      }
      set load_name [get_name [$load instance]]
      if {[info exists is_hold($load_name)]} {
        lappend found {*}[endpoints_behind [$load instance]]
      } elseif {[endpoint_class $load] ne ""} {
        lappend found [get_full_name $load]
      } else {
        set through 1
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend found [get_full_name $port]
    }
  }
  if {$through} {
    set path [hold_path -through $outputs]
    if {$path eq ""} {
      lappend unclassified "$name feeds logic with no timed hold path through it"
    } else {
      set endpoint [dict get $path endpoint]
      lappend found $endpoint
      if {![dict exists $paths $endpoint]} {
        dict set paths $endpoint $path
      }
    }
  }
  if {$found eq "" && !$through} {
    lappend unclassified "$name drives no endpoint"
  }
  set behind($name) [lsort -unique $found]
  return $behind($name)
}

set started [clock seconds]
set endpoints {}
foreach cell $hold_cells {
  lappend endpoints {*}[endpoints_behind $cell]
}
set endpoints [lsort -unique $endpoints]
puts "hold_cells: [llength $hold_cells] hold cells in front of [llength $endpoints] endpoints"

# PATH OF EACH CHAIN
# A chain is an endpoint with at least one hold cell in front. Its clock
# paths part at the last clock cell that launch and capture share.
proc clock_nodes {points} {
  set nodes {}
  foreach point $points {
    set pin [sta::find_pin [dict get $point pin]]
    if {$pin eq "NULL" || $pin eq ""} {
      return -code error "no pin [dict get $point pin]"
    }
    if {[$pin is_driver]} {
      lappend nodes [dict get $point pin]
    }
  }
  return $nodes
}

proc parting {path class} {
  # A path launched at an input port has no launch clock path at all.
  set launch {}
  set capture {}
  if {[dict exists $path source_clock_path]} {
    set launch [dict get $path source_clock_path]
  }
  if {[dict exists $path target_clock_path]} {
    set capture [dict get $path target_clock_path]
  }
  if {$class eq "plane_input"} {
    return plane
  }
  set sink [lindex $launch end]
  if {[llength $launch] && [dict get $sink instance] ne "" && [dict get $sink cell] eq "mcw_plane"} {
    return plane
  }
  if {[llength $launch] == 0} {
    set start [sta::find_pin [dict get $path startpoint]]
    if {$start ne "NULL" && $start ne "" && [$start is_top_level_port]} {
      return input_port
    }
    return ""
  }
  if {[llength $capture] == 0} {
    return ""
  }
  set launch_nodes [clock_nodes $launch]
  set capture_nodes [clock_nodes $capture]
  set common 0
  while {$common < [llength $launch_nodes] && $common < [llength $capture_nodes]
         && [lindex $launch_nodes $common] eq [lindex $capture_nodes $common]} {
    incr common
  }
  if {$common == 0} {
    return ""
  }
  set depth [expr {max([llength $launch_nodes], [llength $capture_nodes]) - $common}]
  if {$depth == 0} {
    return same_leaf
  }
  if {$depth == 1} {
    return same_parent
  }
  # The tree may start with a run of single buffers (delay cells ahead of
  # its first branch), so paths that part at its end part at the root.
  set trunk 1
  foreach node [lrange $launch_nodes 0 [expr {$common - 2}]] {
    if {[loads $node] != 1} {
      set trunk 0
    }
  }
  if {$trunk} {
    return root
  }
  return levels_up_$depth
}

proc loads {driver} {
  global load_count
  if {![info exists load_count($driver)]} {
    set count 0
    set pin [sta::find_pin $driver]
    if {[$pin is_top_level_port]} {
      set net [[$pin term] net]
    } else {
      set net [$pin net]
    }
    if {$net ne "NULL" && $net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_leaf] && [$pin is_load]} {
          incr count
        }
      }
    }
    set load_count($driver) $count
  }
  return $load_count($driver)
}

# The sum of the hold cells' own delays on the path, in ps.
proc hold_delay {path} {
  global is_hold
  set total 0.0
  set previous ""
  foreach point [dict get $path source_path] {
    set instance [dict get $point instance]
    if {[info exists is_hold($instance)] && $previous ne "" && [dict get $previous instance] eq $instance} {
      set total [expr {$total + [ps [dict get $point arrival]] - [ps [dict get $previous arrival]]}]
    }
    set previous $point
  }
  return $total
}

set partings {same_leaf same_parent levels_up root input_port plane}
set parting_names {same_leaf "same leaf cell" same_parent "same parent" levels_up "two or more levels up"
  root "root or clock port" input_port "input port launch" plane "inside a plane"}
set other_pins [dict create]
set levels [dict create]
foreach endpoint $endpoints {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend unclassified "no pin $endpoint"
    continue
  }
  set class [endpoint_class $pin]
  if {$class eq ""} {
    lappend unclassified "$endpoint is no endpoint"
    continue
  }
  if {$class eq "other"} {
    set key [expr {[$pin is_top_level_port] ? "port" : "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"}]
    dict incr other_pins $key
  }
  if {![dict exists $paths $endpoint]} {
    set path [hold_path -to $pin]
    if {$path eq ""} {
      lappend unclassified "no timed hold path to $endpoint"
      continue
    }
    dict set paths $endpoint $path
  }
  set path [dict get $paths $endpoint]
  if {[catch {parting $path $class} part] || $part eq ""} {
    lappend unclassified "clock paths to $endpoint part nowhere known: $part"
    continue
  }
  if {[regexp {^levels_up_([0-9]+)$} $part -> depth]} {
    dict incr levels $depth
    set part levels_up
  }
  set slack [ps [dict get $path slack]]
  set chain_record($endpoint) [list $class $part $slack [expr {$slack - [hold_delay $path]}] [dict get $path startpoint]]
}

# COUNTS
# A hold cell in front of several endpoints counts with the one of least
# slack.
foreach class $classes {
  set chains($class) 0
  set cells($class) 0
  set slacks($class) {}
  set without($class) {}
}
foreach part $partings {
  set chains($part) 0
  set cells($part) 0
}
foreach endpoint [array names chain_record] {
  lassign $chain_record($endpoint) class part slack estimate
  incr chains($class)
  incr chains($part)
  lappend slacks($class) $slack
  lappend without($class) $estimate
}
set cells_of [dict create]
foreach cell $hold_cells {
  set best ""
  foreach endpoint $behind([get_name $cell]) {
    if {[info exists chain_record($endpoint)]
        && ($best eq "" || [lindex $chain_record($endpoint) 2] < [lindex $chain_record($best) 2])} {
      set best $endpoint
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $chain_record($best) class part
  incr cells($class)
  incr cells($part)
  dict lappend cells_of $best [get_name $cell]
}

# CHAIN LIST
set stream [open [file join $work chains.txt] w]
foreach endpoint [lsort [array names chain_record]] {
  lassign $chain_record($endpoint) class part slack estimate start
  set names [expr {[dict exists $cells_of $endpoint] ? [dict get $cells_of $endpoint] : ""}]
  puts $stream [format "%s %s %s %s %.1f %.1f %s" $endpoint $start $class $part $slack $estimate $names]
}
close $stream

foreach problem [lrange $unclassified 0 19] {
  fail $problem
}
if {[llength $unclassified] > 20} {
  fail "[expr {[llength $unclassified] - 20}] more hold cells or endpoints unclassified"
}

proc middle {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts "\nhold_cells: $design by endpoint, slack at FF in ps, without the hold cells estimated"
puts [format "%-16s %7s %10s %10s %15s %15s %18s" class chains "hold cells" "slack now" "without, worst" "without, median" "chains below 0"]
set total_chains 0
set total_cells 0
foreach class $classes {
  set negative 0
  foreach value $without($class) {
    if {$value < 0} {
      incr negative
    }
  }
  if {$chains($class)} {
    puts [format "%-16s %7d %10d %10.1f %15.1f %15.1f %18d" [dict get $class_names $class] $chains($class) $cells($class) \
      [tcl::mathfunc::min {*}$slacks($class)] [tcl::mathfunc::min {*}$without($class)] [middle $without($class)] $negative]
  } else {
    puts [format "%-16s %7d %10d %10s %15s %15s %18d" [dict get $class_names $class] 0 $cells($class) - - - 0]
  }
  incr total_chains $chains($class)
  incr total_cells $cells($class)
}
puts [format "%-16s %7d %10d" total $total_chains $total_cells]
dict for {key count} $other_pins {
  puts "hold_cells: other endpoints at $key: $count"
}

puts "\nhold_cells: $design by where the launch and capture clock paths part"
puts [format "%-24s %7s %10s" "clock paths part at" chains "hold cells"]
foreach part $partings {
  puts [format "%-24s %7d %10d" [dict get $parting_names $part] $chains($part) $cells($part)]
}
foreach depth [lsort -integer [dict keys $levels]] {
  puts "hold_cells: chains with $depth clock cells below the parting point on the longer side: [dict get $levels $depth]"
}
puts ""

foreach class $classes {
  puts "FIGURE hold_chains $class $chains($class)"
  puts "FIGURE hold_cells $class $cells($class)"
}
foreach part $partings {
  puts "FIGURE hold_chains_parting $part $chains($part)"
  puts "FIGURE hold_cells_parting $part $cells($part)"
}
puts "FIGURE hold_cells total [llength $hold_cells]"
puts "hold_cells: [expr {[clock seconds] - $started}] s for the chains"

# RESULT
if {$total_chains != [llength $endpoints]} {
  fail "[expr {[llength $endpoints] - $total_chains}] of [llength $endpoints] chains are not counted"
}
if {$total_cells != [llength $hold_cells]} {
  fail "[expr {[llength $hold_cells] - $total_cells}] of [llength $hold_cells] hold cells are not counted"
}
if {[llength $failures]} {
  puts "hold_cells: FAIL, [llength $failures] misses"
  exit 1
}
puts "hold_cells: PASS"
exit 0
