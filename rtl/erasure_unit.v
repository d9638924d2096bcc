// ============================================================================
// erasure_unit.v  Erasure decision, run limit and erasure log
// ============================================================================

module erasure_unit (
    // The ungated clock is not used. Every flop here moves only while the
    // stats gate is open, and the enable is built from gclk flops and inputs.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        clk,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        gclk,
    input  wire        rst_n,

    // Symbol and results
    input  wire        sym_close,
    input  wire [6:0]  desc_dtu,
    input  wire        desc_incomplete,
    input  wire        fit_done,
    input  wire [31:0] resid_sum,
    input  wire        pe_valid,
    input  wire [31:0] pe,

    // Statistics and configuration
    input  wire        stat_ready,
    input  wire [31:0] stat_mean,
    input  wire [31:0] stat_mad,
    input  wire [7:0]  cfg_k_pilot,
    input  wire [7:0]  cfg_k_resid,
    input  wire [31:0] cfg_abs_pilot,
    input  wire [31:0] cfg_abs_resid,
    input  wire [7:0]  cfg_run_limit,
    input  wire        cfg_stats_restart,

    // Decision
    output reg         decision_valid,
    output reg         decision_erase,
    output reg         stats_push,
    output reg         stats_restart,

    // Log and counters
    output wire        log_en,
    output wire [9:0]  log_addr,
    output reg  [7:0]  log_data,
    output reg  [15:0] symbol_count,
    output reg  [15:0] erased_count,
    output reg         run_limit_hit,
    output reg  [31:0] last_pe,
    output reg  [31:0] last_resid,

    output wire        clock_en
);

    // ------------------------------------------------------------------------
    // Symbol capture
    // ------------------------------------------------------------------------

    reg         symbol_open;
    reg         have_fit;
    reg         have_pe;
    reg         incomplete;
    reg  [6:0]  dtu;
    reg  [31:0] resid_hold;
    reg  [31:0] pe_hold;
    wire        decide;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_open <= 1'b0;
            have_fit    <= 1'b0;
            have_pe     <= 1'b0;
        end else begin
            symbol_open <= !decide && (symbol_open || sym_close);
            have_fit    <= !decide && (have_fit || fit_done);
            have_pe     <= !decide && (have_pe || pe_valid);
        end
    end

    always @(posedge gclk) begin
        if (sym_close) begin
            incomplete <= desc_incomplete;
            dtu        <= desc_dtu;
        end

        if (fit_done)
            resid_hold <= resid_sum;

        if (pe_valid)
            pe_hold <= pe;
    end

    // ------------------------------------------------------------------------
    // Thresholds
    // ------------------------------------------------------------------------

    // Thresholds are built bit-serially in the ten cycles after sym_close,
    // before fit_done can come. The statistics last moved with the previous
    // symbol's decision, so they are stable by then.
    reg  [3:0]  threshold_step;
    reg  [39:0] pilot_acc;
    reg  [39:0] resid_acc;

    wire        multiply_step   = threshold_step[3];
    wire        mean_step       = (threshold_step == 4'd7);
    wire        limit_step      = (threshold_step == 4'd6);
    wire        threshold_ready = (threshold_step == 4'd0);

    // Shift-add multiply, LSB of K first, then the mean, on one adder
    wire [31:0] pilot_x     = multiply_step ? pilot_acc[39:8] : pilot_acc[34:3];
    wire [31:0] resid_x     = multiply_step ? resid_acc[39:8] : resid_acc[34:3];
    wire [31:0] pilot_y     = multiply_step ? (pilot_acc[0] ? stat_mad : 32'd0) : stat_mean;
    wire [31:0] resid_y     = multiply_step ? (resid_acc[0] ? stat_mad : 32'd0) : stat_mean;
    wire [32:0] pilot_total = {1'b0, pilot_x} + {1'b0, pilot_y};
    wire [32:0] resid_total = {1'b0, resid_x} + {1'b0, resid_y};

    // Bits [39:35] and the carry at bit 32 are the part above 32 bits
    wire        pilot_high  = (pilot_acc[39:35] != 5'd0) || pilot_acc[32];
    wire        resid_high  = (resid_acc[39:35] != 5'd0) || resid_acc[32];
    wire [31:0] pilot_limit = pilot_high ? 32'hFFFF_FFFF : pilot_acc[31:0];
    wire [31:0] resid_limit = resid_high ? 32'hFFFF_FFFF : resid_acc[31:0];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_step <= 4'd0;
        end else begin
            if (sym_close)
                threshold_step <= 4'd15;
            else if (multiply_step || mean_step)
                threshold_step <= threshold_step - 4'd1;
            else if (limit_step)
                threshold_step <= 4'd0;
        end
    end

    always @(posedge gclk) begin
        if (sym_close) begin
            pilot_acc <= {32'd0, cfg_k_pilot};
            resid_acc <= {32'd0, cfg_k_resid};
        end else if (multiply_step) begin
            pilot_acc <= {pilot_total, pilot_acc[7:1]};
            resid_acc <= {resid_total, resid_acc[7:1]};
        end else if (mean_step) begin
            pilot_acc <= {pilot_acc[39:35], 2'b00, pilot_total};
            resid_acc <= {resid_acc[39:35], 2'b00, resid_total};
        end else if (limit_step) begin
            pilot_acc <= {8'd0, stat_ready ? pilot_limit : cfg_abs_pilot};
            resid_acc <= {8'd0, stat_ready ? resid_limit : cfg_abs_resid};
        end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    wire [31:0] pe_value    = pe_valid ? pe : pe_hold;
    wire [31:0] resid_value = fit_done ? resid_sum : resid_hold;
    wire        pilot_over  = pe_value > pilot_acc[31:0];
    wire        resid_over  = resid_value > resid_acc[31:0];
    wire        erase       = incomplete || pilot_over || resid_over;

    reg  [7:0]  run_count;
    wire        run_passed = erase && (run_count >= cfg_run_limit);

    assign decide = symbol_open && threshold_ready && (have_fit || fit_done) && (have_pe || pe_valid);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_erase <= 1'b0;
            stats_push     <= 1'b0;
            stats_restart  <= 1'b0;
            run_limit_hit  <= 1'b0;
            run_count      <= 8'd0;
        end else begin
            decision_valid <= decide;
            stats_push     <= decide && !erase;
            stats_restart  <= cfg_stats_restart || (decide && run_passed);
            run_limit_hit  <= decide && run_passed;

            if (decide) begin
                decision_erase <= erase;
                if (!erase || run_passed)
                    run_count <= 8'd0;
                else
                    run_count <= run_count + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Log and counters
    // ------------------------------------------------------------------------

    always @(posedge gclk) begin
        if (decide)
            log_data <= {erase, dtu};
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= 16'd0;
            erased_count <= 16'd0;
            last_pe      <= 32'd0;
            last_resid   <= 32'd0;
        end else begin
            if (decide) begin
                last_pe    <= pe_value;
                last_resid <= resid_value;
            end

            if (decision_valid) begin
                symbol_count <= symbol_count + 16'd1;
                erased_count <= erased_count + {15'd0, decision_erase};
            end
        end
    end

    assign log_en   = decision_valid;
    assign log_addr = symbol_count[9:0];

    // ------------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------------

    assign clock_en = sym_close
                   || fit_done
                   || pe_valid
                   || cfg_stats_restart
                   || symbol_open
                   || decision_valid
                   || stats_restart;

endmodule
