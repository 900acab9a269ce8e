// Gray-pointer asynchronous FIFO that is flushed as a unit from either side.
module async_fifo #(
    parameter int WIDTH           = 32,
    parameter int DEPTH_LOG2      = 9,
    parameter bit OUTPUT_REGISTER = 1'b0   // fabric register behind the block RAM
) (
    input  logic                  wr_clk,
    input  logic                  wr_reset,
    input  logic                  wr_valid,
    output logic                  wr_ready,
    input  logic [WIDTH-1:0]      wr_data,
    output logic [DEPTH_LOG2:0]   wr_level,

    input  logic                  rd_clk,
    input  logic                  rd_reset,
    output logic                  rd_valid,
    input  logic                  rd_ready,
    output logic [WIDTH-1:0]      rd_data,
    output logic [DEPTH_LOG2:0]   rd_level,
    output logic                  rd_flushed
);

    localparam int PTR = DEPTH_LOG2 + 1;
    localparam logic [PTR-1:0] DEPTH = PTR'(1) << DEPTH_LOG2;

    function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] value);
        logic [PTR-1:0] result;
        result[PTR-1] = value[PTR-1];
        for (int i = PTR - 2; i >= 0; i--)
            result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    // STORAGE
    logic [WIDTH-1:0] storage [0:(1<<DEPTH_LOG2)-1];

    // LOCAL RESETS
    // Each side takes its domain reset through a register of its own, which
    // the reset sets at once and which releases one clock after it. Only
    // these registers see the domain reset, so no logic path starts at a
    // distant reset register, and neither port moves a word from the first
    // instant of a reset. The copies start set at power-up.
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic wr_reset_local = 1'b1;
    (* keep *) logic rd_reset_local = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge wr_clk or posedge wr_reset)
        if (wr_reset)
            wr_reset_local <= 1'b1;
        else
            wr_reset_local <= 1'b0;

    always_ff @(posedge rd_clk or posedge rd_reset)
        if (rd_reset)
            rd_reset_local <= 1'b1;
        else
            rd_reset_local <= 1'b0;

    // WRITE SIDE
    logic [PTR-1:0]       wr_ptr;
    logic [PTR-1:0]       wr_ptr_gray;
    logic [1:0][PTR-1:0]  rd_ptr_gray_sync;
    logic                 wr_request;           // this side asks for a flush
    logic                 wr_acknowledge;       // this side answers a read-side flush
    logic [1:0]           rd_request_sync;
    logic [1:0]           rd_acknowledge_sync;
    logic                 wr_busy;
    logic [PTR-1:0]       rd_ptr_seen;
    logic [PTR-1:0]       wr_used;              // words in the storage
    logic                 wr_push;
    logic                 wr_full;

    // READ SIDE
    logic [PTR-1:0]       rd_ptr;
    logic [PTR-1:0]       rd_ptr_gray;
    logic [1:0][PTR-1:0]  wr_ptr_gray_sync;
    logic                 rd_request;
    logic                 rd_acknowledge;
    logic [1:0]           wr_request_sync;
    logic [1:0]           wr_acknowledge_sync;
    logic                 rd_busy;
    logic                 rd_busy_last;
    logic [PTR-1:0]       wr_ptr_seen;
    logic [PTR-1:0]       rd_stored;            // words not yet fetched
    logic                 rd_empty;
    logic                 fetch;
    logic                 ram_valid;            // word read from the block RAM
    logic [WIDTH-1:0]     ram_data;
    logic                 out_valid;            // word shown on rd_data
    logic [1:0]           out_words;            // words held after the block RAM register

    // WRITE SIDE HANDSHAKE
    // A side holds its gray pointer until the other side is known to ignore
    // it, and an acknowledge is only dropped once the requester's pointer has
    // been seen at zero. A cleared pointer can therefore never be compared
    // with a stale one in either direction.
    always_ff @(posedge wr_clk) begin
        rd_request_sync     <= {rd_request_sync[0], rd_request};
        rd_acknowledge_sync <= {rd_acknowledge_sync[0], rd_acknowledge};
        rd_ptr_gray_sync    <= {rd_ptr_gray_sync[0], rd_ptr_gray};
    end

    assign wr_busy = wr_reset_local | wr_request | rd_acknowledge_sync[1]
                   | wr_acknowledge | rd_request_sync[1];

    // The decoded read pointer and the full flag are registered, so neither
    // the gray decode nor the level arithmetic shares a clock with a write.
    // The pointer is held at zero through a flush, which is where the write
    // pointer restarts, and otherwise only lags, so the flag can only be set
    // early.
    always_ff @(posedge wr_clk)
        if (wr_busy)
            rd_ptr_seen <= '0;
        else
            rd_ptr_seen <= from_gray(rd_ptr_gray_sync[1]);

    assign wr_used  = wr_ptr - rd_ptr_seen;
    assign wr_push  = wr_valid & wr_ready;
    assign wr_level = wr_busy ? DEPTH : wr_used;
    assign wr_ready = ~wr_busy & ~wr_full;

    always_ff @(posedge wr_clk)
        wr_full <= wr_push ? wr_used == DEPTH - 1'b1 : wr_used == DEPTH;

    always_ff @(posedge wr_clk) begin
        if (wr_reset_local)
            wr_request <= 1'b1;
        else if (rd_acknowledge_sync[1])
            wr_request <= 1'b0;

        if (rd_request_sync[1])
            wr_acknowledge <= 1'b1;
        else if (rd_ptr_gray_sync[1] == '0)
            wr_acknowledge <= 1'b0;

        if (wr_reset_local | rd_request_sync[1])
            wr_ptr <= '0;
        else if (wr_push)
            wr_ptr <= wr_ptr + 1'b1;

        if ((wr_request & rd_acknowledge_sync[1]) | wr_acknowledge)
            wr_ptr_gray <= '0;
        else if (~wr_busy)
            wr_ptr_gray <= to_gray(wr_ptr);
    end

    always_ff @(posedge wr_clk)
        if (wr_push)
            storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

    // READ SIDE HANDSHAKE
    always_ff @(posedge rd_clk) begin
        wr_request_sync     <= {wr_request_sync[0], wr_request};
        wr_acknowledge_sync <= {wr_acknowledge_sync[0], wr_acknowledge};
        wr_ptr_gray_sync    <= {wr_ptr_gray_sync[0], wr_ptr_gray};
    end

    assign rd_busy = rd_reset_local | rd_request | wr_acknowledge_sync[1]
                   | rd_acknowledge | wr_request_sync[1];

    always_ff @(posedge rd_clk)
        if (rd_busy)
            wr_ptr_seen <= '0;
        else
            wr_ptr_seen <= from_gray(wr_ptr_gray_sync[1]);

    // The empty flag is registered as the full flag is, and can only be set
    // late.
    assign rd_stored = wr_ptr_seen - rd_ptr;
    assign rd_valid  = out_valid & ~rd_busy;
    assign rd_level  = rd_busy ? '0 : rd_stored + PTR'(ram_valid) + PTR'(out_words);

    always_ff @(posedge rd_clk)
        rd_empty <= fetch ? rd_stored == PTR'(1) : rd_stored == '0;

    always_ff @(posedge rd_clk) begin
        if (rd_reset_local)
            rd_request <= 1'b1;
        else if (wr_acknowledge_sync[1])
            rd_request <= 1'b0;

        if (wr_request_sync[1])
            rd_acknowledge <= 1'b1;
        else if (wr_ptr_gray_sync[1] == '0)
            rd_acknowledge <= 1'b0;

        if (rd_reset_local | wr_request_sync[1])
            rd_ptr <= '0;
        else if (fetch)
            rd_ptr <= rd_ptr + 1'b1;

        if ((rd_request & wr_acknowledge_sync[1]) | rd_acknowledge)
            rd_ptr_gray <= '0;
        else if (~rd_busy)
            rd_ptr_gray <= to_gray(rd_ptr);

        rd_busy_last <= rd_busy;
    end

    assign rd_flushed = rd_busy_last & ~rd_busy;

    // READ PORT
    // The storage read is registered, so it maps onto block RAM. With the
    // output register a second word sits in the fabric, and rd_data never
    // carries the block RAM's clock-to-out into the reader's logic.
    if (OUTPUT_REGISTER) begin : registered_output
        // A two-word queue behind the block RAM register. The fetch and the
        // move into the queue depend only on registered counts, never on
        // rd_ready, so the reader's handshake logic and this FIFO's RAM enable
        // are never one combinational path.
        logic [1:0]       out_count;
        logic [WIDTH-1:0] head_data, tail_data;
        logic             move, pop;

        assign out_valid = out_count != 2'd0;
        assign out_words = out_count;
        assign pop       = rd_ready & rd_valid;
        assign move      = ram_valid & (out_count != 2'd2);
        assign fetch     = ~rd_busy & ~rd_empty & (~ram_valid | move);

        always_ff @(posedge rd_clk) begin
            if (rd_busy) begin
                ram_valid <= 1'b0;
                out_count <= '0;
            end else begin
                if (fetch)
                    ram_valid <= 1'b1;
                else if (move)
                    ram_valid <= 1'b0;
                out_count <= out_count + {1'b0, move} - {1'b0, pop};
            end

            if (fetch)
                ram_data <= storage[rd_ptr[DEPTH_LOG2-1:0]];

            if (pop) begin
                if (out_count == 2'd2)
                    head_data <= tail_data;
                else if (move)
                    head_data <= ram_data;
            end else if (move) begin
                if (out_count == 2'd0)
                    head_data <= ram_data;
                else
                    tail_data <= ram_data;
            end
        end

        assign rd_data = head_data;
    end else begin : direct_output
        assign fetch     = ~rd_busy & ~rd_empty & (~out_valid | rd_ready);
        assign ram_valid = 1'b0;
        assign out_words = {1'b0, out_valid};

        always_ff @(posedge rd_clk) begin
            if (rd_busy)
                out_valid <= 1'b0;
            else if (fetch)
                out_valid <= 1'b1;
            else if (rd_ready)
                out_valid <= 1'b0;

            if (fetch)
                ram_data <= storage[rd_ptr[DEPTH_LOG2-1:0]];
        end

        assign rd_data = ram_data;
    end

endmodule
