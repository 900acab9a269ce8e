// Registered copies of a domain reset, one for each group of its logic.
module reset_copies #(
    parameter int COPIES = 2
) (
    input  logic              clk,
    input  logic              reset,
    output logic [COPIES-1:0] copies
);

    // Each copy asserts with the domain reset and releases one clock after
    // it, so every group leaves reset on the same edge. The registers are
    // kept apart in synthesis, so each can be placed beside its own group.
    // A copy feeds both synchronous and asynchronous resets, as the domain
    // reset itself does, because the I/O registers only take a synchronous one.
    for (genvar i = 0; i < COPIES; i++) begin : copy
        /* verilator lint_off SYNCASYNCNET */
        logic reset_local;
        /* verilator lint_on SYNCASYNCNET */

        always_ff @(posedge clk or posedge reset)
            if (reset)
                reset_local <= 1'b1;
            else
                reset_local <= 1'b0;

        assign copies[i] = reset_local;
    end

endmodule
