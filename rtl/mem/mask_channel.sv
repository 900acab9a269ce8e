// Mask SDRAM channel: display reads first, then refined writes, then warp reads.
module mask_channel #(
    parameter int POWER_UP_WAIT = 26700
) (
    input  logic        clk,
    input  logic        clk_shifted,
    input  logic        reset,
    input  logic [2:0]  read_latency,
    input  logic [9:0]  burst_words,
    input  logic [10:0] height,
    output logic        ready,

    // DISPLAY READER
    input  logic        display_restart,
    input  logic        display_buffer_valid,
    input  logic [1:0]  display_buffer,
    input  logic [9:0]  claim_words,         // mask row length of the display frame
    input  logic [10:0] claim_rows,
    output logic [2:0]  claim_sized,         // buffer written at the claim's size
    output logic        display_push_valid,
    output logic [31:0] display_push_data,
    input  logic        display_fifo_ready,
    input  logic [9:0]  display_fifo_level,
    output logic        display_idle,

    // WRITER
    input  logic        write_restart,
    input  logic        write_buffer_valid,
    input  logic [1:0]  write_buffer,
    input  logic        write_fifo_valid,
    input  logic [32:0] write_fifo_data,     // {frame start, word}
    input  logic [9:0]  write_fifo_level,
    input  logic        write_fifo_flushed,
    output logic        write_fifo_pop,
    output logic        write_idle,
    output logic        write_frame_whole,

    // WARP READER
    input  logic        warp_discard,
    input  logic        warp_request_valid,
    output logic        warp_request_ready,
    input  logic [10:0] warp_request_row,
    input  logic        warp_buffer_valid,
    input  logic [1:0]  warp_buffer,
    output logic        warp_idle,
    output logic        warp_push_valid,
    output logic [32:0] warp_push_data,
    input  logic        warp_fifo_ready,
    input  logic [9:0]  warp_fifo_level,

    // PINS
    output logic        sd_clk,
    output logic        sd_cke,
    output logic        sd_cs_n,
    output logic        sd_ras_n,
    output logic        sd_cas_n,
    output logic        sd_we_n,
    output logic [1:0]  sd_ba,
    output logic [12:0] sd_a,
    output logic [3:0]  sd_dqm,
    inout  wire  [31:0] sd_dq
);

    logic [2:0]  request, grant;
    logic [5:0]  request_bank;
    logic [38:0] request_row;
    logic [29:0] request_words;
    logic        burst_end;
    logic        write_take, write_valid;
    logic [31:0] write_data;
    logic        read_valid, read_last;
    logic [1:0]  read_client;
    logic [31:0] read_data;


    // WRITTEN SIZES
    // Each buffer keeps the row length and row count that its writer took at
    // the restart. The display fetches a claimed buffer with them, and shows
    // it only if they equal the size of its own frame.
    logic [2:0][9:0]  written_words;
    logic [2:0][10:0] written_rows;
    logic             write_restarted;
    logic [9:0]       restart_words;
    logic [10:0]      restart_rows;

    // the buffer of a restart is known one clock later
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            write_restarted <= 1'b0;
            restart_words   <= '0;
            restart_rows    <= '0;
            written_words   <= '0;
            written_rows    <= '0;
            claim_sized     <= '0;
        end else begin
            write_restarted <= write_restart;
            if (write_restart) begin
                restart_words <= burst_words;
                restart_rows  <= height;
            end
            for (int k = 0; k < 3; k++) begin
                if (write_restarted && write_buffer_valid && write_buffer == 2'(k)) begin
                    written_words[k] <= restart_words;
                    written_rows[k]  <= restart_rows;
                end
                claim_sized[k] <= written_words[k] == claim_words && written_rows[k] == claim_rows;
            end
        end

    // CLAIMED SIZE
    // The size is latched in the first clock of a claimed buffer, and the
    // display reader sees the buffer one clock later, so its first row
    // already has the claimed length. A relock during the display frame
    // changes nothing before the next claim.
    logic        display_holding;   // buffer held, one clock late
    logic [9:0]  claimed_words;
    logic [10:0] claimed_rows;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            display_holding <= 1'b0;
            claimed_words   <= '0;
            claimed_rows    <= '0;
        end else begin
            display_holding <= display_buffer_valid && !display_restart;
            if (display_buffer_valid && !display_holding)
                for (int k = 0; k < 3; k++)
                    if (display_buffer == 2'(k)) begin
                        claimed_words <= written_words[k];
                        claimed_rows  <= written_rows[k];
                    end
        end

    // DISPLAY ROW SEQUENCE
    // Rows 0 to HEIGHT-1 of the claimed buffer are fetched in order, each as
    // soon as the display FIFO has room for all of it.
    logic        display_request_valid, display_request_ready;
    logic [10:0] display_row;
    // The display FIFO carries no row marker, so the last flag is dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] display_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign display_request_valid = display_holding && display_row < claimed_rows
                                && !display_restart;

    always_ff @(posedge clk or posedge reset)
        if (reset)
            display_row <= '0;
        else if (display_restart)
            display_row <= '0;
        else if (display_request_valid && display_request_ready)
            display_row <= display_row + 1'b1;

    row_reader #(.DEPTH_LOG2(9), .CLIENT(2'd0)) display (
        .clk, .reset,
        .discard(display_restart),
        .request_valid(display_request_valid), .request_ready(display_request_ready),
        .request_row(display_row),
        .buffer_valid(display_holding), .buffer(display_buffer), .burst_words(claimed_words),
        .sdram_request(request[0]), .sdram_bank(request_bank[1:0]), .sdram_row(request_row[12:0]),
        .request_words(request_words[9:0]),
        .grant(grant[0]),
        .read_valid, .read_client, .read_last, .read_data,
        .push_valid(display_push_valid), .push_data(display_word),
        .fifo_ready(display_fifo_ready), .fifo_level(display_fifo_level),
        .idle(display_idle)
    );

    assign display_push_data = display_word[31:0];

    // CLIENTS
    row_writer #(.DEPTH_LOG2(9)) refined (
        .clk, .reset,
        .restart(write_restart),
        .buffer_valid(write_buffer_valid), .buffer(write_buffer), .burst_words, .height,
        .fifo_valid(write_fifo_valid), .fifo_data(write_fifo_data), .fifo_level(write_fifo_level),
        .fifo_flushed(write_fifo_flushed), .fifo_pop(write_fifo_pop),
        .sdram_request(request[1]), .sdram_bank(request_bank[3:2]), .sdram_row(request_row[25:13]),
        .request_words(request_words[19:10]),
        .grant(grant[1]), .burst_end, .write_take, .write_valid, .write_data,
        .idle(write_idle), .frame_whole(write_frame_whole)
    );

    row_reader #(.DEPTH_LOG2(9), .CLIENT(2'd2)) warp (
        .clk, .reset,
        .discard(warp_discard),
        .request_valid(warp_request_valid), .request_ready(warp_request_ready),
        .request_row(warp_request_row),
        .buffer_valid(warp_buffer_valid), .buffer(warp_buffer), .burst_words,
        .sdram_request(request[2]), .sdram_bank(request_bank[5:4]), .sdram_row(request_row[38:26]),
        .request_words(request_words[29:20]),
        .grant(grant[2]),
        .read_valid, .read_client, .read_last, .read_data,
        .push_valid(warp_push_valid), .push_data(warp_push_data),
        .fifo_ready(warp_fifo_ready), .fifo_level(warp_fifo_level),
        .idle(warp_idle)
    );

    // SEQUENCER AND PINS
    logic        cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_dq_drive;
    logic [1:0]  cmd_ba;
    logic [12:0] cmd_a;
    logic [3:0]  cmd_dqm;
    logic [31:0] cmd_dq, dq_captured;

    sdram_ctrl #(.CLIENTS(3), .POWER_UP_WAIT(POWER_UP_WAIT)) sequencer (
        .clk, .reset, .read_latency, .ready,
        .request, .request_write(3'b010), .request_bank, .request_row, .request_words,
        .grant, .burst_end,
        .write_take, .write_valid, .write_data,
        .read_valid, .read_client, .read_last, .read_data,
        .cmd_cs_n, .cmd_ras_n, .cmd_cas_n, .cmd_we_n, .cmd_ba, .cmd_a, .cmd_dqm, .cmd_dq,
        .cmd_dq_drive, .dq_captured
    );

    sdram_io pins (
        .clk, .clk_shifted, .reset,
        .cmd_cs_n, .cmd_ras_n, .cmd_cas_n, .cmd_we_n, .cmd_ba, .cmd_a, .cmd_dqm, .cmd_dq,
        .cmd_dq_drive, .dq_captured,
        .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq
    );

endmodule
