--timescale 1ns/1ps
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
rtl/mcw_secded_pkg.sv
rtl/mcw_cell_reader.sv
rtl/mcw_cell_writer.sv
rtl/mcw_clock_gate.sv
rtl/mcw_credit_bank.sv
rtl/mcw_credit_decoder.sv
rtl/mcw_group_lookup.sv
rtl/mcw_plane.sv
rtl/mcw_reg_port.sv
rtl/mcw_release_window.sv
rtl/mcw_reset_sync.sv
rtl/mcw_secded_decoder.sv
rtl/mcw_secded_encoder.sv
rtl/mcw_segmenter.sv
rtl/mcw_slot_queue.sv
rtl/mcw_spray.sv
rtl/mcw_sram_2048x39.sv
rtl/mcw_sram_256x32.sv
rtl/mcw_sram_256x64.sv
rtl/mcw_sync.sv
rtl/mcw_top.sv
tb/mcw_ref_model.sv
tb/mcw_tb.sv
