// Core frame sequencer: receive stream, luma and mask rows, buffer events and recovery bookkeeping.
module frame_ctrl #(
    parameter int LUMA_FIFO_WORDS = 1024
) (
    input  logic        clk,
    input  logic        reset,

    // configuration
    input  logic [10:0] width,
    input  logic [10:0] height,
    input  logic [15:0] line_time,
    input  logic [15:0] mask_timeout,
    input  logic        mem_ready,           // both SDRAMs initialized

    // receive FIFO, read side
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [31:0] rx_data,
    input  logic        rx_flushed,

    // link monitor
    input  logic        loss,
    input  logic        link_locked,
    output logic        aligned_event,
    output logic        frame_start_event,
    output logic        line_end_event,
    output logic        line_good,
    output logic        frame_end_event,
    output logic        frame_damaged,

    // current luma and block records towards the pixel path
    output logic        cur_valid,
    output logic [15:0] cur_pixels,
    output logic        cur_line_start,
    output logic        cur_frame_start,
    output logic        rec_valid,
    output logic [7:0]  rec_block_row,
    output logic [7:0]  rec_block_col,
    output logic [7:0]  rec_fx,
    output logic [6:0]  rec_fy,
    output logic [7:0]  rec_bx,
    output logic [6:0]  rec_by,

    // frame state towards the pixel path
    output logic [7:0]  frame_number,
    output logic        prev_present,        // previous luma buffer opened
    output logic        mask_valid,          // mask of this frame will be valid

    // mask rows from the pixel path (all-clear rows when no path is fitted)
    input  logic        path_fitted,
    input  logic        path_busy,           // pairs of the last frame still running
    input  logic        warp_fitted,         // the pixel path reads the prior masks
    input  logic        warp_busy,           // its warp still reads the prior of the last frame
    output logic        prior_present,       // prior mask buffer opened for this frame
    input  logic        path_warp_req_valid,
    output logic        path_warp_req_ready,
    input  logic [10:0] path_warp_req_row,
    output logic        path_warp_valid,
    input  logic        path_warp_ready,
    output logic [31:0] path_warp_data,
    output logic        path_warp_last,
    input  logic        path_mask_valid,
    output logic        path_mask_ready,
    input  logic [31:0] path_mask_data,
    input  logic        path_mask_last,
    input  logic        path_prev_req_valid,
    output logic        path_prev_req_ready,
    input  logic [10:0] path_prev_req_row,
    output logic        path_prev_valid,
    input  logic        path_prev_ready,
    output logic [31:0] path_prev_data,
    output logic        path_prev_last,

    // memory system, core side
    output logic        luma_wr_valid,
    input  logic        luma_wr_ready,
    output logic [31:0] luma_wr_data,
    output logic        luma_wr_last,
    output logic        luma_wr_first,
    input  logic [10:0] luma_wr_level,
    output logic        prev_req_valid,
    input  logic        prev_req_ready,
    output logic [10:0] prev_req_row,
    input  logic        prev_rd_valid,
    output logic        prev_rd_ready,
    input  logic [31:0] prev_rd_data,
    input  logic        prev_rd_last,
    output logic        mask_wr_valid,
    input  logic        mask_wr_ready,
    output logic [31:0] mask_wr_data,
    output logic        mask_wr_last,
    output logic        mask_wr_first,
    output logic        warp_req_valid,
    input  logic        warp_req_ready,
    output logic [10:0] warp_req_row,
    input  logic        warp_rd_valid,
    output logic        warp_rd_ready,
    input  logic [31:0] warp_rd_data,
    input  logic        warp_rd_last,
    output logic        event_valid,
    input  logic        event_ready,
    output logic [3:0]  event_code,
    output logic [7:0]  event_frame,
    output logic        event_flag,
    input  logic        answer_valid,
    input  logic [3:0]  answer_code,
    input  logic        answer_ok,
    input  logic [7:0]  answer_frame,

    // counters and status
    output logic        count_frame_in,
    output logic        count_damaged,
    output logic        count_bad_line,
    output logic [15:0] mask_latency
);

    localparam logic [3:0] EV_LUMA_BEGIN = 4'd1;
    localparam logic [3:0] EV_LUMA_END   = 4'd2;
    localparam logic [3:0] EV_PREV_OPEN  = 4'd3;
    localparam logic [3:0] EV_PREV_CLOSE = 4'd4;
    localparam logic [3:0] EV_MASK_BEGIN = 4'd5;
    localparam logic [3:0] EV_MASK_END   = 4'd6;
    localparam logic [3:0] EV_WARP_OPEN  = 4'd7;
    localparam logic [3:0] EV_WARP_CLOSE = 4'd8;
    localparam logic [3:0] EV_LOSS       = 4'd9;
    localparam logic [3:0] EV_STALE      = 4'd10;

    // RECEIVE STREAM DECODE
    // The FIFO reads straight out of block RAM, so every entry is registered
    // once before it is decoded.
    logic        entry_valid;
    logic [31:0] entry;
    logic        entry_flushed;

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid   <= 1'b0;
            entry         <= '0;
            entry_flushed <= 1'b0;
        end else begin
            entry_valid   <= rx_valid;
            entry         <= rx_data;
            entry_flushed <= rx_flushed;
        end
    end

    logic [1:0] kind;
    logic       take;
    assign kind     = entry[31:30];
    assign take     = entry_valid;
    assign rx_ready = 1'b1;

    logic is_data, is_active, is_line_end, is_aligned, is_frame_start, is_line_start;
    assign is_data        = take && (kind == 2'd0 || kind == 2'd1);
    assign is_active      = take && (kind == 2'd0);
    assign is_line_end    = take && (kind == 2'd2);
    assign is_aligned     = take && (kind == 2'd3);
    assign is_frame_start = is_active && entry[29];
    assign is_line_start  = is_data && entry[28];

    // FRAME STATE
    logic        in_frame;           // between a frame start and its last active line end
    logic        vblank_bad;         // bad blanking line since the last frame end
    logic        damaged;
    logic [10:0] row;                // current active row
    logic [10:0] line_entries;       // data entries since the last line end
    logic        frame_done;         // last active line ended
    logic        frame_stored;       // LUMA_BEGIN and MASK_BEGIN sent for this frame
    logic [15:0] line_tick_count;
    logic        line_tick;
    logic [15:0] lines_since_end;
    logic        latency_running;
    logic [15:0] stale_lines;
    logic        stale_sent;

    // in_frame as seen by the word being taken
    logic in_frame_next;
    assign in_frame_next = is_frame_start ? 1'b1 : in_frame;

    logic last_row;
    assign last_row = (row == height - 11'd1);

    // LINE CHECK
    // Every line, active or blanking, carries exactly WIDTH/2 data entries. A
    // CRC word that comes late or early leaves a good CRC over a wrong count.
    logic line_bad, line_end_in_frame, frame_end;
    assign line_bad          = !entry[21] || line_entries != {1'b0, width[10:1]};
    assign line_end_in_frame = is_line_end && in_frame && !frame_done;
    assign frame_end         = line_end_in_frame && last_row && !loss;

    // line time ticks for latency and staleness
    always_ff @(posedge clk) begin
        if (reset) begin
            line_tick_count <= '0;
            line_tick       <= 1'b0;
        end else begin
            line_tick <= 1'b0;
            if (line_tick_count >= line_time - 16'd1) begin
                line_tick_count <= '0;
                line_tick       <= 1'b1;
            end else
                line_tick_count <= line_tick_count + 1'b1;
        end
    end

    // EVENT QUEUE
    logic       queue_push;
    logic [3:0] queue_push_code;
    logic       queue_push_flag;
    logic [7:0] queue_push_frame;

    logic [12:0] queue [0:7];
    logic [2:0]  queue_head, queue_tail;
    logic [3:0]  queue_count;

    assign event_valid = (queue_count != 0);
    assign {event_code, event_flag, event_frame} = queue[queue_head];

    // requests raised by the sequencer in one cycle
    logic        want_luma_begin, want_luma_end, want_prev_open, want_prev_close;
    logic        want_mask_begin, want_mask_end, want_warp_open, want_warp_close;
    logic        want_loss, want_stale;
    logic        luma_end_flag, mask_end_flag;

    // RECORD PARSER
    logic [39:0] payload_shift;
    logic [5:0]  payload_bits;
    logic        header_done;
    logic        header_valid;
    logic [7:0]  header_row;
    logic [2:0]  header_group;
    logic [5:0]  record_index;
    logic [39:0] payload_next;
    logic [5:0]  records_per_line;
    assign payload_next     = {payload_shift[34:0], entry[20:16]};
    assign records_per_line = {1'b0, width[10:6]};

    always_ff @(posedge clk) begin
        if (reset) begin
            payload_shift <= '0;
            payload_bits  <= '0;
            header_done   <= 1'b0;
            header_valid  <= 1'b0;
            header_row    <= '0;
            header_group  <= '0;
            record_index  <= '0;
            rec_valid     <= 1'b0;
        end else begin
            rec_valid <= 1'b0;
            if (is_data) begin
                if (is_line_start) begin
                    payload_shift <= {35'd0, entry[20:16]};
                    payload_bits  <= 6'd5;
                    header_done   <= 1'b0;
                    record_index  <= '0;
                end else begin
                    payload_shift <= payload_next;
                    if (!header_done && payload_bits == 6'd10) begin
                        header_done  <= 1'b1;
                        header_valid <= payload_next[14];
                        header_row   <= payload_next[13:6];
                        header_group <= payload_next[5:3];
                        payload_bits <= '0;
                    end else if (header_done && payload_bits == 6'd35) begin
                        payload_bits <= '0;
                        if (header_valid && record_index < records_per_line) begin
                            rec_valid     <= 1'b1;
                            rec_block_row <= header_row;
                            rec_block_col <= {2'd0, header_group} * {2'd0, records_per_line}
                                           + {2'd0, record_index};
                            rec_fx        <= payload_next[39:32];
                            rec_fy        <= payload_next[31:25];
                            rec_bx        <= payload_next[24:17];
                            rec_by        <= payload_next[16:10];
                        end
                        // the rest of the line is zero padding, which must not wrap
                        // the index back onto real blocks
                        if (record_index != records_per_line)
                            record_index <= record_index + 1'b1;
                    end else
                        payload_bits <= payload_bits + 6'd5;
                end
            end
        end
    end

    // CURRENT LUMA TOWARDS THE PIXEL PATH
    // The pixel path wants its frame start a clock before the first word, so
    // the words take one stage more than the frame start.
    logic        word_valid, word_line_start;
    logic [15:0] word_pixels;

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid      <= 1'b0;
            word_line_start <= 1'b0;
            word_pixels     <= '0;
            cur_valid       <= 1'b0;
            cur_line_start  <= 1'b0;
            cur_frame_start <= 1'b0;
            cur_pixels      <= '0;
        end else begin
            word_valid      <= is_active && in_frame_next;
            word_line_start <= is_active && entry[28];
            word_pixels     <= entry[15:0];
            cur_valid       <= word_valid;
            cur_line_start  <= word_line_start;
            cur_pixels      <= word_pixels;
            cur_frame_start <= is_frame_start;
        end
    end

    // LUMA WRITE STREAM
    // Every row in the write FIFO is exactly WIDTH/4 words, because the memory
    // writer counts rows by words. A long line is cut at its last word, and a
    // short one is padded with zeros after its line end.
    logic        luma_store;         // rows of this frame still go to the write FIFO
    logic        luma_row_open;      // a row is being packed
    logic        luma_padding;       // a short row is being completed
    logic [9:0]  luma_row_words;     // words of the open row so far
    logic        luma_first_owed;    // next word is the first of row 0
    logic [15:0] half_word;
    logic        half_full;
    logic [10:0] luma_level;
    logic        luma_word_valid;
    logic [31:0] luma_word;
    logic        luma_word_last;
    logic        luma_word_first;
    logic        luma_end_owed;
    logic        luma_end_good;

    assign luma_wr_valid = luma_word_valid;
    assign luma_wr_data  = luma_word;
    assign luma_wr_last  = luma_word_last;
    assign luma_wr_first = luma_word_first;

    logic [9:0] luma_words_per_row;
    logic       row_empty, row_begins, storing, row_fits, row_enter, row_missed;
    logic       luma_pack, luma_row_full, luma_refused;

    assign luma_words_per_row = {1'b0, width[10:2]};
    assign luma_row_full      = (luma_row_words == luma_words_per_row - 10'd1);

    // A row is entered only when the FIFO has room for all of it, so a word
    // is refused only while the FIFO is flushed. The level is one clock old
    // here, which can hide the word pushed in that clock and the one in the
    // output register, so the compare keeps four words in hand.
    always_ff @(posedge clk)
        luma_level <= luma_wr_level;

    // A line whose entries were all lost is entered as a row of zeros.
    assign row_empty    = line_end_in_frame && line_entries == '0;
    assign row_begins   = row_empty || (is_data && (is_frame_start
                                                    || (in_frame && !frame_done && line_entries == '0)));
    assign storing      = is_frame_start ? mem_ready : luma_store;
    assign row_fits     = !luma_row_open && !luma_padding
                       && {1'b0, luma_level} + {2'd0, luma_words_per_row} + 12'd4
                          <= 12'(LUMA_FIFO_WORDS);
    assign row_enter    = row_begins && storing && row_fits && !loss && !entry_flushed;
    assign row_missed   = row_begins && storing && !row_fits && !loss && !entry_flushed;
    assign luma_pack    = luma_row_open && is_data && !row_begins;
    assign luma_refused = luma_word_valid && !luma_wr_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            luma_store      <= 1'b0;
            luma_row_open   <= 1'b0;
            luma_padding    <= 1'b0;
            luma_row_words  <= '0;
            luma_first_owed <= 1'b0;
            half_word       <= '0;
            half_full       <= 1'b0;
            luma_word_valid <= 1'b0;
            luma_word       <= '0;
            luma_word_last  <= 1'b0;
            luma_word_first <= 1'b0;
            luma_end_owed   <= 1'b0;
            luma_end_good   <= 1'b0;
        end else begin
            luma_word_valid <= 1'b0;

            // row decisions
            if (is_frame_start)
                luma_store <= mem_ready;
            if (row_missed)
                luma_store <= 1'b0;
            if (row_enter) begin
                luma_row_open   <= !row_empty;
                luma_padding    <= row_empty;
                luma_row_words  <= '0;
                luma_first_owed <= is_frame_start;
                half_word       <= entry[15:0];
                half_full       <= !row_empty;
            end

            // two pixels per entry, four per word
            if (luma_pack) begin
                if (!half_full) begin
                    half_word <= entry[15:0];
                    half_full <= 1'b1;
                end else begin
                    half_full       <= 1'b0;
                    luma_word_valid <= 1'b1;
                    luma_word       <= {entry[15:0], half_word};
                    luma_word_first <= luma_first_owed;
                    luma_word_last  <= luma_row_full;
                    luma_first_owed <= 1'b0;
                    luma_row_words  <= luma_row_words + 10'd1;
                    if (luma_row_full)
                        luma_row_open <= 1'b0;
                end
            end

            // short line padding
            if (is_line_end && luma_row_open) begin
                luma_row_open <= 1'b0;
                luma_padding  <= 1'b1;
            end
            if (luma_padding) begin
                half_full       <= 1'b0;
                luma_word_valid <= 1'b1;
                luma_word       <= {16'd0, half_full ? half_word : 16'd0};
                luma_word_first <= luma_first_owed;
                luma_word_last  <= luma_row_full;
                luma_first_owed <= 1'b0;
                luma_row_words  <= luma_row_words + 10'd1;
                if (luma_row_full)
                    luma_padding <= 1'b0;
            end

            // LUMA_END follows the last padding word
            if (frame_end) begin
                luma_end_owed <= frame_stored;
                luma_end_good <= luma_end_flag;
            end else if (want_luma_end)
                luma_end_owed <= 1'b0;

            // A refused word means the FIFO is being flushed. Nothing more of
            // the frame is entered, so no part row can follow the flush.
            if (luma_refused) begin
                luma_store      <= 1'b0;
                luma_row_open   <= 1'b0;
                luma_padding    <= 1'b0;
                luma_word_valid <= 1'b0;
                luma_end_good   <= 1'b0;
            end

            if (loss || entry_flushed) begin
                luma_store      <= 1'b0;
                luma_row_open   <= 1'b0;
                luma_padding    <= 1'b0;
                luma_first_owed <= 1'b0;
                half_full       <= 1'b0;
                luma_word_valid <= 1'b0;
                luma_end_owed   <= 1'b0;
            end
        end
    end

    // READ STREAMS
    logic        prev_open, warp_open;        // buffers granted
    logic        warp_next_wait;              // next frame's prior buffer asked for
    logic        warp_next_ok;                // and granted
    logic        warp_switched;
    logic        warp_late;
    logic        warp_switch;
    logic        mask_done;                   // this frame's mask has ended
    logic        prev_next_wait;              // next frame's previous buffer asked for
    logic        prev_next_ok;                // and granted
    logic        prev_switched;               // this frame's switch is made
    logic        prev_late;                   // an answer came after its frame start
    logic        prev_switch;
    logic [10:0] prev_rows_asked, warp_rows_asked;
    logic [10:0] prev_rows_back, warp_rows_back;
    logic [10:0] rows_started;                // active rows begun this frame

    // the pixel path takes the previous rows when fitted
    assign path_prev_valid     = path_fitted && prev_rd_valid;
    assign path_prev_data      = prev_rd_data;
    assign path_prev_last      = prev_rd_last;
    assign path_prev_req_ready = path_fitted && prev_open && prev_req_ready;

    always_comb begin
        if (path_fitted) begin
            prev_req_valid = path_prev_req_valid && prev_open;
            prev_req_row   = path_prev_req_row;
            prev_rd_ready  = path_prev_ready;
        end else begin
            prev_req_valid = prev_open && (prev_rows_asked < rows_started);
            prev_req_row   = prev_rows_asked;
            prev_rd_ready  = 1'b1;
        end
    end

    assign path_warp_valid     = warp_fitted && warp_rd_valid;
    assign path_warp_data      = warp_rd_data;
    assign path_warp_last      = warp_rd_last;
    assign path_warp_req_ready = warp_fitted && warp_open && warp_req_ready;

    always_comb begin
        if (warp_fitted) begin
            warp_req_valid = path_warp_req_valid && warp_open;
            warp_req_row   = path_warp_req_row;
            warp_rd_ready  = path_warp_ready;
        end else begin
            warp_req_valid = warp_open && (warp_rows_asked < rows_started);
            warp_req_row   = warp_rows_asked;
            warp_rd_ready  = 1'b1;
        end
    end

    // MASK WRITE STREAM
    // Mask rows enter the write FIFO whole, WIDTH/8 words each and at most
    // HEIGHT a frame. A path row is taken or dropped as a whole at its first
    // word. A row that a frame start cuts short is completed with zeros and
    // counts for no frame, so the memory writer drains it.
    logic        mask_on;             // mask buffer begun, rows to write
    logic [10:0] mask_rows_opened;    // rows of this mask begun in the FIFO
    logic [10:0] mask_rows_done;
    logic        mask_row_open;
    logic        mask_row_zero;       // rest of the row is zeros (all-clear or padding)
    logic        mask_row_stale;      // row of an earlier frame
    logic        mask_row_first;      // row 0, first word still to come
    logic [7:0]  mask_row_words;
    logic        path_row_active;     // path row begun and not ended
    logic        path_row_taken;      // its words go to the FIFO
    logic [3:0]  path_hold;
    logic [7:0]  words_per_mask_row;

    assign words_per_mask_row = width[10:3];

    // The mask output of the pixel path restarts two registers after a frame
    // start or a loss, and until then it can show words of a row that will
    // never end. Path words are therefore held off for eight clocks.
    localparam logic [3:0] PATH_HOLD_CLOCKS = 4'd8;

    logic mask_room, path_pause, path_admit, path_to_fifo, zero_word;
    logic mask_take, path_take, clear_row_start;

    assign mask_room    = mask_on && mask_rows_opened < height;
    assign path_pause   = path_hold != '0 || is_frame_start || loss || entry_flushed;
    assign path_admit   = path_fitted && !path_pause && path_mask_valid && !path_row_active
                       && mask_room && !mask_row_open;
    assign path_to_fifo = path_admit
                       || (path_fitted && !path_pause && path_mask_valid && path_row_active
                           && path_row_taken && mask_row_open && !mask_row_zero);
    assign zero_word    = mask_row_open && mask_row_zero;

    assign mask_wr_valid = zero_word || path_to_fifo;
    assign mask_wr_data  = zero_word ? '0 : path_mask_data;
    assign mask_wr_last  = (mask_row_words == words_per_mask_row - 8'd1);
    assign mask_wr_first = mask_row_open ? mask_row_first : (mask_rows_opened == '0);

    // A new path row waits while the FIFO row before it is still padded.
    always_comb begin
        if (!path_fitted)
            path_mask_ready = 1'b1;
        else if (path_pause)
            path_mask_ready = 1'b0;
        else if (path_to_fifo)
            path_mask_ready = mask_wr_ready;
        else if (!path_row_active && mask_room)
            path_mask_ready = 1'b0;
        else
            path_mask_ready = 1'b1;
    end

    assign mask_take       = mask_wr_valid && mask_wr_ready;
    assign path_take       = path_fitted && path_mask_valid && path_mask_ready;
    assign clear_row_start = !path_fitted && mask_room && !mask_row_open && !is_frame_start
                          && mask_rows_opened < rows_started
                          && (mask_rows_opened < row || frame_done);

    always_ff @(posedge clk) begin
        if (reset) begin
            mask_on          <= 1'b0;
            mask_rows_opened <= '0;
            mask_rows_done   <= '0;
            mask_row_open    <= 1'b0;
            mask_row_zero    <= 1'b0;
            mask_row_stale   <= 1'b0;
            mask_row_first   <= 1'b0;
            mask_row_words   <= '0;
            path_row_active  <= 1'b0;
            path_row_taken   <= 1'b0;
            path_hold        <= PATH_HOLD_CLOCKS;
        end else begin
            if (path_hold != '0)
                path_hold <= path_hold - 4'd1;

            // all-clear rows follow the input rows
            if (clear_row_start) begin
                mask_row_open    <= 1'b1;
                mask_row_zero    <= 1'b1;
                mask_row_stale   <= 1'b0;
                mask_row_first   <= (mask_rows_opened == '0);
                mask_row_words   <= '0;
                mask_rows_opened <= mask_rows_opened + 11'd1;
            end

            // words into the FIFO
            if (mask_take) begin
                mask_row_first <= 1'b0;
                if (mask_wr_last) begin
                    mask_row_open  <= 1'b0;
                    mask_row_words <= '0;
                    if (!mask_row_stale)
                        mask_rows_done <= mask_rows_done + 11'd1;
                end else begin
                    mask_row_open  <= 1'b1;
                    mask_row_words <= mask_row_words + 8'd1;
                    if (!mask_row_open) begin
                        mask_row_zero    <= path_mask_last;
                        mask_row_stale   <= 1'b0;
                        mask_rows_opened <= mask_rows_opened + 11'd1;
                    end else if (!mask_row_zero && path_mask_last)
                        mask_row_zero <= 1'b1;
                end
            end

            // path rows
            if (path_take) begin
                if (!path_row_active)
                    path_row_taken <= path_admit;
                path_row_active <= !path_mask_last;
            end

            if (want_mask_end)
                mask_on <= 1'b0;

            // frame start
            if (is_frame_start) begin
                if (mask_row_open) begin
                    mask_row_zero  <= 1'b1;
                    mask_row_stale <= 1'b1;
                    mask_row_first <= 1'b0;
                end
                mask_on          <= mem_ready;
                mask_rows_opened <= '0;
                mask_rows_done   <= '0;
                path_row_active  <= 1'b0;
                path_hold        <= PATH_HOLD_CLOCKS;
            end

            if (loss || entry_flushed) begin
                mask_on         <= 1'b0;
                mask_row_open   <= 1'b0;
                mask_row_words  <= '0;
                path_row_active <= 1'b0;
                path_hold       <= PATH_HOLD_CLOCKS;
            end
        end
    end

    // SEQUENCER
    always_ff @(posedge clk) begin
        if (reset) begin
            in_frame          <= 1'b0;
            vblank_bad        <= 1'b0;
            damaged           <= 1'b0;
            row               <= '0;
            line_entries      <= '0;
            frame_done        <= 1'b0;
            frame_stored      <= 1'b0;
            frame_number      <= '0;
            prev_open         <= 1'b0;
            warp_open         <= 1'b0;
            prev_next_wait    <= 1'b0;
            prev_next_ok      <= 1'b0;
            prev_switched     <= 1'b0;
            prev_late         <= 1'b0;
            warp_next_wait    <= 1'b0;
            warp_next_ok      <= 1'b0;
            warp_switched     <= 1'b0;
            warp_late         <= 1'b0;
            mask_done         <= 1'b0;
            prior_present     <= 1'b0;
            prev_present      <= 1'b0;
            prev_rows_asked   <= '0;
            warp_rows_asked   <= '0;
            prev_rows_back    <= '0;
            warp_rows_back    <= '0;
            rows_started      <= '0;
            mask_valid        <= 1'b0;
            lines_since_end   <= '0;
            latency_running   <= 1'b0;
            mask_latency      <= '0;
            stale_lines       <= '0;
            stale_sent        <= 1'b0;
        end else begin

            // entries of the line
            if (is_line_end || is_aligned)
                line_entries <= '0;
            else if (is_data && line_entries != '1)
                line_entries <= line_entries + 11'd1;

            // Rows are counted by line ends, so a line whose entries were all
            // lost still takes its place in the frame.
            if (is_frame_start) begin
                in_frame       <= 1'b1;
                frame_done     <= 1'b0;
                row            <= '0;
                rows_started   <= 11'd1;
                frame_number   <= frame_number + 1'b1;
                damaged        <= vblank_bad || (in_frame && !frame_done);
                vblank_bad     <= 1'b0;
                frame_stored   <= mem_ready;
                prev_open      <= prev_next_ok;
                prev_present   <= prev_next_ok;
                prev_next_ok   <= 1'b0;
                prev_switched  <= 1'b0;
                prev_late      <= prev_next_wait;
                prev_rows_asked <= '0;
                prev_rows_back <= '0;
                warp_open      <= warp_next_ok;
                prior_present  <= warp_next_ok;
                warp_next_ok   <= 1'b0;
                warp_switched  <= 1'b0;
                warp_late      <= warp_next_wait;
                mask_done      <= 1'b0;
                warp_rows_asked <= '0;
                warp_rows_back <= '0;
                mask_valid     <= prev_next_ok && !vblank_bad;
            end else if (line_end_in_frame && !last_row) begin
                row          <= row + 1'b1;
                rows_started <= rows_started + 1'b1;
            end

            // bad lines
            if (is_line_end && line_bad) begin
                if (in_frame && !frame_done)
                    damaged <= 1'b1;
                else
                    vblank_bad <= 1'b1;
            end
            if (row_missed || luma_refused)
                damaged <= 1'b1;

            if (line_end_in_frame && last_row) begin
                frame_done      <= 1'b1;
                in_frame        <= 1'b0;
                lines_since_end <= '0;
                latency_running <= 1'b1;
            end

            // answers
            if (answer_valid) begin
                if (answer_code == EV_PREV_OPEN && prev_next_wait) begin
                    prev_next_wait <= 1'b0;
                    prev_next_ok   <= answer_ok && !prev_late;
                    prev_late      <= 1'b0;
                end
                if (answer_code == EV_WARP_OPEN && warp_next_wait) begin
                    warp_next_wait <= 1'b0;
                    warp_next_ok   <= answer_ok && !warp_late;
                    warp_late      <= 1'b0;
                end
            end
            if (damaged)
                mask_valid <= 1'b0;

            // previous and warp rows, counted back by their last word
            if (prev_req_valid && prev_req_ready)
                prev_rows_asked <= prev_rows_asked + 1'b1;
            if (prev_rd_valid && prev_rd_ready && prev_rd_last)
                prev_rows_back <= prev_rows_back + 1'b1;
            if (warp_req_valid && warp_req_ready)
                warp_rows_asked <= warp_rows_asked + 1'b1;
            if (warp_rd_valid && warp_rd_ready && warp_rd_last)
                warp_rows_back <= warp_rows_back + 1'b1;

            if (prev_switch) begin
                prev_open      <= 1'b0;
                prev_switched  <= 1'b1;
                prev_next_wait <= 1'b1;
            end
            if (want_mask_end)
                mask_done <= 1'b1;
            if (warp_switch) begin
                warp_open      <= 1'b0;
                warp_switched  <= 1'b1;
                warp_next_wait <= 1'b1;
            end

            // mask latency and staleness in line times
            if (line_tick) begin
                if (latency_running && lines_since_end != '1)
                    lines_since_end <= lines_since_end + 1'b1;
                if (stale_lines != '1)
                    stale_lines <= stale_lines + 1'b1;
            end
            if (want_mask_end) begin
                latency_running <= 1'b0;
                mask_latency    <= lines_since_end;
                stale_lines     <= '0;
                stale_sent      <= 1'b0;
            end
            if (want_stale)
                stale_sent <= 1'b1;

            // loss drops everything in flight
            if (loss || entry_flushed) begin
                in_frame          <= 1'b0;
                frame_done        <= 1'b1;
                frame_stored      <= 1'b0;
                prev_open         <= 1'b0;
                warp_open         <= 1'b0;
                prev_next_wait    <= 1'b0;
                prev_next_ok      <= 1'b0;
                prev_switched     <= 1'b0;
                prev_late         <= 1'b0;
                warp_next_wait    <= 1'b0;
                warp_next_ok      <= 1'b0;
                warp_switched     <= 1'b0;
                warp_late         <= 1'b0;
                prior_present     <= 1'b0;
                prev_present      <= 1'b0;
                mask_valid        <= 1'b0;
                latency_running   <= 1'b0;
                vblank_bad        <= 1'b0;
            end
        end
    end

    // EVENTS RAISED THIS CYCLE
    // A frame that starts before both SDRAMs are ready takes no buffer.
    assign want_luma_begin = is_frame_start && !loss && mem_ready;
    // The previous luma of the next frame is opened as soon as this frame's
    // own reads are over, so its answer is known at the next frame start.
    assign prev_switch     = frame_done && !prev_switched && !prev_next_wait && !loss
                           && (path_fitted ? !path_busy : (!prev_open || prev_rows_back == height));
    assign want_prev_open  = prev_switch;
    assign want_mask_begin = is_frame_start && !loss && mem_ready;
    // The prior of the next frame is this frame's mask, opened once it has
    // ended and the warp has finished with the prior before it.
    assign warp_switch     = mask_done && !warp_switched && !warp_next_wait && !loss
                           && (warp_fitted ? !warp_busy : (!warp_open || warp_rows_back == height));
    assign want_warp_open  = warp_switch;
    assign want_luma_end   = luma_end_owed && !luma_padding && !loss;
    assign luma_end_flag   = !damaged && !line_bad;
    assign want_mask_end   = mask_on && mask_rows_done == height && !loss;
    assign mask_end_flag   = mask_valid && !damaged;
    assign want_prev_close = ((prev_switch && prev_open)
                              || (answer_valid && answer_code == EV_PREV_OPEN && answer_ok
                                  && prev_late))
                           && !loss;
    assign want_warp_close = ((warp_switch && warp_open)
                              || (answer_valid && answer_code == EV_WARP_OPEN && answer_ok
                                  && warp_late))
                           && !loss;
    assign want_loss       = loss || entry_flushed;
    assign want_stale      = line_tick && !stale_sent && (stale_lines >= mask_timeout)
                           && !want_mask_end;

    // gather and push
    logic [12:0] gathered [0:9];
    logic [9:0]  gathered_mask;
    always_comb begin
        gathered[0] = {EV_LOSS,       1'b0,          8'd0};
        gathered[1] = {EV_LUMA_END,   luma_end_good, frame_number};
        gathered[2] = {EV_MASK_END,   mask_end_flag, frame_number};
        gathered[3] = {EV_PREV_CLOSE, 1'b0,          frame_number - 8'd1};
        gathered[4] = {EV_WARP_CLOSE, 1'b0,          frame_number - 8'd1};
        gathered[5] = {EV_LUMA_BEGIN, 1'b0,          frame_number + 8'd1};
        gathered[6] = {EV_PREV_OPEN,  1'b0,          frame_number};   // this frame, for the next
        gathered[7] = {EV_MASK_BEGIN, 1'b0,          frame_number + 8'd1};
        gathered[8] = {EV_WARP_OPEN,  1'b0,          frame_number};   // this frame's mask, for the next
        gathered[9] = {EV_STALE,      1'b0,          8'd0};
        gathered_mask = {want_stale, want_warp_open, want_mask_begin, want_prev_open,
                         want_luma_begin, want_warp_close, want_prev_close,
                         want_mask_end, want_luma_end, want_loss};
    end

    // several events can fall due in one cycle, so they are staged and
    // drained into the queue one per cycle and drained one event per cycle
    logic [12:0] stage [0:9];
    logic [9:0]  stage_mask;
    logic [3:0]  stage_pick;
    logic        stage_any;
    always_comb begin
        stage_pick = '0;
        stage_any  = 1'b0;
        for (int i = 9; i >= 0; i--)
            if (stage_mask[i]) begin
                stage_pick = i[3:0];
                stage_any  = 1'b1;
            end
    end

    assign queue_push       = stage_any && (queue_count < 4'd8);
    assign {queue_push_code, queue_push_flag, queue_push_frame} = stage[stage_pick];

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_mask  <= '0;
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            for (int i = 0; i < 10; i++) begin
                if (gathered_mask[i]) begin
                    stage[i]      <= gathered[i];
                    stage_mask[i] <= 1'b1;
                end else if (queue_push && stage_pick == i[3:0])
                    stage_mask[i] <= 1'b0;
            end

            if (queue_push) begin
                queue[queue_tail] <= stage[stage_pick];
                queue_tail        <= queue_tail + 1'b1;
            end
            if (event_valid && event_ready)
                queue_head <= queue_head + 1'b1;
            queue_count <= queue_count + {3'd0, queue_push}
                         - {3'd0, event_valid && event_ready};
        end
    end

    // MONITOR AND COUNTER PULSES
    assign aligned_event      = is_aligned;
    assign frame_start_event  = is_frame_start;
    assign line_end_event     = is_line_end;
    assign line_good          = !line_bad;
    assign frame_end_event    = frame_end;
    assign frame_damaged      = !luma_end_flag;
    assign count_frame_in     = is_frame_start;
    assign count_damaged      = frame_end && !luma_end_flag;
    assign count_bad_line     = is_line_end && line_bad;

    logic unused;
    assign unused = ^{answer_frame, link_locked, width[0], entry[27:22], warp_rd_data,
                      payload_shift[39:35],
                      queue_push_code, queue_push_flag, queue_push_frame};

endmodule
