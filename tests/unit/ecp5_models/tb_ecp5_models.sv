// Self-checking testbench of the ECP5 primitive models.
module tb_ecp5_models;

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

    // LINK CLOCK AND RECEIVE PLL
    localparam realtime LINK_PERIOD = 1.0e6 / 74.25;     // ps
    logic link_clock = 1'b0;
    bit   link_running = 1'b1;

    initial forever begin
        #(LINK_PERIOD / 2.0);
        if (link_running)
            link_clock = ~link_clock;
    end

    logic fast_clock, pll_lock;
    EHXPLLL #(.CLKI_DIV(2), .CLKFB_DIV(7), .CLKOP_DIV(2), .FEEDBK_PATH("CLKOP"))
        receive_pll (.CLKI(link_clock), .CLKFB(fast_clock), .CLKOP(fast_clock), .LOCK(pll_lock),
                     .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
                     .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
                     .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOS(), .CLKOS2(), .CLKOS3(),
                     .INTLOCK(), .REFCLK(), .CLKINTFB());

    // CORE AND MEMORY PLLS
    logic core_feedback, core_clock, core_lock;
    EHXPLLL #(.CLKI_DIV(11), .CLKFB_DIV(40), .CLKOP_DIV(2), .CLKOS_DIV(6), .CLKOS_ENABLE("ENABLED"),
              .FEEDBK_PATH("CLKOP"))
        core_pll (.CLKI(link_clock), .CLKFB(core_feedback), .CLKOP(core_feedback), .CLKOS(core_clock),
                  .LOCK(core_lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
                  .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
                  .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOS2(),
                  .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB());

    logic memory_clock, memory_shifted, memory_lock;
    EHXPLLL #(.CLKI_DIV(27), .CLKFB_DIV(40), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOP_CPHASE(3),
              .CLKOS_CPHASE(4), .CLKOS_FPHASE(4), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"))
        memory_pll (.CLKI(core_clock), .CLKFB(memory_clock), .CLKOP(memory_clock), .CLKOS(memory_shifted),
                    .LOCK(memory_lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
                    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
                    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOS2(),
                    .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB());

    // EDGE CLOCK AND DIVIDERS
    logic edge_stop = 1'b0;
    logic edge_clock, slow_clock, half_clock;
    logic divider_reset = 1'b1;
    ECLKSYNCB edge_sync (.ECLKI(fast_clock), .STOP(edge_stop), .ECLKO(edge_clock));
    CLKDIVF #(.DIV("3.5")) seven_divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0),
                                          .CDIVX(slow_clock));
    CLKDIVF #(.DIV("2.0")) two_divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0),
                                        .CDIVX(half_clock));

    // LOOPBACK: ODDR71B, DELAYF, IDDR71B
    logic [6:0] send_word = '0;
    logic       gearbox_reset = 1'b1;
    logic       serial, delayed;
    logic       delay_loadn = 1'b0, delay_move = 1'b0, delay_direction = 1'b0, delay_flag;
    logic       align = 1'b0;
    logic [6:0] receive_word;

    ODDR71B transmitter (.SCLK(slow_clock), .ECLK(edge_clock), .RST(gearbox_reset),
                         .D0(send_word[0]), .D1(send_word[1]), .D2(send_word[2]), .D3(send_word[3]),
                         .D4(send_word[4]), .D5(send_word[5]), .D6(send_word[6]), .Q(serial));
    DELAYF delay (.A(serial), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
                  .Z(delayed), .CFLAG(delay_flag));
    IDDR71B receiver (.D(delayed), .SCLK(slow_clock), .ECLK(edge_clock), .RST(gearbox_reset),
                      .ALIGNWD(align), .Q0(receive_word[0]), .Q1(receive_word[1]), .Q2(receive_word[2]),
                      .Q3(receive_word[3]), .Q4(receive_word[4]), .Q5(receive_word[5]),
                      .Q6(receive_word[6]));

    logic [6:0] earlier_word;
    IDDR71B #(.SIM_ALIGN("EARLIER")) earlier_receiver (
        .D(delayed), .SCLK(slow_clock), .ECLK(edge_clock), .RST(gearbox_reset), .ALIGNWD(align),
        .Q0(earlier_word[0]), .Q1(earlier_word[1]), .Q2(earlier_word[2]), .Q3(earlier_word[3]),
        .Q4(earlier_word[4]), .Q5(earlier_word[5]), .Q6(earlier_word[6]));

    // ODDRX1F AND I/O REGISTERS
    logic ddr_out, register_reset = 1'b1;
    logic in_set, in_clear, out_set, out_clear;
    logic register_data = 1'b0;
    ODDRX1F clock_out (.SCLK(core_clock), .RST(register_reset), .D0(1'b1), .D1(1'b0), .Q(ddr_out));
    IFS1P3BX in_preset_reg (.PD(register_reset), .D(register_data), .SP(1'b1), .SCLK(core_clock), .Q(in_set));
    IFS1P3DX in_clear_reg (.CD(register_reset), .D(register_data), .SP(1'b1), .SCLK(core_clock), .Q(in_clear));
    OFS1P3BX out_preset_reg (.PD(register_reset), .D(register_data), .SP(1'b1), .SCLK(core_clock), .Q(out_set));
    OFS1P3DX out_clear_reg (.CD(register_reset), .D(register_data), .SP(1'b1), .SCLK(core_clock), .Q(out_clear));

    int edges_in = 0;
    int edges_out = 0;
    bit count_in = 1'b0;
    bit count_out = 1'b0;

    always @(serial)
        if (count_in)
            edges_in++;
    always @(delayed)
        if (count_out)
            edges_out++;

    // MEASUREMENT HELPERS
    // Rising edges of the clocks under test, counted with their times.
    typedef enum int {FAST, CORE, MEMORY, SLOW, HALF} clock_name_t;
    realtime last_rise [5];
    int      rises [5];

    always @(posedge fast_clock)   begin last_rise[FAST] = $realtime;   rises[FAST]++;   end
    always @(posedge core_clock)   begin last_rise[CORE] = $realtime;   rises[CORE]++;   end
    always @(posedge memory_clock) begin last_rise[MEMORY] = $realtime; rises[MEMORY]++; end
    always @(posedge slow_clock)   begin last_rise[SLOW] = $realtime;   rises[SLOW]++;   end
    always @(posedge half_clock)   begin last_rise[HALF] = $realtime;   rises[HALF]++;   end

    task automatic measure_period(input clock_name_t clock, input int cycles, output realtime period);
        realtime first;
        int      start;
        start = rises[clock];
        wait (rises[clock] == start + 1);
        first = last_rise[clock];
        wait (rises[clock] == start + 1 + cycles);
        period = (last_rise[clock] - first) / cycles;
    endtask

    function automatic bit near(input realtime value, input realtime target, input realtime tolerance);
        return value > target - tolerance && value < target + tolerance;
    endfunction

    task automatic step_delay(input bit down, input int steps);
        delay_direction = down;
        repeat (steps) begin
            #1000 delay_move = 1'b1;
            #1000 delay_move = 1'b0;
        end
        #1000;
    endtask

    // Words sent in order; the receiver is compared against this history.
    logic [6:0] sent [0:63];
    int         sent_count = 0;

    always @(posedge slow_clock) begin
        if (!gearbox_reset) begin
            send_word <= 7'($urandom);
            sent[sent_count % 64] <= send_word;
            sent_count <= sent_count + 1;
        end
    end

    // Finds the latency (in words) at which the last 20 received words equal words sent.
    task automatic find_latency(output int latency);
        latency = -1;
        for (int candidate = 1; candidate < 8 && latency < 0; candidate++) begin
            bit same = 1'b1;
            for (int k = 0; k < 20; k++) begin
                @(posedge slow_clock);
                #1;
                if (receive_word !== sent[(sent_count - candidate) % 64])
                    same = 1'b0;
            end
            if (same)
                latency = candidate;
        end
    endtask

    function automatic logic [6:0] rotate_right(input logic [6:0] word, input int bits);
        logic [6:0] result = word;
        repeat (bits)
            result = {result[0], result[6:1]};
        return result;
    endfunction

    initial begin
        realtime period, edge_a, edge_z, first_rise, shifted_rise;
        int      latency, found, match_count;
        logic [6:0] previous, current;
        logic [6:0] earlier_previous, earlier_current;
        bit         earlier_ok;
        bit      ok;

        // PLL FREQUENCIES AND LOCK
        wait (pll_lock === 1'b1);
        measure_period(FAST, 200, period);
        check("pll_receive_clkop_259_875MHz", near(period, 1.0e6 / 259.875, 0.5),
              $sformatf("period %0.3f ps", period));
        ok = 1'b0;
        repeat (2) begin
            @(posedge link_clock);
            #1;
            if ($realtime - last_rise[FAST] < 2.0)
                ok = 1'b1;
        end
        check("pll_clkop_aligned_to_clki", ok, "no CLKOP rising edge at the CLKI rising edges");
        wait (core_lock === 1'b1);
        measure_period(CORE, 200, period);
        check("pll_core_clkos_90MHz", near(period, 1.0e6 / 90.0, 0.5), $sformatf("period %0.3f ps", period));
        wait (memory_lock === 1'b1);
        measure_period(MEMORY, 200, period);
        check("pll_memory_clkop_133_333MHz", near(period, 1.0e6 / (90.0 * 40 / 27), 0.5),
              $sformatf("period %0.3f ps", period));
        @(posedge memory_clock);
        first_rise = $realtime;
        @(posedge memory_shifted);
        shifted_rise = $realtime;
        check("pll_clkos_phase_135_degrees", near(shifted_rise - first_rise, period * 1.5 / 4.0, 1.0),
              $sformatf("offset %0.1f ps of %0.1f", shifted_rise - first_rise, period));

        // DIVIDERS
        divider_reset = 1'b0;
        repeat (4) @(posedge slow_clock);
        measure_period(SLOW, 50, period);
        check("clkdivf_3_5_period", near(period, 3.5e6 / 259.875, 0.5), $sformatf("period %0.3f ps", period));
        @(posedge slow_clock);
        first_rise = $realtime;
        @(negedge slow_clock);
        check("clkdivf_3_5_high_four_halves", near($realtime - first_rise, 2.0e6 / 259.875, 0.5),
              $sformatf("high %0.3f ps", $realtime - first_rise));
        measure_period(HALF, 50, period);
        check("clkdivf_2_0_period", near(period, 2.0e6 / 259.875, 0.5), $sformatf("period %0.3f ps", period));

        // DELAYF STEPS
        delay_loadn = 1'b0;
        #2000 delay_loadn = 1'b1;
        gearbox_reset = 1'b0;
        @(posedge serial);
        edge_a = $realtime;
        @(posedge delayed);
        edge_z = $realtime;
        check("delayf_tap_0", near(edge_z - edge_a, 0.0, 0.1), $sformatf("delay %0.1f ps", edge_z - edge_a));
        step_delay(1'b0, 40);
        @(posedge serial);
        edge_a = $realtime;
        @(posedge delayed);
        edge_z = $realtime;
        check("delayf_tap_40", near(edge_z - edge_a, 1000.0, 0.1), $sformatf("delay %0.1f ps", edge_z - edge_a));
        check("delayf_cflag_low_inside", delay_flag === 1'b0, "CFLAG high at tap 40");
        step_delay(1'b0, 100);
        check("delayf_saturates_and_flags_127", delay.count == 127 && delay_flag === 1'b1,
              $sformatf("count %0d flag %b", delay.count, delay_flag));
        edges_in = 0;
        edges_out = 0;
        count_in = 1'b1;
        #(127 * 25.0);
        count_out = 1'b1;
        #(100000.0 - 127 * 25.0);
        count_in = 1'b0;
        #(127 * 25.0);
        count_out = 1'b0;
        check("delayf_keeps_every_edge_beyond_one_bit", edges_in == edges_out && edges_in > 20,
              $sformatf("%0d edges in, %0d out", edges_in, edges_out));
        step_delay(1'b1, 89);
        check("delayf_steps_down", delay.count == 38 && delay_flag === 1'b0, $sformatf("count %0d", delay.count));

        // LOOPBACK AT ONE ALIGNMENT ONLY
        // Tap 38 puts the sample near the middle of the bit, about 960 ps after each edge.
        found = 0;
        match_count = 0;
        for (int pulses = 0; pulses < 7; pulses++) begin
            find_latency(latency);
            if (latency > 0) begin
                match_count++;
                found = pulses;
            end
            @(posedge slow_clock);
            align <= 1'b1;
            @(posedge slow_clock);
            align <= 1'b0;
            repeat (4) @(posedge slow_clock);
        end
        check("gearbox_loopback_one_boundary_in_seven", match_count == 1,
              $sformatf("%0d of 7 boundaries gave the words sent", match_count));

        // Back to the matching boundary: D0 goes out first and lands in Q0.
        for (int pulses = 0; pulses < found; pulses++) begin
            @(posedge slow_clock);
            align <= 1'b1;
            @(posedge slow_clock);
            align <= 1'b0;
        end
        repeat (4) @(posedge slow_clock);
        find_latency(latency);
        check("gearbox_loopback_d0_to_q0", latency > 0, "no latency gives the words sent");

        // ALIGNWD ROTATES BY TWO BITS
        ok = 1'b1;
        @(posedge slow_clock);
        gearbox_reset = 1'b1;
        @(posedge slow_clock);
        gearbox_reset = 1'b0;
        force send_word = 7'b1100011;
        repeat (6) @(posedge slow_clock);
        #1;
        previous = receive_word;
        earlier_ok = 1'b1;
        earlier_previous = earlier_word;
        for (int pulses = 0; pulses < 7; pulses++) begin
            @(posedge slow_clock);
            align <= 1'b1;
            @(posedge slow_clock);
            align <= 1'b0;
            repeat (4) @(posedge slow_clock);
            #1;
            current = receive_word;
            if (current !== rotate_right(previous, 2)) begin
                ok = 1'b0;
                $display("  pulse %0d: %b then %b", pulses, previous, current);
            end
            previous = current;
            earlier_current = earlier_word;
            if (earlier_current !== rotate_right(earlier_previous, 5)) begin
                earlier_ok = 1'b0;
                $display("  pulse %0d, SIM_ALIGN EARLIER: %b then %b", pulses, earlier_previous, earlier_current);
            end
            earlier_previous = earlier_current;
        end
        check("iddr71b_alignwd_two_bits_per_pulse", ok, "rotation per pulse is not two bits");
        check("iddr71b_alignwd_earlier_two_bits_per_pulse", earlier_ok,
              "rotation per pulse is not two bits the other way");
        release send_word;

        // SETUP AND HOLD WINDOW
        delay_loadn = 1'b0;
        #2000 delay_loadn = 1'b1;
        ok = 1'b0;
        repeat (50) begin
            @(posedge slow_clock);
            #1;
            if (receive_word !== previous)
                ok = 1'b1;
        end
        check("iddr71b_edge_aligned_data_is_unstable", ok, "samples at the data edge never varied");
        release send_word;

        // ECLKSYNCB STOP
        edge_stop = 1'b1;
        repeat (3) @(posedge fast_clock);
        ok = 1'b1;
        repeat (10) begin
            @(fast_clock);
            #1;
            if (edge_clock !== 1'b0)
                ok = 1'b0;
        end
        check("eclksyncb_stop_holds_low", ok, "edge clock ran while stopped");
        edge_stop = 1'b0;

        // ODDRX1F AND REGISTERS
        check("io_registers_reset_values", in_set === 1'b1 && out_set === 1'b1 && in_clear === 1'b0 &&
              out_clear === 1'b0, "preset or clear value wrong");
        register_reset = 1'b0;
        register_data = 1'b1;
        repeat (3) @(posedge core_clock);
        #100;
        check("oddrx1f_d0_in_high_phase", ddr_out === 1'b1, "Q low in the high phase");
        @(negedge core_clock);
        #100;
        check("oddrx1f_d1_in_low_phase", ddr_out === 1'b0, "Q high in the low phase");
        check("io_registers_take_d", in_set === 1'b1 && in_clear === 1'b1 && out_clear === 1'b1,
              "register did not take D");

        // LOST INPUT CLOCK
        measure_period(FAST, 100, period);
        link_running = 1'b0;
        #(LINK_PERIOD * 20);
        check("pll_lock_falls_when_clki_stops", pll_lock === 1'b0, "LOCK still high");
        measure_period(FAST, 100, edge_a);
        check("pll_free_runs_at_last_frequency", near(edge_a, period, 0.5),
              $sformatf("%0.3f ps against %0.3f ps", edge_a, period));
        link_running = 1'b1;
        #(LINK_PERIOD * 200);
        check("pll_relocks_after_restart", pll_lock === 1'b1, "LOCK low after restart");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
