set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "flat_timing: FAIL $text"
}

proc stop {text} {
  puts "flat_timing: FAIL $text"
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

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

# INPUTS
set platform [setting PLATFORM_DIR build/platform/asap7]
set top_netlist [input_file FLAT_TOP_NETLIST]
set plane_netlist [input_file FLAT_PLANE_NETLIST]
set plane_spef [input_file FLAT_PLANE_SPEF]
set sdc [input_file FLAT_SDC]
# A placed top has no extracted wires yet. Its SPEF is then named "none"
# and its nets are timed as ideal, which the output says.
if {[setting FLAT_TOP_SPEF] eq "none"} {
  set top_spef ""
} else {
  set top_spef [input_file FLAT_TOP_SPEF]
}
set extra_sdc ""
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra_sdc [input_file FLAT_EXTRA_SDC]
}
set planes {u_plane0 u_plane1 u_plane2 u_plane3}
set insertion_limit 600.0
set skew_limit 100.0

# LIBERTY
# The same files as the layout's corners take, in every Vt flavour so that
# any cell of either level links.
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
}

# NETLISTS
read_verilog $plane_netlist
read_verilog $top_netlist
if {[catch {link_design mcw_top} message]} {
  stop "mcw_top does not link: $message"
}
foreach plane $planes {
  set cell [get_cells -quiet $plane]
  if {$cell eq "" || [get_property $cell ref_name] ne "mcw_plane"} {
    stop "$plane is not an mcw_plane"
  }
  if {[llength [get_cells -quiet $plane/*]] == 0} {
    stop "$plane has no netlist inside, so it would be timed as a black box"
  }
}

# PARASITICS
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  puts "flat_timing: note, the top's nets have no parasitics"
}
foreach plane $planes {
  read_spef -path $plane $plane_spef
}
report_parasitic_annotation

# CONSTRAINTS
# With the tree marked as built, the SDC takes its port budgets from the
# register nearest the mean clock arrival, as in the layout's reports.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# SLACK
foreach corner {SS FF} {
  foreach {side check} {max setup min hold} {
    set worst [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]
    figure "${check}_wns_ps_$corner" $worst
    figure "${check}_tns_ps_$corner" $total
    if {$worst < 0} {
      fail "$check slack at $corner is [format %.1f $worst] ps"
    } elseif {$worst > 1e6} {
      fail "no $check path is timed at $corner"
    }
  }
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1
}

# INSERTION AND SKEW
# The late arrival of the rising clk edge at every sink of the core clock
# in both levels: the clock pins of the registers, those behind clock
# gates included, and of the SRAMs, which take the same edge.
set kinds {top_flops plane_flops top_srams plane_srams}
set kind_names {top_flops "top flops" plane_flops "plane flops" top_srams "top SRAMs" plane_srams "plane SRAMs"}
foreach kind $kinds {
  set sinks($kind) {}
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance is_macro] || [string match fakeram* [get_property $instance ref_name]]} {
    set kind srams
  } else {
    set kind flops
  }
  if {[string match u_plane* [get_full_name $pin]]} {
    lappend sinks(plane_$kind) $pin
  } else {
    lappend sinks(top_$kind) $pin
  }
}

# An SRAM that the search does not take for a register on clk would drop
# out of the figures unseen, so every one in the netlist is counted.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set sram_sinks [expr {[llength $sinks(top_srams)] + [llength $sinks(plane_srams)]}]
if {[llength $srams] != $sram_sinks} {
  fail "[llength $srams] SRAMs in the netlist, but $sram_sinks SRAM clock pins on clk"
}
set counts {}
foreach kind $kinds {
  if {[llength $sinks($kind)] == 0} {
    stop "no [dict get $kind_names $kind] are clocked by clk"
  }
  lappend counts "[llength $sinks($kind)] [dict get $kind_names $kind]"
}
puts "flat_timing: sinks on clk: [join $counts {, }]"

foreach corner {SS FF} {
  set unclocked 0
  foreach kind $kinds {
    set latest($kind) -1e9
    set earliest($kind) 1e9
    foreach pin $sinks($kind) {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        incr unclocked
        continue
      }
      if {$late > $latest($kind)} {
        set latest($kind) $late
        set latest_pin($kind) [get_full_name $pin]
      }
      if {$late < $earliest($kind)} {
        set earliest($kind) $late
        set earliest_pin($kind) [get_full_name $pin]
      }
    }
  }
  if {$unclocked} {
    fail "$unclocked clock sinks get no rising clk edge at $corner"
    continue
  }
  set latest_all -1e9
  set earliest_all 1e9
  foreach kind $kinds {
    figure "insertion_max_ps_${corner}_$kind" $latest($kind)
    figure "insertion_min_ps_${corner}_$kind" $earliest($kind)
    puts [format "flat_timing: %s %s latest %s %.1f, earliest %s %.1f" $corner [dict get $kind_names $kind] \
      $latest_pin($kind) $latest($kind) $earliest_pin($kind) $earliest($kind)]
    if {$latest($kind) > $latest_all} {
      set latest_all $latest($kind)
      set latest_kind $kind
    }
    if {$earliest($kind) < $earliest_all} {
      set earliest_all $earliest($kind)
      set earliest_kind $kind
    }
  }
  figure "insertion_max_ps_$corner" $latest_all
  figure "insertion_min_ps_$corner" $earliest_all
  figure "skew_ps_$corner" [expr {$latest_all - $earliest_all}]
  puts "flat_timing: $corner latest $latest_pin($latest_kind), earliest $earliest_pin($earliest_kind)"
  if {$latest_all > $insertion_limit} {
    fail "insertion at $corner is [format %.1f $latest_all] ps, over $insertion_limit"
  }
  if {$latest_all - $earliest_all > $skew_limit} {
    fail "skew at $corner is [format %.1f [expr {$latest_all - $earliest_all}]] ps, over $skew_limit"
  }
}

# PLANE 0 CROSSINGS
# The longest output and credit paths of plane 0, for its port budgets.
puts "\nflat_timing: plane 0 output, longest"
report_checks -path_delay max -scenes SS -to [get_ports {plane0_tdata* plane0_tuser* plane0_tlast plane0_tvalid}] \
  -fields {slew cap fanout} -digits 1
puts "\nflat_timing: plane 0 credit input, longest"
report_checks -path_delay max -scenes SS -from [get_ports {credit0_data* credit0_valid}] -fields {slew cap fanout} -digits 1
puts "\nflat_timing: plane 0 decoded credits, longest"
report_checks -path_delay max -scenes SS -through [get_pins {u_plane0/cr_*}] -fields {slew cap fanout} -digits 1

# RESULT
if {[llength $failures]} {
  puts "flat_timing: FAIL, [llength $failures] misses"
  exit 1
}
puts "flat_timing: PASS"
exit 0
