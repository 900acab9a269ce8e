// Frame-buffer manager for one SDRAM channel, one command per cycle.
module frame_buffers #(
    parameter DISPLAY = 0
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       cmd_valid,
    input  logic [1:0] cmd_agent,
    input  logic [2:0] cmd_op,
    input  logic [7:0] cmd_frame,
    input  logic       cmd_flag,
    output logic       rsp_valid,
    output logic       rsp_ok,
    output logic [1:0] rsp_buffer,
    output logic [7:0] rsp_frame,
    output logic       rsp_flag,
    output logic       repeat_pulse,
    output logic       skip_pulse,
    output logic       drop_pulse
);

    // AGENTS AND OPERATIONS
    localparam logic [1:0] AGENT_WRITER  = 2'd0;
    localparam logic [1:0] AGENT_READER  = 2'd1;
    localparam logic [1:0] AGENT_DISPLAY = 2'd2;

    localparam logic [2:0] OP_TAKE    = 3'd0;  // BEGIN, OPEN or CLAIM
    localparam logic [2:0] OP_RELEASE = 3'd1;  // END or CLOSE
    localparam logic [2:0] OP_LOSS    = 3'd2;
    localparam logic [2:0] OP_STALE   = 3'd3;

    localparam logic [1:0] FREE     = 2'd0;
    localparam logic [1:0] WRITING  = 2'd1;
    localparam logic [1:0] COMPLETE = 2'd2;

    localparam int BUFFERS = 3;

    // TABLE
    logic [1:0] buffer_state [BUFFERS];
    logic [7:0] buffer_frame [BUFFERS];
    logic       buffer_valid [BUFFERS];
    logic       buffer_seen  [BUFFERS];  // claimed by the display since it was written

    logic       writer_has,  reader_has,  display_has,  newest_has,  last_claim_has;
    logic [1:0] writer_index, reader_index, display_index, newest_index, last_claim_index;
    logic [7:0] last_claim_frame;

    // NEXT STATE
    logic [1:0] next_state [BUFFERS];
    logic [7:0] next_frame [BUFFERS];
    logic       next_valid [BUFFERS];
    logic       next_seen  [BUFFERS];

    logic       next_writer_has,  next_reader_has,  next_display_has,  next_newest_has,  next_last_has;
    logic [1:0] next_writer_index, next_reader_index, next_display_index, next_newest_index, next_last_index;
    logic [7:0] next_last_frame;

    logic       result_ok, result_flag;
    logic [1:0] result_buffer;
    logic [7:0] result_frame;
    logic       repeat_now, skip_now, drop_now;
    logic       free_found;
    logic [1:0] free_index;

    // RETENTION
    // Every complete buffer is held or newest after each command, so the only
    // buffer that a command can leave unkept is one whose holder it removes,
    // and only if no other holder keeps it. The holders are read from the
    // registered table rather than from the command's outcome, which keeps
    // the sweep off the command path. An OPEN or CLAIM that takes the newest
    // buffer again needs no check, because the newest buffer is kept anyway.
    logic [2:0] keepers [BUFFERS];  // newest, display, reader
    logic [2:0] dropped;            // the holder this command removes

    always_comb begin
        for (int i = 0; i < BUFFERS; i++)
            keepers[i] = {newest_has && newest_index == 2'(i),
                          display_has && display_index == 2'(i),
                          reader_has && reader_index == 2'(i)};

        dropped = 3'b000;
        if (cmd_valid)
            case (cmd_op)
                OP_TAKE:    if (cmd_agent == AGENT_READER) dropped = 3'b001;
                            else if (cmd_agent == AGENT_DISPLAY && DISPLAY != 0) dropped = 3'b010;
                OP_RELEASE: if (cmd_agent == AGENT_READER) dropped = 3'b001;
                            else if (cmd_agent == AGENT_DISPLAY && DISPLAY != 0) dropped = 3'b010;
                            else if (cmd_agent == AGENT_WRITER && writer_has) dropped = 3'b100;
                OP_LOSS:    dropped = 3'b001;
                default: ;
            endcase
    end

    always_comb begin
        for (int i = 0; i < BUFFERS; i++) begin
            next_state[i] = buffer_state[i];
            next_frame[i] = buffer_frame[i];
            next_valid[i] = buffer_valid[i];
            next_seen[i]  = buffer_seen[i];
        end
        next_writer_has    = writer_has;
        next_writer_index  = writer_index;
        next_reader_has    = reader_has;
        next_reader_index  = reader_index;
        next_display_has   = display_has;
        next_display_index = display_index;
        next_newest_has    = newest_has;
        next_newest_index  = newest_index;
        next_last_has      = last_claim_has;
        next_last_index    = last_claim_index;
        next_last_frame    = last_claim_frame;

        result_ok     = 1'b0;
        result_flag   = 1'b0;
        result_buffer = 2'd0;
        result_frame  = 8'd0;
        repeat_now    = 1'b0;
        skip_now      = 1'b0;
        drop_now      = 1'b0;
        free_found    = 1'b0;
        free_index    = 2'd0;

        if (cmd_valid) begin
            case (cmd_op)
                OP_TAKE: begin
                    case (cmd_agent)
                        // BEGIN. A writer that never ended its last frame loses it.
                        AGENT_WRITER: begin
                            if (writer_has) begin
                                next_state[writer_index] = FREE;
                                next_valid[writer_index] = 1'b0;
                            end
                            for (int i = BUFFERS - 1; i >= 0; i--) begin
                                if (next_state[i] == FREE) begin
                                    free_found = 1'b1;
                                    free_index = 2'(i);
                                end
                            end
                            if (free_found) begin
                                next_state[free_index] = WRITING;
                                next_frame[free_index] = cmd_frame;
                                next_valid[free_index] = 1'b0;
                                next_seen[free_index]  = 1'b0;
                                next_writer_has        = 1'b1;
                                next_writer_index      = free_index;
                                result_ok              = 1'b1;
                                result_buffer          = free_index;
                                result_frame           = cmd_frame;
                            end else begin
                                next_writer_has = 1'b0;
                                drop_now        = 1'b1;
                            end
                        end

                        // OPEN. Only the newest complete buffer can answer, so
                        // an old buffer that the display still holds never
                        // matches a frame number that has wrapped round.
                        AGENT_READER: begin
                            next_reader_has = 1'b0;
                            if (newest_has && buffer_frame[newest_index] == cmd_frame
                                    && buffer_valid[newest_index]) begin
                                next_reader_has   = 1'b1;
                                next_reader_index = newest_index;
                                result_ok         = 1'b1;
                                result_buffer     = newest_index;
                                result_frame      = cmd_frame;
                                result_flag       = 1'b1;
                            end
                        end

                        // CLAIM
                        AGENT_DISPLAY: begin
                            if (DISPLAY != 0) begin
                                next_display_has = newest_has;
                                next_display_index = newest_index;
                                next_last_has = newest_has;
                                next_last_index = newest_index;
                                next_last_frame = buffer_frame[newest_index];
                                if (newest_has) begin
                                    next_seen[newest_index] = 1'b1;
                                    result_ok     = 1'b1;
                                    result_buffer = newest_index;
                                    result_frame  = buffer_frame[newest_index];
                                    result_flag   = buffer_valid[newest_index];
                                    repeat_now    = last_claim_has && last_claim_index == newest_index
                                                    && last_claim_frame == buffer_frame[newest_index];
                                end
                            end
                        end

                        default: ;
                    endcase
                end

                OP_RELEASE: begin
                    case (cmd_agent)
                        // END. The previous newest buffer goes free in the sweep
                        // below unless someone holds it.
                        AGENT_WRITER: begin
                            if (writer_has) begin
                                next_state[writer_index] = COMPLETE;
                                next_valid[writer_index] = cmd_flag;
                                next_writer_has          = 1'b0;
                                next_newest_has          = 1'b1;
                                next_newest_index        = writer_index;
                                result_ok                = 1'b1;
                                result_buffer            = writer_index;
                                result_frame             = buffer_frame[writer_index];
                                result_flag              = cmd_flag;
                            end
                        end

                        // CLOSE
                        AGENT_READER: begin
                            if (reader_has) begin
                                next_reader_has = 1'b0;
                                result_ok       = 1'b1;
                                result_buffer   = reader_index;
                                result_frame    = buffer_frame[reader_index];
                                result_flag     = buffer_valid[reader_index];
                            end
                        end

                        AGENT_DISPLAY: begin
                            if (DISPLAY != 0 && display_has) begin
                                next_display_has = 1'b0;
                                next_last_has    = 1'b0;
                                result_ok        = 1'b1;
                                result_buffer    = display_index;
                                result_frame     = buffer_frame[display_index];
                                result_flag      = buffer_valid[display_index];
                            end
                        end

                        default: ;
                    endcase
                end

                // The LOSS answer is what the core waits for before it trusts
                // answers again, so it is always ok.
                OP_LOSS: begin
                    if (writer_has) begin
                        next_state[writer_index] = FREE;
                        next_valid[writer_index] = 1'b0;
                    end
                    next_writer_has = 1'b0;
                    next_reader_has = 1'b0;
                    for (int i = 0; i < BUFFERS; i++) begin
                        if (buffer_state[i] == COMPLETE) next_valid[i] = 1'b0;
                    end
                    result_ok = 1'b1;
                end

                OP_STALE: begin
                    for (int i = 0; i < BUFFERS; i++) begin
                        if (buffer_state[i] == COMPLETE) next_valid[i] = 1'b0;
                    end
                    result_ok = 1'b1;
                end

                default: ;
            endcase
        end

        // RETENTION SWEEP
        for (int i = 0; i < BUFFERS; i++) begin
            if (dropped != 3'b000 && keepers[i] == dropped) begin
                next_state[i] = FREE;
                next_valid[i] = 1'b0;
                if (DISPLAY != 0 && !buffer_seen[i]) skip_now = 1'b1;
            end
        end
    end

    // REGISTERS
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            for (int i = 0; i < BUFFERS; i++) begin
                buffer_state[i] <= FREE;
                buffer_frame[i] <= 8'd0;
                buffer_valid[i] <= 1'b0;
                buffer_seen[i]  <= 1'b0;
            end
            writer_has       <= 1'b0;
            writer_index     <= 2'd0;
            reader_has       <= 1'b0;
            reader_index     <= 2'd0;
            display_has      <= 1'b0;
            display_index    <= 2'd0;
            newest_has       <= 1'b0;
            newest_index     <= 2'd0;
            last_claim_has   <= 1'b0;
            last_claim_index <= 2'd0;
            last_claim_frame <= 8'd0;
            rsp_valid        <= 1'b0;
            rsp_ok           <= 1'b0;
            rsp_buffer       <= 2'd0;
            rsp_frame        <= 8'd0;
            rsp_flag         <= 1'b0;
            repeat_pulse     <= 1'b0;
            skip_pulse       <= 1'b0;
            drop_pulse       <= 1'b0;
        end else begin
            for (int i = 0; i < BUFFERS; i++) begin
                buffer_state[i] <= next_state[i];
                buffer_frame[i] <= next_frame[i];
                buffer_valid[i] <= next_valid[i];
                buffer_seen[i]  <= next_seen[i];
            end
            writer_has       <= next_writer_has;
            writer_index     <= next_writer_index;
            reader_has       <= next_reader_has;
            reader_index     <= next_reader_index;
            display_has      <= next_display_has;
            display_index    <= next_display_index;
            newest_has       <= next_newest_has;
            newest_index     <= next_newest_index;
            last_claim_has   <= next_last_has;
            last_claim_index <= next_last_index;
            last_claim_frame <= next_last_frame;
            rsp_valid        <= cmd_valid;
            rsp_ok           <= result_ok;
            rsp_buffer       <= result_buffer;
            rsp_frame        <= result_frame;
            rsp_flag         <= result_flag;
            repeat_pulse     <= repeat_now;
            skip_pulse       <= skip_now;
            drop_pulse       <= drop_now;
        end
    end

endmodule
