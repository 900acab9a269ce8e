    // DESIGN NETS
    // The core reset is forced on its domain reset net, because a core PLL
    // unlock also resets the memory domain.
    task automatic force_core_reset(input bit asserted);
        if (asserted) force dut.core_reset = 1'b1;
        else release dut.core_reset;
    endtask

    task automatic wait_core_reset_release();
        while (dut.core_reset !== 1'b0) @(posedge core_clk);
    endtask

    // Core frame number of the frame in progress, whose low two bits the
    // display sends as TAG with the frame's mask.
    function automatic int core_frame_number();
        return int'(dut.sequencer.frame_number);
    endfunction

    // PAIR PROBES
    // Every row pair is timed in core clocks from the issue of its first block
    // column in ssd_path to its last column at the ssd_path output. The next
    // pair is issued while the last columns of a pair are still in flight, so
    // issue times wait in a queue. Signals are sampled on the falling edge,
    // away from the design's own updates.
    bit     watch_pairs = 0;
    longint core_clocks = 0;
    longint pair_issue_clock [$];
    int     pair_issue_frame [$];
    longint pair_run_start = -1;
    longint last_issue_clock = -1;
    int     last_issue_frame = -1;
    int     path_flag_clocks = 0;               // overrun, overflow, sign or cache late

    int     pair_count [int];
    longint pair_clocks_sum [int];
    int     pair_clocks_max [int];
    int     pair_run_min [int];
    int     pair_run_max [int];
    int     pair_last_y [int];
    int     pair_order_errors [int];
    int     pair_spacing_count [int];
    longint pair_spacing_sum [int];
    int     pair_spacing_min [int];

    always @(negedge core_clk) begin
        int clocks, run, frame;
        if (watch_pairs) begin
            core_clocks++;
            if (dut.path_reset) begin
                pair_issue_clock.delete();
                pair_issue_frame.delete();
                pair_run_start = -1;
                last_issue_frame = -1;
            end else begin
                if (dut.path.errors.issue && !dut.path.errors.in_pair) begin
                    if (last_issue_frame == link_frame) begin
                        clocks = int'(core_clocks - last_issue_clock);
                        if (!pair_spacing_count.exists(link_frame)) begin
                            pair_spacing_count[link_frame] = 0;
                            pair_spacing_sum[link_frame] = 0;
                            pair_spacing_min[link_frame] = clocks;
                        end
                        pair_spacing_count[link_frame]++;
                        pair_spacing_sum[link_frame] += clocks;
                        if (clocks < pair_spacing_min[link_frame]) pair_spacing_min[link_frame] = clocks;
                    end
                    last_issue_clock = core_clocks;
                    last_issue_frame = link_frame;
                    pair_issue_clock.push_back(core_clocks);
                    pair_issue_frame.push_back(link_frame);
                end

                if (dut.path.ssd_pair_start) pair_run_start = core_clocks;

                if (dut.path.ssd_pair_end && pair_issue_clock.size() > 0 && pair_run_start >= 0) begin
                    clocks = int'(core_clocks - pair_issue_clock.pop_front() + 1);
                    frame = pair_issue_frame.pop_front();
                    run = int'(core_clocks - pair_run_start + 1);
                    if (!pair_count.exists(frame)) begin
                        pair_count[frame] = 0;
                        pair_clocks_sum[frame] = 0;
                        pair_clocks_max[frame] = clocks;
                        pair_run_min[frame] = run;
                        pair_run_max[frame] = run;
                        pair_last_y[frame] = -2;
                        pair_order_errors[frame] = 0;
                    end
                    if (int'(dut.path.ssd_y) != pair_last_y[frame] + 2) pair_order_errors[frame]++;
                    pair_last_y[frame] = int'(dut.path.ssd_y);
                    pair_count[frame]++;
                    pair_clocks_sum[frame] += clocks;
                    if (clocks > pair_clocks_max[frame]) pair_clocks_max[frame] = clocks;
                    if (run < pair_run_min[frame]) pair_run_min[frame] = run;
                    if (run > pair_run_max[frame]) pair_run_max[frame] = run;
                end

                if (dut.path_overrun || dut.path_overflow || dut.path_sign_late || dut.path_cache_late)
                    path_flag_clocks++;
            end
        end
    end
