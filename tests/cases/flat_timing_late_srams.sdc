# The leaf buffer in front of every SRAM clock pin taken at ten times its
# late delay. Each of them drives its SRAM alone, so the registers keep
# their arrivals and only the SRAM pins can break insertion and skew.
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads {}
    set drivers {}
    foreach other [get_pins -of_objects $net] {
      if {[$other is_leaf]} {
        if {[get_property $other direction] eq "output"} {
          lappend drivers $other
        } else {
          lappend loads $other
        }
      }
    }
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
      error "[get_full_name $net] joins [llength $drivers] drivers and [llength $loads] loads, not a buffer and its SRAM"
    }
    set_timing_derate -late -clock -cell_delay 10.0 [get_cells -of_objects $drivers]
  }
}
