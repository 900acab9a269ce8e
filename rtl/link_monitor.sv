// Input link loss detector and receive reset sequencer, outside the receive reset.
module link_monitor #(
    parameter int HOLD_CLOCKS  = 4096,
    parameter int ALIGN_LIMIT  = 1 << 24     // core clocks allowed for a search
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        rx_pll_locked,       // already synchronized
    input  logic [15:0] line_time,
    input  logic        relock_command,

    input  logic        aligned_event,       // link_rx reported alignment
    input  logic        frame_start_event,
    input  logic        line_end_event,
    input  logic        line_good,
    input  logic        frame_end_event,
    input  logic        frame_damaged,
    input  logic        fifo_flushed,        // receive FIFO unit reset completed

    output logic        rx_reset_request,
    output logic        loss_pulse,
    output logic        relock_pulse,        // first frame start after alignment
    output logic        link_aligned,
    output logic        link_locked          // relocked and receiving frames
);

    typedef enum logic [1:0] {HOLD, SEARCH, ALIGNED, LOCKED} state_t;
    state_t state;

    // The reset request follows state into and out of HOLD in a register of
    // its own, because it drives asynchronous resets and a decode of the two
    // state bits can pulse when SEARCH changes to ALIGNED. It starts set, as
    // state starts in HOLD at configuration.
    /* verilator lint_off PROCASSINIT */
    logic holding = 1'b1;
    /* verilator lint_on PROCASSINIT */

    logic [12:0] hold_count;
    logic [24:0] search_count;
    logic [17:0] line_timer;
    logic [15:0] bad_history;                // one bit per line, 1 = bad
    logic        last_frame_damaged;

    // LOSS CAUSES
    // Each cause is registered, and the loss acts one cycle later, so the
    // decode of a receive entry never reaches the state in one cycle.
    logic [4:0]  bad_count;                  // bad lines among the last 16
    logic [4:0]  bad_count_next;
    logic [17:0] timeout_limit;
    logic        active;
    logic        loss_request;

    assign active         = (state == ALIGNED || state == LOCKED);
    assign bad_count_next = bad_count + {4'd0, !line_good} - {4'd0, bad_history[15]};

    logic flushed;

    always_ff @(posedge clk) begin
        if (reset) begin
            timeout_limit <= '1;
            loss_request  <= 1'b0;
            flushed       <= 1'b0;
        end else begin
            timeout_limit <= {1'b0, line_time, 1'b0};
            flushed       <= fifo_flushed;
            loss_request  <= (state != HOLD) && !loss_request && (
                                 !rx_pll_locked
                              || relock_command
                              || (active && line_timer >= timeout_limit)
                              || (active && line_end_event && bad_count_next >= 5'd4)
                              || (state == LOCKED && frame_end_event && frame_damaged
                                  && last_frame_damaged)
                              || (state == SEARCH && search_count >= ALIGN_LIMIT[24:0]));
        end
    end

    // STATE
    always_ff @(posedge clk) begin
        if (reset) begin
            state              <= HOLD;
            holding            <= 1'b1;
            hold_count         <= '0;
            search_count       <= '0;
            line_timer         <= '0;
            bad_history        <= '0;
            bad_count          <= '0;
            last_frame_damaged <= 1'b0;
            loss_pulse         <= 1'b0;
            relock_pulse       <= 1'b0;
        end else begin
            loss_pulse   <= 1'b0;
            relock_pulse <= 1'b0;

            if (line_end_event || state == HOLD || state == SEARCH)
                line_timer <= '0;
            else if (line_timer != '1)
                line_timer <= line_timer + 1'b1;

            if (line_end_event) begin
                bad_history <= {bad_history[14:0], !line_good};
                bad_count   <= bad_count_next;
            end

            if (frame_end_event)
                last_frame_damaged <= frame_damaged;

            if (loss_request && state != HOLD) begin
                state              <= HOLD;
                holding            <= 1'b1;
                hold_count         <= '0;
                loss_pulse         <= 1'b1;
                bad_history        <= '0;
                bad_count          <= '0;
                last_frame_damaged <= 1'b0;
            end else begin
                case (state)
                    HOLD: begin
                        if (hold_count != HOLD_CLOCKS[12:0])
                            hold_count <= hold_count + 1'b1;
                        else if (rx_pll_locked) begin
                            state        <= SEARCH;
                            holding      <= 1'b0;
                            search_count <= '0;
                        end
                    end
                    SEARCH: begin
                        search_count <= search_count + 1'b1;
                        if (aligned_event)
                            state <= ALIGNED;
                    end
                    ALIGNED: begin
                        if (frame_start_event) begin
                            state        <= LOCKED;
                            relock_pulse <= 1'b1;
                        end
                    end
                    LOCKED: ;
                endcase
            end

            // a flushed receive FIFO lost words, so the search must start over
            if (flushed && active && !loss_request) begin
                state      <= HOLD;
                holding    <= 1'b1;
                hold_count <= '0;
                loss_pulse <= 1'b1;
            end
        end
    end

    assign rx_reset_request = holding;
    assign link_aligned     = (state == ALIGNED || state == LOCKED);
    assign link_locked      = (state == LOCKED);

endmodule
