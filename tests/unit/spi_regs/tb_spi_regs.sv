// Register file testbench with a mode-0 SPI master.
`timescale 1ns/1ps

module tb_spi_regs;

    localparam real CLK_HALF = 5.5556;      // 90 MHz core clock
    localparam real SCK_HALF = 50.0;        // 10 MHz SCK

    // FAULTS
    // +fault=NAME spoils one input or one observation, and the run must then fail.
    string fault = "none";

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %h, expected %h", name, got, expected);
        end
    endtask

    // DUT
    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        sck = 1'b0, cs_n = 1'b1, mosi = 1'b0;
    logic        miso;
    logic        frame_start = 1'b0, loss_hold = 1'b0;
    logic [4:0]  status_in = '0;
    logic        loss_event = 0, relock_event = 0, underflow_event = 0, writer_drop_event = 0;
    logic [3:0]  path_fault_events = '0;    // cache late, sign late, pair dropped, pair overrun
    logic        bad_line_event = 0, damaged_frame_event = 0, disp_repeat_event = 0, disp_skip_event = 0;
    logic        mask_done = 0;
    logic [15:0] mask_latency = '0;
    logic [15:0] lane_status [4];

    logic        force_all_clear, bwd_negate;
    logic [15:0] ssd_threshold, ssd_shift, div_threshold, blend_weight, edge_threshold;
    logic [15:0] model_spare0, model_spare1;
    logic [48:0] guide_shape, vote_shape;
    logic [15:0] line_time, mask_timeout;
    logic [10:0] width, height;
    logic [2:0]  mem_read_latency;
    logic [15:0] disp_h_total, disp_h_active, disp_h_sync_start, disp_h_sync_end;
    logic [15:0] disp_v_total, disp_v_active, disp_v_sync_start, disp_v_sync_end;
    logic        apply_done, relock_request, clear_counters, irq_n;

    always #(CLK_HALF) clk = ~clk;

    initial begin
        lane_status[0] = 16'h8123;
        lane_status[1] = 16'h0456;
        lane_status[2] = 16'h8789;
        lane_status[3] = 16'h0ABC;
    end

    spi_regs dut (
        .clk (clk), .rst (rst),
        .spi_sck (sck), .spi_cs_n (cs_n), .spi_mosi (mosi), .spi_miso (miso),
        .frame_start (frame_start), .loss_hold (loss_hold),
        .rx_pll_locked (status_in[0]), .link_aligned (status_in[1]), .frame_seen (status_in[2]),
        .mem_ready (status_in[3]), .disp_refined (status_in[4]),
        .loss_event (loss_event), .relock_event (relock_event), .underflow_event (underflow_event),
        .writer_drop_event (writer_drop_event), .path_fault_events (path_fault_events),
        .bad_line_event (bad_line_event),
        .damaged_frame_event (damaged_frame_event), .disp_repeat_event (disp_repeat_event),
        .disp_skip_event (disp_skip_event), .mask_done (mask_done), .mask_latency (mask_latency),
        .lane_status0 (lane_status[0]), .lane_status1 (lane_status[1]),
        .lane_status2 (lane_status[2]), .lane_status3 (lane_status[3]),
        .force_all_clear (force_all_clear), .bwd_negate (bwd_negate),
        .ssd_threshold (ssd_threshold), .ssd_shift (ssd_shift), .div_threshold (div_threshold),
        .blend_weight (blend_weight), .edge_threshold (edge_threshold),
        .model_spare0 (model_spare0), .model_spare1 (model_spare1),
        .guide_shape (guide_shape), .vote_shape (vote_shape),
        .line_time (line_time), .mask_timeout (mask_timeout),
        .width (width), .height (height), .mem_read_latency (mem_read_latency),
        .disp_h_total (disp_h_total), .disp_h_active (disp_h_active),
        .disp_h_sync_start (disp_h_sync_start), .disp_h_sync_end (disp_h_sync_end),
        .disp_v_total (disp_v_total), .disp_v_active (disp_v_active),
        .disp_v_sync_start (disp_v_sync_start), .disp_v_sync_end (disp_v_sync_end),
        .apply_done (apply_done), .relock_request (relock_request),
        .clear_counters (clear_counters), .irq_n (irq_n)
    );

    // MISO IDLE MONITOR
    int miso_idle_errors = 0;
    logic miso_seen;
    assign miso_seen = (fault == "miso_idle") ? dut.miso_bit : miso;
    always @(posedge clk)
        if (cs_n && miso_seen === 1'b1 && !rst) miso_idle_errors++;

    // COMMAND PULSE COUNTS
    int relock_pulses = 0, clear_pulses = 0, apply_count = 0;
    always @(posedge clk) begin
        if (relock_request) relock_pulses++;
        if (clear_counters) clear_pulses++;
        if (apply_done) apply_count++;
    end

    // SPI MASTER
    task automatic spi_transfer(input bit read, input logic [6:0] addr, input logic [15:0] data,
                                input int bits, output logic [15:0] read_data);
        logic [23:0] frame;
        frame = {read, addr, data};
        read_data = '0;
        cs_n = 1'b0;
        #(SCK_HALF);
        for (int i = 23; i > 23 - bits; i--) begin
            mosi = frame[i];
            #(SCK_HALF);
            sck = 1'b1;
            if (i < 16) read_data[i] = miso;
            #(SCK_HALF);
            sck = 1'b0;
        end
        #(SCK_HALF);
        cs_n = 1'b1;
        mosi = 1'b0;
        #(4 * SCK_HALF);
    endtask

    task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
        logic [15:0] unused;
        spi_transfer(1'b0, addr, data, 24, unused);
    endtask

    task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
        spi_transfer(1'b1, addr, 16'h0, 24, data);
    endtask

    // REGISTER MODEL
    logic [15:0] model [128];
    logic [15:0] writable [128];            // mask of stored bits, 0 for read-only

    task automatic model_reset();
        for (int a = 0; a < 128; a++) begin
            model[a] = '0;
            writable[a] = '0;
        end
        model[7'h00] = 16'hB7C5;
        model[7'h02] = 16'h0002; writable[7'h02] = 16'h0003;
        writable[7'h05] = 16'h001F;
        model[7'h06] = 16'd1920; writable[7'h06] = 16'h07FF;
        model[7'h07] = 16'd1080; writable[7'h07] = 16'h07FF;
        model[7'h08] = 16'd1334; writable[7'h08] = 16'hFFFF;
        model[7'h09] = 16'd1189; writable[7'h09] = 16'hFFFF;
        model[7'h0A] = 16'd5;    writable[7'h0A] = 16'h0007;
        model[7'h10] = 16'd200;
        model[7'h11] = 16'd8;
        model[7'h12] = 16'd32;
        model[7'h13] = 16'd15;
        model[7'h14] = 16'd30;
        for (int a = 7'h10; a <= 7'h16; a++) writable[a] = 16'hFFFF;
        for (int a = 7'h18; a <= 7'h1F; a++) begin
            model[a] = (a % 4 == 3) ? 16'h0001 : 16'hFFFF;
            writable[a] = (a % 4 == 3) ? 16'h0001 : 16'hFFFF;
        end
        model[7'h20] = 16'd1100; model[7'h21] = 16'd960;
        model[7'h22] = 16'd1004; model[7'h23] = 16'd1026;
        model[7'h24] = 16'd1125; model[7'h25] = 16'd1080;
        model[7'h26] = 16'd1084; model[7'h27] = 16'd1089;
        for (int a = 7'h20; a <= 7'h27; a++) writable[a] = 16'hFFFF;
        for (int k = 0; k < 4; k++) model[7'h38 + k] = lane_status[k];
    endtask

    task automatic model_write(input logic [6:0] addr, input logic [15:0] data);
        model[addr] = (model[addr] & ~writable[addr]) | (data & writable[addr]);
    endtask

    task automatic read_all(input string name);
        logic [15:0] value;
        for (int a = 0; a < 128; a++) begin
            spi_read(7'(a), value);
            check($sformatf("%s addr %02h", name, a), 64'(value), 64'(model[a]));
        end
    endtask

    // CLOCK ALIGNED PULSES
    `define PULSE(signal) begin @(posedge clk); #1 signal = 1'b1; @(posedge clk); #1 signal = 1'b0; end

    task automatic wait_write_strobe();
        do begin
            @(posedge clk);
            #1;
        end while (!dut.write_strobe);
    endtask

    // The cycle before the write strobe.
    task automatic wait_write_decision();
        do begin
            @(posedge clk);
            #1;
        end while (!(dut.sck_rise && dut.bit_count == 5'd23));
    endtask

    // With early set, stop one cycle before the capture cycle instead.
    task automatic wait_read_capture(input bit early);
        do begin
            @(posedge clk);
            #1;
        end while (early ? !(dut.bit_count == 5'd7 && dut.sck_meta_sync && !dut.sck_sync)
                         : !(dut.sck_rise && dut.bit_count == 5'd7));
    endtask

    task automatic do_reset();
        @(posedge clk);
        #1 rst = 1'b1;
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        model_reset();
    endtask

    // TESTS
    logic [15:0] value;

    task automatic test_reset_values();
        model_reset();
        if (fault == "reset_values")
            spi_write(7'h08, 16'h1234);
        read_all("reset value");
        check("working CONTROL at reset", {62'b0, bwd_negate, force_all_clear}, 64'h2);
        check("working shapes at reset", {15'b0, guide_shape == '1, vote_shape == '1}, 64'h3);
        check("working parameters at reset",
              {ssd_threshold, ssd_shift, div_threshold, blend_weight},
              {16'd200, 16'd8, 16'd32, 16'd15});
        check("relock outputs at reset", {width, height, mem_read_latency}, {11'd1920, 11'd1080, 3'd5});
        check("irq_n at reset", 64'(irq_n), 64'h1);
    endtask

    task automatic test_read_write();
        logic [15:0] pattern;
        logic [15:0] sent;
        for (int round = 0; round < 2; round++) begin
            for (int a = 0; a < 128; a++) begin
                if (a == 7'h03 || a == 7'h04 || a == 7'h3F) continue;   // commands and RW1C have their own tests
                pattern = 16'hA5C3 ^ 16'(a * 16'h0101);
                if (round == 1) pattern = ~pattern;
                sent = pattern;
                if (fault == "read_write" && a == 7'h21 && round == 1)
                    sent = pattern ^ 16'h0010;
                spi_write(7'(a), sent);
                model_write(7'(a), pattern);
            end
            read_all($sformatf("write round %0d", round));
        end
        spi_read(7'h03, value);
        check("COMMAND reads 0", 64'(value), 64'h0);
    endtask

    task automatic test_cut_short();
        logic [15:0] unused;
        for (int bits = 1; bits < 24; bits++) begin
            spi_transfer(1'b0, 7'h08, 16'h5A5A ^ 16'(bits), (fault == "cut_short" && bits == 20) ? 24 : bits, unused);
            spi_read(7'h08, value);
            check($sformatf("cut after %0d bits", bits), 64'(value), 64'(model[7'h08]));
        end
        // reads cut while miso is high
        for (int bits = 8; bits < 24; bits++)
            spi_transfer(1'b1, 7'h00, 16'h0, bits, unused);
        spi_write(7'h08, 16'h0F0F);
        model_write(7'h08, 16'h0F0F);
        spi_read(7'h08, value);
        check("write after cut transactions", 64'(value), 64'h0F0F);
        spi_read(7'h02, value);
        check("read after cut transactions", 64'(value), 64'(model[7'h02]));
    endtask

    task automatic test_apply();
        do_reset();
        spi_write(7'h02, 16'h0001);
        spi_write(7'h10, 16'h1111);
        spi_write(7'h18, 16'h2222);
        spi_write(7'h1B, 16'h0000);
        spi_write(7'h1F, 16'h0000);
        spi_write(7'h16, 16'h3333);
        `PULSE(frame_start)
        check("no copy without APPLY", {force_all_clear, ssd_threshold, model_spare1}, {1'b0, 16'd200, 16'd0});
        spi_read(7'h01, value);
        check("APPLY_PENDING clear before APPLY", 64'(value[6]), 64'h0);
        spi_write(7'h03, 16'h0001);
        spi_read(7'h01, value);
        check("APPLY_PENDING set", 64'(value[6]), 64'h1);
        repeat (100) @(posedge clk);
        check("no copy before frame start",
              {force_all_clear, bwd_negate, ssd_threshold, guide_shape[15:0]},
              {1'b0, 1'b1, 16'd200, 16'hFFFF});
        if (fault != "apply")
            `PULSE(frame_start)
        @(posedge clk);
        check("copy at frame start",
              {force_all_clear, bwd_negate, ssd_threshold, model_spare1},
              {1'b1, 1'b0, 16'h1111, 16'h3333});
        check("shapes copied", {guide_shape, 15'b0}, {16'h0000, 16'hFFFF, 16'hFFFF, 16'h2222, 15'b0});
        check("vote shape copied", 64'(vote_shape), 64'h0_FFFF_FFFF_FFFF);
        spi_read(7'h01, value);
        check("APPLY_PENDING clear after copy", 64'(value[6]), 64'h0);
        check("one apply pulse", 64'(apply_count), 64'd1);
    endtask

    task automatic test_concurrent_write_frame();
        do_reset();
        spi_write(7'h10, 16'h0AAA);
        spi_write(7'h03, 16'h0001);
        fork
            spi_write(7'h10, 16'h0BBB);
            begin
                wait_write_strobe();
                if (fault == "write_frame") begin
                    @(posedge clk);
                    #1;
                end
                frame_start = 1'b1;
                @(posedge clk);
                #1 frame_start = 1'b0;
            end
        join
        check("write and frame start: copy takes old shadow", 64'(ssd_threshold), 64'h0AAA);
        spi_read(7'h10, value);
        check("write and frame start: write lands in shadow", 64'(value), 64'h0BBB);

        // APPLY again while pending: stays pending, copy takes the latest shadow
        spi_write(7'h03, 16'h0001);
        spi_write(7'h11, 16'h0044);
        spi_write(7'h03, 16'h0001);
        spi_write(7'h11, 16'h0055);
        spi_read(7'h01, value);
        check("APPLY twice: pending", 64'(value[6]), 64'h1);
        `PULSE(frame_start)
        @(posedge clk);
        check("APPLY twice: copy takes shadow at frame start", {ssd_threshold, ssd_shift}, {16'h0BBB, 16'h0055});

        // APPLY written in the frame start cycle arms the next frame
        spi_write(7'h12, 16'h0066);
        fork
            spi_write(7'h03, 16'h0001);
            begin
                wait_write_strobe();
                frame_start = 1'b1;
                @(posedge clk);
                #1 frame_start = 1'b0;
            end
        join
        check("APPLY in frame start cycle: no copy yet", 64'(div_threshold), 64'd32);
        spi_read(7'h01, value);
        check("APPLY in frame start cycle: pending", 64'(value[6]), 64'h1);
        `PULSE(frame_start)
        @(posedge clk);
        check("APPLY in frame start cycle: copied at next", 64'(div_threshold), 64'h0066);

        // pending APPLY, new APPLY in the frame start cycle: copy now and stay pending
        spi_write(7'h13, 16'h0077);
        spi_write(7'h03, 16'h0001);
        spi_write(7'h13, 16'h0088);
        fork
            spi_write(7'h03, 16'h0001);
            begin
                wait_write_strobe();
                frame_start = 1'b1;
                @(posedge clk);
                #1 frame_start = 1'b0;
            end
        join
        check("re-APPLY in frame start cycle: copied", 64'(blend_weight), 64'h0088);
        spi_read(7'h01, value);
        check("re-APPLY in frame start cycle: still pending", 64'(value[6]), 64'h1);
    endtask

    task automatic test_counters();
        do_reset();
        // one increment on every counter
        `PULSE(bad_line_event)
        `PULSE(loss_event)
        `PULSE(frame_start)
        `PULSE(mask_done)
        `PULSE(damaged_frame_event)
        `PULSE(disp_repeat_event)
        `PULSE(disp_skip_event)
        `PULSE(underflow_event)
        `PULSE(writer_drop_event)
        for (int a = 7'h30; a <= 7'h37; a++) begin
            spi_read(7'(a), value);
            check($sformatf("counter %02h counts", a), 64'(value), 64'h1);
        end
        spi_read(7'h3E, value);
        check("WRITER_DROPS counts", 64'(value), 64'h1);

        // saturation
        @(posedge clk);
        #1 bad_line_event = 1'b1;
        repeat ((fault == "saturate") ? 65533 : 65540) @(posedge clk);
        #1 bad_line_event = 1'b0;
        spi_read(7'h30, value);
        check("counter saturates", 64'(value), 64'hFFFF);

        // clear and an increment in the same cycle
        fork
            spi_write(7'h03, 16'h0004);
            begin
                wait_write_strobe();
                if (fault == "clear_increment") begin
                    @(posedge clk);
                    #1;
                end
                loss_event = 1'b1;
                frame_start = 1'b1;
                @(posedge clk);
                #1 loss_event = 1'b0;
                frame_start = 1'b0;
            end
        join
        for (int a = 7'h30; a <= 7'h37; a++) begin
            spi_read(7'(a), value);
            check($sformatf("counter %02h after clear", a), 64'(value), 64'h0);
        end
        check("CLEAR_COUNTERS pulses once", 64'(clear_pulses), 64'd1);

        // mask latency and its maximum
        mask_latency = 16'd30;
        `PULSE(mask_done)
        mask_latency = 16'd23;
        `PULSE(mask_done)
        spi_read(7'h3C, value);
        check("MASK_LATENCY holds the last", 64'(value), 64'd23);
        spi_read(7'h3D, value);
        check("MASK_LATENCY_MAX holds the largest", 64'(value), 64'd30);
        spi_write(7'h03, 16'h0004);
        spi_read(7'h3D, value);
        check("MASK_LATENCY_MAX clears", 64'(value), 64'd0);
        spi_read(7'h3C, value);
        check("MASK_LATENCY kept over a clear", 64'(value), 64'd23);
    endtask

    task automatic test_irq();
        do_reset();
        spi_write(7'h05, 16'h000F);
        `PULSE(loss_event)
        `PULSE(relock_event)
        `PULSE(underflow_event)
        `PULSE(writer_drop_event)
        spi_read(7'h04, value);
        check("IRQ_STATUS sets", 64'(value), 64'hF);
        @(posedge clk);
        check("irq_n low", 64'(irq_n), 64'h0);
        spi_write(7'h04, 16'h0005);
        spi_read(7'h04, value);
        check("IRQ_STATUS write 1 clears", 64'(value), 64'hA);
        spi_write(7'h05, 16'h0005);
        @(posedge clk);
        check("irq_n high when only disabled bits set", 64'(irq_n), 64'h1);
        spi_write(7'h05, 16'h0008);
        @(posedge clk);
        check("irq_n follows enable", 64'(irq_n), 64'h0);
        spi_write(7'h04, 16'h000F);
        @(posedge clk);
        @(posedge clk);
        check("irq_n high after clear", 64'(irq_n), 64'h1);

        // read and a new event in the capture cycle
        fork
            spi_read(7'h04, value);
            begin
                wait_read_capture(fault == "irq_read");
                relock_event = 1'b1;
                @(posedge clk);
                #1 relock_event = 1'b0;
            end
        join
        check("read in event cycle returns old value", 64'(value), 64'h0);
        spi_read(7'h04, value);
        check("event bit set after the read", 64'(value), 64'h2);

        // write of 1 in the cycle the event recurs
        fork
            spi_write(7'h04, 16'h0002);
            begin
                if (fault == "irq_clear")
                    wait_write_decision();
                else
                    wait_write_strobe();
                relock_event = 1'b1;
                @(posedge clk);
                #1 relock_event = 1'b0;
            end
        join
        spi_read(7'h04, value);
        check("clear in event cycle leaves bit set", 64'(value), 64'h2);
    endtask

    // PATH FAULTS
    task automatic pulse_path_faults(input logic [3:0] faults);
        @(posedge clk);
        #1 path_fault_events = faults;
        @(posedge clk);
        #1 path_fault_events = '0;
    endtask

    // Faults arrive in the write strobe cycle, or one cycle earlier with early set.
    task automatic write_during_faults(input logic [6:0] addr, input logic [15:0] data,
                                       input logic [3:0] faults, input bit early);
        fork
            spi_write(addr, data);
            begin
                if (early)
                    wait_write_decision();
                else
                    wait_write_strobe();
                path_fault_events = faults;
                @(posedge clk);
                #1 path_fault_events = '0;
            end
        join
    endtask

    // Faults arrive in the read capture cycle, or one cycle earlier with early set.
    task automatic read_during_faults(input logic [6:0] addr, input logic [3:0] faults, input bit early,
                                      output logic [15:0] data);
        logic [15:0] captured;
        fork
            spi_read(addr, captured);
            begin
                wait_read_capture(early);
                path_fault_events = faults;
                @(posedge clk);
                #1 path_fault_events = '0;
            end
        join
        data = captured;
    endtask

    task automatic test_path_faults();
        logic [3:0] mask;
        do_reset();
        spi_read(7'h3F, value);
        check("PATH_FAULTS reset value", 64'(value), 64'h0);

        // other events leave the path faults alone
        `PULSE(loss_event)
        `PULSE(relock_event)
        `PULSE(underflow_event)
        `PULSE(writer_drop_event)
        `PULSE(bad_line_event)
        `PULSE(frame_start)
        spi_read(7'h3F, value);
        check("PATH_FAULTS ignores other events", 64'(value), 64'h0);
        spi_read(7'h04, value);
        check("IRQ bit 4 ignores other events", 64'(value), 64'hF);
        spi_write(7'h04, 16'h000F);

        // each bit alone
        for (int k = 0; k < 4; k++) begin
            mask = 4'(1 << k);
            `PULSE(path_fault_events[k])
            spi_read(7'h3F, value);
            check($sformatf("PATH_FAULTS bit %0d sets", k), 64'(value), 64'(mask));
            spi_read(7'h04, value);
            check($sformatf("IRQ bit 4 from path fault %0d", k), 64'(value), 64'h10);
            repeat (1000) @(posedge clk);
            spi_read(7'h3F, value);
            check($sformatf("PATH_FAULTS bit %0d sticky", k), 64'(value), 64'(mask));
            spi_write(7'h3F, 16'hFFFF ^ 16'(mask));
            spi_read(7'h3F, value);
            check($sformatf("PATH_FAULTS bit %0d kept by a write of 0", k), 64'(value), 64'(mask));
            spi_write(7'h3F, 16'(mask));
            spi_read(7'h3F, value);
            check($sformatf("PATH_FAULTS bit %0d clears on a write of 1", k), 64'(value), 64'h0);
            spi_read(7'h04, value);
            check($sformatf("IRQ bit 4 kept when path fault %0d clears", k), 64'(value), 64'h10);
            spi_write(7'h04, 16'h0010);
        end

        // a write of 1 clears its own bit only
        for (int k = 0; k < 4; k++) begin
            pulse_path_faults(4'hF);
            spi_write(7'h3F, 16'(1 << k));
            spi_read(7'h3F, value);
            check($sformatf("write of 1 to bit %0d keeps the others", k), 64'(value), 64'(4'hF ^ 4'(1 << k)));
            spi_write(7'h3F, 16'h000F);
        end

        // CLEAR_COUNTERS and core reset
        pulse_path_faults(4'hF);
        spi_write(7'h03, 16'h0004);
        spi_read(7'h3F, value);
        check("PATH_FAULTS clear on CLEAR_COUNTERS", 64'(value), 64'h0);

        pulse_path_faults(4'hF);
        if (fault != "path_reset")
            do_reset();
        spi_read(7'h3F, value);
        check("PATH_FAULTS clear on core reset", 64'(value), 64'h0);
        spi_read(7'h04, value);
        check("IRQ_STATUS clear on core reset", 64'(value), 64'h0);

        // Faults during the reset are lost, one in the first cycle after it is kept.
        @(posedge clk);
        #1 rst = 1'b1;
        path_fault_events = 4'hF;
        repeat (3) @(posedge clk);
        #1 path_fault_events = '0;
        @(posedge clk);
        #1 rst = 1'b0;
        path_fault_events = 4'b0101;
        @(posedge clk);
        #1 path_fault_events = '0;
        model_reset();
        spi_read(7'h3F, value);
        check("path faults in and right after reset", 64'(value), 64'h5);
        spi_read(7'h04, value);
        check("IRQ bit 4 right after reset", 64'(value), 64'h10);

        // clear in the cycle of a fault
        for (int k = 0; k < 4; k++) begin
            mask = 4'(1 << k);
            pulse_path_faults(4'hF);
            write_during_faults(7'h03, 16'h0004, mask, fault == "path_clear");
            spi_read(7'h3F, value);
            check($sformatf("CLEAR_COUNTERS in fault %0d cycle", k), 64'(value), 64'(mask));

            pulse_path_faults(4'hF);
            write_during_faults(7'h3F, 16'h000F, mask, fault == "path_write");
            spi_read(7'h3F, value);
            check($sformatf("write of 1 in fault %0d cycle", k), 64'(value), 64'(mask));
            spi_write(7'h3F, 16'h000F);
        end

        // read timing: a fault shows in the next core clock
        spi_write(7'h04, 16'h001F);
        read_during_faults(7'h3F, 4'h2, 1'b1, value);
        check("fault before the capture cycle is read", 64'(value), 64'h2);
        read_during_faults(7'h3F, 4'h8, fault == "path_read", value);
        check("fault in the capture cycle reads the old value", 64'(value), 64'h2);
        spi_read(7'h3F, value);
        check("fault in the capture cycle is set afterwards", 64'(value), 64'hA);
        spi_write(7'h3F, 16'h000F);
        spi_write(7'h04, 16'h0010);
        read_during_faults(7'h04, 4'h1, 1'b0, value);
        check("IRQ read in the fault cycle returns the old value", 64'(value), 64'h0);
        spi_read(7'h04, value);
        check("IRQ bit 4 set after the read", 64'(value), 64'h10);
        spi_write(7'h3F, 16'h000F);
        spi_write(7'h04, 16'h0010);

        // irq_n with IRQ_ENABLE bit 4
        spi_write(7'h05, 16'h0010);
        pulse_path_faults(4'h4);
        repeat (2) @(posedge clk);
        #1 check("irq_n low on a path fault", 64'(irq_n), 64'h0);
        spi_write(7'h05, 16'h000F);
        repeat (2) @(posedge clk);
        #1 check("irq_n high with bit 4 disabled", 64'(irq_n), 64'h1);
        spi_write(7'h05, 16'h0010);
        repeat (2) @(posedge clk);
        #1 check("irq_n low with bit 4 enabled again", 64'(irq_n), 64'h0);
        spi_write(7'h04, 16'h000F);
        repeat (2) @(posedge clk);
        #1 check("irq_n kept by a clear of other bits", 64'(irq_n), 64'h0);
        spi_write(7'h04, 16'h0010);
        repeat (2) @(posedge clk);
        #1 check("irq_n high once bit 4 clears", 64'(irq_n), 64'h1);
        spi_read(7'h3F, value);
        check("PATH_FAULTS kept over an IRQ clear", 64'(value), 64'h4);

        // The same fault again sets IRQ bit 4 although its PATH_FAULTS bit is still set.
        if (fault != "path_again")
            pulse_path_faults(4'h4);
        spi_read(7'h04, value);
        check("repeated fault sets IRQ bit 4", 64'(value), 64'h10);
        repeat (2) @(posedge clk);
        #1 check("irq_n low on a repeated fault", 64'(irq_n), 64'h0);
        spi_read(7'h3F, value);
        check("repeated fault keeps PATH_FAULTS", 64'(value), 64'h4);

        pulse_path_faults(4'hF);
        for (int k = 0; k < 4; k++) begin
            spi_write(7'h04, 16'h0010);
            spi_read(7'h04, value);
            check($sformatf("IRQ bit 4 clears before repeat %0d", k), 64'(value), 64'h0);
            `PULSE(path_fault_events[k])
            spi_read(7'h04, value);
            check($sformatf("repeated fault %0d sets IRQ bit 4", k), 64'(value), 64'h10);
        end

        write_during_faults(7'h04, 16'h0010, 4'h8, 1'b0);
        spi_read(7'h04, value);
        check("IRQ clear in a fault cycle leaves bit 4 set", 64'(value), 64'h10);

        // Decode: every other address reads as before while the faults are set,
        // and writes of ones elsewhere leave them alone.
        model[7'h04] = 16'h0010;
        model[7'h05] = 16'h0010;
        model[7'h3F] = 16'h000F;
        read_all("with path faults set");
        spi_write(7'h0B, 16'hFFFF);
        spi_write(7'h17, 16'hFFFF);
        spi_write(7'h3E, 16'hFFFF);
        spi_write(7'h7F, 16'hFFFF);
        spi_read(7'h3F, value);
        check("PATH_FAULTS kept over writes elsewhere", 64'(value), 64'hF);
        spi_read(7'h04, value);
        check("IRQ_STATUS kept over writes elsewhere", 64'(value), 64'h10);
        spi_read(7'h0B, value);
        check("unlisted 0x0B reads 0", 64'(value), 64'h0);
        spi_read(7'h17, value);
        check("unlisted 0x17 reads 0", 64'(value), 64'h0);
        spi_read(7'h7F, value);
        check("unlisted 0x7F reads 0", 64'(value), 64'h0);

        spi_write(7'h3F, 16'h000F);
        spi_write(7'h04, 16'h001F);
        spi_write(7'h05, 16'h0000);
    endtask

    task automatic test_status_and_commands();
        do_reset();
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            status_in = 5'(1 << bit_index);
            spi_read(7'h01, value);
            check($sformatf("STATUS bit %0d", bit_index), 64'(value), 64'(1 << bit_index));
        end
        status_in = '0;
        loss_hold = 1'b1;
        spi_read(7'h01, value);
        check("STATUS loss hold bit", 64'(value), 64'h20);
        loss_hold = 1'b0;

        relock_pulses = 0;
        spi_write(7'h03, 16'h0002);
        check("RELOCK pulses once", 64'(relock_pulses), 64'd1);

        // relock registers follow only during the loss hold
        spi_write(7'h06, 16'd256);
        spi_write(7'h07, 16'd64);
        spi_write(7'h0A, 16'd7);
        repeat (10) @(posedge clk);
        check("relock registers wait for the loss", {width, height, mem_read_latency}, {11'd1920, 11'd1080, 3'd5});
        if (fault != "relock")
            `PULSE(loss_hold)
        @(posedge clk);
        check("relock registers taken in the loss", {width, height, mem_read_latency}, {11'd256, 11'd64, 3'd7});
        check("direct registers", {line_time, mask_timeout, disp_h_total}, {16'd1334, 16'd1189, 16'd1100});
        spi_write(7'h08, 16'd99);
        spi_write(7'h20, 16'd120);
        check("direct registers follow at once", {line_time, disp_h_total}, {16'd99, 16'd120});
    endtask

    // Frames run in the background while writes and APPLY arrive at any time.
    // Working copies may change only in the cycle after a frame start.
    int   off_frame_changes = 0;
    logic watch_changes = 1'b0;
    logic frame_visible = 1'b1;
    logic [66:0] working_last;
    logic        frame_start_last = 1'b0;
    always @(posedge clk) begin
        if (watch_changes && {force_all_clear, bwd_negate, ssd_threshold, guide_shape} != working_last
            && !frame_start_last)
            off_frame_changes++;
        working_last = {force_all_clear, bwd_negate, ssd_threshold, guide_shape};
        frame_start_last = frame_start && frame_visible;
    end

    task automatic test_mid_frame();
        logic frames_running;
        do_reset();
        frames_running = 1'b1;
        watch_changes = 1'b1;
        fork
            begin
                while (frames_running) begin
                    repeat (997) @(posedge clk);
                    #1 frame_start = 1'b1;
                    @(posedge clk);
                    #1 frame_start = 1'b0;
                end
            end
            begin
                for (int round = 0; round < 6; round++) begin
                    spi_write(7'h10, 16'(16'h100 + round));
                    spi_write(7'h18, 16'(16'h200 + round));
                    spi_write(7'h02, 16'(round % 4));
                    if (round % 2 == 1)
                        spi_write(7'h03, 16'h0001);
                    if (fault == "mid_frame" && round == 1) begin
                        // a frame start that the monitor does not accept
                        frame_visible = 1'b0;
                        `PULSE(frame_start)
                        frame_visible = 1'b1;
                    end
                    repeat (3000) @(posedge clk);
                    if (round % 2 == 1)
                        check($sformatf("mid-frame round %0d applied", round),
                              {force_all_clear, bwd_negate, ssd_threshold, guide_shape[15:0]},
                              {1'(round % 2), 1'((round % 4) >> 1), 16'(16'h100 + round), 16'(16'h200 + round)});
                    else
                        check($sformatf("mid-frame round %0d held", round), 64'(ssd_threshold),
                              (round == 0) ? 64'd200 : 64'(16'h100 + round - 1));
                end
                frames_running = 1'b0;
            end
        join
        watch_changes = 1'b0;
        check("working copies change only at frame starts", 64'(off_frame_changes), 64'd0);
    endtask

    // Reset in mid-transaction, then an access whose first SCK edge falls
    // in the first cycle after the reset ends.
    task automatic test_reset_mid_traffic();
        logic [15:0] unused;
        do_reset();
        spi_write(7'h09, 16'h4321);
        fork
            spi_transfer(1'b0, 7'h09, 16'h1111, 24, unused);
            begin
                #(20 * 2 * SCK_HALF);
                if (fault != "reset_mid")
                    do_reset();
            end
        join
        spi_read(7'h09, value);
        check("reset in mid-transaction restores", 64'(value), 64'd1189);

        // first access right after the reset
        @(posedge clk);
        #1 rst = 1'b1;
        cs_n = 1'b0;
        mosi = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        sck = 1'b1;                         // seen after the two synchronizer flops
        fork
            begin
                logic [23:0] frame;
                frame = {1'b0, 7'h08, 16'hBEEF};
                #(SCK_HALF) sck = 1'b0;
                for (int i = 22; i >= 0; i--) begin
                    mosi = frame[i];
                    #(SCK_HALF) sck = 1'b1;
                    #(SCK_HALF) sck = 1'b0;
                end
                #(SCK_HALF) cs_n = 1'b1;
                #(4 * SCK_HALF);
            end
        join
        spi_read(7'h08, value);
        check("access in the first cycle after reset", 64'(value), 64'hBEEF);
    endtask

    initial begin
        void'($value$plusargs("fault=%s", fault));
        repeat (5) @(posedge clk);
        #1 rst = 1'b0;
        repeat (5) @(posedge clk);

        test_reset_values();
        test_read_write();
        test_cut_short();
        test_apply();
        test_concurrent_write_frame();
        test_counters();
        test_irq();
        test_path_faults();
        test_status_and_commands();
        test_mid_frame();
        test_reset_mid_traffic();

        check("miso low while cs_n high", 64'(miso_idle_errors), 64'd0);
        $display("fault %s", fault);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(200ms);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
