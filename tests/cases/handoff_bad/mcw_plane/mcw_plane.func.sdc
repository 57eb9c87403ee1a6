source /opt/signoff/sdc.tcl
create_clock -name clk -period 940 [get_ports {clk}]
set_case_analysis 0 [get_ports {scan_en}]
