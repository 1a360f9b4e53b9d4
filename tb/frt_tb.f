rtl/frt_pkg.sv
rtl/frt_admission.sv
rtl/frt_classifier.sv
rtl/frt_clock_gate.sv
rtl/frt_config.sv
rtl/frt_cpl_centre.sv
rtl/frt_cpl_merge.sv
rtl/frt_cpl_queue.sv
rtl/frt_dispatch.sv
rtl/frt_hash.sv
rtl/frt_interval_merge.sv
rtl/frt_reset.sv
rtl/frt_slice.sv
rtl/frt_slice_lookup.sv
rtl/frt_slice_merge.sv
rtl/frt_sram.sv
rtl/frt_sweeper.sv
rtl/frt_sync.sv
rtl/frt_timebase.sv
rtl/frt_top.sv
rtl/frt_verdict_chain.sv
model/fakeregfile_128x64.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
model/frt_model.sv
tb/frt_tb_pkg.sv
tb/frt_tb.sv
