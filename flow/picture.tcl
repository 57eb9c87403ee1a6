set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# In a small picture the SRAM names shrink to stubs, so they can be dropped.
set names true
if {[info exists ::env(PICTURE_NAMES)]} {
  set names $::env(PICTURE_NAMES)
}

# Supplies hide the cells, so they are left out.
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Misc/Instances/Names $names] \
  $::env(PICTURE)
