source flow/plane/corners.tcl
source flow/layout_checks.tcl
source flow/plane/report.tcl

set results $::env(RESULTS_DIR)
read_db $results/3_place.odb

set scan_en_free 1
read_checked_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is far above M5's, where
# the tree's upper levels run, and would size the tree for wire it never has.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# PORT BUFFERS
# An input may meet only buffers and inverters, and an output registers as
# well: a register's pin counts as logic at an input. Before the tree,
# every port that meets logic gets a buffer of its own beside its pin, and
# an input may still meet registers there, since hold repair puts a buffer
# in front of most of them. After hold repair, each input that still meets
# a register gets its buffer too. Buffered before the tree, all 1,063
# inputs on registers took one, and the plane's worst setup path at SS
# ended 7 ps worse. The buffers are kept from later repairs, which would
# take them out again.
set port_buffers 0
proc buffer_ports {inputs_meet outputs_meet} {
  global port_buffers
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    set allowed [expr {[$bterm getIoType] eq "INPUT" ? $inputs_meet : $outputs_meet}]
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp $allowed [$master getName]]} {
        incr logic
      }
    }
    if {!$logic} {
      continue
    }

    # An input keeps its net, whose name the netlist gives the port, and its
    # loads move behind the buffer.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_$port_buffers]
    set buffered [odb::dbNet_create $block port_net_$port_buffers]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    } else {
      # An output keeps its net too, and the driver and any other loads move
      # in front of the buffer. Moving the port instead left a net of the
      # port's name inside, which the netlist then joined to the port.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $buffered
      [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    puts "FLOW port buffer on [$bterm getName]"
    incr port_buffers
  }
}
buffer_ports {^(BUF|HB|INV|TIE|SDF|DFF|ICG)} {^(BUF|INV|TIE|SDF|DFF|ICG)}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# CLOCK GATES IN THE CLOCK VT
# The RTL's gates are RVT cells. Repair moves most of them to the first Vt
# by sizing, but leaves the small gates in front of the SRAMs, whose clock
# then takes up to 12 ps longer at SS. Each gate still in another Vt takes
# the first Vt's cell of the same size.
set clock_tag [dict get {RVT R LVT L SLVT SL} [lindex $::env(SYNTH_VT) 0]]
set gates_swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size tag] && $tag ne $clock_tag} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$clock_tag]
    if {$master eq "NULL"} {
      error "cts: no ${size}_ASAP7_75t_$clock_tag for [$inst getName]"
    }
    $inst swapMaster $master
    incr gates_swapped
  }
}
puts "FLOW clock gates moved to the clock Vt: $gates_swapped"

# CLOCK TREE
# The SRAM clock pins stay on the clock net. The tree builder takes them
# as sinks of the register tree, each on a leaf of its own, and balances
# them with the registers, so no separate macro tree is built.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -max_skew 20
source flow/scan_reorder.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree stands, so that each port budget
# counts from the registers' mean clock arrival. The wires are estimated
# first: the budget counts from the register nearest the mean when the SDC
# is read, and without wires that register is the wrong one.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/plane/sram_clocks.tcl
report_insertion cts
report_corners "after the tree"

# REPAIR
# Hold is padded 3 ps past zero. The routed plane read within 1 ps of its
# own hold slack in the top's flat timing, and the ECO on extracted wires
# takes back what the estimates miss. At 10 ps it also padded about 1,900
# shift paths that met hold after the tree. High effort
# recovers about 6 ps on the output ports, whose flops lose part of their
# 120 ps to the late derate on their clock.
layout_high_effort
repair_design
repair_timing -setup -setup_margin 10

# Hold takes the kit's delay cells as well, where one of them replaces a
# chain of buffers. They are barred again for setup repair, which would
# use them as slow buffers.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3
set_dont_use $delay_cells
buffer_ports {^(BUF|HB|INV)} {^(BUF|INV|TIE|SDF|DFF|ICG)}
global_connect
puts "FLOW port buffers: $port_buffers"
detailed_placement
check_layout

# REPORTS
estimate_parasitics -placement
report_design_area
report_corners cts
report_insertion cts
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/cts_timing.rpt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 >> $results/cts_timing.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
