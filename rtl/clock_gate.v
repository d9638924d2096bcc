// ============================================================================
// clock_gate.v  Latch-based clock gate with test enable
// ============================================================================

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gclk
);

    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gclk)
    );

endmodule
