rtl/common/barwing_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/pulse_sync.sv
rtl/common/bus_handshake.sv
rtl/common/cdc_flush.sv
rtl/common/cdc_fifo.sv
rtl/common/settings_port.sv
rtl/link/link_decoder.sv
rtl/link/link_gearbox.sv
rtl/link/link_align.sv
rtl/link/link_rx.sv
rtl/link/link_frame.sv
rtl/link/spy_buffer.sv
rtl/link/spy_control.sv
rtl/cluster/centroid.sv
rtl/cluster/clusterer.sv
rtl/sector/router.sv
rtl/sector/hybrid_path.sv
rtl/sector/frame_timer.sv
rtl/sector/merger.sv
rtl/sector/sector_path.sv
rtl/match/match_fifo.sv
rtl/match/match_loop.sv
rtl/match/tracklet_matcher.sv
rtl/output/encoder_8b10b.sv
rtl/output/precoder_8b10b.sv
rtl/output/lane_striper.sv
rtl/output/framer_sector.sv
rtl/output/output_framer.sv
rtl/buffer/buffer_manager.sv
rtl/buffer/sram_phy.sv
rtl/control/spi_slave.sv
rtl/control/register_bus.sv
rtl/top/clock_reset.sv
rtl/top/barwing_top.sv
