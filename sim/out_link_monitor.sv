// Output link word decoder with display timing and mask checks.
`timescale 1ns/1ps

module out_link_monitor #(
    parameter int MAX_WIDTH = 1920,
    parameter int MAX_HEIGHT = 64,
    parameter int SLOTS = 8,                // expected masks held at once
    parameter int MAX_FRAMES = 4096,        // display frames logged
    parameter int MAX_ERRORS_SHOWN = 20
) (
    input logic        clk,
    input logic [13:0] word,
    input logic        underflow            // display FIFO starvation probe, 0 if not wired
);

    localparam int PIXELS = MAX_WIDTH * MAX_HEIGHT;

    // EXPECTED TIMING
    int h_total = 1100, h_active = 960, h_sync_start = 1004, h_sync_end = 1026;
    int v_total = 1125, v_active = 1080, v_sync_start = 1084, v_sync_end = 1089;
    int pending_h_total, pending_h_active, pending_h_sync_start, pending_h_sync_end;
    int pending_v_total, pending_v_active, pending_v_sync_start, pending_v_sync_end;
    bit timing_pending = 0;

    // EXPECTED MASKS
    // Mode 0 expects a zero mask everywhere. Mode 1 compares every refined
    // frame with the slot that slot_of_tag names for its TAG. A frame sent
    // with REFINED 0 must be zero, or match that slot up to a cut at a mask
    // word and be zero from there on, as after an underflow or a memory
    // reset. A slot of -1 leaves the frame unchecked, and -2 means that no
    // frame with mask pixels may carry the TAG.
    int expect_mode = 0;
    int mask_width = MAX_WIDTH;             // row stride of the expected files
    int slot_of_tag [4] = '{-1, -1, -1, -1};
    logic [3:0] expected [SLOTS][PIXELS];
    logic [3:0] captured [PIXELS];

    // STATE
    bit enabled = 0;
    bit synced = 0;
    int h = 0, v = 0;
    int blank_clocks = 0;                   // clocks since DE was last high
    realtime last_clock_time = 0;
    realtime clock_period = 0;
    bit frame_open = 0;                     // a frame start has been seen or estimated
    realtime frame_open_time = 0;
    logic [2:0] frame_flags = '0;           // {REFINED, TAG} held since the frame start
    bit flags_known = 0;
    int frame_nonzero = 0;
    int last_nonzero_row = -1;              // last non-zero pixel of the frame in raster order
    int last_nonzero_column = -1;

    // RESULTS
    int errors = 0;
    int timing_errors = 0;
    int mask_errors = 0;
    int flag_errors = 0;
    int order_errors = 0;
    int frames = 0;                         // display frames completed and logged
    int refined_frames = 0;
    int cut_frames = 0;                     // REFINED 0 with mask pixels before a cut
    int compared_frames = 0;                // compared with an expected mask
    int repeats = 0;
    int skips = 0;
    int resyncs = 0;
    int underflows = 0;
    int last_shown_tag = -1;                // TAG of the frame before, if that frame read its buffer
    realtime sync_time = 0;
    realtime start_time = 0;
    int start_to_sync_clocks = 0;           // clocks from start() to the first DE after it
    int clocks_since_start = 0;

    // Log of completed display frames. The time is that of the frame start
    // that claimed the buffer, and TAG and REFINED are those sent at the
    // next frame start, which describe the active lines between the two.
    realtime log_time [MAX_FRAMES];
    int      log_tag [MAX_FRAMES];
    bit      log_refined [MAX_FRAMES];
    int      log_mismatches [MAX_FRAMES];
    int      log_nonzero [MAX_FRAMES];
    int      log_cut_row [MAX_FRAMES];      // line of the cut in a cut frame, else -1
    bit      log_compared [MAX_FRAMES];

    // FIELDS
    wire [3:0] mask0    = word[3:0];
    wire [3:0] mask1    = word[7:4];
    wire       de       = word[8];
    wire       hs       = word[9];
    wire       vs       = word[10];
    wire [1:0] tag      = word[12:11];
    wire       refined  = word[13];

    // CONTROL TASKS
    task automatic set_timing(input int ht, input int ha, input int hss, input int hse,
                              input int vt, input int va, input int vss, input int vse);
        h_total = ht; h_active = ha; h_sync_start = hss; h_sync_end = hse;
        v_total = vt; v_active = va; v_sync_start = vss; v_sync_end = vse;
    endtask

    // New timing that the display takes at its next frame start.
    task automatic set_timing_next_frame(input int ht, input int ha, input int hss, input int hse,
                                         input int vt, input int va, input int vss, input int vse);
        pending_h_total = ht; pending_h_active = ha; pending_h_sync_start = hss; pending_h_sync_end = hse;
        pending_v_total = vt; pending_v_active = va; pending_v_sync_start = vss; pending_v_sync_end = vse;
        timing_pending = 1;
    endtask

    task automatic start();
        start_time = $realtime;
        clocks_since_start = 0;
        enabled = 1;
        synced = 0;
        frame_open = 0;
        blank_clocks = 0;
    endtask

    task automatic stop();
        enabled = 0;
        synced = 0;
        frame_open = 0;
    endtask

    // Forget the TAG of the frame before, for example after a loss.
    task automatic reset_order();
        last_shown_tag = -1;
    endtask

    task automatic clear_expected(input int slot);
        for (int index = 0; index < PIXELS; index++) expected[slot][index] = 4'h0;
    endtask

    // One hex digit per pixel and line, rows of mask_width pixels.
    task automatic load_expected(input int slot, input string path);
        int handle, value, count;
        clear_expected(slot);
        handle = $fopen(path, "r");
        if (handle == 0) begin
            report("file", $sformatf("cannot open %s", path));
            return;
        end
        count = 0;
        while (count < PIXELS && $fscanf(handle, "%h", value) == 1) begin
            expected[slot][count] = 4'(value);
            count++;
        end
        $fclose(handle);
        if (count == 0) report("file", $sformatf("no values in %s", path));
    endtask

    function automatic void report(input string kind, input string text);
        errors++;
        if (errors <= MAX_ERRORS_SHOWN)
            $display("%t out_link_monitor: %s: %s (line %0d, clock %0d)", $realtime, kind, text, v, h);
    endfunction

    function automatic void note(input string text);
        $display("%t out_link_monitor: %s", $realtime, text);
    endfunction

    // Mismatches against an expected slot in raster order, up to but not
    // including pixel end_column of row end_row.
    function automatic int compare_expected(input int slot, input int end_row, input int end_column);
        int mismatches, columns, index;
        mismatches = 0;
        for (int row = 0; row <= end_row && row < v_active && row < MAX_HEIGHT; row++) begin
            columns = (row < end_row) ? 2 * h_active : end_column;
            for (int column = 0; column < columns && column < mask_width; column++) begin
                index = row * mask_width + column;
                if (captured[index] != expected[slot][index]) begin
                    if (mismatches == 0)
                        report("mask", $sformatf("pixel %0d of row %0d is %h, expected %h (TAG %0d, REFINED %0d)",
                                                 column, row, captured[index], expected[slot][index], tag, refined));
                    mismatches++;
                end
            end
        end
        return mismatches;
    endfunction

    // FRAME END
    // Called at a frame start with the TAG and REFINED sent there.
    function automatic void complete_frame();
        int delta, mismatches, slot, cut_row, cut_column;
        bit compared, cut;

        mismatches = 0;
        compared = 0;
        cut = 0;
        cut_row = -1;
        slot = slot_of_tag[tag];
        if (expect_mode == 1 && refined && slot >= 0) begin
            mismatches = compare_expected(slot, v_active, 0);
            compared = 1;
        end else if (expect_mode == 1 && refined && slot == -2) begin
            mismatches = 1;
            report("mask", $sformatf("refined frame with TAG %0d, whose mask is invalid", tag));
        end else if (expect_mode == 1 && !refined && frame_nonzero > 0) begin
            // The mask can only stop at a read clock, so the earliest cut
            // that fits is the mask word after the last non-zero pixel. Every
            // later cut needs the same prefix plus zeros in the mask.
            cut = 1;
            cut_row = last_nonzero_row;
            cut_column = (last_nonzero_column / 8 + 1) * 8;
            if (cut_column >= 2 * h_active) begin
                cut_row++;
                cut_column = 0;
            end
            if (cut_row >= v_active) begin
                mismatches = frame_nonzero;
                report("mask", $sformatf("REFINED 0 frame (TAG %0d) with mask pixels in its last word", tag));
            end else if (slot >= 0) begin
                mismatches = compare_expected(slot, cut_row, cut_column);
                compared = 1;
            end else if (slot == -2) begin
                mismatches = frame_nonzero;
                report("mask", $sformatf("REFINED 0 frame with mask pixels and TAG %0d, whose mask is invalid", tag));
            end
            note($sformatf("REFINED 0 frame with TAG %0d cut at line %0d, pixel %0d: %s", tag, cut_row, cut_column,
                           mismatches > 0 ? $sformatf("%0d pixels wrong", mismatches)
                           : compared ? "prefix matches the expected mask"
                           : "no expected mask for the TAG, not compared"));
        end
        if (mismatches > 0) mask_errors++;
        if (compared) compared_frames++;
        if (cut) cut_frames++;

        if (frames < MAX_FRAMES) begin
            log_time[frames] = frame_open_time;
            log_tag[frames] = int'(tag);
            log_refined[frames] = refined;
            log_mismatches[frames] = mismatches;
            log_nonzero[frames] = frame_nonzero;
            log_cut_row[frames] = cut_row;
            log_compared[frames] = compared;
        end
        frames++;

        // TAG steps are judged between two frames in a row that both read
        // their buffer, because modulo 4 a gap of all-clear frames hides how
        // far it moved. A cut frame read its buffer up to the cut.
        if (refined) refined_frames++;
        if (refined || cut) begin
            if (last_shown_tag >= 0) begin
                delta = (int'(tag) - last_shown_tag + 4) % 4;
                if (delta == 0) repeats++;
                else if (delta == 2) skips++;
                else if (delta == 3) begin
                    order_errors++;
                    report("tag order", $sformatf("TAG %0d follows TAG %0d", tag, last_shown_tag));
                end
            end
            last_shown_tag = int'(tag);
        end else begin
            last_shown_tag = -1;
        end
    endfunction

    function automatic void open_frame(input realtime when);
        frame_open = 1;
        frame_open_time = when;
        frame_flags = {refined, tag};
        flags_known = 1;
        frame_nonzero = 0;
        last_nonzero_row = -1;
        last_nonzero_column = -1;
    endfunction

    // CLOCK BY CLOCK
    always @(posedge clk) begin
        if (last_clock_time > 0) clock_period = $realtime - last_clock_time;
        last_clock_time = $realtime;
        if (underflow === 1'b1) underflows++;
        clocks_since_start++;

        if (enabled && !synced) begin
            // Sync on the first DE that follows at least one whole blank line.
            if (de && blank_clocks >= h_total) begin
                synced = 1;
                resyncs++;
                sync_time = $realtime;
                start_to_sync_clocks = clocks_since_start;
                h = 0;
                v = 0;
                if (!frame_open)
                    open_frame($realtime - clock_period * (v_total - v_active) * h_total);
            end
        end else if (enabled && synced) begin
            if (h == h_total - 1) begin
                h = 0;
                v = (v == v_total - 1) ? 0 : v + 1;
            end else begin
                h = h + 1;
            end
            if (v == v_active && h == 0) begin
                if (frame_open) complete_frame();
                open_frame($realtime);
                if (timing_pending) begin
                    // The display applies new registers here, so the monitor
                    // syncs again on the next active line.
                    set_timing(pending_h_total, pending_h_active, pending_h_sync_start, pending_h_sync_end,
                               pending_v_total, pending_v_active, pending_v_sync_start, pending_v_sync_end);
                    timing_pending = 0;
                    synced = 0;
                    blank_clocks = 0;
                end
            end
        end

        if (enabled && synced) check_word();

        blank_clocks = de ? 0 : blank_clocks + 1;
    end

    // CHECKS OF ONE WORD
    function automatic void check_word();
        bit de_expected, hs_expected, vs_expected;

        de_expected = (h < h_active) && (v < v_active);
        hs_expected = (h >= h_sync_start) && (h < h_sync_end);
        vs_expected = (v >= v_sync_start) && (v < v_sync_end);

        if ($isunknown(word)) begin
            report("unknown", $sformatf("word %b", word));
            synced = 0;
            frame_open = 0;
            return;
        end

        if (de !== de_expected || hs !== hs_expected || vs !== vs_expected) begin
            timing_errors++;
            report("timing", $sformatf("DE/HS/VS %b%b%b, expected %b%b%b",
                                       de, hs, vs, de_expected, hs_expected, vs_expected));
            synced = 0;
            frame_open = 0;
            return;
        end

        if (flags_known && {refined, tag} != frame_flags) begin
            flag_errors++;
            report("flags", $sformatf("TAG/REFINED %0d/%0d changed inside the frame (was %0d/%0d)",
                                      tag, refined, frame_flags[1:0], frame_flags[2]));
            frame_flags = {refined, tag};
        end

        if (!de) begin
            if (mask0 != 0 || mask1 != 0) begin
                mask_errors++;
                report("mask", $sformatf("mask %h %h outside display enable", mask1, mask0));
            end
            return;
        end

        if (mask0 != 0 || mask1 != 0) begin
            frame_nonzero++;
            last_nonzero_row = v;
            last_nonzero_column = (mask1 != 0) ? 2 * h + 1 : 2 * h;
            if (expect_mode == 0) begin
                mask_errors++;
                report("mask", $sformatf("mask %h %h at pixel %0d, expected all-clear", mask1, mask0, 2 * h));
            end
        end
        if (v < MAX_HEIGHT && 2 * h + 1 < mask_width) begin
            captured[v * mask_width + 2 * h] = mask0;
            captured[v * mask_width + 2 * h + 1] = mask1;
        end
    endfunction

    // SUMMARY
    function automatic string summary();
        return $sformatf("%0d display frames, %0d refined, %0d cut short with REFINED 0, %0d compared with an expected mask, %0d errors (timing %0d, mask %0d, flags %0d, order %0d)",
                         frames, refined_frames, cut_frames, compared_frames, errors, timing_errors, mask_errors,
                         flag_errors, order_errors);
    endfunction

    final
        if (frames > 0) $display("%m: %s", summary());

endmodule
