// ============================================================================
// scan_shift_tb.v  Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;

    reg              core_clk = 1'b0;
    reg              ahb_clk  = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    wire        out_valid;
    wire        out_sos;
    wire        out_erase;
    wire [6:0]  out_dtu;
    wire [11:0] out_tone0_i;
    wire [11:0] out_tone0_q;
    wire [11:0] out_tone1_i;
    wire [11:0] out_tone1_q;
    wire        ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire        ahb_hresp;
    wire        ahb_irq;

    // Shift mode: resets released, gates open, synchronizers bypassed
    fluting dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .in_valid      (1'b0),
        .in_sos        (1'b0),
        .in_dtu        (7'd0),
        .in_tone0_i    (12'd0),
        .in_tone0_q    (12'd0),
        .in_tone1_i    (12'd0),
        .in_tone1_q    (12'd0),
        .out_valid     (out_valid),
        .out_sos       (out_sos),
        .out_erase     (out_erase),
        .out_dtu       (out_dtu),
        .out_tone0_i   (out_tone0_i),
        .out_tone0_q   (out_tone0_q),
        .out_tone1_i   (out_tone1_i),
        .out_tone1_q   (out_tone1_q),
        .ahb_clk       (ahb_clk),
        .ahb_rst_n     (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (14'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at 40 ns, in phase, as the tester drives them
    always #20 core_clk = !core_clk;
    always #20 ahb_clk  = !ahb_clk;

    integer length [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    integer value;
    integer cycles;
    integer cycle;
    integer k;
    integer failed;

    // 1100 for one chain length, a lone one in 32 zeros, then 1100 again.
    // The lone one pins the latency to the exact cycle.
    function pattern(input integer chain_length, input integer n);
        if (n < chain_length || n >= chain_length + 32)
            pattern = (n % 4) < 2;
        else
            pattern = (n == chain_length + 8);
    endfunction

    initial begin
        cycles = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
                $display("SCAN FAIL no +length%0d", k);
                $finish;
            end
            length[k]      = value;
            checked[k]     = 0;
            errors[k]      = 0;
            first_error[k] = -1;
            if (2 * length[k] + 40 > cycles)
                cycles = 2 * length[k] + 40;
        end

        // Sample, then drive the next bit, between rising edges
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge core_clk);
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (cycle >= length[k]) begin
                    checked[k] = checked[k] + 1;
                    if (scan_out[k] !== pattern(length[k], cycle - length[k])) begin
                        errors[k] = errors[k] + 1;
                        if (first_error[k] < 0)
                            first_error[k] = cycle;
                    end
                end
                scan_in[k] = pattern(length[k], cycle);
            end
        end

        failed = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            $display("SCAN chain %0d length %0d bits checked %0d errors %0d first error at cycle %0d",
                     k, length[k], checked[k], errors[k], first_error[k]);
            if (errors[k] != 0 || checked[k] < length[k] + 40)
                failed = 1;
        end
        if (failed)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
