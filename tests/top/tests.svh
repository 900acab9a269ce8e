    // FRAME BOOKKEEPING
    // Input frame k is the k-th ACT_FS sent (link_frame k). A mask
    // completion on the mask SDRAM belongs to the last frame whose ACT_FS
    // came at least HEIGHT lines before it, which holds while the latency
    // stays under one frame.
    function automatic int frame_of_time(input realtime when);
        int found = -1;
        foreach (act_fs_time[index])
            if (act_fs_time[index] <= when) found = index;
        return found;
    endfunction

    function automatic int frame_of_completion(input int completion);
        return frame_of_time(memory_mask.completion_time[completion] - frame_height * line_ns);
    endfunction

    // Newest input frame whose mask completed before a display frame start,
    // or -1 when a completion lies too close to the start to tell.
    localparam real CLAIM_WINDOW_NS = 3000.0;

    function automatic int newest_mask_before(input realtime start);
        int newest = -2;
        for (int index = 0; index < memory_mask.completions && index < memory_mask.MAX_EVENTS; index++) begin
            if (memory_mask.completion_time[index] > start) break;
            if (memory_mask.completion_time[index] > start - CLAIM_WINDOW_NS) return -1;
            newest = frame_of_completion(index);
        end
        return newest;
    endfunction

    // Input frame shown by a refined display frame: the newest mask at its
    // start whose frame number matches TAG, given the offset between TAG and
    // link frame numbers. Returns -1 if unknown.
    function automatic int shown_frame(input int display_frame, input int tag_offset);
        int newest;
        newest = newest_mask_before(monitor.log_time[display_frame]);
        if (newest < 0) return -1;
        return newest - ((newest + tag_offset - monitor.log_tag[display_frame] + 64) % 4);
    endfunction

    // TAG minus frame number, from the last refined display frame claimed
    // before `limit`, taken to show the newest mask; -1 if none.
    function automatic int learn_tag_offset(input realtime limit);
        int newest;
        for (int index = monitor.frames - 1; index >= 0; index--) begin
            if (index >= monitor.MAX_FRAMES || monitor.log_time[index] > limit) continue;
            if (!monitor.log_refined[index]) continue;
            newest = newest_mask_before(monitor.log_time[index]);
            if (newest >= 0) return (monitor.log_tag[index] - newest + 64) % 4;
        end
        return -1;
    endfunction

    // No refined display frame starting inside (from, to).
    task automatic check_all_clear_between(input realtime from, input realtime to, input string what);
        for (int index = 0; index < monitor.frames && index < monitor.MAX_FRAMES; index++)
            if (monitor.log_time[index] > from && monitor.log_time[index] < to)
                check(!monitor.log_refined[index],
                      $sformatf("%s: refined display frame (TAG %0d) at %0.3f ms", what, monitor.log_tag[index],
                                monitor.log_time[index] / 1.0e6));
    endtask

    // MASKS IN MEMORY
    // Masks read back from the mask SDRAM model after each completion. Row y
    // of buffer k is page 1088 k + y (bank q mod 4, row q div 4), 8 pixels a
    // word with pixel 0 in bits 3:0. An invalid mask must be all-clear.
    int memory_check_from = -1;
    int memory_mismatches [int];

    task automatic check_mask_in_memory(input int completion);
        int frame, buffer, page, slot, pixel, mismatches;
        logic [31:0] word;
        logic [3:0] expected;
        bit valid;

        frame = frame_of_completion(completion);
        if (memory_check_from < 0 || frame < memory_check_from || !model_valid.exists(frame)) return;
        valid = model_valid[frame] != 0;
        if (valid && model_loaded < frame) begin
            check(0, $sformatf("mask of frame %0d complete before its model mask was loaded", frame));
            return;
        end

        buffer = memory_mask.completion_buffer[completion];
        slot = frame % monitor.SLOTS;
        mismatches = 0;
        for (int row = 0; row < frame_height; row++) begin
            page = 1088 * buffer + row;
            for (int column = 0; column < frame_width / 8; column++) begin
                word = memory_mask_chip.fetch(memory_mask_chip.address_of(page % 4, page / 4, column));
                for (int index = 0; index < 8; index++) begin
                    pixel = 8 * column + index;
                    expected = valid ? monitor.expected[slot][row * monitor.mask_width + pixel] : 4'h0;
                    if (word[4 * index +: 4] !== expected) begin
                        if (mismatches < 10)
                            note($sformatf("MISMATCH frame=%0d row=%0d column=%0d memory=%h model=%h",
                                           frame, row, pixel, word[4 * index +: 4], expected));
                        mismatches++;
                    end
                end
            end
        end
        memory_mismatches[frame] = mismatches;
        note($sformatf("FIGURE mask frame=%0d valid=%0d buffer=%0d memory_mismatches=%0d",
                       frame, valid, buffer, mismatches));
        check(mismatches == 0, $sformatf("mask of frame %0d in the mask SDRAM differs from the model in %0d pixels",
                                         frame, mismatches));
    endtask

    initial forever begin
        @(memory_mask.completions);
        if (memory_check_from >= 0) check_mask_in_memory(memory_mask.completions - 1);
    end

    // MASKS AFTER RELOCK
    // The model chain restarts at the relock frame A. Frames lost during the
    // loss move the core's frame number against the link's, so the TAG
    // offset is read from the core in frame A, before the display can show
    // B, and checked later against the display.
    localparam int RELOCK_MASKS = 3;            // refined masks compared after each relock
    int relock_tag_offset = -1;

    task automatic follow_relock(input realtime relock_time);
        relock_frame = frame_of_time(relock_time);
        wait_link_line(relock_frame, 8);
        relock_tag_offset = (core_frame_number() - relock_frame) & 3;
        make_model_masks(relock_frame, relock_frame + RELOCK_MASKS + 4, "");
        follow_model_masks(relock_tag_offset);
        memory_mismatches.delete();
        memory_check_from = relock_frame;
    endtask

    // Masks of A and of the RELOCK_MASKS frames after it, in the mask SDRAM
    // and on the output link.
    task automatic check_relock_masks(input realtime relock_time, input string what);
        int last, shown, learned;
        int output_frames [int];
        int output_mismatches [int];
        realtime completion, seen;

        last = relock_frame + RELOCK_MASKS;
        while (!memory_mismatches.exists(last) && link_frame <= last + 1) @(link_frame);
        for (int frame = relock_frame; frame <= last; frame++) begin
            check(model_valid.exists(frame) && model_valid[frame] == int'(frame != relock_frame),
                  $sformatf("%s: the model gives frame %0d the wrong valid flag", what, frame));
            check(memory_mismatches.exists(frame),
                  $sformatf("%s: mask of frame %0d (A + %0d) not read back from memory", what, frame,
                            frame - relock_frame));
        end

        completion = -1.0;
        for (int index = 0; index < memory_mask.completions && index < memory_mask.MAX_EVENTS; index++)
            if (frame_of_completion(index) == last) completion = memory_mask.completion_time[index];
        check(completion > 0, $sformatf("%s: mask of frame A + %0d never completed", what, RELOCK_MASKS));
        if (completion < 0) return;
        wait_refined_after(completion, 2.0 * frame_total + 8.0, seen);
        check(seen > 0, $sformatf("%s: no refined display frame after the mask of frame %0d", what, last));

        learned = learn_tag_offset($realtime);
        check(learned == relock_tag_offset,
              $sformatf("%s: TAG offset %0d from the core frame number, %0d from the display", what,
                        relock_tag_offset, learned));
        for (int frame = relock_frame + 1; frame <= last; frame++) begin
            output_frames[frame] = 0;
            output_mismatches[frame] = 0;
        end
        for (int index = 0; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            if (monitor.log_time[index] <= relock_time || !monitor.log_refined[index]) continue;
            shown = shown_frame(index, relock_tag_offset);
            if (!output_frames.exists(shown)) continue;
            output_frames[shown]++;
            output_mismatches[shown] += monitor.log_mismatches[index];
        end
        for (int frame = relock_frame + 1; frame <= last; frame++) begin
            note($sformatf("%s: mask of frame A + %0d, %0d pixels differ in memory, %0d display frames with %0d pixels differing",
                           what, frame - relock_frame, memory_mismatches.exists(frame) ? memory_mismatches[frame] : -1,
                           output_frames[frame], output_mismatches[frame]));
            check(output_frames[frame] > 0,
                  $sformatf("%s: mask of frame A + %0d never sent refined", what, frame - relock_frame));
            check(output_mismatches[frame] == 0,
                  $sformatf("%s: mask of frame A + %0d differs from the model on the output link", what,
                            frame - relock_frame));
        end
    endtask

    task automatic clear_counters_mid_frame();
        wait_link_line(link_frame + 1, 8);
        spi.write(COMMAND, CLEAR_COUNTERS);
    endtask

    // rx_phy_reset history
    realtime phy_reset_rise = -1.0, phy_reset_fall = -1.0;
    int phy_resets = 0;
    always @(posedge rx_phy_reset) begin
        phy_reset_rise = $realtime;
        phy_resets++;
    end
    always @(negedge rx_phy_reset) phy_reset_fall = $realtime;

    // After a loss: the receive side is reset for at least the hold, the
    // link relocks, the masks of frames A and B complete in memory, and the
    // display picks up B. Both figures are reported in input lines.
    task automatic check_recovery(input realtime loss_time, input string what);
        realtime relock_time, completion, pickup;
        real completion_lines, pickup_lines;

        wait_relock(loss_time, 600.0, relock_time);
        if (relock_time < 0) return;
        follow_relock(relock_time);
        check(phy_reset_rise > loss_time - line_ns,
              $sformatf("%s: rx_phy_reset not asserted after the loss", what));
        check(phy_reset_fall - phy_reset_rise >= 4096.0 * 1000.0 / 90.0 * 0.99,
              $sformatf("%s: receive reset held %0.1f us, expected at least 4096 core clocks", what,
                        (phy_reset_fall - phy_reset_rise) / 1000.0));

        wait_refined_after(relock_time, 4.0 * frame_total, pickup);
        completion = memory_mask.nth_completion_after(relock_time, 2);
        check(pickup > 0, $sformatf("%s: no refined mask at the output within 4 frames of relock", what));
        check(completion > 0, $sformatf("%s: masks of frames A and B not both completed", what));
        if (pickup < 0 || completion < 0) return;

        completion_lines = lines_between(relock_time, completion);
        pickup_lines = lines_between(relock_time, pickup);
        note($sformatf("%s: relock at %0.3f ms, mask of frame B complete %0.1f lines after relock (limit %0d), display pick-up %0.1f lines after relock",
                       what, relock_time / 1.0e6, completion_lines, 2 * frame_total, pickup_lines));
        check(completion_lines <= 2.0 * frame_total,
              $sformatf("%s: mask of frame B complete %0.1f lines after relock, limit %0d", what,
                        completion_lines, 2 * frame_total));
        check(pickup > completion,
              $sformatf("%s: refined display frame before the mask of frame B completed", what));
        check(pickup_lines <= completion_lines + frame_total + 1.0,
              $sformatf("%s: display pick-up %0.1f lines after relock, more than one display frame after completion",
                        what, pickup_lines));
        check_all_clear_between(loss_time + CLAIM_WINDOW_NS, completion, what);
        check_relock_masks(relock_time, what);
        monitor.reset_order();
    endtask

    // STEADY STATE
    task automatic test_steady_state();
        logic [15:0] frames_in, masks_written, latency, latency_max, bad_lines, losses, damaged, underflows;
        int first_frame, first_display_frame, completions_before, tag_offset, shown;
        int frames_run = 6;
        int refined_before, mask_errors_before;
        realtime window_start;
        real measured;

        bring_up();

        // Refined frames are checked against the model from here on.
        tag_offset = learn_tag_offset($realtime);
        check(tag_offset >= 0, "no refined display frame showing the newest mask after bring-up");
        make_model_masks(relock_frame, link_frame + frames_run + 4, "");
        follow_model_masks(tag_offset);
        refined_before = monitor.refined_frames;
        mask_errors_before = monitor.mask_errors;

        clear_counters_mid_frame();
        first_frame = link_frame;
        window_start = $realtime;
        first_display_frame = monitor.frames;
        completions_before = memory_mask.completions;

        wait_link_line(first_frame + frames_run, 8);

        read_register(FRAMES_IN, frames_in);
        read_register(MASKS_WRITTEN, masks_written);
        read_register(MASK_LATENCY, latency);
        read_register(MASK_LATENCY_MAX, latency_max);
        read_register(BAD_LINES, bad_lines);
        read_register(LOSSES, losses);
        read_register(DAMAGED_FRAMES, damaged);
        read_register(DISP_UNDERFLOWS, underflows);

        check(frames_in == 16'(frames_run), $sformatf("FRAMES_IN %0d over %0d frames", frames_in, frames_run));
        check(masks_written == 16'(frames_run), $sformatf("MASKS_WRITTEN %0d over %0d frames", masks_written, frames_run));
        check(memory_mask.completions - completions_before == frames_run,
              $sformatf("%0d mask completions on the mask SDRAM over %0d frames",
                        memory_mask.completions - completions_before, frames_run));
        check(latency <= 45, $sformatf("MASK_LATENCY %0d lines, deadline 45", latency));
        check(latency_max <= 45 && latency_max >= latency,
              $sformatf("MASK_LATENCY_MAX %0d lines with MASK_LATENCY %0d, deadline 45", latency_max, latency));
        check(bad_lines == 0 && losses == 0 && damaged == 0 && underflows == 0,
              $sformatf("BAD_LINES %0d, LOSSES %0d, DAMAGED_FRAMES %0d, DISP_UNDERFLOWS %0d",
                        bad_lines, losses, damaged, underflows));
        check_completion_latency(window_start, 45.0, measured);
        check(measured >= 0 && real'(latency) >= measured - 1.0 && real'(latency) <= measured + 1.0,
              $sformatf("MASK_LATENCY %0d lines, the mask SDRAM shows %0.1f", latency, measured));

        // Equal input and display rates, so every display frame shows the
        // newest mask, and TAG steps by one.
        check(monitor.refined_frames - refined_before >= frames_run - 1,
              $sformatf("%0d refined display frames compared with the model", monitor.refined_frames - refined_before));
        check(monitor.mask_errors == mask_errors_before,
              $sformatf("%0d display frames differ from the model", monitor.mask_errors - mask_errors_before));
        check(monitor.frames - first_display_frame >= frames_run - 1,
              $sformatf("%0d display frames in %0d input frames", monitor.frames - first_display_frame, frames_run));
        for (int index = first_display_frame + 1; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            check(monitor.log_refined[index], $sformatf("display frame %0d not refined", index));
            check(monitor.log_tag[index] == (monitor.log_tag[index - 1] + 1) % 4,
                  $sformatf("display frame %0d TAG %0d after %0d", index, monitor.log_tag[index],
                            monitor.log_tag[index - 1]));
            shown = shown_frame(index, tag_offset);
            check(shown < 0 || shown == newest_mask_before(monitor.log_time[index]),
                  $sformatf("display frame %0d shows frame %0d, newest complete is %0d", index, shown,
                            newest_mask_before(monitor.log_time[index])));
        end
        note($sformatf("steady state: MASK_LATENCY %0d, MASK_LATENCY_MAX %0d lines, last completion %0.1f lines after its frame, %0d refined display frames matched the model",
                       latency, latency_max, measured, monitor.refined_frames - refined_before));
    endtask

    // Each mask completion seen on the mask SDRAM after `since`, measured
    // in input lines from the end of the last active line of its frame.
    // Returns the figure of the last one.
    task automatic check_completion_latency(input realtime since, input real deadline_lines, output real last_lines);
        realtime finish, frame_start;
        real lines;
        last_lines = -1.0;
        for (int index = 0; index < memory_mask.completions && index < memory_mask.MAX_EVENTS; index++) begin
            finish = memory_mask.completion_time[index];
            if (finish <= since) continue;
            frame_start = last_act_fs_before(finish - frame_height * line_ns);
            lines = lines_between(frame_start, finish) - frame_height;
            check(frame_start > 0 && lines <= deadline_lines,
                  $sformatf("mask completed %0.1f lines after the last line of its frame", lines));
            last_lines = lines;
        end
    endtask

    // SINGLE BIT ERRORS
    task automatic test_single_bit_errors();
        logic [15:0] bad_lines, losses, damaged, status;
        int first, tag_offset, shown, resets_before;
        int damaged_frames [2];

        bring_up();
        clear_counters_mid_frame();
        first = link_frame;
        resets_before = phy_resets;
        tag_offset = learn_tag_offset($realtime);
        check(tag_offset >= 0, "no refined display frame showing the newest mask before the errors");

        // Two damaged frames with two clean frames between, so the
        // two-in-a-row rule never fires.
        damaged_frames[0] = first + 2;
        damaged_frames[1] = first + 5;
        inject_data_error(damaged_frames[0], 5);
        inject_data_error(damaged_frames[1], 12);
        make_model_masks(relock_frame, first + 12,
                         $sformatf("--damaged %0d,%0d", damaged_frames[0], damaged_frames[1]));
        if (tag_offset >= 0) follow_model_masks(tag_offset);

        wait_link_line(first + 9, 8);
        read_register(BAD_LINES, bad_lines);
        read_register(LOSSES, losses);
        read_register(DAMAGED_FRAMES, damaged);
        read_register(STATUS, status);

        check(injected == 2, $sformatf("%0d errors injected, expected 2", injected));
        check(bad_lines == 2, $sformatf("BAD_LINES %0d, expected 2", bad_lines));
        check(damaged == 2, $sformatf("DAMAGED_FRAMES %0d, expected 2", damaged));
        check(losses == 0, $sformatf("LOSSES %0d, expected 0", losses));
        check(phy_resets == resets_before, "receive PHY reset during single bit errors");
        check(status[STATUS_ALIGNED], $sformatf("link not aligned after single bit errors (STATUS %h)", status));

        // A damaged frame makes its own mask and the next one invalid, so
        // neither may be displayed as refined.
        for (int index = 0; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            if (!monitor.log_refined[index]) continue;
            shown = shown_frame(index, tag_offset);
            foreach (damaged_frames[k])
                check(shown != damaged_frames[k] && shown != damaged_frames[k] + 1,
                      $sformatf("display frame %0d shows the mask of frame %0d, which uses damaged frame %0d",
                                index, shown, damaged_frames[k]));
        end
    endtask

    // CRC BURST THEN CLEAN
    task automatic test_crc_burst_then_clean();
        logic [15:0] bad_lines, losses, irq;
        int frame;
        realtime loss_time;

        bring_up();
        clear_counters_mid_frame();
        spi.write(IRQ_STATUS, 16'hFFFF);
        frame = link_frame + 1;

        // Four bad CRCs within 16 lines.
        inject_crc_error(frame, 2);
        inject_crc_error(frame, 6);
        inject_crc_error(frame, 10);
        inject_crc_error(frame, 14);
        wait_link_line(frame, 15);
        loss_time = $realtime;
        #(2.0 * line_ns);
        read_register(LOSSES, losses);
        check(losses == 1, $sformatf("LOSSES %0d two lines after the fourth bad CRC, expected 1", losses));

        check_recovery(loss_time, "CRC burst");

        read_register(LOSSES, losses);
        read_register(BAD_LINES, bad_lines);
        read_register(IRQ_STATUS, irq);
        check(losses == 1, $sformatf("LOSSES %0d after relock, expected 1", losses));
        check(bad_lines >= 4, $sformatf("BAD_LINES %0d, expected at least 4", bad_lines));
        check(irq[0] && irq[1], $sformatf("IRQ_STATUS %h, expected loss and relock bits", irq));
    endtask

    // CLOCK STOP
    // The input clock stops mid-line with the receive PLL reported locked,
    // which is what a free-running PLL looks like, so only the two-line
    // timeout can declare the loss. The second half keeps the clock running
    // and holds the lanes at one level.
    task automatic test_clock_stop();
        logic [15:0] losses;
        realtime stop_time;

        bring_up();
        clear_counters_mid_frame();

        wait_link_line(link_frame + 1, 5);
        repeat (300) @(posedge rx_clk);
        rx_running = 0;
        stop_time = $realtime;
        #(2.0 * CORE_LINE_TIME * 1000.0 / 90.0 + 1.2 * line_ns);
        read_register(LOSSES, losses);
        check(losses >= 1, $sformatf("LOSSES %0d within two line times of the last CRC-checked line", losses));
        #(4.0 * line_ns);
        rx_running = 1;
        check_recovery(stop_time, "input clock stop");

        spi.write(COMMAND, CLEAR_COUNTERS);
        wait_link_line(link_frame + 1, 7);
        repeat (500) @(posedge rx_clk);
        phy.frozen = 1;
        stop_time = $realtime;
        #(2.0 * CORE_LINE_TIME * 1000.0 / 90.0 + 1.2 * line_ns);
        read_register(LOSSES, losses);
        check(losses >= 1, $sformatf("LOSSES %0d within two line times of frozen lanes", losses));
        #(4.0 * line_ns);
        phy.frozen = 0;
        check_recovery(stop_time, "frozen lanes");
    endtask

    // FRAME SLIP
    task automatic test_frame_slip();
        logic [15:0] losses;
        realtime slip_time;

        bring_up();
        clear_counters_mid_frame();

        wait_link_line(link_frame + 1, 6);
        repeat (200) @(posedge rx_clk);
        for (int lane = 0; lane < 4; lane++) phy.bit_offset[lane]++;
        slip_time = $realtime;
        #(6.0 * line_ns);
        read_register(LOSSES, losses);
        check(losses == 1, $sformatf("LOSSES %0d six lines after a slip of all lanes, expected 1", losses));
        check_recovery(slip_time, "slip of all lanes");

        wait_link_line(link_frame + 1, 6);
        repeat (200) @(posedge rx_clk);
        phy.bit_offset[1]++;
        slip_time = $realtime;
        #(6.0 * line_ns);
        read_register(LOSSES, losses);
        check(losses == 2, $sformatf("LOSSES %0d six lines after a slip of lane 1, expected 2", losses));
        check_recovery(slip_time, "slip of lane 1");
    endtask

    // BAD LINE PER FRAME
    task automatic test_bad_line_per_frame();
        logic [15:0] losses, damaged;
        int first;
        realtime first_completion, clean_completion, errors_end, pickup;

        bring_up();
        clear_counters_mid_frame();
        first = link_frame + 1;
        for (int k = 0; k < 10; k++) inject_data_error(first + k, 3);

        // The second damaged frame in a row starts a new eye search.
        wait_link_line(first + 2, 0);
        read_register(LOSSES, losses);
        read_register(DAMAGED_FRAMES, damaged);
        check(losses >= 1, $sformatf("LOSSES %0d after two damaged frames in a row", losses));
        check(damaged >= 2, $sformatf("DAMAGED_FRAMES %0d after two damaged frames", damaged));
        check(phy_reset_rise > act_fs_time[first], "no receive reset after two damaged frames");

        wait_link_line(first + 10, 0);
        errors_end = $realtime;
        read_register(LOSSES, losses);
        note($sformatf("one bad line per frame for 10 frames: LOSSES %0d, rx_phy_reset pulses %0d", losses, phy_resets));
        check(losses >= 2, $sformatf("LOSSES %0d over ten damaged frames, expected a loss after every second received frame", losses));

        // The first mask that may be refined again is that of frame
        // first + 11, the first frame whose previous frame is clean.
        wait_refined_after(errors_end, 600.0, pickup);
        check(pickup > 0, "no refined mask within 600 lines after the errors stopped");
        first_completion = -1.0;
        clean_completion = -1.0;
        for (int index = 0; index < memory_mask.completions && index < memory_mask.MAX_EVENTS; index++) begin
            if (frame_of_completion(index) == first) first_completion = memory_mask.completion_time[index];
            if (frame_of_completion(index) >= first + 11 && clean_completion < 0)
                clean_completion = memory_mask.completion_time[index];
        end
        check(first_completion > 0, "mask of the first damaged frame never completed");
        check_all_clear_between(first_completion > 0 ? first_completion + CLAIM_WINDOW_NS : act_fs_time[first + 1],
                                clean_completion > 0 ? clean_completion : pickup, "one bad line per frame");
        if (pickup > 0)
            note($sformatf("refined masks back %0.1f lines after the last damaged frame started",
                           lines_between(act_fs_time[first + 9], pickup)));
    endtask

    // DISPLAY DRIFT
    // Repeats and skips of the display frames claimed inside (from, to],
    // from the TAG steps between refined frames in a row. The design counts
    // both when the claim is answered, at the start of the frame.
    task automatic count_tag_steps(input realtime from, input realtime to, output int repeats, output int skips,
                                   output int unrefined);
        int delta;
        repeats = 0;
        skips = 0;
        unrefined = 0;
        for (int index = 1; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            if (monitor.log_time[index] <= from || monitor.log_time[index] > to) continue;
            if (!monitor.log_refined[index]) unrefined++;
            if (!monitor.log_refined[index] || !monitor.log_refined[index - 1]) continue;
            delta = (monitor.log_tag[index] - monitor.log_tag[index - 1] + 4) % 4;
            if (delta == 0) repeats++;
            if (delta == 2) skips++;
        end
    endtask

    // On a clean link every display frame is refined, so the TAG steps give
    // the repeats and skips that the counters must show.
    task automatic drift_phase(input string what, input int display_frames, input bit expect_repeats,
                               input bit expect_skips);
        logic [15:0] repeats_start, skips_start, repeats_end, skips_end;
        int observed_repeats, observed_skips, unrefined, order_before;
        realtime window_start, window_end;

        // Counters are read in mid display frame, away from the claims, and
        // the frames are judged once the last one in the window has ended.
        @(monitor.frames);
        #(8.0 * line_ns);
        read_register(DISP_REPEATS, repeats_start);
        read_register(DISP_SKIPS, skips_start);
        window_start = $realtime;
        order_before = monitor.order_errors;

        repeat (display_frames) @(monitor.frames);
        #(8.0 * line_ns);
        read_register(DISP_REPEATS, repeats_end);
        read_register(DISP_SKIPS, skips_end);
        window_end = $realtime;
        @(monitor.frames);
        count_tag_steps(window_start, window_end, observed_repeats, observed_skips, unrefined);

        note($sformatf("%s: %0d display frames, repeats %0d (DISP_REPEATS +%0d), skips %0d (DISP_SKIPS +%0d), %0d not refined",
                       what, display_frames, observed_repeats, repeats_end - repeats_start, observed_skips,
                       skips_end - skips_start, unrefined));
        check(unrefined == 0, $sformatf("%s: %0d display frames not refined on a clean link", what, unrefined));
        check(monitor.order_errors == order_before, $sformatf("%s: a display frame showed an older mask", what));
        if (unrefined == 0) begin
            check(int'(repeats_end - repeats_start) == observed_repeats,
                  $sformatf("%s: DISP_REPEATS +%0d, TAG repeated %0d times", what, repeats_end - repeats_start,
                            observed_repeats));
            check(int'(skips_end - skips_start) <= observed_skips && int'(skips_end - skips_start) >= observed_skips - 1,
                  $sformatf("%s: DISP_SKIPS +%0d, TAG skipped %0d times", what, skips_end - skips_start, observed_skips));
        end
        if (expect_repeats) check(observed_repeats > 0, $sformatf("%s: no repeat seen", what));
        if (expect_skips) check(observed_skips > 0, $sformatf("%s: no skip seen", what));
    endtask

    task automatic test_display_drift();
        logic [15:0] underflows;

        bring_up();

        display_ppm = 300.0;
        drift_phase("display 300 ppm fast", 3, 0, 0);
        display_ppm = -300.0;
        drift_phase("display 300 ppm slow", 3, 0, 0);
        display_ppm = 0.0;

        // A display frame 6 lines shorter than the input frame repeats a mask
        // about every 7 frames, and one 8 lines longer skips one about every 6.
        write_display_timing(frame_height, frame_total - 6);
        monitor.set_timing_next_frame(line_clocks, frame_width / 2, display_sync_start, display_sync_end,
                                      frame_total - 6, frame_height, frame_height + 4, frame_height + 9);
        repeat (2) @(monitor.frames);
        drift_phase("display frame 6 lines short", 10, 1, 0);

        write_display_timing(frame_height, frame_total + 8);
        monitor.set_timing_next_frame(line_clocks, frame_width / 2, display_sync_start, display_sync_end,
                                      frame_total + 8, frame_height, frame_height + 4, frame_height + 9);
        repeat (2) @(monitor.frames);
        drift_phase("display frame 8 lines long", 8, 0, 1);

        read_register(DISP_UNDERFLOWS, underflows);
        check(underflows == 0, $sformatf("DISP_UNDERFLOWS %0d", underflows));
    endtask

    // DOMAIN RESETS
    `include "tb_hierarchy.svh"

    task automatic reset_rx_domain();
        logic [15:0] losses_before, losses;
        realtime loss_time;
        read_register(LOSSES, losses_before);
        wait_link_line(link_frame + 1, 6);
        repeat (300) @(posedge rx_clk);
        rx_pll_locked = 0;
        loss_time = $realtime;
        repeat (64) @(posedge core_clk);
        rx_pll_locked = 1;
        check_recovery(loss_time, "receive domain reset");
        read_register(LOSSES, losses);
        check(losses == losses_before + 1, $sformatf("receive domain reset: LOSSES %0d, was %0d", losses, losses_before));
    endtask

    task automatic reset_display_domain();
        logic [15:0] losses_before, losses, underflows;
        int restart_frames, expected_clocks;
        read_register(LOSSES, losses_before);
        @(monitor.frames);
        #(20.0 * line_ns);
        monitor.stop();
        disp_pll_locked = 0;
        repeat (100) @(posedge disp_clk);
        disp_pll_locked = 1;
        monitor.start();
        restart_frames = monitor.frames;

        wait (monitor.synced);
        expected_clocks = (frame_total - frame_height) * line_clocks;
        note($sformatf("display domain reset: first active line %0d clocks after release, %0d of blanking expected",
                       monitor.start_to_sync_clocks, expected_clocks));
        check(monitor.start_to_sync_clocks >= expected_clocks && monitor.start_to_sync_clocks <= expected_clocks + 64,
              $sformatf("display domain reset: first active line %0d clocks after release, expected %0d plus at most 64",
                        monitor.start_to_sync_clocks, expected_clocks));

        // The frame start at the restart claims a buffer as usual.
        repeat (2) @(monitor.frames);
        check(monitor.log_refined[restart_frames], "display domain reset: the first display frame after the reset is not refined");
        read_register(LOSSES, losses);
        read_register(DISP_UNDERFLOWS, underflows);
        check(losses == losses_before, $sformatf("display domain reset caused a loss (LOSSES %0d, was %0d)", losses, losses_before));
        check(underflows == 0, $sformatf("display domain reset: DISP_UNDERFLOWS %0d", underflows));
        monitor.reset_order();
    endtask

    task automatic reset_memory_domain();
        logic [15:0] losses_before, losses;
        realtime loss_time;
        read_register(LOSSES, losses_before);
        wait_link_line(link_frame + 1, 10);
        memory_luma.mark();
        memory_mask.mark();
        mem_pll_locked = 0;
        loss_time = $realtime;
        repeat (100) @(posedge mem_clk);
        mem_pll_locked = 1;
        check_recovery(loss_time, "memory domain reset");
        check_initialization(memory_luma.initialization_fault(), "luma SDRAM");
        check_initialization(memory_mask.initialization_fault(), "mask SDRAM");
        read_register(LOSSES, losses);
        check(losses == losses_before + 1, $sformatf("memory domain reset: LOSSES %0d, was %0d", losses, losses_before));
    endtask

    // Core reset through the domain reset net, so that no other domain is
    // reset with it. Registers return to their reset values, so the short
    // frame settings are written again straight after it.
    task automatic reset_core_domain();
        logic [15:0] value, losses;
        realtime loss_time;
        @(monitor.frames);
        #(2.0 * line_ns);
        force_core_reset(1'b1);
        loss_time = $realtime;
        repeat (20) @(posedge core_clk);
        force_core_reset(1'b0);
        wait_core_reset_release();

        spi.read(ID, value);
        check(value == 16'hB7C5, $sformatf("core domain reset: ID read in the first cycle after the reset reads %h", value));
        spi.read(HEIGHT, value);
        check(value == 16'd1080, $sformatf("core domain reset: HEIGHT reads %0d, reset value 1080", value));
        spi.read(DISP_V_TOTAL, value);
        check(value == 16'd1125, $sformatf("core domain reset: DISP_V_TOTAL reads %0d, reset value 1125", value));
        spi.read(LOSSES, losses);
        write_frame_registers();
        spi.write(COMMAND, RELOCK);
        check_recovery(loss_time, "core domain reset");
    endtask

    task automatic test_domain_resets();
        bring_up();
        reset_rx_domain();
        reset_display_domain();
        reset_memory_domain();
        reset_core_domain();
    endtask

    // MEMORY RESET IN MID-BURST
    task automatic check_initialization(input string fault, input string what);
        check(fault == "", $sformatf("%s after the memory reset: %s", what, fault));
    endtask

    // Both SDRAMs see NOP (CS_n high) with CKE and DQM high while the memory
    // domain is in reset.
    int reset_pin_faults = 0;
    bit watch_reset_pins = 0;
    always @(posedge mem_clk)
        if (watch_reset_pins) begin
            if (lsd_cs_n !== 1'b1 || lsd_cke !== 1'b1 || lsd_dqm !== 4'hF) reset_pin_faults++;
            if (msd_cs_n !== 1'b1 || msd_cke !== 1'b1 || msd_dqm !== 4'hF) reset_pin_faults++;
        end

    task automatic test_mem_reset_mid_burst();
        logic [15:0] losses;
        realtime loss_time;
        int errors_before;

        bring_up();
        clear_counters_mid_frame();
        errors_before = memory_errors();

        // Drop the memory PLL lock between clock edges, 40 words into a
        // mask row write.
        wait (memory_mask.in_write && memory_mask.write_words >= 40);
        memory_luma.mark();
        memory_mask.mark();
        @(posedge mem_clk);
        #(1.3);
        mem_pll_locked = 0;
        loss_time = $realtime;
        @(posedge mem_clk);
        #(0.1);
        watch_reset_pins = 1;
        repeat (200) @(posedge mem_clk);
        watch_reset_pins = 0;
        mem_pll_locked = 1;

        check(reset_pin_faults == 0,
              $sformatf("%0d SDRAM pin samples during the memory reset were not NOP with CKE and DQM high", reset_pin_faults));
        check_recovery(loss_time, "memory reset in mid-burst");
        check_initialization(memory_luma.initialization_fault(), "luma SDRAM");
        check_initialization(memory_mask.initialization_fault(), "mask SDRAM");
        check(memory_errors() == errors_before,
              $sformatf("SDRAM models flagged %0d timing or command errors", memory_errors() - errors_before));
        read_register(LOSSES, losses);
        check(losses == 1, $sformatf("LOSSES %0d after the memory reset, expected 1", losses));
    endtask

    // SPI IN MID-FRAME
    // Register changes for the model, from the frame that follows the
    // APPLY that carries them.
    string model_changes = "";

    task automatic add_model_change(input string setting);
        model_changes = {model_changes, $sformatf(" --change %0d:%s", link_frame + 1, setting)};
    endtask

    task automatic remake_model_masks();
        make_model_masks(relock_frame, link_frame + 40, model_changes);
        load_model_masks(link_frame + 1, link_frame + 1);
    endtask

    task automatic test_spi_mid_frame();
        logic [15:0] value, status;
        realtime read_start, cleared_read, frame_start;
        int frame, resyncs_before, tag_offset, refined_before, mask_errors_before;

        bring_up();
        tag_offset = learn_tag_offset($realtime);
        check(tag_offset >= 0, "no refined display frame showing the newest mask after bring-up");
        make_model_masks(relock_frame, link_frame + 40, "");
        follow_model_masks(tag_offset);
        mask_errors_before = monitor.mask_errors;

        // An applied register is copied at the next input frame start.
        frame = link_frame + 1;
        wait_link_line(frame, 8);
        spi.write(CONTROL, 16'h0003);
        spi.write(COMMAND, APPLY);
        add_model_change("FORCE_ALL_CLEAR=1");
        remake_model_masks();
        read_register(STATUS, status);
        check(status[STATUS_APPLY_PENDING], $sformatf("APPLY_PENDING not set after APPLY (STATUS %h)", status));
        read_register(CONTROL, value);
        check(value == 16'h0003, $sformatf("CONTROL reads %h, shadow holds 0003", value));
        cleared_read = -1.0;
        while (link_frame <= frame + 1) begin
            read_start = $realtime;
            spi.read(STATUS, status);
            if (!status[STATUS_APPLY_PENDING]) begin
                cleared_read = read_start;
                break;
            end
            #(3000.0);
        end
        check(cleared_read > 0, "APPLY_PENDING still set a frame after APPLY");
        if (cleared_read > 0) begin
            frame_start = act_fs_time[frame + 1];
            check(cleared_read + 1000.0 >= frame_start,
                  $sformatf("APPLY_PENDING cleared %0.1f us before the next frame start", (frame_start - cleared_read) / 1000.0));
            check(cleared_read - frame_start <= line_ns,
                  $sformatf("APPLY_PENDING cleared %0.1f us after the next frame start", (cleared_read - frame_start) / 1000.0));
        end

        // APPLY while pending stays pending until the frame start.
        wait_link_line(link_frame + 2, 8);
        frame = link_frame;
        spi.write(CONTROL, 16'h0002);
        spi.write(COMMAND, APPLY);
        spi.write(CONTROL, 16'h0002);
        spi.write(COMMAND, APPLY);
        add_model_change("FORCE_ALL_CLEAR=0");
        remake_model_masks();
        read_register(STATUS, status);
        check(status[STATUS_APPLY_PENDING], "APPLY_PENDING not set after a second APPLY");
        wait_link_line(frame + 1, 2);
        read_register(STATUS, status);
        check(!status[STATUS_APPLY_PENDING], "APPLY_PENDING still set two lines after the frame start");

        // Model parameters written in mid-frame, checked against the model
        // from the next frame on.
        wait_link_line(link_frame + 2, 8);
        refined_before = monitor.refined_frames;
        spi.write(7'h13, 16'd8);                // BLEND_WEIGHT
        spi.write(7'h14, 16'd20);               // EDGE_THRESHOLD
        spi.write(7'h11, 16'd7);                // SSD_SHIFT
        spi.write(COMMAND, APPLY);
        add_model_change("BLEND_WEIGHT=8");
        add_model_change("EDGE_THRESHOLD=20");
        add_model_change("SSD_SHIFT=7");
        remake_model_masks();
        wait_link_line(link_frame + 4, 8);
        check(monitor.refined_frames - refined_before >= 3,
              $sformatf("only %0d refined display frames after the parameter change", monitor.refined_frames - refined_before));
        check(monitor.mask_errors == mask_errors_before,
              $sformatf("%0d display frames differ from the model", monitor.mask_errors - mask_errors_before));

        // Cut-short transactions and unlisted addresses write nothing.
        spi.write_cut(DISP_H_SYNC_START, 16'd999, 20);
        read_register(DISP_H_SYNC_START, value);
        check(value == 16'd1004, $sformatf("DISP_H_SYNC_START %0d after a cut-short write", value));
        spi.write(7'h7F, 16'h1234);
        read_register(7'h7F, value);
        check(value == 16'h0, $sformatf("unlisted address 7F reads %h", value));
        read_register(7'h0B, value);
        check(value == 16'h0, $sformatf("unlisted address 0B reads %h", value));
        check(spi.miso_idle_errors == 0, "spi_miso high while spi_cs_n high");

        // Display timing written in mid display frame is taken at the next
        // display frame start, not before and not later.
        @(monitor.frames);
        #(2.0 * line_ns);
        resyncs_before = monitor.resyncs;
        spi.write(DISP_H_SYNC_START, 16'd1010);
        spi.write(DISP_H_SYNC_END, 16'd1040);
        spi.write(DISP_V_SYNC_START, 16'(frame_height + 2));
        spi.write(DISP_V_SYNC_END, 16'(frame_height + 6));
        spi.write(DISP_V_TOTAL, 16'(frame_total + 4));
        monitor.set_timing_next_frame(line_clocks, frame_width / 2, 1010, 1040, frame_total + 4, frame_height,
                                      frame_height + 2, frame_height + 6);
        repeat (3) @(monitor.frames);
        check(monitor.resyncs == resyncs_before + 1,
              $sformatf("display timing change: monitor lost sync %0d times", monitor.resyncs - resyncs_before - 1));
        check(monitor.log_refined[monitor.frames - 1], "display not refined after the timing change");
    endtask

    // DISPLAY SWEEP
    // The display is started at several phases within an input line, then
    // a display line 3 clocks longer than the input line slides the phase
    // through the whole line over eight frames.
    task automatic test_display_sweep();
        logic [15:0] underflows, irq;
        int start_frames;

        bring_up();
        spi.write(IRQ_STATUS, 16'hFFFF);

        for (int phase = 0; phase < 4; phase++) begin
            monitor.stop();
            disp_pll_locked = 0;
            wait_link_line(link_frame + 1, 4 + phase);
            repeat (phase * line_clocks / 4) @(posedge rx_clk);
            disp_pll_locked = 1;
            monitor.start();
            start_frames = monitor.frames;
            wait (monitor.synced);
            repeat (2) @(monitor.frames);
            check(monitor.log_refined[start_frames], $sformatf("display started at phase %0d/4: no refined frame", phase));
        end

        spi.write(DISP_H_TOTAL, 16'(line_clocks + 3));
        monitor.set_timing_next_frame(line_clocks + 3, frame_width / 2, display_sync_start, display_sync_end,
                                      frame_total, frame_height, frame_height + 4, frame_height + 9);
        repeat (9) @(monitor.frames);

        read_register(DISP_UNDERFLOWS, underflows);
        read_register(IRQ_STATUS, irq);
        check(underflows == 0, $sformatf("DISP_UNDERFLOWS %0d", underflows));
        check(!irq[2], $sformatf("IRQ_STATUS %h shows a display underflow", irq));
        check(monitor.underflows == 0, $sformatf("display FIFO starved %0d times", monitor.underflows));
    endtask

    // Lines from the end of the last active line of a completion's frame.
    function automatic real completion_lines(input int completion);
        int frame;
        frame = frame_of_completion(completion);
        if (frame < 0) return -1.0;
        return lines_between(act_fs_time[frame], memory_mask.completion_time[completion]) - frame_height;
    endfunction

    // FULL-LENGTH FRAMES
    // A full-length frame sequence at the registers' reset values, from
    // relock frame A through the refined masks of B and C.
    task automatic test_full_frame();
        logic [15:0] frames_in, masks_written, latency, latency_max, bad_lines, losses, damaged, underflows;
        realtime relock_time, last_completion, seen;
        int tag_offset, learned, first, last, frame, shown, pairs, clocks_max, completed;
        int output_frames [int];
        int output_mismatches [int];
        longint clocks_sum;
        real lines, worst_lines;

        check(RESET_TIMING, "full_frame needs the bench built with FRAME_HEIGHT 1080 and FRAME_BLANK 45");
        if (!RESET_TIMING) return;
        watch_pairs = 1;
        power_up();
        wait_relock(0.0, 3.0 * frame_total, relock_time);
        if (relock_time < 0) return;
        relock_frame = frame_of_time(relock_time);
        first = relock_frame + 1;
        last = relock_frame + 2;

        // The TAG offset comes from the core's frame number, so that the
        // display frame showing B is compared as well.
        wait_link_line(relock_frame, 8);
        tag_offset = (core_frame_number() - relock_frame) & 3;
        note($sformatf("relock at frame %0d (%0.3f ms), TAG offset %0d", relock_frame, relock_time / 1.0e6, tag_offset));
        make_model_masks(relock_frame, relock_frame + 4, "");
        follow_model_masks(tag_offset);
        memory_check_from = relock_frame;

        // Masks of A, B and C complete in memory.
        while (memory_mask.completions_after(relock_time) < 3 && $realtime - relock_time < 4.0 * frame_total * line_ns)
            #(line_ns);
        last_completion = memory_mask.nth_completion_after(relock_time, 3);
        check(last_completion > 0, $sformatf("%0d masks complete within four frames of relock, expected 3",
                                             memory_mask.completions_after(relock_time)));
        if (last_completion < 0) return;

        // The display takes C at its next frame start and sends it over the
        // following frame.
        wait_refined_after(last_completion, 2.0 * frame_total + 8.0, seen);
        check(seen > 0, "no refined display frame claimed after the mask of C completed");

        read_register(FRAMES_IN, frames_in);
        read_register(MASKS_WRITTEN, masks_written);
        read_register(MASK_LATENCY, latency);
        read_register(MASK_LATENCY_MAX, latency_max);
        read_register(BAD_LINES, bad_lines);
        read_register(LOSSES, losses);
        read_register(DAMAGED_FRAMES, damaged);
        read_register(DISP_UNDERFLOWS, underflows);
        check(bad_lines == 0 && losses == 0 && damaged == 0 && underflows == 0,
              $sformatf("BAD_LINES %0d, LOSSES %0d, DAMAGED_FRAMES %0d, DISP_UNDERFLOWS %0d",
                        bad_lines, losses, damaged, underflows));
        note($sformatf("FIGURE registers FRAMES_IN=%0d MASKS_WRITTEN=%0d MASK_LATENCY=%0d MASK_LATENCY_MAX=%0d",
                       frames_in, masks_written, latency, latency_max));

        // completion times
        completed = 0;
        worst_lines = -1.0;
        for (int index = 0; index < memory_mask.completions && index < memory_mask.MAX_EVENTS; index++) begin
            if (memory_mask.completion_time[index] <= relock_time) continue;
            frame = frame_of_completion(index);
            lines = completion_lines(index);
            note($sformatf("FIGURE completion frame=%0d lines=%0.2f valid=%0d",
                           frame, lines, model_valid.exists(frame) ? model_valid[frame] : -1));
            check(frame >= 0 && lines >= 0.0 && lines <= 64.0,
                  $sformatf("mask of frame %0d complete %0.2f lines after its last line, limit 64", frame, lines));
            if (frame >= first && frame <= last) completed++;
            if (lines > worst_lines) worst_lines = lines;
        end
        check(completed == last - first + 1, $sformatf("%0d of the masks of frames %0d to %0d completed",
                                                       completed, first, last));
        check(worst_lines >= 0.0, "mask completion time not measured");
        lines = completion_lines(memory_mask.completions - 1);
        check(real'(latency) >= lines - 1.0 && real'(latency) <= lines + 1.0,
              $sformatf("MASK_LATENCY %0d lines, the mask SDRAM shows %0.2f", latency, lines));

        // masks in memory and on the output link
        for (frame = first; frame <= last; frame++) begin
            check(model_valid.exists(frame) && model_valid[frame] != 0,
                  $sformatf("the model calls the mask of frame %0d invalid", frame));
            check(memory_mismatches.exists(frame), $sformatf("mask of frame %0d not read back from memory", frame));
            output_frames[frame] = 0;
            output_mismatches[frame] = 0;
        end
        learned = learn_tag_offset($realtime);
        check(learned == tag_offset, $sformatf("TAG offset %0d from the core frame number, %0d from the display",
                                               tag_offset, learned));
        for (int index = 0; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            if (monitor.log_time[index] <= relock_time || !monitor.log_refined[index]) continue;
            shown = shown_frame(index, tag_offset);
            if (!output_frames.exists(shown)) continue;
            output_frames[shown]++;
            output_mismatches[shown] += monitor.log_mismatches[index];
        end
        for (frame = first; frame <= last; frame++) begin
            note($sformatf("FIGURE output frame=%0d display_frames=%0d mismatches=%0d",
                           frame, output_frames[frame], output_mismatches[frame]));
            check(output_frames[frame] > 0, $sformatf("mask of frame %0d never sent refined on the output link", frame));
            check(output_mismatches[frame] == 0,
                  $sformatf("mask of frame %0d differs from the model on the output link", frame));
        end

        // row pairs
        pairs = 0;
        clocks_sum = 0;
        clocks_max = -1;
        for (frame = relock_frame; frame <= last; frame++) begin
            if (!pair_count.exists(frame)) begin
                check(0, $sformatf("no row pair of frame %0d seen at the ssd_path output", frame));
                continue;
            end
            note($sformatf("FIGURE pairs frame=%0d count=%0d clocks_mean=%0.1f clocks_max=%0d run_min=%0d run_max=%0d spacing_min=%0d spacing_mean=%0.1f",
                           frame, pair_count[frame], real'(pair_clocks_sum[frame]) / pair_count[frame],
                           pair_clocks_max[frame], pair_run_min[frame], pair_run_max[frame],
                           pair_spacing_min.exists(frame) ? pair_spacing_min[frame] : -1,
                           pair_spacing_count.exists(frame)
                               ? real'(pair_spacing_sum[frame]) / pair_spacing_count[frame] : -1.0));
            check(pair_count[frame] == frame_height / 2 && pair_order_errors[frame] == 0,
                  $sformatf("frame %0d: %0d row pairs, %0d out of order, expected %0d in order", frame,
                            pair_count[frame], pair_order_errors[frame], frame_height / 2));
            check(pair_run_min[frame] == frame_width && pair_run_max[frame] == frame_width,
                  $sformatf("frame %0d: pair output runs of %0d to %0d clocks, expected %0d", frame,
                            pair_run_min[frame], pair_run_max[frame], frame_width));
            pairs += pair_count[frame];
            clocks_sum += pair_clocks_sum[frame];
            if (pair_clocks_max[frame] > clocks_max) clocks_max = pair_clocks_max[frame];
        end
        check(pairs > 0, "core clocks per row pair not measured");
        if (pairs > 0)
            note($sformatf("FIGURE pairs frame=all count=%0d clocks_mean=%0.1f clocks_max=%0d",
                           pairs, real'(clocks_sum) / pairs, clocks_max));
        check(path_flag_clocks == 0, $sformatf("pixel path overrun or late flags high for %0d clocks", path_flag_clocks));
    endtask

    // NARROW LINES
    // Frames `width` pixels wide on input lines of `clocks` link clocks. The
    // display line is as long, so display and input frames last as long.
    task automatic narrow_lines(input int width, input int clocks);
        frame_width = width;
        line_clocks = clocks;
        line_ns = clocks * LINK_PERIOD_NS;
        core_line_time = int'(clocks * 90.0 / 74.25);
        display_sync_start = width / 2 + 4;
        display_sync_end = width / 2 + 10;
        transmitter.set_format(width, clocks);
        memory_luma.row_words = width / 4;
        memory_mask.row_words = width / 8;
        monitor.mask_width = width;
    endtask

    // STORED LUMA
    // The previous-frame reader opens only a stored frame, so every row it
    // fetches from the luma SDRAM must be the row sent in that line of the
    // frame before the one in progress.
    bit luma_check = 0;
    int luma_rows_read [int];
    int luma_rows_wrong [int];
    int luma_reports = 0;

    task automatic check_luma_read(input int page);
        int frame, row, wrong, first_wrong;
        logic [31:0] word, expected, first_word, first_expected;

        frame = link_frame - 1;
        row = page % 1088;
        if (!luma_rows_read.exists(frame)) begin
            luma_rows_read[frame] = 0;
            luma_rows_wrong[frame] = 0;
        end
        luma_rows_read[frame]++;
        if (row >= frame_height) begin
            luma_rows_wrong[frame]++;
            check(0, $sformatf("luma READ of page %0d, line %0d of a %0d-line frame", page, row, frame_height));
            return;
        end

        wrong = 0;
        first_wrong = -1;
        for (int column = 0; column < frame_width / 4; column++) begin
            word = memory_luma_chip.fetch(memory_luma_chip.address_of(page % 4, page / 4, column));
            for (int index = 0; index < 4; index++)
                expected[8 * index +: 8] = link_tx_pkg::luma_value(frame, row, 4 * column + index);
            if (word !== expected) begin
                if (first_wrong < 0) begin
                    first_wrong = column;
                    first_word = word;
                    first_expected = expected;
                end
                wrong++;
            end
        end
        if (wrong == 0) return;

        luma_rows_wrong[frame]++;
        luma_reports++;
        if (luma_reports <= 12)
            note($sformatf("LUMA frame=%0d line=%0d buffer=%0d: %0d of %0d words differ, word %0d holds %h, sent %h",
                           frame, row, page / 1088, wrong, frame_width / 4, first_wrong, first_word,
                           first_expected));
    endtask

    initial forever begin
        @(memory_luma.reads);
        if (luma_check) check_luma_read(memory_luma.read_page);
    end

    // Rows read back as the previous luma of frames from..to.
    task automatic check_stored_luma(input int from, input int to, input string what);
        int read, wrong;
        read = 0;
        wrong = 0;
        for (int frame = from; frame <= to; frame++)
            if (luma_rows_read.exists(frame)) begin
                read += luma_rows_read[frame];
                wrong += luma_rows_wrong[frame];
            end
        note($sformatf("%s: %0d luma rows of frames %0d to %0d read back as previous luma, %0d differ from the rows sent",
                       what, read, from, to, wrong));
        check(wrong == 0, $sformatf("%s: %0d stored luma rows of frames %0d to %0d differ from the rows sent",
                                    what, wrong, from, to));
    endtask

    // STREAM CHECKS
    // From frame `start` on, masks are compared with the model chain that
    // starts there, in the mask SDRAM and on the output link, and every luma
    // row read back as previous luma with the row sent. The TAG offset is
    // taken from the core's frame number in mid-frame.
    int stream_start = -1;
    int stream_mask_errors = 0;
    int stream_compared = 0;

    task automatic watch_streams(input int start, input string options);
        int tag_offset;
        if (link_line < 2) wait_link_line(link_frame, 2);
        tag_offset = (core_frame_number() - link_frame) & 3;
        make_model_masks(start, link_frame + 14, options);
        follow_model_masks(tag_offset);
        if (stream_start != start) memory_mismatches.delete();
        memory_check_from = start;
        stream_start = start;
        stream_mask_errors = monitor.mask_errors;
        stream_compared = monitor.compared_frames;
        luma_check = 1;
    endtask

    // Frames from..to: their masks read back from memory equal the model,
    // every refined display frame since watch_streams equals it, and no
    // luma row read back since the start of the test differs from the row
    // sent. Each frame after `from` whose model mask is valid must have had
    // its whole previous frame read back.
    task automatic check_streams(input int from, input int to, input string what);
        int missing;
        check_stored_luma(stream_start, to, what);
        missing = 0;
        for (int frame = from; frame <= to; frame++) begin
            if (!memory_mismatches.exists(frame)) begin
                missing++;
                note($sformatf("%s: mask of frame %0d not read back from the mask SDRAM", what, frame));
                continue;
            end
            if (model_valid.exists(frame) && model_valid[frame] != 0)
                check(luma_rows_read.exists(frame - 1) && luma_rows_read[frame - 1] >= frame_height,
                      $sformatf("%s: %0d luma rows of frame %0d read back for the refined mask of frame %0d",
                                what, luma_rows_read.exists(frame - 1) ? luma_rows_read[frame - 1] : 0,
                                frame - 1, frame));
        end
        check(missing == 0, $sformatf("%s: %0d masks of frames %0d to %0d never completed in the mask SDRAM",
                                      what, missing, from, to));
        check(monitor.mask_errors == stream_mask_errors,
              $sformatf("%s: %0d display frames differ from the model", what, monitor.mask_errors - stream_mask_errors));
        check(monitor.compared_frames > stream_compared,
              $sformatf("%s: no display frame compared with the model", what));
        note($sformatf("%s: %0d display frames compared with the model, %0d differ", what,
                       monitor.compared_frames - stream_compared, monitor.mask_errors - stream_mask_errors));
    endtask

    // Counters since the last CLEAR_COUNTERS.
    task automatic check_link_counters(input int bad_lines_expected, input int damaged_expected,
                                       input int losses_expected, input string what);
        logic [15:0] bad_lines, damaged, losses;
        read_register(BAD_LINES, bad_lines);
        read_register(DAMAGED_FRAMES, damaged);
        read_register(LOSSES, losses);
        note($sformatf("%s: BAD_LINES %0d, DAMAGED_FRAMES %0d, LOSSES %0d", what, bad_lines, damaged, losses));
        check(bad_lines == 16'(bad_lines_expected),
              $sformatf("%s: BAD_LINES %0d, expected %0d", what, bad_lines, bad_lines_expected));
        check(damaged == 16'(damaged_expected),
              $sformatf("%s: DAMAGED_FRAMES %0d, expected %0d", what, damaged, damaged_expected));
        check(losses == 16'(losses_expected),
              $sformatf("%s: LOSSES %0d, expected %0d", what, losses, losses_expected));
    endtask

    // Narrow frames at the fastest line rate of the link, with the SDRAMs
    // ready before the receive lock rises.
    task automatic bring_up_narrow(input int width);
        narrow_lines(width, width / 2 + 18);
        link_after_memory = 1;
        bring_up();
    endtask

    // ENTRY COUNT
    // One active line of frame N has one data entry too many or too few. N
    // is damaged, and every later frame must still be stored row for row.
    task automatic entry_count_case(input int extra, input bit crc_symbol, input string what);
        int frame;

        bring_up_narrow(64);
        clear_counters_mid_frame();
        frame = link_frame + 1;

        // A flipped bit in the CRC symbol makes the CRC word a data entry of
        // the line, which then has no CRC word.
        if (crc_symbol) begin
            inject_frame.push_back(frame);
            inject_line.push_back(5);
            inject_clock.push_back(frame_width / 2);
            inject_flip.push_back(28'h1 << 21);
        end else begin
            transmitter.add_line_length(frame, 5, extra);
        end
        watch_streams(relock_frame, $sformatf("--damaged %0d", frame));

        wait_link_line(frame + 6, 4);
        check(!crc_symbol || injected == 1, $sformatf("%s: %0d errors injected, expected 1", what, injected));
        check_link_counters(1, 1, 0, what);
        check_streams(frame + 1, frame + 5, what);
    endtask

    task automatic test_crc_symbol_error();
        entry_count_case(1, 1, "CRC symbol decoded as data");
    endtask

    task automatic test_long_line();
        entry_count_case(1, 0, "33 data clocks");
    endtask

    task automatic test_short_line();
        entry_count_case(-1, 0, "31 data clocks");
    endtask

    // Four lines of the wrong length within 16 lines, each with a good CRC
    // over its data clocks, are a burst of bad lines.
    task automatic test_wrong_length_burst();
        int frame;
        realtime loss_time;
        logic [15:0] losses, bad_lines;

        bring_up_narrow(64);
        watch_streams(relock_frame, "");
        clear_counters_mid_frame();
        frame = link_frame + 1;
        transmitter.add_line_length(frame, 2, 1);
        transmitter.add_line_length(frame, 6, -1);
        transmitter.add_line_length(frame, 10, 1);
        transmitter.add_line_length(frame, 14, -1);
        wait_link_line(frame, 15);
        loss_time = $realtime;
        #(3.0 * line_ns);
        read_register(LOSSES, losses);
        read_register(BAD_LINES, bad_lines);
        note($sformatf("four lines of the wrong length: BAD_LINES %0d, LOSSES %0d", bad_lines, losses));
        check(bad_lines == 4, $sformatf("BAD_LINES %0d after four lines of the wrong length, expected 4", bad_lines));
        check(losses == 1, $sformatf("LOSSES %0d after four bad lines within 16 lines, expected 1", losses));
        if (losses == 1) check_recovery(loss_time, "wrong-length burst");
    endtask

    // MEMORY READINESS
    // Time from a memory lock to the end of initialization: the reset
    // release, 8 + 26,700 NOP, PRECHARGE ALL and 2 NOP, eight refreshes of
    // 15 clocks and the MODE REGISTER SET, at 7.5 ns.
    localparam real POWER_UP_INIT_NS = 26836 * 7.5;

    // Ready is taken at the later LOAD MODE REGISTER of the two SDRAMs.
    function automatic realtime memory_ready_time();
        return memory_luma.mode_time > memory_mask.mode_time ? memory_luma.mode_time : memory_mask.mode_time;
    endfunction

    // First frame that starts after both `relock_time` and the memory is
    // ready, which is the first frame the design may store. -1 if an ACT_FS
    // lies so close to the ready time that either frame could be first.
    function automatic int first_storable_frame(input realtime relock_time);
        realtime ready = memory_ready_time();
        foreach (act_fs_time[index]) begin
            if (act_fs_time[index] < relock_time) continue;
            if (act_fs_time[index] > ready - 300.0 && act_fs_time[index] < ready + 300.0) return -1;
            if (act_fs_time[index] > ready) return index;
        end
        return -2;
    endfunction

    // The transmitter holds a blanking line while the link aligns. The hold
    // is released so that frame A starts at a line boundary, and the memory
    // lock is raised so that both SDRAMs are ready `lead_ns` before A + 1
    // starts. Returns A.
    task automatic place_frames_around_ready(input real lead_ns, output int first);
        realtime line_start, act_fs, lock_time, release_time;
        real frame_ns;
        int lines_to_start, step;

        frame_ns = frame_total * line_ns;
        lines_to_start = frame_total - transmitter.hold_line;
        while (link_clock != 0) @(posedge rx_clk);
        line_start = $realtime;
        step = 1;
        forever begin
            act_fs = line_start + (step + lines_to_start) * line_ns;
            lock_time = act_fs + frame_ns - lead_ns - POWER_UP_INIT_NS;
            if (lock_time > $realtime + 1000.0) break;
            step++;
        end
        release_time = line_start + (step + 0.5) * line_ns;
        first = link_frame + 1;
        note($sformatf("frame %0d placed at %0.3f us, memory lock at %0.3f us", first, act_fs / 1000.0,
                       lock_time / 1000.0));
        fork
            begin
                #(lock_time - $realtime);
                mem_pll_locked = 1;
            end
            begin
                #(release_time - $realtime);
                transmitter.hold = 0;
            end
        join
    endtask

    // Power-up with the memory lock held low and the transmitter in
    // blanking until the link is aligned.
    task automatic power_up_held(input int width);
        logic [15:0] status;
        narrow_lines(width, width / 2 + 18);
        memory_lock_held = 1;
        transmitter.hold = 1;
        power_up();
        wait_status(16'h0002, 1500.0, "alignment with the memory held in reset");
        read_register(STATUS, status);
        check(!status[STATUS_MEM_READY], $sformatf("STATUS %h shows the memory ready while its PLL is unlocked", status));
    endtask

    // After the placement: the link relocked at A, the memory was ready
    // lead_ns before A + 1 started, and A + 1 is the first frame to store.
    task automatic check_placement(input int first, input real lead_ns, input string what);
        realtime relock_time, ready;
        int storable;
        wait_relock(0.0, 2.0 * frame_total, relock_time);
        check(relock_time > 0 && frame_of_time(relock_time) == first,
              $sformatf("%s: relock at frame %0d, placed frame %0d", what, frame_of_time(relock_time), first));
        wait_link_frame(first + 1);
        ready = memory_ready_time();
        note($sformatf("%s: relock frame %0d, both SDRAMs ready %0.3f us before frame %0d starts", what, first,
                       (act_fs_time[first + 1] - ready) / 1000.0, first + 1));
        check(ready > act_fs_time[first] && act_fs_time[first + 1] - ready > lead_ns - 400.0
              && act_fs_time[first + 1] - ready < lead_ns + 400.0,
              $sformatf("%s: memory ready %0.3f us before frame %0d starts, placed %0.3f us", what,
                        (act_fs_time[first + 1] - ready) / 1000.0, first + 1, lead_ns / 1000.0));
        storable = first_storable_frame(act_fs_time[first]);
        check(storable == first + 1, $sformatf("%s: first frame to store is %0d, expected %0d", what, storable,
                                               first + 1));
    endtask

    // Frames from the first storable one: its mask all-clear and invalid,
    // the next ones refined, in memory and on the output link, and the
    // stored luma exact throughout.
    task automatic check_stored_from(input int chain, input string what);
        realtime chain_time;
        chain_time = act_fs_time[chain];
        follow_relock(chain_time);
        stream_start = chain;
        stream_mask_errors = monitor.mask_errors;
        stream_compared = monitor.compared_frames;
        luma_check = 1;
        check_relock_masks(chain_time, what);
        check_streams(chain, chain + RELOCK_MASKS, what);
    endtask

    // Case b: a 512-pixel frame A fills the luma write FIFO twice over
    // before the SDRAMs are ready.
    task automatic test_write_fifo_overflow();
        int first;
        power_up_held(512);
        luma_check = 1;
        place_frames_around_ready(2000.0, first);
        check_placement(first, 2000.0, "write FIFO overflow");
        check_stored_from(first + 1, "write FIFO overflow");
    endtask

    // Case c: the 16 rows of frame A wait in the luma write FIFO for the
    // SDRAMs, and A + 1 starts 1 us after they are ready, while A's rows are
    // still being written.
    task automatic test_rows_queued_at_ready();
        int first;
        power_up_held(64);
        luma_check = 1;
        place_frames_around_ready(1000.0, first);
        check_placement(first, 1000.0, "rows queued at ready");
        check_stored_from(first + 1, "rows queued at ready");
    endtask

    // Case a: the memory PLL unlocks for about 700 us, longer than the loss
    // hold and the relock of the link. Frames arrive for 450 us, then the
    // transmitter holds a blanking line while the link relocks once more, so
    // that the relock frame A can be placed. The lock returns so that the
    // memory is ready in the middle of A's active lines.
    localparam real LATER_INIT_NS = 133 * 7.5;  // 8 NOP, PRECHARGE ALL, 8 refreshes, MODE

    task automatic test_memory_reset_long();
        realtime loss_time, relock_write, line_start, act_fs, lock_time, relock_time;
        int first, chain, lines_to_start;

        bring_up_narrow(64);
        watch_streams(relock_frame, "");
        wait_link_line(link_frame + 1, 10);
        mem_pll_locked = 0;
        loss_time = $realtime;
        memory_luma.mark();
        memory_mask.mark();

        #(450.0e3);
        transmitter.hold = 1;
        wait_link_line(link_frame, transmitter.hold_line + 1);
        spi.write(COMMAND, RELOCK);
        relock_write = $realtime;
        while (phy_reset_fall < relock_write && $realtime - relock_write < 100.0e3) #(1000.0);
        check(phy_reset_fall > relock_write, "no receive reset after RELOCK");
        wait_status(16'h0002, 1500.0, "alignment on held blanking lines");

        lines_to_start = frame_total - transmitter.hold_line;
        while (link_clock != 0) @(posedge rx_clk);
        line_start = $realtime;
        act_fs = line_start + (1 + lines_to_start) * line_ns;
        lock_time = act_fs + frame_height / 2 * line_ns - LATER_INIT_NS;
        first = link_frame + 1;
        #(1.5 * line_ns);
        transmitter.hold = 0;
        #(lock_time - $realtime);
        mem_pll_locked = 1;
        note($sformatf("memory PLL unlocked for %0.1f us", (lock_time - loss_time) / 1000.0));

        wait_relock(relock_write, 200.0, relock_time);
        if (relock_time < 0) return;
        wait_link_frame(first + 1);
        check_initialization(memory_luma.initialization_fault(), "luma SDRAM");
        check_initialization(memory_mask.initialization_fault(), "mask SDRAM");
        chain = first_storable_frame(relock_time);
        note($sformatf("relock frame %0d, memory ready %0.1f lines into it, first frame to store %0d",
                       frame_of_time(relock_time), lines_between(act_fs_time[first], memory_ready_time()), chain));
        check(frame_of_time(relock_time) == first, $sformatf("relock at frame %0d, placed frame %0d",
                                                             frame_of_time(relock_time), first));
        check(memory_ready_time() > act_fs_time[first] + 2.0 * line_ns
              && memory_ready_time() < act_fs_time[first] + (frame_height - 2) * line_ns,
              $sformatf("memory ready %0.1f lines after the relock frame started, placed in its active lines",
                        lines_between(act_fs_time[first], memory_ready_time())));
        if (chain < 0) return;
        check_stored_from(chain, "long memory reset");
    endtask

    // END AFTER A LOSS
    // The receive lock drops while the last row burst of frame N is on the
    // SDRAM bus, so the loss flush cuts it. N must not end: the display
    // answers the mask completed before N, and MASKS_WRITTEN counts only
    // masks that completed.
    task automatic cut_last_burst(input bit mask_channel, input string what);
        int frame, tag_offset, full_masks, claimed, shown, buffer;
        realtime loss_time, act_fs, cleared_time, read_time, next_mask;
        logic [15:0] written;

        clear_counters_mid_frame();
        cleared_time = $realtime;
        shown = 0;
        if (link_line < 2) wait_link_line(link_frame, 2);
        tag_offset = (core_frame_number() - link_frame) & 3;
        frame = link_frame + 1;
        wait_link_frame(frame);
        act_fs = act_fs_time[frame];

        // The loss takes about 15 memory clocks to reach a writer. A luma row
        // of 16 words is cut when the lock drops at the ACTIVE of its page,
        // but a mask row of 8 words has to be aimed at earlier, so the lock
        // drops 4 clocks into the burst of the row before, which the last
        // row follows straight away.
        if (mask_channel) begin
            wait (memory_mask.in_write && memory_mask.write_page % 1088 == frame_height - 2
                  && $realtime > act_fs + frame_height * line_ns);
            repeat (4) @(posedge mem_clk);
        end else begin
            wait (memory_luma.in_write && memory_luma.write_page % 1088 == frame_height - 2
                  && $realtime > act_fs + (frame_height - 2) * line_ns);
            buffer = memory_luma.write_page / 1088;
            wait (memory_luma.active_page == 1088 * buffer + frame_height - 1);
        end
        rx_pll_locked = 0;
        loss_time = $realtime;
        repeat (64) @(posedge core_clk);
        rx_pll_locked = 1;

        // the cut burst on the bus
        #(1000.0);
        if (mask_channel) begin
            check(memory_mask.completions > 0
                  && memory_mask.completion_time[memory_mask.completions - 1] > loss_time
                  && memory_mask.completion_words[memory_mask.completions - 1] < frame_width / 8,
                  $sformatf("%s: the loss did not cut the last mask row burst of frame %0d", what, frame));
        end else begin
            check(memory_luma.completions > 0
                  && memory_luma.completion_time[memory_luma.completions - 1] > loss_time
                  && memory_luma.completion_words[memory_luma.completions - 1] < frame_width / 4,
                  $sformatf("%s: the loss did not cut the last luma row burst of frame %0d", what, frame));
        end
        note($sformatf("%s: receive lock dropped %0.1f link clocks after the last data clock of frame %0d, %0d words of its last %s row written",
                       what, (loss_time - act_fs - (frame_height - 1) * line_ns) / LINK_PERIOD_NS - frame_width / 2 + 1,
                       frame, mask_channel ? memory_mask.completion_words[memory_mask.completions - 1]
                                           : memory_luma.completion_words[memory_luma.completions - 1],
                       mask_channel ? "mask" : "luma"));

        // MASKS_WRITTEN counts the masks that completed whole.
        read_time = $realtime;
        read_register(MASKS_WRITTEN, written);
        full_masks = 0;
        for (int index = 0; index < memory_mask.completions; index++)
            if (memory_mask.completion_words[index] == frame_width / 8
                && memory_mask.completion_time[index] > cleared_time
                && memory_mask.completion_time[index] < read_time) full_masks++;
        note($sformatf("%s: MASKS_WRITTEN %0d, %0d whole masks completed on the mask SDRAM since the counters were cleared",
                       what, written, full_masks));
        check(int'(written) == full_masks,
              $sformatf("%s: MASKS_WRITTEN %0d, %0d masks completed", what, written, full_masks));

        // Display frames claimed after the loss, until the next mask
        // completes, show the mask of N - 1.
        claimed = monitor.frames;
        repeat (2) @(monitor.frames);
        next_mask = memory_mask.nth_completion_after(loss_time + 1000.0, 1);
        for (int index = claimed; index < monitor.frames && index < monitor.MAX_FRAMES; index++) begin
            if (monitor.log_time[index] <= loss_time + CLAIM_WINDOW_NS) continue;
            if (next_mask > 0 && monitor.log_time[index] > next_mask - CLAIM_WINDOW_NS) continue;
            shown++;
            note($sformatf("%s: display frame claimed %0.1f us after the loss: TAG %0d REFINED %0d", what,
                           (monitor.log_time[index] - loss_time) / 1000.0, monitor.log_tag[index],
                           monitor.log_refined[index]));
            check(monitor.log_tag[index] == (frame - 1 + tag_offset) % 4,
                  $sformatf("%s: display frame claimed after the loss has TAG %0d, the mask completed before frame %0d has TAG %0d",
                            what, monitor.log_tag[index], frame, (frame - 1 + tag_offset) % 4));
            check(!monitor.log_refined[index], $sformatf("%s: refined display frame after the loss", what));
        end
        check(shown > 0, $sformatf("%s: no display frame claimed between the loss and the next mask", what));
        check_recovery(loss_time, what);
    endtask

    task automatic test_loss_cuts_last_burst();
        bring_up_narrow(64);
        cut_last_burst(1, "mask burst cut");
        cut_last_burst(0, "luma burst cut");
    endtask

    // HISTORY
    // Printed when a test fails: display frames and mask completions in
    // time order.
    task automatic print_history();
        int frame_index, completion_index;
        realtime frame_time, completion_time;
        frame_index = 0;
        completion_index = 0;
        $display("history: display frames (claim time, TAG, REFINED) and mask completions (frame)");
        $display("  %0d non-zero words written to the mask SDRAM", memory_mask.nonzero_words);
        while (frame_index < monitor.frames && frame_index < monitor.MAX_FRAMES
               || completion_index < memory_mask.completions && completion_index < memory_mask.MAX_EVENTS) begin
            frame_time = (frame_index < monitor.frames && frame_index < monitor.MAX_FRAMES)
                         ? monitor.log_time[frame_index] : 1.0e30;
            completion_time = (completion_index < memory_mask.completions && completion_index < memory_mask.MAX_EVENTS)
                              ? memory_mask.completion_time[completion_index] : 1.0e30;
            if (frame_time <= completion_time) begin
                $display("  %9.3f ms  display frame %0d: TAG %0d REFINED %0d, %0d non-zero pixel pairs, %0d mismatches",
                         frame_time / 1.0e6, frame_index, monitor.log_tag[frame_index], monitor.log_refined[frame_index],
                         monitor.log_nonzero[frame_index], monitor.log_mismatches[frame_index]);
                frame_index++;
            end else begin
                $display("  %9.3f ms  mask of link frame %0d complete", completion_time / 1.0e6,
                         frame_of_completion(completion_index));
                completion_index++;
            end
        end
    endtask

    `include "tests_resize.svh"
    `include "tests_claim.svh"

    // DISPATCH
    task automatic run_test(input string name);
        case (name)
            "single_bit_errors": test_single_bit_errors();
            "crc_burst_then_clean": test_crc_burst_then_clean();
            "clock_stop": test_clock_stop();
            "frame_slip": test_frame_slip();
            "bad_line_per_frame": test_bad_line_per_frame();
            "display_drift": test_display_drift();
            "domain_resets": test_domain_resets();
            "mem_reset_mid_burst": test_mem_reset_mid_burst();
            "spi_mid_frame": test_spi_mid_frame();
            "display_sweep": test_display_sweep();
            "steady_state": test_steady_state();
            "full_frame": test_full_frame();
            "relock_resize": test_relock_resize();
            "crc_symbol_error": test_crc_symbol_error();
            "long_line": test_long_line();
            "short_line": test_short_line();
            "wrong_length_burst": test_wrong_length_burst();
            "memory_reset_long": test_memory_reset_long();
            "write_fifo_overflow": test_write_fifo_overflow();
            "rows_queued_at_ready": test_rows_queued_at_ready();
            "loss_cuts_last_burst": test_loss_cuts_last_burst();
            "relock_claim_race": test_relock_claim_race();
            default: check(0, $sformatf("unknown test '%s'", name));
        endcase
    endtask
