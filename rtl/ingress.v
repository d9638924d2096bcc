// ============================================================================
// ingress.v  Tone input, symbol framing, window lookup and buffer writes
// ============================================================================

module ingress #(
    parameter NOTCHES = 8
) (
    input  wire                  clk,
    input  wire                  gclk,
    input  wire                  rst_n,
    input  wire                  test_mode,

    // Tone input
    input  wire                  in_valid,
    input  wire                  in_sos,
    input  wire [6:0]            in_dtu,
    input  wire [11:0]           in_tone0_i,
    input  wire [11:0]           in_tone0_q,
    input  wire [11:0]           in_tone1_i,
    input  wire [11:0]           in_tone1_q,

    // Configuration
    input  wire                  cfg_enable,
    input  wire [NOTCHES*32-1:0] cfg_notch,

    // Tone map port 1
    output reg                   tmap_csb,
    output reg  [9:0]            tmap_addr,
    output wire                  tmap_next_csb,
    output wire [9:0]            tmap_next_addr,
    input  wire [7:0]            tmap_dout,

    // Tone buffer write
    output reg                   buf_wr_en,
    output reg                   buf_wr_bank,
    output reg  [8:0]            buf_wr_addr,
    output reg  [95:0]           buf_wr_data,

    // Beat stream
    output reg                   beat_valid,
    output reg                   beat_first,
    output reg  [9:0]            beat_index,
    output reg  [47:0]           beat_tones,
    output wire [7:0]            beat_codes,
    output reg                   beat_hit,
    output reg  [3:0]            beat_notch,
    output reg  [8:0]            beat_basis_addr,

    // Symbol close and descriptor
    output reg                   sym_close,
    output reg                   desc_bank,
    output reg  [6:0]            desc_dtu,
    output reg  [10:0]           desc_count,
    output reg                   desc_incomplete,
    output reg  [NOTCHES*32-1:0] snap_notch,

    // Slot use
    input  wire                  fit_done,
    output wire [NOTCHES-1:0]    front_used,

    // Framing events
    output reg                   evt_drop_beat,
    output reg                   evt_drop_sos,
    output reg                   evt_incomplete,

    // Gate enable
    output wire                  clock_en
);

    localparam [10:0] SYMBOL_LIMIT  = 11'd1100;
    localparam [10:0] SOS_SPACING   = 11'd1562;
    localparam [10:0] SYMBOL_BEATS  = 11'd1024;

    integer slot;

    function [NOTCHES-1:0] snap_enable;
        input [NOTCHES*32-1:0] notch;
        integer n;
        begin
            for (n = 0; n < NOTCHES; n = n + 1)
                snap_enable[n] = notch[32 * n + 31];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        in_valid_reg;
    reg        in_sos_reg;
    reg [6:0]  in_dtu_reg;
    reg [47:0] in_tones_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_reg <= 1'b0;
            in_sos_reg   <= 1'b0;
        end else begin
            in_valid_reg <= in_valid;
            in_sos_reg   <= in_sos;
        end
    end

    // The tone and DTU registers take a clock only with in_valid, which
    // arrives at the port's input delay, well before the edge. The valid and
    // start flags above see every edge.
    wire in_data_clk;

    clock_gate u_in_data_gate (
        .clk       (clk),
        .enable    (in_valid),
        .test_mode (test_mode),
        .gclk      (in_data_clk)
    );

    always @(posedge in_data_clk) begin
        in_tones_reg <= {in_tone1_q, in_tone1_i, in_tone0_q, in_tone0_i};
        if (in_sos)
            in_dtu_reg <= in_dtu;
    end

    // ------------------------------------------------------------------------
    // Framing decisions
    // ------------------------------------------------------------------------

    // The age counts cycles since the last accepted in_sos and stops at the
    // spacing limit, which is also its reset value, so the first in_sos after
    // reset is accepted.
    reg  [10:0] age;
    reg         open;
    reg         halted;
    reg         used;
    wire        sos_allowed;
    wire        accept_sos;
    wire        drop_sos;
    wire        accept_beat;
    wire        drop_beat;
    wire        timeout;
    wire        close_now;
    wire        take;
    wire [9:0]  take_index;

    assign sos_allowed = cfg_enable & (age == SOS_SPACING);
    assign accept_sos  = in_valid_reg & in_sos_reg & sos_allowed;
    assign drop_sos    = in_valid_reg & in_sos_reg & ~sos_allowed;
    assign accept_beat = in_valid_reg & ~in_sos_reg & open & ~halted & (age < SYMBOL_LIMIT);
    assign drop_beat   = in_valid_reg & ~in_sos_reg & ~accept_beat;
    assign timeout     = open & (age == SYMBOL_LIMIT);
    assign close_now   = (accept_beat & (desc_count == SYMBOL_BEATS - 11'd1)) | timeout;
    assign take        = accept_sos | accept_beat;
    assign take_index  = accept_sos ? 10'd0 : desc_count[9:0];

    // Next tone-map read, for the write hold-off of port 0
    assign tmap_next_csb  = ~take;
    assign tmap_next_addr = take_index;

    // ------------------------------------------------------------------------
    // Framing state
    // ------------------------------------------------------------------------

    // A dropped in_sos halts the open symbol, which then closes incomplete
    // at its time limit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age             <= SOS_SPACING;
            open            <= 1'b0;
            halted          <= 1'b0;
            used            <= 1'b0;
            desc_count      <= 11'd0;
            desc_bank       <= 1'b1;
            desc_dtu        <= 7'd0;
            desc_incomplete <= 1'b0;
            evt_drop_beat   <= 1'b0;
            evt_drop_sos    <= 1'b0;
            evt_incomplete  <= 1'b0;
        end else begin
            if (accept_sos)
                age <= 11'd1;
            else if (age != SOS_SPACING)
                age <= age + 11'd1;

            if (accept_sos)
                open <= 1'b1;
            else if (close_now)
                open <= 1'b0;

            if (accept_sos)
                halted <= 1'b0;
            else if (drop_sos)
                halted <= 1'b1;

            if (accept_sos)
                used <= 1'b1;
            else if (fit_done)
                used <= 1'b0;

            if (accept_sos)
                desc_count <= 11'd1;
            else if (accept_beat)
                desc_count <= desc_count + 11'd1;

            if (accept_sos) begin
                desc_bank       <= ~desc_bank;
                desc_dtu        <= in_dtu_reg;
                desc_incomplete <= 1'b0;
            end else if (timeout) begin
                desc_incomplete <= 1'b1;
            end

            evt_drop_beat  <= drop_beat;
            evt_drop_sos   <= drop_sos;
            evt_incomplete <= timeout;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: tone map request and notch sample
    // ------------------------------------------------------------------------

    reg        s1_valid;
    reg        s1_first;
    reg        s1_close;
    reg [9:0]  s1_index;
    reg [47:0] s1_tones;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_close <= 1'b0;
            tmap_csb <= 1'b1;
        end else begin
            s1_valid <= take;
            s1_close <= close_now;
            tmap_csb <= ~take;
        end
    end

    always @(posedge gclk) begin
        s1_first <= accept_sos;
        s1_index <= take_index;
        s1_tones <= in_tones_reg;
        if (take)
            tmap_addr <= take_index;
        if (accept_sos)
            snap_notch <= cfg_notch;
    end

    assign front_used = {NOTCHES{used}} & snap_enable(snap_notch);

    // ------------------------------------------------------------------------
    // Window compare
    // ------------------------------------------------------------------------

    // A LENGTH above 64 counts as 64, so a hit has p - START below 64
    reg [NOTCHES-1:0] window_hit;
    reg [9:0]         window_start;
    reg [6:0]         window_length;
    reg [6:0]         window_limit;
    reg [10:0]        window_offset;

    always @(*) begin
        window_hit = {NOTCHES{1'b0}};
        for (slot = 0; slot < NOTCHES; slot = slot + 1) begin
            window_start  = snap_notch[32 * slot +: 10];
            window_length = snap_notch[32 * slot + 10 +: 7];
            window_limit  = window_length[6] ? 7'd64 : window_length;
            window_offset = {1'b0, s1_index} - {1'b0, window_start};
            window_hit[slot] = snap_notch[32 * slot + 31] & ~window_offset[10] & (window_offset[9:7] == 3'd0) & (window_offset[6:0] < window_limit);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: window hits
    // ------------------------------------------------------------------------

    reg               s2_valid;
    reg               s2_first;
    reg               s2_close;
    reg [9:0]         s2_index;
    reg [47:0]        s2_tones;
    reg [NOTCHES-1:0] s2_hit;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_close <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_close <= s1_close;
        end
    end

    always @(posedge gclk) begin
        s2_first <= s1_first;
        s2_index <= s1_index;
        s2_tones <= s1_tones;
        s2_hit   <= window_hit;
    end

    // ------------------------------------------------------------------------
    // Buffer write
    // ------------------------------------------------------------------------

    // Beats 2w and 2w+1 form word w. A symbol that stops after an even beat
    // writes its last word at the close with the upper half zero.
    reg  [47:0] even_tones;
    wire        write_pair;
    wire        write_half;

    assign write_pair = s1_valid & s1_index[0];
    assign write_half = s1_close & desc_count[0];

    always @(posedge gclk) begin
        if (s1_valid & ~s1_index[0])
            even_tones <= s1_tones;
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            buf_wr_en <= 1'b0;
        else
            buf_wr_en <= write_pair | write_half;
    end

    always @(posedge gclk) begin
        if (write_pair | write_half) begin
            buf_wr_bank <= desc_bank;
            buf_wr_addr <= write_pair ? s1_index[9:1] : desc_count[9:1];
            buf_wr_data <= {(write_pair ? s1_tones : 48'd0), even_tones};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: beat stream
    // ------------------------------------------------------------------------

    // The lowest hit slot wins
    reg [3:0] hit_notch;
    reg [8:0] hit_start;
    reg [8:0] hit_base;

    always @(*) begin
        hit_notch = 4'd0;
        hit_start = 9'd0;
        hit_base  = 9'd0;
        for (slot = NOTCHES - 1; slot >= 0; slot = slot - 1) begin
            if (s2_hit[slot]) begin
                hit_notch = slot[3:0];
                hit_start = snap_notch[32 * slot +: 9];
                hit_base  = snap_notch[32 * slot + 17 +: 9];
            end
        end
    end

    reg s3_close;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            s3_close   <= 1'b0;
            sym_close  <= 1'b0;
        end else begin
            beat_valid <= s2_valid;
            s3_close   <= s2_close;
            sym_close  <= s3_close;
        end
    end

    always @(posedge gclk) begin
        beat_first      <= s2_first;
        beat_index      <= s2_index;
        beat_tones      <= s2_tones;
        beat_hit        <= |s2_hit;
        beat_notch      <= hit_notch;
        beat_basis_addr <= hit_base + s2_index[8:0] - hit_start;
    end

    // The tone map read of stage 1 lands with the beat
    assign beat_codes = tmap_dout;

    // ------------------------------------------------------------------------
    // Gate enable
    // ------------------------------------------------------------------------

    // Every beat that can be accepted needs in_valid or an open symbol, so
    // the enable stays a shallow function of registers.
    assign clock_en = in_valid_reg | open
                    | s1_valid | s1_close | s2_valid | s2_close
                    | beat_valid | s3_close | sym_close | buf_wr_en;

endmodule
