`timescale 1ns/1ps

// Small display source with planted faults, for checking the monitor.
module display_source #(
    parameter int H_TOTAL = 40, H_ACTIVE = 16, H_SYNC_START = 20, H_SYNC_END = 24,
    parameter int V_TOTAL = 10, V_ACTIVE = 4, V_SYNC_START = 6, V_SYNC_END = 8
) (
    input  logic        clk,
    output logic [13:0] word
);
    // FAULTS
    int mask_value = 0;                     // sent in every pixel of refined frames
    int late_hs_line = -1;                  // HS one clock late on this line of frame 2
    int tag_step = 1;                       // TAG step at each frame start
    int tag_change_clock = -1;              // TAG changes at this clock of line 1 of frame 2
    int wrong_pixel = -1;                   // this pixel of row 0 off by one in frame 2
    int outside_mask = 0;                   // mask value sent in horizontal blanking
    int new_v_total = 0;                    // V_TOTAL taken at the start of frame `change_frame`
    int change_frame = -1;
    int cut_frame = -1;                     // this frame sent REFINED 0, zero from cut_pixel on
    int cut_pixel = 0;                      // in raster order
    int stray_pixel = -1;                   // keeps mask_value after the cut
    int cut_tag_step = 1;                   // TAG step at the end of the cut frame

    int h = 0, v = V_ACTIVE, frame = 0, v_total = V_TOTAL;
    logic [1:0] tag = 0;
    bit refined = 1;

    always @(posedge clk) begin
        logic [3:0] m0, m1;
        bit de, hs, vs;
        int pixel;
        de = h < H_ACTIVE && v < V_ACTIVE;
        pixel = v * 2 * H_ACTIVE + 2 * h;
        hs = (frame == 2 && v == late_hs_line) ? (h >= H_SYNC_START + 1 && h < H_SYNC_END + 1)
                                               : (h >= H_SYNC_START && h < H_SYNC_END);
        vs = v >= V_SYNC_START && v < V_SYNC_END;
        m0 = de ? 4'(mask_value) : 4'(outside_mask);
        m1 = de ? 4'(mask_value) : 4'(outside_mask);
        if (de && frame == 2 && v == 0 && 2 * h == wrong_pixel) m0 = m0 + 1;
        if (de && frame == cut_frame && pixel >= cut_pixel) begin
            m0 = (pixel == stray_pixel) ? 4'(mask_value) : 4'h0;
            m1 = 4'h0;
        end
        if (frame == 2 && v == 1 && h == tag_change_clock) tag = tag + 1;
        word <= {refined, tag, vs, hs, de, m1, m0};

        if (h == H_TOTAL - 1) begin
            h = 0;
            v = (v == v_total - 1) ? 0 : v + 1;
            if (v == V_ACTIVE) begin
                refined = frame != cut_frame;
                tag = tag + 2'(frame == cut_frame ? cut_tag_step : tag_step);
                frame++;
                if (frame == change_frame) v_total = new_v_total;
            end
        end else begin
            h++;
        end
    end
endmodule

module tb_self;

    string test_name = "";
    int failures = 0;
    string failure_text = "";

    function automatic void check(input bit condition, input string text);
        if (!condition) begin
            failures++;
            if (failures <= 8) failure_text = {failure_text, failures > 1 ? "; " : "", text};
            $display("%t CHECK FAILED: %s", $realtime, text);
        end
    endfunction

    logic clk = 0;
    always #5 clk = ~clk;

    // MONITOR CASES
    // Case 0 is clean, every other case carries one fault that its monitor
    // must count.
    localparam int CASES = 16;
    logic [13:0] words [CASES];

    for (genvar c = 0; c < CASES; c++) begin : cases
        display_source source (.clk(clk), .word(words[c]));
        out_link_monitor #(.MAX_WIDTH(32), .MAX_HEIGHT(8), .SLOTS(2)) monitor (
            .clk(clk), .word(words[c]), .underflow(1'b0)
        );
    end

    task automatic test_monitor_faults();
        string path;
        int handle;
        cases[0].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[1].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[2].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[3].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[4].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[5].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[6].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[7].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[8].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[9].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[10].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[11].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[12].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[13].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[14].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);
        cases[15].monitor.set_timing(40, 16, 20, 24, 10, 4, 6, 8);

        // case 1: non-zero mask where all-clear is expected
        cases[1].source.mask_value = 3;
        // case 2: HS late on one line
        cases[2].source.late_hs_line = 2;
        // case 3: TAG steps back
        cases[3].source.tag_step = 3;
        // case 4: TAG changes inside a frame
        cases[4].source.tag_change_clock = 5;
        // case 5: expected-mask mode, one pixel wrong in frame 2
        path = "monitor_case5.hex";
        handle = $fopen(path, "w");
        for (int pixel = 0; pixel < 32 * 4; pixel++) $fdisplay(handle, "5");
        $fclose(handle);
        cases[5].source.mask_value = 5;
        cases[5].source.wrong_pixel = 6;
        cases[5].monitor.mask_width = 32;
        cases[5].monitor.load_expected(0, path);
        cases[5].monitor.slot_of_tag = '{0, 0, 0, 0};
        cases[5].monitor.expect_mode = 1;
        // case 6: mask outside display enable
        cases[6].source.outside_mask = 1;
        // case 7: V_TOTAL changes one frame later than announced
        cases[7].source.new_v_total = 12;
        cases[7].source.change_frame = 3;
        cases[7].monitor.set_timing_next_frame(40, 16, 20, 24, 12, 4, 6, 8);

        // Cases 8 to 15 send frame 2 with REFINED 0 and a zero mask from a
        // cut on, against the expected mask of case 5. Case 8 cuts at pixel
        // 8 of line 1 and is clean, 9 to 15 each add one fault.
        cases[8].source.cut_frame = 2;
        cases[8].source.cut_pixel = 40;
        // case 9: one pixel wrong before the cut
        cases[9].source.cut_frame = 2;
        cases[9].source.cut_pixel = 40;
        cases[9].source.wrong_pixel = 6;
        // case 10: one pixel left non-zero after the cut
        cases[10].source.cut_frame = 2;
        cases[10].source.cut_pixel = 40;
        cases[10].source.stray_pixel = 80;
        // case 11: cut inside a mask word
        cases[11].source.cut_frame = 2;
        cases[11].source.cut_pixel = 44;
        // case 12: the whole mask sent with REFINED 0
        cases[12].source.cut_frame = 2;
        cases[12].source.cut_pixel = 4 * 32;
        // case 13: clean, but no expected mask for any TAG
        cases[13].source.cut_frame = 2;
        cases[13].source.cut_pixel = 40;
        // case 14: the TAG of the cut frame names an invalid mask
        cases[14].source.cut_frame = 2;
        cases[14].source.cut_pixel = 40;
        // case 15: the cut frame TAG steps back
        cases[15].source.cut_frame = 2;
        cases[15].source.cut_pixel = 40;
        cases[15].source.cut_tag_step = 3;

        cases[8].source.mask_value = 5;  cases[9].source.mask_value = 5;  cases[10].source.mask_value = 5;
        cases[11].source.mask_value = 5; cases[12].source.mask_value = 5; cases[13].source.mask_value = 5;
        cases[14].source.mask_value = 5; cases[15].source.mask_value = 5;
        cases[8].monitor.mask_width = 32;  cases[9].monitor.mask_width = 32;  cases[10].monitor.mask_width = 32;
        cases[11].monitor.mask_width = 32; cases[12].monitor.mask_width = 32; cases[13].monitor.mask_width = 32;
        cases[14].monitor.mask_width = 32; cases[15].monitor.mask_width = 32;
        cases[8].monitor.load_expected(0, path);  cases[9].monitor.load_expected(0, path);
        cases[10].monitor.load_expected(0, path); cases[11].monitor.load_expected(0, path);
        cases[12].monitor.load_expected(0, path); cases[14].monitor.load_expected(0, path);
        cases[15].monitor.load_expected(0, path);
        cases[8].monitor.slot_of_tag = '{0, 0, 0, 0};  cases[9].monitor.slot_of_tag = '{0, 0, 0, 0};
        cases[10].monitor.slot_of_tag = '{0, 0, 0, 0}; cases[11].monitor.slot_of_tag = '{0, 0, 0, 0};
        cases[12].monitor.slot_of_tag = '{0, 0, 0, 0}; cases[15].monitor.slot_of_tag = '{0, 0, 0, 0};
        // frame 2 ends with TAG 3
        cases[14].monitor.slot_of_tag = '{0, 0, 0, -2};
        cases[8].monitor.expect_mode = 1;  cases[9].monitor.expect_mode = 1;  cases[10].monitor.expect_mode = 1;
        cases[11].monitor.expect_mode = 1; cases[12].monitor.expect_mode = 1; cases[13].monitor.expect_mode = 1;
        cases[14].monitor.expect_mode = 1; cases[15].monitor.expect_mode = 1;

        cases[0].monitor.start(); cases[1].monitor.start(); cases[2].monitor.start(); cases[3].monitor.start();
        cases[4].monitor.start(); cases[5].monitor.start(); cases[6].monitor.start(); cases[7].monitor.start();
        cases[8].monitor.start(); cases[9].monitor.start(); cases[10].monitor.start(); cases[11].monitor.start();
        cases[12].monitor.start(); cases[13].monitor.start(); cases[14].monitor.start(); cases[15].monitor.start();
        repeat (40 * 12 * 6) @(posedge clk);

        check(cases[0].monitor.errors == 0 && cases[0].monitor.frames >= 4 && cases[0].monitor.refined_frames >= 4,
              $sformatf("clean case: %0d errors in %0d frames", cases[0].monitor.errors, cases[0].monitor.frames));
        check(cases[1].monitor.mask_errors > 0, "non-zero mask not flagged");
        check(cases[2].monitor.timing_errors > 0, "late HS not flagged");
        check(cases[3].monitor.order_errors > 0, "TAG stepping back not flagged");
        check(cases[4].monitor.flag_errors > 0, "TAG change inside a frame not flagged");
        check(cases[5].monitor.mask_errors == 1,
              $sformatf("one wrong pixel against the expected mask flagged %0d times", cases[5].monitor.mask_errors));
        check(cases[6].monitor.mask_errors > 0, "mask outside display enable not flagged");
        check(cases[7].monitor.timing_errors > 0, "timing change a frame late not flagged");

        check(cases[8].monitor.errors == 0 && cases[8].monitor.cut_frames == 1
              && cases[8].monitor.compared_frames == cases[8].monitor.frames && cases[8].monitor.log_cut_row[2] == 1
              && cases[8].monitor.frames >= 4,
              $sformatf("clean cut frame: %0d errors, %0d cut frames, %0d of %0d frames compared, cut at line %0d",
                        cases[8].monitor.errors, cases[8].monitor.cut_frames, cases[8].monitor.compared_frames,
                        cases[8].monitor.frames, cases[8].monitor.log_cut_row[2]));
        check(cases[9].monitor.mask_errors == 1 && cases[9].monitor.log_mismatches[2] == 1,
              $sformatf("a wrong pixel before the cut flagged in %0d frames", cases[9].monitor.mask_errors));
        check(cases[10].monitor.mask_errors == 1 && cases[10].monitor.log_mismatches[2] > 0,
              $sformatf("a pixel after the cut flagged in %0d frames", cases[10].monitor.mask_errors));
        check(cases[11].monitor.mask_errors == 1 && cases[11].monitor.log_mismatches[2] > 0,
              $sformatf("a cut inside a mask word flagged in %0d frames", cases[11].monitor.mask_errors));
        check(cases[12].monitor.mask_errors == 1 && cases[12].monitor.log_mismatches[2] > 0,
              $sformatf("a whole mask with REFINED 0 flagged in %0d frames", cases[12].monitor.mask_errors));
        check(cases[13].monitor.errors == 0 && cases[13].monitor.cut_frames == 1
              && cases[13].monitor.compared_frames == 0 && !cases[13].monitor.log_compared[2],
              $sformatf("cut frame without expected masks: %0d errors, %0d cut frames, %0d compared",
                        cases[13].monitor.errors, cases[13].monitor.cut_frames, cases[13].monitor.compared_frames));
        check(cases[14].monitor.log_mismatches[2] > 0 && cases[14].monitor.log_cut_row[2] == 1,
              "a cut frame whose TAG names an invalid mask not flagged");
        check(cases[15].monitor.order_errors == 1,
              $sformatf("a cut frame whose TAG steps back flagged %0d times", cases[15].monitor.order_errors));
    endtask

    // WORD MODEL
    logic [27:0] tx_words = '0;
    logic [3:0]  alignwd = '0, loadn = '1, move = '0, direction = '0;
    logic [3:0]  cflag;
    logic [27:0] rx_words;
    logic        phy_reset = 0;
    longint      words_sent = 0;

    rx_phy_word_model phy (
        .clk(clk), .phy_reset(phy_reset), .tx_words(tx_words), .alignwd(alignwd),
        .delay_loadn(loadn), .delay_move(move), .delay_direction(direction), .delay_cflag(cflag),
        .rx_words(rx_words)
    );

    // Lane k sends a pseudo-random stream. sent_bit gives bit n of it.
    logic sent_bits [4][$];
    always @(posedge clk) begin
        logic [27:0] next;
        next = {$urandom, $urandom};
        for (int lane = 0; lane < 4; lane++)
            for (int index = 6; index >= 0; index--) sent_bits[lane].push_back(next[7 * lane + index]);
        tx_words <= next;
        words_sent++;
    end

    // The last four received words of every lane, sampled between edges.
    logic received_bits [4][$];
    always @(negedge clk)
        for (int lane = 0; lane < 4; lane++)
            for (int index = 6; index >= 0; index--) received_bits[lane].push_back(rx_words[7 * lane + index]);

    // Offset in bits, later positive, at which the last four received words
    // of a lane sit in the sent stream, or -1000 if nowhere within reach.
    function automatic int lane_position(input int lane);
        int newest, received, start;
        bit match;
        newest = sent_bits[lane].size();
        received = received_bits[lane].size();
        if (received < 28) return -1000;
        for (int back = 0; back < 80; back++) begin
            start = newest - 28 - back;
            if (start < 0) break;
            match = 1;
            for (int index = 0; index < 28 && match; index++)
                if (sent_bits[lane][start + index] != received_bits[lane][received - 28 + index]) match = 0;
            if (match) return -back;
        end
        return -1000;
    endfunction

    task automatic test_word_model();
        int position [4], reference, moved, mismatches;

        phy.ideal_eye = 1;
        phy.set_lane(0, 0, 0, 962.0);
        phy.set_lane(1, 1, 3, 962.0);
        phy.set_lane(2, 3, 6, 962.0);
        phy.set_lane(3, 2, 1, 962.0);
        repeat (20) @(posedge clk);
        #6;
        for (int lane = 0; lane < 4; lane++) position[lane] = lane_position(lane);
        check(position[1] - position[0] == -10 && position[2] - position[0] == -27 && position[3] - position[0] == -15,
              $sformatf("lane offsets seen as %0d %0d %0d %0d bits", position[0], position[1], position[2], position[3]));

        // Each ALIGNWD step takes the boundary two bits later, and a step
        // past the newest position wraps seven bits back (steps 1 and 4
        // from boundary 0).
        reference = lane_position(0);
        for (int step = 1; step <= 7; step++) begin
            @(negedge clk) alignwd[0] = 1;
            @(negedge clk) alignwd[0] = 0;
            repeat (6) @(posedge clk);
            #6;
            moved = lane_position(0);
            check(moved - reference == ((step == 1 || step == 4) ? -5 : 2),
                  $sformatf("ALIGNWD step %0d moved lane 0 by %0d bits", step, moved - reference));
            reference = moved;
        end

        // A sample point in the unsafe region gives wrong words, a safe one
        // gives none.
        phy.ideal_eye = 0;
        phy.set_lane(0, 0, 0, 962.0);
        repeat (6) @(posedge clk);
        mismatches = 0;
        repeat (100) begin
            @(posedge clk);
            #6;
            if (lane_position(0) != reference) mismatches++;
        end
        check(mismatches == 0, $sformatf("%0d wrong words in the middle of the eye", mismatches));

        phy.set_lane(0, 0, 0, 1900.0);
        repeat (6) @(posedge clk);
        mismatches = 0;
        repeat (100) begin
            @(posedge clk);
            #6;
            if (lane_position(0) != reference) mismatches++;
        end
        check(mismatches > 10, $sformatf("only %0d of 100 words disturbed at a bit edge", mismatches));

        // Delay taps: 40 steps of 25 ps move the sample point one bit later
        // into the next bit, so the lane reads one bit earlier in the stream.
        phy.set_lane(0, 0, 0, 962.0);
        for (int step = 0; step < 77; step++) begin
            @(negedge clk) move[0] = 1;
            @(negedge clk) move[0] = 0;
        end
        repeat (6) @(posedge clk);
        #6;
        check(phy.lane_tap(0) == 77, $sformatf("tap %0d after 77 steps", phy.lane_tap(0)));
        check(lane_position(0) == reference - 1,
              $sformatf("after 77 taps lane 0 sits %0d bits from its start, expected -1", lane_position(0) - reference));
        @(negedge clk) loadn[0] = 0;
        @(negedge clk) loadn[0] = 1;
        check(phy.lane_tap(0) == 0, "LOADN did not return the tap to 0");
    endtask

    // SPI
    // A mode-0 slave sampled by a 90 MHz clock, as the register interface
    // describes, with a register file of 128 words.
    logic core_clk = 0;
    always #(1000.0 / 90.0 / 2.0) core_clk = ~core_clk;
    logic sck, cs_n, mosi, miso = 0;
    logic [15:0] slave_registers [128];
    bit slave_late = 0;                     // fault: shift MISO one SCK period late

    spi_master spi (.sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso));

    logic [2:0] sck_sync = 0, cs_sync = 3'b111;
    logic [1:0] mosi_sync = 0;
    logic [23:0] shift = 0;
    logic [15:0] read_word = 0;
    int count = 0;
    always @(posedge core_clk) begin
        sck_sync <= {sck_sync[1:0], sck};
        cs_sync <= {cs_sync[1:0], cs_n};
        mosi_sync <= {mosi_sync[0], mosi};
        if (cs_sync[1]) begin
            count <= 0;
            miso <= 0;
        end else begin
            if (sck_sync[1] && !sck_sync[2]) begin
                shift <= {shift[22:0], mosi_sync[1]};
                count <= count + 1;
                if (count == 7) read_word <= slave_registers[{shift[5:0], mosi_sync[1]}];
                if (count == 23 && !shift[22]) slave_registers[shift[21:15]] <= {shift[14:0], mosi_sync[1]};
            end
            if (!sck_sync[1] && sck_sync[2] && count >= 8 && count < 24)
                miso <= read_word[slave_late ? 24 - count : 23 - count];
        end
    end

    task automatic test_spi_protocol();
        logic [15:0] value;
        foreach (slave_registers[index]) slave_registers[index] = 16'(index * 3);
        #1000;
        spi.write(7'h21, 16'hA5C3);
        spi.read(7'h21, value);
        check(value == 16'hA5C3, $sformatf("read back %h after writing A5C3", value));
        spi.read(7'h05, value);
        check(value == 16'd15, $sformatf("register 05 reads %h", value));
        spi.write_cut(7'h21, 16'h1111, 23);
        spi.read(7'h21, value);
        check(value == 16'hA5C3, $sformatf("a cut-short write changed the register to %h", value));

        slave_late = 1;
        spi.read(7'h21, value);
        check(value != 16'hA5C3, "a slave one bit late was not noticed");
        slave_late = 0;

        check(spi.miso_idle_errors == 0, "miso high while cs_n high from a correct slave");
        force miso = 1'b1;
        #200;
        release miso;
        check(spi.miso_idle_errors > 0, "miso high while cs_n high not counted");
    endtask

    // RUN
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        case (test_name)
            "monitor_faults": test_monitor_faults();
            "word_model": test_word_model();
            "spi_protocol": test_spi_protocol();
            default: check(0, $sformatf("unknown test '%s'", test_name));
        endcase
        if (failures == 0) $display("PASS %s", test_name);
        else $display("FAIL %s: %s", test_name, failure_text);
        $finish;
    end

    initial begin
        #(5.0e6);
        check(0, "simulated time limit reached");
        $display("FAIL %s: %s", test_name, failure_text);
        $finish;
    end

endmodule
