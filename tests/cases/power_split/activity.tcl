set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_bank.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_bank.u_macro.ce_in)" {4e+08 0.25}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
