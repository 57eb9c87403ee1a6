include = "signoff/mcw_plane.limits.toml"
design = "designs/mcw_plane.json"
patience = 2

[files]
synth = "build/mcw_plane/1_synth.v"
def = "build/mcw_plane/6_final.def"
gds = "build/mcw_plane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcw_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcw_plane.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The plane is tested where it stands, in the top's testbench, which also
# simulates the top's own SRAMs.
[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# The plane's own budgets, split from each crossing's top-level budget;
# the reasons stand in the SDC. The first figure of each input is its
# earliest arrival, which every input but scan_en takes from the flat
# timing of the routed top, less 15 ps (the SDC's section Earliest inputs).
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.01, 0.6]

[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = ["dest_enable*"]
modes = ["func"]
input_ns = [0.08, 0.6]

[[timing.port]]
name = ["st_select*"]
modes = ["func"]
input_ns = [0.025, 0.6]

[[timing.port]]
name = ["out_tdata*", "out_tuser*", "out_tlast", "out_tvalid", "st_free", "st_ecc_*", "st_credit_*", "st_drop*", "st_stall", "st_oldest_*", "st_held"]
modes = ["func"]
output_ns = [0.0, 0.756]

[[timing.port]]
name = "out_tready"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.045, 0.36]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.07, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# In shift mode the same wires and registers drive the inputs.
[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.01, 4.0]

[[timing.port]]
name = ["cr_*", "out_tready"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["dest_enable*"]
modes = ["shift"]
input_ns = [0.08, 4.0]

[[timing.port]]
name = ["st_select*"]
modes = ["shift"]
input_ns = [0.025, 4.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.045, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.07, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
