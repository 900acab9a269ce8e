// Block record parser of the frame sequencer against the link model.
`timescale 1ns/1ps
module tb_frame_ctrl;
    import link_tx_pkg::*;
    logic clk = 0; always #5 clk = ~clk;
    logic reset = 1;
    logic rx_valid = 0; logic [31:0] rx_data = 0;
    logic rec_valid; logic [7:0] rec_block_row, rec_block_col, rec_fx, rec_bx; logic [6:0] rec_fy, rec_by;
    localparam int W = 1920, H = 16, VT = 40;
    frame_ctrl dut (.clk(clk), .reset(reset), .width(11'(W)), .height(11'(H)), .line_time(16'd1334), .mask_timeout(16'd1189), .mem_ready(1'b1),
        .rx_valid(rx_valid), .rx_ready(), .rx_data(rx_data), .rx_flushed(1'b0), .loss(1'b0), .link_locked(1'b1),
        .aligned_event(), .frame_start_event(), .line_end_event(), .line_good(), .frame_end_event(), .frame_damaged(),
        .cur_valid(), .cur_pixels(), .cur_line_start(), .cur_frame_start(),
        .rec_valid(rec_valid), .rec_block_row(rec_block_row), .rec_block_col(rec_block_col), .rec_fx(rec_fx), .rec_fy(rec_fy), .rec_bx(rec_bx), .rec_by(rec_by),
        .frame_number(), .prev_present(), .mask_valid(), .path_fitted(1'b0), .path_busy(1'b0), .warp_fitted(1'b0), .warp_busy(1'b0), .prior_present(),
        .path_warp_req_valid(1'b0), .path_warp_req_ready(), .path_warp_req_row(11'd0), .path_warp_valid(), .path_warp_ready(1'b0), .path_warp_data(), .path_warp_last(),
        .path_mask_valid(1'b0), .path_mask_ready(), .path_mask_data(32'd0), .path_mask_last(1'b0),
        .path_prev_req_valid(1'b0), .path_prev_req_ready(), .path_prev_req_row(11'd0), .path_prev_valid(), .path_prev_ready(1'b0), .path_prev_data(), .path_prev_last(),
        .luma_wr_valid(), .luma_wr_ready(1'b1), .luma_wr_data(), .luma_wr_last(), .luma_wr_first(), .luma_wr_level(11'd0),
        .prev_req_valid(), .prev_req_ready(1'b1), .prev_req_row(), .prev_rd_valid(1'b0), .prev_rd_ready(), .prev_rd_data(32'd0), .prev_rd_last(1'b0),
        .mask_wr_valid(), .mask_wr_ready(1'b1), .mask_wr_data(), .mask_wr_last(), .mask_wr_first(),
        .warp_req_valid(), .warp_req_ready(1'b1), .warp_req_row(), .warp_rd_valid(1'b0), .warp_rd_ready(), .warp_rd_data(32'd0), .warp_rd_last(1'b0),
        .event_valid(), .event_ready(1'b1), .event_code(), .event_frame(), .event_flag(),
        .answer_valid(1'b0), .answer_code(4'd0), .answer_ok(1'b0), .answer_frame(8'd0),
        .count_frame_in(), .count_damaged(), .count_bad_line(), .mask_latency());
    int errors = 0, seen = 0;
    int cur_frame = 0;
    always @(posedge clk) if (rec_valid) begin
        logic [29:0] want; int f;
        f = cur_frame;
        want = vector_record(f, rec_block_row, rec_block_col);
        seen++;
        if ({rec_fx, rec_fy, rec_bx, rec_by} !== want) begin
            errors++;
            if (errors < 5) $display("FAIL record row %0d col %0d: got %h, expected %h", rec_block_row, rec_block_col, {rec_fx, rec_fy, rec_bx, rec_by}, want);
        end
    end
    initial begin
        repeat (4) @(posedge clk); reset = 0;
        for (int f = 0; f < 3; f++) begin
            for (int y = 0; y < VT; y++) begin
                cur_frame = (y + 24 >= VT) ? f + 1 : f;
                for (int c = 0; c < W/2; c++) begin
                    logic [27:0] w;
                    w = data_word(f, y, c, W, H, VT);
                    @(negedge clk); rx_valid = 1;
                    rx_data = {(y < H) ? 2'd0 : 2'd1, (y == 0 && c == 0), (c == 0), 7'd0, w[20:0]};
                end
                @(negedge clk); rx_data = {2'd2, 8'd0, 1'b1, 21'd0};
                @(negedge clk); rx_valid = 0;
            end
        end
        repeat (20) @(posedge clk);
        // each of the three vertical blankings carries three block rows of 240
        // records, even where the frame has only two block rows
        if (seen != 3 * 3 * 240) begin
            $display("FAIL %0d records seen, expected %0d", seen, 3 * 3 * 240);
            errors++;
        end
        $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        $finish;
    end
endmodule
