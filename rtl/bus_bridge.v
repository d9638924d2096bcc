// ============================================================================
// bus_bridge.v  Toggle handshake between AHB and core clocks
// ============================================================================

module bus_bridge (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        core_rst_sync_n,
    input  wire        ahb_clk,
    input  wire        ahb_rst_n,
    input  wire        test_mode,

    // AHB side
    input  wire        ahb_req,
    input  wire        ahb_write,
    input  wire [11:0] ahb_addr,
    input  wire [31:0] ahb_wdata,
    output wire        ahb_ack,
    output wire [31:0] ahb_rdata,
    output wire        ahb_error,
    output wire        ahb_core_ready,
    output wire        ahb_core_down,

    // Core side
    output reg         bus_req,
    output reg         bus_write,
    output reg  [11:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire        bus_error,

    // Interrupt
    input  wire        irq_core,
    output wire        irq_ahb
);

    // Both toggles reset to 1 while every synchronizer resets to 0, so a
    // half can only arm on a value that really came from the other half.
    reg        request_toggle;
    reg        answer_toggle;

    // ========================================================================
    // AHB half
    // ========================================================================

    wire       answer_sync;
    wire       core_reset_ahb_n;
    wire       core_up_ahb;
    reg        answer_seen;
    reg        ahb_armed;
    reg        ahb_waiting;
    reg  [2:0] ahb_settle;
    reg        request_write;
    reg [11:0] request_addr;
    reg [31:0] request_wdata;
    wire       ahb_send;

    sync_2ff u_answer_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (answer_toggle),
        .q     (answer_sync)
    );

    reset_sync u_core_reset_ahb (
        .clk       (ahb_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_ahb_n)
    );

    sync_2ff u_core_up_ahb (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (core_reset_ahb_n),
        .q     (core_up_ahb)
    );

    // The answer toggle takes one stage more than the core reset view, so
    // a toggle forced by a core reset is never taken for an answer.
    always @(posedge ahb_clk or negedge ahb_rst_n) begin
        if (!ahb_rst_n)
            answer_seen <= 1'b0;
        else
            answer_seen <= answer_sync;
    end

    // Settling time after an AHB reset. The core half may still finish an
    // old access and clear itself up to about 60 ns after the reset, so
    // arming waits 8 cycles to keep that answer out.
    always @(posedge ahb_clk or negedge ahb_rst_n) begin
        if (!ahb_rst_n)
            ahb_settle <= 3'd0;
        else if (ahb_settle != 3'd7)
            ahb_settle <= ahb_settle + 3'd1;
    end

    assign ahb_send = ahb_req && ahb_armed && core_up_ahb && !ahb_waiting;

    // Request toggle and arming
    always @(posedge ahb_clk or negedge ahb_rst_n) begin
        if (!ahb_rst_n) begin
            request_toggle <= 1'b1;
            ahb_armed      <= 1'b0;
            ahb_waiting    <= 1'b0;
        end else if (!core_up_ahb) begin
            request_toggle <= 1'b1;
            ahb_armed      <= 1'b0;
            ahb_waiting    <= 1'b0;
        end else if (!ahb_armed) begin
            ahb_armed <= answer_seen && (ahb_settle == 3'd7);
        end else if (ahb_send) begin
            request_toggle <= !request_toggle;
            ahb_waiting    <= 1'b1;
        end else if (ahb_ack) begin
            ahb_waiting <= 1'b0;
        end
    end

    // Request data, held until the answer
    always @(posedge ahb_clk) begin
        if (ahb_send) begin
            request_write <= ahb_write;
            request_addr  <= ahb_addr;
            request_wdata <= ahb_wdata;
        end
    end

    assign ahb_ack        = ahb_waiting && core_up_ahb && (answer_seen == request_toggle);
    assign ahb_core_ready = ahb_armed && core_up_ahb;
    assign ahb_core_down  = !core_up_ahb;

    // ========================================================================
    // Core half
    // ========================================================================

    wire       request_sync;
    wire       ahb_reset_core_n;
    wire       ahb_up_core;
    reg        request_seen;
    reg        core_armed;
    reg        core_busy;
    reg        core_live;
    reg [31:0] answer_rdata;
    reg        answer_error;
    wire       core_take;

    sync_2ff u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    reset_sync u_ahb_reset_core (
        .clk       (core_clk),
        .rst_in_n  (ahb_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ahb_reset_core_n)
    );

    sync_2ff u_ahb_up_core (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     (ahb_reset_core_n),
        .q     (ahb_up_core)
    );

    // One stage more than the AHB reset view, as on the AHB half
    always @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_sync;
    end

    assign core_take = core_armed && ahb_up_core && !core_busy && (request_seen != answer_toggle);

    // Answer toggle and arming. The busy flag follows the register file
    // alone, so a request is never issued while an older one still runs.
    always @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            answer_toggle <= 1'b1;
            core_armed    <= 1'b0;
            core_live     <= 1'b0;
        end else if (!ahb_up_core) begin
            answer_toggle <= 1'b1;
            core_armed    <= 1'b0;
            core_live     <= 1'b0;
        end else if (!core_armed) begin
            core_armed <= request_seen;
        end else if (core_take) begin
            core_live <= 1'b1;
        end else if (bus_ack && core_live) begin
            answer_toggle <= !answer_toggle;
            core_live     <= 1'b0;
        end
    end

    always @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            core_busy <= 1'b0;
            bus_req   <= 1'b0;
        end else begin
            bus_req <= core_take;
            if (core_take)
                core_busy <= 1'b1;
            else if (bus_ack)
                core_busy <= 1'b0;
        end
    end

    // Request capture
    always @(posedge core_clk) begin
        if (core_take) begin
            bus_write <= request_write;
            bus_addr  <= request_addr;
            bus_wdata <= request_wdata;
        end
    end

    // Answer capture. The held answer takes a clock only when the register
    // file answers a live request; both terms are registers. The request
    // capture above stays on the ungated clock as the receiving end of the
    // qualified crossing from the AHB half.
    wire answer_clk;

    clock_gate u_answer_gate (
        .clk       (core_clk),
        .enable    (bus_ack && core_live),
        .test_mode (test_mode),
        .gclk      (answer_clk)
    );

    always @(posedge answer_clk) begin
        answer_rdata <= bus_rdata;
        answer_error <= bus_error;
    end

    assign ahb_rdata = answer_rdata;
    assign ahb_error = answer_error;

    // ========================================================================
    // Interrupt
    // ========================================================================

    sync_2ff u_irq_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (irq_core),
        .q     (irq_ahb)
    );

endmodule
