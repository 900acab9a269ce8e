// Testbench of refine_path against the model's full-mode masks, with the error path, vector port and warp memory modelled.
`timescale 1ns / 1ps

module tb_refine_path;

    localparam int MAX_PIXELS = 1920 * 48;
    localparam int MAX_BLOCKS = MAX_PIXELS / 64;
    localparam int MAX_ROWS   = 64;
    localparam int FIELDS     = 24;
    localparam int MAX_FRAMES = 16;
    localparam int QUEUE      = 8;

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
    logic [15:0] blend_weight = '0;
    logic [15:0] edge_threshold = '0;
    logic [48:0] guide_shape = '0;
    logic [48:0] vote_shape = '0;
    logic        force_all_clear = 1'b0;
    logic        mask_valid = 1'b0;
    logic        prior_present = 1'b0;
    logic        frame_start = 1'b0;
    logic        line_start = 1'b0;
    logic        ssd_valid = 1'b0;
    logic [10:0] ssd_x = '0;
    logic [10:0] ssd_y = '0;
    logic [20:0] ssd_f_even = '0;
    logic [20:0] ssd_f_odd = '0;
    logic [20:0] ssd_b_even = '0;
    logic [20:0] ssd_b_odd = '0;
    logic [7:0]  ssd_fx = '0;
    logic [6:0]  ssd_fy = '0;
    logic [7:0]  ssd_guide_even = '0;
    logic [7:0]  ssd_guide_odd = '0;
    logic        ssd_pair_start = 1'b0;
    logic        ssd_pair_end = 1'b0;
    logic [7:0]  vec_rd_row;
    logic [7:0]  vec_rd_col;
    logic [7:0]  vec_rd_fx = '0;
    logic [6:0]  vec_rd_fy = '0;
    logic [7:0]  vec_rd_bx = '0;
    logic [6:0]  vec_rd_by = '0;
    logic        warp_req_valid;
    logic        warp_req_ready = 1'b0;
    logic [10:0] warp_req_row;
    logic        warp_rd_valid = 1'b0;
    logic        warp_rd_ready;
    logic [31:0] warp_rd_data = '0;
    logic        warp_rd_last = 1'b0;
    logic        path_mask_valid;
    logic        path_mask_ready = 1'b0;
    logic [31:0] path_mask_data;
    logic        path_mask_last;
    logic        overflow;
    logic        sign_late;
    logic        cache_late;
    logic        busy;

    refine_path dut (.*);

    always #5.556 clk = ~clk;

    // FRAME DATA
    logic [31:0] plan      [MAX_FRAMES * FIELDS];
    logic [23:0] ssd_f     [MAX_PIXELS];
    logic [23:0] ssd_b     [MAX_PIXELS];
    logic [7:0]  guide     [MAX_PIXELS];
    logic [3:0]  prior     [MAX_PIXELS];
    logic [31:0] vectors   [MAX_BLOCKS];
    logic [15:0] forward   [MAX_BLOCKS];
    logic [31:0] expected  [MAX_PIXELS / 8];
    int          frames;
    int          frame;
    int          cycle;

    // RESULTS
    int passed = 0;
    int failed = 0;
    int word_errors;
    int order_errors = 0;
    int overflows = 0;
    int late_signs = 0;
    int late_caches = 0;
    int request_errors = 0;
    int busy_errors = 0;

    task automatic check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    task automatic report(inout int count, input string text);
        if (count < 10)
            $display("FAIL frame %0d clock %0d: %s", frame, cycle, text);
        count++;
    endtask

    // SCHEDULE
    // Row r of the current luma starts at clock first + r * line_time after
    // frame_start and ends span - 1 clocks later. Pair y leaves the error path
    // 53 clocks after row min(y + 19, H - 1) ends, or straight after pair
    // y - 2, whichever is later.
    int W, H, C, R;
    int line_time, span, blank, first_line, ready_mode;
    int latency_low, latency_high, valid_percent;
    int stall_first, stall_last;
    int present;
    int pair_at [MAX_ROWS];
    int frame_clocks;

    function automatic int row_end(input int r);
        return first_line + r * line_time + span - 1;
    endfunction

    task automatic schedule();
        int last;
        for (int y = 0; y < H; y += 2) begin
            last = (y + 19 < H - 1) ? y + 19 : H - 1;
            pair_at[y / 2] = row_end(last) + 53;
            if (y > 0 && pair_at[y / 2 - 1] + W > pair_at[y / 2])
                pair_at[y / 2] = pair_at[y / 2 - 1] + W;
        end
        frame_clocks = (H + blank) * line_time;
    endtask

    // VECTOR PORT
    // Clamped f and b' of the addressed block four clocks after the address.
    logic [31:0] port_pipe [4];

    always @(negedge clk) begin
        {vec_rd_fx, vec_rd_fy, vec_rd_bx, vec_rd_by} <= port_pipe[3][29:0];
        port_pipe[3] <= port_pipe[2];
        port_pipe[2] <= port_pipe[1];
        port_pipe[1] <= port_pipe[0];
        port_pipe[0] <= vectors[int'(vec_rd_row) * C + int'(vec_rd_col)];
    end

    // WARP MEMORY
    // Rows of the previous mask in request order, each from a random latency
    // after its request, with beats offered in a random share of clocks and
    // requests taken in half the clocks.
    int queue_row   [QUEUE];
    int queue_ready [QUEUE];
    int queue_head = 0;
    int queue_count = 0;
    int beat;
    bit serving = 1'b0;
    int next_row;

    function automatic logic [31:0] row_word(input int row, input int word);
        logic [31:0] value;
        int          source;
        source = (fault == "prior_row" && row < H - 1) ? row + 1 : row;
        for (int k = 0; k < 8; k++)
            value[4*k +: 4] = prior[source * W + 8 * word + k];
        return value;
    endfunction

    always @(negedge clk) begin
        if (reset) begin
            warp_req_ready = 1'b0;
            warp_rd_valid  = 1'b0;
            warp_rd_last   = 1'b0;
        end else begin
            warp_req_ready = queue_count < QUEUE && $urandom_range(99) < 50;
            if (!serving && queue_count > 0 && cycle >= queue_ready[queue_head]) begin
                serving = 1'b1;
                beat    = 0;
            end
            warp_rd_valid = serving && $urandom_range(99) < valid_percent;
            warp_rd_data  = warp_rd_valid ? row_word(queue_row[queue_head], beat) : 32'hxxxxxxxx;
            warp_rd_last  = warp_rd_valid && beat == C - 1;

            #1;
            if (warp_req_valid && warp_req_ready) begin
                int tail;
                tail = (queue_head + queue_count) % QUEUE;
                queue_row[tail]   = int'(warp_req_row);
                queue_ready[tail] = cycle + 1 + ((fault == "slow_prior") ? 40000
                                                 : $urandom_range(latency_high, latency_low));
                queue_count++;
                if (present == 0)
                    report(request_errors, $sformatf("row %0d requested without a prior", warp_req_row));
                else if (int'(warp_req_row) != next_row)
                    report(request_errors, $sformatf("row %0d requested, expected row %0d", warp_req_row, next_row));
                next_row++;
            end
            if (warp_rd_valid && warp_rd_ready) begin
                beat++;
                if (warp_rd_last) begin
                    serving    = 1'b0;
                    queue_head = (queue_head + 1) % QUEUE;
                    queue_count--;
                end
            end
        end
    end

    // MASK WORDS
    // Ready is chosen at the falling edge for the next rising edge, so a word
    // seen valid here moves at that edge when the new ready is high.
    int          words_taken;
    int          last_word_at;
    int          stall_left = 0;
    logic [15:0] lfsr = 16'hACE1;
    logic        held_valid = 1'b0;
    logic [31:0] held_data;
    logic        ready;

    // ALLOWED STALLS
    // Ready low for exactly 0.75 W - 3 clocks once in each of the pairs
    // stall_first to stall_last, timed from the clock in which the pair would
    // reach the mask rows of the evidence path. The vote gives pair p with
    // pair p + 4, and its columns reach the mask rows 51 clocks after they
    // leave the error path, against 6 in the evidence path, so the stalls
    // fall on the rows as they do there. The offsets are those of a 1920
    // wide frame, scaled to the width.
    int stall_offsets [4] = '{101, 312, 65, 1};

    function automatic int rows_pair_at(input int p);
        if (p + 4 < H / 2)
            return pair_at[p + 4] + 45;
        return pair_at[H / 2 - 1] + (p + 4 - (H / 2 - 1)) * W + 45;
    endfunction

    function automatic bit allowed_stall(input int at);
        int start;
        for (int p = stall_first; p <= stall_last && p < H / 2; p++) begin
            start = rows_pair_at(p) + stall_offsets[(p - stall_first) % 4] * W / 1920;
            if (at >= start && at < start + 3 * W / 4 - 3)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    always @(negedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

        // ready: 0 always, 1 random with a stall of 400 clocks every 3000, 2 the allowed stalls only
        if (ready_mode == 0)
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

        if (held_valid && (!path_mask_valid || path_mask_data !== held_data))
            report(order_errors, "mask word changed while waiting for ready");
        held_valid <= path_mask_valid && !ready;
        held_data  <= path_mask_data;

        if (path_mask_valid && ready) begin
            if (words_taken >= H * C)
                report(word_errors, $sformatf("word %0d beyond the frame", words_taken));
            else if (path_mask_data !== expected[words_taken]
                     || path_mask_last !== (words_taken % C == C - 1))
                report(word_errors, $sformatf("row %0d word %0d: got %08x last %b, expected %08x last %b",
                                              words_taken / C, words_taken % C, path_mask_data, path_mask_last,
                                              expected[words_taken], words_taken % C == C - 1));
            words_taken++;
            last_word_at = cycle;
        end

        if (overflow)
            report(overflows, "overflow");
        if (sign_late)
            report(late_signs, "signs late");
        if (cache_late)
            report(late_caches, "prior rows late");
    end

    // BUSY
    // Busy must be high in every clock in which a column is inside the path,
    // up to the last column entering the mask rows.
    int busy_fell_at;
    bit was_busy = 1'b0;

    always @(negedge clk) begin
        if (!reset && !busy && (ssd_valid || dut.pixel_valid || dut.evidence_valid || dut.blend_valid
                                || dut.mask_column_valid))
            report(busy_errors, "a column is inside the path while busy is low");
        if (was_busy && !busy)
            busy_fell_at = cycle;
        was_busy <= busy;
    end

    // ERROR PATH OUTPUTS
    int pair;

    task automatic drive_clock();
        int x;
        int y;
        int block;
        line_start     <= 1'b0;
        ssd_valid      <= 1'b0;
        ssd_pair_start <= 1'b0;
        ssd_pair_end   <= 1'b0;
        if (cycle >= first_line && (cycle - first_line) % line_time == 0 && (cycle - first_line) / line_time < H)
            line_start <= 1'b1;
        if (pair < H / 2 && cycle >= pair_at[pair] + W)
            pair++;
        if (pair < H / 2 && cycle >= pair_at[pair]) begin
            x = cycle - pair_at[pair];
            y = 2 * pair;
            block = (y / 8) * C + x / 8;
            if (fault == "vector" && x / 8 < C - 1)
                block++;
            ssd_valid      <= 1'b1;
            ssd_x          <= 11'(x);
            ssd_y          <= 11'(y);
            ssd_pair_start <= x == 0;
            ssd_pair_end   <= x == W - 1;
            ssd_f_even     <= ssd_f[y * W + x][20:0];
            ssd_f_odd      <= ssd_f[(y + 1) * W + x][20:0];
            ssd_b_even     <= ssd_b[y * W + x][20:0];
            ssd_b_odd      <= ssd_b[(y + 1) * W + x][20:0];
            ssd_fx         <= forward[block][14:7];
            ssd_fy         <= forward[block][6:0];
            if (fault == "swap_guide") begin
                ssd_guide_even <= guide[(y + 1) * W + x];
                ssd_guide_odd  <= guide[y * W + x];
            end else begin
                ssd_guide_even <= guide[y * W + x];
                ssd_guide_odd  <= guide[(y + 1) * W + x];
            end
        end
    endtask

    // FRAMES
    int smallest_margin = 32'h7FFFFFFF;

    task automatic run_frame();
        int base;
        int margin;
        base          = frame * FIELDS;
        W             = int'(plan[base + 0]);
        H             = int'(plan[base + 1]);
        line_time     = int'(plan[base + 2]);
        span          = int'(plan[base + 3]);
        blank         = (fault == "short_blank") ? 12 : int'(plan[base + 4]);
        first_line    = int'(plan[base + 5]);
        ready_mode    = int'(plan[base + 14]);
        latency_low   = int'(plan[base + 19]);
        latency_high  = int'(plan[base + 20]);
        valid_percent = int'(plan[base + 21]);
        stall_first   = int'(plan[base + 22]);
        stall_last    = int'(plan[base + 23]);
        C             = W / 8;
        R             = H / 8;
        if (queue_count != 0 || serving)
            report(request_errors, $sformatf("%0d prior rows still owed at the frame start", queue_count));
        $readmemh($sformatf("%s/ssd_f_%0d.hex", cases, frame), ssd_f, 0, W * H - 1);
        $readmemh($sformatf("%s/ssd_b_%0d.hex", cases, frame), ssd_b, 0, W * H - 1);
        $readmemh($sformatf("%s/guide_%0d.hex", cases, frame), guide, 0, W * H - 1);
        $readmemh($sformatf("%s/prior_%0d.hex", cases, frame), prior, 0, W * H - 1);
        $readmemh($sformatf("%s/vec_%0d.hex", cases, frame), vectors, 0, C * R - 1);
        $readmemh($sformatf("%s/fwd_%0d.hex", cases, frame), forward, 0, C * R - 1);
        $readmemh($sformatf("%s/expect_%0d.hex", cases, frame), expected, 0, C * H - 1);
        schedule();

        // parameters a few clocks before frame_start, as the register file applies them
        @(negedge clk);
        width           <= 11'(W);
        height          <= 11'(H);
        ssd_threshold   <= 16'(plan[base + 6]);
        ssd_shift       <= 16'(plan[base + 7]);
        div_threshold   <= 16'(plan[base + 8]);
        blend_weight    <= 16'(plan[base + 9]) + ((fault == "blend") ? 16'd1 : 16'd0);
        edge_threshold  <= 16'(plan[base + 10]) + ((fault == "edge") ? 16'd1 : 16'd0);
        force_all_clear <= plan[base + 11][0] && fault != "force_clear";
        mask_valid      <= plan[base + 12][0] || fault == "mask_valid";
        prior_present   <= plan[base + 13][0];
        present          = int'(plan[base + 13]);
        guide_shape     <= {plan[base + 16][16:0], plan[base + 15]};
        vote_shape      <= {plan[base + 18][16:0], plan[base + 17]};
        next_row         = 0;
        repeat (4) @(negedge clk);

        if (busy)
            report(busy_errors, "busy at the frame start");
        words_taken  = 0;
        word_errors  = 0;
        pair         = 0;
        last_word_at = -1;
        busy_fell_at = -1;
        for (cycle = 0; cycle < frame_clocks; cycle++) begin
            frame_start <= cycle == 0;
            drive_clock();
            @(negedge clk);
        end
        frame_start <= 1'b0;
        line_start  <= 1'b0;
        ssd_valid   <= 1'b0;

        margin = frame_clocks - last_word_at;
        if (words_taken == H * C && margin < smallest_margin)
            smallest_margin = margin;
        check(word_errors == 0, $sformatf("frame %0d: %0d mask words differ from the model", frame, word_errors));
        check(words_taken == H * C, $sformatf("frame %0d: %0d mask words, expected %0d", frame, words_taken, H * C));
        check(present == 0 || next_row == H, $sformatf("frame %0d: %0d prior rows requested, expected %0d",
                                                       frame, next_row, H));
        $display("frame %0d: %0dx%0d, %0d words, %0d differ, busy low %0d and last word %0d clocks after the last row, %0d clocks before the next frame start",
                 frame, W, H, words_taken, word_errors, busy_fell_at - row_end(H - 1),
                 last_word_at - row_end(H - 1), margin);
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

        check(order_errors == 0, $sformatf("%0d words changed while waiting for ready", order_errors));
        check(overflows == 0, $sformatf("%0d overflows", overflows));
        check(late_signs == 0, $sformatf("%0d pixels before their signs", late_signs));
        check(late_caches == 0, $sformatf("%0d pairs before their prior rows", late_caches));
        check(request_errors == 0, $sformatf("%0d prior row request errors", request_errors));
        check(busy_errors == 0, $sformatf("%0d busy errors", busy_errors));
        $display("smallest margin from the last mask word to the next frame start: %0d clocks", smallest_margin);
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
