// Whole-row write client: releases a burst once the row is in the FIFO.
module row_writer #(
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                restart,         // new buffer, back to row 0

    input  logic                buffer_valid,
    input  logic [1:0]          buffer,
    input  logic [9:0]          burst_words,
    input  logic [10:0]         height,

    input  logic                fifo_valid,
    input  logic [31:0]         fifo_data,
    input  logic [DEPTH_LOG2:0] fifo_level,
    input  logic                fifo_flushed,
    output logic                fifo_pop,

    output logic                sdram_request,
    output logic [1:0]          sdram_bank,
    output logic [12:0]         sdram_row,
    input  logic                grant,
    input  logic                burst_end,
    input  logic                write_take,
    output logic                write_valid,
    output logic [31:0]         write_data,

    output logic                idle
);

    logic                in_flight;
    logic                draining;
    logic [9:0]          drain_left;
    logic [10:0]         row;
    logic [DEPTH_LOG2:0] level;             // FIFO words, one clock late
    logic [2:0]          staged;            // stage words, sampled with level
    logic                whole_row;         // from level, one more clock late
    logic [1:0]          popped;            // pops in the last two clocks
    logic                storable;
    logic                restarted;
    logic                settled;
    logic                drain_start;
    logic [11:0]         page;
    logic                stage_pop;

    // WRITE STAGE
    // Four words sit between the FIFO and the sequencer. The FIFO is popped
    // from a registered accept and the sequencer takes from a registered
    // count, so no handshake runs from the FIFO through the sequencer and
    // back. A flush of the FIFO also empties the stage, because its words
    // belong to the flushed stream.
    localparam int STAGE_DEPTH = 4;

    logic [31:0] stage_data [0:STAGE_DEPTH-1];
    logic [1:0]  stage_head, stage_tail;
    logic [2:0]  stage_count;
    logic        stage_accept;
    logic        stage_push;
    logic [2:0]  stage_next;

    assign stage_push = fifo_valid && stage_accept;
    assign fifo_pop   = stage_push;
    assign stage_next = stage_count + {2'b00, stage_push} - {2'b00, stage_pop};

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            stage_head   <= '0;
            stage_tail   <= '0;
            stage_count  <= '0;
            stage_accept <= 1'b0;
        end else if (fifo_flushed) begin
            stage_head   <= '0;
            stage_tail   <= '0;
            stage_count  <= '0;
            stage_accept <= 1'b1;
        end else begin
            if (stage_push)
                stage_tail <= stage_tail + 1'b1;
            if (stage_pop)
                stage_head <= stage_head + 1'b1;
            stage_count  <= stage_next;
            stage_accept <= stage_next != 3'(STAGE_DEPTH);
        end

    always_ff @(posedge clk)
        if (stage_push)
            stage_data[stage_tail] <= fifo_data;

    assign write_valid = stage_count != '0;
    assign write_data  = stage_data[stage_head];
    assign stage_pop   = write_take || (draining && write_valid);

    // ROW DECISIONS
    // The FIFO level and the stage count are sampled in the same clock, so a
    // word moving between them is counted once. The sum reaches whole_row
    // through two registers, so a decision is only taken once no word has
    // left the stage for two clocks, and never in the two clocks after a
    // restart. A late decision only delays a burst.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            level     <= '0;
            staged    <= '0;
            whole_row <= 1'b0;
            popped    <= '0;
            storable  <= 1'b0;
            restarted <= 1'b0;
        end else begin
            level     <= fifo_level;
            staged    <= stage_count;
            whole_row <= level + (DEPTH_LOG2+1)'(staged) >= (DEPTH_LOG2+1)'(burst_words);
            popped    <= {popped[0], stage_pop};
            storable  <= buffer_valid && row < height;
            restarted <= restart;
        end

    assign settled = whole_row && popped == 2'b00 && !restart && !restarted
                  && !in_flight && !draining;
    assign drain_start = settled && !storable && !sdram_request && !grant;

    // PAGE OF ROW y IN BUFFER k: 1088 k + y
    always_ff @(posedge clk or posedge reset)
        if (reset)
            page <= '0;
        else
            page <= (buffer == 2'd2) ? 12'd2176 + 12'(row) :
                    (buffer == 2'd1) ? 12'd1088 + 12'(row) : 12'(row);

    assign sdram_bank = page[1:0];
    assign sdram_row  = {3'b000, page[11:2]};

    assign idle = !in_flight && !draining && !whole_row && !sdram_request;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            sdram_request <= 1'b0;
            in_flight     <= 1'b0;
            draining      <= 1'b0;
            drain_left    <= '0;
            row           <= '0;
        end else begin
            sdram_request <= settled && storable && !grant;

            // A grant in the clock after a restart is for a request of the
            // old buffer, so the new buffer still starts at row 0.
            if (grant) begin
                in_flight <= 1'b1;
                if (!restarted)
                    row <= row + 1'b1;
            end else if (burst_end) begin
                in_flight <= 1'b0;
            end

            // rows without a buffer to go to are read out and dropped
            if (drain_start) begin
                draining   <= 1'b1;
                drain_left <= burst_words;
                row        <= row + 1'b1;
            end else if (draining && write_valid) begin
                drain_left <= drain_left - 1'b1;
                if (drain_left == 10'd1)
                    draining <= 1'b0;
            end

            if (restart)
                row <= '0;
        end

endmodule
