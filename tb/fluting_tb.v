// ============================================================================
// fluting_tb.v  Self-checking top-level testbench of Fluting-INC
// ============================================================================

`timescale 1ns/1ps

module fluting_tb;

    // ------------------------------------------------------------------------
    // Sizes and codes shared with tests/generate_cases.py
    // ------------------------------------------------------------------------

    localparam OPS_SIZE        = 8192;
    localparam IN_SIZE         = 65536;
    localparam OUT_SIZE        = 65536;
    localparam ACCESS_TIMEOUT  = 4000;
    localparam LATENCY_LIMIT   = 52;
    localparam MESSAGE_LIMIT   = 40;

    localparam OP_END          = 0;
    localparam OP_WRITE        = 1;
    localparam OP_READ         = 2;
    localparam OP_WRITE_ERROR  = 3;
    localparam OP_READ_ERROR   = 4;
    localparam OP_READ_EITHER  = 5;
    localparam OP_POLL         = 6;
    localparam OP_SYNC         = 7;
    localparam OP_CORE_RESET   = 8;
    localparam OP_AHB_RESET    = 9;
    localparam OP_IRQ          = 10;
    localparam OP_MARK         = 11;
    localparam OP_CONFIG       = 12;

    localparam RESET_CORE      = 1;
    localparam RESET_AHB       = 2;
    localparam AFTER_PREVIOUS  = 32'hFFFF_FFFF;

    localparam LINE_HEADER     = 1;
    localparam LINE_BEAT       = 2;
    localparam LINE_IDLE       = 3;

    localparam OUT_HEADER      = 1;
    localparam OUT_BEAT        = 2;

    localparam RESULT_OKAY     = 0;
    localparam RESULT_ERROR    = 1;
    localparam RESULT_ABORTED  = 2;
    localparam RESULT_TIMEOUT  = 3;
    localparam RESULT_PROTOCOL = 4;
    localparam RESULT_EARLY    = 5;

    // ------------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------------

    reg         core_clk;
    reg         core_rst_n;
    reg         in_valid;
    reg         in_sos;
    reg  [6:0]  in_dtu;
    reg  [11:0] in_tone0_i;
    reg  [11:0] in_tone0_q;
    reg  [11:0] in_tone1_i;
    reg  [11:0] in_tone1_q;
    wire        out_valid;
    wire        out_sos;
    wire        out_erase;
    wire [6:0]  out_dtu;
    wire [11:0] out_tone0_i;
    wire [11:0] out_tone0_q;
    wire [11:0] out_tone1_i;
    wire [11:0] out_tone1_q;
    reg         ahb_clk;
    reg         ahb_rst_n;
    reg         ahb_hsel;
    reg  [13:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [31:0] ahb_hwdata;
    wire        ahb_hready;
    wire        ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire        ahb_hresp;
    wire        ahb_irq;
    wire [7:0]  scan_out;

    // Single slave, so the bus ready is its own
    assign ahb_hready = ahb_hreadyout;

    fluting dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .in_valid      (in_valid),
        .in_sos        (in_sos),
        .in_dtu        (in_dtu),
        .in_tone0_i    (in_tone0_i),
        .in_tone0_q    (in_tone0_q),
        .in_tone1_i    (in_tone1_i),
        .in_tone1_q    (in_tone1_q),
        .out_valid     (out_valid),
        .out_sos       (out_sos),
        .out_erase     (out_erase),
        .out_dtu       (out_dtu),
        .out_tone0_i   (out_tone0_i),
        .out_tone0_q   (out_tone0_q),
        .out_tone1_i   (out_tone1_i),
        .out_tone1_q   (out_tone1_q),
        .ahb_clk       (ahb_clk),
        .ahb_rst_n     (ahb_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real core_period;
    integer core_cycle;

    initial begin
        core_period = 13.333;
        if ($value$plusargs("period_ns=%f", core_period))
            $display("core_clk period %0.3f ns", core_period);
        core_clk = 1'b0;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // Offset so that the two clocks never share an edge at start
    initial begin
        ahb_clk = 1'b0;
        #3.1;
        forever #10.0 ahb_clk = ~ahb_clk;
    end

    initial core_cycle = 0;
    always @(posedge core_clk) core_cycle = core_cycle + 1;

    // ------------------------------------------------------------------------
    // Scenario files
    // ------------------------------------------------------------------------

    reg [287:0] ops      [0:OPS_SIZE-1];
    reg [79:0]  stream   [0:IN_SIZE-1];
    reg [63:0]  expected [0:OUT_SIZE-1];
    reg [8*64-1:0]  test_name;
    reg [8*160-1:0] file_name;
    integer fill;

    integer base;
    reg     based;
    integer pre_limit;
    integer post_limit;
    reg     tones_figure;

    initial begin
        based = 1'b0;
        base = 0;
        pre_limit = 3000000;
        post_limit = 3000000;
        tones_figure = 1'b0;
        for (fill = 0; fill < OPS_SIZE; fill = fill + 1)
            ops[fill] = 288'd0;
        for (fill = 0; fill < IN_SIZE; fill = fill + 1)
            stream[fill] = 80'd0;
        for (fill = 0; fill < OUT_SIZE; fill = fill + 1)
            expected[fill] = 64'd0;
        test_name = "workload";
        if (!$value$plusargs("test=%s", test_name))
            $display("no +test given, running workload");
        $sformat(file_name, "tests/cases/%0s.ops.hex", test_name);
        $readmemh(file_name, ops);
        $sformat(file_name, "tests/cases/%0s.in.hex", test_name);
        $readmemh(file_name, stream);
        $sformat(file_name, "tests/cases/%0s.out.hex", test_name);
        $readmemh(file_name, expected);
    end

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    event   core_reset_event;
    integer core_reset_length = 8;
    integer core_resets;

    initial begin
        core_resets = 0;
        core_rst_n = 1'b0;
        @(negedge core_clk);
        while (core_cycle < 9)
            @(negedge core_clk);
        core_rst_n = 1'b1;
        forever begin
            @(core_reset_event);
            core_rst_n = 1'b0;
            core_resets = core_resets + 1;
            repeat (core_reset_length) @(negedge core_clk);
            core_rst_n = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Tone input
    // ------------------------------------------------------------------------

    integer in_pointer;
    integer in_start;
    integer in_next;
    integer in_when;
    integer in_errors;
    reg     in_done;
    reg [79:0] in_line;

    initial begin
        in_pointer = 0;
        in_start = 0;
        in_errors = 0;
        in_done = 1'b0;
        in_valid = 1'b0;
        in_sos = 1'b0;
        in_dtu = 7'd0;
        in_tone0_i = 12'd0;
        in_tone0_q = 12'd0;
        in_tone1_i = 12'd0;
        in_tone1_q = 12'd0;
    end

    always @(negedge core_clk) begin
        in_valid <= 1'b0;
        in_sos <= 1'b0;
        in_dtu <= 7'd0;
        {in_tone1_q, in_tone1_i, in_tone0_q, in_tone0_i} <= 48'd0;
        if (based && !in_done) begin
            in_next = core_cycle + 1 - base;
            while (stream[in_pointer][79:76] == LINE_HEADER) begin
                in_start = stream[in_pointer][31:0];
                in_pointer = in_pointer + 1;
            end
            in_line = stream[in_pointer];
            in_when = in_start + {16'd0, in_line[71:56]};
            if (in_line[79:76] != LINE_BEAT && in_line[79:76] != LINE_IDLE) begin
                in_done = 1'b1;
            end else if (in_when == in_next) begin
                in_valid <= (in_line[79:76] == LINE_BEAT);
                in_sos <= in_line[72];
                in_dtu <= in_line[54:48];
                {in_tone1_q, in_tone1_i, in_tone0_q, in_tone0_i} <= in_line[47:0];
                in_pointer = in_pointer + 1;
            end else if (in_when < in_next) begin
                if (in_errors < MESSAGE_LIMIT)
                    $display("ERROR input line %0d for cycle %0d missed", in_pointer, in_when);
                in_errors = in_errors + 1;
                in_pointer = in_pointer + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output checker
    // ------------------------------------------------------------------------

    integer out_pointer;
    integer out_beat;
    integer out_first;
    integer out_symbols;
    integer out_cut;
    integer out_errors;
    integer out_gaps;
    integer latency;
    integer latency_max;
    integer relative;
    real    tones_per_cycle;
    real    tones_min;
    reg     out_busy;
    reg [63:0] out_head;
    reg [63:0] out_line;
    reg [47:0] out_tones;

    initial begin
        out_pointer = 0;
        out_beat = 0;
        out_first = 0;
        out_symbols = 0;
        out_cut = 0;
        out_errors = 0;
        out_gaps = 0;
        latency_max = -1;
        tones_min = 1.0e9;
        out_busy = 1'b0;
        out_head = 64'd0;
    end

    // Outputs are sampled at the falling edge, half a cycle after the rising
    // edge that drives them, which holds for RTL and zero-delay netlists alike.
    always @(negedge core_clk) begin
        relative = core_cycle - base;
        out_tones = {out_tone1_q, out_tone1_i, out_tone0_q, out_tone0_i};

        // a core reset ends the symbol being sent
        if (core_cycle > 2 && core_rst_n !== 1'b1 && out_busy) begin
            if (out_head[57]) begin
                out_busy = 1'b0;
                out_cut = out_cut + 1;
                out_pointer = out_pointer + 1 + 1024;
                $display("core reset at cycle %0d ends output symbol %0d after %0d beats",
                         relative, out_symbols + out_cut - 1, out_beat);
            end else begin
                if (out_errors < MESSAGE_LIMIT)
                    $display("ERROR core reset at cycle %0d during output symbol %0d", relative, out_symbols);
                out_errors = out_errors + 1;
                out_busy = 1'b0;
                out_pointer = out_pointer + 1 + 1024;
            end
        end

        if (core_cycle > 2 && out_valid !== 1'b1) begin
            if (out_valid !== 1'b0 || out_sos !== 1'b0 || out_erase !== 1'b0 || out_dtu !== 7'd0
                    || out_tones !== 48'd0) begin
                if (out_errors < MESSAGE_LIMIT)
                    $display("ERROR cycle %0d: outputs not zero with out_valid low (valid %b sos %b erase %b dtu %h tones %h)",
                             relative, out_valid, out_sos, out_erase, out_dtu, out_tones);
                out_errors = out_errors + 1;
            end
            if (out_busy && core_rst_n === 1'b1) begin
                if (out_gaps == 0 && out_errors < MESSAGE_LIMIT)
                    $display("ERROR cycle %0d: out_valid low inside output symbol %0d at beat %0d",
                             relative, out_symbols, out_beat);
                out_gaps = out_gaps + 1;
                out_errors = out_errors + 1;
            end
        end else if (core_cycle > 2) begin
            if (!out_busy) begin
                out_head = expected[out_pointer];
                if (out_head[63:60] != OUT_HEADER) begin
                    if (out_errors < MESSAGE_LIMIT)
                        $display("ERROR cycle %0d: output beat with no symbol expected", relative);
                    out_errors = out_errors + 1;
                end else begin
                    if (out_sos !== 1'b1) begin
                        if (out_errors < MESSAGE_LIMIT)
                            $display("ERROR cycle %0d: first beat of output symbol %0d without out_sos",
                                     relative, out_symbols + out_cut);
                        out_errors = out_errors + 1;
                    end
                    latency = relative - out_head[31:0];
                    if (latency > latency_max)
                        latency_max = latency;
                    if (latency < 1 || latency > LATENCY_LIMIT) begin
                        if (out_errors < MESSAGE_LIMIT)
                            $display("ERROR output symbol %0d: latency %0d cycles", out_symbols + out_cut, latency);
                        out_errors = out_errors + 1;
                    end
                    out_busy = 1'b1;
                    out_beat = 0;
                    out_first = relative;
                end
            end else if (out_sos !== 1'b0) begin
                if (out_errors < MESSAGE_LIMIT)
                    $display("ERROR cycle %0d: out_sos on beat %0d", relative, out_beat);
                out_errors = out_errors + 1;
            end
            if (out_busy) begin
                out_line = expected[out_pointer + 1 + out_beat];
                if (out_line[63:60] != OUT_BEAT || out_tones !== out_line[47:0] || out_erase !== out_head[56]
                        || out_dtu !== out_head[54:48]) begin
                    if (out_errors < MESSAGE_LIMIT)
                        $display("ERROR symbol %0d beat %0d cycle %0d: got tones %h erase %b dtu %h, expected %h %b %h",
                                 out_symbols + out_cut, out_beat, relative, out_tones, out_erase, out_dtu,
                                 out_line[47:0], out_head[56], out_head[54:48]);
                    out_errors = out_errors + 1;
                end
                out_beat = out_beat + 1;
                if (out_beat == 1024) begin
                    tones_per_cycle = 2048.0 / (relative - out_first + 1);
                    if (tones_per_cycle < tones_min)
                        tones_min = tones_per_cycle;
                    out_busy = 1'b0;
                    out_symbols = out_symbols + 1;
                    out_pointer = out_pointer + 1 + 1024;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    // The master drives and samples at the falling edge of ahb_clk. An address
    // phase is taken by the rising edge that follows it.
    integer ahb_waits;
    integer ahb_phase;
    reg     ahb_done;

    task ahb_transfer;
        input         write;
        input  [13:0] address;
        input  [2:0]  size;
        input  [31:0] wdata;
        input  integer reset_kind;
        input  integer reset_delay;
        input  integer reset_length;
        output [2:0]  result;
        output [31:0] rdata;
        begin
            result = RESULT_TIMEOUT;
            rdata = 32'd0;
            ahb_waits = 0;
            ahb_phase = 0;
            ahb_done = 1'b0;

            // bus must be ready before an address phase
            while (ahb_hreadyout !== 1'b1 && ahb_phase < ACCESS_TIMEOUT) begin
                @(negedge ahb_clk);
                ahb_phase = ahb_phase + 1;
            end
            if (ahb_hreadyout !== 1'b1)
                ahb_done = 1'b1;

            // address phase
            if (!ahb_done) begin
                ahb_hsel = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr = address;
                ahb_hwrite = write;
                ahb_hsize = size;
                @(negedge ahb_clk);
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwrite = 1'b0;
                ahb_hwdata = write ? wdata : 32'd0;
                ahb_phase = 0;
            end

            // data phase
            while (!ahb_done) begin
                if (reset_kind == RESET_CORE && ahb_phase == reset_delay) begin
                    core_reset_length = reset_length;
                    -> core_reset_event;
                end
                if (reset_kind == RESET_AHB && ahb_phase == reset_delay) begin
                    ahb_rst_n = 1'b0;
                    repeat (reset_length) @(negedge ahb_clk);
                    ahb_rst_n = 1'b1;
                    result = RESULT_ABORTED;
                    ahb_done = 1'b1;
                end else if (ahb_hresp === 1'b1) begin
                    if (ahb_hreadyout !== 1'b0) begin
                        result = RESULT_PROTOCOL;
                    end else begin
                        @(negedge ahb_clk);
                        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
                            result = RESULT_ERROR;
                        else
                            result = RESULT_PROTOCOL;
                    end
                    ahb_done = 1'b1;
                end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
                    rdata = ahb_hrdata;
                    result = RESULT_OKAY;
                    ahb_done = 1'b1;
                end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
                    ahb_waits = ahb_waits + 1;
                    if (ahb_waits > ACCESS_TIMEOUT) begin
                        result = RESULT_TIMEOUT;
                        ahb_done = 1'b1;
                    end else begin
                        @(negedge ahb_clk);
                        ahb_phase = ahb_phase + 1;
                    end
                end else begin
                    result = RESULT_PROTOCOL;
                    ahb_done = 1'b1;
                end
            end

            // the planned reset never came inside the access
            if (reset_kind != 0 && result != RESULT_ABORTED && ahb_phase < reset_delay)
                result = RESULT_EARLY;
        end
    endtask

    // ------------------------------------------------------------------------
    // Operation sequencer
    // ------------------------------------------------------------------------

    integer     op_index;
    integer     reset_kind;
    integer     reset_delay;
    integer     reset_length;
    reg         flag_no_wait;
    reg         flag_after_core_reset;
    reg         flag_exact;
    reg         flag_min_wait;
    integer     release_cycle;
    integer     deadline_cycle;
    integer     now;
    integer     seq_errors;
    integer     polls;
    integer     finish_wait;
    reg [287:0] op;
    reg [7:0]   op_kind;
    reg [2:0]   op_size;
    reg [3:0]   op_flags;
    reg [15:0]  op_maxwait;
    reg [31:0]  op_release;
    reg [31:0]  op_deadline;
    reg [31:0]  op_address;
    reg [31:0]  op_data;
    reg [31:0]  op_mask;
    reg [31:0]  op_alt;
    reg [31:0]  op_reset;
    reg [2:0]   result;
    reg [31:0]  rdata;
    reg         immediate;
    reg         running;
    reg         write_kind;
    reg         good;

    task report_access;
        begin
            if (seq_errors < MESSAGE_LIMIT)
                $display("ERROR op %0d (kind %0d, address %h) at cycle %0d: result %0d, read %h, expected %h mask %h alt %h, %0d wait states",
                         op_index, op_kind, op_address[13:0], core_cycle - base, result, rdata, op_data,
                         op_mask, op_alt, ahb_waits);
            seq_errors = seq_errors + 1;
        end
    endtask

    initial begin
        seq_errors = 0;
        immediate = 1'b0;
        running = 1'b1;
        ahb_rst_n = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 14'd0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd0;
        ahb_hwdata = 32'd0;

        // configuration line first
        #1;
        if (ops[0][263:256] != OP_CONFIG) begin
            $display("ERROR no scenario for test %0s in tests/cases", test_name);
            seq_errors = seq_errors + 1;
            running = 1'b0;
        end else begin
            post_limit = ops[0][159:128];
            pre_limit = ops[0][127:96];
            tones_figure = ops[0][64];
        end

        // resets released
        repeat (5) @(negedge ahb_clk);
        ahb_rst_n = 1'b1;
        while (core_rst_n !== 1'b1 || core_cycle < 16)
            @(negedge core_clk);

        op_index = 1;
        while (running) begin
            op = ops[op_index];
            op_kind     = op[263:256];
            op_size     = op[266:264];
            op_flags    = op[271:268];
            op_maxwait  = op[287:272];
            op_release  = op[255:224];
            op_deadline = op[223:192];
            op_address  = op[191:160];
            op_data     = op[159:128];
            op_mask     = op[127:96];
            op_alt      = op[95:64];
            op_reset    = op[63:32];
            release_cycle  = op_release;
            deadline_cycle = op_deadline;
            reset_kind     = {24'd0, op_reset[7:0]};
            reset_delay    = {24'd0, op_reset[15:8]};
            reset_length   = {16'd0, op_reset[31:16]};
            flag_no_wait          = op_flags[0];
            flag_after_core_reset = op_flags[1];
            flag_exact            = op_flags[2];
            flag_min_wait         = op_flags[3];

            // release
            if (op_kind == OP_CORE_RESET) begin
                now = core_cycle - base;
                while (now < release_cycle - 1) begin
                    @(negedge core_clk);
                    now = core_cycle - base;
                end
                if (now != release_cycle - 1 && flag_exact) begin
                    $display("ERROR op %0d: core reset due at cycle %0d, sequencer reached it at %0d",
                             op_index, release_cycle, now + 1);
                    seq_errors = seq_errors + 1;
                end
            end else if (op_kind != OP_END && op_kind != OP_SYNC && op_kind != OP_CONFIG) begin
                if (!immediate)
                    @(negedge ahb_clk);
                if (op_release != AFTER_PREVIOUS) begin
                    now = core_cycle - base;
                    while (now < release_cycle) begin
                        @(negedge ahb_clk);
                        now = core_cycle - base;
                    end
                end
                if (flag_after_core_reset)
                    while (core_rst_n !== 1'b1)
                        @(negedge ahb_clk);
            end
            immediate = 1'b0;

            case (op_kind)
                OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR, OP_READ_EITHER: begin
                    write_kind = (op_kind == OP_WRITE || op_kind == OP_WRITE_ERROR);
                    ahb_transfer(write_kind, op_address[13:0], op_size, op_data,
                                 reset_kind, reset_delay, reset_length, result, rdata);
                    if (reset_kind == RESET_AHB) begin
                        good = (result == RESULT_ABORTED);
                        immediate = 1'b1;
                    end else if (op_kind == OP_WRITE_ERROR || op_kind == OP_READ_ERROR) begin
                        good = (result == RESULT_ERROR);
                    end else if (op_kind == OP_READ) begin
                        good = (result == RESULT_OKAY) && ((rdata & op_mask) === (op_data & op_mask));
                    end else if (op_kind == OP_READ_EITHER) begin
                        good = (result == RESULT_OKAY) && ((rdata & op_mask) === (op_data & op_mask)
                                                           || (rdata & op_mask) === (op_alt & op_mask));
                    end else begin
                        good = (result == RESULT_OKAY);
                    end
                    // With flag bit 3, alt holds the fewest wait states allowed. An access
                    // that must wait out a core reset is checked from both sides this way.
                    if (!good || ahb_waits > op_maxwait || (flag_min_wait && ahb_waits < op_alt))
                        report_access;
                end

                OP_POLL: begin
                    polls = 0;
                    good = 1'b0;
                    while (!good && polls < op_alt) begin
                        ahb_transfer(1'b0, op_address[13:0], 3'd2, 32'd0, 0, 0, 0, result, rdata);
                        if (result != RESULT_OKAY || ahb_waits > op_maxwait)
                            polls = op_alt;
                        else if ((rdata & op_mask) === (op_data & op_mask))
                            good = 1'b1;
                        else
                            @(negedge ahb_clk);
                        polls = polls + 1;
                    end
                    if (!good)
                        report_access;
                end

                OP_SYNC: begin
                    base = core_cycle + 8;
                    based = 1'b1;
                end

                OP_CORE_RESET: begin
                    core_reset_length = reset_length;
                    -> core_reset_event;
                    if (!flag_no_wait) begin
                        @(negedge core_clk);
                        while (core_rst_n !== 1'b1)
                            @(negedge core_clk);
                    end
                end

                OP_AHB_RESET: begin
                    ahb_rst_n = 1'b0;
                    repeat (reset_length) @(negedge ahb_clk);
                    ahb_rst_n = 1'b1;
                    immediate = 1'b1;
                end

                OP_IRQ: begin
                    if (ahb_irq !== op_data[0]) begin
                        $display("ERROR op %0d at cycle %0d: ahb_irq %b, expected %b",
                                 op_index, core_cycle - base, ahb_irq, op_data[0]);
                        seq_errors = seq_errors + 1;
                    end
                end

                OP_MARK: begin
                    case (op_data)
                        1: $display("FIGURE load_from_ns %0.1f", $realtime);
                        2: $display("FIGURE load_to_ns %0.1f", $realtime);
                        3: $display("FIGURE idle_from_ns %0.1f", $realtime);
                        default: $display("FIGURE idle_to_ns %0.1f", $realtime);
                    endcase
                end

                OP_CONFIG: begin
                end

                default: begin
                    running = 1'b0;
                end
            endcase

            now = core_cycle - base;
            if (op_deadline != 0 && now > deadline_cycle) begin
                $display("ERROR op %0d (kind %0d, address %h) finished at cycle %0d, after its deadline %0d",
                         op_index, op_kind, op_address[13:0], now, deadline_cycle);
                seq_errors = seq_errors + 1;
            end
            op_index = op_index + 1;
            if (op_index >= OPS_SIZE)
                running = 1'b0;
        end

        // every expected output seen
        finish_wait = 0;
        while ((!in_done || out_busy || expected[out_pointer][63:60] == OUT_HEADER) && finish_wait < 4000) begin
            @(negedge core_clk);
            finish_wait = finish_wait + 1;
        end
        if (out_busy || expected[out_pointer][63:60] == OUT_HEADER) begin
            $display("ERROR %0d output symbols seen, %0d cut by reset, more were expected", out_symbols, out_cut);
            seq_errors = seq_errors + 1;
        end
        if (!in_done) begin
            $display("ERROR input schedule not finished");
            seq_errors = seq_errors + 1;
        end
        finish_run;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
        if ((!based && core_cycle > pre_limit) || (based && core_cycle - base > post_limit)) begin
            $display("ERROR watchdog at cycle %0d, op %0d", core_cycle, op_index);
            seq_errors = seq_errors + 1;
            finish_run;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    integer errors;

    task finish_run;
        begin
            errors = seq_errors + in_errors + out_errors;
            $display("test %0s: %0d output symbols checked, %0d cut by reset, %0d core resets, %0d errors",
                     test_name, out_symbols, out_cut, core_resets, errors);
            if (latency_max >= 0)
                $display("FIGURE latency_cycles %0d", latency_max);
            if (tones_figure && out_symbols > 0)
                $display("FIGURE tones_per_cycle %0.3f", tones_min);
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL");
                $error("%0d errors in test %0s", errors, test_name);
            end
            $finish;
        end
    endtask

endmodule
