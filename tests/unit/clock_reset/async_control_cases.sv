// Small designs for the asynchronous control check, one decoded and one not.

// A two-bit state whose decode resets a synchronizer and a clock divider.
module async_decode (
    input  logic clk,
    input  logic fast_clock,
    input  logic start,
    input  logic stop,
    output logic released,
    output logic divided,
    output logic [1:0] state         // read outside, so synthesis keeps the binary code
);
    localparam logic [1:0] HOLD = 2'd0, SEARCH = 2'd1, ALIGNED = 2'd2, LOCKED = 2'd3;
    logic request;

    always_ff @(posedge clk)
        case (state)
            HOLD:    if (start) state <= SEARCH;
            SEARCH:  state <= ALIGNED;
            ALIGNED: state <= stop ? HOLD : LOCKED;
            default: if (stop) state <= HOLD;
        endcase

    assign request = (state == HOLD);

    logic [1:0] release_sync;

    always_ff @(posedge clk or posedge request)
        if (request)
            release_sync <= '0;
        else
            release_sync <= {release_sync[0], 1'b1};

    assign released = release_sync[1];

    CLKDIVF #(.DIV("3.5")) divider (.CLKI(fast_clock), .RST(request), .ALIGNWD(1'b0), .CDIVX(divided));
endmodule

// Separately registered requests and a port, ORed into the same resets.
module async_separate (
    input  logic clk,
    input  logic fast_clock,
    input  logic rst_n,
    input  logic lost,
    input  logic timeout,
    output logic released,
    output logic divided
);
    logic loss_request, timeout_request, hold;

    always_ff @(posedge clk) begin
        loss_request    <= lost;
        timeout_request <= timeout;
        hold            <= lost && timeout;
    end

    logic cause;
    logic [1:0] release_sync;

    assign cause = !rst_n || loss_request || timeout_request;

    always_ff @(posedge clk or posedge cause)
        if (cause)
            release_sync <= '0;
        else
            release_sync <= {release_sync[0], 1'b1};

    assign released = release_sync[1];

    CLKDIVF #(.DIV("3.5")) divider (.CLKI(fast_clock), .RST(hold), .ALIGNWD(1'b0), .CDIVX(divided));
endmodule
