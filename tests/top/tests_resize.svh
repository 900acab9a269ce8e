    // RELOCK WITH A NEW FRAME SIZE
    // Bursts on both SDRAMs are timed at the chip pins while the test runs.
    // Every burst must have the row length of the old or the new size and
    // stay inside its page, and no refresh gap may pass 1527 clocks.
    localparam int RESIZE_WIDTH = 64;
    localparam int RESIZE_HEIGHT = 40;

    bit      resize_watch = 0;
    int      resize_lengths [2][2];             // [channel] = {old, new} row words
    int      resize_burst_length [2][$];        // -1 while the burst runs
    realtime resize_burst_start [2][$];         // READ or WRITE at the chip
    realtime resize_burst_end [2][$];
    int      resize_burst_row [2][$];           // row of the frame buffer, page mod 1088
    int      resize_open_page [2] = '{0, 0};
    int      resize_longest_gap [2] = '{0, 0};
    int      resize_cycle [2] = '{0, 0};
    int      resize_access_at [2] = '{-1, -1};
    int      resize_refresh_at [2] = '{-1, -1};
    event    resize_mask_read;

    task automatic resize_command(input int channel, input logic cs_n, input logic ras_n, input logic cas_n,
                                  input logic we_n, input logic [1:0] ba, input logic [12:0] a);
        string name;
        int length, gap;
        name = channel == 0 ? "luma" : "mask";
        resize_cycle[channel]++;
        if (cs_n !== 1'b0) return;
        case ({ras_n, cas_n, we_n})
            3'b011: resize_open_page[channel] = 4 * int'(a) + int'(ba);
            3'b101, 3'b100: begin
                resize_access_at[channel] = resize_cycle[channel];
                resize_burst_row[channel].push_back(resize_open_page[channel] % 1088);
                resize_burst_length[channel].push_back(-1);
                resize_burst_start[channel].push_back($realtime);
                resize_burst_end[channel].push_back(-1.0);
                if (channel == 1 && we_n) -> resize_mask_read;
            end
            3'b110: if (resize_access_at[channel] >= 0) begin
                length = resize_cycle[channel] - resize_access_at[channel];
                resize_access_at[channel] = -1;
                resize_burst_length[channel][$] = length;
                resize_burst_end[channel][$] = $realtime;
                check(length <= 512 && (length == resize_lengths[channel][0] || length == resize_lengths[channel][1]),
                      $sformatf("%s burst of %0d words, rows are %0d or %0d words", name, length,
                                resize_lengths[channel][0], resize_lengths[channel][1]));
            end
            3'b001: begin
                gap = resize_cycle[channel] - resize_refresh_at[channel];
                if (resize_refresh_at[channel] >= 0) begin
                    if (gap > resize_longest_gap[channel]) resize_longest_gap[channel] = gap;
                    check(gap <= 1527, $sformatf("%s AUTO REFRESH %0d clocks after the one before, at most 1527",
                                                 name, gap));
                end
                resize_refresh_at[channel] = resize_cycle[channel];
            end
            default: ;
        endcase
    endtask

    always @(posedge lsd_chip_clk)
        if (resize_watch)
            resize_command(0, lsd_chip_cs_n, lsd_chip_ras_n, lsd_chip_cas_n, lsd_chip_we_n, lsd_chip_ba, lsd_chip_a);

    always @(posedge msd_chip_clk)
        if (resize_watch)
            resize_command(1, msd_chip_cs_n, msd_chip_ras_n, msd_chip_cas_n, msd_chip_we_n, msd_chip_ba, msd_chip_a);

    // The RELOCK takes effect inside a display row fetch, in the active lines
    // of a display frame that claimed a refined mask, and that frame must go
    // out as its claimed mask or as all-clear with REFINED 0 after a clean
    // prefix. At these frame sizes the other mask traffic falls into the
    // display's blanking, so a mask read in display lines 5 to 10 is a
    // display fetch. Fetches recur once a display line, and a RELOCK takes
    // effect about 2.6 us after its write starts, so the write starts 1.7 us
    // before the fetch one line after an observed one.
    task automatic test_relock_resize();
        int tag_offset, display_frame, relock_line, burst, refined, mismatches, nonzero;
        bit in_flight;
        realtime search_start, fetch_seen, relock_time;
        logic [15:0] status;

        bring_up();
        tag_offset = learn_tag_offset($realtime);
        check(tag_offset >= 0, "no refined display frame showing the newest mask after bring-up");
        make_model_masks(relock_frame, link_frame + 8, "");
        follow_model_masks(tag_offset);

        // Size registers reach the design only in the loss hold of a RELOCK.
        spi.write(WIDTH, 16'(RESIZE_WIDTH));
        spi.write(HEIGHT, 16'(RESIZE_HEIGHT));
        spi.write(LINE_TIME, 16'(CORE_LINE_TIME));
        resize_lengths[0] = '{FRAME_WIDTH / 4, RESIZE_WIDTH / 4};
        resize_lengths[1] = '{FRAME_WIDTH / 8, RESIZE_WIDTH / 8};
        resize_watch = 1;

        // RELOCK
        fetch_seen = -1.0;
        search_start = $realtime;
        while ($realtime - search_start < 4.0 * frame_total * LINE_NS) begin
            @(resize_mask_read);
            if (monitor.synced && monitor.v >= 5 && monitor.v <= 10) begin
                fetch_seen = $realtime;
                break;
            end
        end
        check(fetch_seen > 0, "no display fetch in display lines 5 to 10 for four frames");
        if (fetch_seen < 0) return;
        #(LINE_NS - 1700.0);
        burst = resize_burst_length[1].size();
        display_frame = monitor.frames;
        relock_line = monitor.v;
        spi.write(COMMAND, RELOCK);
        relock_time = $realtime;
        read_register(STATUS, status);
        check(status[STATUS_LOSS_HOLD], $sformatf("no loss hold after the RELOCK (STATUS %h)", status));

        // The display registers follow for the new size, well before the
        // next display frame start.
        spi.write(DISP_H_ACTIVE, 16'(RESIZE_WIDTH / 2));
        spi.write(DISP_V_ACTIVE, 16'(RESIZE_HEIGHT));
        spi.write(DISP_V_TOTAL, 16'(RESIZE_HEIGHT + 24));
        spi.write(DISP_V_SYNC_START, 16'(RESIZE_HEIGHT + 4));
        spi.write(DISP_V_SYNC_END, 16'(RESIZE_HEIGHT + 9));
        monitor.set_timing_next_frame(H_TOTAL, RESIZE_WIDTH / 2, 1004, 1026, RESIZE_HEIGHT + 24, RESIZE_HEIGHT,
                                      RESIZE_HEIGHT + 4, RESIZE_HEIGHT + 9);

        // THE FETCH IN FLIGHT
        // The RELOCK acts in the 0.2 us of idle time that ends the write
        // task, so the fetch must begin before that and end after it.
        while ((resize_burst_length[1].size() <= burst || resize_burst_length[1][burst] < 0)
               && $realtime - relock_time < 20000.0) #(100.0);
        if (resize_burst_length[1].size() <= burst) begin
            check(0, "no display fetch began after the RELOCK write started, so the test cannot decide");
        end else begin
            note($sformatf("RELOCK to %0d x %0d in display line %0d, %0.2f us into a fetch of row %0d, %0d words, that ended %0.2f us after it",
                           RESIZE_WIDTH, RESIZE_HEIGHT, relock_line,
                           (relock_time - resize_burst_start[1][burst]) / 1000.0, resize_burst_row[1][burst],
                           resize_burst_length[1][burst], (resize_burst_end[1][burst] - relock_time) / 1000.0));
            in_flight = resize_burst_start[1][burst] < relock_time - 200.0
                        && (resize_burst_length[1][burst] < 0 || resize_burst_end[1][burst] > relock_time)
                        && resize_burst_row[1][burst] > relock_line && resize_burst_row[1][burst] < frame_height;
            check(in_flight, "the RELOCK did not take effect inside the fetch of a row still to be shown, so the test cannot decide");
            if (in_flight)
                check(resize_burst_length[1][burst] == FRAME_WIDTH / 8,
                      $sformatf("the display fetch in flight at the RELOCK began with %0d words and ended after %0d",
                                FRAME_WIDTH / 8, resize_burst_length[1][burst]));
        end

        // THE DISPLAY FRAME IN PROGRESS
        while (monitor.frames <= display_frame && $realtime - relock_time < 2.0 * frame_total * LINE_NS) #(LINE_NS);
        check(monitor.frames > display_frame, "the display frame of the RELOCK never ended");
        if (monitor.frames > display_frame && display_frame < monitor.MAX_FRAMES) begin
            refined = monitor.log_refined[display_frame];
            mismatches = monitor.log_mismatches[display_frame];
            nonzero = monitor.log_nonzero[display_frame];
            note($sformatf("display frame of the RELOCK: TAG %0d, REFINED %0d, %0d non-zero pixel pairs, %0d pixels not the claimed mask",
                           monitor.log_tag[display_frame], refined, nonzero, mismatches));
            check(display_frame > 0 && monitor.log_refined[display_frame - 1],
                  "the display frame before the RELOCK was not refined, so the test cannot decide");
            if (refined)
                check(monitor.log_compared[display_frame] && mismatches == 0,
                      $sformatf("display frame of the RELOCK sent REFINED 1 with %0d pixels that are not its claimed mask%s",
                                mismatches, monitor.log_compared[display_frame] ? "" : " (not compared)"));
            else
                check(mismatches == 0 && (nonzero == 0 || monitor.log_compared[display_frame]),
                      $sformatf("display frame of the RELOCK sent REFINED 0 with %0d pixels that are neither its claimed mask nor all-clear",
                                mismatches));
        end

        // Masks of the new size are not modelled, so nothing after this
        // frame is compared.
        model_follow = 0;
        monitor.slot_of_tag = '{-1, -1, -1, -1};
        repeat (2) @(monitor.frames);
        resize_watch = 0;
        note($sformatf("bursts timed: %0d luma, %0d mask, longest refresh gaps %0d and %0d clocks",
                       resize_burst_length[0].size(), resize_burst_length[1].size(), resize_longest_gap[0],
                       resize_longest_gap[1]));
        check(resize_burst_length[0].size() > 0 && resize_burst_length[1].size() > 0,
              "no burst timed on one of the SDRAMs");
    endtask
