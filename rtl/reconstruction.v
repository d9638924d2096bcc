// ============================================================================
// reconstruction.v  Leakage subtraction and symbol output
// ============================================================================

module reconstruction #(
    parameter NOTCHES = 8
) (
    // The ungated clock is not used. Every flop here moves only while the
    // recon gate is open, and the enable is built from gclk flops and inputs.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  clk,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                  gclk,
    input  wire                  rst_n,

    // Descriptor
    input  wire                  sym_close,
    input  wire                  desc_bank,
    input  wire [6:0]            desc_dtu,
    input  wire [10:0]           desc_count,
    // Bits [30:26] of every slot are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [NOTCHES*32-1:0] snap_notch,
    /* verilator lint_on UNUSEDSIGNAL */

    // Decision
    input  wire                  decision_valid,
    input  wire                  decision_erase,

    // Tone buffer
    output wire                  buf_rd_en,
    output wire                  buf_rd_bank,
    output wire [8:0]            buf_rd_addr,
    input  wire [95:0]           buf_rd_data,

    // Basis table and coefficients
    output reg                   basis_rd_en,
    output reg  [8:0]            basis_rd_addr,
    input  wire [31:0]           basis_rd_data,
    output reg  [3:0]            coef_sel,
    input  wire [63:0]           coef_data,

    // Tone output
    output reg                   out_valid,
    output reg                   out_sos,
    output reg                   out_erase,
    output reg  [6:0]            out_dtu,
    output wire [11:0]           out_tone0_i,
    output wire [11:0]           out_tone0_q,
    output wire [11:0]           out_tone1_i,
    output wire [11:0]           out_tone1_q,

    // Slot use and clock gate
    output wire [NOTCHES-1:0]    recon_used,
    output wire                  clock_en
);

    localparam IDLE  = 2'd0;
    localparam READY = 2'd1;
    localparam ISSUE = 2'd2;
    localparam DRAIN = 2'd3;

    // ------------------------------------------------------------------------
    // Descriptor fields
    // ------------------------------------------------------------------------

    wire [NOTCHES-1:0]    desc_enable;
    wire [NOTCHES*10-1:0] desc_start;
    wire [NOTCHES*7-1:0]  desc_span;
    wire [NOTCHES*9-1:0]  desc_base;

    genvar slot;

    generate
        for (slot = 0; slot < NOTCHES; slot = slot + 1) begin : g_desc
            wire [6:0] length = snap_notch[slot*32+10 +: 7];

            assign desc_enable[slot]         = snap_notch[slot*32+31];
            assign desc_start[slot*10 +: 10] = snap_notch[slot*32 +: 10];
            assign desc_span[slot*7 +: 7]    = (length > 7'd64) ? 7'd64 : length;
            assign desc_base[slot*9 +: 9]    = snap_notch[slot*32+17 +: 9];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------------

    reg                   head_valid;
    reg                   head_decided;
    reg                   head_erase;
    reg                   head_bank;
    reg  [6:0]            head_dtu;
    reg  [10:0]           head_count;
    reg  [NOTCHES-1:0]    head_enable;
    reg  [NOTCHES*10-1:0] head_start;
    reg  [NOTCHES*7-1:0]  head_span;
    reg  [NOTCHES*9-1:0]  head_base;

    reg                   tail_valid;
    reg                   tail_decided;
    reg                   tail_erase;
    reg                   tail_bank;
    reg  [6:0]            tail_dtu;
    reg  [10:0]           tail_count;
    reg  [NOTCHES-1:0]    tail_enable;
    reg  [NOTCHES*10-1:0] tail_start;
    reg  [NOTCHES*7-1:0]  tail_span;
    reg  [NOTCHES*9-1:0]  tail_base;

    reg  [1:0]            state;
    reg  [6:0]            stage_valid;

    // The framing rules leave at most one symbol queued behind the one being
    // sent, so a descriptor arriving with both entries full is dropped.
    wire pop            = (state == DRAIN) && stage_valid[6] && !stage_valid[5];
    wire decide_head    = decision_valid && head_valid && !head_decided;
    wire decide_tail    = decision_valid && tail_valid && !tail_decided && head_decided;
    wire head_from_tail = pop && tail_valid;
    wire head_from_desc = sym_close && (!head_valid || (pop && !tail_valid));
    wire tail_from_desc = sym_close && head_valid && (pop ? tail_valid : !tail_valid);

    // Occupancy and decisions
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            head_decided <= 1'b0;
            tail_valid   <= 1'b0;
            tail_decided <= 1'b0;
        end else begin
            head_valid <= head_from_tail || head_from_desc || (head_valid && !pop);
            tail_valid <= tail_from_desc || (tail_valid && !pop);

            if (head_from_tail)
                head_decided <= tail_decided || decide_tail;
            else if (head_from_desc)
                head_decided <= 1'b0;
            else if (decide_head)
                head_decided <= 1'b1;

            if (tail_from_desc)
                tail_decided <= 1'b0;
            else if (decide_tail)
                tail_decided <= 1'b1;
        end
    end

    // Erase flags
    always @(posedge gclk) begin
        if (head_from_tail)
            head_erase <= decide_tail ? decision_erase : tail_erase;
        else if (decide_head)
            head_erase <= decision_erase;

        if (decide_tail)
            tail_erase <= decision_erase;
    end

    // Payload
    always @(posedge gclk) begin
        if (head_from_tail) begin
            head_bank   <= tail_bank;
            head_dtu    <= tail_dtu;
            head_count  <= tail_count;
            head_enable <= tail_enable;
            head_start  <= tail_start;
            head_span   <= tail_span;
            head_base   <= tail_base;
        end else if (head_from_desc) begin
            head_bank   <= desc_bank;
            head_dtu    <= desc_dtu;
            head_count  <= desc_count;
            head_enable <= desc_enable;
            head_start  <= desc_start;
            head_span   <= desc_span;
            head_base   <= desc_base;
        end

        if (tail_from_desc) begin
            tail_bank   <= desc_bank;
            tail_dtu    <= desc_dtu;
            tail_count  <= desc_count;
            tail_enable <= desc_enable;
            tail_start  <= desc_start;
            tail_span   <= desc_span;
            tail_base   <= desc_base;
        end
    end

    assign recon_used = ({NOTCHES{head_valid}} & head_enable) | ({NOTCHES{tail_valid}} & tail_enable);

    // ------------------------------------------------------------------------
    // Stream control
    // ------------------------------------------------------------------------

    // The match stage is primed with beat 0 while the head waits for its
    // decision, so the first reads go out in the cycle after decision_valid.
    reg  [9:0] match_beat;

    wire prime      = (state == IDLE) && head_valid;
    wire start      = (state == READY) && (head_decided || decide_head);
    wire issue_load = start || (state == ISSUE);
    wire match_load = prime || issue_load;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            match_beat <= 10'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (head_valid)
                        state <= READY;
                end
                READY: begin
                    if (start)
                        state <= ISSUE;
                end
                ISSUE: begin
                    if (match_beat == 10'd0)
                        state <= DRAIN;
                end
                default: begin
                    if (pop)
                        state <= IDLE;
                end
            endcase

            if (prime || start || ((state == ISSUE) && (match_beat != 10'd0)))
                match_beat <= match_beat + 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Window match
    // ------------------------------------------------------------------------

    reg  [NOTCHES-1:0]   window_hit;
    reg  [NOTCHES*6-1:0] window_offset;
    reg  [10:0]          distance;
    reg                  taken;
    reg                  first_hit;
    reg                  next_hit;
    reg  [3:0]           next_slot;
    reg  [5:0]           next_offset;
    reg  [8:0]           next_base;
    integer              n;

    // Per-slot window test
    always @* begin
        for (n = 0; n < NOTCHES; n = n + 1) begin
            distance                = {1'b0, match_beat} - {1'b0, head_start[n*10 +: 10]};
            window_hit[n]           = head_enable[n] && !distance[10] && (distance[9:0] < {3'b000, head_span[n*7 +: 7]});
            window_offset[n*6 +: 6] = distance[5:0];
        end
    end

    // Lowest slot wins
    always @* begin
        taken       = 1'b0;
        next_slot   = 4'd0;
        next_offset = 6'd0;
        next_base   = 9'd0;
        for (n = 0; n < NOTCHES; n = n + 1) begin
            first_hit   = window_hit[n] && !taken;
            taken       = taken || window_hit[n];
            next_slot   = next_slot | ({4{first_hit}} & n[3:0]);
            next_offset = next_offset | ({6{first_hit}} & window_offset[n*6 +: 6]);
            next_base   = next_base | ({9{first_hit}} & head_base[n*9 +: 9]);
        end
        next_hit = taken;
    end

    reg        match_hit;
    reg  [3:0] match_slot;
    reg  [5:0] match_offset;
    reg  [8:0] match_base;

    always @(posedge gclk) begin
        if (match_load) begin
            match_hit    <= next_hit;
            match_slot   <= next_slot;
            match_offset <= next_offset;
            match_base   <= next_base;
        end
    end

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // Stage k of stage_valid holds beat p in cycle k after its basis read.
    // Buffer reads run two cycles and coef_sel three cycles behind the basis
    // read, so tones, basis words and coefficients meet the multipliers in
    // step. coef_data is a mux of the coefficient store with no register,
    // so it is sampled at the end of the cycle in which coef_sel shows the
    // beat's slot.
    reg  [9:0] read_beat;
    reg  [3:0] issue_slot;
    reg  [3:0] stage1_slot;
    reg  [3:0] stage2_slot;
    reg        stage1_hit;
    reg        stage2_hit;
    reg        stage3_hit;
    reg        stage3_half;
    reg        stage4_half;
    reg        stage5_half;
    reg        stage3_present;
    reg        stage4_present;
    reg        stage5_present;
    reg        stage6_present;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 7'd0;
            basis_rd_en <= 1'b0;
            coef_sel    <= 4'd0;
            read_beat   <= 10'd0;
        end else begin
            stage_valid <= {stage_valid[5:0], issue_load};
            basis_rd_en <= issue_load && match_hit;

            if (stage_valid[2] && stage2_hit)
                coef_sel <= stage2_slot;

            if (stage_valid[2])
                read_beat <= read_beat + 10'd1;
        end
    end

    // Basis address
    always @(posedge gclk) begin
        if (issue_load && match_hit)
            basis_rd_addr <= match_base + {3'b000, match_offset};
    end

    // Beat flags
    always @(posedge gclk) begin
        issue_slot     <= match_slot;
        stage1_slot    <= issue_slot;
        stage2_slot    <= stage1_slot;
        stage1_hit     <= basis_rd_en;
        stage2_hit     <= stage1_hit;
        stage3_hit     <= stage2_hit;
        stage3_half    <= read_beat[0];
        stage4_half    <= stage3_half;
        stage5_half    <= stage4_half;
        stage3_present <= {1'b0, read_beat} < head_count;
        stage4_present <= stage3_present;
        stage5_present <= stage4_present;
        stage6_present <= stage5_present;
    end

    assign buf_rd_en   = stage_valid[2];
    assign buf_rd_bank = head_bank;
    assign buf_rd_addr = read_beat[9:1];

    // ------------------------------------------------------------------------
    // Leakage and correction
    // ------------------------------------------------------------------------

    // Beats outside every window take a zero basis word, so their leakage
    // is zero and the tones pass unchanged.
    reg  [31:0] basis_word;
    reg  [63:0] coef_word;
    reg  [47:0] tone_pair;
    wire [47:0] corrected;

    always @(posedge gclk) begin
        basis_word <= stage3_hit ? basis_rd_data : 32'd0;
        coef_word  <= coef_data;
        tone_pair  <= stage5_half ? buf_rd_data[95:48] : buf_rd_data[47:0];
    end

    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            // Parts 0 to 3 are tone 0 I, tone 0 Q, tone 1 I, tone 1 Q
            wire signed [15:0] coef_a  = coef_word[16*(part%2) +: 16];
            wire signed [15:0] coef_b  = coef_word[32+16*(part%2) +: 16];
            wire        [7:0]  basis_1 = basis_word[16*(part/2) +: 8];
            wire        [7:0]  basis_2 = basis_word[16*(part/2)+8 +: 8];
            wire signed [11:0] tone    = tone_pair[12*part +: 12];

            reg  signed [20:0] product_a_low;
            reg  signed [19:0] product_a_high;
            reg  signed [20:0] product_b_low;
            reg  signed [19:0] product_b_high;
            reg  signed [17:0] leak;

            // Multiplier first stage, basis split in nibbles
            always @(posedge gclk) begin
                product_a_low  <= coef_a * $signed({1'b0, basis_1[3:0]});
                product_a_high <= coef_a * $signed(basis_1[7:4]);
                product_b_low  <= coef_b * $signed({1'b0, basis_2[3:0]});
                product_b_high <= coef_b * $signed(basis_2[7:4]);
            end

            // Multiplier second stage and scaling
            wire signed [24:0] term_a_low  = {{4{product_a_low[20]}}, product_a_low};
            wire signed [24:0] term_a_high = {product_a_high[19], product_a_high, 4'b0000};
            wire signed [24:0] term_b_low  = {{4{product_b_low[20]}}, product_b_low};
            wire signed [24:0] term_b_high = {product_b_high[19], product_b_high, 4'b0000};

            // Bits [6:0] fall away in the shift by 7
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [24:0] leak_sum    = term_a_low + term_a_high + term_b_low + term_b_high;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge gclk) begin
                leak <= leak_sum[24:7];
            end

            // Subtract and saturate
            wire signed [18:0] difference = {{7{tone[11]}}, tone} - {leak[17], leak};
            wire               in_range   = (difference[18:11] == {8{difference[11]}});

            assign corrected[12*part +: 12] = in_range ? difference[11:0] : {difference[18], {11{!difference[18]}}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    reg [47:0] out_tones;

    // out_sos needs no flag of its own: a stream starts only after the
    // previous one has left the output register.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sos   <= 1'b0;
            out_erase <= 1'b0;
            out_dtu   <= 7'd0;
            out_tones <= 48'd0;
        end else begin
            out_valid <= stage_valid[6];
            out_sos   <= stage_valid[6] && !out_valid;
            out_erase <= stage_valid[6] && head_erase;
            out_dtu   <= stage_valid[6] ? head_dtu : 7'd0;
            out_tones <= (stage_valid[6] && stage6_present) ? corrected : 48'd0;
        end
    end

    assign out_tone0_i = out_tones[11:0];
    assign out_tone0_q = out_tones[23:12];
    assign out_tone1_i = out_tones[35:24];
    assign out_tone1_q = out_tones[47:36];

    // ------------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------------

    assign clock_en = sym_close
                    || decision_valid
                    || prime
                    || start
                    || (state == ISSUE)
                    || (state == DRAIN)
                    || out_valid;

endmodule
