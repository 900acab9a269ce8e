// Testbench of evidence_path against the model's evidence-mode masks, with the error path and vector port modelled.
`timescale 1ns / 1ps

module tb_evidence_path;

    localparam int MAX_PIXELS = 1920 * 64;
    localparam int MAX_BLOCKS = MAX_PIXELS / 64;
    localparam int MAX_ROWS   = 160;
    localparam int FIELDS     = 17;
    localparam int MAX_FRAMES = 16;

    // FAULTS
    // Each fault feeds the unit a wrong input while the expected words stay
    // those of the model, so the run must fail.
    string fault;
    string cases;

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (!$value$plusargs("cases=%s", cases))
            cases = "cases";
    end

    // DUT
    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic [10:0] width = 11'd64;
    logic [10:0] height = 11'd16;
    logic [15:0] ssd_threshold = '0;
    logic [15:0] ssd_shift = '0;
    logic [15:0] div_threshold = '0;
    logic        force_all_clear = 1'b0;
    logic        mask_valid = 1'b0;
    logic        frame_start = 1'b0;
    logic        line_start = 1'b0;
    logic        ssd_valid = 1'b0;
    logic [10:0] ssd_x = '0;
    logic [10:0] ssd_y = '0;
    logic [20:0] ssd_f_even = '0;
    logic [20:0] ssd_f_odd = '0;
    logic [20:0] ssd_b_even = '0;
    logic [20:0] ssd_b_odd = '0;
    logic        ssd_pair_start = 1'b0;
    logic        ssd_pair_end = 1'b0;
    logic [7:0]  vec_rd_row;
    logic [7:0]  vec_rd_col;
    logic [7:0]  vec_rd_fx = '0;
    logic [6:0]  vec_rd_fy = '0;
    logic [7:0]  vec_rd_bx = '0;
    logic [6:0]  vec_rd_by = '0;
    logic        path_mask_valid;
    logic        path_mask_ready = 1'b0;
    logic [31:0] path_mask_data;
    logic        path_mask_last;
    logic        overflow;
    logic        sign_late;

    evidence_path dut (.*);

    always #5.556 clk = ~clk;

    // FRAME DATA
    logic [31:0] plan     [MAX_FRAMES * FIELDS];
    logic [23:0] ssd_f    [MAX_PIXELS];
    logic [23:0] ssd_b    [MAX_PIXELS];
    logic [31:0] vectors  [MAX_BLOCKS];
    logic [31:0] expected [MAX_PIXELS / 8];
    int          frames;
    int          frame;

    // RESULTS
    int passed = 0;
    int failed = 0;
    int word_errors;
    int read_errors = 0;
    int order_errors = 0;
    int overflows = 0;
    int late_signs = 0;

    task automatic check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // SCHEDULE
    // Row r of the current luma starts at clock s(r) = first + r * line_time
    // after frame_start and ends span - 1 clocks later. Records of block row
    // k >= 3 are stored by the end of line 8k - 17, rows 0 to 2 before
    // frame_start. The ring holds 16 block rows, so row k is overwritten when
    // the records of row k + 16 begin (line 8k + 104), or those of the next
    // frame's rows 0 to 2 in the last 24 blanking lines. Pair y comes out 53
    // clocks after row min(y + 19, H - 1) ends, or straight after pair y - 2.
    int W, H, C, R;
    int line_time, span, blank, first_line, ready_mode, reset_at, cut_at;
    int stall_first, stall_last;
    int cycle;
    int pair_at [MAX_ROWS];
    int record_at [MAX_ROWS];
    int record_gone [MAX_ROWS];
    int frame_clocks;

    function automatic int row_end(input int r);
        return first_line + r * line_time + span - 1;
    endfunction

    task automatic schedule();
        int last;
        int ring;
        ring = (fault == "small_ring") ? 8 : 16;
        for (int y = 0; y < H; y += 2) begin
            last = (y + 19 < H - 1) ? y + 19 : H - 1;
            if (fault == "early_pairs")
                last = (y + 11 < H - 1) ? y + 11 : H - 1;
            pair_at[y / 2] = row_end(last) + 53;
            if (y > 0 && pair_at[y / 2 - 1] + W > pair_at[y / 2])
                pair_at[y / 2] = pair_at[y / 2 - 1] + W;
        end
        for (int k = 0; k < R; k++) begin
            if (k < 3)
                record_at[k] = 0;
            else if (fault == "late_records")
                record_at[k] = row_end(8 * k - 9);
            else
                record_at[k] = row_end(8 * k - 17);
            if (k + ring < R)
                record_gone[k] = first_line + (8 * (k + ring) - 24) * line_time;
            else if (k + ring - R < 3)
                record_gone[k] = first_line + (H + blank - 24) * line_time;
            else
                record_gone[k] = 32'h7FFFFFFF;
        end
        frame_clocks = (H + blank) * line_time;
        if (pair_at[H / 2 - 1] + W + 2 * W > frame_clocks && cut_at > frame_clocks)
            $fatal(1, "frame %0d: the blanking is too short for the last pairs", frame);
    endtask

    // VECTOR PORT
    // Clamped f and b' of the addressed block four clocks after the address,
    // as the vector buffer gives them. A read of a block row whose records
    // are not yet stored, or already overwritten, is an error.
    logic [31:0] port_pipe [4];
    logic        was_issuing = 1'b0;
    int          read_row;

    always @(negedge clk) begin
        {vec_rd_fx, vec_rd_fy, vec_rd_bx, vec_rd_by} <= port_pipe[3][29:0];
        port_pipe[3] <= port_pipe[2];
        port_pipe[2] <= port_pipe[1];
        port_pipe[1] <= port_pipe[0];
        read_row = int'(vec_rd_row);
        if (fault == "wrong_row" && read_row < R - 1)
            read_row++;
        port_pipe[0] <= vectors[read_row * C + int'(vec_rd_col)];
        if (was_issuing && (int'(vec_rd_row) >= R || int'(vec_rd_col) >= C || cycle < record_at[vec_rd_row]
                            || cycle >= record_gone[vec_rd_row])) begin
            if (read_errors < 10)
                $display("FAIL frame %0d clock %0d: read of block (%0d, %0d) outside the time its records are stored",
                         frame, cycle, vec_rd_row, vec_rd_col);
            read_errors++;
        end
        was_issuing <= dut.signs.issuing;
    end

    // MASK WORDS
    // Ready is chosen at the falling edge for the next rising edge, so a word
    // seen valid here moves at that edge when the new ready is high.
    int          words_taken;
    int          stall_left = 0;
    logic [15:0] lfsr = 16'hACE1;
    logic        held_valid = 1'b0;
    logic [31:0] held_data;
    int          long_stall_at;
    logic        ready;
    logic        was_reset = 1'b0;

    // ALLOWED STALLS
    // Ready low for exactly 0.75 W - 3 clocks once in each of the pairs
    // stall_first to stall_last, the most the downstream may take. The
    // offsets from the first pixel of the pair are those of a 1920 wide frame,
    // scaled to the width.
    int stall_offsets [4] = '{101, 312, 65, 1};

    function automatic bit allowed_stall(input int at);
        int start;
        for (int p = stall_first; p <= stall_last && p < H / 2; p++) begin
            start = pair_at[p] + stall_offsets[(p - stall_first) % 4] * W / 1920;
            if (at >= start && at < start + 3 * W / 4 - 3)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    always @(negedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

        // ready: 0 always, 1 random with a stall of 400 clocks every 3000, 2 the allowed stalls only
        if (fault == "long_stall" && cycle >= long_stall_at && cycle < long_stall_at + 3 * W)
            ready = 1'b0;
        else if (ready_mode == 0)
            ready = 1'b1;
        else if (ready_mode == 2)
            ready = !allowed_stall(cycle);
        else if (stall_left > 0) begin
            ready = 1'b0;
            stall_left <= stall_left - 1;
        end else begin
            ready = lfsr[3:0] > 4'd3;
            if (cycle % 3000 == 1500)
                stall_left <= 400;
        end
        path_mask_ready <= ready;

        if (held_valid && (!path_mask_valid || path_mask_data !== held_data)) begin
            if (order_errors < 10)
                $display("FAIL frame %0d clock %0d: mask word changed while waiting for ready", frame, cycle);
            order_errors++;
        end
        held_valid <= path_mask_valid && !ready;
        held_data  <= path_mask_data;

        if (reset && path_mask_valid && was_reset) begin
            if (order_errors < 10)
                $display("FAIL frame %0d clock %0d: mask word offered during reset", frame, cycle);
            order_errors++;
        end
        was_reset <= reset;

        if (path_mask_valid && ready) begin
            if (cycle >= reset_at) begin
                if (word_errors < 10)
                    $display("FAIL frame %0d clock %0d: mask word after a reset", frame, cycle);
                word_errors++;
            end else if (words_taken >= H * C) begin
                if (word_errors < 10)
                    $display("FAIL frame %0d: word %0d beyond the frame", frame, words_taken);
                word_errors++;
            end else if (path_mask_data !== expected[words_taken]
                         || path_mask_last !== (words_taken % C == C - 1)) begin
                if (word_errors < 10)
                    $display("FAIL frame %0d row %0d word %0d: got %08x last %b, expected %08x last %b",
                             frame, words_taken / C, words_taken % C, path_mask_data, path_mask_last,
                             expected[words_taken], words_taken % C == C - 1);
                word_errors++;
            end
            words_taken++;
        end

        if (overflow) begin
            $display("FAIL frame %0d clock %0d: overflow", frame, cycle);
            overflows++;
        end
        if (sign_late) begin
            if (late_signs < 10)
                $display("FAIL frame %0d clock %0d: signs late", frame, cycle);
            late_signs++;
        end
    end

    // SIGN MARGIN
    // Clocks from the last sign of block row r to the first pixel of pair 8r,
    // the smallest of each frame.
    int signs_done_at [MAX_ROWS];
    int margin;

    always @(negedge clk) begin
        if (dut.signs.row_finished)
            signs_done_at[dut.signs.row] = cycle;
        if (ssd_valid && ssd_pair_start && ssd_y[2:0] == 3'd0
                && cycle - signs_done_at[ssd_y[10:3]] < margin)
            margin = cycle - signs_done_at[ssd_y[10:3]];
    end

    // ERROR PATH OUTPUTS
    int pair;

    task automatic drive_clock();
        int x;
        int y;
        line_start     <= 1'b0;
        ssd_valid      <= 1'b0;
        ssd_pair_start <= 1'b0;
        ssd_pair_end   <= 1'b0;
        if (cycle >= reset_at)
            return;
        if (cycle >= first_line && (cycle - first_line) % line_time == 0 && (cycle - first_line) / line_time < H)
            line_start <= 1'b1;
        if (pair < H / 2 && cycle >= pair_at[pair] + W)
            pair++;
        if (pair < H / 2 && cycle >= pair_at[pair]) begin
            x = cycle - pair_at[pair];
            y = 2 * pair;
            ssd_valid      <= 1'b1;
            ssd_x          <= 11'(x);
            ssd_y          <= 11'(y);
            ssd_pair_start <= x == 0;
            ssd_pair_end   <= x == W - 1;
            if (fault == "swap_rows") begin
                ssd_f_even <= ssd_f[(y + 1) * W + x][20:0];
                ssd_f_odd  <= ssd_f[y * W + x][20:0];
            end else begin
                ssd_f_even <= ssd_f[y * W + x][20:0];
                ssd_f_odd  <= ssd_f[(y + 1) * W + x][20:0];
            end
            ssd_b_even <= ssd_b[y * W + x][20:0];
            ssd_b_odd  <= ssd_b[(y + 1) * W + x][20:0];
        end
    endtask

    // FRAMES
    task automatic run_frame();
        int base;
        base       = frame * FIELDS;
        W          = int'(plan[base + 0]);
        H          = int'(plan[base + 1]);
        line_time  = int'(plan[base + 2]);
        span       = int'(plan[base + 3]);
        blank      = int'(plan[base + 4]);
        first_line = int'(plan[base + 5]);
        ready_mode = int'(plan[base + 11]);
        reset_at   = (plan[base + 12] == '1) ? 32'h7FFFFFFF : int'(plan[base + 12]);
        cut_at     = (plan[base + 14] == '1) ? 32'h7FFFFFFF : int'(plan[base + 14]);
        stall_first = int'(plan[base + 15]);
        stall_last  = int'(plan[base + 16]);
        C          = W / 8;
        R          = H / 8;
        $readmemh($sformatf("%s/ssd_f_%0d.hex", cases, frame), ssd_f, 0, W * H - 1);
        $readmemh($sformatf("%s/ssd_b_%0d.hex", cases, frame), ssd_b, 0, W * H - 1);
        $readmemh($sformatf("%s/vec_%0d.hex", cases, frame), vectors, 0, C * R - 1);
        $readmemh($sformatf("%s/expect_%0d.hex", cases, frame), expected, 0, C * H - 1);
        schedule();
        long_stall_at = pair_at[H / 2 - 4];

        // parameters a few clocks before frame_start, as the register file applies them
        @(negedge clk);
        width           <= 11'(W);
        height          <= 11'(H);
        ssd_threshold   <= 16'(plan[base + 6]) + ((fault == "threshold") ? 16'd1 : 16'd0);
        ssd_shift       <= 16'(plan[base + 7]) + ((fault == "shift") ? 16'd1 : 16'd0);
        div_threshold   <= 16'(plan[base + 8]) + ((fault == "dead_band") ? 16'd32 : 16'd0);
        force_all_clear <= plan[base + 9][0];
        mask_valid      <= plan[base + 10][0] || fault == "mask_valid";
        repeat (4) @(negedge clk);

        // a reset that ends in the clock before frame_start
        if (plan[base + 13][0]) begin
            reset <= 1'b1;
            repeat (4) @(negedge clk);
            reset <= 1'b0;
        end

        words_taken = 0;
        word_errors = 0;
        pair        = 0;
        margin      = 32'h7FFFFFFF;
        for (int r = 0; r < MAX_ROWS; r++)
            signs_done_at[r] = 32'h7FFFFFFF;
        for (cycle = 0; cycle < frame_clocks && cycle < cut_at; cycle++) begin
            frame_start <= cycle == 0;
            reset       <= cycle >= reset_at && cycle < reset_at + 4;
            drive_clock();
            @(negedge clk);
        end
        frame_start <= 1'b0;
        line_start  <= 1'b0;
        ssd_valid   <= 1'b0;

        // a stall near the end of a narrow frame may outlast its blanking
        while (words_taken < H * C && reset_at > frame_clocks && cut_at > frame_clocks
               && cycle < frame_clocks + 20000) begin
            cycle++;
            @(negedge clk);
        end

        check(word_errors == 0, $sformatf("frame %0d: %0d mask words differ from the model", frame, word_errors));
        if (reset_at > frame_clocks && cut_at > frame_clocks)
            check(words_taken == H * C, $sformatf("frame %0d: %0d mask words, expected %0d", frame, words_taken, H * C));
        else
            check(words_taken > 0 && words_taken < H * C,
                  $sformatf("frame %0d: %0d mask words before the reset or cut", frame, words_taken));
        $display("frame %0d: %0dx%0d, %0d words, %0d differ, sign margin %0d clocks",
                 frame, W, H, words_taken, word_errors, margin);
    endtask

    initial begin
        for (int i = 0; i < MAX_FRAMES * FIELDS; i++)
            plan[i] = '1;
        $readmemh($sformatf("%s/plan.hex", cases), plan);
        frames = 0;
        while (frames < MAX_FRAMES && plan[frames * FIELDS] != '1)
            frames++;
        check(frames > 0, "no frames in the plan");

        cycle = 0;
        frame = 0;
        repeat (8) @(negedge clk);
        reset <= 1'b0;
        repeat (8) @(negedge clk);

        for (frame = 0; frame < frames; frame++)
            run_frame();

        check(read_errors == 0, $sformatf("%0d reads of block rows not yet stored", read_errors));
        check(order_errors == 0, $sformatf("%0d words changed while waiting for ready", order_errors));
        check(overflows == 0, $sformatf("%0d overflows", overflows));
        check(late_signs == 0, $sformatf("%0d pixels before their signs", late_signs));
        $display("fault %s", fault);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(200_000_000);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
