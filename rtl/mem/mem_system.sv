// Frame memories: crossings, buffer managers and both SDRAM channels.
module mem_system #(
    parameter int POWER_UP_WAIT = 26700
) (
    // CORE SIDE
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_reset,     // also sets the FIFO local resets
    /* verilator lint_on SYNCASYNCNET */
    input  logic        loss_hold,      // receive reset hold of the link monitor

    input  logic        luma_wr_valid,
    output logic        luma_wr_ready,
    input  logic [31:0] luma_wr_data,
    input  logic        luma_wr_last,
    input  logic        luma_wr_first,  // first word of row 0 of a frame
    output logic [10:0] luma_wr_level,

    input  logic        prev_req_valid,
    output logic        prev_req_ready,
    input  logic [10:0] prev_req_row,
    output logic        prev_rd_valid,
    input  logic        prev_rd_ready,
    output logic [31:0] prev_rd_data,
    output logic        prev_rd_last,

    input  logic        mask_wr_valid,
    output logic        mask_wr_ready,
    input  logic [31:0] mask_wr_data,
    input  logic        mask_wr_last,
    input  logic        mask_wr_first,

    input  logic        warp_req_valid,
    output logic        warp_req_ready,
    input  logic [10:0] warp_req_row,
    output logic        warp_rd_valid,
    input  logic        warp_rd_ready,
    output logic [31:0] warp_rd_data,
    output logic        warp_rd_last,

    input  logic        event_valid,
    output logic        event_ready,
    input  logic [3:0]  event_code,
    input  logic [7:0]  event_frame,
    input  logic        event_flag,

    output logic        answer_valid,
    output logic [3:0]  answer_code,
    output logic        answer_ok,
    output logic [7:0]  answer_frame,

    output logic        mem_ready,
    input  logic [2:0]  mem_read_latency,
    input  logic [10:0] width,
    input  logic [10:0] height,

    output logic        skip_pulse,
    output logic        writer_drop_pulse,
    output logic        mask_complete_pulse,

    // MEMORY CLOCKS
    input  logic        mem_clk,
    input  logic        mem_clk_shifted,
    // The SDRAM pin registers and the sequencers take this reset
    // asynchronously, so the pins go to NOP at once, while the crossing parts
    // take it synchronously. Its release is synchronous, so both are safe.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        mem_reset,
    /* verilator lint_on SYNCASYNCNET */

    // DISPLAY SIDE
    input  logic        disp_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        disp_reset,     // also sets the FIFO local resets
    /* verilator lint_on SYNCASYNCNET */
    input  logic        disp_claim,
    input  logic [10:0] disp_claim_width,    // WIDTH and HEIGHT of the claiming frame
    input  logic [10:0] disp_claim_height,
    output logic        disp_claim_done,
    output logic        disp_claim_ok,
    output logic        disp_claim_valid,
    output logic        disp_claim_sized,
    output logic [7:0]  disp_claim_frame,
    output logic        disp_rd_valid,
    input  logic        disp_rd_ready,
    output logic [31:0] disp_rd_data,
    input  logic        disp_underflow,

    // LUMA SDRAM
    output logic        lsd_clk,
    output logic        lsd_cke,
    output logic        lsd_cs_n,
    output logic        lsd_ras_n,
    output logic        lsd_cas_n,
    output logic        lsd_we_n,
    output logic [1:0]  lsd_ba,
    output logic [12:0] lsd_a,
    output logic [3:0]  lsd_dqm,
    inout  wire  [31:0] lsd_dq,

    // MASK SDRAM
    output logic        msd_clk,
    output logic        msd_cke,
    output logic        msd_cs_n,
    output logic        msd_ras_n,
    output logic        msd_cas_n,
    output logic        msd_we_n,
    output logic [1:0]  msd_ba,
    output logic [12:0] msd_a,
    output logic [3:0]  msd_dqm,
    inout  wire  [31:0] msd_dq
);


    // Outputs of the shared crossing parts that this block has no use for
    // are left open.
    /* verilator lint_off PINCONNECTEMPTY */

    localparam logic [3:0] EV_LUMA_BEGIN = 4'd1;
    localparam logic [3:0] EV_LUMA_END   = 4'd2;
    localparam logic [3:0] EV_PREV_OPEN  = 4'd3;
    localparam logic [3:0] EV_PREV_CLOSE = 4'd4;
    localparam logic [3:0] EV_MASK_BEGIN = 4'd5;
    localparam logic [3:0] EV_MASK_END   = 4'd6;
    localparam logic [3:0] EV_WARP_OPEN  = 4'd7;
    localparam logic [3:0] EV_WARP_CLOSE = 4'd8;
    localparam logic [3:0] EV_LOSS       = 4'd9;
    localparam logic [3:0] EV_STALE      = 4'd10;

    localparam logic [1:0] AGENT_WRITER  = 2'd0;
    localparam logic [1:0] AGENT_READER  = 2'd1;
    localparam logic [1:0] AGENT_DISPLAY = 2'd2;
    localparam logic [2:0] OP_TAKE  = 3'd0;   // BEGIN, OPEN or CLAIM
    localparam logic [2:0] OP_DROP  = 3'd1;   // END or CLOSE
    localparam logic [2:0] OP_LOSS  = 3'd2;
    localparam logic [2:0] OP_STALE = 3'd3;

    // LOCAL RESETS
    // The domain reset reaches three groups through registers of their own:
    // the control (crossings, buffer managers and their sequencing), the luma
    // channel with its FIFO ends, and the mask channel with its FIFO ends.
    // Each register is placed beside its group, so no path starts at one
    // reset register and crosses the die. Every group leaves reset on the
    // same clock.
    logic reset_control, reset_luma, reset_mask;

    reset_copies #(.COPIES(3)) memory_resets (
        .clk(mem_clk), .reset(mem_reset), .copies({reset_mask, reset_luma, reset_control})
    );

    // QUASI-STATIC SETTINGS
    logic [24:0] settings;
    logic [2:0]  read_latency;
    logic [10:0] mem_width, mem_height;
    logic        luma_ready, mask_ready;

    cdc_word #(.WIDTH(25), .RESET_VALUE({3'd5, 11'd1920, 11'd1080})) settings_crossing (
        .src_clk(core_clk), .src_reset(core_reset), .src_valid(1'b1), .src_ready(),
        .src_data({mem_read_latency, width, height}),
        .dst_clk(mem_clk), .dst_reset(reset_control), .dst_ready(1'b1),
        .dst_data(settings), .dst_updated()
    );

    assign {read_latency, mem_width, mem_height} = settings;

    // The crossing takes a register, never a gate, so it cannot see a glitch.
    logic channels_ready;

    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control)
            channels_ready <= 1'b0;
        else
            channels_ready <= luma_ready & mask_ready;

    bit_sync ready_crossing (.clk(core_clk), .in_async(channels_ready), .out(mem_ready));

    // RESETS SEEN FROM THE MEMORY DOMAIN
    logic core_down, disp_down;
    logic core_down_last, disp_down_last;

    bit_sync #(.WIDTH(2)) reset_crossing (
        .clk(mem_clk), .in_async({core_reset, disp_reset}), .out({core_down, disp_down})
    );

    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control) begin
            core_down_last <= 1'b1;
            disp_down_last <= 1'b1;
        end else begin
            core_down_last <= core_down;
            disp_down_last <= disp_down;
        end

    // EVENTS AND ANSWERS
    logic        event_pending;
    logic [12:0] event_word;
    logic        event_arrived;
    logic        answer_send, answer_idle;
    logic [12:0] answer_word;

    cdc_word #(.WIDTH(13)) event_crossing (
        .src_clk(core_clk), .src_reset(core_reset), .src_valid(event_valid), .src_ready(event_ready),
        .src_data({event_code, event_flag, event_frame}),
        .dst_clk(mem_clk), .dst_reset(reset_control), .dst_ready(!event_pending && !core_down),
        .dst_data(event_word), .dst_updated(event_arrived)
    );

    cdc_word #(.WIDTH(13)) answer_crossing (
        .src_clk(mem_clk), .src_reset(reset_control), .src_valid(answer_send), .src_ready(answer_idle),
        .src_data(answer_word),
        .dst_clk(core_clk), .dst_reset(core_reset), .dst_ready(1'b1),
        .dst_data({answer_code, answer_ok, answer_frame}), .dst_updated(answer_valid)
    );

    // DISPLAY CLAIMS
    logic        claim_pending;
    logic        claim_arrived;
    logic        claim_send, claim_idle;
    logic [10:0] claim_word;
    logic [10:0] claim_width, claim_height;
    logic [2:0]  claim_sized;
    logic [3:0]  buffer_sized;

    assign buffer_sized = {1'b0, claim_sized};

    // The claim's size stays in the crossing until the claim is answered.
    cdc_word #(.WIDTH(22)) claim_crossing (
        .src_clk(disp_clk), .src_reset(disp_reset), .src_valid(disp_claim), .src_ready(),
        .src_data({disp_claim_width, disp_claim_height}),
        .dst_clk(mem_clk), .dst_reset(reset_control), .dst_ready(!claim_pending && !disp_down),
        .dst_data({claim_width, claim_height}), .dst_updated(claim_arrived)
    );

    cdc_word #(.WIDTH(11)) claim_answer_crossing (
        .src_clk(mem_clk), .src_reset(reset_control), .src_valid(claim_send), .src_ready(claim_idle),
        .src_data(claim_word),
        .dst_clk(disp_clk), .dst_reset(disp_reset), .dst_ready(1'b1),
        .dst_data({disp_claim_ok, disp_claim_valid, disp_claim_sized, disp_claim_frame}),
        .dst_updated(disp_claim_done)
    );

    // ROW REQUESTS
    logic        prev_request_arrived, prev_request_ready;
    logic        warp_request_arrived, warp_request_ready;
    logic [10:0] prev_request_row, warp_request_row;

    cdc_word #(.WIDTH(11)) prev_request_crossing (
        .src_clk(core_clk), .src_reset(core_reset), .src_valid(prev_req_valid), .src_ready(prev_req_ready),
        .src_data(prev_req_row),
        .dst_clk(mem_clk), .dst_reset(reset_control), .dst_ready(prev_request_ready && !core_down),
        .dst_data(prev_request_row), .dst_updated(prev_request_arrived)
    );

    cdc_word #(.WIDTH(11)) warp_request_crossing (
        .src_clk(core_clk), .src_reset(core_reset), .src_valid(warp_req_valid), .src_ready(warp_req_ready),
        .src_data(warp_req_row),
        .dst_clk(mem_clk), .dst_reset(reset_control), .dst_ready(warp_request_ready && !core_down),
        .dst_data(warp_request_row), .dst_updated(warp_request_arrived)
    );

    // ROW FIFOS
    logic        luma_fifo_valid, luma_fifo_pop, luma_fifo_flushed;
    logic [32:0] luma_fifo_data;
    logic [10:0] luma_fifo_level;
    logic        mask_fifo_valid, mask_fifo_pop, mask_fifo_flushed;
    logic [32:0] mask_fifo_data;
    logic [9:0]  mask_fifo_level;
    logic        prev_push_valid, prev_fifo_ready;
    logic [32:0] prev_push_data;
    logic [10:0] prev_fifo_level;
    logic        warp_push_valid, warp_fifo_ready;
    logic [32:0] warp_push_data;
    logic [9:0]  warp_fifo_level;
    logic        display_push_valid, display_fifo_ready;
    logic [31:0] display_push_data;
    logic [9:0]  display_fifo_level;
    logic        display_flush;

    // Both write FIFOs are reset as a unit through the loss hold and for as
    // long as the memories are not ready, so a row that a loss or a memory
    // reset cut short is dropped and no frame queues for memories that cannot
    // take it. The reset comes from a register that the core reset sets at
    // once.
    logic write_fifo_reset;

    always_ff @(posedge core_clk or posedge core_reset)
        if (core_reset)
            write_fifo_reset <= 1'b1;
        else
            write_fifo_reset <= loss_hold || !mem_ready;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(10), .OUTPUT_REGISTER(1'b1)) luma_write_fifo (
        .wr_clk(core_clk), .wr_reset(write_fifo_reset),
        .wr_valid(luma_wr_valid), .wr_ready(luma_wr_ready), .wr_data({luma_wr_first, luma_wr_data}),
        .wr_level(luma_wr_level),
        .rd_clk(mem_clk), .rd_reset(reset_luma),
        .rd_valid(luma_fifo_valid), .rd_ready(luma_fifo_pop), .rd_data(luma_fifo_data),
        .rd_level(luma_fifo_level), .rd_flushed(luma_fifo_flushed)
    );

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(10), .OUTPUT_REGISTER(1'b1)) prev_read_fifo (
        .wr_clk(mem_clk), .wr_reset(reset_luma),
        .wr_valid(prev_push_valid), .wr_ready(prev_fifo_ready), .wr_data(prev_push_data),
        .wr_level(prev_fifo_level),
        .rd_clk(core_clk), .rd_reset(core_reset),
        .rd_valid(prev_rd_valid), .rd_ready(prev_rd_ready), .rd_data({prev_rd_last, prev_rd_data}),
        .rd_level(), .rd_flushed()
    );

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1'b1)) mask_write_fifo (
        .wr_clk(core_clk), .wr_reset(write_fifo_reset),
        .wr_valid(mask_wr_valid), .wr_ready(mask_wr_ready), .wr_data({mask_wr_first, mask_wr_data}),
        .wr_level(),
        .rd_clk(mem_clk), .rd_reset(reset_mask),
        .rd_valid(mask_fifo_valid), .rd_ready(mask_fifo_pop), .rd_data(mask_fifo_data),
        .rd_level(mask_fifo_level), .rd_flushed(mask_fifo_flushed)
    );

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1'b1)) warp_read_fifo (
        .wr_clk(mem_clk), .wr_reset(reset_mask),
        .wr_valid(warp_push_valid), .wr_ready(warp_fifo_ready), .wr_data(warp_push_data),
        .wr_level(warp_fifo_level),
        .rd_clk(core_clk), .rd_reset(core_reset),
        .rd_valid(warp_rd_valid), .rd_ready(warp_rd_ready), .rd_data({warp_rd_last, warp_rd_data}),
        .rd_level(), .rd_flushed()
    );

    // The memory side flushes the display FIFO at every claim, so no word of
    // the old buffer can follow the claim answer. The FIFO's write-side reset
    // sets its local register asynchronously, so the flush reaches it through
    // a register and never as a gate output that could glitch.
    logic display_fifo_reset;

    always_ff @(posedge mem_clk or posedge reset_mask)
        if (reset_mask)
            display_fifo_reset <= 1'b1;
        else
            display_fifo_reset <= display_flush;

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1'b1)) display_fifo (
        .wr_clk(mem_clk), .wr_reset(display_fifo_reset),
        .wr_valid(display_push_valid), .wr_ready(display_fifo_ready), .wr_data(display_push_data),
        .wr_level(display_fifo_level),
        .rd_clk(disp_clk), .rd_reset(disp_reset),
        .rd_valid(disp_rd_valid), .rd_ready(disp_rd_ready), .rd_data(disp_rd_data),
        .rd_level(), .rd_flushed()
    );

    // BUFFER MANAGERS
    // Commands enter the managers from registers, and the managers' answers
    // are registered once more here, so an answer is used three clocks after
    // its command was decided.
    logic       luma_cmd_valid, mask_cmd_valid;
    logic [1:0] cmd_agent;
    logic [2:0] cmd_op;
    logic [7:0] cmd_frame;
    logic       cmd_flag;
    logic       luma_rsp_valid, luma_rsp_ok, luma_rsp_flag;
    logic [1:0] luma_rsp_buffer;
    logic [7:0] luma_rsp_frame;
    logic       mask_rsp_valid, mask_rsp_ok, mask_rsp_flag;
    logic [1:0] mask_rsp_buffer;
    logic [7:0] mask_rsp_frame;
    logic       luma_drop, mask_drop, mask_skip;

    frame_buffers #(.DISPLAY(0)) luma_buffers (
        .clk(mem_clk), .reset(reset_control),
        .cmd_valid(luma_cmd_valid), .cmd_agent, .cmd_op, .cmd_frame, .cmd_flag,
        .rsp_valid(luma_rsp_valid), .rsp_ok(luma_rsp_ok), .rsp_buffer(luma_rsp_buffer),
        .rsp_frame(luma_rsp_frame), .rsp_flag(luma_rsp_flag),
        .repeat_pulse(), .skip_pulse(), .drop_pulse(luma_drop)
    );

    frame_buffers #(.DISPLAY(1)) mask_buffers (
        .clk(mem_clk), .reset(reset_control),
        .cmd_valid(mask_cmd_valid), .cmd_agent, .cmd_op, .cmd_frame, .cmd_flag,
        .rsp_valid(mask_rsp_valid), .rsp_ok(mask_rsp_ok), .rsp_buffer(mask_rsp_buffer),
        .rsp_frame(mask_rsp_frame), .rsp_flag(mask_rsp_flag),
        .repeat_pulse(), .skip_pulse(mask_skip), .drop_pulse(mask_drop)
    );

    logic       luma_heard_ok, mask_heard_ok, mask_heard_flag;
    logic [1:0] luma_heard_buffer, mask_heard_buffer;
    logic [7:0] luma_heard_frame, mask_heard_frame;

    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control) begin
            luma_heard_ok     <= 1'b0;
            luma_heard_buffer <= '0;
            luma_heard_frame  <= '0;
            mask_heard_ok     <= 1'b0;
            mask_heard_flag   <= 1'b0;
            mask_heard_buffer <= '0;
            mask_heard_frame  <= '0;
        end else begin
            luma_heard_ok     <= luma_rsp_ok;
            luma_heard_buffer <= luma_rsp_buffer;
            luma_heard_frame  <= luma_rsp_frame;
            mask_heard_ok     <= mask_rsp_ok;
            mask_heard_flag   <= mask_rsp_flag;
            mask_heard_buffer <= mask_rsp_buffer;
            mask_heard_frame  <= mask_rsp_frame;
        end

    // COMMAND SEQUENCER
    // Events, claims and resets of the other domains are served one at a
    // time. A core reset comes first, because it voids everything the core
    // asked for. An END waits until its writer is quiet, and it completes the
    // buffer only if every row went into it whole, so a complete buffer is
    // never read ahead of its last burst or with a row that a loss cut.
    typedef enum logic [3:0] {
        P_IDLE,
        P_ASKED,
        P_HEARD,
        P_ANSWER,
        P_END_WAIT,
        P_FLUSH_WAIT,
        P_CLAIM,
        P_CLAIM_ANSWER
    } step_t;

    step_t       step;
    logic [3:0]  code;
    logic [7:0]  frame;
    logic        flag;
    logic [3:0]  settle;
    logic        claiming;          // the command in flight is a display claim
    logic        display_open;      // display FIFO ready, one clock late
    logic        luma_writer_idle, mask_writer_idle;
    logic        luma_writer_quiet, mask_writer_quiet;  // idle flags, one clock late
    logic        luma_writer_done, mask_writer_done;
    logic        luma_writer_whole, mask_writer_whole;  // done flags, one clock late
    logic        mask_end_sent;

    // The writers sit by their channels' pins, so their flags reach the
    // command sequencing through registers. The end of a frame waits for
    // eight quiet clocks in a row, which a flag one clock late only delays.
    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control) begin
            luma_writer_quiet <= 1'b0;
            mask_writer_quiet <= 1'b0;
            luma_writer_whole <= 1'b0;
            mask_writer_whole <= 1'b0;
        end else begin
            luma_writer_quiet <= luma_writer_idle;
            mask_writer_quiet <= mask_writer_idle;
            luma_writer_whole <= luma_writer_done;
            mask_writer_whole <= mask_writer_done;
        end
    logic        display_held;
    logic        loss_owed, release_owed;

    // buffers held by the memory-side clients
    logic       luma_write_valid, prev_valid, mask_write_valid, warp_valid, display_valid;
    logic [1:0] luma_write_buffer, prev_buffer, mask_write_buffer, warp_buffer, display_buffer;
    logic       luma_restart, mask_restart, display_restart, prev_discard, warp_discard;

    assign code  = event_word[12:9];
    assign flag  = event_word[8];
    assign frame = event_word[7:0];

    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control) begin
            step              <= P_IDLE;
            event_pending     <= 1'b0;
            claim_pending     <= 1'b0;
            loss_owed         <= 1'b0;
            release_owed      <= 1'b0;
            settle            <= '0;
            claiming          <= 1'b0;
            display_held      <= 1'b0;
            display_flush     <= 1'b0;
            luma_write_valid  <= 1'b0;
            prev_valid        <= 1'b0;
            mask_write_valid  <= 1'b0;
            warp_valid        <= 1'b0;
            display_valid     <= 1'b0;
            luma_write_buffer <= '0;
            prev_buffer       <= '0;
            mask_write_buffer <= '0;
            warp_buffer       <= '0;
            display_buffer    <= '0;
            luma_cmd_valid    <= 1'b0;
            mask_cmd_valid    <= 1'b0;
            cmd_agent         <= AGENT_WRITER;
            cmd_op            <= OP_TAKE;
            cmd_frame         <= '0;
            cmd_flag          <= 1'b0;
            display_open      <= 1'b0;
            mask_end_sent     <= 1'b0;
        end else begin
            display_open   <= display_fifo_ready;
            display_flush  <= 1'b0;
            luma_cmd_valid <= 1'b0;
            mask_cmd_valid <= 1'b0;
            mask_end_sent  <= 1'b0;
            cmd_agent      <= AGENT_WRITER;
            cmd_op         <= OP_TAKE;
            cmd_frame      <= frame;
            cmd_flag       <= flag;

            if (event_arrived)
                event_pending <= 1'b1;
            if (claim_arrived)
                claim_pending <= 1'b1;
            if (core_down && !core_down_last)
                loss_owed <= 1'b1;
            if (disp_down && !disp_down_last)
                release_owed <= 1'b1;
            if (disp_down)
                claim_pending <= 1'b0;

            case (step)
                // A manager gets at least one clock between two commands.
                P_IDLE:
                    if (luma_cmd_valid || mask_cmd_valid) begin
                        step <= P_IDLE;
                    end else if (loss_owed) begin
                        luma_cmd_valid   <= 1'b1;
                        mask_cmd_valid   <= 1'b1;
                        cmd_op           <= OP_LOSS;
                        loss_owed        <= 1'b0;
                        event_pending    <= 1'b0;
                        luma_write_valid <= 1'b0;
                        mask_write_valid <= 1'b0;
                        prev_valid       <= 1'b0;
                        warp_valid       <= 1'b0;
                    end else if (release_owed) begin
                        mask_cmd_valid <= display_held;
                        cmd_agent      <= AGENT_DISPLAY;
                        cmd_op         <= OP_DROP;
                        release_owed   <= 1'b0;
                        display_held   <= 1'b0;
                        display_valid  <= 1'b0;
                    end else if (claim_pending && claim_idle) begin
                        display_valid <= 1'b0;
                        display_flush <= 1'b1;
                        settle        <= 4'd3;
                        step          <= P_FLUSH_WAIT;
                    end else if (event_pending) begin
                        case (code)
                            EV_LUMA_BEGIN, EV_PREV_OPEN:
                                if (answer_idle) begin
                                    luma_cmd_valid <= 1'b1;
                                    cmd_agent      <= (code == EV_LUMA_BEGIN) ? AGENT_WRITER : AGENT_READER;
                                    claiming       <= 1'b0;
                                    step           <= P_ASKED;
                                end
                            EV_MASK_BEGIN, EV_WARP_OPEN:
                                if (answer_idle) begin
                                    mask_cmd_valid <= 1'b1;
                                    cmd_agent      <= (code == EV_MASK_BEGIN) ? AGENT_WRITER : AGENT_READER;
                                    claiming       <= 1'b0;
                                    step           <= P_ASKED;
                                end
                            EV_LUMA_END, EV_MASK_END: begin
                                settle <= 4'd8;
                                step   <= P_END_WAIT;
                            end
                            EV_PREV_CLOSE: begin
                                luma_cmd_valid <= 1'b1;
                                cmd_agent      <= AGENT_READER;
                                cmd_op         <= OP_DROP;
                                prev_valid     <= 1'b0;
                                event_pending  <= 1'b0;
                            end
                            EV_WARP_CLOSE: begin
                                mask_cmd_valid <= 1'b1;
                                cmd_agent      <= AGENT_READER;
                                cmd_op         <= OP_DROP;
                                warp_valid     <= 1'b0;
                                event_pending  <= 1'b0;
                            end
                            EV_LOSS: begin
                                luma_cmd_valid   <= 1'b1;
                                mask_cmd_valid   <= 1'b1;
                                cmd_op           <= OP_LOSS;
                                luma_write_valid <= 1'b0;
                                mask_write_valid <= 1'b0;
                                prev_valid       <= 1'b0;
                                warp_valid       <= 1'b0;
                                event_pending    <= 1'b0;
                            end
                            EV_STALE: begin
                                mask_cmd_valid <= 1'b1;
                                cmd_op         <= OP_STALE;
                                event_pending  <= 1'b0;
                            end
                            default:
                                event_pending <= 1'b0;
                        endcase
                    end

                // the manager takes the command, then its answer is registered
                P_ASKED:
                    step <= P_HEARD;

                P_HEARD:
                    if (claiming)
                        step <= P_CLAIM_ANSWER;
                    else
                        step <= P_ANSWER;

                P_ANSWER: begin
                    event_pending <= 1'b0;
                    step          <= P_IDLE;
                    case (code)
                        EV_LUMA_BEGIN: begin
                            luma_write_valid  <= luma_heard_ok;
                            luma_write_buffer <= luma_heard_buffer;
                        end
                        EV_MASK_BEGIN: begin
                            mask_write_valid  <= mask_heard_ok;
                            mask_write_buffer <= mask_heard_buffer;
                        end
                        EV_PREV_OPEN: begin
                            prev_valid  <= luma_heard_ok;
                            prev_buffer <= luma_heard_buffer;
                        end
                        default: begin
                            warp_valid  <= mask_heard_ok;
                            warp_buffer <= mask_heard_buffer;
                        end
                    endcase
                end

                // An END whose frame is not whole is dropped. The manager
                // keeps the buffer WRITING until the next BEGIN or a LOSS
                // frees it, and the writer takes no further row into it.
                P_END_WAIT: begin
                    if ((code == EV_LUMA_END) ? !luma_writer_quiet : !mask_writer_quiet)
                        settle <= 4'd8;
                    else if (settle != 0)
                        settle <= settle - 1'b1;
                    else if (!loss_owed) begin
                        luma_cmd_valid <= (code == EV_LUMA_END) && luma_writer_whole;
                        mask_cmd_valid <= (code == EV_MASK_END) && mask_writer_whole;
                        mask_end_sent  <= (code == EV_MASK_END) && mask_writer_whole;
                        cmd_op         <= OP_DROP;
                        if (code == EV_LUMA_END)
                            luma_write_valid <= 1'b0;
                        else
                            mask_write_valid <= 1'b0;
                        event_pending <= 1'b0;
                        step          <= P_IDLE;
                    end
                    if (loss_owed)
                        step <= P_IDLE;
                end

                // the old buffer is released before the claim
                P_FLUSH_WAIT:
                    if (disp_down) begin
                        step <= P_IDLE;
                    end else if (settle != 0) begin
                        settle <= settle - 1'b1;
                    end else if (display_open) begin
                        if (display_held) begin
                            mask_cmd_valid <= 1'b1;
                            cmd_agent      <= AGENT_DISPLAY;
                            cmd_op         <= OP_DROP;
                            display_held   <= 1'b0;
                        end
                        step <= P_CLAIM;
                    end

                P_CLAIM:
                    if (!mask_cmd_valid) begin
                        mask_cmd_valid <= 1'b1;
                        cmd_agent      <= AGENT_DISPLAY;
                        cmd_op         <= OP_TAKE;
                        claiming       <= 1'b1;
                        step           <= P_ASKED;
                    end

                // the claim crossing was idle when the claim started
                P_CLAIM_ANSWER: begin
                    claim_pending  <= 1'b0;
                    display_held   <= mask_heard_ok;
                    display_valid  <= mask_heard_ok;
                    display_buffer <= mask_heard_buffer;
                    step           <= P_IDLE;
                end

                default:
                    step <= P_IDLE;
            endcase
        end

    // ANSWERS
    always_comb begin
        answer_send = (step == P_ANSWER);
        answer_word = (code == EV_LUMA_BEGIN || code == EV_PREV_OPEN)
                    ? {code, luma_heard_ok, luma_heard_frame}
                    : {code, mask_heard_ok, mask_heard_frame};
        claim_send  = (step == P_CLAIM_ANSWER);
        claim_word  = {mask_heard_ok, mask_heard_flag, mask_heard_ok && buffer_sized[mask_heard_buffer],
                       mask_heard_frame};
    end

    // CLIENT CONTROLS
    // Restarts and discards are single pulses, so in-flight read data of a
    // released buffer never reaches a FIFO that was flushed behind it.
    logic prev_valid_last, warp_valid_last;
    logic display_valid_last;
    logic luma_asked, mask_asked;

    // A writer restarts in the P_ANSWER clock that hands it the new buffer.
    // P_HEARD always follows P_ASKED with the same event, so the restart is
    // decoded a clock early. Each restart register then has a single input
    // and can be placed beside its channel, far from the sequencer.
    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control) begin
            prev_valid_last    <= 1'b0;
            warp_valid_last    <= 1'b0;
            display_valid_last <= 1'b0;
            luma_asked         <= 1'b0;
            mask_asked         <= 1'b0;
            luma_restart       <= 1'b0;
            mask_restart       <= 1'b0;
        end else begin
            prev_valid_last    <= prev_valid;
            warp_valid_last    <= warp_valid;
            display_valid_last <= display_valid;
            luma_asked         <= step == P_ASKED && !claiming && code == EV_LUMA_BEGIN;
            mask_asked         <= step == P_ASKED && !claiming && code == EV_MASK_BEGIN;
            luma_restart       <= luma_asked;
            mask_restart       <= mask_asked;
        end

    assign prev_discard    = (prev_valid_last && !prev_valid) || core_down;
    assign warp_discard    = (warp_valid_last && !warp_valid) || core_down;
    assign display_restart = (display_valid_last && !display_valid) || display_flush || disp_down;

    // The read latency is a register with a legal range of 4 to 7.
    logic [2:0] latency;

    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control)
            latency <= 3'd5;
        else
            latency <= (read_latency < 3'd4) ? 3'd4 : read_latency;

    // CHANNELS
    luma_channel #(.POWER_UP_WAIT(POWER_UP_WAIT)) luma (
        .clk(mem_clk), .clk_shifted(mem_clk_shifted), .reset(reset_luma),
        .read_latency(latency), .burst_words({1'b0, mem_width[10:2]}), .height(mem_height),
        .ready(luma_ready),
        .write_restart(luma_restart), .write_buffer_valid(luma_write_valid),
        .write_buffer(luma_write_buffer),
        .write_fifo_valid(luma_fifo_valid), .write_fifo_data(luma_fifo_data),
        .write_fifo_level(luma_fifo_level), .write_fifo_flushed(luma_fifo_flushed), .write_fifo_pop(luma_fifo_pop),
        .write_idle(luma_writer_idle), .write_frame_whole(luma_writer_done),
        .read_discard(prev_discard),
        .read_request_valid(prev_request_arrived), .read_request_ready(prev_request_ready),
        .read_request_row(prev_request_row),
        .read_buffer_valid(prev_valid), .read_buffer(prev_buffer),
        .read_idle(),
        .read_push_valid(prev_push_valid), .read_push_data(prev_push_data),
        .read_fifo_ready(prev_fifo_ready), .read_fifo_level(prev_fifo_level),
        .sd_clk(lsd_clk), .sd_cke(lsd_cke), .sd_cs_n(lsd_cs_n), .sd_ras_n(lsd_ras_n),
        .sd_cas_n(lsd_cas_n), .sd_we_n(lsd_we_n), .sd_ba(lsd_ba), .sd_a(lsd_a),
        .sd_dqm(lsd_dqm), .sd_dq(lsd_dq)
    );

    mask_channel #(.POWER_UP_WAIT(POWER_UP_WAIT)) mask (
        .clk(mem_clk), .clk_shifted(mem_clk_shifted), .reset(reset_mask),
        .read_latency(latency), .burst_words({2'b00, mem_width[10:3]}), .height(mem_height),
        .ready(mask_ready),
        .display_restart, .display_buffer_valid(display_valid), .display_buffer,
        .claim_words({2'b00, claim_width[10:3]}), .claim_rows(claim_height), .claim_sized,
        .display_push_valid, .display_push_data,
        .display_fifo_ready, .display_fifo_level, .display_idle(),
        .write_restart(mask_restart), .write_buffer_valid(mask_write_valid),
        .write_buffer(mask_write_buffer),
        .write_fifo_valid(mask_fifo_valid), .write_fifo_data(mask_fifo_data),
        .write_fifo_level(mask_fifo_level), .write_fifo_flushed(mask_fifo_flushed), .write_fifo_pop(mask_fifo_pop),
        .write_idle(mask_writer_idle), .write_frame_whole(mask_writer_done),
        .warp_discard, .warp_request_valid(warp_request_arrived),
        .warp_request_ready(warp_request_ready), .warp_request_row(warp_request_row),
        .warp_buffer_valid(warp_valid), .warp_buffer,
        .warp_idle(),
        .warp_push_valid, .warp_push_data,
        .warp_fifo_ready, .warp_fifo_level,
        .sd_clk(msd_clk), .sd_cke(msd_cke), .sd_cs_n(msd_cs_n), .sd_ras_n(msd_ras_n),
        .sd_cas_n(msd_cas_n), .sd_we_n(msd_we_n), .sd_ba(msd_ba), .sd_a(msd_a),
        .sd_dqm(msd_dqm), .sd_dq(msd_dq)
    );

    // MASK COMPLETIONS
    // A MASK_END counts once the manager has answered it with ok, which is
    // two clocks after the command.
    logic mask_end_answered, mask_end_heard;

    always_ff @(posedge mem_clk or posedge reset_control)
        if (reset_control) begin
            mask_end_answered <= 1'b0;
            mask_end_heard    <= 1'b0;
        end else begin
            mask_end_answered <= mask_end_sent;
            mask_end_heard    <= mask_end_answered;
        end

    // MANAGER PULSES TO THE CORE
    // Each pulse flips a toggle that the core synchronizes. Pulses that come
    // while a flip is still settling are owed, and flips are at least four
    // memory clocks apart, so the slower core clock sees every one. The
    // toggles take no reset, because a flip back to zero would look like a
    // pulse.
    logic [2:0][1:0] pulse_arrivals;    // {completions, writer drops, skips} in this clock

    assign pulse_arrivals[0] = {1'b0, mask_skip};
    assign pulse_arrivals[1] = 2'(luma_drop) + 2'(mask_drop);
    assign pulse_arrivals[2] = {1'b0, mask_end_heard && mask_heard_ok};

    logic [2:0] pulse_core;

    for (genvar k = 0; k < 3; k++) begin : pulse_crossing
        logic [2:0] owed;
        logic [3:0] owed_next;
        logic [1:0] spacing;
        logic       flip;
        logic [1:0] toggle_sync;
        logic       toggle_seen;

        /* verilator lint_off PROCASSINIT */
        logic toggle = 1'b0;
        /* verilator lint_on PROCASSINIT */

        assign flip = spacing == 2'd0 && (owed != 3'd0 || pulse_arrivals[k] != 2'd0);
        assign owed_next = 4'(owed) + 4'(pulse_arrivals[k]) - 4'(flip);

        always_ff @(posedge mem_clk or posedge reset_control)
            if (reset_control) begin
                owed    <= '0;
                spacing <= '0;
            end else begin
                owed    <= (owed_next > 4'd7) ? 3'd7 : owed_next[2:0];
                spacing <= flip ? 2'd3 : spacing - 2'(spacing != 2'd0);
            end

        always_ff @(posedge mem_clk)
            if (flip)
                toggle <= ~toggle;

        always_ff @(posedge core_clk) begin
            toggle_sync   <= {toggle_sync[0], toggle};
            toggle_seen   <= toggle_sync[1];
            pulse_core[k] <= !core_reset && toggle_sync[1] != toggle_seen;
        end
    end

    assign skip_pulse          = pulse_core[0];
    assign writer_drop_pulse   = pulse_core[1];
    assign mask_complete_pulse = pulse_core[2];

    // UNUSED INPUTS
    // Rows are released by count, so the row-end flags only document the
    // stream. Underflows are counted from the display's own core output.
    // WIDTH is a multiple of 64, and every buffer-manager answer is taken in
    // the cycle after its command.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_inputs;
    assign unused_inputs = luma_wr_last ^ mask_wr_last ^ disp_underflow ^ (|mem_width[1:0]) ^ (|claim_width[2:0])
                         ^ luma_rsp_valid ^ mask_rsp_valid ^ luma_rsp_flag;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
