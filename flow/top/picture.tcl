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

# Supplies hide the cells, so they are left out.
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
