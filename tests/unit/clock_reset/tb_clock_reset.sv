// Clock and reset unit testbench with the PLL model.
`timescale 1ns/1ps

module tb_clock_reset;

    string fault = "none";
    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %0d, expected %0d at %0t", name, got, expected, $realtime);
        end
    endtask

    // STIMULUS CLOCKS
    real  osc_half = 6.7340;                // 74.25 MHz
    logic osc_running = 1'b1;
    logic disp_osc = 1'b0, rx_clk = 1'b0, disp_clk = 1'b0;

    always #(osc_half) if (osc_running) disp_osc = ~disp_osc;
    always #6.7380 rx_clk = ~rx_clk;        // 74.21 MHz, asynchronous to the oscillator
    always #6.7300 disp_clk = ~disp_clk;

    logic rst_n = 1'b0;
    logic rx_pll_locked = 1'b0, disp_ready = 1'b0;
    logic core_reset_request = 1'b0, rx_reset_request = 1'b0;

    logic core_clk, mem_clk, mem_clk_shifted;
    logic core_reset, mem_reset, rx_reset, disp_reset;
    logic rx_pll_locked_core, mem_pll_locked_core, disp_ready_core;

    logic core_pll_locked, mem_pll_locked;

    clock_gen dut (
        .disp_osc (disp_osc),
        .core_clk (core_clk), .core_pll_locked (core_pll_locked),
        .mem_clk (mem_clk), .mem_clk_shifted (mem_clk_shifted), .mem_pll_locked (mem_pll_locked)
    );

    domain_resets dut_resets (
        .rst_n (rst_n),
        .core_clk (core_clk), .core_pll_locked (core_pll_locked), .core_reset_request (core_reset_request),
        .mem_clk (mem_clk), .mem_pll_locked (mem_pll_locked),
        .rx_clk (rx_clk), .rx_pll_locked (rx_pll_locked), .rx_reset_request (rx_reset_request),
        .disp_clk (disp_clk), .disp_ready (disp_ready),
        .core_reset (core_reset), .mem_reset (mem_reset), .rx_reset (rx_reset), .disp_reset (disp_reset),
        .rx_pll_locked_core (rx_pll_locked_core), .mem_pll_locked_core (mem_pll_locked_core),
        .disp_ready_core (disp_ready_core)
    );

    // Second copy with another memory clock phase
    logic core_clk_b, mem_clk_b, mem_clk_shifted_b;
    /* verilator lint_off PINCONNECTEMPTY */
    clock_gen #(.MEM_CLOCK_PHASE(180)) dut_phase (
        .disp_osc (disp_osc),
        .core_clk (core_clk_b), .core_pll_locked (),
        .mem_clk (mem_clk_b), .mem_clk_shifted (mem_clk_shifted_b), .mem_pll_locked ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // MEASUREMENTS
    function automatic bit near(input realtime value, input realtime target, input realtime tolerance);
        return value > target - tolerance && value < target + tolerance;
    endfunction

    // Icarus has no ref ports, so the measurements are macros.
    `define MEASURE_PERIOD(clock, period) begin \
        realtime start; \
        @(posedge clock); \
        start = $realtime; \
        repeat (100) @(posedge clock); \
        period = ($realtime - start) / 100.0; \
    end

    // lag of the rising edge of shifted after the rising edge of reference
    `define MEASURE_LAG(reference, shifted, period, lag) begin \
        realtime start; \
        @(posedge reference); \
        start = $realtime; \
        @(posedge shifted); \
        lag = $realtime - start; \
        if (lag >= period) lag = lag - period; \
    end

    // edges of clock from now until reset falls, at most limit
    `define EDGES_TO_RELEASE(clock, reset, limit, edges) begin \
        edges = 0; \
        while (reset && edges < limit) begin \
            @(posedge clock); \
            #0.05; \
            edges++; \
        end \
    end

    function automatic logic [3:0] resets();
        return {disp_reset, rx_reset, mem_reset, core_reset};
    endfunction

    task automatic settle();
        repeat (40) @(posedge disp_osc);
    endtask

    initial begin
        realtime period, lag;
        int edges;
        logic [3:0] seen_resets;

        void'($value$plusargs("fault=%s", fault));
        if (fault == "frequency")
            osc_half = 6.6667;              // 75 MHz

        // POWER-UP
        #200;
        check("every reset held while rst_n is low and nothing is locked", 64'(resets()), 64'hF);
        wait (dut.core_pll_locked && dut.mem_pll_locked);
        #100;
        check("resets held by rst_n after lock", 64'(resets()), 64'hF);
        rx_pll_locked = 1'b1;
        disp_ready = 1'b1;
        #100;

        // release of each domain two clock edges after its last cause
        @(negedge core_clk);
        rst_n = 1'b1;
        if (fault == "release")
            rx_reset_request = 1'b1;
        fork
            begin
                int core_edges;
                `EDGES_TO_RELEASE(core_clk, core_reset, 10, core_edges)
                check("core reset released on the second core edge", 64'(core_edges), 64'd2);
            end
            begin
                int mem_edges;
                `EDGES_TO_RELEASE(mem_clk, mem_reset, 10, mem_edges)
                check("mem reset released on the second mem edge", 64'(mem_edges), 64'd2);
            end
            begin
                int disp_edges;
                `EDGES_TO_RELEASE(disp_clk, disp_reset, 10, disp_edges)
                check("disp reset released on the second disp edge", 64'(disp_edges), 64'd2);
            end
            begin
                int rx_edges;
                // the core reset is one of its causes, so it ends later
                `EDGES_TO_RELEASE(rx_clk, rx_reset, 10, rx_edges)
                check("rx reset released after the core reset", 64'(rx_edges >= 3 && rx_edges <= 5), 64'd1);
            end
        join
        rx_reset_request = 1'b0;
        settle();
        check("all resets released", 64'(resets()), 64'h0);

        // FREQUENCIES AND PHASE
        `MEASURE_PERIOD(core_clk, period)
        check("core clock 90 MHz", 64'(near(period, 11.1111, 0.005)), 64'd1);
        `MEASURE_PERIOD(mem_clk, period)
        check("memory clock 133.333 MHz", 64'(near(period, 7.5, 0.005)), 64'd1);
        `MEASURE_PERIOD(mem_clk_shifted, period)
        check("shifted memory clock 133.333 MHz", 64'(near(period, 7.5, 0.005)), 64'd1);
        if (fault == "phase")
            `MEASURE_LAG(mem_clk, mem_clk, 7.5, lag)
        else
            `MEASURE_LAG(mem_clk, mem_clk_shifted, 7.5, lag)
        check("shifted memory clock lags 123.75 degrees", 64'(near(lag, 2.578125, 0.05)), 64'd1);
        `MEASURE_LAG(mem_clk_b, mem_clk_shifted_b, 7.5, lag)
        check("phase parameter 180 degrees", 64'(near(lag, 3.75, 0.05)), 64'd1);

        // ASYNCHRONOUS ASSERTION
        @(posedge core_clk);
        #2;
        if (fault != "async")
            rst_n = 1'b0;
        #0.5;
        check("rst_n asserts every reset without a clock edge", 64'(resets()), 64'hF);
        #20;
        rst_n = 1'b1;
        settle();
        check("all released again", 64'(resets()), 64'h0);

        // EACH CAUSE ALONE
        @(posedge core_clk);
        #1 rx_reset_request = 1'b1;
        #1;
        check("rx_reset_request resets rx alone", 64'(resets()), 64'b0100);
        #100 rx_reset_request = 1'b0;
        settle();

        @(posedge core_clk);
        #1 core_reset_request = 1'b1;
        #1;
        seen_resets = resets();
        @(posedge core_clk);
        #1 core_reset_request = 1'b0;
        #1;
        check("core_reset_request resets core and rx", 64'(seen_resets), 64'b0101);
        settle();
        check("core request released", 64'(resets()), 64'h0);

        rx_pll_locked = 1'b0;
        #1;
        check("receive PLL unlock resets rx alone", 64'(resets()), 64'b0100);
        repeat (3) @(posedge core_clk);
        #0.1;
        check("receive lock flag reaches the core", 64'(rx_pll_locked_core), 64'd0);
        rx_pll_locked = 1'b1;
        settle();

        disp_ready = 1'b0;
        if (fault == "isolation")
            rx_pll_locked = 1'b0;
        #1;
        check("display PLL unlock resets disp alone", 64'(resets()), 64'b1000);
        repeat (3) @(posedge core_clk);
        #0.1;
        check("display ready flag reaches the core", 64'(disp_ready_core), 64'd0);
        disp_ready = 1'b1;
        rx_pll_locked = 1'b1;
        settle();
        check("display released", 64'(resets()), 64'h0);
        check("memory lock flag in the core", 64'(mem_pll_locked_core), 64'd1);

        // a stopped oscillator unlocks the core PLL, which resets core, mem and rx
        osc_running = 1'b0;
        wait (!dut.core_pll_locked);
        #50;
        check("oscillator stop resets core, mem and rx", 64'(resets() & 4'b0111), 64'b0111);
        osc_running = 1'b1;
        wait (dut.core_pll_locked && dut.mem_pll_locked);
        settle();
        check("recovered after the oscillator returns", 64'(resets()), 64'h0);

        $display("fault %s", fault);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(2ms);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
