// ============================================================================
// power_window.v  Workload run dumping activity over the frame windows
// ============================================================================

`timescale 1ns/1ps

module power_window;

    fluting_tb tb ();

    real load_from;
    real load_to;
    real idle_from;
    real idle_to;
    reg [8*256-1:0] dump_name;

    initial begin
        if (!$value$plusargs("load_from_ns=%f", load_from) || !$value$plusargs("load_to_ns=%f", load_to)
                || !$value$plusargs("idle_from_ns=%f", idle_from) || !$value$plusargs("idle_to_ns=%f", idle_to)
                || !$value$plusargs("vcd=%s", dump_name)) begin
            $display("WINDOW ERROR plusargs missing");
            $finish;
        end
        if (!(load_from < load_to && load_to <= idle_from && idle_from < idle_to)) begin
            $display("WINDOW ERROR windows out of order");
            $finish;
        end
        $dumpfile(dump_name);

        // Two levels reach the pins of every cell, which the timer matches
        // by name. The nets of the flat netlist alone would annotate only
        // the ports. The dump stops between the windows and restarts with
        // a full set of values, where the file is cut in two afterwards.
        #(load_from);
        $dumpvars(2, tb.dut);
        $display("WINDOW load from %0.1f", $realtime);
        #(load_to - load_from);
        $dumpoff;
        $display("WINDOW load to %0.1f", $realtime);
        #(idle_from - load_to);
        $dumpon;
        $display("WINDOW idle from %0.1f", $realtime);
        #(idle_to - idle_from);
        $dumpoff;
        $display("WINDOW idle to %0.1f", $realtime);
    end

endmodule
