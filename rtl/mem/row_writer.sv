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
    input  logic [32:0]         fifo_data,       // {frame start, word}
    input  logic [DEPTH_LOG2:0] fifo_level,
    input  logic                fifo_flushed,
    output logic                fifo_pop,

    output logic                sdram_request,
    output logic [1:0]          sdram_bank,
    output logic [12:0]         sdram_row,
    output logic [9:0]          request_words,
    input  logic                grant,
    input  logic                burst_end,
    input  logic                write_take,
    output logic                write_valid,
    output logic [31:0]         write_data,

    output logic                idle,
    output logic                frame_whole      // every row of the buffer stored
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
    logic                head_ready;        // stage holds a word, one clock late
    logic                head_first;        // that word starts a frame
    logic                taken;             // row 0 of this restart has been met
    logic                holding;           // buffer_valid, one clock late
    logic                head_waits;
    logic                head_stale;
    logic                row_store;
    logic                row_counts;
    logic [9:0]          row_words;         // latched at the restart
    logic [10:0]         frame_rows;        // latched at the restart
    logic                burst_ours;        // the burst is a row of this buffer
    logic                burst_cut;
    logic [9:0]          words_owed;
    logic [10:0]         stored;

    // FRAME SIZE
    // The row length and height are taken at each restart, so a size change
    // never reaches a buffer that is being written. Until the first restart,
    // stray rows are drained eight words at a time, which is the shortest row
    // and so keeps any row start in view.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            row_words  <= 10'd8;
            frame_rows <= '0;
        end else if (restart) begin
            row_words  <= burst_words;
            frame_rows <= height;
        end

    assign request_words = row_words;

    // WRITE STAGE
    // Four words sit between the FIFO and the sequencer. The FIFO is popped
    // from a registered accept and the sequencer takes from a registered
    // count, so no handshake runs from the FIFO through the sequencer and
    // back. A flush of the FIFO also empties the stage, because its words
    // belong to the flushed stream. A burst that a flush cuts takes no word
    // of the new stream, so that stream still starts at a row.
    localparam int STAGE_DEPTH = 4;

    logic [32:0] stage_data [0:STAGE_DEPTH-1];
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
            stage_accept <= !in_flight && !grant;
        end else begin
            if (stage_push)
                stage_tail <= stage_tail + 1'b1;
            if (stage_pop)
                stage_head <= stage_head + 1'b1;
            stage_count  <= stage_next;
            stage_accept <= stage_next != 3'(STAGE_DEPTH) && !(burst_cut && in_flight && !burst_end);
        end

    always_ff @(posedge clk)
        if (stage_push)
            stage_data[stage_tail] <= fifo_data;

    assign write_valid = stage_count != '0;
    assign write_data  = stage_data[stage_head][31:0];
    assign stage_pop   = write_take || (draining && write_valid);

    // ROW DECISIONS
    // The FIFO level and the stage count are sampled in the same clock, so a
    // word moving between them is counted once. The sum reaches whole_row
    // through two registers, so a decision is only taken once no word has
    // left the stage for two clocks, and never in the two clocks after a
    // restart. A late decision only delays a burst. The head of the stage is
    // the first word of the next row, and its flag says whether that row
    // starts a frame.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            level      <= '0;
            staged     <= '0;
            whole_row  <= 1'b0;
            popped     <= '0;
            storable   <= 1'b0;
            restarted  <= 1'b0;
            head_ready <= 1'b0;
            head_first <= 1'b0;
        end else begin
            level      <= fifo_level;
            staged     <= stage_count;
            whole_row  <= level + (DEPTH_LOG2+1)'(staged) >= (DEPTH_LOG2+1)'(row_words);
            popped     <= {popped[0], stage_pop};
            storable   <= buffer_valid && row < frame_rows;
            restarted  <= restart;
            head_ready <= stage_count != '0 && !fifo_flushed;
            head_first <= stage_data[stage_head][32];
        end

    // A frame start met after this restart's own waits for the next restart.
    // Rows ahead of this restart's frame start belong to an earlier frame.
    assign head_waits = head_first && taken;
    assign head_stale = !head_first && !taken;
    assign row_store  = storable && !head_waits && !head_stale;
    assign row_counts = taken || head_first;

    assign settled = whole_row && head_ready && popped == 2'b00 && !restart && !restarted
                  && !in_flight && !draining;
    assign drain_start = settled && !head_waits && !row_store && !sdram_request && !grant;

    // PAGE OF ROW y IN BUFFER k: 1088 k + y
    always_ff @(posedge clk or posedge reset)
        if (reset)
            page <= '0;
        else
            page <= (buffer == 2'd2) ? 12'd2176 + 12'(row) :
                    (buffer == 2'd1) ? 12'd1088 + 12'(row) : 12'(row);

    assign sdram_bank = page[1:0];
    assign sdram_row  = {3'b000, page[11:2]};

    assign idle = !in_flight && !draining && !sdram_request
               && !(whole_row && !(head_ready && head_waits));

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            sdram_request <= 1'b0;
            in_flight     <= 1'b0;
            draining      <= 1'b0;
            drain_left    <= '0;
            row           <= '0;
            taken         <= 1'b1;
            holding       <= 1'b0;
        end else begin
            sdram_request <= settled && row_store && !grant;
            holding       <= buffer_valid;

            // A grant in the clock after a restart is for a request of the
            // old buffer, so the new buffer still starts at row 0.
            if (grant) begin
                in_flight <= 1'b1;
                if (!restarted) begin
                    row   <= row + 1'b1;
                    taken <= row_counts;
                end
            end else if (burst_end) begin
                in_flight <= 1'b0;
            end

            // rows without a buffer to go to are read out and dropped
            if (drain_start) begin
                draining   <= 1'b1;
                drain_left <= row_words;
                taken      <= row_counts;
                if (row_counts)
                    row <= row + 1'b1;
            end else if (fifo_flushed) begin
                draining <= 1'b0;
            end else if (draining && write_valid) begin
                drain_left <= drain_left - 1'b1;
                if (drain_left == 10'd1)
                    draining <= 1'b0;
            end

            // The buffer is gone through an END or a LOSS, so the frame of
            // this restart is over. A buffer lost in the clock after a
            // restart is that restart's own answer.
            if (holding && !buffer_valid && !restarted)
                taken <= 1'b1;

            if (restart) begin
                row   <= '0;
                taken <= 1'b0;
            end
        end

    // STORED ROWS
    // A row is stored when its burst took every word and no flush came
    // during it. A burst that a restart overtakes belongs to the old buffer.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            burst_ours  <= 1'b0;
            burst_cut   <= 1'b0;
            words_owed  <= '0;
            stored      <= '0;
            frame_whole <= 1'b0;
        end else begin
            frame_whole <= buffer_valid && stored == frame_rows;

            if (grant) begin
                burst_ours <= !restarted;
                burst_cut  <= fifo_flushed;
                words_owed <= row_words;
            end else begin
                if (write_take)
                    words_owed <= words_owed - 1'b1;
                if (fifo_flushed && in_flight)
                    burst_cut <= 1'b1;
            end

            if (burst_end && in_flight && burst_ours && words_owed == '0 && !burst_cut)
                stored <= stored + 1'b1;

            if (restart) begin
                burst_ours <= 1'b0;
                stored     <= '0;
            end
        end

endmodule
