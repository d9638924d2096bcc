// ============================================================================
// fourstate_check.v  Unknown control outputs after reset, in Icarus
// ============================================================================

`timescale 1ns/1ps

module fourstate_check;

    fluting_tb tb ();

    integer core_edges;
    integer ahb_edges;
    integer faults;
    integer checked;
    reg     core_armed;
    reg     ahb_armed;

    initial begin
        core_edges = 0;
        ahb_edges  = 0;
        faults     = 0;
        checked    = 0;
        core_armed = 1'b0;
        ahb_armed  = 1'b0;
    end

    // Core outputs
    always @(posedge tb.core_clk) begin
        if (!tb.core_rst_n) begin
            core_edges = 0;
            core_armed = 1'b1;
        end else if (core_armed) begin
            core_edges = core_edges + 1;
        end
        if (core_armed && core_edges > 2) begin
            checked = checked + 1;
            if (^{tb.dut.out_valid, tb.dut.out_sos, tb.dut.out_erase} === 1'bx) begin
                faults = faults + 1;
                if (faults < 10)
                    $display("FOURSTATE unknown core control output at %0t ns: valid %b sos %b erase %b",
                             $time, tb.dut.out_valid, tb.dut.out_sos, tb.dut.out_erase);
            end
            if (tb.dut.out_valid === 1'b1 && ^{tb.dut.out_dtu} === 1'bx) begin
                faults = faults + 1;
                if (faults < 10)
                    $display("FOURSTATE unknown out_dtu with out_valid at %0t ns", $time);
            end
        end
    end

    // AHB outputs
    always @(posedge tb.ahb_clk) begin
        if (!tb.ahb_rst_n) begin
            ahb_edges = 0;
            ahb_armed = 1'b1;
        end else if (ahb_armed) begin
            ahb_edges = ahb_edges + 1;
        end
        if (ahb_armed && ahb_edges > 0) begin
            checked = checked + 1;
            if (^{tb.dut.ahb_hreadyout, tb.dut.ahb_hresp, tb.dut.ahb_irq} === 1'bx) begin
                faults = faults + 1;
                if (faults < 10)
                    $display("FOURSTATE unknown AHB control output at %0t ns: hreadyout %b hresp %b irq %b",
                             $time, tb.dut.ahb_hreadyout, tb.dut.ahb_hresp, tb.dut.ahb_irq);
            end
        end
    end

    // The testbench ends the run; this reports on its way out
    final begin
        if (checked == 0)
            $display("FOURSTATE FAIL: no cycle after reset was checked");
        else if (faults != 0)
            $display("FOURSTATE FAIL: %0d unknown control outputs in %0d checked edges", faults, checked);
        else
            $display("FOURSTATE PASS: %0d checked edges", checked);
    end

endmodule
