// Converter-side transmitter of the input link, for testbenches only.

// Simulation model: blocking updates, delays and unused vendor-style settings are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */

package link_tx_pkg;

    // CONTROL SYMBOLS
    localparam logic [6:0] SYMBOL_TRAIN  = 7'b1100011;
    localparam logic [6:0] SYMBOL_MARK   = 7'b0011100;
    localparam logic [6:0] SYMBOL_ACT    = 7'b0100110;
    localparam logic [6:0] SYMBOL_ACT_FS = 7'b0101001;
    localparam logic [6:0] SYMBOL_VBL    = 7'b0110101;
    localparam logic [6:0] SYMBOL_CRC    = 7'b1011010;
    localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

    localparam logic [27:0] WORD_TRAIN = {4{SYMBOL_TRAIN}};
    localparam logic [27:0] WORD_MARK  = {4{SYMBOL_MARK}};

    localparam int MAX_BLOCK_ROWS = 135;
    localparam int MAX_BLOCK_COLUMNS = 240;
    localparam int VECTOR_FRAMES = 2;

    // FRAME SOURCE
    // Luma is a function of frame, row and column, and vectors come from a
    // table filled by set_vector (or a pattern until the first call). A test
    // that needs other content replaces these two functions only.
    logic [29:0] vector_table [VECTOR_FRAMES][MAX_BLOCK_ROWS][MAX_BLOCK_COLUMNS];
    bit          vectors_set = 1'b0;

    function automatic logic [7:0] luma_value(input int frame, input int y, input int x);
        // Columns 0 and 1 carry the row and frame, so a checker can place every line.
        if (x == 0)
            return 8'(y);
        if (x == 1)
            return {4'(frame), 4'(y >> 8)};
        return 8'(x * 7 + y * 13 + frame * 29 + ((x * y) >> 3));
    endfunction

    task automatic set_vector(input int frame, input int row, input int column,
                              input logic [7:0] fx, input logic [6:0] fy,
                              input logic [7:0] bx, input logic [6:0] by);
        if (!vectors_set) begin
            for (int f = 0; f < VECTOR_FRAMES; f++)
                for (int r = 0; r < MAX_BLOCK_ROWS; r++)
                    for (int c = 0; c < MAX_BLOCK_COLUMNS; c++)
                        vector_table[f][r][c] = '0;
            vectors_set = 1'b1;
        end
        vector_table[frame % VECTOR_FRAMES][row][column] = {fx, fy, bx, by};
    endtask

    // {FX, FY, BX, BY}
    function automatic logic [29:0] vector_record(input int frame, input int row, input int column);
        if (vectors_set)
            return vector_table[frame % VECTOR_FRAMES][row][column];
        return {8'(column - row + frame), 7'(row - frame), 8'(row - column), 7'(frame + column)};
    endfunction

    // PAYLOAD
    // Line of the frame whose block records line y carries (24 lines ahead),
    // or -1. The records of the first three block rows ride in the last 24
    // blanking lines of the frame before.
    function automatic int record_target(input int y, input int height, input int v_total);
        int target;
        target = y + 24;
        if (target >= v_total)
            return target - v_total;
        if (target >= height)
            return -1;
        return target;
    endfunction

    function automatic logic payload_bit(input int frame, input int y, input int position,
                                         input int width, input int height, input int v_total);
        int target, record_frame, block_row, group, record, field_bit, column;
        logic [39:0] record_bits;
        logic [14:0] header;
        target = record_target(y, height, v_total);
        if (target < 0)
            return 1'b0;
        record_frame = (y + 24 >= v_total) ? frame + 1 : frame;
        block_row = target / 8;
        group = target % 8;
        header = {1'b1, 8'(block_row), 3'(group), 3'b000};
        if (position < 15)
            return header[14 - position];
        record = (position - 15) / 40;
        field_bit = (position - 15) % 40;
        if (record >= width / 64)
            return 1'b0;
        column = group * (width / 64) + record;
        record_bits = {vector_record(record_frame, block_row, column), 4'd0, 4'd0, 2'd0};
        return record_bits[39 - field_bit];
    endfunction

    function automatic logic [4:0] payload(input int frame, input int y, input int clock,
                                           input int width, input int height, input int v_total);
        logic [4:0] bits;
        for (int j = 0; j < 5; j++)
            bits[4 - j] = payload_bit(frame, y, clock * 5 + j, width, height, v_total);
        return bits;
    endfunction

    // LINK WORDS
    function automatic logic [27:0] data_word(input int frame, input int y, input int clock,
                                              input int width, input int height, input int v_total);
        logic [6:0] symbol;
        logic [7:0] y0, y1;
        if (y >= height) begin
            symbol = SYMBOL_VBL;
            y0 = 8'd0;
            y1 = 8'd0;
        end else begin
            symbol = (y == 0 && clock == 0) ? SYMBOL_ACT_FS : SYMBOL_ACT;
            y0 = luma_value(frame, y, 2 * clock);
            y1 = luma_value(frame, y, 2 * clock + 1);
        end
        return {symbol, payload(frame, y, clock, width, height, v_total), y1, y0};
    endfunction

    function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [27:0] word);
        logic [15:0] next;
        next = crc;
        for (int i = 27; i >= 0; i--) begin
            if (next[15] ^ word[i])
                next = {next[14:0], 1'b0} ^ 16'h1021;
            else
                next = {next[14:0], 1'b0};
        end
        return next;
    endfunction

    function automatic logic [27:0] crc_word(input logic [15:0] crc);
        return {SYMBOL_CRC, 5'd0, crc};
    endfunction

endpackage

module link_tx_model #(
    parameter bit  SERIAL = 1'b1,        // 1: bit streams on rx_clk and rx_data, 0: words on word_clock
    parameter int  WIDTH = 1920,
    parameter int  HEIGHT = 1080,
    parameter int  H_TOTAL = 1100,
    parameter int  V_TOTAL = 1125,
    parameter int  START_FRAME = 0,
    parameter int  START_LINE = 0,
    parameter real BIT_PS = 1.0e6 / 519.75
) (
    input  logic        word_clock,
    output logic [27:0] word,
    output logic        rx_clk,
    output logic [3:0]  rx_data
);
    import link_tx_pkg::*;

    localparam int MAX_FAULTS = 64;

    // LINE FORMAT
    // The parameters give the format at time 0. A bench can narrow the
    // lines with set_format and change the frame with set_lines before the
    // first word, or later between two frames (clock and line both 0).
    int width = WIDTH;
    int h_total = H_TOTAL;
    int active_clocks = WIDTH / 2;
    int height = HEIGHT;
    int v_total = V_TOTAL;

    function automatic void check_format();
        if (h_total < active_clocks + 18 || v_total < height + 24 || width % 64 != 0 || height % 8 != 0)
            $fatal(1, "link_tx_model: frame %0dx%0d in %0dx%0d breaks the link format",
                   width, height, h_total, v_total);
    endfunction

    task automatic set_format(input int new_width, input int new_h_total);
        width = new_width;
        h_total = new_h_total;
        active_clocks = new_width / 2;
        check_format();
    endtask

    task automatic set_lines(input int new_height, input int new_v_total);
        height = new_height;
        v_total = new_v_total;
        check_format();
    endtask

    initial check_format();

    // POSITION
    int          frame = START_FRAME;
    int          line = START_LINE;
    int          clock = 0;
    int          line_number = 0;       // lines begun since the start, for fault scheduling
    logic [15:0] crc = 16'hFFFF;
    int          words_sent = 0;

    // FAULTS
    typedef enum int {BIT_ERROR, BAD_CRC, MISSING_CRC} fault_t;
    fault_t      fault_kind [MAX_FAULTS];
    int          fault_line [MAX_FAULTS];
    int          fault_clock [MAX_FAULTS];
    int          fault_bit [MAX_FAULTS];
    int          fault_count = 0;
    logic [3:0]  slipped = 4'b0000;      // data lanes sent one bit late
    logic [27:0] previous_word = WORD_MARK;

    task automatic add_fault(input fault_t kind, input int at_line, input int at_clock, input int at_bit);
        if (fault_count == MAX_FAULTS)
            $fatal(1, "link_tx_model: more than %0d faults", MAX_FAULTS);
        fault_kind[fault_count] = kind;
        fault_line[fault_count] = at_line;
        fault_clock[fault_count] = at_clock;
        fault_bit[fault_count] = at_bit;
        fault_count++;
    endtask

    // Flips bit (lane * 7 + lane bit) of the link word in clock at_clock of line at_line.
    task automatic add_bit_error(input int at_line, input int at_clock, input int lane, input int lane_bit);
        add_fault(BIT_ERROR, at_line, at_clock, lane * 7 + lane_bit);
    endtask

    task automatic add_bad_crc(input int at_line);
        add_fault(BAD_CRC, at_line, active_clocks, 0);
    endtask

    // The CRC word of the line is replaced by a training word.
    task automatic add_missing_crc(input int at_line);
        add_fault(MISSING_CRC, at_line, active_clocks, 0);
    endtask

    // LINE LENGTH FAULTS
    // Line y of a frame carries `extra` more data clocks than the width
    // gives (fewer when negative), with a good CRC over all of them.
    int length_frame [$];
    int length_line [$];
    int length_extra [$];

    task automatic add_line_length(input int at_frame, input int at_line, input int extra);
        length_frame.push_back(at_frame);
        length_line.push_back(at_line);
        length_extra.push_back(extra);
    endtask

    function automatic int data_clocks_of(input int at_frame, input int at_line);
        int clocks = active_clocks;
        foreach (length_frame[i])
            if (length_frame[i] == at_frame && length_line[i] == at_line)
                clocks += length_extra[i];
        return clocks;
    endfunction

    // BLANKING HOLD
    // While hold is set, the transmitter repeats line hold_line, which must
    // be a blanking line without block records. The link stays trained,
    // and the next frame start comes v_total - hold_line lines after the
    // release.
    bit hold = 1'b0;
    int hold_line = HEIGHT;

    // From the next word on, the data lanes in the mask are sent one bit late.
    task automatic slip_lanes(input logic [3:0] mask);
        slipped = mask;
    endtask

    function automatic bit line_faulted(input int at_line);
        for (int i = 0; i < fault_count; i++)
            if (fault_line[i] == at_line)
                return 1'b1;
        return 1'b0;
    endfunction

    // WORD SEQUENCE
    int line_data_clocks = WIDTH / 2;

    task automatic next_word(output logic [27:0] sent);
        logic [27:0] clean, unslipped;
        if (clock == 0)
            line_data_clocks = data_clocks_of(frame, line);
        if (clock < line_data_clocks) begin
            if (clock == 0)
                crc = 16'hFFFF;
            clean = data_word(frame, line, clock, width, height, v_total);
            crc = crc16_word(crc, clean);
        end else if (clock == line_data_clocks) begin
            clean = crc_word(crc);
        end else if (clock < h_total - 1) begin
            clean = WORD_TRAIN;
        end else begin
            clean = WORD_MARK;
        end

        sent = clean;
        for (int i = 0; i < fault_count; i++) begin
            if (fault_line[i] == line_number && fault_clock[i] == clock) begin
                case (fault_kind[i])
                    BIT_ERROR:   sent[fault_bit[i]] = ~sent[fault_bit[i]];
                    BAD_CRC:     sent[0] = ~sent[0];
                    MISSING_CRC: sent = WORD_TRAIN;
                    default:     ;
                endcase
            end
        end

        // One bit late: the lane word starts with the last bit of the word before.
        unslipped = sent;
        for (int lane = 0; lane < 4; lane++)
            if (slipped[lane])
                sent[lane * 7 +: 7] = {previous_word[lane * 7], unslipped[lane * 7 + 1 +: 6]};
        previous_word = unslipped;

        words_sent++;
        clock++;
        if (clock == h_total) begin
            clock = 0;
            line_number++;
            if (!(hold && line == hold_line))
                line++;
            if (line == v_total) begin
                line = 0;
                frame++;
            end
        end
    endtask

    // WORD OUTPUT
    initial word = WORD_TRAIN;

    always @(posedge word_clock) begin
        logic [27:0] next;
        if (!SERIAL) begin
            next_word(next);
            word <= next;
        end
    end

    // SERIAL OUTPUT
    // Each bit slot is kept with its time in a ring, and every lane replays
    // the ring with its own skew, so skews of several bit times keep every edge.
    localparam int RING = 1024;

    real         clock_skew_ps = 0.0;
    real         lane_skew_ps [4] = '{0.0, 0.0, 0.0, 0.0};
    bit          running = 1'b1;
    realtime     slot_time [RING];
    logic [4:0]  slot_value [RING];      // {clock lane, lanes 3 to 0}
    longint      slots = 0;

    task automatic stop_clock();
        running = 1'b0;
    endtask

    task automatic start_clock();
        running = 1'b1;
    endtask

    initial if (SERIAL) begin : serializer
        logic [27:0] next;
        realtime     start;
        longint      bits;
        start = $realtime;
        bits = 0;
        forever begin
            if (!running) begin
                wait (running);
                start = $realtime;
                bits = 0;
            end
            next_word(next);
            word = next;
            for (int b = 6; b >= 0; b--) begin
                slot_time[slots % RING] = $realtime;
                slot_value[slots % RING] = {CLOCK_PATTERN[b], next[21 + b], next[14 + b], next[7 + b], next[b]};
                slots++;
                bits++;
                #(start + bits * BIT_PS * 1ps - $realtime);
            end
        end
    end

    function automatic real skew_of(input int lane);
        return lane == 4 ? clock_skew_ps : lane_skew_ps[lane];
    endfunction

    for (genvar lane = 0; lane < 5; lane++) begin : drivers
        logic   value = 1'b0;
        longint slot = 0;
        realtime due;

        initial if (SERIAL) forever begin
            wait (slots > slot);
            due = slot_time[slot % RING] + skew_of(lane) * 1ps;
            if (due > $realtime)
                #(due - $realtime);
            value = slot_value[slot % RING][lane];
            slot++;
        end
    end

    assign rx_data = {drivers[3].value, drivers[2].value, drivers[1].value, drivers[0].value};
    assign rx_clk = drivers[4].value;

endmodule
