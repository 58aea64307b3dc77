tb/gcv_tb_pkg.sv
tb/gcv_summary_source.sv
tb/gcv_notice_source.sv
tb/gcv_map_memory.sv
tb/gcv_reloc_sink.sv
tb/gcv_ring_master.sv
tb/gcv_ref_model.sv
tb/gcv_sequencer.sv
tb/gcv_tb.sv
tb/gcv_clock_check_pkg.sv
tb/gcv_mode_probe.sv
tb/gcv_gate_check.sv
tb/gcv_sram_clock_check.sv
tb/gcv_clock_binds.sv
