// SDRAM command bus watcher: row completions, written data and command order.
`timescale 1ns/1ps

module sdram_watch #(
    parameter int ROW_WORDS = 240,          // words of one buffer row on this channel
    parameter int PAGES_PER_BUFFER = 1088,
    parameter int MAX_EVENTS = 1024
) (
    input logic        clk,                 // SDRAM clock pin
    input logic        cke,
    input logic        cs_n,
    input logic        ras_n,
    input logic        cas_n,
    input logic        we_n,
    input logic [1:0]  ba,
    input logic [12:0] a,
    input logic [3:0]  dqm,
    input logic [31:0] dq
);

    typedef enum int {
        NOP, ACTIVE, READ, WRITE, TERMINATE, PRECHARGE, PRECHARGE_ALL, REFRESH, MODE, DESELECT, UNKNOWN
    } command_t;

    // WATCHED ROW
    // A write burst that ends a row equal to last_row counts as a buffer
    // completion on this channel.
    int last_row = 15;
    int row_words = ROW_WORDS;

    // STATE
    int open_row [4] = '{-1, -1, -1, -1};
    bit in_write = 0;
    int write_page = 0;
    int write_words = 0;
    int write_nonzero_words = 0;

    // RESULTS
    int commands = 0;
    int completions = 0;
    realtime completion_time [MAX_EVENTS];
    int      completion_buffer [MAX_EVENTS];
    int      completion_words [MAX_EVENTS];
    int nonzero_words = 0;                  // data words written that were not zero
    int short_rows = 0;                     // write bursts shorter than a row
    int unknown_commands = 0;
    int reads = 0;
    int read_page = -1;                     // page of the last READ
    int active_page = -1;                   // page of the last ACTIVE
    int modes = 0;
    realtime mode_time = -1.0;              // last LOAD MODE REGISTER

    // Command log after mark(), NOP and DESELECT left out.
    command_t log_command [MAX_EVENTS];
    realtime  log_time [MAX_EVENTS];
    int       log_length = 0;
    bit       logging = 0;

    function automatic command_t decode();
        if ($isunknown({cs_n, ras_n, cas_n, we_n})) return UNKNOWN;
        if (cs_n) return DESELECT;
        case ({ras_n, cas_n, we_n})
            3'b111: return NOP;
            3'b011: return ACTIVE;
            3'b101: return READ;
            3'b100: return WRITE;
            3'b110: return TERMINATE;
            3'b010: return a[10] ? PRECHARGE_ALL : PRECHARGE;
            3'b001: return REFRESH;
            default: return MODE;
        endcase
    endfunction

    function automatic string command_name(input command_t command);
        case (command)
            NOP: return "NOP";
            ACTIVE: return "ACTIVE";
            READ: return "READ";
            WRITE: return "WRITE";
            TERMINATE: return "BURST TERMINATE";
            PRECHARGE: return "PRECHARGE";
            PRECHARGE_ALL: return "PRECHARGE ALL";
            REFRESH: return "AUTO REFRESH";
            MODE: return "LOAD MODE REGISTER";
            DESELECT: return "DESELECT";
            default: return "UNKNOWN";
        endcase
    endfunction

    task automatic mark();
        log_length = 0;
        logging = 1;
    endtask

    function automatic int completions_after(input realtime since);
        int count = 0;
        for (int index = 0; index < completions && index < MAX_EVENTS; index++)
            if (completion_time[index] > since) count++;
        return count;
    endfunction

    // Time of the n-th completion after `since` (n from 1), or -1.
    function automatic realtime nth_completion_after(input realtime since, input int n);
        int count = 0;
        for (int index = 0; index < completions && index < MAX_EVENTS; index++)
            if (completion_time[index] > since) begin
                count++;
                if (count == n) return completion_time[index];
            end
        return -1.0;
    endfunction

    // The command log since mark() must open with PRECHARGE ALL, and no
    // ACTIVE, READ or WRITE may come before two AUTO REFRESH and a LOAD MODE
    // REGISTER. Returns "" when it holds.
    function automatic string initialization_fault();
        int refreshes = 0;
        bit mode = 0;
        if (log_length == 0) return "no command";
        if (log_command[0] != PRECHARGE_ALL) return $sformatf("first command %s", command_name(log_command[0]));
        for (int index = 1; index < log_length; index++) begin
            case (log_command[index])
                REFRESH: refreshes++;
                MODE: mode = 1;
                ACTIVE, READ, WRITE:
                    return (refreshes >= 2 && mode) ? ""
                         : $sformatf("%s after %0d AUTO REFRESH and %0s LOAD MODE REGISTER",
                                     command_name(log_command[index]), refreshes, mode ? "a" : "no");
                UNKNOWN: return "unknown command";
                default: ;
            endcase
        end
        return (refreshes >= 2 && mode) ? "" : "initialization not finished";
    endfunction

    function automatic void end_write();
        if (!in_write) return;
        in_write = 0;
        if (write_words < row_words) short_rows++;
        if (write_page % PAGES_PER_BUFFER == last_row) begin
            if (completions < MAX_EVENTS) begin
                completion_time[completions] = $realtime;
                completion_buffer[completions] = write_page / PAGES_PER_BUFFER;
                completion_words[completions] = write_words;
            end
            completions++;
        end
    endfunction

    always @(posedge clk) begin
        command_t command;
        command = cke ? decode() : NOP;

        if (command != NOP && command != DESELECT) begin
            commands++;
            if (logging && log_length < MAX_EVENTS) begin
                log_command[log_length] = command;
                log_time[log_length] = $realtime;
                log_length++;
            end
        end
        if (command == UNKNOWN) unknown_commands++;

        // A full-page write ends on any command other than NOP.
        if (in_write && command != NOP && command != DESELECT) end_write();

        case (command)
            ACTIVE: begin
                open_row[ba] = int'(a);
                active_page = int'(a) * 4 + int'(ba);
            end
            PRECHARGE: open_row[ba] = -1;
            PRECHARGE_ALL: open_row = '{-1, -1, -1, -1};
            WRITE: begin
                in_write = 1;
                write_page = open_row[ba] * 4 + int'(ba);
                write_words = 0;
            end
            READ: begin
                read_page = open_row[ba] * 4 + int'(ba);
                reads++;
            end
            MODE: begin
                mode_time = $realtime;
                modes++;
            end
            default: ;
        endcase

        if (in_write) begin
            if (dqm == 4'h0) begin
                write_words++;
                if (dq !== 32'h0) nonzero_words++;
            end
            if (write_words >= 512) end_write();
        end
    end

endmodule
