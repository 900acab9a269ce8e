rtl/lib/async_fifo.sv
rtl/lib/bit_sync.sv
rtl/lib/cdc_word.sv
rtl/lib/reset_copies.sv
rtl/lib/reset_sync.sv
rtl/brachiopod_core.sv
rtl/brachiopod_top.sv
rtl/clock_gen.sv
rtl/crc16_link.sv
rtl/display_event_sync.sv
rtl/display_out.sv
rtl/domain_resets.sv
rtl/frame_ctrl.sv
rtl/link_monitor.sv
rtl/link_rx.sv
rtl/link_rx_lane.sv
rtl/mem/frame_buffers.sv
rtl/mem/luma_channel.sv
rtl/mem/mask_channel.sv
rtl/mem/mem_system.sv
rtl/mem/row_reader.sv
rtl/mem/row_writer.sv
rtl/mem/sdram_ctrl.sv
rtl/mem/sdram_io.sv
rtl/pixel/cur_row_fill.sv
rtl/pixel/error_lane.sv
rtl/pixel/luma_cache.sv
rtl/pixel/luma_row_ram.sv
rtl/pixel/prev_row_fill.sv
rtl/pixel/ssd_path.sv
rtl/pixel/vector_buffer.sv
rtl/pixel/window_rows.sv
rtl/rx_phy.sv
rtl/spi_regs.sv
rtl/tx_phy.sv
rtl/pixel/divergence.sv
rtl/pixel/evidence.sv
rtl/pixel/mask_pack.sv
rtl/pixel/evidence_path.sv
rtl/pixel/refine_path.sv
rtl/pixel/mask_warp.sv
rtl/pixel/warp_fill.sv
rtl/pixel/warp_cache.sv
rtl/pixel/warp_row_ram.sv
rtl/pixel/warp_blend.sv
rtl/pixel/vote.sv
rtl/pixel/vote_line.sv
rtl/pixel/vote_edge_shape.sv
rtl/pixel/vote_stage.sv
rtl/pixel/guide_gradient.sv
