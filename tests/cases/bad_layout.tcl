source flow/read_platform.tcl
source flow/layout_checks.tcl

read_db build/mcw_plane/3_place.odb
set bad_sdc build/flow/bad_layout.sdc
set file [open $bad_sdc w]
puts $file "create_clock -name clk -period 940 \[get_ports clk\]"
puts $file "set_input_delay 100 -clock clk \[get_ports {wr_* no_such_port}\]"
close $file
read_checked_sdc $bad_sdc

# FAULTS
# An SRAM moved onto its neighbour, and a cell taken off its supply.
set block [ord::get_db_block]
set banks [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""} }]]
set banks [lsearch -all -inline -not $banks ""]
set moved [$block findInst [lindex $banks 0]]
lassign [[$block findInst [lindex $banks 1]] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 1000}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

check_layout
