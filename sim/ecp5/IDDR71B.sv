// Behavioural model of the ECP5 7:1 input gearbox, for simulation only.
//
// Written from "ECP5 and ECP5-5G High-Speed I/O Interface", sections on the
// building blocks and on BW_ALIGN (7:1 video receive): D is
// sampled on both edges of ECLK, seven samples form a word on SCLK from
// CLKDIVF "3.5", and each ALIGNWD pulse moves the word boundary by two bits,
// so seven pulses pass through all seven boundaries.
//
// Model choices where the documents are silent:
// - Q0 is the earliest of the seven bits and Q6 the latest, as in the generic
//   DDR primitives, where the lowest index is first.
// - The word taken at the edge clock edge after an SCLK rising edge holds the
//   six samples before that edge and the one at it, and reaches Q0..Q6 at the
//   next SCLK rising edge.
// - ALIGNWD is taken at SCLK rising edges, one step per rising edge of
//   ALIGNWD. Each step makes the boundary two samples later. A step past the
//   newest position wraps seven samples back, which adds one whole word of
//   latency. SIM_ALIGN "EARLIER", or the plusarg +iddr71b_align_earlier, makes
//   each step two samples earlier instead, since the direction on silicon is
//   not documented.
// - A change of D within SIM_SETUP_PS before or SIM_HOLD_PS after an edge
//   gives a random sample, so the eye of a lane is about one bit time less
//   the sum of the two.
// - RST clears the samples, the outputs and the boundary.
// Simulation model: edge processes use blocking updates and delays on purpose,
// and vendor parameters are accepted whether or not the model uses them.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */
module IDDR71B #(
    parameter GSR = "ENABLED",
    parameter real SIM_SETUP_PS = 150.0,
    parameter real SIM_HOLD_PS = 150.0,
    parameter SIM_ALIGN = "LATER"
) (
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q6,
    output logic Q5,
    output logic Q4,
    output logic Q3,
    output logic Q2,
    output logic Q1,
    output logic Q0
);
    logic [15:0] samples = '0;           // newest in bit 0
    logic [6:0]  word = '0;              // in time order, earliest in bit 0
    logic [6:0]  published = '0;
    int          boundary = 0;
    logic        take_word = 1'b0;
    logic        sclk_seen = 1'b0;
    logic        align_last = 1'b0;
    realtime     last_change = -1.0e9;
    realtime     last_edge = -1.0e9;
    int          step = 5;               // boundary change per ALIGNWD pulse, modulo 7

    // The plusarg reaches the instances inside rx_phy, since defparam into a
    // generate block does not work in Verilator.
    initial
        if (SIM_ALIGN == "EARLIER" || $test$plusargs("iddr71b_align_earlier"))
            step = 2;

    function automatic logic fuzz(input logic value);
        if (value !== 1'b0 && value !== 1'b1)
            return 1'($urandom);
        return value;
    endfunction

    // SAMPLING
    always @(D) begin
        last_change = $realtime;
        if ($realtime - last_edge < SIM_HOLD_PS * 1ps)
            samples[0] = 1'($urandom);
    end

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST === 1'b1) begin
            samples = '0;
            word = '0;
            take_word = 1'b0;
            sclk_seen = 1'b0;
        end else begin
            logic bit_now;
            if ($realtime - last_change < SIM_SETUP_PS * 1ps)
                bit_now = 1'($urandom);
            else
                bit_now = fuzz(D);
            samples = {samples[14:0], bit_now};
            last_edge = $realtime;

            // Taken one edge later than the hardware does, so a hold violation of the newest bit counts.
            if (take_word) begin
                for (int i = 0; i < 7; i++)
                    word[i] = samples[boundary + 7 - i];
                take_word = 1'b0;
            end
            if (sclk_seen) begin
                sclk_seen = 1'b0;
                take_word = 1'b1;
            end
        end
    end

    // WORD OUTPUT AND ALIGNMENT
    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            published <= '0;
            boundary = 0;
            align_last = 1'b0;
            sclk_seen = 1'b0;
        end else begin
            published <= word;
            if (ALIGNWD === 1'b1 && !align_last)
                boundary = (boundary + step) % 7;
            align_last = (ALIGNWD === 1'b1);
            sclk_seen = 1'b1;
        end
    end

    assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = published;
endmodule
