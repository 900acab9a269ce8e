    // LINK SYMBOLS
    localparam logic [6:0] TRAIN  = 7'b1100011;
    localparam logic [6:0] MARK   = 7'b0011100;
    localparam logic [6:0] ACT    = 7'b0100110;
    localparam logic [6:0] ACT_FS = 7'b0101001;
    localparam logic [6:0] VBL    = 7'b0110101;
    localparam logic [6:0] CRC    = 7'b1011010;

    // REGISTERS
    localparam logic [6:0] ID = 7'h00, STATUS = 7'h01, CONTROL = 7'h02, COMMAND = 7'h03;
    localparam logic [6:0] IRQ_STATUS = 7'h04, IRQ_ENABLE = 7'h05, WIDTH = 7'h06, HEIGHT = 7'h07;
    localparam logic [6:0] LINE_TIME = 7'h08, MASK_TIMEOUT = 7'h09, MEM_READ_LATENCY = 7'h0A;
    localparam logic [6:0] DISP_H_TOTAL = 7'h20, DISP_H_ACTIVE = 7'h21, DISP_H_SYNC_START = 7'h22;
    localparam logic [6:0] DISP_H_SYNC_END = 7'h23, DISP_V_TOTAL = 7'h24, DISP_V_ACTIVE = 7'h25;
    localparam logic [6:0] DISP_V_SYNC_START = 7'h26, DISP_V_SYNC_END = 7'h27;
    localparam logic [6:0] BAD_LINES = 7'h30, LOSSES = 7'h31, FRAMES_IN = 7'h32, MASKS_WRITTEN = 7'h33;
    localparam logic [6:0] DAMAGED_FRAMES = 7'h34, DISP_REPEATS = 7'h35, DISP_SKIPS = 7'h36;
    localparam logic [6:0] DISP_UNDERFLOWS = 7'h37, LANE_STATUS0 = 7'h38, MASK_LATENCY = 7'h3C;
    localparam logic [6:0] MASK_LATENCY_MAX = 7'h3D, WRITER_DROPS = 7'h3E;

    localparam int STATUS_RX_LOCKED = 0, STATUS_ALIGNED = 1, STATUS_FRAME_SEEN = 2, STATUS_MEM_READY = 3;
    localparam int STATUS_REFINED = 4, STATUS_LOSS_HOLD = 5, STATUS_APPLY_PENDING = 6;
    localparam logic [15:0] APPLY = 16'h1, RELOCK = 16'h2, CLEAR_COUNTERS = 16'h4;

    // FIGURES
    localparam real LINK_PERIOD_NS = 1000.0 / 74.25;
    localparam real LINE_NS = 1100.0 * LINK_PERIOD_NS;     // input line time, 14.815 us
    localparam int  H_TOTAL = 1100;
    localparam int  FRAME_WIDTH = 1920;
    localparam int  CORE_LINE_TIME = 1334;

    // LINE FORMAT
    // Full-width lines of 1100 link clocks unless a test narrows them. The
    // display line follows the input line, so both frames last as long.
    int  frame_width = FRAME_WIDTH;
    int  line_clocks = H_TOTAL;
    real line_ns = LINE_NS;
    int  core_line_time = CORE_LINE_TIME;
    int  display_sync_start = 1004;
    int  display_sync_end = 1026;

    // CHECKS
    string test_name = "";
    int failures = 0;
    string failure_text = "";

    function automatic void check(input bit condition, input string text);
        if (!condition) begin
            failures++;
            if (failures <= 8) failure_text = {failure_text, failures > 1 ? "; " : "", text};
            $display("%t CHECK FAILED: %s", $realtime, text);
        end
    endfunction

    function automatic void note(input string text);
        $display("%t %s", $realtime, text);
    endfunction

    function automatic real lines_between(input realtime start, input realtime finish);
        return (finish - start) / line_ns;
    endfunction

    task automatic read_register(input logic [6:0] address, output logic [15:0] value);
        spi.read(address, value);
    endtask

    // FRAME SETTINGS
    int frame_height = FRAME_HEIGHT;
    int frame_total = FRAME_HEIGHT + FRAME_BLANK;

    task automatic write_display_timing(input int v_active, input int v_total);
        spi.write(DISP_H_TOTAL, 16'(line_clocks));
        spi.write(DISP_H_ACTIVE, 16'(frame_width / 2));
        spi.write(DISP_H_SYNC_START, 16'(display_sync_start));
        spi.write(DISP_H_SYNC_END, 16'(display_sync_end));
        spi.write(DISP_V_TOTAL, 16'(v_total));
        spi.write(DISP_V_ACTIVE, 16'(v_active));
        spi.write(DISP_V_SYNC_START, 16'(v_active + 4));
        spi.write(DISP_V_SYNC_END, 16'(v_active + 9));
    endtask

    task automatic write_frame_registers();
        spi.write(WIDTH, 16'(frame_width));
        spi.write(HEIGHT, 16'(frame_height));
        spi.write(LINE_TIME, 16'(core_line_time));
        spi.write(MASK_TIMEOUT, 16'(frame_total + 64));
        write_display_timing(frame_height, frame_total);
        spi.write(COMMAND, APPLY);
    endtask

    task automatic expect_display_timing(input int v_active, input int v_total);
        monitor.set_timing(line_clocks, frame_width / 2, display_sync_start, display_sync_end, v_total, v_active,
                           v_active + 4, v_active + 9);
    endtask

    // Waits until every bit of `bits` reads 1 in STATUS, or fails.
    task automatic wait_status(input logic [15:0] bits, input real limit_lines, input string what);
        logic [15:0] value;
        realtime start = $realtime;
        value = '0;
        while ((value & bits) != bits && $realtime - start < limit_lines * line_ns) begin
            spi.read(STATUS, value);
            #(2000.0);
        end
        check((value & bits) == bits,
              $sformatf("%s: STATUS %h after %0.1f lines", what, value, lines_between(start, $realtime)));
    endtask

    task automatic check_monitor_clean(input string when);
        check(monitor.errors == 0, $sformatf("%s: output link monitor counted %0d errors (timing %0d, mask %0d, flags %0d, order %0d)",
                                             when, monitor.errors, monitor.timing_errors, monitor.mask_errors,
                                             monitor.flag_errors, monitor.order_errors));
    endtask

    task automatic finish_test();
        check_monitor_clean("end of test");
        check(memory_errors() == 0, $sformatf("end of test: SDRAM models flagged %0d errors", memory_errors()));
        if (failures == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s: %s", test_name, failure_text);
        $finish;
    endtask

