// Memory system at 1080p rates on short frames, with a memory reset in mid-burst and a loss in mid-row.
`timescale 1ns / 1ps

module tb_mem_system #(
    parameter int READ_LATENCY = 5
);

    localparam int WIDTH      = 1920;
    localparam int HEIGHT     = 16;
    localparam int V_TOTAL    = HEIGHT + 24;
    localparam int LUMA_WORDS = WIDTH / 4;
    localparam int MASK_WORDS = WIDTH / 8;
    localparam int LINE_TIME  = 1333;            // core clocks per input line
    localparam int FRAMES     = 6;

    // CLOCKS
    // The display runs 0.5% fast, so its reads walk across every phase of
    // the input traffic within a few frames.
    logic core_clk = 0, mem_clk = 0, mem_clk_shifted = 0, disp_clk = 0;
    always #5.5556 core_clk = ~core_clk;
    always #3.75   mem_clk = ~mem_clk;
    always @(mem_clk) mem_clk_shifted <= #2.8125 mem_clk;   // CLKOS at 135 degrees
    always #6.70   disp_clk = ~disp_clk;

    logic core_reset = 1, mem_reset = 1, disp_reset = 1;
    logic loss_hold = 0;

    // DUT
    logic        luma_wr_valid = 0, luma_wr_ready, luma_wr_last = 0;
    logic [31:0] luma_wr_data = 0;
    logic        prev_req_valid = 0, prev_req_ready;
    logic [10:0] prev_req_row = 0;
    logic        prev_rd_valid, prev_rd_ready = 0, prev_rd_last;
    logic [31:0] prev_rd_data;
    logic        mask_wr_valid = 0, mask_wr_ready, mask_wr_last = 0;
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
    logic        skip_pulse, writer_drop_pulse;
    logic        disp_claim = 0, disp_claim_done, disp_claim_ok, disp_claim_valid;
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
        .luma_wr_valid, .luma_wr_ready, .luma_wr_data, .luma_wr_last,
        .prev_req_valid, .prev_req_ready, .prev_req_row,
        .prev_rd_valid, .prev_rd_ready, .prev_rd_data, .prev_rd_last,
        .mask_wr_valid, .mask_wr_ready, .mask_wr_data, .mask_wr_last,
        .warp_req_valid, .warp_req_ready, .warp_req_row,
        .warp_rd_valid, .warp_rd_ready, .warp_rd_data, .warp_rd_last,
        .event_valid, .event_ready, .event_code, .event_frame, .event_flag,
        .answer_valid, .answer_code, .answer_ok, .answer_frame,
        .mem_ready, .mem_read_latency(3'(READ_LATENCY)), .width(11'(WIDTH)), .height(11'(HEIGHT)),
        .skip_pulse, .writer_drop_pulse,
        .mem_clk, .mem_clk_shifted, .mem_reset,
        .disp_clk, .disp_reset,
        .disp_claim, .disp_claim_done, .disp_claim_ok, .disp_claim_valid, .disp_claim_frame,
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

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %0t: %s", $time, message);
    endtask

    function automatic logic [31:0] luma_word(input int frame, input int row, input int index);
        return {8'(frame), 8'(row), 16'(index)} ^ 32'h5A00_0000;
    endfunction

    function automatic logic [31:0] mask_word(input int frame, input int row, input int index);
        return {8'(frame), 8'(row), 16'(index)} ^ 32'h00C3_0000;
    endfunction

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
        end
    endtask

    // CORE STREAMS
    // Luma words come every second core clock and mask words every fourth,
    // each row inside one input line time.
    task automatic write_rows(input bit luma, input int frame, input int first_line);
        int words = luma ? LUMA_WORDS : MASK_WORDS;
        int step = luma ? 2 : 4;
        repeat (first_line * LINE_TIME) @(negedge core_clk);
        for (int row = 0; row < HEIGHT && !abort; row++) begin
            int spent = 0;
            for (int i = 0; i < words && !abort; i++) begin
                if (luma) begin
                    luma_wr_valid = 1;
                    luma_wr_data  = luma_word(frame, row, i);
                    luma_wr_last  = (i == words - 1);
                    while (!luma_wr_ready && !abort) begin @(negedge core_clk); spent++; end
                end else begin
                    mask_wr_valid = 1;
                    mask_wr_data  = mask_word(frame, row, i);
                    mask_wr_last  = (i == words - 1);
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
        int words = luma ? LUMA_WORDS : MASK_WORDS;
        repeat (first_line * LINE_TIME) @(negedge core_clk);
        for (int row = 0; row < HEIGHT && !abort; row++) begin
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
    // 1100 clocks a line, 960 of them active, one mask word every four.
    int  disp_line = 0, disp_clock = 0;
    bit  shown = 0;
    int  shown_frame = 0;
    int  claim_wait = -1;
    bit  memory_lost = 0;       // a memory reset is a loss for the display too

    always @(negedge disp_clk) begin
        disp_claim <= 0;
        disp_rd_ready <= 0;
        if (disp_reset) begin
            disp_line <= HEIGHT;
            disp_clock <= 0;
            shown <= 0;
            claim_wait <= -1;
        end else begin
            if (memory_lost) begin
                shown <= 0;
                memory_lost <= 0;
            end
            if (disp_clock == 1099) begin
                disp_clock <= 0;
                disp_line <= (disp_line == V_TOTAL - 1) ? 0 : disp_line + 1;
            end else
                disp_clock <= disp_clock + 1;

            if (disp_line == HEIGHT && disp_clock == 0) begin
                disp_claim <= 1;
                claim_wait <= 0;
                shown <= 0;
            end else if (claim_wait >= 0) begin
                claim_wait <= claim_wait + 1;
                if (disp_claim_done) begin
                    claim_wait <= -1;
                    shown <= disp_claim_ok && disp_claim_valid;
                    shown_frame <= disp_claim_frame;
                    if (disp_claim_ok) display_frames++;
                end else if (claim_wait > 64) begin
                    fail("claim not answered within 64 display clocks");
                    claim_wait <= -1;
                end
            end

            if (shown && disp_line < HEIGHT && disp_clock < 960 && disp_clock % 4 == 0) begin
                if (disp_clock == 0 && int'(dut.display_fifo.rd_level) < min_display_level)
                    min_display_level = int'(dut.display_fifo.rd_level);
                disp_rd_ready <= 1;
                if (!disp_rd_valid) begin
                    underflows++;
                    fail($sformatf("display underflow, line %0d clock %0d", disp_line, disp_clock));
                end else if (disp_rd_data !== mask_word(shown_frame, disp_line, disp_clock / 4)) begin
                    fail($sformatf("display frame %0d line %0d word %0d read %h", shown_frame,
                                   disp_line, disp_clock / 4, disp_rd_data));
                end else
                    display_checked++;
            end
        end
    end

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
                    while (!luma_wr_ready) @(negedge core_clk);
                    @(negedge core_clk);
                end
                luma_wr_valid = 0;
            end
            begin
                for (int i = 0; i < 60; i++) begin
                    mask_wr_valid = 1;
                    mask_wr_data  = mask_word(frame, 0, i);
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

    // SEQUENCE
    initial begin
        bit ok;
        int luma_samples_before, mask_samples_before;
        #100;
        @(posedge mem_clk) mem_reset <= 0;
        @(posedge core_clk) core_reset <= 0;
        @(posedge disp_clk) disp_reset <= 0;

        wait (mem_ready);
        $display("memories ready at %0t", $time);

        for (int frame = 1; frame <= FRAMES; frame++) begin
            run_frame(frame, frame > 1);
            repeat ((V_TOTAL - HEIGHT) * LINE_TIME / 2) @(posedge core_clk);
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
            repeat ((V_TOTAL - HEIGHT) * LINE_TIME / 2) @(posedge core_clk);
        end
        cut_frame(FRAMES + 5);
        for (int frame = FRAMES + 6; frame <= FRAMES + 7; frame++) begin
            run_frame(frame, frame > FRAMES + 6);
            repeat ((V_TOTAL - HEIGHT) * LINE_TIME / 2) @(posedge core_clk);
        end
        force_writer_drop(FRAMES + 8);
        repeat (2 * V_TOTAL * LINE_TIME) @(posedge core_clk);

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
        if (luma_rules.initializations != 2 || mask_rules.initializations != 2)
            fail("each memory must be initialized twice");
        if (luma_checked < 5 * HEIGHT * LUMA_WORDS || mask_checked < 5 * HEIGHT * MASK_WORDS)
            fail($sformatf("too few words checked: %0d luma, %0d mask", luma_checked, mask_checked));
        if (display_checked < 4 * HEIGHT * MASK_WORDS)
            fail($sformatf("too few display words checked: %0d", display_checked));

        $display("luma words %0d, mask words %0d, display words %0d in %0d frames, underflows %0d",
                 luma_checked, mask_checked, display_checked, display_frames, underflows);
        $display("refreshes %0d and %0d, longest gap %0d and %0d clocks, display FIFO at line start at least %0d words",
                 luma_rules.refreshes, mask_rules.refreshes, luma_rules.longest_refresh_gap,
                 mask_rules.longest_refresh_gap, min_display_level);
        $display("skips %0d, writer drops %0d, both seen in the core", skips_mem, drops_mem);
        $display("pins checked in reset at %0d and %0d falling edges", luma_reset_samples, mask_reset_samples);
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
