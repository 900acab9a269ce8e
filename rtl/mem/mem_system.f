rtl/lib/async_fifo.sv
rtl/lib/bit_sync.sv
rtl/lib/cdc_word.sv
rtl/lib/reset_copies.sv
rtl/mem/frame_buffers.sv
rtl/mem/sdram_io.sv
rtl/mem/sdram_ctrl.sv
rtl/mem/row_reader.sv
rtl/mem/row_writer.sv
rtl/mem/luma_channel.sv
rtl/mem/mask_channel.sv
rtl/mem/mem_system.sv
