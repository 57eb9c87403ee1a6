# TOOL HOOKS
source $::env(LAYOUT_HOOKS)

set platform $::env(PLATFORM_DIR)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}

# LIBERTY
# Setup is repaired at the slow corner and hold at the fast one, so both
# stay loaded from the clock tree on. The SRAMs' typical view serves both.
define_corners SS FF
foreach corner {SS FF} {
  foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
    read_liberty -corner $corner $lib
  }
}
source $platform/liberty_suppressions.tcl

# CELL CHOICE
# As at placement: flops, latches and clock gates from the first Vt only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
foreach vt [lrange $::env(SYNTH_VT) 1 end] {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  set_dont_use [list DFF*_$tag SDF*_$tag DHL*_$tag DLL*_$tag ICG*_$tag]
}
