// Core and memory PLLs, and the synchronized reset of every clock domain.
module clock_gen #(
    parameter int MEM_CLOCK_PHASE = 124     // CLKOS lag behind CLKOP, degrees of the memory clock
) (
    input  logic disp_osc,

    output logic core_clk,
    output logic core_pll_locked,
    output logic mem_clk,
    output logic mem_clk_shifted,
    output logic mem_pll_locked
);

    // PHASE SETTINGS
    // Both memory outputs divide the VCO by 4, so one output period is 32
    // eighths of a VCO period. CPHASE of DIV - 1 is zero phase.
    localparam int MEM_DIV          = 4;
    localparam int MEM_PHASE_STEPS  = (MEM_CLOCK_PHASE * MEM_DIV * 8 + 180) / 360;
    localparam int MEM_CLKOS_CPHASE = MEM_DIV - 1 + MEM_PHASE_STEPS / 8;
    localparam int MEM_CLKOS_FPHASE = MEM_PHASE_STEPS % 8;

    // CORE PLL
    // 74.25 MHz / 11 = 6.75 MHz at the phase detector, 40 x 6.75 = 270 MHz on
    // the feedback output, VCO 540 MHz, 540 / 6 = 90 MHz.
    logic core_feedback;

    (* FREQUENCY_PIN_CLKI = "74.25", FREQUENCY_PIN_CLKOP = "270", FREQUENCY_PIN_CLKOS = "90" *)
    // Unused PLL outputs are left open on purpose.
    /* verilator lint_off PINCONNECTEMPTY */
    EHXPLLL #(
        .CLKI_DIV     (11),
        .CLKFB_DIV    (40),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (6),
        .CLKOS_CPHASE (5),
        .CLKOS_FPHASE (0),
        .FEEDBK_PATH  ("CLKOP")
    ) core_pll (
        .CLKI         (disp_osc),
        .CLKFB        (core_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (core_feedback),
        .CLKOS        (core_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (core_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // MEMORY PLL
    // 90 MHz / 27 = 3.333 MHz at the phase detector, 40 x 3.333 = 133.333 MHz,
    // VCO 533.3 MHz. The 74.25 MHz oscillator cannot reach 133.333 MHz with
    // a legal phase detector, hence the cascade from the core clock.
    (* FREQUENCY_PIN_CLKI = "90", FREQUENCY_PIN_CLKOP = "133.333", FREQUENCY_PIN_CLKOS = "133.333" *)
    // Unused PLL outputs are left open on purpose.
    /* verilator lint_off PINCONNECTEMPTY */
    EHXPLLL #(
        .CLKI_DIV     (27),
        .CLKFB_DIV    (40),
        .CLKOP_DIV    (MEM_DIV),
        .CLKOP_CPHASE (MEM_DIV - 1),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (MEM_DIV),
        .CLKOS_CPHASE (MEM_CLKOS_CPHASE),
        .CLKOS_FPHASE (MEM_CLKOS_FPHASE),
        .FEEDBK_PATH  ("CLKOP")
    ) mem_pll (
        .CLKI         (core_clk),
        .CLKFB        (mem_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (mem_clk),
        .CLKOS        (mem_clk_shifted),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (mem_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
