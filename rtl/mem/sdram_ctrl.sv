// SDRAM command sequencer: initialization, refresh and whole-row bursts.
module sdram_ctrl #(
    parameter int CLIENTS          = 3,
    parameter int POWER_UP_WAIT    = 26700,
    parameter int REFRESH_INTERVAL = 1040
) (
    input  logic                   clk,
    input  logic                   reset,

    input  logic [2:0]             read_latency,   // 4 to 7
    output logic                   ready,

    // CLIENTS, INDEX 0 FIRST
    input  logic [CLIENTS-1:0]     request,
    input  logic [CLIENTS-1:0]     request_write,
    input  logic [CLIENTS*2-1:0]   request_bank,
    input  logic [CLIENTS*13-1:0]  request_row,
    input  logic [CLIENTS*10-1:0]  request_words,  // burst length of each request
    output logic [CLIENTS-1:0]     grant,
    output logic                   burst_end,

    // WRITE DATA, SHOWN AHEAD
    output logic                   write_take,
    input  logic                   write_valid,
    input  logic [31:0]            write_data,

    // READ DATA
    output logic                   read_valid,
    output logic [1:0]             read_client,
    output logic                   read_last,
    output logic [31:0]            read_data,

    // TO THE PIN REGISTERS
    output logic                   cmd_cs_n,
    output logic                   cmd_ras_n,
    output logic                   cmd_cas_n,
    output logic                   cmd_we_n,
    output logic [1:0]             cmd_ba,
    output logic [12:0]            cmd_a,
    output logic [3:0]             cmd_dqm,
    output logic [31:0]            cmd_dq,
    output logic                   cmd_dq_drive,
    input  logic [31:0]            dq_captured
);

    localparam int T_RCD = 3;
    localparam int T_RP  = 3;
    localparam int T_RFC = 15;
    localparam int T_MRD = 2;
    localparam int INIT_REFRESHES = 8;
    localparam logic [12:0] MODE = 13'h037;   // full page, sequential, CL 3

    // {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] NOP        = 4'b0111;
    localparam logic [3:0] ACTIVE     = 4'b0011;
    localparam logic [3:0] READ       = 4'b0101;
    localparam logic [3:0] WRITE      = 4'b0100;
    localparam logic [3:0] TERMINATE  = 4'b0110;
    localparam logic [3:0] PRECHARGE  = 4'b0010;
    localparam logic [3:0] REFRESH    = 4'b0001;
    localparam logic [3:0] MODE_SET   = 4'b0000;

    typedef enum logic [3:0] {
        S_RESET_WAIT,
        S_POWER_WAIT,
        S_INIT_PRECHARGE,
        S_INIT_REFRESH,
        S_MODE,
        S_IDLE,
        S_REFRESH,
        S_ACTIVE,
        S_ACCESS,
        S_TERMINATE,
        S_PRECHARGE
    } state_t;

    state_t       state;
    logic [14:0]  count;
    logic [3:0]   refreshes_left;
    logic         commanded;        // a command has gone out since configuration
    logic [10:0]  refresh_timer;
    logic [1:0]   refresh_owed;
    logic         refresh_done;
    logic [1:0]   client;
    logic         writing;
    logic [1:0]   bank;
    logic [3:0]   command;
    logic         data_phase;
    logic [9:0]   word;
    logic [9:0]   granted_words;    // length of the granted burst
    logic [9:0]   burst_last;       // granted_words - 1
    logic         word_end;         // word == granted_words
    logic         take_window;      // a write word is taken in this clock

    // The flag survives the memory-domain reset, so it has a register of its
    // own without the asynchronous reset.
    /* verilator lint_off PROCASSINIT */
    initial commanded = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
        if (!reset && state == S_POWER_WAIT && count == 0)
            commanded <= 1'b1;

    // BURST LENGTH
    // The length is taken from the client at the grant, so a client or a
    // setting that changes later cannot move the end of a running burst.
    // burst_last is ready one clock before the last S_ACTIVE clock, which
    // makes the first compare.
    always_ff @(posedge clk or posedge reset)
        if (reset)
            burst_last <= '0;
        else
            burst_last <= granted_words - 1'b1;

    // ARBITRATION
    // Every request, bank and row comes from a client register.
    logic [1:0] winner;
    logic       any_request;

    always_comb begin
        winner = '0;
        any_request = 1'b0;
        for (int i = CLIENTS - 1; i >= 0; i--)
            if (request[i]) begin
                winner = 2'(i);
                any_request = 1'b1;
            end
    end

    // REFRESH TIMER
    // One refresh falls due every interval. It waits only for a burst to end,
    // and a burst is far shorter than the interval, so at most two are owed.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            refresh_timer <= '0;
            refresh_owed  <= '0;
        end else if (!ready) begin
            refresh_timer <= '0;
            refresh_owed  <= '0;
        end else begin
            if (refresh_timer == 11'(REFRESH_INTERVAL - 1))
                refresh_timer <= '0;
            else
                refresh_timer <= refresh_timer + 1'b1;

            case ({refresh_timer == 11'(REFRESH_INTERVAL - 1), refresh_done})
                2'b10: if (refresh_owed != 2'd3) refresh_owed <= refresh_owed + 1'b1;
                2'b01: refresh_owed <= refresh_owed - 1'b1;
                default: ;
            endcase
        end

    // SEQUENCER
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state          <= S_RESET_WAIT;
            count          <= 15'd7;
            refreshes_left <= '0;
            ready          <= 1'b0;
            refresh_done   <= 1'b0;
            client         <= '0;
            granted_words  <= '0;
            writing        <= 1'b0;
            bank           <= '0;
            command        <= NOP;
            cmd_ba         <= '0;
            cmd_a          <= '0;
            cmd_dqm        <= '1;
            cmd_dq_drive   <= 1'b0;
            data_phase     <= 1'b0;
            word           <= '0;
            word_end       <= 1'b0;
            take_window    <= 1'b0;
            grant          <= '0;
            burst_end      <= 1'b0;
        end else begin
            command      <= NOP;
            refresh_done <= 1'b0;
            grant        <= '0;
            burst_end    <= 1'b0;
            take_window  <= 1'b0;
            if (count != 0)
                count <= count - 1'b1;

            case (state)
                // Only the first reset after configuration waits for the
                // power-up time. After a later reset the clock has been
                // running, so the PRECHARGE ALL follows at once and ends any
                // burst that the reset cut short.
                S_RESET_WAIT:
                    if (count == 0) begin
                        state <= S_POWER_WAIT;
                        count <= commanded ? 15'd0 : 15'(POWER_UP_WAIT - 1);
                    end

                S_POWER_WAIT:
                    if (count == 0) begin
                        command   <= PRECHARGE;
                        cmd_a[10] <= 1'b1;
                        state     <= S_INIT_PRECHARGE;
                        count     <= 15'(T_RP - 1);
                        refreshes_left <= 4'(INIT_REFRESHES);
                    end

                S_INIT_PRECHARGE:
                    if (count == 0) begin
                        command <= REFRESH;
                        refreshes_left <= refreshes_left - 1'b1;
                        state   <= S_INIT_REFRESH;
                        count   <= 15'(T_RFC - 1);
                    end

                S_INIT_REFRESH:
                    if (count == 0) begin
                        if (refreshes_left != 0) begin
                            command <= REFRESH;
                            refreshes_left <= refreshes_left - 1'b1;
                            count   <= 15'(T_RFC - 1);
                        end else begin
                            command <= MODE_SET;
                            cmd_ba  <= '0;
                            cmd_a   <= MODE;
                            state   <= S_MODE;
                            count   <= 15'(T_MRD - 1);
                        end
                    end

                // The wait states end one cycle early because the next
                // command leaves from S_IDLE a cycle later.
                S_MODE:
                    if (count == 0) begin
                        ready <= 1'b1;
                        state <= S_IDLE;
                    end

                S_IDLE:
                    if (refresh_owed != 0) begin
                        command      <= REFRESH;
                        refresh_done <= 1'b1;
                        state        <= S_REFRESH;
                        count        <= 15'(T_RFC - 2);
                    end else if (any_request) begin
                        command  <= ACTIVE;
                        client   <= winner;
                        granted_words <= request_words[winner*10 +: 10];
                        writing  <= |(request_write & (CLIENTS'(1) << winner));
                        bank     <= request_bank[winner*2 +: 2];
                        cmd_ba   <= request_bank[winner*2 +: 2];
                        cmd_a    <= request_row[winner*13 +: 13];
                        grant    <= CLIENTS'(1) << winner;
                        state    <= S_ACTIVE;
                        count    <= 15'(T_RCD - 1);
                    end

                S_REFRESH:
                    if (count == 0)
                        state <= S_IDLE;

                // The take window and the end of the burst are decided one
                // clock ahead, so no word count is compared in the clock that
                // pops the write FIFO.
                S_ACTIVE: begin
                    // the bus is taken one cycle before the first write word
                    if (count == 1 && writing) begin
                        cmd_dq_drive <= 1'b1;
                        take_window  <= 1'b1;
                    end
                    if (count == 0) begin
                        command     <= writing ? WRITE : READ;
                        cmd_ba      <= bank;
                        cmd_a       <= '0;
                        cmd_dqm     <= '0;
                        data_phase  <= !writing;
                        word        <= 10'd1;
                        word_end    <= burst_last == 10'd0;
                        take_window <= writing && burst_last != 10'd0;
                        state       <= S_ACCESS;
                        if (writing && !write_valid)
                            cmd_dqm <= '1;
                    end
                end

                S_ACCESS:
                    if (word_end) begin
                        command    <= TERMINATE;
                        burst_end  <= 1'b1;
                        data_phase <= 1'b0;
                        word_end   <= 1'b0;
                        cmd_dqm    <= writing ? 4'hF : 4'h0;
                        state      <= S_TERMINATE;
                    end else begin
                        word        <= word + 1'b1;
                        word_end    <= word == burst_last;
                        take_window <= writing && word != burst_last;
                        if (writing)
                            cmd_dqm <= write_valid ? 4'h0 : 4'hF;
                    end

                S_TERMINATE: begin
                    command      <= PRECHARGE;
                    cmd_a[10]    <= 1'b0;
                    cmd_ba       <= bank;
                    cmd_dqm      <= '1;
                    cmd_dq_drive <= 1'b0;
                    state        <= S_PRECHARGE;
                    count        <= 15'(T_RP - 2);
                end

                S_PRECHARGE:
                    if (count == 0)
                        state <= S_IDLE;

                default:
                    state <= S_IDLE;
            endcase
        end
    end

    assign {cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n} = command;

    // WRITE DATA
    // The word taken in a cycle is the one sent with the command registered
    // at the end of it.
    assign write_take = take_window && write_valid;

    always_ff @(posedge clk or posedge reset)
        if (reset)
            cmd_dq <= '0;
        else if (write_take)
            cmd_dq <= write_data;

    // READ CAPTURE
    // A word leaves the DQ input register read_latency clocks after its
    // READ, or after the cycle it would have had in a write burst.
    logic [7:0]       phase_delay;
    logic [7:0]       last_delay;
    logic [7:0][1:0]  client_delay;
    logic [2:0]       tap;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            tap          <= 3'd4;
            phase_delay  <= '0;
            last_delay   <= '0;
            client_delay <= '0;
            read_valid   <= 1'b0;
            read_last    <= 1'b0;
            read_client  <= '0;
        end else begin
            tap          <= (read_latency < 3'd4) ? 3'd3 : read_latency - 3'd1;
            phase_delay  <= {phase_delay[6:0], data_phase};
            last_delay   <= {last_delay[6:0], data_phase && state == S_ACCESS && word_end};
            client_delay <= {client_delay[6:0], client};
            read_valid   <= phase_delay[tap];
            read_last    <= last_delay[tap];
            read_client  <= client_delay[tap];
        end

    always_ff @(posedge clk)
        read_data <= dq_captured;

endmodule
