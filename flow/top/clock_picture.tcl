set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
read_lef $::env(PLANE_VIEWS)/mcw_plane.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_pin [$block findBTerm clk]

# CLOCK NETS OF CLK
# The walk goes from the pin through every cell that drives a clock net, so
# gated clocks are kept and the reg_clk tree is left out.
set root [$clock_pin getNet]
set clock_nets [dict create [$root getName] 1]
set queue [list $root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach input [$net getITerms] {
    if {[$input getIoType] ne "INPUT"} {
      continue
    }
    foreach output [[$input getInst] getITerms] {
      if {[$output getIoType] ne "OUTPUT"} {
        continue
      }
      set next [$output getNet]
      if {$next eq "NULL" || [$next getSigType] ne "CLOCK" || [dict exists $clock_nets [$next getName]]} {
        continue
      }
      dict set clock_nets [$next getName] 1
      lappend queue $next
    }
  }
}
puts "clock nets of clk: [dict size $clock_nets]"

# DISPLAY
# Only block outlines stay, and the clock nets are drawn as highlights,
# which show even with their layers hidden.
foreach control {Nets/* Layers/* Instances/StdCells/* Instances/Physical/* Tracks/* Blockages/* Misc/Regions} {
  gui::set_display_controls $control visible false
}

# The hand-built trunk, branches and plane drivers are named clk_*, and the
# tree builder's nets are not.
set trunk_group 0
set tree_group 6
foreach name [dict keys $clock_nets] {
  set group [expr {$name eq [$root getName] || [string match clk_* $name] ? $trunk_group : $tree_group}]
  select -type Net -name [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name] -highlight $group
}
select -type BTerm -name clk -highlight $trunk_group

set pin [$clock_pin getBBox]
gui::add_label [expr {[$pin xMax] / $dbu + 2}] [expr {[$pin yMax] / $dbu + 2}] clk "bottom left" white 14

# IMAGE
# Without -area the offscreen viewer fails to write the image.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
               [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# A failed write is only a warning, so the file is checked afterwards.
file delete $::env(PICTURE)
save_image -area $area -width $width $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
