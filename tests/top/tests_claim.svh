    // DISPLAY CLAIM AGAINST A RELOCK
    // The RELOCK transfer ends just after the CRC word of an input frame's
    // last line, while the luma END of that frame is still due, and a
    // display frame starts just after the transfer. A display reset one
    // display frame earlier places that start.
    localparam int  OLD_WIDTH = 256, OLD_LINE_CLOCKS = 160, OLD_HEIGHT = 16, OLD_FRAME_LINES = 40;
    localparam int  NEW_WIDTH = 64, NEW_LINE_CLOCKS = 100, NEW_HEIGHT = 40, NEW_FRAME_LINES = 64;
    localparam int  NEW_DISPLAY_LINE = 128, NEW_DISPLAY_LINES = 50;
    localparam real OUTPUT_LAG_NS = 3.0 * LINK_PERIOD_NS;  // display counters to the monitor's frame start
    localparam real SPI_WRITE_NS = 2500.0;                  // spi_cs_n low time of spi.write

    // windows of the placement
    localparam real RELOCK_DELAY_MIN = 250.0, RELOCK_DELAY_MAX = 550.0;
    localparam real START_DELAY_MIN = 120.0, START_DELAY_MAX = 400.0;

    // The grid keeps 20 to 30 ns inside the windows, because the latency of
    // the display reset can move a point by a clock or two.
    real relock_delays [3] = '{280.0, 400.0, 520.0};
    real start_delays [3] = '{150.0, 260.0, 370.0};

    realtime last_line_crc [int];           // CRC word of the last line on the lanes, by link frame
    int      crc_words = 0;
    realtime transfer_end = -1.0;           // last rise of spi_cs_n
    real     start_latency = -1.0;          // display lock release to the first frame start
    realtime rule_from [$];                 // all-clear windows of the display frame starts
    realtime rule_to [$];
    realtime claim_checked_to = 0.0;
    string   claim_results [$];

    always @(posedge rx_clk) begin
        if (tx_words[27:21] == ACT_FS) begin
            crc_words = 0;
        end else if (tx_words[27:21] == CRC) begin
            crc_words++;
            if (crc_words == frame_height) last_line_crc[link_frame] = $realtime;
        end
    end

    always @(posedge spi_cs_n) transfer_end = $realtime;

    function automatic realtime display_period(input int h_total, input int v_total);
        return h_total * v_total * LINK_PERIOD_NS;
    endfunction

    function automatic realtime predicted_last_crc(input int frame);
        return act_fs_time[link_frame]
               + ((frame - link_frame) * frame_total * line_clocks + (frame_height - 1) * line_clocks
                  + frame_width / 2) * LINK_PERIOD_NS;
    endfunction

    // FORMAT CHANGES
    // The transmitter changes format between two frames, and the bench
    // follows it from there. The monitor keeps the row stride of the model
    // chain in progress until follow_chain starts the next one, because the
    // display can still be showing a mask of the old size.
    task automatic switch_format(input int width, input int clocks, input int height, input int lines);
        int stride = monitor.mask_width;
        do @(negedge rx_clk); while (transmitter.clock != 0 || transmitter.line != 0);
        narrow_lines(width, clocks);
        monitor.mask_width = stride;
        transmitter.set_lines(height, lines);
        frame_height = height;
        frame_total = lines;
        memory_mask.last_row = height - 1;
        memory_luma.last_row = height - 1;
    endtask

    task automatic write_size(input int width, input int height, input int line_time);
        spi.write(WIDTH, 16'(width));
        spi.write(HEIGHT, 16'(height));
        spi.write(LINE_TIME, 16'(line_time));
    endtask

    // Written just after a display frame start, so that the whole set takes
    // effect at the next one, which this task waits for.
    task automatic write_display_size(input int h_active, input int h_total, input int v_active, input int v_total);
        @(monitor.frames);
        spi.write(DISP_H_TOTAL, 16'(h_total));
        spi.write(DISP_H_ACTIVE, 16'(h_active));
        spi.write(DISP_H_SYNC_START, 16'(h_active + 4));
        spi.write(DISP_H_SYNC_END, 16'(h_active + 10));
        spi.write(DISP_V_TOTAL, 16'(v_total));
        spi.write(DISP_V_ACTIVE, 16'(v_active));
        spi.write(DISP_V_SYNC_START, 16'(v_active + 4));
        spi.write(DISP_V_SYNC_END, 16'(v_active + 9));
        monitor.set_timing_next_frame(h_total, h_active, h_active + 4, h_active + 10, v_total, v_active,
                                      v_active + 4, v_active + 9);
        @(monitor.frames);
    endtask

    // MODEL CHAIN
    // Masks from the relock frame `start` on, at the current size. The TAG
    // offset is read from the core's frame number in mid-frame.
    task automatic follow_chain(input int start);
        int tag_offset;
        if (link_line < 2) wait_link_line(link_frame, 2);
        tag_offset = (core_frame_number() - link_frame) & 3;
        make_model_masks(start, link_frame + 12, "");
        monitor.mask_width = frame_width;
        follow_model_masks(tag_offset);
        memory_mismatches.delete();
        memory_check_from = start;
    endtask

    // The chain of the new size replaces the old one only once the display
    // frame claimed before the RELOCK has been judged against the old one.
    task automatic relock_and_follow(input realtime since, input string what, output realtime relock_time);
        wait_relock(since, 20.0 * frame_total, relock_time);
        if (relock_time < 0) return;
        while (monitor.frame_open_time <= since + 1000.0) #(1000.0);
        follow_chain(frame_of_time(relock_time));
        note($sformatf("%s: relock at frame %0d", what, frame_of_time(relock_time)));
    endtask

    // The mask of B and the first refined display frame claimed after it.
    task automatic wait_masks_back(input realtime relock_time, input realtime since, input string what,
                                   output realtime completion, output realtime seen);
        realtime start = $realtime;
        seen = -1.0;
        while (memory_mask.nth_completion_after(relock_time, 2) < 0 && $realtime - start < 4.0 * frame_total * line_ns)
            #(line_ns);
        completion = memory_mask.nth_completion_after(relock_time, 2);
        check(completion > 0, $sformatf("%s: the mask of frame B never completed", what));
        if (completion < 0) return;
        wait_refined_after(completion, 2.0 * frame_total + 8.0, seen);
        check(seen > 0, $sformatf("%s: no refined display frame after the mask of frame B", what));
        note($sformatf("%s: mask of B complete %0.1f us after the RELOCK, first refined display frame claimed %0.1f us after it",
                       what, (completion - since) / 1000.0, (seen - since) / 1000.0));
    endtask

    // Frames claimed inside an all-clear window must send no mask pixel and
    // REFINED 0. Every other refined frame must equal the model mask of its
    // TAG, which is loaded only at the size of the chain in progress.
    task automatic check_claims(input realtime to, input string what);
        bit in_window;
        for (int index = 0; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            if (monitor.log_time[index] <= claim_checked_to || monitor.log_time[index] > to) continue;
            in_window = 0;
            foreach (rule_from[window])
                if (monitor.log_time[index] > rule_from[window] && monitor.log_time[index] < rule_to[window])
                    in_window = 1;
            if (in_window)
                check(!monitor.log_refined[index] && monitor.log_nonzero[index] == 0,
                      $sformatf("%s: display frame claimed at %0.3f ms, before any mask of its size was complete, sent REFINED %0d with %0d non-zero pixel pairs (TAG %0d)",
                                what, monitor.log_time[index] / 1.0e6, monitor.log_refined[index],
                                monitor.log_nonzero[index], monitor.log_tag[index]));
            else if (monitor.log_refined[index])
                check(monitor.log_compared[index] && monitor.log_mismatches[index] == 0,
                      $sformatf("%s: refined display frame claimed at %0.3f ms (TAG %0d) %s", what,
                                monitor.log_time[index] / 1.0e6, monitor.log_tag[index],
                                monitor.log_compared[index] ? "differs from the model mask of its size"
                                                            : "has no model mask of its size"));
        end
        claim_checked_to = to;
    endtask

    // DISPLAY RESET
    // The lock drops for 100 display clocks and rises on a clock edge near
    // `release_target`. Returns the first frame start as the monitor places it.
    task automatic reset_display_near(input realtime release_target, output realtime first_start);
        realtime release_time;
        #(release_target - 101.0 * LINK_PERIOD_NS - $realtime);
        @(posedge disp_clk);
        monitor.stop();
        disp_pll_locked = 0;
        repeat (100) @(posedge disp_clk);
        disp_pll_locked = 1;
        release_time = $realtime;
        monitor.start();
        monitor.reset_order();
        wait (monitor.synced);
        first_start = monitor.frame_open_time;
        start_latency = first_start - release_time;
    endtask

    // ONE POINT OF THE GRID
    // Returns 0 if the old size did not come back, which ends the test.
    task automatic race_point(input real relock_delay, input real start_delay, output bit restored);
        string what, result, mark;
        int frame, last_old, raced, newest;
        realtime first_start, placed_start, target, crc, write_at, relock_end, relock_time, completion, seen;
        real period, achieved_relock, achieved_start;
        logic [15:0] status;

        what = $sformatf("RELOCK %0.2f us after the CRC, display start %0.2f us after the transfer",
                         relock_delay / 1000.0, start_delay / 1000.0);
        restored = 0;
        raced = -1;
        completion = -1.0;
        seen = -1.0;

        // NEW SIZE AND DISPLAY TIMING
        write_size(NEW_WIDTH, NEW_HEIGHT, int'(NEW_LINE_CLOCKS * 90.0 / 74.25));
        write_display_size(NEW_WIDTH / 2, NEW_DISPLAY_LINE, NEW_HEIGHT, NEW_DISPLAY_LINES);
        rule_from.push_back(monitor.frame_open_time - 1.0);
        rule_to.push_back(1.0e30);
        last_old = monitor.frames - 1;
        check(monitor.log_refined[last_old] && monitor.log_compared[last_old] && monitor.log_mismatches[last_old] == 0,
              $sformatf("%s: the last display frame before the new timing did not show a refined mask equal to the model, so the test cannot decide",
                        what));

        // PLACEMENT
        // Frame N is the first whose display reset is still ahead.
        period = display_period(NEW_DISPLAY_LINE, NEW_DISPLAY_LINES);
        frame = link_frame + 1;
        while (predicted_last_crc(frame) + relock_delay + start_delay + OUTPUT_LAG_NS - period - start_latency
               - 101.0 * LINK_PERIOD_NS < $realtime + 2000.0)
            frame++;
        target = predicted_last_crc(frame) + relock_delay + start_delay + OUTPUT_LAG_NS;
        reset_display_near(target - period - start_latency, first_start);

        // The transfer ends start_delay before the second frame start after
        // the reset, which the first one fixes exactly.
        relock_end = first_start + period - OUTPUT_LAG_NS - start_delay;
        write_at = relock_end - SPI_WRITE_NS;
        if (write_at < $realtime) begin
            check(0, $sformatf("%s: the display reset came too late to place the RELOCK, so the test cannot decide", what));
            return;
        end
        #(write_at - $realtime);
        spi.write(COMMAND, RELOCK);
        relock_end = transfer_end;
        memory_check_from = -1;
        read_register(STATUS, status);
        check(status[STATUS_LOSS_HOLD], $sformatf("%s: no loss hold after the RELOCK (STATUS %h)", what, status));

        // The placed frame start claims with the valid mask of N - 1 as the
        // newest, and the frame before it claimed the newest mask.
        placed_start = first_start + period;
        newest = newest_mask_before(placed_start);
        check(newest == frame - 1 && model_valid.exists(newest) && model_valid[newest] != 0
              && memory_mismatches.exists(newest) && memory_mismatches[newest] == 0,
              $sformatf("%s: the newest mask at the placed display frame start is of frame %0d, not the valid mask of frame %0d, so the test cannot decide",
                        what, newest, frame - 1));
        newest = newest_mask_before(first_start);
        check(monitor.frames > 0 && monitor.log_time[monitor.frames - 1] == first_start && newest >= 0
              && monitor.log_tag[monitor.frames - 1] == (newest + model_tag_offset) % 4,
              $sformatf("%s: the display frame before the placed one did not claim the newest mask, so the test cannot decide",
                        what));

        // The input follows at its next frame start.
        switch_format(NEW_WIDTH, NEW_LINE_CLOCKS, NEW_HEIGHT, NEW_FRAME_LINES);

        // BACK AT THE NEW SIZE
        relock_and_follow(relock_end, $sformatf("%0d x %0d", NEW_WIDTH, NEW_HEIGHT), relock_time);
        if (relock_time > 0)
            wait_masks_back(relock_time, relock_end, $sformatf("%0d x %0d", NEW_WIDTH, NEW_HEIGHT), completion, seen);
        if (completion < 0) completion = $realtime;
        if (seen < 0) seen = $realtime;
        rule_to[$] = completion - CLAIM_WINDOW_NS;

        // WHERE THE RACE LANDED
        crc = last_line_crc.exists(frame) ? last_line_crc[frame] : -1.0;
        achieved_relock = relock_end - crc;
        check(crc > 0 && achieved_relock >= RELOCK_DELAY_MIN && achieved_relock <= RELOCK_DELAY_MAX,
              $sformatf("%s: the transfer ended %0.3f us after the CRC word of frame %0d, so the test cannot decide",
                        what, achieved_relock / 1000.0, frame));
        for (int index = last_old + 1; index < monitor.frames && index < monitor.MAX_FRAMES; index++)
            if (monitor.log_time[index] > placed_start - 1.0 && monitor.log_time[index] < placed_start + 1.0)
                raced = index;
        achieved_start = (raced > 0 ? monitor.log_time[raced] : placed_start) - OUTPUT_LAG_NS - relock_end;
        check(raced > 0 && achieved_start >= START_DELAY_MIN && achieved_start <= START_DELAY_MAX,
              $sformatf("%s: the display frame started %0.3f us after the transfer, so the test cannot decide",
                        what, achieved_start / 1000.0));

        note($sformatf("%s: frame %0d, transfer end %0.3f us after its last CRC word, display frame start %0.3f us after the transfer end",
                       what, frame, achieved_relock / 1000.0, achieved_start / 1000.0));
        for (int index = last_old; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            if (monitor.log_time[index] > seen) break;
            mark = index == raced ? " (placed)" : "";
            note($sformatf("  display frame claimed %8.3f us from the transfer end: TAG %0d REFINED %0d, %0d non-zero pixel pairs%s",
                           (monitor.log_time[index] - OUTPUT_LAG_NS - relock_end) / 1000.0, monitor.log_tag[index],
                           monitor.log_refined[index], monitor.log_nonzero[index], mark));
        end
        result = raced > 0 ? $sformatf("REFINED %0d, %0d non-zero pixel pairs", monitor.log_refined[raced],
                                       monitor.log_nonzero[raced])
                           : "not placed";
        claim_results.push_back($sformatf("%6.3f us  %6.3f us  %s", achieved_relock / 1000.0, achieved_start / 1000.0,
                                          result));
        check_claims(seen, what);
        if (relock_time < 0) return;

        // BACK TO THE OLD SIZE
        // The display timing is written after the relock, when the LOSS has
        // long reached the buffer manager.
        write_size(OLD_WIDTH, OLD_HEIGHT, int'(OLD_LINE_CLOCKS * 90.0 / 74.25));
        switch_format(OLD_WIDTH, OLD_LINE_CLOCKS, OLD_HEIGHT, OLD_FRAME_LINES);
        spi.write(COMMAND, RELOCK);
        relock_end = transfer_end;
        memory_check_from = -1;
        rule_from.push_back(relock_end + CLAIM_WINDOW_NS);
        rule_to.push_back(1.0e30);
        relock_and_follow(relock_end, $sformatf("back to %0d x %0d", OLD_WIDTH, OLD_HEIGHT), relock_time);
        if (relock_time < 0) return;
        write_display_size(OLD_WIDTH / 2, OLD_LINE_CLOCKS, OLD_HEIGHT, OLD_FRAME_LINES);
        wait_masks_back(relock_time, relock_end, $sformatf("back to %0d x %0d", OLD_WIDTH, OLD_HEIGHT), completion, seen);
        if (completion < 0 || seen < 0) return;
        rule_to[$] = completion - CLAIM_WINDOW_NS;
        check_claims(seen, $sformatf("back to %0d x %0d", OLD_WIDTH, OLD_HEIGHT));
        restored = 1;
    endtask

    task automatic test_relock_claim_race();
        realtime first_start, seen;
        bit restored;

        narrow_lines(OLD_WIDTH, OLD_LINE_CLOCKS);
        transmitter.set_lines(OLD_HEIGHT, OLD_FRAME_LINES);
        frame_total = OLD_FRAME_LINES;
        link_after_memory = 1;
        bring_up();
        follow_chain(relock_frame);
        claim_checked_to = $realtime;

        // The latency from the release of the display lock to the first
        // frame start is measured before the first placement uses it.
        reset_display_near($realtime + 5000.0, first_start);
        note($sformatf("display reset: first frame start %0.3f us after the release", start_latency / 1000.0));
        wait_refined_after(first_start, 3.0 * frame_total, seen);
        check(seen > 0, "no refined display frame after the display reset");
        if (seen < 0) return;

        restored = 1;
        foreach (relock_delays[row])
            foreach (start_delays[column])
                if (restored) race_point(relock_delays[row], start_delays[column], restored);

        note("RELOCK transfer end after the last CRC word, display frame start after the transfer end, placed display frame:");
        foreach (claim_results[index]) note($sformatf("  %s", claim_results[index]));
        check(claim_results.size() == 9, $sformatf("%0d of 9 points of the grid run", claim_results.size()));
    endtask
