// Luma SDRAM channel: previous-frame reads ahead of current-frame writes.
module luma_channel #(
    parameter int POWER_UP_WAIT = 26700
) (
    input  logic        clk,
    input  logic        clk_shifted,
    input  logic        reset,
    input  logic [2:0]  read_latency,
    input  logic [9:0]  burst_words,
    input  logic [10:0] height,
    output logic        ready,

    // WRITER
    input  logic        write_restart,
    input  logic        write_buffer_valid,
    input  logic [1:0]  write_buffer,
    input  logic        write_fifo_valid,
    input  logic [32:0] write_fifo_data,     // {frame start, word}
    input  logic [10:0] write_fifo_level,
    input  logic        write_fifo_flushed,
    output logic        write_fifo_pop,
    output logic        write_idle,
    output logic        write_frame_whole,

    // PREVIOUS FRAME READER
    input  logic        read_discard,
    input  logic        read_request_valid,
    output logic        read_request_ready,
    input  logic [10:0] read_request_row,
    input  logic        read_buffer_valid,
    input  logic [1:0]  read_buffer,
    output logic        read_idle,
    output logic        read_push_valid,
    output logic [32:0] read_push_data,
    input  logic        read_fifo_ready,
    input  logic [10:0] read_fifo_level,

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

    logic [1:0]  request, grant;
    logic [3:0]  request_bank;
    logic [25:0] request_row;
    logic [19:0] request_words;
    logic        burst_end;
    logic        write_take, write_valid;
    logic [31:0] write_data;
    logic        read_valid, read_last;
    logic [1:0]  read_client;
    logic [31:0] read_data;


    // CLIENTS
    row_reader #(.DEPTH_LOG2(10), .CLIENT(2'd0)) previous (
        .clk, .reset,
        .discard(read_discard),
        .request_valid(read_request_valid), .request_ready(read_request_ready),
        .request_row(read_request_row),
        .buffer_valid(read_buffer_valid), .buffer(read_buffer), .burst_words,
        .sdram_request(request[0]), .sdram_bank(request_bank[1:0]), .sdram_row(request_row[12:0]),
        .request_words(request_words[9:0]),
        .grant(grant[0]),
        .read_valid, .read_client, .read_last, .read_data,
        .push_valid(read_push_valid), .push_data(read_push_data),
        .fifo_ready(read_fifo_ready), .fifo_level(read_fifo_level),
        .idle(read_idle)
    );

    row_writer #(.DEPTH_LOG2(10)) current (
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

    // SEQUENCER AND PINS
    logic        cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_dq_drive;
    logic [1:0]  cmd_ba;
    logic [12:0] cmd_a;
    logic [3:0]  cmd_dqm;
    logic [31:0] cmd_dq, dq_captured;

    sdram_ctrl #(.CLIENTS(2), .POWER_UP_WAIT(POWER_UP_WAIT)) sequencer (
        .clk, .reset, .read_latency, .ready,
        .request, .request_write(2'b10), .request_bank, .request_row, .request_words,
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
