// Register file behind a mode-0 SPI slave that is oversampled by the core clock.
module spi_regs #(
    parameter logic [15:0] SSD_THRESHOLD_RESET  = 16'd200,
    parameter logic [15:0] SSD_SHIFT_RESET      = 16'd8,
    parameter logic [15:0] DIV_THRESHOLD_RESET  = 16'd32,
    parameter logic [15:0] BLEND_WEIGHT_RESET   = 16'd15,
    parameter logic [15:0] EDGE_THRESHOLD_RESET = 16'd30,
    parameter logic [15:0] MODEL_SPARE0_RESET   = 16'd0,
    parameter logic [15:0] MODEL_SPARE1_RESET   = 16'd0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        frame_start,        // ACT_FS word seen by the core
    input  logic        loss_hold,

    input  logic        rx_pll_locked,
    input  logic        link_aligned,
    input  logic        frame_seen,
    input  logic        mem_ready,
    input  logic        disp_refined,

    input  logic        loss_event,
    input  logic        relock_event,
    input  logic        underflow_event,
    input  logic        writer_drop_event,
    input  logic [3:0]  path_fault_events,  // cache late, sign late, pair dropped, pair overrun
    input  logic        bad_line_event,
    input  logic        damaged_frame_event,
    input  logic        disp_repeat_event,
    input  logic        disp_skip_event,
    input  logic        mask_done,
    input  logic [15:0] mask_latency,

    input  logic [15:0] lane_status0,
    input  logic [15:0] lane_status1,
    input  logic [15:0] lane_status2,
    input  logic [15:0] lane_status3,

    output logic        force_all_clear,
    output logic        bwd_negate,
    output logic [15:0] ssd_threshold,
    output logic [15:0] ssd_shift,
    output logic [15:0] div_threshold,
    output logic [15:0] blend_weight,
    output logic [15:0] edge_threshold,
    output logic [15:0] model_spare0,
    output logic [15:0] model_spare1,
    output logic [48:0] guide_shape,
    output logic [48:0] vote_shape,
    output logic [15:0] line_time,
    output logic [15:0] mask_timeout,
    output logic [10:0] width,
    output logic [10:0] height,
    output logic [2:0]  mem_read_latency,
    output logic [15:0] disp_h_total,
    output logic [15:0] disp_h_active,
    output logic [15:0] disp_h_sync_start,
    output logic [15:0] disp_h_sync_end,
    output logic [15:0] disp_v_total,
    output logic [15:0] disp_v_active,
    output logic [15:0] disp_v_sync_start,
    output logic [15:0] disp_v_sync_end,

    output logic        apply_done,
    output logic        relock_request,
    output logic        clear_counters,
    output logic        irq_n
);

    // ADDRESSES
    localparam logic [6:0] ADDR_ID               = 7'h00;
    localparam logic [6:0] ADDR_STATUS           = 7'h01;
    localparam logic [6:0] ADDR_CONTROL          = 7'h02;
    localparam logic [6:0] ADDR_COMMAND          = 7'h03;
    localparam logic [6:0] ADDR_IRQ_STATUS       = 7'h04;
    localparam logic [6:0] ADDR_IRQ_ENABLE       = 7'h05;
    localparam logic [6:0] ADDR_WIDTH            = 7'h06;
    localparam logic [6:0] ADDR_HEIGHT           = 7'h07;
    localparam logic [6:0] ADDR_LINE_TIME        = 7'h08;
    localparam logic [6:0] ADDR_MASK_TIMEOUT     = 7'h09;
    localparam logic [6:0] ADDR_MEM_READ_LATENCY = 7'h0A;
    localparam logic [6:0] ADDR_MASK_LATENCY     = 7'h3C;
    localparam logic [6:0] ADDR_MASK_LATENCY_MAX = 7'h3D;
    localparam logic [6:0] ADDR_WRITER_DROPS     = 7'h3E;
    localparam logic [6:0] ADDR_PATH_FAULTS      = 7'h3F;

    localparam logic [15:0] ID_VALUE = 16'hB7C5;
    localparam int          COUNTERS = 9;

    // SPI INPUT SYNCHRONIZERS
    logic sck_meta_sync, sck_sync, sck_last;
    logic cs_n_meta_sync, cs_n_sync;
    logic mosi_meta_sync, mosi_sync;

    always_ff @(posedge clk) begin
        sck_meta_sync  <= spi_sck;
        sck_sync       <= sck_meta_sync;
        sck_last       <= sck_sync;
        cs_n_meta_sync <= spi_cs_n;
        cs_n_sync      <= cs_n_meta_sync;
        mosi_meta_sync <= spi_mosi;
        mosi_sync      <= mosi_meta_sync;
    end

    logic sck_rise;
    assign sck_rise = sck_sync && !sck_last && !cs_n_sync;

    // SERIAL PROTOCOL
    logic [4:0]  bit_count;
    logic [14:0] shift_in;
    logic        read_command;
    logic [6:0]  command_addr;
    logic [15:0] shift_out;
    logic        miso_bit;
    logic        write_strobe;
    logic [6:0]  write_addr;
    logic [15:0] write_data;
    logic [6:0]  read_addr;
    logic [3:0]  read_page;
    logic [2:0]  read_index;
    logic [15:0] read_value;

    assign read_addr  = {shift_in[5:0], mosi_sync};
    assign read_page  = read_addr[6:3];
    assign read_index = read_addr[2:0];

    always_ff @(posedge clk) begin
        write_strobe <= 1'b0;
        if (rst || cs_n_sync) begin
            bit_count    <= '0;
            read_command <= 1'b0;
            miso_bit     <= 1'b0;
        end else if (sck_rise && bit_count != 5'd24) begin
            shift_in  <= {shift_in[13:0], mosi_sync};
            bit_count <= bit_count + 5'd1;

            // MISO moves on the detected rising edge, not the falling one:
            // the synchronizer costs up to 33 ns, which would leave the
            // master under 10 ns of setup at 10 MHz.
            if (bit_count == 5'd7) begin
                read_command <= shift_in[6];
                command_addr <= read_addr;
                shift_out    <= {read_value[14:0], 1'b0};
                miso_bit     <= shift_in[6] && read_value[15];
            end else if (bit_count >= 5'd8 && bit_count <= 5'd22) begin
                shift_out <= {shift_out[14:0], 1'b0};
                miso_bit  <= read_command && shift_out[15];
            end else begin
                miso_bit <= 1'b0;
            end

            if (bit_count == 5'd23 && !read_command) begin
                write_strobe <= 1'b1;
                write_addr   <= command_addr;
                write_data   <= {shift_in[14:0], mosi_sync};
            end
        end
    end

    // The raw cs_n gates the output, so miso is low as soon as cs_n rises
    // and not three core clocks later.
    logic miso_register;

    always_ff @(posedge clk) begin
        if (rst || cs_n_sync)
            miso_register <= 1'b0;
        else
            miso_register <= miso_bit;
    end

    assign spi_miso = miso_register && !spi_cs_n;

    // WRITE DECODE
    logic write_command, apply_write;

    assign write_command  = write_strobe && write_addr == ADDR_COMMAND;
    assign apply_write    = write_command && write_data[0];

    // SHADOW AND WORKING COPIES
    logic [1:0]   control_shadow;
    logic [15:0]  param_shadow [7];
    logic [15:0]  shape_shadow [8];             // guide words 0 to 3, vote words 4 to 7
    logic [1:0]   control_work;
    logic [15:0]  param_work [7];
    logic [48:0]  guide_work, vote_work;
    logic         apply_pending;
    logic         apply_now;

    assign apply_now = frame_start && apply_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            control_shadow  <= 2'b10;
            param_shadow[0] <= SSD_THRESHOLD_RESET;
            param_shadow[1] <= SSD_SHIFT_RESET;
            param_shadow[2] <= DIV_THRESHOLD_RESET;
            param_shadow[3] <= BLEND_WEIGHT_RESET;
            param_shadow[4] <= EDGE_THRESHOLD_RESET;
            param_shadow[5] <= MODEL_SPARE0_RESET;
            param_shadow[6] <= MODEL_SPARE1_RESET;
            for (int i = 0; i < 8; i++)
                shape_shadow[i] <= (i % 4 == 3) ? 16'h0001 : 16'hFFFF;
        end else if (write_strobe) begin
            if (write_addr == ADDR_CONTROL)
                control_shadow <= write_data[1:0];
            if (write_addr[6:3] == 4'h2 && write_addr[2:0] != 3'd7)
                param_shadow[write_addr[2:0]] <= write_data;
            if (write_addr[6:3] == 4'h3)
                shape_shadow[write_addr[2:0]] <= (write_addr[1:0] == 2'd3) ? {15'b0, write_data[0]} : write_data;
        end
    end

    // The copy takes the shadow as it stood before a write in the same cycle,
    // and an APPLY written in that cycle arms the next frame start.
    always_ff @(posedge clk) begin
        apply_done <= 1'b0;
        if (rst) begin
            control_work  <= 2'b10;
            param_work[0] <= SSD_THRESHOLD_RESET;
            param_work[1] <= SSD_SHIFT_RESET;
            param_work[2] <= DIV_THRESHOLD_RESET;
            param_work[3] <= BLEND_WEIGHT_RESET;
            param_work[4] <= EDGE_THRESHOLD_RESET;
            param_work[5] <= MODEL_SPARE0_RESET;
            param_work[6] <= MODEL_SPARE1_RESET;
            guide_work    <= '1;
            vote_work     <= '1;
            apply_pending <= 1'b0;
        end else begin
            if (apply_now) begin
                control_work <= control_shadow;
                for (int i = 0; i < 7; i++)
                    param_work[i] <= param_shadow[i];
                guide_work   <= {shape_shadow[3][0], shape_shadow[2], shape_shadow[1], shape_shadow[0]};
                vote_work    <= {shape_shadow[7][0], shape_shadow[6], shape_shadow[5], shape_shadow[4]};
                apply_done   <= 1'b1;
            end
            if (apply_write)
                apply_pending <= 1'b1;
            else if (apply_now)
                apply_pending <= 1'b0;
        end
    end

    assign force_all_clear = control_work[0];
    assign bwd_negate      = control_work[1];
    assign ssd_threshold   = param_work[0];
    assign ssd_shift       = param_work[1];
    assign div_threshold   = param_work[2];
    assign blend_weight    = param_work[3];
    assign edge_threshold  = param_work[4];
    assign model_spare0    = param_work[5];
    assign model_spare1    = param_work[6];
    assign guide_shape     = guide_work;
    assign vote_shape      = vote_work;

    // DIRECT REGISTERS
    logic [10:0] width_reg, height_reg;
    logic [2:0]  mem_read_latency_reg;
    logic [15:0] line_time_reg, mask_timeout_reg;
    logic [15:0] display_reg [8];
    logic [4:0]  irq_enable;

    always_ff @(posedge clk) begin
        if (rst) begin
            width_reg            <= 11'd1920;
            height_reg           <= 11'd1080;
            mem_read_latency_reg <= 3'd5;
            line_time_reg        <= 16'd1334;
            mask_timeout_reg     <= 16'd1189;
            display_reg[0]       <= 16'd1100;
            display_reg[1]       <= 16'd960;
            display_reg[2]       <= 16'd1004;
            display_reg[3]       <= 16'd1026;
            display_reg[4]       <= 16'd1125;
            display_reg[5]       <= 16'd1080;
            display_reg[6]       <= 16'd1084;
            display_reg[7]       <= 16'd1089;
            irq_enable           <= '0;
        end else if (write_strobe) begin
            case (write_addr)
                ADDR_WIDTH:            width_reg            <= write_data[10:0];
                ADDR_HEIGHT:           height_reg           <= write_data[10:0];
                ADDR_MEM_READ_LATENCY: mem_read_latency_reg <= write_data[2:0];
                ADDR_LINE_TIME:        line_time_reg        <= write_data;
                ADDR_MASK_TIMEOUT:     mask_timeout_reg     <= write_data;
                ADDR_IRQ_ENABLE:       irq_enable           <= write_data[4:0];
                7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27:
                    display_reg[write_addr[2:0]] <= write_data;
                default: ;
            endcase
        end
    end

    // Relock registers are copied during the loss hold only, so the memory
    // system sees them change while it treats the link as lost.
    always_ff @(posedge clk) begin
        if (rst) begin
            width            <= 11'd1920;
            height           <= 11'd1080;
            mem_read_latency <= 3'd5;
        end else if (loss_hold) begin
            width            <= width_reg;
            height           <= height_reg;
            mem_read_latency <= mem_read_latency_reg;
        end
    end

    assign line_time         = line_time_reg;
    assign mask_timeout      = mask_timeout_reg;
    assign disp_h_total      = display_reg[0];
    assign disp_h_active     = display_reg[1];
    assign disp_h_sync_start = display_reg[2];
    assign disp_h_sync_end   = display_reg[3];
    assign disp_v_total      = display_reg[4];
    assign disp_v_active     = display_reg[5];
    assign disp_v_sync_start = display_reg[6];
    assign disp_v_sync_end   = display_reg[7];

    // COMMANDS
    always_ff @(posedge clk) begin
        if (rst) begin
            relock_request <= 1'b0;
            clear_counters <= 1'b0;
        end else begin
            relock_request <= write_command && write_data[1];
            clear_counters <= write_command && write_data[2];
        end
    end

    // Counters clear in the cycle of the COMMAND write itself, so an
    // increment in that cycle is lost.
    logic clear_now;
    assign clear_now = write_command && write_data[2];

    // INTERRUPTS
    logic [4:0] irq_status;
    logic [4:0] irq_events;
    logic [4:0] irq_clear;

    assign irq_events = {|path_fault_events, writer_drop_event, underflow_event, relock_event, loss_event};
    assign irq_clear  = (write_strobe && write_addr == ADDR_IRQ_STATUS) ? write_data[4:0] : 5'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            irq_status <= '0;
            irq_n      <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_n      <= !(|(irq_status & irq_enable));
        end
    end

    // PATH FAULTS
    // A fault in the cycle of a clear leaves its bit set.
    logic [3:0] path_faults;
    logic [3:0] path_clear;

    assign path_clear = clear_now ? 4'hF :
                        (write_strobe && write_addr == ADDR_PATH_FAULTS) ? write_data[3:0] : 4'b0;

    always_ff @(posedge clk)
        if (rst)
            path_faults <= '0;
        else
            path_faults <= (path_faults & ~path_clear) | path_fault_events;

    // COUNTERS
    logic [15:0]         counter [COUNTERS];
    logic [COUNTERS-1:0] counter_step;
    logic [15:0]         latency_last, latency_max;

    // Order follows the addresses 0x30 to 0x37, then WRITER_DROPS.
    assign counter_step = {writer_drop_event, underflow_event, disp_skip_event,
                           disp_repeat_event, damaged_frame_event, mask_done,
                           frame_start, loss_event, bad_line_event};

    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst || clear_now)
                counter[i] <= '0;
            else if (counter_step[i] && counter[i] != 16'hFFFF)
                counter[i] <= counter[i] + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            latency_last <= '0;
            latency_max  <= '0;
        end else begin
            if (mask_done)
                latency_last <= mask_latency;
            if (clear_now)
                latency_max <= '0;
            else if (mask_done && mask_latency > latency_max)
                latency_max <= mask_latency;
        end
    end

    // READ MULTIPLEXER
    always_comb begin
        read_value = '0;
        case (read_page)
            4'h2: read_value = (read_index == 3'd7) ? 16'h0000 : param_shadow[read_index];
            4'h3: read_value = shape_shadow[read_index];
            4'h4: read_value = display_reg[read_index];
            4'h6: read_value = counter[{1'b0, read_index}];
            default: ;
        endcase
        case (read_addr)
            ADDR_ID:               read_value = ID_VALUE;
            ADDR_STATUS:           read_value = {9'b0, apply_pending, loss_hold, disp_refined,
                                                 mem_ready, frame_seen, link_aligned, rx_pll_locked};
            ADDR_CONTROL:          read_value = {14'b0, control_shadow};
            ADDR_IRQ_STATUS:       read_value = {11'b0, irq_status};
            ADDR_IRQ_ENABLE:       read_value = {11'b0, irq_enable};
            ADDR_WIDTH:            read_value = {5'b0, width_reg};
            ADDR_HEIGHT:           read_value = {5'b0, height_reg};
            ADDR_LINE_TIME:        read_value = line_time_reg;
            ADDR_MASK_TIMEOUT:     read_value = mask_timeout_reg;
            ADDR_MEM_READ_LATENCY: read_value = {13'b0, mem_read_latency_reg};
            7'h38: read_value = lane_status0;
            7'h39: read_value = lane_status1;
            7'h3A: read_value = lane_status2;
            7'h3B: read_value = lane_status3;
            ADDR_MASK_LATENCY:     read_value = latency_last;
            ADDR_MASK_LATENCY_MAX: read_value = latency_max;
            ADDR_WRITER_DROPS:     read_value = counter[8];
            ADDR_PATH_FAULTS:      read_value = {12'b0, path_faults};
            default: ;
        endcase
    end

endmodule
