// Refiner logic between the PLLs and the serializers, with every clock as an input.
module brachiopod_core #(
    parameter int PIXEL_PATH = 2         // 0 all-clear rows, 1 evidence as the mask, 2 refined mask
) (
    // clocks
    input  logic        rx_clk,
    input  logic        rx_pll_locked,
    input  logic        core_clk,
    input  logic        core_pll_locked,
    input  logic        mem_clk,
    input  logic        mem_clk_shifted,
    input  logic        mem_pll_locked,
    input  logic        disp_clk,
    input  logic        disp_pll_locked,
    input  logic        rst_n,

    // receive PHY, rx_clk domain
    input  logic [27:0] rx_lane_words,
    output logic [3:0]  rx_alignwd,
    output logic [3:0]  rx_delay_loadn,
    output logic [3:0]  rx_delay_move,
    output logic [3:0]  rx_delay_direction,
    input  logic [3:0]  rx_delay_cflag,
    output logic        rx_phy_reset,
    output logic        rx_reset_request,

    // output link word, disp_clk domain
    output logic [13:0] tx_word,

    // luma SDRAM
    inout  wire  [31:0] lsd_dq,
    output logic [3:0]  lsd_dqm,
    output logic [12:0] lsd_a,
    output logic [1:0]  lsd_ba,
    output logic        lsd_cs_n,
    output logic        lsd_ras_n,
    output logic        lsd_cas_n,
    output logic        lsd_we_n,
    output logic        lsd_cke,
    output logic        lsd_clk,

    // mask SDRAM
    inout  wire  [31:0] msd_dq,
    output logic [3:0]  msd_dqm,
    output logic [12:0] msd_a,
    output logic [1:0]  msd_ba,
    output logic        msd_cs_n,
    output logic        msd_ras_n,
    output logic        msd_cas_n,
    output logic        msd_we_n,
    output logic        msd_cke,
    output logic        msd_clk,

    // registers
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq_n
);

    // RESETS
    // A domain reset drives synchronous resets and the asynchronous sets of
    // local reset registers.
    /* verilator lint_off SYNCASYNCNET */
    logic core_reset, mem_reset, rx_reset, disp_reset;
    /* verilator lint_on SYNCASYNCNET */
    logic rx_pll_locked_core, mem_pll_locked_core, disp_ready_core;
    logic loss_hold;

    domain_resets resets (
        .rst_n               (rst_n),
        .core_clk            (core_clk),
        .core_pll_locked     (core_pll_locked),
        .core_reset_request  (1'b0),
        .mem_clk             (mem_clk),
        .mem_pll_locked      (mem_pll_locked),
        .rx_clk              (rx_clk),
        .rx_pll_locked       (rx_pll_locked),
        .rx_reset_request    (loss_hold),
        .disp_clk            (disp_clk),
        .disp_ready          (disp_pll_locked),
        .core_reset          (core_reset),
        .mem_reset           (mem_reset),
        .rx_reset            (rx_reset),
        .disp_reset          (disp_reset),
        .rx_pll_locked_core  (rx_pll_locked_core),
        .mem_pll_locked_core (mem_pll_locked_core),
        .disp_ready_core     (disp_ready_core)
    );

    assign rx_phy_reset     = rx_reset;
    assign rx_reset_request = loss_hold;

    // LINK RECEIVER
    logic        rx_out_valid, rx_out_ready;
    logic [31:0] rx_out_data;
    logic        link_rx_aligned, link_rx_searching;
    logic [3:0]  lane_aligned;
    logic [27:0] lane_tap;
    logic [11:0] lane_slips;
    logic [7:0]  lane_word_delay;
    logic [3:0]  delay_load;

    link_rx receiver (
        .clk             (rx_clk),
        .reset           (rx_reset),
        .phy_word        (rx_lane_words),
        .align           (rx_alignwd),
        .delay_load      (delay_load),
        .delay_move      (rx_delay_move),
        .delay_direction (rx_delay_direction),
        .out_valid       (rx_out_valid),
        .out_ready       (rx_out_ready),
        .out_data        (rx_out_data),
        .aligned         (link_rx_aligned),
        .eye_search      (link_rx_searching),
        .lane_aligned    (lane_aligned),
        .lane_tap        (lane_tap),
        .lane_slips      (lane_slips),
        .lane_word_delay (lane_word_delay)
    );

    assign rx_delay_loadn = ~delay_load;

    // RECEIVE FIFO
    logic        rx_valid, rx_ready, rx_flushed;
    logic [31:0] rx_data;
    logic        fifo_valid, fifo_flushed;
    logic [31:0] fifo_data;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1'b1)) rx_fifo (
        .wr_clk     (rx_clk),
        .wr_reset   (rx_reset),
        .wr_valid   (rx_out_valid),
        .wr_ready   (rx_out_ready),
        .wr_data    (rx_out_data),
        .wr_level   (),
        .rd_clk     (core_clk),
        .rd_reset   (core_reset),
        .rd_valid   (fifo_valid),
        .rd_ready   (1'b1),
        .rd_data    (fifo_data),
        .rd_level   (),
        .rd_flushed (fifo_flushed)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ENTRY REGISTER
    // The receive FIFO sits by the input pins and frame_ctrl spreads toward
    // the memories and the pixel path, so every entry and the flush pulse
    // pass one register between them. frame_ctrl takes an entry in every
    // clock (rx_ready is constant), so the register never has to hold one.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            rx_valid   <= 1'b0;
            rx_flushed <= 1'b0;
        end else begin
            rx_valid   <= fifo_valid;
            rx_flushed <= fifo_flushed;
        end
        rx_data <= fifo_data;
    end

    // LANE STATUS
    // link_rx holds these words still while the link is aligned, and the
    // registers are read over SPI, so two flops per bit are enough.
    logic [63:0] lane_status_core;
    logic [63:0] lane_status_rx;

    // The status is registered in the receive domain first, so no
    // synchronizer sees a glitch of the decode behind it.
    always_ff @(posedge rx_clk)
        for (int lane = 0; lane < 4; lane++)
            lane_status_rx[16*lane +: 16] <= {lane_aligned[lane], 3'd0,
                                              lane_word_delay[2*lane +: 2],
                                              lane_slips[3*lane +: 3],
                                              lane_tap[7*lane +: 7]};

    bit_sync #(.WIDTH(64)) lane_status_sync (
        .clk      (core_clk),
        .in_async (lane_status_rx),
        .out      (lane_status_core)
    );

    // REGISTERS
    logic        force_all_clear, bwd_negate;
    logic [15:0] ssd_threshold, ssd_shift, div_threshold, blend_weight, edge_threshold;
    logic [15:0] model_spare0, model_spare1;
    logic [48:0] guide_shape, vote_shape;
    logic [15:0] line_time, mask_timeout;
    logic [10:0] width, height;
    logic [2:0]  mem_read_latency;
    logic [15:0] disp_h_total, disp_h_active, disp_h_sync_start, disp_h_sync_end;
    logic [15:0] disp_v_total, disp_v_active, disp_v_sync_start, disp_v_sync_end;
    logic        apply_done, relock_request, clear_counters;

    logic        loss_pulse, relock_pulse, link_aligned, link_locked;
    logic        frame_start_event, mem_ready;
    logic        disp_underflow_core, disp_repeat_core, disp_refined_core;
    logic        mem_skip, mem_writer_drop, mask_complete_pulse;
    logic        count_frame_in, count_mask_written, count_damaged, count_bad_line;
    logic [15:0] mask_latency;
    logic        path_overrun, path_overflow, path_sign_late, path_cache_late;

    spi_regs registers (
        .clk                 (core_clk),
        .rst                 (core_reset),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .frame_start         (frame_start_event),
        .loss_hold           (loss_hold),
        .rx_pll_locked       (rx_pll_locked_core),
        .link_aligned        (link_aligned),
        .frame_seen          (link_locked),
        .mem_ready           (mem_ready),
        .disp_refined        (disp_refined_core),
        .loss_event          (loss_pulse),
        .relock_event        (relock_pulse),
        .underflow_event     (disp_underflow_core),
        .writer_drop_event   (mem_writer_drop),
        .path_fault_events   ({path_cache_late, path_sign_late, path_overflow, path_overrun}),
        .bad_line_event      (count_bad_line),
        .damaged_frame_event (count_damaged),
        .disp_repeat_event   (disp_repeat_core),
        .disp_skip_event     (mem_skip),
        .mask_done           (count_mask_written),
        .mask_latency        (mask_latency),
        .lane_status0        (lane_status_core[15:0]),
        .lane_status1        (lane_status_core[31:16]),
        .lane_status2        (lane_status_core[47:32]),
        .lane_status3        (lane_status_core[63:48]),
        .force_all_clear     (force_all_clear),
        .bwd_negate          (bwd_negate),
        .ssd_threshold       (ssd_threshold),
        .ssd_shift           (ssd_shift),
        .div_threshold       (div_threshold),
        .blend_weight        (blend_weight),
        .edge_threshold      (edge_threshold),
        .model_spare0        (model_spare0),
        .model_spare1        (model_spare1),
        .guide_shape         (guide_shape),
        .vote_shape          (vote_shape),
        .line_time           (line_time),
        .mask_timeout        (mask_timeout),
        .width               (width),
        .height              (height),
        .mem_read_latency    (mem_read_latency),
        .disp_h_total        (disp_h_total),
        .disp_h_active       (disp_h_active),
        .disp_h_sync_start   (disp_h_sync_start),
        .disp_h_sync_end     (disp_h_sync_end),
        .disp_v_total        (disp_v_total),
        .disp_v_active       (disp_v_active),
        .disp_v_sync_start   (disp_v_sync_start),
        .disp_v_sync_end     (disp_v_sync_end),
        .apply_done          (apply_done),
        .relock_request      (relock_request),
        .clear_counters      (clear_counters),
        .irq_n               (irq_n)
    );

    // LOSS AND RECOVERY
    // A memory-domain reset loses every buffer, so it is handled as a loss.
    logic mem_ready_last, mem_lost;
    always_ff @(posedge core_clk) begin
        if (core_reset)
            mem_ready_last <= 1'b0;
        else
            mem_ready_last <= mem_ready;
    end
    assign mem_lost = mem_ready_last && !mem_ready;

    logic aligned_event, line_end_event, line_good, frame_end_event, frame_damaged;

    link_monitor monitor (
        .clk               (core_clk),
        .reset             (core_reset),
        .rx_pll_locked     (rx_pll_locked_core),
        .line_time         (line_time),
        .relock_command    (relock_request || mem_lost),
        .aligned_event     (aligned_event),
        .frame_start_event (frame_start_event),
        .line_end_event    (line_end_event),
        .line_good         (line_good),
        .frame_end_event   (frame_end_event),
        .frame_damaged     (frame_damaged),
        .fifo_flushed      (rx_flushed),
        .rx_reset_request  (loss_hold),
        .loss_pulse        (loss_pulse),
        .relock_pulse      (relock_pulse),
        .link_aligned      (link_aligned),
        .link_locked       (link_locked)
    );

    // FRAME SEQUENCER
    logic        luma_wr_valid, luma_wr_ready, luma_wr_last, luma_wr_first;
    logic [31:0] luma_wr_data;
    logic [10:0] luma_wr_level;
    logic        prev_req_valid, prev_req_ready;
    logic [10:0] prev_req_row;
    logic        prev_rd_valid, prev_rd_ready, prev_rd_last;
    logic [31:0] prev_rd_data;
    logic        mask_wr_valid, mask_wr_ready, mask_wr_last, mask_wr_first;
    logic [31:0] mask_wr_data;
    logic        warp_req_valid, warp_req_ready;
    logic [10:0] warp_req_row;
    logic        warp_rd_valid, warp_rd_ready, warp_rd_last;
    logic        prev_fifo_valid, prev_fifo_ready, warp_fifo_valid, warp_fifo_ready;
    logic [31:0] warp_rd_data;
    logic        event_valid, event_ready, event_flag;
    logic [3:0]  event_code;
    logic [7:0]  event_frame;
    logic        answer_valid, answer_ok;
    logic [3:0]  answer_code;
    logic [7:0]  answer_frame;

    logic        cur_valid, cur_line_start, cur_frame_start;
    logic [15:0] cur_pixels;
    logic        rec_valid;
    logic [7:0]  rec_block_row, rec_block_col, rec_fx, rec_bx;
    logic [6:0]  rec_fy, rec_by;
    logic        prev_present, mask_valid, path_busy, prior_present, warp_busy;
    logic        path_warp_req_valid, path_warp_req_ready;
    logic [10:0] path_warp_req_row;
    logic        path_warp_valid, path_warp_ready, path_warp_last;
    logic [31:0] path_warp_data;
    logic        path_mask_valid, path_mask_ready, path_mask_last;
    logic [31:0] path_mask_data;
    logic        path_prev_req_valid, path_prev_req_ready;
    logic [10:0] path_prev_req_row;
    logic        path_prev_valid, path_prev_ready, path_prev_last;
    logic [31:0] path_prev_data;

    /* verilator lint_off PINCONNECTEMPTY */
    frame_ctrl sequencer (
        .clk                 (core_clk),
        .reset               (core_reset),
        .width               (width),
        .height              (height),
        .line_time           (line_time),
        .mask_timeout        (mask_timeout),
        .mem_ready           (mem_ready),
        .rx_valid            (rx_valid),
        .rx_ready            (rx_ready),
        .rx_data             (rx_data),
        .rx_flushed          (rx_flushed),
        .loss                (loss_pulse),
        .link_locked         (link_locked),
        .aligned_event       (aligned_event),
        .frame_start_event   (frame_start_event),
        .line_end_event      (line_end_event),
        .line_good           (line_good),
        .frame_end_event     (frame_end_event),
        .frame_damaged       (frame_damaged),
        .cur_valid           (cur_valid),
        .cur_pixels          (cur_pixels),
        .cur_line_start      (cur_line_start),
        .cur_frame_start     (cur_frame_start),
        .rec_valid           (rec_valid),
        .rec_block_row       (rec_block_row),
        .rec_block_col       (rec_block_col),
        .rec_fx              (rec_fx),
        .rec_fy              (rec_fy),
        .rec_bx              (rec_bx),
        .rec_by              (rec_by),
        .frame_number        (),
        .prev_present        (prev_present),
        .mask_valid          (mask_valid),
        .path_fitted         (PIXEL_PATH != 0),
        .path_busy           (path_busy),
        .warp_fitted         (PIXEL_PATH == 2),
        .warp_busy           (warp_busy),
        .prior_present       (prior_present),
        .path_warp_req_valid (path_warp_req_valid),
        .path_warp_req_ready (path_warp_req_ready),
        .path_warp_req_row   (path_warp_req_row),
        .path_warp_valid     (path_warp_valid),
        .path_warp_ready     (path_warp_ready),
        .path_warp_data      (path_warp_data),
        .path_warp_last      (path_warp_last),
        .path_mask_valid     (path_mask_valid),
        .path_mask_ready     (path_mask_ready),
        .path_mask_data      (path_mask_data),
        .path_mask_last      (path_mask_last),
        .path_prev_req_valid (path_prev_req_valid),
        .path_prev_req_ready (path_prev_req_ready),
        .path_prev_req_row   (path_prev_req_row),
        .path_prev_valid     (path_prev_valid),
        .path_prev_ready     (path_prev_ready),
        .path_prev_data      (path_prev_data),
        .path_prev_last      (path_prev_last),
        .luma_wr_valid       (luma_wr_valid),
        .luma_wr_ready       (luma_wr_ready),
        .luma_wr_data        (luma_wr_data),
        .luma_wr_last        (luma_wr_last),
        .luma_wr_first       (luma_wr_first),
        .luma_wr_level       (luma_wr_level),
        .prev_req_valid      (prev_req_valid),
        .prev_req_ready      (prev_req_ready),
        .prev_req_row        (prev_req_row),
        .prev_rd_valid       (prev_rd_valid),
        .prev_rd_ready       (prev_rd_ready),
        .prev_rd_data        (prev_rd_data),
        .prev_rd_last        (prev_rd_last),
        .mask_wr_valid       (mask_wr_valid),
        .mask_wr_ready       (mask_wr_ready),
        .mask_wr_data        (mask_wr_data),
        .mask_wr_last        (mask_wr_last),
        .mask_wr_first       (mask_wr_first),
        .warp_req_valid      (warp_req_valid),
        .warp_req_ready      (warp_req_ready),
        .warp_req_row        (warp_req_row),
        .warp_rd_valid       (warp_rd_valid),
        .warp_rd_ready       (warp_rd_ready),
        .warp_rd_data        (warp_rd_data),
        .warp_rd_last        (warp_rd_last),
        .event_valid         (event_valid),
        .event_ready         (event_ready),
        .event_code          (event_code),
        .event_frame         (event_frame),
        .event_flag          (event_flag),
        .answer_valid        (answer_valid),
        .answer_code         (answer_code),
        .answer_ok           (answer_ok),
        .answer_frame        (answer_frame),
        .count_frame_in      (count_frame_in),
        .count_damaged       (count_damaged),
        .count_bad_line      (count_bad_line),
        .mask_latency        (mask_latency)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // MASKS_WRITTEN counts the masks that the memory made complete, and
    // MASK_LATENCY is taken with each of them.
    assign count_mask_written = mask_complete_pulse;

    // PIXEL PATH
    // A loss leaves rows owed by the memory unanswered, so the path is reset
    // with it rather than waiting for them.
    // set from configuration until the first edge
    /* verilator lint_off PROCASSINIT */
    logic path_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk)
        path_reset <= core_reset || loss_pulse;

    // ROWS OWED AT A LOSS
    // The memory cuts the burst in flight when it hears of the loss, so the
    // words of rows asked for before it are read and dropped while the
    // receive domain is held, and the path never sees a cut row.
    assign prev_rd_valid   = prev_fifo_valid && !loss_hold;
    assign prev_fifo_ready = prev_rd_ready || loss_hold;
    assign warp_rd_valid   = warp_fifo_valid && !loss_hold;
    assign warp_fifo_ready = warp_rd_ready || loss_hold;

    if (PIXEL_PATH != 0) begin : path
        logic        ssd_valid, ssd_pair_start, ssd_pair_end;
        logic [10:0] ssd_x, ssd_y;
        logic [20:0] ssd_f_even, ssd_f_odd, ssd_b_even, ssd_b_odd;
        logic [7:0]  ssd_guide_even, ssd_guide_odd, ssd_fx;
        logic [6:0]  ssd_fy;
        logic [7:0]  vec_rd_row, vec_rd_col, vec_rd_fx, vec_rd_bx;
        logic [6:0]  vec_rd_fy, vec_rd_by;

        ssd_path errors (
            .clk            (core_clk),
            .reset          (path_reset),
            .width          (width),
            .height         (height),
            .bwd_negate     (bwd_negate),
            .prev_present   (prev_present),
            .frame_start    (cur_frame_start),
            .cur_valid      (cur_valid),
            .cur_pixels     (cur_pixels),
            .cur_line_start (cur_line_start),
            .prev_req_valid (path_prev_req_valid),
            .prev_req_ready (path_prev_req_ready),
            .prev_req_row   (path_prev_req_row),
            .prev_rd_valid  (path_prev_valid),
            .prev_rd_ready  (path_prev_ready),
            .prev_rd_data   (path_prev_data),
            .prev_rd_last   (path_prev_last),
            .rec_valid      (rec_valid),
            .rec_block_row  (rec_block_row),
            .rec_block_col  (rec_block_col),
            .rec_fx         (rec_fx),
            .rec_fy         (rec_fy),
            .rec_bx         (rec_bx),
            .rec_by         (rec_by),
            .vec_rd_row     (vec_rd_row),
            .vec_rd_col     (vec_rd_col),
            .vec_rd_fx      (vec_rd_fx),
            .vec_rd_fy      (vec_rd_fy),
            .vec_rd_bx      (vec_rd_bx),
            .vec_rd_by      (vec_rd_by),
            .out_valid      (ssd_valid),
            .out_x          (ssd_x),
            .out_y          (ssd_y),
            .out_ssd_f_even (ssd_f_even),
            .out_ssd_f_odd  (ssd_f_odd),
            .out_ssd_b_even (ssd_b_even),
            .out_ssd_b_odd  (ssd_b_odd),
            .out_guide_even (ssd_guide_even),
            .out_guide_odd  (ssd_guide_odd),
            .out_fx         (ssd_fx),
            .out_fy         (ssd_fy),
            .out_pair_start (ssd_pair_start),
            .out_pair_end   (ssd_pair_end),
            .pair_overrun   (path_overrun),
            .busy           (path_busy)
        );

        if (PIXEL_PATH == 2) begin : refined
            refine_path back_end (
                .clk             (core_clk),
                .reset           (path_reset),
                .width           (width),
                .height          (height),
                .ssd_threshold   (ssd_threshold),
                .ssd_shift       (ssd_shift),
                .div_threshold   (div_threshold),
                .blend_weight    (blend_weight),
                .edge_threshold  (edge_threshold),
                .guide_shape     (guide_shape),
                .vote_shape      (vote_shape),
                .force_all_clear (force_all_clear),
                .mask_valid      (mask_valid),
                .prior_present   (prior_present),
                .frame_start     (cur_frame_start),
                .line_start      (cur_line_start),
                .ssd_valid       (ssd_valid),
                .ssd_x           (ssd_x),
                .ssd_y           (ssd_y),
                .ssd_f_even      (ssd_f_even),
                .ssd_f_odd       (ssd_f_odd),
                .ssd_b_even      (ssd_b_even),
                .ssd_b_odd       (ssd_b_odd),
                .ssd_fx          (ssd_fx),
                .ssd_fy          (ssd_fy),
                .ssd_guide_even  (ssd_guide_even),
                .ssd_guide_odd   (ssd_guide_odd),
                .ssd_pair_start  (ssd_pair_start),
                .ssd_pair_end    (ssd_pair_end),
                .vec_rd_row      (vec_rd_row),
                .vec_rd_col      (vec_rd_col),
                .vec_rd_fx       (vec_rd_fx),
                .vec_rd_fy       (vec_rd_fy),
                .vec_rd_bx       (vec_rd_bx),
                .vec_rd_by       (vec_rd_by),
                .warp_req_valid  (path_warp_req_valid),
                .warp_req_ready  (path_warp_req_ready),
                .warp_req_row    (path_warp_req_row),
                .warp_rd_valid   (path_warp_valid),
                .warp_rd_ready   (path_warp_ready),
                .warp_rd_data    (path_warp_data),
                .warp_rd_last    (path_warp_last),
                .path_mask_valid (path_mask_valid),
                .path_mask_ready (path_mask_ready),
                .path_mask_data  (path_mask_data),
                .path_mask_last  (path_mask_last),
                .overflow        (path_overflow),
                .sign_late       (path_sign_late),
                .cache_late      (path_cache_late),
                .busy            (warp_busy)
            );
        end else begin : evidence_only
            evidence_path back_end (
                .clk             (core_clk),
                .reset           (path_reset),
                .width           (width),
                .height          (height),
                .ssd_threshold   (ssd_threshold),
                .ssd_shift       (ssd_shift),
                .div_threshold   (div_threshold),
                .force_all_clear (force_all_clear),
                .mask_valid      (mask_valid),
                .frame_start     (cur_frame_start),
                .line_start      (cur_line_start),
                .ssd_valid       (ssd_valid),
                .ssd_x           (ssd_x),
                .ssd_y           (ssd_y),
                .ssd_f_even      (ssd_f_even),
                .ssd_f_odd       (ssd_f_odd),
                .ssd_b_even      (ssd_b_even),
                .ssd_b_odd       (ssd_b_odd),
                .ssd_pair_start  (ssd_pair_start),
                .ssd_pair_end    (ssd_pair_end),
                .vec_rd_row      (vec_rd_row),
                .vec_rd_col      (vec_rd_col),
                .vec_rd_fx       (vec_rd_fx),
                .vec_rd_fy       (vec_rd_fy),
                .vec_rd_bx       (vec_rd_bx),
                .vec_rd_by       (vec_rd_by),
                .path_mask_valid (path_mask_valid),
                .path_mask_ready (path_mask_ready),
                .path_mask_data  (path_mask_data),
                .path_mask_last  (path_mask_last),
                .overflow        (path_overflow),
                .sign_late       (path_sign_late)
            );
            assign path_cache_late     = 1'b0;
            assign warp_busy           = 1'b0;
            assign path_warp_req_valid = 1'b0;
            assign path_warp_req_row   = '0;
            assign path_warp_ready     = 1'b0;
            logic unused_path;
            assign unused_path = ^{ssd_guide_even, ssd_guide_odd, ssd_fx, ssd_fy,
                                   prior_present, path_warp_req_ready, path_warp_valid,
                                   path_warp_data, path_warp_last, blend_weight,
                                   edge_threshold, guide_shape, vote_shape};
        end
    end else begin : no_path
        assign path_busy           = 1'b0;
        assign warp_busy           = 1'b0;
        assign path_mask_valid     = 1'b0;
        assign path_mask_data      = '0;
        assign path_mask_last      = 1'b0;
        assign path_prev_req_valid = 1'b0;
        assign path_prev_req_row   = '0;
        assign path_prev_ready     = 1'b0;
        assign path_warp_req_valid = 1'b0;
        assign path_warp_req_row   = '0;
        assign path_warp_ready     = 1'b0;
        assign path_overrun        = 1'b0;
        assign path_overflow       = 1'b0;
        assign path_sign_late      = 1'b0;
        assign path_cache_late     = 1'b0;
    end

    // DISPLAY
    logic        disp_claim, disp_flush, disp_claim_done, disp_claim_ok, disp_claim_valid, disp_claim_sized;
    logic [7:0]  disp_claim_frame;
    logic [10:0] disp_claim_width, disp_claim_height;
    logic        disp_rd_valid, disp_rd_ready, disp_underflow;
    logic [31:0] disp_rd_data;

    display_out display (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .disp_h_total      (disp_h_total),
        .disp_h_active     (disp_h_active),
        .disp_h_sync_start (disp_h_sync_start),
        .disp_h_sync_end   (disp_h_sync_end),
        .disp_v_total      (disp_v_total),
        .disp_v_active     (disp_v_active),
        .disp_v_sync_start (disp_v_sync_start),
        .disp_v_sync_end   (disp_v_sync_end),
        .force_all_clear   (force_all_clear),
        .width             (width),
        .height            (height),
        .core_underflow    (disp_underflow_core),
        .core_repeat       (disp_repeat_core),
        .core_refined      (disp_refined_core),
        .disp_clk          (disp_clk),
        .disp_reset        (disp_reset),
        .disp_claim        (disp_claim),
        .disp_claim_width  (disp_claim_width),
        .disp_claim_height (disp_claim_height),
        .disp_flush        (disp_flush),
        .disp_claim_done   (disp_claim_done),
        .disp_claim_ok     (disp_claim_ok),
        .disp_claim_valid  (disp_claim_valid),
        .disp_claim_sized  (disp_claim_sized),
        .disp_claim_frame  (disp_claim_frame),
        .disp_rd_valid     (disp_rd_valid),
        .disp_rd_ready     (disp_rd_ready),
        .disp_rd_data      (disp_rd_data),
        .disp_underflow    (disp_underflow),
        .tx_word           (tx_word)
    );

    // MEMORY SYSTEM
    mem_system memories (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .loss_hold         (loss_hold),
        .mem_clk           (mem_clk),
        .mem_clk_shifted   (mem_clk_shifted),
        .mem_reset         (mem_reset),
        .disp_clk          (disp_clk),
        .disp_reset        (disp_reset),
        .luma_wr_valid     (luma_wr_valid),
        .luma_wr_ready     (luma_wr_ready),
        .luma_wr_data      (luma_wr_data),
        .luma_wr_last      (luma_wr_last),
        .luma_wr_first     (luma_wr_first),
        .luma_wr_level     (luma_wr_level),
        .prev_req_valid    (prev_req_valid),
        .prev_req_ready    (prev_req_ready),
        .prev_req_row      (prev_req_row),
        .prev_rd_valid     (prev_fifo_valid),
        .prev_rd_ready     (prev_fifo_ready),
        .prev_rd_data      (prev_rd_data),
        .prev_rd_last      (prev_rd_last),
        .mask_wr_valid     (mask_wr_valid),
        .mask_wr_ready     (mask_wr_ready),
        .mask_wr_data      (mask_wr_data),
        .mask_wr_last      (mask_wr_last),
        .mask_wr_first     (mask_wr_first),
        .warp_req_valid    (warp_req_valid),
        .warp_req_ready    (warp_req_ready),
        .warp_req_row      (warp_req_row),
        .warp_rd_valid     (warp_fifo_valid),
        .warp_rd_ready     (warp_fifo_ready),
        .warp_rd_data      (warp_rd_data),
        .warp_rd_last      (warp_rd_last),
        .event_valid       (event_valid),
        .event_ready       (event_ready),
        .event_code        (event_code),
        .event_frame       (event_frame),
        .event_flag        (event_flag),
        .answer_valid      (answer_valid),
        .answer_code       (answer_code),
        .answer_ok         (answer_ok),
        .answer_frame      (answer_frame),
        .mem_ready         (mem_ready),
        .mem_read_latency  (mem_read_latency),
        .width             (width),
        .height            (height),
        .disp_claim        (disp_claim),
        .disp_claim_width  (disp_claim_width),
        .disp_claim_height (disp_claim_height),
        .disp_claim_done   (disp_claim_done),
        .disp_claim_ok     (disp_claim_ok),
        .disp_claim_valid  (disp_claim_valid),
        .disp_claim_sized  (disp_claim_sized),
        .disp_claim_frame  (disp_claim_frame),
        .disp_rd_valid     (disp_rd_valid),
        .disp_rd_ready     (disp_rd_ready),
        .disp_rd_data      (disp_rd_data),
        .disp_underflow    (disp_underflow),
        .skip_pulse        (mem_skip),
        .writer_drop_pulse (mem_writer_drop),
        .mask_complete_pulse(mask_complete_pulse),
        .lsd_dq            (lsd_dq),
        .lsd_dqm           (lsd_dqm),
        .lsd_a             (lsd_a),
        .lsd_ba            (lsd_ba),
        .lsd_cs_n          (lsd_cs_n),
        .lsd_ras_n         (lsd_ras_n),
        .lsd_cas_n         (lsd_cas_n),
        .lsd_we_n          (lsd_we_n),
        .lsd_cke           (lsd_cke),
        .lsd_clk           (lsd_clk),
        .msd_dq            (msd_dq),
        .msd_dqm           (msd_dqm),
        .msd_a             (msd_a),
        .msd_ba            (msd_ba),
        .msd_cs_n          (msd_cs_n),
        .msd_ras_n         (msd_ras_n),
        .msd_cas_n         (msd_cas_n),
        .msd_we_n          (msd_we_n),
        .msd_cke           (msd_cke),
        .msd_clk           (msd_clk)
    );

    logic unused;
    assign unused = ^{rx_delay_cflag, link_rx_aligned, link_rx_searching, apply_done,
                      clear_counters, disp_ready_core, mem_pll_locked_core,
                      bwd_negate, ssd_threshold, ssd_shift, div_threshold, blend_weight,
                      edge_threshold, model_spare0, model_spare1, guide_shape, vote_shape,
                      count_frame_in, disp_flush,
                      rx_ready, cur_valid, cur_pixels,
                      cur_line_start, rec_valid, rec_block_row, rec_block_col, rec_fx, rec_fy,
                      rec_bx, rec_by, prev_present, mask_valid, path_mask_ready,
                      path_prev_req_ready, path_prev_valid, path_prev_data, path_prev_last,
                      prior_present, path_warp_req_ready, path_warp_valid, path_warp_data,
                      path_warp_last, blend_weight, edge_threshold, guide_shape, vote_shape};

endmodule
