// Bit-level test of rx_phy and link_rx on serial lanes with skew and bit errors.
module tb_link_rx_serial;
    import link_tx_pkg::*;

    // A narrow line keeps the bit-level run short. The receiver does not know the width.
    localparam int WIDTH = 512;
    localparam int HEIGHT = 16;
    localparam int H_TOTAL = 280;
    localparam int V_TOTAL = 40;
    localparam real BIT_PS = 1.0e6 / 519.75;
    localparam int LINES_CHECKED = 30;

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input bit ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // TRANSMITTER AND RECEIVER
    logic        rx_clk;
    logic [3:0]  rx_data;
    logic        sclk, pll_locked;
    logic        divider_reset = 1'b1;
    logic        rx_hold = 1'b1;
    logic        reset;
    logic [3:0]  align, delay_load, delay_move, delay_direction, delay_limit;
    logic [27:0] phy_word;
    logic        out_valid;
    logic        out_ready = 1'b1;
    logic [31:0] out_data;
    logic        aligned, eye_search;
    logic [3:0]  lane_aligned;
    logic [27:0] lane_tap;
    logic [11:0] lane_slips;
    logic [7:0]  lane_word_delay;

    link_tx_model #(
        .SERIAL(1'b1),
        .WIDTH(WIDTH),
        .HEIGHT(HEIGHT),
        .H_TOTAL(H_TOTAL),
        .V_TOTAL(V_TOTAL)
    ) tx (
        .word_clock(1'b0),
        .word(),
        .rx_clk(rx_clk),
        .rx_data(rx_data)
    );

    rx_phy phy (
        .rx_clk(rx_clk),
        .rx_data(rx_data),
        .divider_reset(divider_reset),
        .sclk(sclk),
        .pll_locked(pll_locked),
        .reset(reset),
        .align(align),
        .delay_load(delay_load),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .delay_limit(delay_limit),
        .word(phy_word)
    );

    reset_sync rx_reset (
        .clk(sclk),
        .async_reset(rx_hold),
        .reset(reset)
    );

    link_rx rx (
        .clk(sclk),
        .reset(reset),
        .phy_word(phy_word),
        .align(align),
        .delay_load(delay_load),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .aligned(aligned),
        .eye_search(eye_search),
        .lane_aligned(lane_aligned),
        .lane_tap(lane_tap),
        .lane_slips(lane_slips),
        .lane_word_delay(lane_word_delay)
    );

    rx_stream_checker #(
        .WIDTH(WIDTH),
        .HEIGHT(HEIGHT),
        .V_TOTAL(V_TOTAL)
    ) stream (
        .clk(sclk),
        .valid(out_valid),
        .ready(out_ready),
        .data(out_data),
        .frame_hint(tx.frame)
    );

    // SAMPLE MARGIN OF LANE 0
    // The smallest time between an edge clock edge and a data edge at the
    // lane 0 gearbox, while measuring is set.
    bit      measuring = 1'b0;
    realtime last_data_edge = -1.0e9;
    realtime last_sample = -1.0e9;
    realtime closest;

    always @(phy.lanes[0].delayed)
        if (measuring) begin
            last_data_edge = $realtime;
            if ($realtime - last_sample < closest)
                closest = $realtime - last_sample;
        end

    always @(phy.edge_clock)
        if (measuring) begin
            last_sample = $realtime;
            if ($realtime - last_data_edge < closest)
                closest = $realtime - last_data_edge;
        end

    // ALIGNWD pulses of lane 0 after its first eye search reached the last tap
    bit scanned = 1'b0;
    int retry_pulses = 0;

    always @(posedge sclk) begin
        if (reset) begin
            scanned      <= 1'b0;
            retry_pulses <= 0;
        end else begin
            if (lane_tap[6:0] == 7'd127)
                scanned <= 1'b1;
            if (scanned && align[0])
                retry_pulses <= retry_pulses + 1;
        end
    end

    // CASES
    task automatic wait_lines(input int lines);
        int target;
        target = tx.line_number + lines;
        wait (tx.line_number >= target);
    endtask

    task automatic run_case(input string name, input int phase, input real skew0, input real skew1,
                           input real skew2, input real skew3, input real least_margin_ps = 0.0);
        int start_line, first, last, error_line, errors, aligned_line;

        rx_hold = 1'b1;
        divider_reset = 1'b1;
        tx.lane_skew_ps[0] = skew0;
        tx.lane_skew_ps[1] = skew1;
        tx.lane_skew_ps[2] = skew2;
        tx.lane_skew_ps[3] = skew3;
        #20000;

        // The divider starts phase edge clock half periods after a rising edge.
        @(posedge phy.edge_clock);
        repeat (phase) @(phy.edge_clock);
        #1 divider_reset = 1'b0;
        repeat (8) @(posedge sclk);
        rx_hold = 1'b0;

        start_line = tx.line_number;
        wait (aligned === 1'b1 || tx.line_number > start_line + 600);
        aligned_line = tx.line_number - start_line;
        check({name, "_aligned"}, aligned === 1'b1, $sformatf("not aligned after %0d lines", aligned_line));
        if (aligned !== 1'b1)
            return;

        if (least_margin_ps > 0.0) begin
            closest = 1.0e9;
            measuring = 1'b1;
        end
        stream.clear();
        start_line = tx.line_number;
        wait (stream.placed || tx.line_number > start_line + 2 * V_TOTAL);
        error_line = tx.line_number + 4;
        tx.add_bit_error(error_line, 20 + phase * 13, phase % 4, (phase * 3) % 7);
        wait_lines(LINES_CHECKED);

        first = stream.first_placed;
        last = stream.last_placed_line();
        stream.expect_bad(error_line);
        errors = stream.check_lines(first, last, 1'b1);
        check({name, "_stream"}, stream.placed && last - first >= LINES_CHECKED - 4 && errors == 0,
              $sformatf("%0d line errors in lines %0d to %0d (placed %0b)", errors, first, last, stream.placed));
        if (least_margin_ps > 0.0) begin
            measuring = 1'b0;
            check({name, "_lane0_margin"}, closest >= least_margin_ps * 1ps,
                  $sformatf("lane 0 samples %0.0f ps from a data edge at tap %0d, at least %0.0f ps expected",
                            closest / 1ps, lane_tap[6:0], least_margin_ps));
            $display("  %s: lane 0 at tap %0d samples %0.0f ps from the nearest data edge", name, lane_tap[6:0],
                     closest / 1ps);
        end
        $display("  %s: aligned in %0d lines, taps %0d %0d %0d %0d, slips %0d %0d %0d %0d, word delays %0d %0d %0d %0d",
                 name, aligned_line, lane_tap[6:0], lane_tap[13:7], lane_tap[20:14], lane_tap[27:21],
                 lane_slips[2:0], lane_slips[5:3], lane_slips[8:6], lane_slips[11:9],
                 lane_word_delay[1:0], lane_word_delay[3:2], lane_word_delay[5:4], lane_word_delay[7:6]);
    endtask

    initial begin
        string which;
        int    phases;
        if (!$value$plusargs("phases=%d", phases))
            phases = 7;

        wait (pll_locked === 1'b1);

        // CUT EYES
        // Lane 0 lags by a word and a fraction of a bit, so the eye that the
        // word search finds is cut at one end of the tap range (70 to 127 at a
        // lag of 7.17 bits, 0 to 64 at 8.085). With ALIGNWD moving the boundary
        // earlier, the search one bit over finds no good tap at all.
        if ($test$plusargs("cut_eyes")) begin
            string names [2] = '{"cut_high", "cut_low"};
            real   lags [2] = '{7.17, 8.085};
            which = $test$plusargs("iddr71b_align_earlier") ? "earlier" : "later";
            for (int k = 0; k < 2; k++) begin
                run_case($sformatf("alignwd_%s_%s", which, names[k]), 0,
                         lags[k] * BIT_PS, 0.0, 0.31 * BIT_PS, 0.62 * BIT_PS, 700.0);
                check($sformatf("alignwd_%s_%s_retried", which, names[k]), retry_pulses > 0,
                      "lane 0 sent no ALIGNWD pulse after its first eye search, so its eye was not cut");
            end
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end

        for (int phase = 0; phase < phases; phase++) begin
            run_case($sformatf("phase%0d_sub_bit_skew", phase), phase,
                     0.0, 0.31 * BIT_PS, 0.62 * BIT_PS, 0.87 * BIT_PS);
            run_case($sformatf("phase%0d_several_bit_skew", phase), phase,
                     2.4 * BIT_PS, 0.0, 9.7 * BIT_PS, 5.2 * BIT_PS);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A case that waits for ever fails here instead.
    initial begin
        int phases;
        if (!$value$plusargs("phases=%d", phases))
            phases = 7;
        #(phases * 9ms);
        $display("FAIL watchdog at %0t", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
