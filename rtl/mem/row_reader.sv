// Whole-row read client: one pending row, room check and zero fill.
module row_reader #(
    parameter int          DEPTH_LOG2 = 9,
    parameter logic [1:0]  CLIENT     = 2'd0
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               discard,          // drop the pending row and any data in flight

    input  logic               request_valid,
    output logic               request_ready,
    input  logic [10:0]        request_row,

    input  logic               buffer_valid,
    input  logic [1:0]         buffer,
    input  logic [9:0]         burst_words,      // row length of the buffer on offer

    output logic               sdram_request,
    output logic [1:0]         sdram_bank,
    output logic [12:0]        sdram_row,
    output logic [9:0]         request_words,
    input  logic               grant,
    input  logic               read_valid,
    input  logic [1:0]         read_client,
    input  logic               read_last,
    input  logic [31:0]        read_data,

    output logic               push_valid,
    output logic [32:0]        push_data,        // {last, word}
    input  logic               fifo_ready,
    input  logic [DEPTH_LOG2:0] fifo_level,
    output logic               idle
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic                pending;
    logic [10:0]         row;
    logic                in_flight;
    logic                drop;
    logic                filling;
    logic [9:0]          fill_left;
    logic                mine;
    logic [DEPTH_LOG2:0] room_limit;        // highest level that leaves room for a row
    logic [DEPTH_LOG2:0] level;             // FIFO level, one clock late
    logic                room;              // from level, one more clock late
    logic [2:0]          pushed;            // pushes in the last three clocks
    logic                push_now;
    logic [32:0]         push_now_data;
    logic                settled;
    logic                fill_start;
    logic [11:0]         page;
    logic                holding;           // buffer_valid, one clock late
    logic                busy;
    logic [9:0]          row_words;         // row length of the current buffer
    logic [9:0]          words_next;
    logic [1:0]          resized;           // row_words changes in the last two clocks

    // The reset reaches the request handshake through a local register that
    // it sets at once, so request_ready never carries a distant reset.
    logic reset_local;

    always_ff @(posedge clk or posedge reset)
        if (reset)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    assign mine = read_valid && read_client == CLIENT;
    assign request_ready = !pending && !reset_local;
    assign idle = !pending && !in_flight && !filling;

    // ROW LENGTH
    // The length is taken in the first clock that a buffer is held, also
    // after a discard, and kept for every row of that buffer. Without a
    // buffer it follows the input between rows, so a zero row has the length
    // that the stream asks for now. A row keeps its length from the request
    // to the end of its burst or fill.
    assign busy       = pending || in_flight || filling || sdram_request;
    assign words_next = ((buffer_valid && !holding) || (!buffer_valid && !busy))
                      ? burst_words : row_words;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            holding   <= 1'b0;
            row_words <= '0;
            resized   <= '0;
        end else begin
            holding   <= buffer_valid && !discard;
            row_words <= words_next;
            resized   <= {resized[0], words_next != row_words};
        end

    assign request_words = row_words;

    // ROOM DECISIONS
    // The level reaches room through two registers, so a decision is only
    // taken once no word has entered the FIFO for two clocks, and not in the
    // two clocks after the length changed. The push register adds a third
    // clock. A late decision only delays a burst.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            room_limit <= '0;
            level      <= '0;
            room       <= 1'b0;
            pushed     <= '0;
        end else begin
            room_limit <= (DEPTH_LOG2+1)'(DEPTH) - (DEPTH_LOG2+1)'(row_words);
            level      <= fifo_level;
            room       <= fifo_ready && level <= room_limit;
            pushed     <= {pushed[1:0], push_now};
        end

    assign settled = pending && room && pushed == 3'b000 && resized == 2'b00
                  && !in_flight && !filling && !discard;
    assign fill_start = settled && !buffer_valid && !sdram_request && !grant;

    // PAGE OF ROW y IN BUFFER k: 1088 k + y
    always_ff @(posedge clk or posedge reset)
        if (reset)
            page <= '0;
        else
            page <= (buffer == 2'd2) ? 12'd2176 + 12'(row) :
                    (buffer == 2'd1) ? 12'd1088 + 12'(row) : 12'(row);

    assign sdram_bank = page[1:0];
    assign sdram_row  = {3'b000, page[11:2]};

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            sdram_request <= 1'b0;
            pending       <= 1'b0;
            row           <= '0;
            in_flight     <= 1'b0;
            drop          <= 1'b0;
            filling       <= 1'b0;
            fill_left     <= '0;
        end else begin
            sdram_request <= settled && buffer_valid && !grant;

            // The request register lags a discard by one clock, so a grant can
            // arrive after the row was cleared. Its data is then dropped.
            if (grant) begin
                pending   <= 1'b0;
                in_flight <= 1'b1;
                drop      <= discard || !pending;
            end else if (mine && read_last) begin
                in_flight <= 1'b0;
                drop      <= 1'b0;
            end else if (discard) begin
                drop <= 1'b1;
            end

            // a new row can be taken in the clock of a late grant
            if (request_valid && request_ready) begin
                pending <= 1'b1;
                row     <= request_row;
            end

            // no buffer open, so the row is sent as zeros
            if (fill_start) begin
                pending   <= 1'b0;
                filling   <= 1'b1;
                fill_left <= row_words;
            end else if (filling) begin
                fill_left <= fill_left - 1'b1;
                if (fill_left == 10'd1 || discard)
                    filling <= 1'b0;
            end

            if (discard)
                pending <= 1'b0;
        end

    // The data does not wait for the discard and drop decisions, which only
    // gate the push.
    assign push_now      = !discard && (filling || (mine && !drop));
    assign push_now_data = filling ? {fill_left == 10'd1, 32'd0} : {read_last, read_data};

    // PUSH
    // The FIFO's block RAM sits by its reader in the other clock domain,
    // often across the die, so the push leaves through a register. A word
    // that leaves it in the clock of a discard was taken before the discard,
    // and a FIFO flush that follows a discard resets the write side a clock
    // later, after that word.
    always_ff @(posedge clk or posedge reset)
        if (reset)
            push_valid <= 1'b0;
        else
            push_valid <= push_now;

    always_ff @(posedge clk)
        push_data <= push_now_data;

endmodule
