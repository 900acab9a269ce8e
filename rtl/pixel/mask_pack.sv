// Packs the two rows of each pair into mask words and sends them row by row.
module mask_pack (
    input  logic        clk,
    input  logic        reset,
    input  logic        frame_start,
    input  logic [7:0]  row_words,         // width / 8

    input  logic        in_valid,
    input  logic [10:0] in_x,
    input  logic [3:0]  in_even,
    input  logic [3:0]  in_odd,
    input  logic        in_pair_start,
    input  logic        in_pair_end,

    output logic        mask_valid,
    input  logic        mask_ready,
    output logic [31:0] mask_data,
    output logic        mask_last,
    output logic        overflow           // a pair was dropped for want of room
);

    localparam int ADDRESS_BITS = 10;
    localparam logic [ADDRESS_BITS:0] CAPACITY = 11'd1024;

    // WORD RING
    // Rows sit back to back and wrap at the end of the RAM. Words are freed
    // one at a time as they are read, because the backlog that a stall leaves
    // must fit in the 64 words that four full-width rows leave over.
    logic [ADDRESS_BITS-1:0] write_base;
    logic [ADDRESS_BITS:0]   free_words;
    logic [7:0]              rows_ready;   // complete and not yet read out
    logic [8:0]              pair_words;
    logic [ADDRESS_BITS-1:0] even_base;
    logic [ADDRESS_BITS-1:0] odd_base;
    logic                    room;
    logic                    taking;       // the pair in progress is being stored
    logic                    allocate;
    logic                    drop;

    assign pair_words = {row_words, 1'b0};
    assign room       = free_words >= {2'b00, pair_words};
    assign allocate   = in_valid && in_pair_start && room;
    assign drop       = in_valid && in_pair_start && !room;

    // WORD ASSEMBLY
    // Both words of a column are complete together. The even word is written
    // at once and the odd word one clock later from its own hold register,
    // because the next pixel (or the next pair's first) is already shifting in.
    logic [31:0]             even_word;
    logic [31:0]             odd_word;
    logic [31:0]             odd_hold;
    logic [7:0]              word_index;
    logic                    write_even;
    logic                    write_odd;
    logic                    last_even;
    logic                    last_odd;
    logic [ADDRESS_BITS-1:0] odd_address;
    logic                    ram_write;
    logic [ADDRESS_BITS-1:0] ram_write_address;
    logic [31:0]             ram_write_data;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            even_word <= {in_even, even_word[31:4]};
            odd_word  <= {in_odd, odd_word[31:4]};
        end
        word_index <= in_x[10:3];
        if (write_even) begin
            odd_hold    <= odd_word;
            odd_address <= odd_base + {2'd0, word_index};
        end
    end

    always_ff @(posedge clk)
        if (reset || frame_start) begin
            taking     <= 1'b0;
            write_even <= 1'b0;
            write_odd  <= 1'b0;
            last_even  <= 1'b0;
            last_odd   <= 1'b0;
        end else begin
            if (allocate) begin
                taking    <= 1'b1;
                even_base <= write_base;
                odd_base  <= write_base + {2'd0, row_words};
            end else if (drop || (in_valid && in_pair_end))
                taking <= 1'b0;
            write_even <= in_valid && in_x[2:0] == 3'd7 && taking;
            last_even  <= in_valid && in_pair_end && taking;
            write_odd  <= write_even;
            last_odd   <= last_even;
        end

    always_comb begin
        ram_write         = write_even || write_odd;
        ram_write_address = write_even ? even_base + {2'd0, word_index} : odd_address;
        ram_write_data    = write_even ? even_word : odd_hold;
    end

    // ROW RAM
    logic [31:0]             pair_ram [1024];
    logic                    ram_read;
    logic [ADDRESS_BITS-1:0] ram_read_address;
    logic [31:0]             ram_read_data;

    always_ff @(posedge clk)
        if (ram_write)
            pair_ram[ram_write_address] <= ram_write_data;

    always_ff @(posedge clk)
        if (ram_read)
            ram_read_data <= pair_ram[ram_read_address];

    // READ OUT
    logic [7:0]  read_word;
    logic        read_last;
    logic        read_pending;
    logic        read_pending_last;
    logic [1:0]  queued;
    logic        pop;
    logic        row_read;
    logic        queue_valid;
    logic [32:0] queue_head;
    logic [32:0] queue_second;
    logic        slice_ready;

    assign pop      = queue_valid && slice_ready;
    assign ram_read = rows_ready != 8'd0 && (2'(queued - 2'(pop)) + 2'(read_pending)) < 2'd2;
    assign read_last = read_word == row_words - 8'd1;
    assign row_read  = ram_read && read_last;

    always_ff @(posedge clk)
        if (reset || frame_start) begin
            read_word        <= '0;
            ram_read_address <= '0;
            read_pending     <= 1'b0;
        end else begin
            read_pending      <= ram_read;
            read_pending_last <= read_last;
            if (ram_read) begin
                read_word        <= read_last ? 8'd0 : read_word + 8'd1;
                ram_read_address <= ram_read_address + 10'd1;
            end
        end

    // RING COUNTS
    logic pair_done;

    assign pair_done = write_odd && last_odd;

    always_ff @(posedge clk)
        if (reset || frame_start) begin
            write_base <= '0;
            free_words <= CAPACITY;
            rows_ready <= '0;
        end else begin
            if (allocate)
                write_base <= write_base + {1'b0, pair_words};
            free_words <= free_words - (allocate ? {2'b00, pair_words} : '0) + {{ADDRESS_BITS{1'b0}}, ram_read};
            rows_ready <= rows_ready + (pair_done ? 8'd2 : 8'd0) - (row_read ? 8'd1 : 8'd0);
        end

    // OUTPUT QUEUE
    // Two entries, so a read can be issued every clock while ready stays high
    // and the outputs still come straight from registers.

    always_ff @(posedge clk)
        if (reset || frame_start) begin
            queued      <= '0;
            queue_valid <= 1'b0;
        end else begin
            case ({read_pending, pop})
                2'b10: begin
                    if (queued == 2'd0)
                        queue_head <= {read_pending_last, ram_read_data};
                    else
                        queue_second <= {read_pending_last, ram_read_data};
                    queued      <= queued + 2'd1;
                    queue_valid <= 1'b1;
                end
                2'b01: begin
                    queue_head  <= queue_second;
                    queued      <= queued - 2'd1;
                    queue_valid <= queued == 2'd2;
                end
                2'b11: begin
                    if (queued == 2'd1)
                        queue_head <= {read_pending_last, ram_read_data};
                    else begin
                        queue_head   <= queue_second;
                        queue_second <= {read_pending_last, ram_read_data};
                    end
                end
                default: ;
            endcase
        end

    // OUTPUT SLICE
    // The frame sequencer decodes its ready late, from its entry, row count
    // and FIFO state, and far from here. Only this skid register takes it,
    // so the RAM read and the queue see the slice's registered ready.
    logic        spare_valid;
    logic [32:0] spare;

    assign slice_ready = !spare_valid;

    always_ff @(posedge clk)
        if (reset || frame_start) begin
            mask_valid  <= 1'b0;
            mask_last   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (mask_ready || !mask_valid) begin
            if (spare_valid) begin
                {mask_last, mask_data} <= spare;
                mask_valid             <= 1'b1;
                spare_valid            <= 1'b0;
            end else begin
                {mask_last, mask_data} <= queue_head;
                mask_valid             <= pop;
            end
        end else if (pop) begin
            spare       <= queue_head;
            spare_valid <= 1'b1;
        end

    // OVERFLOW
    // A pair that finds no room is dropped whole, so the rows of every other
    // pair stay in order.
    always_ff @(posedge clk)
        if (reset)
            overflow <= 1'b0;
        else
            overflow <= drop;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!reset && overflow)
            $error("mask_pack: mask rows lost, the downstream held ready low too long");
`endif

endmodule
