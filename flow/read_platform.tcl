set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}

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
# The SRAMs have one typical view, which serves every corner.
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
  read_liberty $lib
}
source $platform/liberty_suppressions.tcl

# TOOL HOOKS
# Settings and repairs that only our router has are kept apart, in procs
# that the stages call.
source $::env(LAYOUT_HOOKS)

# CELL CHOICE
# The first Vt gives every flop, latch and clock gate, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
foreach vt [lrange $::env(SYNTH_VT) 1 end] {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  set_dont_use [list DFF*_$tag SDF*_$tag DHL*_$tag DLL*_$tag ICG*_$tag]
}
