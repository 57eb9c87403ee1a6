# SRAM PLACEMENT
# Four columns of SRAMs stand on the south edge, three high, with their pin
# edges facing two vertical logic lanes (MY | lane | R0, twice). The eight
# payload banks and the check bank are read together for every send, so
# they sit around the lanes where the read data is captured, with the check
# bank in the middle. The bitmap and header banks, read for window refills,
# take the east column next to the window and the reader. The north strip
# stays free for the write bus registers at the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# One grid for x and y keeps the SRAM pins on M4 tracks and the SRAM edges
# on sites and rows: 0.432 um is 8 sites and 9 M5 pitches, 2.16 um is
# 8 rows and 45 M4 pitches.
proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set banks [$inst getName] [[$inst getMaster] getName]
  }
}

# The nine cell banks are the eight payload words and the check bits of one
# cell row, by index; the check bank is the last.
set cell_banks [lsort -dictionary [dict keys [dict filter $banks script {name master} {
  expr {$master eq "fakeram_256x64" && ![string match *bitmap* $name]}
}]]]
set payload [lrange $cell_banks 0 7]
set check [lrange $cell_banks 8 end]
set bitmap [dict keys [dict filter $banks key *bitmap*]]
set header [dict keys [dict filter $banks value fakeram7_256x32]]
if {[llength $cell_banks] != 9 || [llength $bitmap] != 1 || [llength $header] != 1} {
  error "macros: expected 9 cell banks, 1 bitmap bank and 1 header bank, found\
         [llength $cell_banks], [llength $bitmap] and [llength $header]"
}
if {[dict size $banks] != 11} {
  error "macros: [dict size $banks] SRAMs, the plan has 11"
}

set sram_width 16.72
set sram_height 42.0
set halo 2.0
# A lane holds the capture flops, the write data drivers and the hold
# buffers of six SRAMs; its rows must stay over 14 um long to get taps.
set lane 15.12
set pitch_y [snap [expr {$sram_height + 0.1}] 2.16]

set column_a [snap $core_x 0.432]
set column_b [snap [expr {$column_a + $sram_width + $halo + $lane + $halo}] 0.432]
set column_c [snap [expr {$column_b + $sram_width}] 0.432]
set column_d [snap [expr {$column_c + $sram_width + $halo + $lane + $halo}] 0.432]
set row_y [lmap row {0 1 2} { expr {[snap $core_y 2.16] + $row * $pitch_y} }]

set plan [list \
  [lindex $payload 0] $column_a 0 MY  [lindex $payload 1] $column_a 1 MY  [lindex $payload 2] $column_a 2 MY \
  [lindex $payload 3] $column_b 0 R0  [lindex $check 0]   $column_b 1 R0  [lindex $payload 4] $column_b 2 R0 \
  [lindex $payload 5] $column_c 0 MY  [lindex $payload 6] $column_c 1 MY  [lindex $payload 7] $column_c 2 MY \
  [lindex $bitmap 0]  $column_d 0 R0  [lindex $header 0]  $column_d 1 R0]

foreach {name x row orientation} $plan {
  [$block findInst $name] setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set macro_east [expr {$column_d + $sram_width + $halo}]
set macro_north [expr {[lindex $row_y 2] + $sram_height + $halo}]
puts [format "FLOW macros: columns at %.3f %.3f %.3f %.3f, east edge %.2f, north edge %.2f" \
        $column_a $column_b $column_c $column_d $macro_east $macro_north]
