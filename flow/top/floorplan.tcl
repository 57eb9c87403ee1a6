set results $::env(RESULTS_DIR)
set flow [file dirname [file normalize [info script]]]
source $flow/../read_platform.tcl
source $flow/../layout_checks.tcl
source $flow/read_plane.tcl

set netlist $results/1_synth.v
if {[info exists ::env(TOP_NETLIST)]} {
  set netlist $::env(TOP_NETLIST)
}
read_verilog $netlist
link_design $::env(DESIGN)
read_checked_sdc $::env(SDC_FILE)

# SCAN FLOPS
source $flow/../plane/scan_swap.tcl

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# BLOCKS AND SRAMS
set planes {}
set group_banks {}
set reassembly {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mcw_plane"} {
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
      error "floorplan: plane instance [$inst getName] has no number"
    }
    dict set planes $number $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend group_banks $inst
  } elseif {$master eq "fakeram7_2048x39"} {
    lappend reassembly $inst
  }
}
if {[lsort [dict keys $planes]] ne {0 1 2 3}} {
  error "floorplan: expected planes 0 to 3, found [lsort [dict keys $planes]]"
}
if {[llength $group_banks] != 4 || [llength $reassembly] != 1} {
  error "floorplan: expected 4 group table banks and 1 reassembly SRAM,\
    found [llength $group_banks] and [llength $reassembly]"
}
set group_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group_banks]
set reassembly [lindex $reassembly 0]

set plane_master [[dict get $planes 0] getMaster]
set plane_width [um [$plane_master getWidth]]
set plane_height [um [$plane_master getHeight]]
set bank_master [[lindex $group_banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set reassembly_width [um [[$reassembly getMaster] getWidth]]
set reassembly_height [um [[$reassembly getMaster] getHeight]]

# DIE
# Sizes are in whole rows (0.27 um) vertically, so that the mirrored row
# of planes lands on the row grid as well.
set row_height 0.27
set margin 1.08                  ;# core to die, room for the pins
set corridor 34.56               ;# 128 rows: about 1,000 east-west wires on M2, M4, M6
set row_channel 10.8             ;# 40 rows: clock trunk
set column_channel 11.8          ;# plane 0 and 2 outputs; the 12 um cap less track snapping
set sram_edge_gap 4.0            ;# west core edge to the group table
set sram_lane 18.0               ;# logic lane between the SRAM pin edges
set strip_gap 9.0                ;# reassembly SRAM to the plane array, north-south wires
set east_gap 8.0                 ;# plane array to the east core edge: halo and a 6 um row
set halo 2.0                     ;# rows kept off every macro

set strip [expr {$sram_edge_gap + $bank_width + $sram_lane + $reassembly_width + $strip_gap}]
set core_width [expr {$strip + 2 * $plane_width + $column_channel + $east_gap}]
set core_height [expr {2 * $corridor + 2 * $plane_height + $row_channel}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set site_width 0.054
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "FLOW die %.2f x %.2f um, strip %.2f um, corridors %.2f um" \
  $die_width $die_height $strip $corridor]

# PLANE ARRAY
# North row at R0, south row at MX, so that every plane has its signal pins
# on the die's outer side and its clock pin on the row channel. place_macro
# puts each copy's pins on the routing tracks, which moves it by a few nm,
# so the channels are taken from where the planes land.
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set array_x [expr {$margin + $strip}]
set south_y [expr {$margin + $corridor}]
set north_y [expr {$south_y + $plane_height + $row_channel}]
set east_x [expr {$array_x + $plane_width + $column_channel}]
place_fixed [dict get $planes 0] $array_x $north_y R0
place_fixed [dict get $planes 1] $east_x $north_y R0
place_fixed [dict get $planes 2] $array_x $south_y MX
place_fixed [dict get $planes 3] $east_x $south_y MX

lassign [box_um [dict get $planes 0]] west_x0 north_y0 west_x1 north_y1
lassign [box_um [dict get $planes 3]] east_x0 south_y0 east_x1 south_y1
set plane_spans [dict create]
foreach number {0 1 2 3} {
  lassign [box_um [dict get $planes $number]] x0 y0 x1 y1
  dict set plane_spans $number [list $x0 $x1 [expr {$number < 2 ? "top" : "bottom"}]]
}

# WEST STRIP SRAMS
# SRAM pins are all on the left edge. The group table is mirrored (MY) so
# that both columns face the logic lane between them.
set array_middle [expr {($south_y1 + $north_y0) / 2}]
set bank_x [expr {$margin + $sram_edge_gap}]
# Stacked edge to edge, each bank's rd_out[0] pin lay 48 nm from the
# obstruction of the bank below, closer than M4 spacing allows, so the
# banks are kept two placement rows apart.
set bank_gap 0.54
set bank_y [expr {$array_middle - 2 * $bank_height}]
foreach bank $group_banks {
  place_fixed $bank $bank_x $bank_y MY
  set bank_y [expr {[lindex [box_um $bank] 3] + $bank_gap}]
}
set reassembly_x [expr {$bank_x + $bank_width + $sram_lane}]
set reassembly_y [expr {$array_middle - $reassembly_height / 2}]
place_fixed $reassembly $reassembly_x $reassembly_y R0

foreach inst [concat [dict values $planes] $group_banks [list $reassembly]] {
  set box [$inst getBBox]
  puts [format "FLOW macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

set sram_top [lindex [box_um [lindex $group_banks end]] 3]
set sram_bottom [lindex [box_um [lindex $group_banks 0]] 1]

# ROWS AND TAPS
# Row pieces under 5 um beside a macro are dropped, since they would get no
# tap. The east gap is therefore 8 um: at 3 um it held no row, and the reset
# gates of the plane 1 and 3 outputs sat in the corridors, 75 um from their
# pins.
set tap_master TAPCELL_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} [lindex $::env(SYNTH_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 5

# CHANNEL KEEP-OUTS
# Soft blockages keep the netlist's cells out of both channels, while the
# clock trunk and its tap at the array centre, and repair buffers on the
# outputs of planes 0 and 2, may still sit there.
create_blockage -region [list $west_x1 $south_y0 $east_x0 $north_y1] -soft
create_blockage -region [list $west_x0 $south_y1 $east_x1 $north_y0] -soft
puts [format "FLOW channels: column %.3f um, row %.3f um" \
  [expr {$east_x0 - $west_x1}] [expr {$north_y0 - $south_y1}]]

# POWER GRID
source $flow/grid.tcl

# PINS
source $flow/pins.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
puts "FLOW floorplan written"
