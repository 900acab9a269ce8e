// Display output testbench: timing, claims, all-clear rules and underflow against a reference.
`timescale 1ns/1ps

module tb_display_out;

    localparam real CORE_HALF = 5.5556;
    localparam real DISP_HALF = 6.7340;     // 74.25 MHz
    localparam real MEM_HALF  = 3.7500;     // 133.333 MHz

    string fault = "none";
    int passed = 0;
    int failed = 0;
    int mismatches = 0;

    task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %0h, expected %0h at %0t", name, got, expected, $realtime);
        end
    endtask

    // CLOCKS AND RESETS
    logic core_clk = 0, disp_clk = 0, mem_clk = 0;
    logic core_reset = 1, disp_reset = 1, mem_reset = 1;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(DISP_HALF) disp_clk = ~disp_clk;
    always #(MEM_HALF)  mem_clk  = ~mem_clk;

    // REGISTERS, CORE DOMAIN
    logic [15:0] reg_h_total = 1100, reg_h_active = 960, reg_h_sync_start = 1004, reg_h_sync_end = 1026;
    logic [15:0] reg_v_total = 1125, reg_v_active = 1080, reg_v_sync_start = 1084, reg_v_sync_end = 1089;
    logic        reg_force = 0;
    logic [10:0] reg_width = 1920, reg_height = 1080;

    // DUT
    logic        disp_claim, disp_flush;
    logic [10:0] claim_width, claim_height;
    logic        claim_done = 0, claim_ok = 0, claim_valid = 0, claim_sized = 0;
    logic        spurious_done = 0;
    logic [7:0]  claim_frame = 0;
    logic        rd_valid, rd_ready;
    logic [31:0] rd_data;
    logic        disp_underflow;
    logic [13:0] tx_word;
    logic        core_underflow, core_repeat, core_refined;

    display_out dut (
        .core_clk (core_clk), .core_reset (core_reset),
        .disp_h_total (reg_h_total), .disp_h_active (reg_h_active),
        .disp_h_sync_start (reg_h_sync_start), .disp_h_sync_end (reg_h_sync_end),
        .disp_v_total (reg_v_total), .disp_v_active (reg_v_active),
        .disp_v_sync_start (reg_v_sync_start), .disp_v_sync_end (reg_v_sync_end),
        .force_all_clear (reg_force), .width (reg_width), .height (reg_height),
        .core_underflow (core_underflow), .core_repeat (core_repeat), .core_refined (core_refined),
        .disp_clk (disp_clk), .disp_reset (disp_reset),
        .disp_claim (disp_claim), .disp_claim_width (claim_width), .disp_claim_height (claim_height),
        .disp_flush (disp_flush),
        .disp_claim_done (claim_done || spurious_done), .disp_claim_ok (claim_ok || spurious_done),
        .disp_claim_valid (claim_valid || spurious_done), .disp_claim_sized (claim_sized || spurious_done),
        .disp_claim_frame (claim_frame),
        .disp_rd_valid (rd_valid), .disp_rd_ready (rd_ready), .disp_rd_data (rd_data),
        .disp_underflow (disp_underflow),
        .tx_word (tx_word)
    );

    // DISPLAY FIFO
    logic        wr_valid = 0, wr_ready;
    logic [31:0] wr_data = 0;
    logic [9:0]  wr_level, rd_level;
    logic        rd_flushed;

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) fifo (
        .wr_clk (mem_clk), .wr_reset (mem_reset), .wr_valid (wr_valid), .wr_ready (wr_ready),
        .wr_data (wr_data), .wr_level (wr_level),
        .rd_clk (disp_clk), .rd_reset (disp_reset || disp_flush), .rd_valid (rd_valid),
        .rd_ready (rd_ready), .rd_data (rd_data), .rd_level (rd_level), .rd_flushed (rd_flushed)
    );

    // SCENARIO PER CLAIM
    // Each claim takes the next row of the table. A starve count stops the
    // stream after that many words, and slow spaces the words out. A buffer
    // is written at WIDTH and HEIGHT as they stand at its claim, unless the
    // row gives a written size of its own.
    localparam int CLAIMS = 64;
    int  sc_delay [CLAIMS];
    bit  sc_ok [CLAIMS];
    bit  sc_valid [CLAIMS];
    int  sc_frame [CLAIMS];
    int  sc_starve [CLAIMS];
    int  sc_slow [CLAIMS];
    int  claims = 0;
    int  other_size_claim = -1;
    int  sc_words [CLAIMS];   // frame size at the claim
    int  sc_written_width [CLAIMS];
    int  sc_written_height [CLAIMS];

    function automatic logic [3:0] pixel(input int frame, input int index);
        return 4'((index + 3 * frame + index / 61) & 15);
    endfunction

    function automatic logic [31:0] mask_word(input int frame, input int index);
        logic [31:0] word;
        for (int k = 0; k < 8; k++)
            word[4*k +: 4] = pixel(frame, 8 * index + k);
        return word;
    endfunction

    // MEMORY SIDE: ANSWER
    // The answer is sized when the buffer's written size equals the size
    // that the claim carries.
    int answer_countdown = -1;
    int answer_claim = 0;
    bit answer_sized = 0;
    always @(posedge disp_clk) begin
        claim_done <= 1'b0;
        if (disp_claim && !disp_reset) begin
            int written_width, written_height;
            answer_claim = claims;
            // The stimulus may change the frame size a few clocks after a
            // claim, before the stream sees it, so the size is taken here.
            sc_words[claims] = words_per_frame;
            written_width = sc_written_width[claims] >= 0 ? sc_written_width[claims] : int'(reg_width);
            written_height = sc_written_height[claims] >= 0 ? sc_written_height[claims] : int'(reg_height);
            answer_sized = written_width == int'(claim_width) && written_height == int'(claim_height);
            if (fault == "sized" && sc_written_width[claims] >= 0)
                answer_sized = 1;
            answer_countdown = (fault == "late_answer" && claims == 11) ? 25 : sc_delay[claims];
            claims++;
        end else if (answer_countdown > 0) begin
            answer_countdown--;
        end else if (answer_countdown == 0) begin
            answer_countdown = -1;
            claim_done  <= 1'b1;
            claim_ok    <= sc_ok[answer_claim];
            claim_valid <= sc_valid[answer_claim];
            claim_sized <= answer_sized;
            claim_frame <= 8'(sc_frame[answer_claim] + ((fault == "tag" && answer_claim == 6) ? 1 : 0)
                                                     + ((fault == "repeat" && answer_claim == 16) ? 1 : 0));
        end
    end

    // MEMORY SIDE: STREAM
    // The claim reaches the memory side through two flops, and the stream
    // restarts at row 0 of the claimed buffer.
    logic       claim_toggle = 0;
    logic [2:0] claim_toggle_sync = 0;
    int         stream_claim = -1;
    int         stream_position = 0;
    int         stream_limit = 0;
    int         stream_gap = 0;
    int         words_per_frame;

    always @(posedge disp_clk)
        if (disp_claim && !disp_reset) claim_toggle <= ~claim_toggle;

    always @(posedge mem_clk) begin
        claim_toggle_sync <= {claim_toggle_sync[1:0], claim_toggle};
        if (wr_valid && wr_ready) begin
            stream_position++;
        end
        wr_valid <= 1'b0;
        if (claim_toggle_sync[2] != claim_toggle_sync[1]) begin
            stream_claim++;
            if (!(fault == "align" && stream_claim == 4))
                stream_position = 0;
            stream_limit = sc_ok[stream_claim] ? (sc_starve[stream_claim] >= 0 ? sc_starve[stream_claim]
                                                                                : fetch_words(stream_claim)) : 0;
            if (fault == "underflow" && sc_starve[stream_claim] >= 0)
                stream_limit = stream_limit + 8;
            stream_gap = 0;
        end else if (stream_claim >= 0 && stream_position < stream_limit) begin
            if (stream_gap > 0) begin
                stream_gap--;
            end else begin
                wr_valid <= 1'b1;
                wr_data  <= mask_word(sc_frame[stream_claim] + ((fault == "claim" && stream_claim == 3) ? 1 : 0),
                                      stream_position);
                if (!(wr_valid && !wr_ready))
                    stream_gap = sc_slow[stream_claim];
            end
        end
    end

    // A buffer of another size is fetched with its own size.
    function automatic int fetch_words(input int claim_index);
        if (sc_written_width[claim_index] >= 0)
            return sc_written_width[claim_index] / 8 * sc_written_height[claim_index];
        return sc_words[claim_index];
    endfunction

    // REFERENCE MODEL
    // Runs in the timebase of disp_claim. The output word lags it by two clocks.
    bit          aligned = 0;
    int          rh, rv;
    int          p_h_total, p_h_active, p_h_sync_start, p_h_sync_end;
    int          p_v_total, p_v_active, p_v_sync_start, p_v_sync_end;
    bit          p_force, p_match;
    int          p_width, p_height;
    int          ref_claim = -1;
    bit          frame_refined_ref = 0;
    int          frame_tag_ref = 0;
    bit          trailer_refined_ref = 0;
    int          trailer_tag_ref = 0;
    int          starve_line = -1;
    bit          read_ref = 0;
    int          underflows_expected = 0;
    int          repeats_expected = 0;
    int          last_ok_frame = -1;
    logic [13:0] expected_pipe [2];
    bit          expected_valid [2];
    bit          expected_first_blank [2];
    int          alignments = 0;
    bit          disp_reset_last = 1;
    int          frames_checked = 0;
    int          refined_frames = 0;
    int          tag_changes_off_frame = 0;
    int          masks_outside_de = 0;
    logic [13:0] tx_last = '0;
    int          reads_in_clear_frames = 0;
    int          reads_of_claim [CLAIMS];
    int          claim_size_errors = 0;
    int          claim_size_moves = 0;      // clocks of this frame with another claim size
    logic [10:0] claim_width_taken, claim_height_taken;

    function automatic bit answer_in_time(input int claim_index);
        return sc_delay[claim_index] + 4 < (p_v_total - p_v_active) * p_h_total;
    endfunction

    function automatic bit written_at_frame_size(input int claim_index);
        return (sc_written_width[claim_index] < 0 || sc_written_width[claim_index] == p_width)
            && (sc_written_height[claim_index] < 0 || sc_written_height[claim_index] == p_height);
    endfunction

    task automatic apply_registers();
        p_h_total = reg_h_total;  p_h_active = reg_h_active;
        p_h_sync_start = reg_h_sync_start; p_h_sync_end = reg_h_sync_end;
        p_v_total = reg_v_total;  p_v_active = reg_v_active;
        p_v_sync_start = reg_v_sync_start; p_v_sync_end = reg_v_sync_end;
        p_force = reg_force || (fault == "all_clear" && ref_claim == 6);
        p_width = reg_width;
        p_height = reg_height;
        p_match = (2 * p_h_active == int'(reg_width)) && (p_v_active == int'(reg_height));
        if (fault == "timing" && ref_claim == 8)
            p_h_sync_start = p_h_sync_start + 1;
    endtask

    task automatic reference_frame_start();
        trailer_refined_ref = frame_refined_ref;
        trailer_tag_ref = frame_tag_ref;
        if (ref_claim >= 0) frames_checked++;
        if (frame_refined_ref) refined_frames++;
        apply_registers();
        ref_claim++;
        read_ref = sc_ok[ref_claim] && sc_valid[ref_claim] && written_at_frame_size(ref_claim) && !p_force && p_match
                && answer_in_time(ref_claim);
        frame_refined_ref = read_ref && sc_starve[ref_claim] < 0;
        frame_tag_ref = (sc_ok[ref_claim] && answer_in_time(ref_claim)) ? sc_frame[ref_claim] % 4 : 0;
        starve_line = (read_ref && sc_starve[ref_claim] >= 0) ? sc_starve[ref_claim] / (p_h_active / 4) : -1;
        if (read_ref && starve_line >= 0 && starve_line < p_v_active)
            underflows_expected += p_v_active - starve_line;
        if (sc_ok[ref_claim] && answer_in_time(ref_claim)) begin
            if (last_ok_frame == sc_frame[ref_claim]) repeats_expected++;
            last_ok_frame = sc_frame[ref_claim];
        end else if (answer_in_time(ref_claim) || p_v_active > 0) begin
            last_ok_frame = -1;
        end
        rv = p_v_active;
        rh = 0;
    endtask

    function automatic logic [13:0] reference_word();
        bit de, hs, vs;
        logic [7:0] masks;
        int pixel_index;
        de = rh < p_h_active && rv < p_v_active;
        hs = rh >= p_h_sync_start && rh < p_h_sync_end;
        vs = rv >= p_v_sync_start && rv < p_v_sync_end;
        masks = '0;
        if (de && read_ref && (starve_line < 0 || rv < starve_line)) begin
            pixel_index = rv * p_width + 2 * rh;
            masks = {pixel(sc_frame[ref_claim], pixel_index + 1), pixel(sc_frame[ref_claim], pixel_index)};
        end
        return {trailer_refined_ref, 2'(trailer_tag_ref), vs, hs, de, masks};
    endfunction

    always @(posedge disp_clk) begin
        bit          claim_expected;
        if (disp_reset) begin
            if (disp_reset_last && tx_word !== 14'h0) begin
                mismatches++;
                $display("FAIL output word %h in reset at %0t", tx_word, $realtime);
            end
            aligned = 0;
            expected_valid[0] = 0;
            expected_valid[1] = 0;
            claim_size_moves = 0;
        end else begin
            // compare the output word with the reference two clocks back
            if (expected_valid[1]) begin
                if (tx_word !== expected_pipe[1]) begin
                    mismatches++;
                    if (mismatches <= 10)
                        $display("FAIL output word %h, expected %h at %0t", tx_word, expected_pipe[1], $realtime);
                end
            end
            if (expected_valid[1] && tx_word[13:11] != tx_last[13:11] && !expected_first_blank[1])
                tag_changes_off_frame++;
            if (!tx_word[8] && tx_word[7:0] != 0)
                masks_outside_de++;

            // advance the reference by one clock
            claim_expected = 0;
            if (!aligned) begin
                if (disp_claim) begin
                    aligned = 1;
                    alignments++;
                    frame_refined_ref = 0;
                    frame_tag_ref = 0;
                    reference_frame_start();
                    claim_expected = 1;
                end
            end else begin
                int next_line;
                bit last_line;
                if (rh + 1 >= p_h_total) begin
                    last_line = rv + 1 >= p_v_total;
                    next_line = last_line ? 0 : rv + 1;
                    if (next_line == p_v_active || (last_line && p_v_active >= p_v_total)) begin
                        reference_frame_start();
                        claim_expected = 1;
                    end else begin
                        rh = 0;
                        rv = next_line;
                    end
                end else begin
                    rh++;
                end
                if (disp_claim !== claim_expected) begin
                    mismatches++;
                    if (mismatches <= 10)
                        $display("FAIL claim %b, expected %b at line %0d clock %0d", disp_claim, claim_expected, rv, rh);
                end
            end

            // The claim size is applied with the other registers, which is up
            // to two clocks ahead of the claim pulse.
            if (claim_expected) begin
                if (claim_width !== 11'(p_width) || claim_height !== 11'(p_height)) begin
                    claim_size_errors++;
                    $display("FAIL claim carries %0d x %0d, the frame start took %0d x %0d at %0t",
                             claim_width, claim_height, p_width, p_height, $realtime);
                end
                if (claim_size_moves > 2) begin
                    claim_size_errors++;
                    $display("FAIL claim size left %0d x %0d for %0d clocks of the frame before %0t",
                             claim_width_taken, claim_height_taken, claim_size_moves, $realtime);
                end
                claim_width_taken = claim_width;
                claim_height_taken = claim_height;
                claim_size_moves = 0;
            end else if (aligned && (claim_width !== claim_width_taken || claim_height !== claim_height_taken)) begin
                claim_size_moves++;
            end
            if (aligned && rd_ready) begin
                reads_of_claim[ref_claim]++;
                if (!read_ref)
                    reads_in_clear_frames++;
            end

            expected_pipe[1] = expected_pipe[0];
            expected_valid[1] = expected_valid[0];
            expected_first_blank[1] = expected_first_blank[0];
            expected_valid[0] = aligned;
            expected_first_blank[0] = claim_expected;
            if (aligned)
                expected_pipe[0] = reference_word();
        end
        tx_last = tx_word;
        disp_reset_last = disp_reset;
    end

    // EVENT COUNTS
    int underflow_pulses = 0, core_underflow_pulses = 0, core_repeat_pulses = 0;
    always @(posedge disp_clk) if (disp_underflow) underflow_pulses++;
    always @(posedge core_clk) begin
        if (core_underflow) core_underflow_pulses++;
        if (core_repeat) core_repeat_pulses++;
    end

    // STEPS
    task automatic wait_claims(input int count);
        int target;
        target = claims + count;
        while (claims < target) @(posedge disp_clk);
    endtask

    task automatic set_short_timing(input int h_total, input int h_active, input int v_total, input int v_active);
        @(posedge core_clk);
        reg_h_total = 16'(h_total);
        reg_h_active = 16'(h_active);
        reg_h_sync_start = 16'(h_active + 4);
        reg_h_sync_end = 16'(h_active + 8);
        reg_v_total = 16'(v_total);
        reg_v_active = 16'(v_active);
        reg_v_sync_start = 16'(v_active + 2);
        reg_v_sync_end = 16'(v_active + 4);
        reg_width = 11'(2 * h_active);
        reg_height = 11'(v_active);
        words_per_frame = h_active / 4 * v_active;
    endtask

    task automatic scenario(input int index, input int delay, input bit ok, input bit valid, input int frame,
                            input int starve, input int slow);
        sc_delay[index] = delay;
        sc_ok[index] = ok;
        sc_valid[index] = valid;
        sc_frame[index] = frame;
        sc_starve[index] = starve;
        sc_slow[index] = slow;
        sc_written_width[index] = -1;
        sc_written_height[index] = -1;
    endtask

    task automatic written_size(input int index, input int width, input int height);
        sc_written_width[index] = width;
        sc_written_height[index] = height;
    endtask

    initial begin
        void'($value$plusargs("fault=%s", fault));
        for (int i = 0; i < CLAIMS; i++) begin
            scenario(i, 20, 1, 1, i, -1, 0);
            reads_of_claim[i] = 0;
        end
        words_per_frame = 960 / 4 * 1080;

        // Claim 0 and 1 run at the reset timing (full 1080p frames).
        // Then short frames: 48 x 40 with 16 active lines, 24 blanking.
        scenario(3, 30, 1, 1, 3, -1, 2);        // slow stream, no underflow
        scenario(4, 25, 1, 1, 3, -1, 0);        // repeat of frame 3
        scenario(5, 25, 0, 0, 0, -1, 0);        // no buffer complete
        scenario(6, 25, 1, 0, 9, -1, 0);        // invalid buffer
        scenario(7, 25, 1, 1, 10, -1, 0);
        scenario(9, 25, 1, 1, 12, 24, 0);       // stream starves after 3 lines
        scenario(10, 25, 1, 1, 13, -1, 0);
        scenario(11, 3000, 1, 1, 14, -1, 0);    // answer after the first active line
        scenario(15, 25, 1, 1, 15, -1, 0);      // repeat after two other frames is not a repeat of the last
        scenario(16, 25, 1, 1, 15, -1, 0);      // repeat

        repeat (4) @(posedge core_clk);
        core_reset = 0;
        mem_reset = 0;

        // an answer in the first cycle after the display reset ends is ignored
        @(posedge disp_clk);
        #1 disp_reset = 0;
        spurious_done = 1;
        @(posedge disp_clk);
        #1 spurious_done = 0;

        // full-size frame at the reset values, then short frames written in
        // mid-frame and applied at the next frame start
        wait_claims(1);
        set_short_timing(48, 32, 40, 16);
        wait_claims(1);
        repeat (3) @(posedge disp_clk);
        check("full-size frame checked", 64'(frames_checked), 64'd1);
        check("full-size frame refined", 64'(refined_frames), 64'd1);
        wait_claims(5);                          // claims 2 to 6

        // force all-clear for claim 7, size mismatch for claim 8
        reg_force = (fault == "all_clear") ? 1'b0 : 1'b1;
        wait_claims(1);
        reg_force = 0;
        reg_width = 11'd96;
        wait_claims(1);
        reg_width = 11'd64;
        wait_claims(1);                          // claim 9 starves
        wait_claims(3);                          // claims 10 to 12

        // display reset in mid-frame, then the next frame must be aligned
        repeat (1300) @(posedge disp_clk);
        #1 disp_reset = (fault == "reset") ? 1'b0 : 1'b1;
        repeat (5) @(posedge disp_clk);
        #1 disp_reset = 0;
        wait_claims(2);

        // core reset alone in mid-frame, the display keeps its timing
        repeat (500) @(posedge core_clk);
        #1 core_reset = 1;
        repeat (5) @(posedge core_clk);
        #1 core_reset = 0;

        // a different timing with a vertical mismatch in one frame
        set_short_timing(40, 16, 30, 8);
        reg_v_active = 16'd6;
        wait_claims(1);
        set_short_timing(40, 16, 30, 8);
        wait_claims(3);

        // BUFFER OF ANOTHER SIZE
        // The answer is ok and valid but not sized, while the timing agrees
        // with WIDTH and HEIGHT. WIDTH and HEIGHT are written in the middle
        // of that frame and set back before its end.
        other_size_claim = claims;
        scenario(other_size_claim, 25, 1, 1, 22, -1, 0);
        written_size(other_size_claim, 64, 16);
        scenario(other_size_claim + 1, 25, 1, 1, 23, -1, 0);
        wait_claims(1);
        repeat (300) @(posedge disp_clk);
        reg_width = 11'd48;
        reg_height = 11'd12;
        repeat (300) @(posedge disp_clk);
        check("claim width held through the frame", 64'(claim_width), 64'd32);
        check("claim height held through the frame", 64'(claim_height), 64'd8);
        reg_width = 11'd32;
        reg_height = 11'd8;
        wait_claims(1);
        repeat (5) @(posedge disp_clk);
        check("frame of another size sent with REFINED 0 and its TAG", 64'(tx_word[13:11]), 64'b0_10);
        check("frame of another size read nothing", 64'(reads_of_claim[other_size_claim]), 64'd0);
        wait_claims(1);
        repeat (5) @(posedge disp_clk);
        check("next sized frame sent with REFINED 1 and its TAG", 64'(tx_word[13:11]), 64'b1_11);
        check("next sized frame read its buffer", 64'(reads_of_claim[other_size_claim + 1]), 64'd32);
        repeat (10) @(posedge disp_clk);

        check("reference matches the output", 64'(mismatches), 64'd0);
        check("realigned after the display reset", 64'(alignments), 64'd2);
        check("frames checked", 64'(frames_checked >= 18), 64'd1);
        check("underflow pulses", 64'(underflow_pulses), 64'(underflows_expected));
        check("underflow pulses reach the core", 64'(core_underflow_pulses), 64'(underflows_expected));
        check("repeat pulses", 64'(core_repeat_pulses), 64'(repeats_expected));
        check("TAG and REFINED change only at the first blanking clock", 64'(tag_changes_off_frame), 64'd0);
        check("masks are 0 outside DE", 64'(masks_outside_de), 64'd0);
        check("no FIFO read in a frame that reads nothing", 64'(reads_in_clear_frames), 64'd0);
        check("claims carry the size taken at their frame start", 64'(claim_size_errors), 64'd0);
        check("REFINED status reaches the core", 64'(core_refined), 64'(trailer_refined_ref));
        $display("fault %s, %0d frames checked, %0d refined", fault, frames_checked, refined_frames);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(60ms);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
