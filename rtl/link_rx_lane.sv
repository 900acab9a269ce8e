// Word search and eye search of one input link lane.
module link_rx_lane #(
    parameter int LINE_LIMIT = 2048,     // clocks without a line end before a search step gives up
    parameter int MIN_TRAIN  = 12,
    parameter int SETTLE     = 8         // clocks between a boundary step and the next look
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       restart,
    input  logic [6:0] word_in,

    output logic       align,
    output logic       delay_load,
    output logic       delay_move,
    output logic       delay_direction,

    output logic [6:0] word,             // word_in one clock later
    output logic       line_end,         // word is MARK after at least MIN_TRAIN TRAIN words
    output logic       ready,
    output logic       eye_search,
    output logic [6:0] tap,
    output logic [2:0] slips
);

    localparam logic [6:0] TRAIN = 7'b1100011;
    localparam logic [6:0] MARK  = 7'b0011100;
    localparam int GAP_BITS = $clog2(LINE_LIMIT + 1);
    localparam logic [GAP_BITS-1:0] GAP_LIMIT = GAP_BITS'(LINE_LIMIT);
    localparam logic [3:0] SETTLE_CLOCKS = 4'(SETTLE);
    localparam logic [10:0] MIN_RUN = 11'(MIN_TRAIN);
    localparam logic [GAP_BITS-1:0] MARGIN = GAP_BITS'(4);

    // LINE END DETECTION
    logic [10:0]         run;            // TRAIN words in a row before word
    logic [GAP_BITS-1:0] gap;
    logic                gap_clear;
    logic                gap_rebase;
    logic                gap_expired;
    logic [GAP_BITS-1:0] line_length;    // clocks between line ends, less one
    logic                line_over;

    always_ff @(posedge clk) begin
        word <= word_in;
        if (reset)
            run <= '0;
        else if (word == TRAIN)
            run <= (run == '1) ? run : run + 11'd1;
        else
            run <= '0;
    end

    assign line_end = (word == MARK) && (run >= MIN_RUN);
    assign gap_expired = (gap == GAP_LIMIT);
    assign line_over = (gap == line_length + MARGIN);

    // A missed line end restarts the count MARGIN clocks in, so the count stays in step with the lines.
    always_ff @(posedge clk)
        if (reset || gap_clear || line_end)
            gap <= '0;
        else if (gap_rebase)
            gap <= MARGIN;
        else if (!gap_expired)
            gap <= gap + 1'b1;

    // BOUNDARY STEPS AND DELAY MOVES
    // A boundary step is a one-clock ALIGNWD pulse followed by SETTLE quiet
    // clocks. A delay move is one clock of MOVE high and one low.
    logic [2:0] pulses_left;
    logic [6:0] moves_left;
    logic       load_now;
    logic [3:0] settle;
    logic       idle;
    logic [2:0] pulse_request;
    logic [6:0] move_request;
    logic       move_down_request;
    logic       load_request;

    assign idle = (pulses_left == 0) && (moves_left == 0) && (settle == 0) && !load_now &&
                  !align && !delay_move && !delay_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            pulses_left     <= '0;
            moves_left      <= '0;
            load_now        <= 1'b0;
            settle          <= '0;
            align           <= 1'b0;
            delay_load      <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            tap             <= '0;
            slips           <= '0;
        end else begin
            align <= 1'b0;

            if (load_request) begin
                load_now <= 1'b1;
            end else if (pulse_request != 0) begin
                pulses_left <= pulse_request;
            end else if (move_request != 0) begin
                moves_left      <= move_request;
                delay_direction <= move_down_request;
            end

            if (load_now) begin
                delay_load <= 1'b1;
                load_now   <= 1'b0;
            end else if (delay_load) begin
                delay_load <= 1'b0;
                tap        <= '0;
                settle     <= SETTLE_CLOCKS;
            end else if (settle != 0) begin
                settle <= settle - 4'd1;
            end else if (pulses_left != 0 && !align) begin
                align       <= 1'b1;
                pulses_left <= pulses_left - 3'd1;
                slips       <= (slips == 3'd6) ? 3'd0 : slips + 3'd1;
                settle      <= SETTLE_CLOCKS;
            end else if (delay_move) begin
                delay_move <= 1'b0;
                moves_left <= moves_left - 7'd1;
                tap        <= delay_direction ? tap - 7'd1 : tap + 7'd1;
                if (moves_left == 7'd1)
                    settle <= SETTLE_CLOCKS;
            end else if (moves_left != 0) begin
                delay_move <= 1'b1;
            end
        end
    end

    // SEARCH
    typedef enum logic [3:0] {
        WORD_START, WORD_CENTER, WORD_WATCH, EYE_START, EYE_SYNC, EYE_LINE, EYE_EVALUATE, SET_TAP, SET_TAP_MOVE, READY
    } state_t;

    state_t      state;
    logic        seen_once;
    logic [10:0] first_run;
    logic [10:0] reference;              // TRAIN words before MARK seen by the word search
    logic [2:0]  attempts;
    logic        good_line;
    logic [7:0]  current_start, current_length, best_start, best_length;
    logic [7:0]  first_start, first_length;
    logic        retried, retried_later;
    logic [6:0]  target;
    logic [10:0] threshold;
    logic [7:0]  best_end;
    logic        cut_low, cut_high;
    logic        no_eye, retry, keep_first;

    assign threshold = (reference > MIN_RUN + 11'd2) ? reference - 11'd2 : MIN_RUN;
    assign good_line = line_end && (run >= threshold);
    assign best_end = best_start + best_length - 8'd1;
    assign cut_low = (best_length != 0) && (best_start == 0);
    assign cut_high = (best_length != 0) && (best_end == 8'd127);

    // Outcome of an eye search. A retry that finds no eye keeps the first
    // one, because ALIGNWD may have moved the boundary away from the eye.
    assign no_eye = !retried && (best_length == 0);
    assign retry = !retried && (cut_low || cut_high);
    assign keep_first = retried && (best_length < first_length);

    always_comb begin
        load_request = 1'b0;
        pulse_request = '0;
        move_request = '0;
        move_down_request = 1'b0;
        gap_clear = 1'b0;
        gap_rebase = 1'b0;
        case (state)
            WORD_START:
                load_request = 1'b1;
            WORD_CENTER:
                if (idle) begin
                    move_request = 7'd64;
                    gap_clear = 1'b1;
                end
            WORD_WATCH:
                if (idle && !line_end && gap_expired) begin
                    gap_clear = 1'b1;
                    if (attempts == 3'd6) begin
                        if (tap >= 7'd96)
                            load_request = 1'b1;
                        else
                            move_request = 7'd32;
                    end else begin
                        pulse_request = 3'd1;
                    end
                end
            EYE_START:
                load_request = 1'b1;
            EYE_SYNC:
                gap_rebase = idle && !line_end && line_over;
            EYE_LINE:
                if (idle && (line_end || line_over)) begin
                    gap_rebase = !line_end;
                    if (tap != 7'd127)
                        move_request = 7'd1;
                end
            EYE_EVALUATE:
                if (retry)
                    pulse_request = cut_low ? 3'd4 : 3'd3;
                else if (keep_first)
                    pulse_request = retried_later ? 3'd3 : 3'd4;
            SET_TAP:
                if (idle)
                    load_request = 1'b1;
            SET_TAP_MOVE:
                if (idle && target != 0)
                    move_request = target;
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            state         <= WORD_START;
            seen_once     <= 1'b0;
            first_run     <= '0;
            reference     <= '0;
            line_length   <= GAP_LIMIT - MARGIN;
            attempts      <= '0;
            retried       <= 1'b0;
            retried_later <= 1'b0;
            first_start   <= '0;
            first_length  <= '0;
            target        <= '0;
        end else begin
            case (state)
                WORD_START: begin
                    seen_once <= 1'b0;
                    attempts  <= '0;
                    retried   <= 1'b0;
                    state     <= WORD_CENTER;
                end

                // The word search runs at the middle tap, so the eye it finds lies well inside the range.
                WORD_CENTER:
                    if (idle)
                        state <= WORD_WATCH;

                // A line end on two lines in a row, at most LINE_LIMIT clocks apart.
                WORD_WATCH:
                    if (idle) begin
                        if (line_end) begin
                            if (seen_once) begin
                                reference   <= (run < first_run) ? run : first_run;
                                line_length <= gap;
                                state       <= EYE_START;
                            end else begin
                                seen_once <= 1'b1;
                                first_run <= run;
                            end
                        end else if (gap_expired) begin
                            seen_once <= 1'b0;
                            attempts  <= (attempts == 3'd6) ? 3'd0 : attempts + 3'd1;
                        end
                    end

                EYE_START: begin
                    current_start  <= '0;
                    current_length <= '0;
                    best_start     <= '0;
                    best_length    <= '0;
                    state          <= EYE_SYNC;
                end

                // Start scoring at a line boundary, so each tap is held for a whole line.
                EYE_SYNC:
                    if (idle && (line_end || line_over))
                        state <= EYE_LINE;

                EYE_LINE:
                    if (idle && (line_end || line_over)) begin
                        if (good_line) begin
                            if (current_length == 0)
                                current_start <= {1'b0, tap};
                            current_length <= current_length + 8'd1;
                            if (current_length + 8'd1 > best_length) begin
                                best_length <= current_length + 8'd1;
                                best_start  <= (current_length == 0) ? {1'b0, tap} : current_start;
                            end
                        end else begin
                            current_length <= '0;
                        end
                        if (tap == 7'd127)
                            state <= EYE_EVALUATE;
                    end

                // A cut eye earns one more search one bit over, and the longer eye wins.
                EYE_EVALUATE:
                    if (no_eye) begin
                        state <= WORD_START;
                    end else if (retry) begin
                        retried       <= 1'b1;
                        retried_later <= cut_low;
                        first_start   <= best_start;
                        first_length  <= best_length;
                        state         <= EYE_START;
                    end else begin
                        if (keep_first)
                            target <= 7'(first_start + (first_length >> 1));
                        else
                            target <= 7'(best_start + (best_length >> 1));
                        state <= SET_TAP;
                    end

                SET_TAP:
                    if (idle)
                        state <= SET_TAP_MOVE;

                SET_TAP_MOVE:
                    if (idle && !load_now && !delay_load)
                        state <= READY;

                READY: ;

                default:
                    state <= WORD_START;
            endcase
        end
    end

    assign ready = (state == READY) && idle;
    assign eye_search = (state == EYE_START) || (state == EYE_SYNC) || (state == EYE_LINE) ||
                        (state == EYE_EVALUATE);

endmodule
