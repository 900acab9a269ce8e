// Memory system on short frames: 1080p traffic, resets and losses in mid-burst, and size changes in mid-burst.
`timescale 1ns / 1ps

module tb_mem_system #(
    parameter int READ_LATENCY = 5
);

    localparam int BLANK_LINES = 24;
    localparam int LINE_TIME   = 1333;           // core clocks per input line
    localparam int FRAMES      = 6;

    // FRAME SIZE
    // WIDTH and HEIGHT as the registers drive them into the memory system,
    // and the display's copy of its own registers.
    int frame_width = 1920, frame_height = 16;
    int display_width_setting = 1920, display_height_setting = 16;

    // The display takes WIDTH and HEIGHT through a crossing of its own. A
    // case can set them apart from the memory system's, as when one crossing
    // runs ahead of the other.
    bit display_own_size = 0;
    int display_own_width = 0, display_own_height = 0;

    // CLOCKS
    // The display runs 0.5% fast, so its reads walk across every phase of
    // the input traffic within a few frames.
    logic core_clk = 0, mem_clk = 0, mem_clk_shifted = 0, disp_clk = 0;
    always #5.5556 core_clk = ~core_clk;
    always #3.75   mem_clk = ~mem_clk;
    always @(mem_clk) mem_clk_shifted <= #2.578125 mem_clk; // CLKOS at 123.75 degrees
    always #6.70   disp_clk = ~disp_clk;

    logic core_reset = 1, mem_reset = 1, disp_reset = 1;
    logic loss_hold = 0;

    // DUT
    logic        luma_wr_valid = 0, luma_wr_ready, luma_wr_last = 0, luma_wr_first = 0;
    logic [10:0] luma_wr_level;
    logic [31:0] luma_wr_data = 0;
    logic        prev_req_valid = 0, prev_req_ready;
    logic [10:0] prev_req_row = 0;
    logic        prev_rd_valid, prev_rd_ready = 0, prev_rd_last;
    logic [31:0] prev_rd_data;
    logic        mask_wr_valid = 0, mask_wr_ready, mask_wr_last = 0, mask_wr_first = 0;
    logic [31:0] mask_wr_data = 0;
    logic        warp_req_valid = 0, warp_req_ready;
    logic [10:0] warp_req_row = 0;
    logic        warp_rd_valid, warp_rd_ready = 0, warp_rd_last;
    logic [31:0] warp_rd_data;
    logic        event_valid = 0, event_ready, event_flag = 0;
    logic [3:0]  event_code = 0;
    logic [7:0]  event_frame = 0;
    logic        answer_valid, answer_ok;
    logic [3:0]  answer_code;
    logic [7:0]  answer_frame;
    logic        mem_ready;
    logic        skip_pulse, writer_drop_pulse, mask_complete_pulse;
    logic        disp_claim = 0, disp_claim_done, disp_claim_ok, disp_claim_valid, disp_claim_sized;
    logic [10:0] disp_claim_width = 0, disp_claim_height = 0;
    logic [7:0]  disp_claim_frame;
    logic        disp_rd_valid, disp_rd_ready = 0;
    logic [31:0] disp_rd_data;

    logic        lsd_clk, lsd_cke, lsd_cs_n, lsd_ras_n, lsd_cas_n, lsd_we_n;
    logic [1:0]  lsd_ba;
    logic [12:0] lsd_a;
    logic [3:0]  lsd_dqm;
    wire  [31:0] lsd_dq;
    logic        msd_clk, msd_cke, msd_cs_n, msd_ras_n, msd_cas_n, msd_we_n;
    logic [1:0]  msd_ba;
    logic [12:0] msd_a;
    logic [3:0]  msd_dqm;
    wire  [31:0] msd_dq;

    mem_system dut (
        .core_clk, .core_reset, .loss_hold,
        .luma_wr_valid, .luma_wr_ready, .luma_wr_data, .luma_wr_last, .luma_wr_first, .luma_wr_level,
        .prev_req_valid, .prev_req_ready, .prev_req_row,
        .prev_rd_valid, .prev_rd_ready, .prev_rd_data, .prev_rd_last,
        .mask_wr_valid, .mask_wr_ready, .mask_wr_data, .mask_wr_last, .mask_wr_first,
        .warp_req_valid, .warp_req_ready, .warp_req_row,
        .warp_rd_valid, .warp_rd_ready, .warp_rd_data, .warp_rd_last,
        .event_valid, .event_ready, .event_code, .event_frame, .event_flag,
        .answer_valid, .answer_code, .answer_ok, .answer_frame,
        .mem_ready, .mem_read_latency(3'(READ_LATENCY)), .width(11'(frame_width)),
        .height(11'(frame_height)),
        .skip_pulse, .writer_drop_pulse, .mask_complete_pulse,
        .mem_clk, .mem_clk_shifted, .mem_reset,
        .disp_clk, .disp_reset,
        .disp_claim, .disp_claim_width, .disp_claim_height,
        .disp_claim_done, .disp_claim_ok, .disp_claim_valid, .disp_claim_sized, .disp_claim_frame,
        .disp_rd_valid, .disp_rd_ready, .disp_rd_data, .disp_underflow(1'b0),
        .lsd_clk, .lsd_cke, .lsd_cs_n, .lsd_ras_n, .lsd_cas_n, .lsd_we_n, .lsd_ba, .lsd_a,
        .lsd_dqm, .lsd_dq,
        .msd_clk, .msd_cke, .msd_cs_n, .msd_ras_n, .msd_cas_n, .msd_we_n, .msd_ba, .msd_a,
        .msd_dqm, .msd_dq
    );

    // MEMORIES
    logic        lc_clk, lc_cke, lc_cs_n, lc_ras_n, lc_cas_n, lc_we_n;
    logic [1:0]  lc_ba;
    logic [12:0] lc_a;
    logic [3:0]  lc_dqm;
    wire  [31:0] lc_dq;
    logic        mc_clk, mc_cke, mc_cs_n, mc_ras_n, mc_cas_n, mc_we_n;
    logic [1:0]  mc_ba;
    logic [12:0] mc_a;
    logic [3:0]  mc_dqm;
    wire  [31:0] mc_dq;

    board_delay luma_board (
        .fpga_drive(dut.luma.pins.dq_drive[0]),
        .fpga_clk(lsd_clk), .fpga_cke(lsd_cke), .fpga_cs_n(lsd_cs_n), .fpga_ras_n(lsd_ras_n),
        .fpga_cas_n(lsd_cas_n), .fpga_we_n(lsd_we_n), .fpga_ba(lsd_ba), .fpga_a(lsd_a),
        .fpga_dqm(lsd_dqm), .fpga_dq(lsd_dq),
        .chip_clk(lc_clk), .chip_cke(lc_cke), .chip_cs_n(lc_cs_n), .chip_ras_n(lc_ras_n),
        .chip_cas_n(lc_cas_n), .chip_we_n(lc_we_n), .chip_ba(lc_ba), .chip_a(lc_a),
        .chip_dqm(lc_dqm), .chip_dq(lc_dq)
    );

    board_delay mask_board (
        .fpga_drive(dut.mask.pins.dq_drive[0]),
        .fpga_clk(msd_clk), .fpga_cke(msd_cke), .fpga_cs_n(msd_cs_n), .fpga_ras_n(msd_ras_n),
        .fpga_cas_n(msd_cas_n), .fpga_we_n(msd_we_n), .fpga_ba(msd_ba), .fpga_a(msd_a),
        .fpga_dqm(msd_dqm), .fpga_dq(msd_dq),
        .chip_clk(mc_clk), .chip_cke(mc_cke), .chip_cs_n(mc_cs_n), .chip_ras_n(mc_ras_n),
        .chip_cas_n(mc_cas_n), .chip_we_n(mc_we_n), .chip_ba(mc_ba), .chip_a(mc_a),
        .chip_dqm(mc_dqm), .chip_dq(mc_dq)
    );

    sdram_model #(.NAME("luma")) luma_chip (
        .clk(lc_clk), .cke(lc_cke), .cs_n(lc_cs_n), .ras_n(lc_ras_n), .cas_n(lc_cas_n),
        .we_n(lc_we_n), .ba(lc_ba), .a(lc_a), .dqm(lc_dqm), .dq(lc_dq)
    );

    sdram_model #(.NAME("mask")) mask_chip (
        .clk(mc_clk), .cke(mc_cke), .cs_n(mc_cs_n), .ras_n(mc_ras_n), .cas_n(mc_cas_n),
        .we_n(mc_we_n), .ba(mc_ba), .a(mc_a), .dqm(mc_dqm), .dq(mc_dq)
    );

    sdram_checker #(.NAME("luma")) luma_rules (
        .clk(lc_clk), .cke(lc_cke), .cs_n(lc_cs_n), .ras_n(lc_ras_n), .cas_n(lc_cas_n),
        .we_n(lc_we_n), .ba(lc_ba), .a(lc_a), .dqm(lc_dqm)
    );

    sdram_checker #(.NAME("mask")) mask_rules (
        .clk(mc_clk), .cke(mc_cke), .cs_n(mc_cs_n), .ras_n(mc_ras_n), .cas_n(mc_cas_n),
        .we_n(mc_we_n), .ba(mc_ba), .a(mc_a), .dqm(mc_dqm)
    );

    // RESULTS
    int errors = 0;
    int luma_checked = 0, mask_checked = 0, display_checked = 0;
    int underflows = 0;
    int display_frames = 0;
    int min_display_level = 1 << 20;
    bit abort = 0;
    bit summing_up = 0;         // every failure of the final checks is printed

    task automatic fail(input string message);
        errors++;
        if (errors <= 20 || summing_up)
            $display("FAIL %0t: %s", $time, message);
    endtask

    function automatic logic [31:0] luma_word(input int frame, input int row, input int index);
        return {8'(frame), 8'(row), 16'(index)} ^ 32'h5A00_0000;
    endfunction

    function automatic logic [31:0] mask_word(input int frame, input int row, input int index);
        return {8'(frame), 8'(row), 16'(index)} ^ 32'h00C3_0000;
    endfunction

    // Size at each mask BEGIN, by frame number
    int mask_width_of [int];
    int mask_height_of [int];

    // EVENTS
    // The testbench drives and samples at the falling edge only. A transfer
    // whose valid and ready are both seen there happens at the next rising
    // edge.
    task automatic send_event(input logic [3:0] code, input int frame, input bit flag);
        @(negedge core_clk);
        event_valid = 1;
        event_code  = code;
        event_frame = 8'(frame);
        event_flag  = flag;
        while (!event_ready && !abort) @(negedge core_clk);
        @(negedge core_clk);
        event_valid = 0;
    endtask

    task automatic ask(input logic [3:0] code, input int frame, output bit ok);
        int waited = 0;
        send_event(code, frame, 0);
        ok = 0;
        while (!(answer_valid && answer_code == code) && waited < 5000 && !abort) begin
            @(negedge core_clk);
            waited++;
        end
        if (abort)
            return;
        if (waited >= 5000)
            fail($sformatf("no answer to event %0d", code));
        else begin
            ok = answer_ok;
            if (answer_frame != 8'(frame) && answer_ok)
                fail($sformatf("answer to event %0d names frame %0d", code, answer_frame));
            if (code == 5 && ok) begin
                mask_width_of[frame & 255] = frame_width;
                mask_height_of[frame & 255] = frame_height;
            end
        end
    endtask

    // CORE STREAMS
    // Luma words come every second core clock and mask words every fourth,
    // each row inside one input line time.
    task automatic write_rows(input bit luma, input int frame, input int first_line);
        int words = luma ? frame_width / 4 : frame_width / 8;
        int rows = frame_height;
        int step = luma ? 2 : 4;
        repeat (first_line * LINE_TIME) @(negedge core_clk);
        for (int row = 0; row < rows && !abort; row++) begin
            int spent = 0;
            for (int i = 0; i < words && !abort; i++) begin
                if (luma) begin
                    luma_wr_valid = 1;
                    luma_wr_data  = luma_word(frame, row, i);
                    luma_wr_last  = (i == words - 1);
                    luma_wr_first = (row == 0 && i == 0);
                    while (!luma_wr_ready && !abort) begin @(negedge core_clk); spent++; end
                end else begin
                    mask_wr_valid = 1;
                    mask_wr_data  = mask_word(frame, row, i);
                    mask_wr_last  = (i == words - 1);
                    mask_wr_first = (row == 0 && i == 0);
                    while (!mask_wr_ready && !abort) begin @(negedge core_clk); spent++; end
                end
                @(negedge core_clk);
                spent++;
                luma_wr_valid = 0;
                mask_wr_valid = 0;
                repeat (step - 1) begin @(negedge core_clk); spent++; end
            end
            if (spent > LINE_TIME)
                fail($sformatf("%s row %0d took %0d core clocks", luma ? "luma" : "mask", row, spent));
            else
                repeat (LINE_TIME - spent) @(negedge core_clk);
        end
    endtask

    task automatic read_rows(input bit luma, input int frame, input int first_line);
        int words = luma ? frame_width / 4 : frame_width / 8;
        int rows = frame_height;
        repeat (first_line * LINE_TIME) @(negedge core_clk);
        for (int row = 0; row < rows && !abort; row++) begin
            int spent = 0;
            int got = 0;
            if (luma) begin
                prev_req_valid = 1;
                prev_req_row   = 11'(row);
                while (!prev_req_ready && !abort) begin @(negedge core_clk); spent++; end
                @(negedge core_clk);
                prev_req_valid = 0;
                prev_rd_ready  = 1;
            end else begin
                warp_req_valid = 1;
                warp_req_row   = 11'(row);
                while (!warp_req_ready && !abort) begin @(negedge core_clk); spent++; end
                @(negedge core_clk);
                warp_req_valid = 0;
                warp_rd_ready  = 1;
            end
            while (got < words && spent < 2 * LINE_TIME && !abort) begin
                if (luma && prev_rd_valid) begin
                    if (prev_rd_data !== luma_word(frame, row, got) || prev_rd_last !== (got == words - 1))
                        fail($sformatf("luma frame %0d row %0d word %0d read %h", frame, row, got, prev_rd_data));
                    got++;
                    luma_checked++;
                end
                if (!luma && warp_rd_valid) begin
                    if (warp_rd_data !== mask_word(frame, row, got) || warp_rd_last !== (got == words - 1))
                        fail($sformatf("mask frame %0d row %0d word %0d read %h", frame, row, got, warp_rd_data));
                    got++;
                    mask_checked++;
                end
                // the last word leaves at the next rising edge
                if (got < words) begin
                    @(negedge core_clk);
                    spent++;
                end
            end
            @(negedge core_clk);
            spent++;
            if (luma)
                prev_rd_ready = 0;
            else
                warp_rd_ready = 0;
            if (abort)
                return;
            if (got < words)
                fail($sformatf("%s row %0d of frame %0d: %0d words in two line times", luma ? "luma" : "mask", row, frame, got));
            if (spent < LINE_TIME)
                repeat (LINE_TIME - spent) @(negedge core_clk);
        end
    endtask

    // One input frame: buffers claimed, then all four streams at once.
    task automatic run_frame(input int frame, input bit previous);
        bit ok, prev_ok = 0, warp_ok = 0;
        ask(1, frame, ok);                       // LUMA_BEGIN
        if (!ok && !abort) fail("no luma buffer");
        ask(5, frame, ok);                       // MASK_BEGIN
        if (!ok && !abort) fail("no mask buffer");
        if (previous) begin
            ask(3, frame - 1, prev_ok);          // PREV_OPEN
            ask(7, frame - 1, warp_ok);          // WARP_OPEN
            if ((!prev_ok || !warp_ok) && !abort) fail("previous frame not opened");
        end
        fork
            write_rows(1, frame, 0);
            write_rows(0, frame, 3);
            if (prev_ok) read_rows(1, frame - 1, 1);
            if (warp_ok) read_rows(0, frame - 1, 2);
        join
        if (abort)
            return;
        send_event(2, frame, 1);                 // LUMA_END
        send_event(6, frame, 1);                 // MASK_END
        if (prev_ok) send_event(4, frame - 1, 0);
        if (warp_ok) send_event(8, frame - 1, 0);
    endtask

    // DISPLAY
    // 1100 clocks a line, one mask word every four active clocks. Each frame
    // takes its size from the display registers and WIDTH and HEIGHT at its
    // frame start, and claims with that WIDTH and HEIGHT. It reads nothing
    // unless its size matches WIDTH and HEIGHT and the answer is sized.
    int  disp_line = 0, disp_clock = 0;
    int  display_width = 1920, display_height = 16;
    bit  display_match = 1;
    int  taken_width, taken_height;
    int  claim_answers = 0;
    int  heard_claim = 0;       // display_claims at the last answer
    bit  heard_ok, heard_valid, heard_sized;
    int  heard_frame;
    int  heard_checked = 0;     // display_checked at the last answer
    int  fetched_words = 0;     // display FIFO words since the last restart
    int  fetched_at_claim = 0;
    int  checked_at_claim = 0;
    bit  shown = 0;
    int  shown_frame = 0;
    int  claim_wait = -1;
    int  display_claims = 0;
    bit  memory_lost = 0;       // a memory reset is a loss for the display too
    int  cut_claim = -1;        // the one display frame that may end in an underflow
    int  cut_line = -1;
    int  cut_frame_words = 0;   // words checked in that frame
    int  display_checked_at [int];
    int  display_mismatches = 0;

    always @(negedge disp_clk) begin
        int next_line;
        disp_claim <= 0;
        disp_rd_ready <= 0;
        if (disp_reset) begin
            disp_line <= display_height;
            disp_clock <= 0;
            shown <= 0;
            claim_wait <= -1;
            // the first frame after reset claims at once, with the size as it stands
            taken_width = display_own_size ? display_own_width : frame_width;
            taken_height = display_own_size ? display_own_height : frame_height;
            disp_claim_width <= 11'(taken_width);
            disp_claim_height <= 11'(taken_height);
        end else begin
            if (memory_lost) begin
                shown <= 0;
                memory_lost <= 0;
            end
            if (disp_clock == 1099) begin
                disp_clock <= 0;
                next_line = (disp_line == display_height + BLANK_LINES - 1) ? 0 : disp_line + 1;
                if (next_line == display_height) begin
                    taken_width = display_own_size ? display_own_width : frame_width;
                    taken_height = display_own_size ? display_own_height : frame_height;
                    display_width <= display_width_setting;
                    display_height <= display_height_setting;
                    display_match <= display_width_setting == taken_width && display_height_setting == taken_height;
                    disp_claim_width <= 11'(taken_width);
                    disp_claim_height <= 11'(taken_height);
                    disp_line <= display_height_setting;
                end else
                    disp_line <= next_line;
            end else
                disp_clock <= disp_clock + 1;

            if (disp_line == display_height && disp_clock == 0) begin
                disp_claim <= 1;
                claim_wait <= 0;
                shown <= 0;
                display_claims++;
                fetched_at_claim = fetched_words;
                checked_at_claim = display_checked;
            end else if (claim_wait >= 0) begin
                claim_wait <= claim_wait + 1;
                if (disp_claim_done) begin
                    claim_wait <= -1;
                    shown <= disp_claim_ok && disp_claim_valid && disp_claim_sized && display_match;
                    shown_frame <= disp_claim_frame;
                    if (disp_claim_ok) display_frames++;
                    claim_answers++;
                    heard_claim = display_claims;
                    heard_ok = disp_claim_ok;
                    heard_valid = disp_claim_valid;
                    heard_sized = disp_claim_sized;
                    heard_frame = int'(disp_claim_frame);
                    heard_checked = display_checked;
                    if (disp_claim_ok && !mask_width_of.exists(heard_frame))
                        fail($sformatf("claim answered with frame %0d, which no mask BEGIN started", heard_frame));
                    else if (disp_claim_ok && disp_claim_sized !== (mask_width_of[heard_frame] / 8 == taken_width / 8
                                                                    && mask_height_of[heard_frame] == taken_height))
                        fail($sformatf("claim of %0d x %0d answered sized %b with frame %0d, begun at %0d x %0d",
                                       taken_width, taken_height, disp_claim_sized, heard_frame,
                                       mask_width_of[heard_frame], mask_height_of[heard_frame]));
                end else if (claim_wait > 64) begin
                    fail("claim not answered within 64 display clocks");
                    claim_wait <= -1;
                end
            end

            if (shown && disp_line < display_height && disp_clock < display_width / 2 && disp_clock % 4 == 0) begin
                if (disp_clock == 0 && int'(dut.display_fifo.rd_level) < min_display_level)
                    min_display_level = int'(dut.display_fifo.rd_level);
                disp_rd_ready <= 1;
                if (!disp_rd_valid && display_claims == cut_claim) begin
                    // the rest of the frame goes out all-clear
                    shown <= 0;
                    cut_line = disp_line;
                end else if (!disp_rd_valid) begin
                    underflows++;
                    fail($sformatf("display underflow, line %0d clock %0d", disp_line, disp_clock));
                end else if (disp_rd_data !== mask_word(shown_frame, disp_line, disp_clock / 4)) begin
                    display_mismatches++;
                    if (display_mismatches <= 4)
                        fail($sformatf("display frame %0d line %0d word %0d read %h", shown_frame,
                                       disp_line, disp_clock / 4, disp_rd_data));
                    else
                        errors++;
                end else begin
                    display_checked++;
                    if (display_claims == cut_claim)
                        cut_frame_words++;
                    if (!display_checked_at.exists(display_width))
                        display_checked_at[display_width] = 0;
                    display_checked_at[display_width]++;
                end
            end
        end
    end

    always @(posedge mem_clk)
        if (dut.display_restart)
            fetched_words = 0;
        else if (dut.display_push_valid && dut.display_fifo_ready)
            fetched_words++;

    // MANAGER PULSES
    // Every skip and writer drop of the buffer managers must reach the core
    // as exactly one pulse.
    int skips_mem = 0, drops_mem = 0, skips_core = 0, drops_core = 0;

    always @(posedge mem_clk) begin
        skips_mem += int'(dut.mask_buffers.skip_pulse);
        drops_mem += int'(dut.luma_buffers.drop_pulse) + int'(dut.mask_buffers.drop_pulse);
    end

    always @(posedge core_clk) begin
        skips_core += int'(skip_pulse);
        drops_core += int'(writer_drop_pulse);
    end

    // LOSS IN MID-ROW
    // A loss cuts a luma row and a mask row short. The core then sends LOSS
    // and holds loss_hold as its link monitor does, and the next frame must
    // be stored from its first word.
    task automatic cut_frame(input int frame);
        bit ok;
        ask(1, frame, ok);                       // LUMA_BEGIN
        ask(5, frame, ok);                       // MASK_BEGIN
        fork
            begin
                for (int i = 0; i < 150; i++) begin
                    luma_wr_valid = 1;
                    luma_wr_data  = luma_word(frame, 0, i);
                    luma_wr_first = (i == 0);
                    while (!luma_wr_ready) @(negedge core_clk);
                    @(negedge core_clk);
                end
                luma_wr_valid = 0;
            end
            begin
                for (int i = 0; i < 60; i++) begin
                    mask_wr_valid = 1;
                    mask_wr_data  = mask_word(frame, 0, i);
                    mask_wr_first = (i == 0);
                    while (!mask_wr_ready) @(negedge core_clk);
                    @(negedge core_clk);
                end
                mask_wr_valid = 0;
            end
        join
        loss_hold = 1;
        send_event(9, 0, 0);                     // LOSS
        repeat (4096) @(negedge core_clk);
        loss_hold = 0;
    endtask

    // A mask frame is begun while the display, the warp and the newest mask
    // hold all three buffers, so the writer must be refused.
    task automatic force_writer_drop(input int frame);
        bit ok;
        ask(5, frame, ok);                       // MASK_BEGIN
        write_rows(0, frame, 0);
        send_event(6, frame, 1);                 // MASK_END
        ask(7, frame, ok);                       // WARP_OPEN, kept open
        if (!ok) fail("warp could not open the newest mask");
        @(posedge disp_claim_done);
        ask(5, frame + 1, ok);
        write_rows(0, frame + 1, 0);
        send_event(6, frame + 1, 1);
        @(posedge disp_claim_done);
        ask(5, frame + 2, ok);
        write_rows(0, frame + 2, 0);
        send_event(6, frame + 2, 1);
        ask(5, frame + 3, ok);
        if (ok) fail("a mask writer got a buffer while all three were held");
        send_event(8, frame, 0);                 // WARP_CLOSE
    endtask

    // PINS IN RESET
    // Each channel's pins are checked against the reset copy that its pin
    // registers receive, which also covers power-up, where the copies have no
    // asserting edge at time 0 and rise at the first clock. A second check
    // fails if a copy is low while mem_reset is high, so a late copy is
    // caught. Resets are sampled 1 ps before each rising edge, because a copy
    // that rises in the time step of the edge is not seen until the next one.
    logic luma_reset_before = 0, mask_reset_before = 0;
    bit   luma_reset_at_edge = 0, mask_reset_at_edge = 0;
    int   luma_reset_samples = 0, mask_reset_samples = 0;

    always @(dut.luma.pins.reset) luma_reset_before <= #0.001 dut.luma.pins.reset;
    always @(dut.mask.pins.reset) mask_reset_before <= #0.001 dut.mask.pins.reset;

    always @(posedge mem_clk) begin
        luma_reset_at_edge <= luma_reset_before;
        mask_reset_at_edge <= mask_reset_before;
    end

    always @(negedge mem_clk) begin
        if (mem_reset && (dut.luma.pins.reset !== 1 || dut.mask.pins.reset !== 1))
            fail("mem_reset high but a channel's reset copy low");
        if (luma_reset_at_edge) begin
            luma_reset_samples++;
            if (lsd_cs_n !== 1 || lsd_dqm !== 4'hF || lsd_cke !== 1 || dut.luma.pins.dq_drive !== 0)
                fail($sformatf("luma SDRAM pins not at NOP with DQM high and DQ released during reset (CS_n %b, CKE %b, DQM %h)",
                               lsd_cs_n, lsd_cke, lsd_dqm));
        end
        if (mask_reset_at_edge) begin
            mask_reset_samples++;
            if (msd_cs_n !== 1 || msd_dqm !== 4'hF || msd_cke !== 1 || dut.mask.pins.dq_drive !== 0)
                fail($sformatf("mask SDRAM pins not at NOP with DQM high and DQ released during reset (CS_n %b, CKE %b, DQM %h)",
                               msd_cs_n, msd_cke, msd_dqm));
        end
    end

    // TRAFFIC AND RESET
    task automatic traffic_and_reset();
        bit ok;
        int luma_samples_before, mask_samples_before;
        int luma_words = frame_width / 4, mask_words = frame_width / 8;

        for (int frame = 1; frame <= FRAMES; frame++) begin
            run_frame(frame, frame > 1);
            repeat (BLANK_LINES * LINE_TIME / 2) @(posedge core_clk);
        end

        // MEMORY RESET IN MID-BURST
        // Reset while the luma channel is inside a write burst, with the
        // core streams running.
        fork
            run_frame(FRAMES + 1, 1);
            begin
                wait (dut.luma.sequencer.state == 4'd8
                      && dut.luma.sequencer.writing && dut.luma.sequencer.word > 100);
                @(posedge mem_clk);
                mem_reset <= 1;
                luma_samples_before = luma_reset_samples;
                mask_samples_before = mask_reset_samples;
                memory_lost = 1;
                luma_rules.restart();
                mask_rules.restart();
                $display("memory reset in a write burst at %0t", $time);
                repeat (20) @(posedge mem_clk);
                if (mem_ready)
                    fail("mem_ready still high in a memory reset");
                abort = 1;
                mem_reset <= 0;
            end
        join
        @(negedge core_clk);
        luma_wr_valid = 0; mask_wr_valid = 0;
        prev_req_valid = 0; warp_req_valid = 0;
        prev_rd_ready = 0; warp_rd_ready = 0;
        event_valid = 0;
        repeat (10) @(negedge core_clk);
        abort = 0;

        wait (mem_ready);
        $display("memories ready again at %0t", $time);

        // after the reset every buffer is free and invalid
        ask(3, FRAMES + 1, ok);
        if (ok) fail("a luma buffer survived the memory reset");
        send_event(9, 0, 0);                     // LOSS, as the core would
        for (int frame = FRAMES + 2; frame <= FRAMES + 4; frame++) begin
            run_frame(frame, frame > FRAMES + 2);
            repeat (BLANK_LINES * LINE_TIME / 2) @(posedge core_clk);
        end
        cut_frame(FRAMES + 5);
        for (int frame = FRAMES + 6; frame <= FRAMES + 7; frame++) begin
            run_frame(frame, frame > FRAMES + 6);
            repeat (BLANK_LINES * LINE_TIME / 2) @(posedge core_clk);
        end
        force_writer_drop(FRAMES + 8);
        repeat (2 * (frame_height + BLANK_LINES) * LINE_TIME) @(posedge core_clk);

        if (skips_core != skips_mem || drops_core != drops_mem)
            fail($sformatf("core saw %0d skips and %0d writer drops, the managers made %0d and %0d",
                           skips_core, drops_core, skips_mem, drops_mem));
        if (skips_mem == 0 || drops_mem == 0)
            fail($sformatf("no skip or no writer drop to count (%0d, %0d)", skips_mem, drops_mem));

        // mem_reset is seen at 20 rising edges
        if (luma_reset_samples - luma_samples_before < 20 || mask_reset_samples - mask_samples_before < 20)
            fail($sformatf("pins checked at %0d and %0d falling edges of a 20-clock reset",
                           luma_reset_samples - luma_samples_before, mask_reset_samples - mask_samples_before));
        errors += luma_rules.errors + mask_rules.errors;
        errors += luma_chip.final_check() + mask_chip.final_check();
        check_burst_lengths("luma", luma_rules.burst_length, luma_words, luma_words);
        check_burst_lengths("mask", mask_rules.burst_length, mask_words, mask_words);
        if (luma_rules.initializations != 2 || mask_rules.initializations != 2)
            fail("each memory must be initialized twice");
        if (luma_checked < 5 * frame_height * luma_words || mask_checked < 5 * frame_height * mask_words)
            fail($sformatf("too few words checked: %0d luma, %0d mask", luma_checked, mask_checked));
        if (display_checked < 4 * frame_height * mask_words)
            fail($sformatf("too few display words checked: %0d", display_checked));

        $display("luma words %0d, mask words %0d, display words %0d in %0d frames, underflows %0d",
                 luma_checked, mask_checked, display_checked, display_frames, underflows);
        $display("refreshes %0d and %0d, longest gap %0d and %0d clocks, display FIFO at line start at least %0d words",
                 luma_rules.refreshes, mask_rules.refreshes, luma_rules.longest_refresh_gap,
                 mask_rules.longest_refresh_gap, min_display_level);
        $display("skips %0d, writer drops %0d, both seen in the core", skips_mem, drops_mem);
        $display("pins checked in reset at %0d and %0d falling edges", luma_reset_samples, mask_reset_samples);
    endtask

    // SIZE CHANGE IN MID-BURST
    // A RELOCK raises the loss hold, and WIDTH and HEIGHT follow the
    // registers from the next core clock. Here the change is made just after
    // the grant of one kind of burst, and that burst must still end with the
    // length it began with. The LOSS event is held back until the burst has
    // ended, so that every word it reads reaches its FIFO.
    string   change_kind = "";
    bit      grow = 0;
    bit      changed = 0;
    int      old_width, old_height, new_width, new_height;
    int      change_burst = -1;         // entry of the burst in its channel's log
    bit      change_on_mask = 0;
    realtime change_time = -1.0;
    int      change_delay = -1;         // memory clocks from the grant to the change
    int      display_grants = 0;        // display bursts since the frame was claimed

    function automatic bit burst_granted(input string kind);
        case (kind)
            "luma_write": return dut.luma.sequencer.grant[1];
            "prev_read":  return dut.luma.sequencer.grant[0];
            "mask_write": return dut.mask.sequencer.grant[1];
            "warp_read":  return dut.mask.sequencer.grant[2];
            "display":    return dut.mask.sequencer.grant[0] && shown && display_grants >= 2;
            default:      return 0;
        endcase
    endfunction

    always @(negedge mem_clk)
        if (!shown)
            display_grants = 0;
        else if (dut.mask.sequencer.grant[0])
            display_grants++;

    // The new size reaches the memory domain 5 to 20 clocks after the core
    // drives it, depending on the phase of the settings handshake. A shrink
    // waits a little after the grant, so that the change lands past the new
    // row length.
    task automatic change_in_burst();
        do @(negedge mem_clk); while (!burst_granted(change_kind));
        change_on_mask = !(change_kind == "luma_write" || change_kind == "prev_read");
        change_burst = change_on_mask ? mask_rules.burst_length.size() : luma_rules.burst_length.size();
        cut_claim = display_claims;
        if (change_delay < 0)
            change_delay = grow ? 0 : change_on_mask ? 4 : 16;
        repeat (change_delay) @(negedge mem_clk);
        @(negedge core_clk);
        loss_hold = 1;
        abort = 1;
        @(negedge core_clk);
        frame_width = new_width;
        frame_height = new_height;
        change_time = $realtime;
        changed = 1;
        $display("%s burst granted, size %0d x %0d from %0t", change_kind, new_width, new_height, $time);
    endtask

    // READ FIFO WORDS
    // Words sent to each read FIFO are counted per row, up to the word that
    // carries the row-end flag. The count starts again when the loss hold
    // ends, because a LOSS may cut a row.
    int prev_row_words = 0, warp_row_words = 0;
    int prev_row_most = 0, warp_row_most = 0;
    int changed_row_words = -1;         // the first row to end after the change, on its FIFO

    always @(negedge mem_clk) begin
        if (dut.prev_read_fifo.wr_valid) begin
            prev_row_words++;
            if (dut.prev_read_fifo.wr_data[32]) begin
                if (prev_row_words > prev_row_most) prev_row_most = prev_row_words;
                if (changed && change_kind == "prev_read" && changed_row_words < 0)
                    changed_row_words = prev_row_words;
                prev_row_words = 0;
            end
        end
        if (dut.warp_read_fifo.wr_valid) begin
            warp_row_words++;
            if (dut.warp_read_fifo.wr_data[32]) begin
                if (warp_row_words > warp_row_most) warp_row_most = warp_row_words;
                if (changed && change_kind == "warp_read" && changed_row_words < 0)
                    changed_row_words = warp_row_words;
                warp_row_words = 0;
            end
        end
    end

    // Every burst in a channel's log must have one of the two row lengths.
    task automatic check_burst_lengths(input string channel, input int lengths [$], input int first, input int second);
        int wrong = 0;
        foreach (lengths[index])
            if (lengths[index] >= 0 && lengths[index] != first && lengths[index] != second) begin
                wrong++;
                if (wrong <= 4)
                    fail($sformatf("%s burst %0d of %0d words, rows are %0d or %0d words", channel, index,
                                   lengths[index], first, second));
            end
        if (wrong > 4)
            fail($sformatf("%0d %s bursts in all with a length that is no row length", wrong, channel));
    endtask

    task automatic size_change();
        int frame = 1;
        int old_words, waited, change_word, burst_words_seen, luma_before, mask_before, wider;
        realtime access_time;

        // OLD SIZE
        // A stored frame, then frames with all five streams until the chosen
        // burst is granted.
        run_frame(frame, 0);
        repeat (BLANK_LINES * LINE_TIME / 2) @(posedge core_clk);
        fork
            change_in_burst();
        join_none
        while (!changed && frame < 4) begin
            frame++;
            run_frame(frame, 1);
            if (!changed)
                repeat (BLANK_LINES * LINE_TIME / 2) @(posedge core_clk);
        end
        if (!changed) begin
            disable fork;
            fail($sformatf("no %s burst granted in three frames", change_kind));
            return;
        end

        // LOSS HOLD
        // The core stops its streams and drains both read FIFOs while the
        // hold lasts. The display registers are written for the new size
        // once the LOSS has gone.
        wait (frame_width == new_width);
        old_words = change_on_mask ? old_width / 8 : old_width / 4;
        @(negedge core_clk);
        luma_wr_valid = 0; mask_wr_valid = 0;
        prev_req_valid = 0; warp_req_valid = 0;
        event_valid = 0;
        prev_rd_ready = 1; warp_rd_ready = 1;
        abort = 0;

        waited = 0;
        while (waited < 4000 && (change_on_mask ? mask_rules.burst_length.size() <= change_burst
                                                     || mask_rules.burst_length[change_burst] < 0
                                                   : luma_rules.burst_length.size() <= change_burst
                                                     || luma_rules.burst_length[change_burst] < 0)) begin
            @(negedge mem_clk);
            waited++;
        end
        repeat (64) @(negedge mem_clk);
        send_event(9, 0, 0);                     // LOSS
        display_width_setting = new_width;
        display_height_setting = new_height;
        while ($realtime - change_time < 4096 * 11.1112) @(negedge core_clk);
        loss_hold = 0;
        prev_rd_ready = 0; warp_rd_ready = 0;
        if (prev_row_words > prev_row_most) prev_row_most = prev_row_words;
        if (warp_row_words > warp_row_most) warp_row_most = warp_row_words;
        prev_row_words = 0;
        warp_row_words = 0;

        // NEW SIZE
        luma_before = luma_checked;
        mask_before = mask_checked;
        frame++;
        run_frame(frame, 0);
        repeat (BLANK_LINES * LINE_TIME / 2) @(posedge core_clk);
        frame++;
        run_frame(frame, 1);
        waited = 0;
        while ((!display_checked_at.exists(new_width)
                || display_checked_at[new_width] < new_height * new_width / 8)
               && waited < 3 * (new_height + BLANK_LINES) * LINE_TIME) begin
            @(negedge core_clk);
            waited++;
        end

        // RESULTS
        summing_up = 1;
        errors += luma_rules.errors + mask_rules.errors;
        errors += luma_chip.final_check() + mask_chip.final_check();

        burst_words_seen = change_on_mask ? mask_rules.burst_length[change_burst]
                                          : luma_rules.burst_length[change_burst];
        access_time = change_on_mask ? mask_rules.burst_access_time[change_burst]
                                     : luma_rules.burst_access_time[change_burst];
        change_word = int'((change_time - access_time) / 7.5);
        $display("%s burst began with %0d words and ended after %0d, the size changed at word %0d",
                 change_kind, old_words, burst_words_seen, change_word);
        if (burst_words_seen < 0)
            fail($sformatf("the %s burst granted at the change never ended", change_kind));
        else if (burst_words_seen != old_words)
            fail($sformatf("%s burst began with %0d words and ended after %0d", change_kind, old_words,
                           burst_words_seen));
        // The change must come at least 12 clocks before the last word of
        // the burst, so that it can cross while the burst runs.
        if (access_time < 0 || change_word > old_words - 12)
            fail($sformatf("the size changed at word %0d of a %0d-word %s burst, too late to decide", change_word,
                           old_words, change_kind));

        check_burst_lengths("luma", luma_rules.burst_length, old_width / 4, new_width / 4);
        check_burst_lengths("mask", mask_rules.burst_length, old_width / 8, new_width / 8);

        wider = old_width > new_width ? old_width : new_width;
        $display("longest rows sent to the read FIFOs: %0d previous, %0d warp words", prev_row_most, warp_row_most);
        if (prev_row_most > wider / 4 || warp_row_most > wider / 8)
            fail($sformatf("a read FIFO got a row of %0d previous or %0d warp words, rows are at most %0d and %0d",
                           prev_row_most, warp_row_most, wider / 4, wider / 8));
        if ((change_kind == "prev_read" || change_kind == "warp_read") && changed_row_words != old_words)
            fail($sformatf("the %s row in flight at the change sent %0d words to its FIFO, the row has %0d",
                           change_kind, changed_row_words, old_words));

        if (cut_line >= 0)
            $display("display frame in progress at the change: %0d words checked, all-clear from line %0d", cut_frame_words,
                     cut_line);
        else
            $display("display frame in progress at the change: %0d words checked", cut_frame_words);
        if (change_kind == "display" && cut_frame_words == 0)
            fail("no word of the display frame in progress was checked");
        if (display_mismatches > 0)
            fail($sformatf("%0d display words differ from the claimed mask", display_mismatches));

        if (luma_checked - luma_before < new_height * new_width / 4 || mask_checked - mask_before < new_height * new_width / 8)
            fail($sformatf("new size: %0d luma and %0d warp words read back, a frame has %0d and %0d",
                           luma_checked - luma_before, mask_checked - mask_before, new_height * new_width / 4,
                           new_height * new_width / 8));
        if (!display_checked_at.exists(new_width) || display_checked_at[new_width] < new_height * new_width / 8)
            fail($sformatf("new size: %0d display words checked, a frame has %0d",
                           display_checked_at.exists(new_width) ? display_checked_at[new_width] : 0,
                           new_height * new_width / 8));
        $display("refreshes %0d and %0d, longest gap %0d and %0d clocks", luma_rules.refreshes, mask_rules.refreshes,
                 luma_rules.longest_refresh_gap, mask_rules.longest_refresh_gap);
    endtask

    // CLAIM SIZES
    // Sizes A and B differ in both the row length and the row count. The
    // display timing follows each claim's size, so a sized answer is read in
    // full, and the FIFO is loaded with the buffer's written size either way.
    localparam int SIZE_A_WIDTH = 256, SIZE_A_HEIGHT = 16;
    localparam int SIZE_B_WIDTH = 64,  SIZE_B_HEIGHT = 24;

    task automatic claim_with(input int width, input int height, input bit ok, input int frame, input bit sized);
        int first, written, waited;
        string name;
        name = $sformatf("claim of %0d x %0d", width, height);
        display_own_size = 1;
        display_own_width = width;
        display_own_height = height;
        display_width_setting = width;
        display_height_setting = height;

        // the first answer to a claim made at this size
        first = display_claims;
        waited = 0;
        while (!(claim_answers > 0 && heard_claim > first && taken_width == width && taken_height == height)
               && waited < 4 * (SIZE_B_HEIGHT + BLANK_LINES) * LINE_TIME) begin
            @(negedge core_clk);
            waited++;
        end
        if (heard_claim <= first) begin
            fail($sformatf("%s not answered", name));
            return;
        end
        if (heard_ok !== ok || heard_valid !== ok || (ok && heard_frame != frame) || heard_sized !== sized)
            fail($sformatf("%s answered ok %b valid %b sized %b frame %0d, expected ok %b valid %b sized %b frame %0d",
                           name, heard_ok, heard_valid, heard_sized, heard_frame, ok, ok, sized, frame));

        // the rest of the display frame
        while (display_claims == heard_claim) @(negedge core_clk);
        written = ok ? mask_width_of[frame] / 8 * mask_height_of[frame] : 0;
        if (fetched_at_claim != written)
            fail($sformatf("%s loaded %0d words into the display FIFO, the buffer has %0d", name, fetched_at_claim,
                           written));
        if (checked_at_claim - heard_checked != (sized ? written : 0))
            fail($sformatf("%s: %0d words read and checked, expected %0d", name, checked_at_claim - heard_checked,
                           sized ? written : 0));
        $display("%s: ok %b valid %b sized %b frame %0d, %0d words loaded, %0d read", name, heard_ok, heard_valid,
                 heard_sized, heard_frame, fetched_at_claim, checked_at_claim - heard_checked);
    endtask

    task automatic mask_frame(input int frame);
        bit ok;
        ask(5, frame, ok);                       // MASK_BEGIN
        if (!ok) fail("no mask buffer");
        write_rows(0, frame, 0);
        send_event(6, frame, 1);                 // MASK_END
    endtask

    task automatic claim_sizes();
        bit ok;

        // BUFFER AT A
        mask_frame(1);
        claim_with(SIZE_A_WIDTH, SIZE_A_HEIGHT, 1, 1, 1);

        // SETTINGS B, NO LOSS
        frame_width = SIZE_B_WIDTH;
        frame_height = SIZE_B_HEIGHT;
        claim_with(SIZE_B_WIDTH, SIZE_B_HEIGHT, 1, 1, 0);
        claim_with(SIZE_A_WIDTH, SIZE_B_HEIGHT, 1, 1, 0);
        claim_with(SIZE_B_WIDTH, SIZE_A_HEIGHT, 1, 1, 0);
        claim_with(SIZE_A_WIDTH, SIZE_A_HEIGHT, 1, 1, 1);

        // BUFFER AT B
        mask_frame(2);
        claim_with(SIZE_B_WIDTH, SIZE_B_HEIGHT, 1, 2, 1);
        claim_with(SIZE_A_WIDTH, SIZE_A_HEIGHT, 1, 2, 0);

        // SETTINGS A WHILE A FRAME BEGUN AT B IS WRITTEN
        ask(5, 3, ok);                           // MASK_BEGIN
        if (!ok) fail("no mask buffer");
        fork
            write_rows(0, 3, 0);
            begin
                repeat (LINE_TIME / 2) @(negedge core_clk);
                frame_width = SIZE_A_WIDTH;
                frame_height = SIZE_A_HEIGHT;
            end
        join
        send_event(6, 3, 1);                     // MASK_END
        claim_with(SIZE_B_WIDTH, SIZE_B_HEIGHT, 1, 3, 1);
        claim_with(SIZE_A_WIDTH, SIZE_A_HEIGHT, 1, 3, 0);

        summing_up = 1;
        errors += luma_rules.errors + mask_rules.errors;
        errors += luma_chip.final_check() + mask_chip.final_check();
        if (display_mismatches > 0)
            fail($sformatf("%0d display words differ from the claimed mask", display_mismatches));
    endtask

    // A claim that finds no complete buffer is never sized, even while the
    // buffer being written has the claim's size.
    task automatic claim_without_buffer();
        bit ok;
        claim_with(SIZE_A_WIDTH, SIZE_A_HEIGHT, 0, 0, 0);
        ask(5, 1, ok);                           // MASK_BEGIN
        if (!ok) fail("no mask buffer");
        fork
            write_rows(0, 1, 0);
            claim_with(SIZE_A_WIDTH, SIZE_A_HEIGHT, 0, 0, 0);
        join
        send_event(6, 1, 1);                     // MASK_END
        claim_with(SIZE_A_WIDTH, SIZE_A_HEIGHT, 1, 1, 1);

        summing_up = 1;
        errors += luma_rules.errors + mask_rules.errors;
        errors += luma_chip.final_check() + mask_chip.final_check();
    endtask

    // SEQUENCE
    task automatic start_size(input int width, input int height);
        frame_width = width;
        frame_height = height;
        display_width_setting = width;
        display_height_setting = height;
        display_width = width;
        display_height = height;
    endtask

    initial begin
        if ($value$plusargs("change=%s", change_kind)) begin
            grow = $test$plusargs("grow");
            void'($value$plusargs("change_delay=%d", change_delay));
            old_width = grow ? 64 : 256;
            old_height = grow ? 40 : 16;
            new_width = grow ? 256 : 64;
            new_height = grow ? 16 : 40;
            start_size(old_width, old_height);
        end
        if ($test$plusargs("claim_sizes") || $test$plusargs("claim_without_buffer"))
            start_size(SIZE_A_WIDTH, SIZE_A_HEIGHT);
        #100;
        @(posedge mem_clk) mem_reset <= 0;
        @(posedge core_clk) core_reset <= 0;
        @(posedge disp_clk) disp_reset <= 0;

        wait (mem_ready);
        $display("memories ready at %0t", $time);

        if ($test$plusargs("claim_sizes"))
            claim_sizes();
        else if ($test$plusargs("claim_without_buffer"))
            claim_without_buffer();
        else if (change_kind == "")
            traffic_and_reset();
        else
            size_change();

        if (errors == 0)
            $display("PASS tb_mem_system");
        else
            $display("FAIL tb_mem_system: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL tb_mem_system: time-out");
        $finish;
    end

endmodule
