// ============================================================================
// sky130_fd_sc_hd__sdlclkp_4.v  Behavioural clock gate for own simulations
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    // Transparent while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
