// ============================================================================
// fluting.v  Impulse and narrowband RFI canceller, top level
// ============================================================================

module fluting #(
    parameter NOTCHES = 6
) (
    // Core clock and reset
    input  wire        core_clk,
    input  wire        core_rst_n,

    // Tone input
    input  wire        in_valid,
    input  wire        in_sos,
    input  wire [6:0]  in_dtu,
    input  wire [11:0] in_tone0_i,
    input  wire [11:0] in_tone0_q,
    input  wire [11:0] in_tone1_i,
    input  wire [11:0] in_tone1_q,

    // Tone output
    output wire        out_valid,
    output wire        out_sos,
    output wire        out_erase,
    output wire [6:0]  out_dtu,
    output wire [11:0] out_tone0_i,
    output wire [11:0] out_tone0_q,
    output wire [11:0] out_tone1_i,
    output wire [11:0] out_tone1_q,

    // AHB-Lite slave
    input  wire        ahb_clk,
    input  wire        ahb_rst_n,
    input  wire        ahb_hsel,
    input  wire [13:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hresp,
    output wire        ahb_irq,

    // Scan
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam NOTCH_BITS = NOTCHES * 32;

    // ------------------------------------------------------------------------
    // Resets and clock gates
    // ------------------------------------------------------------------------

    wire core_rst_sync_n;
    wire clk_free;
    wire clk_regs;
    wire clk_front;
    wire clk_recon;
    wire clk_stats;
    wire front_clock_en;
    wire recon_clock_en;
    wire stats_clock_en;
    wire ingress_clock_en;
    wire fit_busy;
    wire detect_front_busy;
    wire detect_stats_busy;
    wire erasure_clock_en;
    wire recon_request;
    wire regs_write;
    wire regs_clock_en;

    reset_sync u_core_reset (
        .clk       (clk_free),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    // Gated groups also run while the core is in reset, so that every flop
    // sees a clock edge with its reset asserted, whatever its start state
    assign front_clock_en = ingress_clock_en | fit_busy | detect_front_busy | !core_rst_sync_n;
    assign recon_clock_en = recon_request | !core_rst_sync_n;
    assign stats_clock_en = erasure_clock_en | detect_stats_busy | !core_rst_sync_n;

    // The ungated registers and the SRAMs take their clock through a gate
    // that is always open, so that their branch matches the gated ones in
    // cells and starts at the same point of the tree
    clock_gate u_gate_free (
        .clk       (core_clk),
        .enable    (1'b1),
        .test_mode (test_mode),
        .gclk      (clk_free)
    );

    // Configuration registers change only on a register write
    assign regs_clock_en = regs_write | !core_rst_sync_n;

    clock_gate u_gate_regs (
        .clk       (core_clk),
        .enable    (regs_clock_en),
        .test_mode (test_mode),
        .gclk      (clk_regs)
    );

    clock_gate u_gate_front (
        .clk       (core_clk),
        .enable    (front_clock_en),
        .test_mode (test_mode),
        .gclk      (clk_front)
    );

    clock_gate u_gate_recon (
        .clk       (core_clk),
        .enable    (recon_clock_en),
        .test_mode (test_mode),
        .gclk      (clk_recon)
    );

    clock_gate u_gate_stats (
        .clk       (core_clk),
        .enable    (stats_clock_en),
        .test_mode (test_mode),
        .gclk      (clk_stats)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // Configuration
    wire                  cfg_enable;
    wire [NOTCH_BITS-1:0] cfg_notch;
    wire [10:0]           cfg_pilot_amp;
    wire [7:0]            cfg_k_pilot;
    wire [7:0]            cfg_k_resid;
    wire [31:0]           cfg_abs_pilot;
    wire [31:0]           cfg_abs_resid;
    wire [7:0]            cfg_run_limit;
    wire                  cfg_stats_restart;

    // Tone map ports
    wire       tmap0_csb;
    wire       tmap0_web;
    wire [9:0] tmap0_addr;
    wire [7:0] tmap0_din;
    wire [7:0] tmap0_dout;
    wire       tmap1_csb;
    wire [9:0] tmap1_addr;
    wire [7:0] tmap1_dout;
    wire       tmap1_next_csb;
    wire [9:0] tmap1_next_addr;

    // Basis table ports
    wire        basis0_csb;
    wire        basis0_web;
    wire [8:0]  basis0_addr;
    wire [31:0] basis0_din;
    wire [31:0] basis0_dout;
    wire        basis1_csb;
    wire [8:0]  basis1_addr;
    wire [31:0] basis1_dout;
    wire        basis1_next_csb;
    wire [8:0]  basis1_next_addr;

    // Erasure map port
    wire       emap0_csb;
    wire       emap0_web;
    wire [9:0] emap0_addr;
    wire [7:0] emap0_din;
    wire [7:0] emap0_dout;

    // Tone buffer
    wire        buf_wr_en;
    wire        buf_wr_bank;
    wire [8:0]  buf_wr_addr;
    wire [95:0] buf_wr_data;
    wire        buf_rd_en;
    wire        buf_rd_bank;
    wire [8:0]  buf_rd_addr;
    wire [95:0] buf_rd_data;

    // Beat stream
    wire        beat_valid;
    wire        beat_first;
    wire [9:0]  beat_index;
    wire [47:0] beat_tones;
    wire [7:0]  beat_codes;
    wire        beat_hit;
    wire [3:0]  beat_notch;
    wire [8:0]  beat_basis_addr;

    // Symbol close and descriptor
    wire                  sym_close;
    wire                  desc_bank;
    wire [6:0]            desc_dtu;
    wire [10:0]           desc_count;
    wire                  desc_incomplete;
    wire [NOTCH_BITS-1:0] snap_notch;

    // Framing events
    wire evt_drop_beat;
    wire evt_drop_sos;
    wire evt_incomplete;

    // Fit results
    wire        fit_done;
    wire [31:0] resid_sum;
    wire [3:0]  coef_sel;
    wire [63:0] coef_data;

    // Pilot error and statistics
    wire        pe_valid;
    wire [31:0] pe;
    wire        stats_push;
    wire        stats_restart;
    wire        stat_ready;
    wire [31:0] stat_mean;
    wire [31:0] stat_mad;

    // Decision and log
    wire        decision_valid;
    wire        decision_erase;
    wire        log_en;
    wire [9:0]  log_addr;
    wire [7:0]  log_data;
    wire [15:0] symbol_count;
    wire [15:0] erased_count;
    wire        run_limit_hit;
    wire [31:0] last_pe;
    wire [31:0] last_resid;

    // Reconstruction reads of the basis table
    wire       basis_rd_en;
    wire [8:0] basis_rd_addr;

    // Notch slot use
    wire [NOTCHES-1:0] front_used;
    wire [NOTCHES-1:0] recon_used;

    // Register bus
    wire        bus_req;
    wire        bus_write;
    wire [11:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire        bus_error;
    wire        irq_core;

    // Bridge, AHB side
    wire        ahb_req;
    wire        ahb_write;
    wire [11:0] ahb_addr;
    wire [31:0] ahb_wdata;
    wire        ahb_ack;
    wire [31:0] ahb_rdata;
    wire        ahb_error;
    wire        ahb_core_ready;
    wire        ahb_core_down;
    wire        irq_ahb;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    sram_1024x8 u_tone_map (
        .clk       (clk_free),
        .rst_n     (core_rst_sync_n),
        .test_mode (test_mode),
        .csb0      (tmap0_csb),
        .web0      (tmap0_web),
        .addr0     (tmap0_addr),
        .din0      (tmap0_din),
        .dout0     (tmap0_dout),
        .csb1      (tmap1_csb),
        .addr1     (tmap1_addr),
        .dout1     (tmap1_dout)
    );

    sram_512x32 u_basis (
        .clk       (clk_free),
        .rst_n     (core_rst_sync_n),
        .test_mode (test_mode),
        .csb0      (basis0_csb),
        .web0      (basis0_web),
        .addr0     (basis0_addr),
        .din0      (basis0_din),
        .dout0     (basis0_dout),
        .csb1      (basis1_csb),
        .addr1     (basis1_addr),
        .dout1     (basis1_dout)
    );

    sram_1024x8 #(
        .USE_PORT1 (0)
    ) u_erasure_map (
        .clk       (clk_free),
        .rst_n     (core_rst_sync_n),
        .test_mode (test_mode),
        .csb0      (emap0_csb),
        .web0      (emap0_web),
        .addr0     (emap0_addr),
        .din0      (emap0_din),
        .dout0     (emap0_dout),
        .csb1      (1'b1),
        .addr1     (10'd0),
        .dout1     ()
    );

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    ingress #(
        .NOTCHES (NOTCHES)
    ) u_ingress (
        .clk             (clk_free),
        .gclk            (clk_front),
        .rst_n           (core_rst_sync_n),
        .test_mode       (test_mode),
        .in_valid        (in_valid),
        .in_sos          (in_sos),
        .in_dtu          (in_dtu),
        .in_tone0_i      (in_tone0_i),
        .in_tone0_q      (in_tone0_q),
        .in_tone1_i      (in_tone1_i),
        .in_tone1_q      (in_tone1_q),
        .cfg_enable      (cfg_enable),
        .cfg_notch       (cfg_notch),
        .tmap_csb        (tmap1_csb),
        .tmap_addr       (tmap1_addr),
        .tmap_next_csb   (tmap1_next_csb),
        .tmap_next_addr  (tmap1_next_addr),
        .tmap_dout       (tmap1_dout),
        .buf_wr_en       (buf_wr_en),
        .buf_wr_bank     (buf_wr_bank),
        .buf_wr_addr     (buf_wr_addr),
        .buf_wr_data     (buf_wr_data),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_index      (beat_index),
        .beat_tones      (beat_tones),
        .beat_codes      (beat_codes),
        .beat_hit        (beat_hit),
        .beat_notch      (beat_notch),
        .beat_basis_addr (beat_basis_addr),
        .sym_close       (sym_close),
        .desc_bank       (desc_bank),
        .desc_dtu        (desc_dtu),
        .desc_count      (desc_count),
        .desc_incomplete (desc_incomplete),
        .snap_notch      (snap_notch),
        .fit_done        (fit_done),
        .front_used      (front_used),
        .evt_drop_beat   (evt_drop_beat),
        .evt_drop_sos    (evt_drop_sos),
        .evt_incomplete  (evt_incomplete),
        .clock_en        (ingress_clock_en)
    );

    tone_buffer u_tone_buffer (
        .clk       (clk_free),
        .rst_n     (core_rst_sync_n),
        .test_mode (test_mode),
        .wr_en     (buf_wr_en),
        .wr_bank   (buf_wr_bank),
        .wr_addr   (buf_wr_addr),
        .wr_data   (buf_wr_data),
        .rd_en     (buf_rd_en),
        .rd_bank   (buf_rd_bank),
        .rd_addr   (buf_rd_addr),
        .rd_data   (buf_rd_data)
    );

    fit_engine #(
        .NOTCHES (NOTCHES)
    ) u_fit_engine (
        .clk             (clk_free),
        .gclk            (clk_front),
        .rst_n           (core_rst_sync_n),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_tones      (beat_tones),
        .beat_codes      (beat_codes),
        .beat_hit        (beat_hit),
        .beat_notch      (beat_notch),
        .beat_basis_addr (beat_basis_addr),
        .sym_close       (sym_close),
        .snap_notch      (snap_notch),
        .basis_csb       (basis1_csb),
        .basis_addr      (basis1_addr),
        .basis_next_csb  (basis1_next_csb),
        .basis_next_addr (basis1_next_addr),
        .basis_dout      (basis1_dout),
        .fit_done        (fit_done),
        .resid_sum       (resid_sum),
        .coef_sel        (coef_sel),
        .coef_data       (coef_data),
        .busy            (fit_busy)
    );

    impulse_detector u_impulse_detector (
        .clk           (clk_free),
        .gclk_front    (clk_front),
        .gclk_stats    (clk_stats),
        .rst_n         (core_rst_sync_n),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .beat_tones    (beat_tones),
        .beat_codes    (beat_codes),
        .beat_hit      (beat_hit),
        .sym_close     (sym_close),
        .cfg_pilot_amp (cfg_pilot_amp),
        .pe_valid      (pe_valid),
        .pe            (pe),
        .stats_push    (stats_push),
        .stats_restart (stats_restart),
        .stat_ready    (stat_ready),
        .stat_mean     (stat_mean),
        .stat_mad      (stat_mad),
        .busy_front    (detect_front_busy),
        .busy_stats    (detect_stats_busy)
    );

    erasure_unit u_erasure_unit (
        .clk               (clk_free),
        .gclk              (clk_stats),
        .rst_n             (core_rst_sync_n),
        .sym_close         (sym_close),
        .desc_dtu          (desc_dtu),
        .desc_incomplete   (desc_incomplete),
        .fit_done          (fit_done),
        .resid_sum         (resid_sum),
        .pe_valid          (pe_valid),
        .pe                (pe),
        .stat_ready        (stat_ready),
        .stat_mean         (stat_mean),
        .stat_mad          (stat_mad),
        .cfg_k_pilot       (cfg_k_pilot),
        .cfg_k_resid       (cfg_k_resid),
        .cfg_abs_pilot     (cfg_abs_pilot),
        .cfg_abs_resid     (cfg_abs_resid),
        .cfg_run_limit     (cfg_run_limit),
        .cfg_stats_restart (cfg_stats_restart),
        .decision_valid    (decision_valid),
        .decision_erase    (decision_erase),
        .stats_push        (stats_push),
        .stats_restart     (stats_restart),
        .log_en            (log_en),
        .log_addr          (log_addr),
        .log_data          (log_data),
        .symbol_count      (symbol_count),
        .erased_count      (erased_count),
        .run_limit_hit     (run_limit_hit),
        .last_pe           (last_pe),
        .last_resid        (last_resid),
        .clock_en          (erasure_clock_en)
    );

    reconstruction #(
        .NOTCHES (NOTCHES)
    ) u_reconstruction (
        .clk            (clk_free),
        .gclk           (clk_recon),
        .rst_n          (core_rst_sync_n),
        .sym_close      (sym_close),
        .desc_bank      (desc_bank),
        .desc_dtu       (desc_dtu),
        .desc_count     (desc_count),
        .snap_notch     (snap_notch),
        .decision_valid (decision_valid),
        .decision_erase (decision_erase),
        .buf_rd_en      (buf_rd_en),
        .buf_rd_bank    (buf_rd_bank),
        .buf_rd_addr    (buf_rd_addr),
        .buf_rd_data    (buf_rd_data),
        .basis_rd_en    (basis_rd_en),
        .basis_rd_addr  (basis_rd_addr),
        .basis_rd_data  (basis0_dout),
        .coef_sel       (coef_sel),
        .coef_data      (coef_data),
        .out_valid      (out_valid),
        .out_sos        (out_sos),
        .out_erase      (out_erase),
        .out_dtu        (out_dtu),
        .out_tone0_i    (out_tone0_i),
        .out_tone0_q    (out_tone0_q),
        .out_tone1_i    (out_tone1_i),
        .out_tone1_q    (out_tone1_q),
        .recon_used     (recon_used),
        .clock_en       (recon_request)
    );

    reg_file #(
        .NOTCHES (NOTCHES)
    ) u_reg_file (
        .clk               (clk_free),
        .gclk              (clk_regs),
        .rst_n             (core_rst_sync_n),
        .test_mode         (test_mode),
        .write_clock_en    (regs_write),
        .bus_req           (bus_req),
        .bus_write         (bus_write),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_ack           (bus_ack),
        .bus_rdata         (bus_rdata),
        .bus_error         (bus_error),
        .cfg_enable        (cfg_enable),
        .cfg_notch         (cfg_notch),
        .cfg_pilot_amp     (cfg_pilot_amp),
        .cfg_k_pilot       (cfg_k_pilot),
        .cfg_k_resid       (cfg_k_resid),
        .cfg_abs_pilot     (cfg_abs_pilot),
        .cfg_abs_resid     (cfg_abs_resid),
        .cfg_run_limit     (cfg_run_limit),
        .cfg_stats_restart (cfg_stats_restart),
        .evt_drop_beat     (evt_drop_beat),
        .evt_drop_sos      (evt_drop_sos),
        .evt_incomplete    (evt_incomplete),
        .symbol_count      (symbol_count),
        .erased_count      (erased_count),
        .run_limit_hit     (run_limit_hit),
        .last_pe           (last_pe),
        .last_resid        (last_resid),
        .stat_ready        (stat_ready),
        .stat_mean         (stat_mean),
        .stat_mad          (stat_mad),
        .front_used        (front_used),
        .recon_used        (recon_used),
        .tmap0_csb         (tmap0_csb),
        .tmap0_web         (tmap0_web),
        .tmap0_addr        (tmap0_addr),
        .tmap0_din         (tmap0_din),
        .tmap0_dout        (tmap0_dout),
        .tmap1_csb         (tmap1_csb),
        .tmap1_addr        (tmap1_addr),
        .tmap1_next_csb    (tmap1_next_csb),
        .tmap1_next_addr   (tmap1_next_addr),
        .basis0_csb        (basis0_csb),
        .basis0_web        (basis0_web),
        .basis0_addr       (basis0_addr),
        .basis0_din        (basis0_din),
        .basis0_dout       (basis0_dout),
        .basis1_csb        (basis1_csb),
        .basis1_addr       (basis1_addr),
        .basis1_next_csb   (basis1_next_csb),
        .basis1_next_addr  (basis1_next_addr),
        .basis_rd_en       (basis_rd_en),
        .basis_rd_addr     (basis_rd_addr),
        .emap0_csb         (emap0_csb),
        .emap0_web         (emap0_web),
        .emap0_addr        (emap0_addr),
        .emap0_din         (emap0_din),
        .emap0_dout        (emap0_dout),
        .log_en            (log_en),
        .log_addr          (log_addr),
        .log_data          (log_data),
        .irq               (irq_core)
    );

    bus_bridge u_bus_bridge (
        .core_clk       (clk_free),
        .core_rst_n     (core_rst_n),
        .core_rst_sync_n(core_rst_sync_n),
        .ahb_clk        (ahb_clk),
        .ahb_rst_n      (ahb_rst_n),
        .test_mode      (test_mode),
        .ahb_req        (ahb_req),
        .ahb_write      (ahb_write),
        .ahb_addr       (ahb_addr),
        .ahb_wdata      (ahb_wdata),
        .ahb_ack        (ahb_ack),
        .ahb_rdata      (ahb_rdata),
        .ahb_error      (ahb_error),
        .ahb_core_ready (ahb_core_ready),
        .ahb_core_down  (ahb_core_down),
        .bus_req        (bus_req),
        .bus_write      (bus_write),
        .bus_addr       (bus_addr),
        .bus_wdata      (bus_wdata),
        .bus_ack        (bus_ack),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error),
        .irq_core       (irq_core),
        .irq_ahb        (irq_ahb)
    );

    ahb_slave u_ahb_slave (
        .clk           (ahb_clk),
        .rst_n         (ahb_rst_n),
        .hsel          (ahb_hsel),
        .haddr         (ahb_haddr),
        .htrans        (ahb_htrans),
        .hwrite        (ahb_hwrite),
        .hsize         (ahb_hsize),
        .hwdata        (ahb_hwdata),
        .hready        (ahb_hready),
        .hreadyout     (ahb_hreadyout),
        .hrdata        (ahb_hrdata),
        .hresp         (ahb_hresp),
        .irq_out       (ahb_irq),
        .req           (ahb_req),
        .write         (ahb_write),
        .addr          (ahb_addr),
        .wdata         (ahb_wdata),
        .ack           (ahb_ack),
        .rdata         (ahb_rdata),
        .error         (ahb_error),
        .core_ready    (ahb_core_ready),
        .core_down     (ahb_core_down),
        .irq_in        (irq_ahb)
    );

    // Chains are stitched after placement
    assign scan_out = 8'b0;

endmodule
