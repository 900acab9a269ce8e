// Display timing, buffer claim and output word of the mask link.
module display_out (
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic [15:0] disp_h_total,
    input  logic [15:0] disp_h_active,
    input  logic [15:0] disp_h_sync_start,
    input  logic [15:0] disp_h_sync_end,
    input  logic [15:0] disp_v_total,
    input  logic [15:0] disp_v_active,
    input  logic [15:0] disp_v_sync_start,
    input  logic [15:0] disp_v_sync_end,
    input  logic        force_all_clear,
    input  logic [10:0] width,
    input  logic [10:0] height,
    output logic        core_underflow,     // one pulse per display line that found the FIFO empty
    output logic        core_repeat,        // one pulse per claim of the same frame as the claim before
    output logic        core_refined,       // REFINED bit now being sent

    input  logic        disp_clk,
    input  logic        disp_reset,

    output logic        disp_claim,
    output logic [10:0] disp_claim_width,
    output logic [10:0] disp_claim_height,
    output logic        disp_flush,
    input  logic        disp_claim_done,
    input  logic        disp_claim_ok,
    input  logic        disp_claim_valid,
    input  logic        disp_claim_sized,
    input  logic [7:0]  disp_claim_frame,

    input  logic        disp_rd_valid,
    output logic        disp_rd_ready,
    input  logic [31:0] disp_rd_data,
    output logic        disp_underflow,

    output logic [13:0] tx_word
);

    // SETTINGS CROSSING
    localparam int SETTINGS_WIDTH = 151;
    localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = {
        1'b0, 11'd1920, 11'd1080,
        16'd1089, 16'd1084, 16'd1080, 16'd1125,
        16'd1026, 16'd1004, 16'd960, 16'd1100
    };

    logic [SETTINGS_WIDTH-1:0] core_settings;
    logic [SETTINGS_WIDTH-1:0] settings;
    logic                      settings_updated;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                      settings_ready;     // the word is offered on every cycle
    /* verilator lint_on UNUSEDSIGNAL */

    assign core_settings = {
        force_all_clear, width, height,
        disp_v_sync_end, disp_v_sync_start, disp_v_active, disp_v_total,
        disp_h_sync_end, disp_h_sync_start, disp_h_active, disp_h_total
    };

    // The source resends the word as soon as each transfer ends.
    cdc_word #(
        .WIDTH       (SETTINGS_WIDTH),
        .RESET_VALUE (SETTINGS_RESET)
    ) settings_crossing (
        .src_clk     (core_clk),
        .src_reset   (core_reset),
        .src_valid   (1'b1),
        .src_ready   (settings_ready),
        .src_data    (core_settings),
        .dst_clk     (disp_clk),
        .dst_reset   (disp_reset),
        .dst_ready   (1'b1),
        .dst_data    (settings),
        .dst_updated (settings_updated)
    );

    logic [15:0] next_h_total, next_h_active, next_h_sync_start, next_h_sync_end;
    logic [15:0] next_v_total, next_v_active, next_v_sync_start, next_v_sync_end;
    logic        next_force;
    logic [10:0] next_width, next_height;

    assign {next_force, next_width, next_height,
            next_v_sync_end, next_v_sync_start, next_v_active, next_v_total,
            next_h_sync_end, next_h_sync_start, next_h_active, next_h_total} = settings;

    // TIMING COUNTERS
    // Settings are applied on the way into the first clock of vertical
    // blanking, so that whole clock already runs on the new values. Out of
    // reset the counters wait there for the second settings word, or for 4095
    // clocks if the core domain is held in reset. The first word can be one
    // the crossing held through the display reset, and the second is always
    // the registers as they are now.
    logic [15:0] h_total, h_active, h_sync_start, h_sync_end;
    logic [15:0] v_total, v_active, v_sync_start, v_sync_end;
    logic        force_clear;
    logic        size_match;
    logic [15:0] hcount, vcount;
    logic        start_pending;
    logic [1:0]  settings_seen;              // words received since reset, saturating
    logic [11:0] start_wait;
    logic        frame_start;

    logic        line_end, last_line;
    logic [15:0] next_line;
    logic        enter_blank, start_now, apply;

    assign line_end    = {1'b0, hcount} + 17'd1 >= {1'b0, h_total};
    assign last_line   = {1'b0, vcount} + 17'd1 >= {1'b0, v_total};
    assign next_line   = last_line ? 16'd0 : vcount + 16'd1;
    assign enter_blank = line_end && (next_line == v_active || (last_line && v_active >= v_total));
    assign start_now   = settings_seen == 2'd2 || start_wait == 12'hFFF;
    assign apply       = start_pending ? start_now : enter_blank;

    always_ff @(posedge disp_clk) begin
        if (disp_reset) begin
            start_pending <= 1'b1;
            settings_seen <= '0;
            start_wait    <= '0;
            frame_start   <= 1'b0;
            hcount        <= '0;
            vcount        <= '0;
            h_total       <= 16'd1100;
            h_active      <= 16'd960;
            h_sync_start  <= 16'd1004;
            h_sync_end    <= 16'd1026;
            v_total       <= 16'd1125;
            v_active      <= 16'd1080;
            v_sync_start  <= 16'd1084;
            v_sync_end    <= 16'd1089;
            force_clear   <= 1'b0;
            size_match    <= 1'b0;
            disp_claim_width  <= '0;
            disp_claim_height <= '0;
        end else begin
            if (settings_updated && settings_seen != 2'd2)
                settings_seen <= settings_seen + 2'd1;
            if (start_pending && start_wait != 12'hFFF)
                start_wait <= start_wait + 12'd1;

            frame_start <= apply;
            if (apply) begin
                start_pending <= 1'b0;
                h_total       <= next_h_total;
                h_active      <= next_h_active;
                h_sync_start  <= next_h_sync_start;
                h_sync_end    <= next_h_sync_end;
                v_total       <= next_v_total;
                v_active      <= next_v_active;
                v_sync_start  <= next_v_sync_start;
                v_sync_end    <= next_v_sync_end;
                force_clear   <= next_force;
                size_match    <= {next_h_active, 1'b0} == {6'b0, next_width}
                              && next_v_active == {5'b0, next_height};
                disp_claim_width  <= next_width;
                disp_claim_height <= next_height;
                hcount        <= '0;
                vcount        <= next_v_active;
            end else if (!start_pending) begin
                if (line_end) begin
                    hcount <= '0;
                    vcount <= next_line;
                end else begin
                    hcount <= hcount + 16'd1;
                end
            end
        end
    end

    // TIMING FLAGS
    logic       counting;
    logic       active_now;
    logic       a_active, a_hsync, a_vsync, a_slot, a_first, a_line_start, a_frame_start;
    logic [1:0] a_pair;

    assign counting   = !start_pending;
    assign active_now = counting && hcount < h_active && vcount < v_active;

    always_ff @(posedge disp_clk) begin
        if (disp_reset) begin
            a_active      <= 1'b0;
            a_hsync       <= 1'b0;
            a_vsync       <= 1'b0;
            a_slot        <= 1'b0;
            a_first       <= 1'b0;
            a_line_start  <= 1'b0;
            a_frame_start <= 1'b0;
            a_pair        <= '0;
        end else begin
            a_active      <= active_now;
            a_hsync       <= counting && hcount >= h_sync_start && hcount < h_sync_end;
            a_vsync       <= counting && vcount >= v_sync_start && vcount < v_sync_end;
            a_slot        <= active_now && hcount[1:0] == 2'd0;
            a_first       <= active_now && hcount == 16'd0 && vcount == 16'd0;
            a_line_start  <= counting && hcount == 16'd0;
            a_frame_start <= frame_start;
            a_pair        <= hcount[1:0];
        end
    end

    // BUFFER CLAIM
    // The memory system flushes the display FIFO before it answers a claim,
    // so no word of the old buffer can follow the answer. An answer is taken
    // only up to the first active clock of the frame.
    logic       answer_wait;
    logic       answered;
    logic       claim_ok, claim_valid, claim_sized;
    logic [1:0] claim_tag;
    logic       last_ok;
    logic [7:0] last_frame;
    logic       repeat_pulse;
    logic       read_enable;

    assign disp_claim  = a_frame_start;
    assign read_enable = answered && claim_ok && claim_valid && claim_sized && !force_clear && size_match;

    always_ff @(posedge disp_clk) begin
        if (disp_reset) begin
            answer_wait  <= 1'b0;
            answered     <= 1'b0;
            claim_ok     <= 1'b0;
            claim_valid  <= 1'b0;
            claim_sized  <= 1'b0;
            claim_tag    <= '0;
            disp_flush   <= 1'b0;
            last_ok      <= 1'b0;
            last_frame   <= '0;
            repeat_pulse <= 1'b0;
        end else begin
            repeat_pulse <= 1'b0;
            if (frame_start)
                disp_flush <= 1'b1;

            if (a_frame_start) begin
                disp_flush  <= 1'b1;
                answer_wait <= 1'b1;
                answered    <= 1'b0;
                claim_ok    <= 1'b0;
                claim_valid <= 1'b0;
                claim_sized <= 1'b0;
                claim_tag   <= '0;
            end else if (answer_wait && a_first) begin
                answer_wait <= 1'b0;
                disp_flush  <= 1'b0;
                last_ok     <= 1'b0;
            end else if (answer_wait && disp_claim_done) begin
                answer_wait  <= 1'b0;
                answered     <= 1'b1;
                claim_ok     <= disp_claim_ok;
                claim_valid  <= disp_claim_valid;
                claim_sized  <= disp_claim_sized;
                claim_tag    <= disp_claim_frame[1:0];
                disp_flush   <= 1'b0;
                last_ok      <= disp_claim_ok;
                last_frame   <= disp_claim_frame;
                repeat_pulse <= disp_claim_ok && last_ok && disp_claim_frame == last_frame;
            end
        end
    end

    // READ AND UNDERFLOW
    // After an underflow the reads go on at the normal rate, so that every
    // later line that finds the FIFO empty is counted, but the mask stays
    // clear to the end of the frame.
    logic underflow_now;
    logic underflowed;
    logic line_underflowed;
    logic frame_refined;
    logic [1:0] frame_tag;
    logic trailer_refined;
    logic [1:0] trailer_tag;

    assign disp_rd_ready = a_slot && read_enable;
    assign underflow_now = a_slot && read_enable && !disp_rd_valid;

    always_ff @(posedge disp_clk) begin
        if (disp_reset) begin
            underflowed      <= 1'b0;
            line_underflowed <= 1'b0;
            frame_refined    <= 1'b0;
            frame_tag        <= '0;
            trailer_refined  <= 1'b0;
            trailer_tag      <= '0;
            disp_underflow   <= 1'b0;
        end else begin
            disp_underflow <= underflow_now && (a_line_start || !line_underflowed);
            if (a_line_start)
                line_underflowed <= underflow_now;
            else if (underflow_now)
                line_underflowed <= 1'b1;

            // TAG and REFINED sent from the first blanking clock describe the
            // frame whose active lines have just gone out.
            if (a_frame_start) begin
                trailer_refined <= frame_refined;
                trailer_tag     <= frame_tag;
                frame_refined   <= 1'b0;
                frame_tag       <= '0;
                underflowed     <= 1'b0;
            end else begin
                if (a_first) begin
                    frame_refined <= read_enable && !underflow_now;
                    frame_tag     <= claim_ok ? claim_tag : 2'd0;
                end else if (underflow_now) begin
                    frame_refined <= 1'b0;
                end
                if (underflow_now)
                    underflowed <= 1'b1;
            end
        end
    end

    // OUTPUT WORD
    logic [31:0] b_word;
    logic [1:0]  b_pair;
    logic        b_active, b_hsync, b_vsync, b_mask_on;
    logic [7:0]  b_masks;

    always_ff @(posedge disp_clk) begin
        if (disp_reset) begin
            b_word    <= '0;
            b_pair    <= '0;
            b_active  <= 1'b0;
            b_hsync   <= 1'b0;
            b_vsync   <= 1'b0;
            b_mask_on <= 1'b0;
        end else begin
            if (disp_rd_ready && disp_rd_valid)
                b_word <= disp_rd_data;
            b_pair    <= a_pair;
            b_active  <= a_active;
            b_hsync   <= a_hsync;
            b_vsync   <= a_vsync;
            b_mask_on <= a_active && read_enable && !underflowed && !underflow_now;
        end
    end

    assign b_masks = 8'(b_word >> {b_pair, 3'b000});

    always_ff @(posedge disp_clk) begin
        if (disp_reset)
            tx_word <= '0;
        else
            tx_word <= {trailer_refined, trailer_tag, b_vsync, b_hsync, b_active,
                        b_mask_on ? b_masks : 8'h00};
    end

    // STATUS TO THE CORE
    display_event_sync underflow_crossing (
        .src_clk   (disp_clk),
        .src_pulse (disp_underflow),
        .dst_clk   (core_clk),
        .dst_reset (core_reset),
        .dst_pulse (core_underflow)
    );

    display_event_sync repeat_crossing (
        .src_clk   (disp_clk),
        .src_pulse (repeat_pulse),
        .dst_clk   (core_clk),
        .dst_reset (core_reset),
        .dst_pulse (core_repeat)
    );

    bit_sync #(.WIDTH(1)) refined_sync (
        .clk      (core_clk),
        .in_async (trailer_refined),
        .out      (core_refined)
    );

endmodule
