macros/fakeram7_256x256.v
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
rtl/txb_pkg.sv
rtl/txb_rst_sync.sv
rtl/txb_sync.sv
rtl/txb_icg.sv
rtl/txb_clk_fwd.sv
rtl/txb_sram_1rw_256x256.sv
rtl/txb_rf_2p_128x64.sv
rtl/txb_rf_2p_64x64.sv
rtl/txb_regs.sv
rtl/txb_stats.sv
rtl/txb_pause.sv
rtl/txb_desc_fetch.sv
rtl/txb_frame_fetch.sv
rtl/txb_aligner.sv
rtl/txb_page_mgr.sv
rtl/txb_bank.sv
rtl/txb_sched.sv
rtl/txb_egress.sv
rtl/txbuf.sv
tb/txb_grant_check.sv
tb/txbuf_tb.sv
