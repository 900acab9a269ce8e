// SDRAM pin registers, all placed in the I/O cells, and the forwarded clock.
module sdram_io (
    input  logic        clk,
    input  logic        clk_shifted,
    input  logic        reset,

    input  logic        cmd_cs_n,
    input  logic        cmd_ras_n,
    input  logic        cmd_cas_n,
    input  logic        cmd_we_n,
    input  logic [1:0]  cmd_ba,
    input  logic [12:0] cmd_a,
    input  logic [3:0]  cmd_dqm,
    input  logic [31:0] cmd_dq,
    input  logic        cmd_dq_drive,
    output logic [31:0] dq_captured,

    output logic        sd_clk,
    output logic        sd_cke,
    output logic        sd_cs_n,
    output logic        sd_ras_n,
    output logic        sd_cas_n,
    output logic        sd_we_n,
    output logic [1:0]  sd_ba,
    output logic [12:0] sd_a,
    output logic [3:0]  sd_dqm,
    inout  wire  [31:0] sd_dq
);

    // Output registers with a preset come up as NOP with the data masks high.
    // Their set and reset are synchronous, so a reset that falls between two
    // clock edges never moves a pin inside the SDRAM's setup or hold window.
    // The register primitives carry the I/O packing attribute, so every one of
    // them lands in its pad's IOLOGIC and nothing sits between it and the pin.

    // PIN RESETS
    // The pin registers are spread along the bank edges, far from the
    // channel logic, so each pin group takes its reset from a copy of its
    // own that the placer can put beside it. The pins leave reset one clock
    // after the controller, which then still sends NOP.
    logic       command_reset;
    logic [3:0] lane_reset;

    reset_copies #(.COPIES(5)) pin_resets (
        .clk, .reset, .copies({lane_reset, command_reset})
    );

    // CONTROL PINS
    OFS1P3JX cke_reg   (.SCLK(clk), .SP(1'b1), .PD(command_reset), .D(1'b1),      .Q(sd_cke));
    OFS1P3JX cs_reg    (.SCLK(clk), .SP(1'b1), .PD(command_reset), .D(cmd_cs_n),  .Q(sd_cs_n));
    OFS1P3JX ras_reg   (.SCLK(clk), .SP(1'b1), .PD(command_reset), .D(cmd_ras_n), .Q(sd_ras_n));
    OFS1P3JX cas_reg   (.SCLK(clk), .SP(1'b1), .PD(command_reset), .D(cmd_cas_n), .Q(sd_cas_n));
    OFS1P3JX we_reg    (.SCLK(clk), .SP(1'b1), .PD(command_reset), .D(cmd_we_n),  .Q(sd_we_n));

    // ADDRESS PINS
    for (genvar i = 0; i < 2; i++) begin : bank_pins
        OFS1P3IX ba_reg (.SCLK(clk), .SP(1'b1), .CD(command_reset), .D(cmd_ba[i]), .Q(sd_ba[i]));
    end

    for (genvar i = 0; i < 13; i++) begin : address_pins
        OFS1P3IX a_reg (.SCLK(clk), .SP(1'b1), .CD(command_reset), .D(cmd_a[i]), .Q(sd_a[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : mask_pins
        OFS1P3JX dqm_reg (.SCLK(clk), .SP(1'b1), .PD(lane_reset[i]), .D(cmd_dqm[i]), .Q(sd_dqm[i]));
    end

    // DATA PINS
    // The input register shares the reset of the output register, because the
    // two sit in one IOLOGIC with a single set and reset input.
    // The output enable stays in the fabric. Yosys puts an inverter in front
    // of the pad's tristate input, so nextpnr 0.11.1 refuses to pack an
    // enable register into the I/O cell. The controller enables the bus one
    // cycle before the first write word and releases it one cycle after the
    // last, so this path has a spare cycle.
    logic [31:0] dq_out;
    logic [31:0] dq_drive;

    for (genvar i = 0; i < 32; i++) begin : data_pins
        always_ff @(posedge clk)
            if (lane_reset[i / 8])
                dq_drive[i] <= 1'b0;
            else
                dq_drive[i] <= cmd_dq_drive;

        OFS1P3IX dq_out_reg (.SCLK(clk), .SP(1'b1), .CD(lane_reset[i / 8]), .D(cmd_dq[i]), .Q(dq_out[i]));
        IFS1P3IX dq_in_reg  (.SCLK(clk), .SP(1'b1), .CD(lane_reset[i / 8]), .D(sd_dq[i]),  .Q(dq_captured[i]));
        assign sd_dq[i] = dq_drive[i] ? dq_out[i] : 1'bz;
    end

    // FORWARDED CLOCK
    ODDRX1F clock_out (.SCLK(clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk));

endmodule
