`timescale 1ns/1fs

module tb_core #(
    parameter int FRAME_HEIGHT = 16,
    parameter int FRAME_BLANK = 32
);

    `include "tb_common.svh"

    // CLOCKS
    // The core and memory clocks come from the display oscillator, so they
    // share its frequency offset. mem_clk_shifted lags mem_clk by
    // memory_phase_ns.
    real input_ppm = 0.0;
    real display_ppm = 0.0;
    real memory_phase_ns = 1.875;
    bit  rx_running = 1;

    logic rx_clk = 0, core_clk = 0, mem_clk = 0, disp_clk = 0;
    logic mem_clk_shifted = 0;

    always begin
        #(LINK_PERIOD_NS / 2.0 * (1.0 - input_ppm * 1.0e-6));
        if (rx_running) rx_clk = ~rx_clk;
    end
    always begin
        #(1000.0 / 90.0 / 2.0 * (1.0 - display_ppm * 1.0e-6));
        core_clk = ~core_clk;
    end
    always begin
        #(7.5 / 2.0 * (1.0 - display_ppm * 1.0e-6));
        mem_clk = ~mem_clk;
    end
    always begin
        #(LINK_PERIOD_NS / 2.0 * (1.0 - display_ppm * 1.0e-6));
        disp_clk = ~disp_clk;
    end
    always @(mem_clk) mem_clk_shifted <= #(memory_phase_ns) mem_clk;

    // RESETS AND LOCKS
    logic rst_n = 0;
    logic rx_pll_locked = 0, core_pll_locked = 0, mem_pll_locked = 0, disp_pll_locked = 0;

    // DESIGN
    logic [27:0] rx_lane_words;
    logic [3:0]  rx_alignwd, rx_delay_loadn, rx_delay_move, rx_delay_direction, rx_delay_cflag;
    logic        rx_phy_reset, rx_reset_request;
    logic [13:0] tx_word;
    logic        spi_sck, spi_cs_n, spi_mosi, spi_miso, irq_n;

    wire  [31:0] lsd_dq, msd_dq;
    logic [3:0]  lsd_dqm, msd_dqm;
    logic [12:0] lsd_a, msd_a;
    logic [1:0]  lsd_ba, msd_ba;
    logic        lsd_cs_n, lsd_ras_n, lsd_cas_n, lsd_we_n, lsd_cke, lsd_clk;
    logic        msd_cs_n, msd_ras_n, msd_cas_n, msd_we_n, msd_cke, msd_clk;

    brachiopod_core dut (
        .rx_clk, .rx_pll_locked, .core_clk, .mem_clk, .mem_clk_shifted, .disp_clk,
        .core_pll_locked, .mem_pll_locked, .disp_pll_locked, .rst_n,
        .rx_lane_words, .rx_alignwd, .rx_delay_loadn, .rx_delay_move, .rx_delay_direction,
        .rx_delay_cflag, .rx_phy_reset,
        .tx_word,
        .lsd_dq, .lsd_dqm, .lsd_a, .lsd_ba, .lsd_cs_n, .lsd_ras_n, .lsd_cas_n, .lsd_we_n, .lsd_cke, .lsd_clk,
        .msd_dq, .msd_dqm, .msd_a, .msd_ba, .msd_cs_n, .msd_ras_n, .msd_cas_n, .msd_we_n, .msd_cke, .msd_clk,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
        .rx_reset_request
    );

    // MEMORIES
    `define MEMORY_PATH dut.memories
    `include "tb_memories.svh"

    // LINK SOURCE
    logic [27:0] tx_words;
    logic [27:0] link_words = {4{TRAIN}};

    `include "tb_link_source.svh"

    rx_phy_word_model phy (
        .clk(rx_clk),
        .phy_reset(rx_phy_reset),
        .tx_words(link_words),
        .alignwd(rx_alignwd),
        .delay_loadn(rx_delay_loadn),
        .delay_move(rx_delay_move),
        .delay_direction(rx_delay_direction),
        .delay_cflag(rx_delay_cflag),
        .rx_words(rx_lane_words)
    );

    // LINK POSITION AND ERROR INJECTION
    // Every sent word is placed by frame, line and clock. link_frame counts
    // ACT_FS words, and lines count from the ACT_FS line through blanking.
    int link_frame = -1;
    int link_line = 0;
    int link_clock = 0;
    bit link_after_mark = 0;
    realtime act_fs_time [$];
    int injected = 0;

    int          inject_frame [$];
    int          inject_line [$];
    int          inject_clock [$];
    logic [27:0] inject_flip [$];

    always @(posedge rx_clk) begin
        logic [27:0] word;
        word = tx_words;

        if (word[27:21] == ACT_FS) begin
            link_frame++;
            link_line = 0;
            link_clock = 0;
            act_fs_time.push_back($realtime);
        end else if (link_after_mark) begin
            link_line++;
            link_clock = 0;
        end else begin
            link_clock++;
        end
        link_after_mark = (word[27:21] == MARK);

        for (int index = 0; index < inject_frame.size(); index++)
            if (inject_frame[index] == link_frame && inject_line[index] == link_line
                && inject_clock[index] == link_clock) begin
                word ^= inject_flip[index];
                injected++;
            end

        link_words <= word;
    end

    // A luma bit of one data clock, so the line CRC fails.
    task automatic inject_data_error(input int frame, input int line);
        inject_frame.push_back(frame);
        inject_line.push_back(line);
        inject_clock.push_back(100);
        inject_flip.push_back(28'h0000001);
    endtask

    // A bit of the CRC word itself.
    task automatic inject_crc_error(input int frame, input int line);
        inject_frame.push_back(frame);
        inject_line.push_back(line);
        inject_clock.push_back(frame_width / 2);
        inject_flip.push_back(28'h0000100);
    endtask

    function automatic realtime last_act_fs_before(input realtime limit);
        realtime found = -1.0;
        foreach (act_fs_time[index])
            if (act_fs_time[index] <= limit) found = act_fs_time[index];
        return found;
    endfunction

    task automatic wait_link_frame(input int frame);
        while (link_frame < frame) @(posedge rx_clk);
    endtask

    task automatic wait_link_line(input int frame, input int line);
        while (link_frame < frame || (link_frame == frame && link_line < line)) @(posedge rx_clk);
    endtask

    // SPI AND MONITOR
    spi_master spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

    logic display_underflow_probe = 1'b0;
    out_link_monitor #(.MAX_WIDTH(FRAME_WIDTH), .MAX_HEIGHT(FRAME_HEIGHT > 64 ? FRAME_HEIGHT : 64)) monitor (
        .clk(disp_clk), .word(tx_word), .underflow(display_underflow_probe)
    );

    // Relock is the first ACT_FS after alignment. STATUS bit 2 rises when
    // the core sees that ACT_FS, so the last ACT_FS sent before the read
    // that first shows the bit is frame A. Bits still set from before the
    // loss are passed over by asking for an ACT_FS after `since`.
    task automatic wait_relock(input realtime since, input real limit_lines, output realtime relock_time);
        logic [15:0] value;
        realtime start = $realtime, read_start, found;
        value = '0;
        relock_time = -1.0;
        while ($realtime - start < limit_lines * line_ns) begin
            read_start = $realtime;
            spi.read(STATUS, value);
            if (value[STATUS_ALIGNED] && value[STATUS_FRAME_SEEN]) begin
                found = last_act_fs_before(read_start + 1000.0);
                if (found > since) begin
                    relock_time = found;
                    break;
                end
            end
            #(3000.0);
        end
        check(relock_time > since, $sformatf("no relock within %0.0f lines (STATUS %h)", limit_lines, value));
    endtask

    // Waits for the first refined display frame that starts after `since`.
    task automatic wait_refined_after(input realtime since, input real limit_lines, output realtime seen);
        realtime start = $realtime;
        seen = -1.0;
        while ($realtime - start < limit_lines * line_ns) begin
            for (int index = monitor.frames - 1; index >= 0 && index < monitor.MAX_FRAMES; index--) begin
                if (monitor.log_time[index] <= since) break;
                if (monitor.log_refined[index]) seen = monitor.log_time[index];
            end
            if (seen > 0) break;
            #(line_ns);
        end
    endtask

    localparam bit RESET_TIMING = FRAME_HEIGHT == 1080 && FRAME_BLANK == 45;

    // Power-up order. On short lines the link can align within the SDRAMs'
    // power-up wait, so a test that is not about that case waits for both
    // SDRAMs before the receive lock rises. A test that times the memory
    // against the link raises the memory lock itself.
    bit link_after_memory = 0;
    bit memory_lock_held = 0;

    task automatic power_up();
        logic [15:0] value;

        memory_mask.last_row = frame_height - 1;
        memory_luma.last_row = frame_height - 1;
        rst_n = 0;
        #(200.0);
        rst_n = 1;
        #(500.0);
        core_pll_locked = 1;
        mem_pll_locked = !memory_lock_held;
        #(2000.0);

        spi.read(ID, value);
        check(value == 16'hB7C5, $sformatf("ID reads %h", value));

        // The receive and display PLLs lock after the registers are written,
        // so the display starts with the short timing and the first
        // alignment uses the short height. At 1080p60 the reset values
        // already hold, and nothing is written.
        if (!RESET_TIMING) begin
            write_frame_registers();
            spi.write(COMMAND, RELOCK);
        end
        expect_display_timing(frame_height, frame_total);
        monitor.expect_mode = 1;
        monitor.start();
        if (link_after_memory) wait_status(16'h0008, 300.0e3 / line_ns, "memory initialization");
        disp_pll_locked = 1;
        rx_pll_locked = 1;
    endtask

    // Power up and wait for refined masks at the output. relock_frame is
    // frame A of the relock that bring-up ends with.
    int relock_frame = -1;

    task automatic bring_up();
        realtime relock_time, seen;
        power_up();
        wait_relock(0.0, 400.0, relock_time);
        relock_frame = frame_of_time(relock_time);
        wait_status(16'h000F, 200.0, "bring-up");
        wait_refined_after(relock_time, 6.0 * frame_total, seen);
        check(seen > 0, "no refined mask at the output after bring-up");
        note($sformatf("bring-up done: relock at frame %0d, first refined display frame claimed at %0.3f ms",
                       relock_frame, seen / 1.0e6));
    endtask

    // MODEL MASKS
    // expected_masks.py gives the masks of the transmitter's frames from the
    // relock frame on. Frame f is loaded into the monitor once frame f - 1
    // has started, under the TAG that f will carry.
    string repo_root = "..";
    string model_folder = "";
    int    model_valid [int];
    int    model_from = -1, model_to = -1;
    int    model_loaded = -1;
    int    model_tag_offset = 0;
    bit    model_follow = 0;

    task automatic make_model_masks(input int start, input int last, input string options);
        string command;
        int status, handle, frame, valid, nonzero;
        model_folder = $sformatf("masks_%s", test_name);
        command = $sformatf("PYTHONPATH=%s/model python3 %s/tests/top/expected_masks.py %s --width %0d --height %0d --start %0d --last %0d %s > %s.log 2>&1",
                            repo_root, repo_root, model_folder, frame_width, frame_height, start, last, options,
                            model_folder);
        status = $system(command);
        check(status == 0, $sformatf("expected masks not made, see %s.log", model_folder));
        model_valid.delete();
        handle = $fopen({model_folder, "/masks.txt"}, "r");
        if (handle == 0) begin
            check(0, $sformatf("no %s/masks.txt", model_folder));
            return;
        end
        while ($fscanf(handle, "%d %d %d", frame, valid, nonzero) == 3) model_valid[frame] = valid;
        $fclose(handle);
        model_from = start;
        model_to = last;
        note($sformatf("expected masks of frames %0d to %0d from the model (%s)", start, last, options));
    endtask

    // Loads frames up to `through` that are not loaded yet, or again from
    // `from` after new masks were made. A frame past the end of the chain
    // leaves its TAG unchecked, so no display frame is compared with the
    // mask of the frame four before it.
    task automatic load_model_masks(input int from, input int through);
        int slot;
        for (int frame = from; frame <= through; frame++) begin
            if (frame > model_to) begin
                monitor.slot_of_tag[(frame + model_tag_offset) % 4] = -1;
                continue;
            end
            if (frame <= model_from || !model_valid.exists(frame)) continue;
            slot = frame % monitor.SLOTS;
            if (model_valid[frame]) begin
                monitor.load_expected(slot, $sformatf("%s/mask_%04d.hex", model_folder, frame));
                monitor.slot_of_tag[(frame + model_tag_offset) % 4] = slot;
            end else begin
                monitor.slot_of_tag[(frame + model_tag_offset) % 4] = -2;
            end
            model_loaded = frame;
        end
    endtask

    task automatic follow_model_masks(input int tag_offset);
        model_tag_offset = tag_offset;
        monitor.slot_of_tag = '{-1, -1, -1, -1};
        model_loaded = link_frame - 3;
        load_model_masks(model_loaded, link_frame + 1);
        model_follow = 1;
    endtask

    initial forever begin
        @(link_frame);
        if (model_follow) load_model_masks(model_loaded + 1, link_frame + 1);
    end

    // TESTS
    `include "tests.svh"

    // RUN
    initial begin
        real limit_ms;
        if (!$value$plusargs("limit_ms=%f", limit_ms)) limit_ms = 40.0;
        #(limit_ms * 1.0e6);
        check(0, $sformatf("simulated time limit of %0.1f ms reached", limit_ms));
        print_history();
        finish_test();
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if (!$value$plusargs("root=%s", repo_root)) repo_root = "..";
        run_test(test_name);
        if (failures > 0 || monitor.errors > 0) print_history();
        finish_test();
    end

endmodule
