// ============================================================================
// fit_engine.v  Notch leakage accumulation, solve and residual
// ============================================================================

module fit_engine #(
    parameter NOTCHES = 8
) (
    input  wire                  clk,
    input  wire                  gclk,
    input  wire                  rst_n,

    // Beat stream
    input  wire                  beat_valid,
    input  wire                  beat_first,
    input  wire [47:0]           beat_tones,
    input  wire [7:0]            beat_codes,
    input  wire                  beat_hit,
    input  wire [3:0]            beat_notch,
    input  wire [8:0]            beat_basis_addr,
    input  wire                  sym_close,
    input  wire [NOTCHES*32-1:0] snap_notch,

    // Basis table port 1
    output reg                   basis_csb,
    output reg  [8:0]            basis_addr,
    output wire                  basis_next_csb,
    output wire [8:0]            basis_next_addr,
    input  wire [31:0]           basis_dout,

    // Results
    output reg                   fit_done,
    output reg  [31:0]           resid_sum,
    input  wire [3:0]            coef_sel,
    output reg  [63:0]           coef_data,
    output wire                  busy
);

    localparam SLOT_BITS = 4 * 27 + 32;
    localparam LAST_STEP = 2 * NOTCHES - 1;

    genvar slot;
    genvar index;
    integer entry;

    // ------------------------------------------------------------------------
    // Monitor tone selection
    // ------------------------------------------------------------------------

    wire [1:0] tone_monitor;
    wire       fit_beat;

    assign tone_monitor[0] = (beat_codes[1:0] == 2'd2);
    assign tone_monitor[1] = (beat_codes[5:4] == 2'd2);
    assign fit_beat = beat_valid & beat_hit & (|tone_monitor);

    // ------------------------------------------------------------------------
    // Accumulation pipeline
    // ------------------------------------------------------------------------

    // Tones wait for the basis word, which arrives two cycles after its request
    reg        acc1_valid;
    reg        acc2_valid;
    reg        acc3_valid;
    reg        mul1_valid;
    reg        mul2_valid;
    reg [3:0]  acc1_notch;
    reg [3:0]  acc2_notch;
    reg [3:0]  acc3_notch;
    reg [3:0]  mul1_notch;
    reg [3:0]  mul2_notch;
    reg [47:0] acc1_tones;
    reg [47:0] acc2_tones;
    reg [47:0] acc3_tones;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            acc1_valid <= 1'b0;
            acc2_valid <= 1'b0;
            acc3_valid <= 1'b0;
            mul1_valid <= 1'b0;
            mul2_valid <= 1'b0;
        end else begin
            acc1_valid <= fit_beat;
            acc2_valid <= acc1_valid;
            acc3_valid <= acc2_valid;
            mul1_valid <= acc3_valid;
            mul2_valid <= mul1_valid;
        end
    end

    // Tones of other classes enter as zero
    always @(posedge gclk) begin
        acc1_notch <= beat_notch;
        acc2_notch <= acc1_notch;
        acc3_notch <= acc2_notch;
        mul1_notch <= acc3_notch;
        mul2_notch <= mul1_notch;
        acc1_tones[23:0]  <= tone_monitor[0] ? beat_tones[23:0] : 24'd0;
        acc1_tones[47:24] <= tone_monitor[1] ? beat_tones[47:24] : 24'd0;
        acc2_tones <= acc1_tones;
        acc3_tones <= acc2_tones;
    end

    // ------------------------------------------------------------------------
    // Monitor products and energy
    // ------------------------------------------------------------------------

    // Product 4t + 2k + c is basis k of tone t times part c (0 = I, 1 = Q).
    // Every multiplier splits its 12-bit factor into a signed high and an
    // unsigned low half of six bits, registers both partial products, and
    // adds them in the second stage.
    wire signed [19:0] basis_product [0:7];
    wire signed [23:0] tone_square   [0:3];

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_basis_product
            wire signed [7:0]  factor_basis;
            wire signed [11:0] factor_tone;
            reg  signed [14:0] part_low;
            reg  signed [13:0] part_high;

            assign factor_basis = basis_dout[16 * (index / 4) + 8 * ((index / 2) % 2) +: 8];
            assign factor_tone  = acc3_tones[24 * (index / 4) + 12 * (index % 2) +: 12];

            always @(posedge gclk) begin
                part_low  <= factor_basis * $signed({1'b0, factor_tone[5:0]});
                part_high <= factor_basis * $signed(factor_tone[11:6]);
            end

            assign basis_product[index] = $signed({part_high, 6'd0}) + part_low;
        end

        for (index = 0; index < 4; index = index + 1) begin : g_tone_square
            wire signed [11:0] factor_tone;
            reg  signed [18:0] part_low;
            reg  signed [17:0] part_high;

            assign factor_tone = acc3_tones[12 * index +: 12];

            always @(posedge gclk) begin
                part_low  <= factor_tone * $signed({1'b0, factor_tone[5:0]});
                part_high <= factor_tone * $signed(factor_tone[11:6]);
            end

            assign tone_square[index] = $signed({part_high, 6'd0}) + part_low;
        end
    endgenerate

    // Sums over the two tones of the beat
    reg signed [20:0] beat_s1_i;
    reg signed [20:0] beat_s1_q;
    reg signed [20:0] beat_s2_i;
    reg signed [20:0] beat_s2_q;
    reg        [24:0] beat_energy;

    always @(posedge gclk) begin
        beat_s1_i   <= basis_product[0] + basis_product[4];
        beat_s1_q   <= basis_product[1] + basis_product[5];
        beat_s2_i   <= basis_product[2] + basis_product[6];
        beat_s2_q   <= basis_product[3] + basis_product[7];
        beat_energy <= tone_square[0] + tone_square[1] + tone_square[2] + tone_square[3];
    end

    // ------------------------------------------------------------------------
    // Slot accumulators
    // ------------------------------------------------------------------------

    // Each slot adds its own beats, so no multiplexer sits in the
    // accumulation loop. The read multiplexer serves the solve only.
    reg                  sel_valid;
    reg  [3:0]           sel_slot;
    wire [3:0]           read_slot;
    wire [SLOT_BITS*NOTCHES-1:0] slot_state;
    reg  [SLOT_BITS-1:0] read_state;
    wire signed [26:0]   read_s1_i;
    wire signed [26:0]   read_s1_q;
    wire signed [26:0]   read_s2_i;
    wire signed [26:0]   read_s2_q;
    wire        [31:0]   read_energy;
    wire                 clear_slots;

    assign read_slot = sel_slot;

    always @(*) begin
        read_state = {SLOT_BITS{1'b0}};
        for (entry = 0; entry < NOTCHES; entry = entry + 1) begin
            if (read_slot == entry)
                read_state = read_state | slot_state[SLOT_BITS * entry +: SLOT_BITS];
        end
    end

    assign read_s1_i   = read_state[26:0];
    assign read_s1_q   = read_state[53:27];
    assign read_s2_i   = read_state[80:54];
    assign read_s2_q   = read_state[107:81];
    assign read_energy = read_state[139:108];

    assign clear_slots = beat_valid & beat_first;

    generate
        for (slot = 0; slot < NOTCHES; slot = slot + 1) begin : g_slot
            reg signed [26:0] sum_s1_i;
            reg signed [26:0] sum_s1_q;
            reg signed [26:0] sum_s2_i;
            reg signed [26:0] sum_s2_q;
            reg        [31:0] sum_energy;
            wire              update;

            assign update = mul2_valid & (mul2_notch == slot);

            always @(posedge gclk) begin
                if (clear_slots) begin
                    sum_s1_i   <= 27'sd0;
                    sum_s1_q   <= 27'sd0;
                    sum_s2_i   <= 27'sd0;
                    sum_s2_q   <= 27'sd0;
                    sum_energy <= 32'd0;
                end else if (update) begin
                    sum_s1_i   <= sum_s1_i + beat_s1_i;
                    sum_s1_q   <= sum_s1_q + beat_s1_q;
                    sum_s2_i   <= sum_s2_i + beat_s2_i;
                    sum_s2_q   <= sum_s2_q + beat_s2_q;
                    sum_energy <= sum_energy + beat_energy;
                end
            end

            assign slot_state[SLOT_BITS * slot +: SLOT_BITS] = {sum_energy, sum_s2_q, sum_s2_i, sum_s1_q, sum_s1_i};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Solve sequencing
    // ------------------------------------------------------------------------

    // Step 2n + p reads word 480 + 2n + p for slot n and phase p. Phase 0
    // yields A and the residual terms of S1, phase 1 yields B and those of S2.
    // The first read waits four cycles after sym_close, so the last beat's
    // sum has reached its accumulator before slot 0 is read.
    reg        close_delay1;
    reg        close_delay2;
    reg        issuing;
    reg [4:0]  step;
    wire [NOTCHES-1:0] slot_enable;
    wire       step_enable;

    generate
        for (slot = 0; slot < NOTCHES; slot = slot + 1) begin : g_enable
            assign slot_enable[slot] = snap_notch[32 * slot + 31];
        end
    endgenerate

    assign step_enable = slot_enable[step[4:1]];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            close_delay1 <= 1'b0;
            close_delay2 <= 1'b0;
            issuing      <= 1'b0;
            step         <= 5'd0;
        end else begin
            close_delay1 <= sym_close;
            close_delay2 <= close_delay1;
            if (close_delay2) begin
                issuing <= 1'b1;
                step    <= 5'd0;
            end else if (issuing) begin
                step <= step + 5'd1;
                if (step == LAST_STEP)
                    issuing <= 1'b0;
            end
        end
    end

    // Stage tags: req (port request), sel (accumulator read), op (operands
    // and table word), mul (multiplier inputs), part and sum (solve
    // multipliers), coef, rpart and rprod (residual multipliers), rout
    // (residual)
    reg       req_valid;
    reg       op_valid;
    reg       mul_valid;
    reg       part_valid;
    reg       sum_valid;
    reg       coef_valid;
    reg       rpart_valid;
    reg       rprod_valid;
    reg       rout_valid;
    reg [3:0] req_slot;
    reg [3:0] op_slot;
    reg [3:0] mul_slot;
    reg [3:0] part_slot;
    reg [3:0] sum_slot;
    reg [2:0] req_flags;
    reg [2:0] sel_flags;
    reg [2:0] op_flags;
    reg [2:0] mul_flags;
    reg [2:0] part_flags;
    reg [2:0] sum_flags;
    reg [2:0] coef_flags;
    reg [2:0] rpart_flags;
    reg [2:0] rprod_flags;
    reg [2:0] rout_flags;

    // Flags: [0] phase, [1] slot enabled, [2] last step
    wire op_phase     = op_flags[0];
    wire mul_phase    = mul_flags[0];
    wire sum_phase    = sum_flags[0];
    wire sum_enable   = sum_flags[1];
    wire rprod_phase  = rprod_flags[0];
    wire rprod_enable = rprod_flags[1];
    wire rout_phase   = rout_flags[0];
    wire rout_last    = rout_flags[2];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid   <= 1'b0;
            sel_valid   <= 1'b0;
            op_valid    <= 1'b0;
            mul_valid   <= 1'b0;
            part_valid  <= 1'b0;
            sum_valid   <= 1'b0;
            coef_valid  <= 1'b0;
            rpart_valid <= 1'b0;
            rprod_valid <= 1'b0;
            rout_valid  <= 1'b0;
        end else begin
            req_valid   <= issuing;
            sel_valid   <= req_valid;
            op_valid    <= sel_valid;
            mul_valid   <= op_valid;
            part_valid  <= mul_valid;
            sum_valid   <= part_valid;
            coef_valid  <= sum_valid;
            rpart_valid <= coef_valid;
            rprod_valid <= rpart_valid;
            rout_valid  <= rprod_valid;
        end
    end

    always @(posedge gclk) begin
        req_slot    <= step[4:1];
        sel_slot    <= req_slot;
        op_slot     <= sel_slot;
        mul_slot    <= op_slot;
        part_slot   <= mul_slot;
        sum_slot    <= part_slot;
        req_flags   <= {step == LAST_STEP, step_enable, step[0]};
        sel_flags   <= req_flags;
        op_flags    <= sel_flags;
        mul_flags   <= op_flags;
        part_flags  <= mul_flags;
        sum_flags   <= part_flags;
        coef_flags  <= sum_flags;
        rpart_flags <= coef_flags;
        rprod_flags <= rpart_flags;
        rout_flags  <= rprod_flags;
    end

    // ------------------------------------------------------------------------
    // Basis port 1
    // ------------------------------------------------------------------------

    // Next read, for the write hold-off of port 0
    assign basis_next_csb  = issuing ? ~step_enable : ~fit_beat;
    assign basis_next_addr = issuing ? 9'd480 + {4'd0, step} : beat_basis_addr;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            basis_csb  <= 1'b1;
            basis_addr <= 9'd0;
        end else if (issuing) begin
            basis_csb  <= ~step_enable;
            basis_addr <= 9'd480 + {4'd0, step};
        end else begin
            basis_csb  <= ~fit_beat;
            basis_addr <= beat_basis_addr;
        end
    end

    // ------------------------------------------------------------------------
    // Solve multipliers
    // ------------------------------------------------------------------------

    // Operands of the slot, read once for each phase
    reg signed [26:0] op_s1_i;
    reg signed [26:0] op_s1_q;
    reg signed [26:0] op_s2_i;
    reg signed [26:0] op_s2_q;
    reg        [31:0] op_energy;
    reg        [15:0] gram_12;
    reg        [4:0]  gram_shift;
    reg        [4:0]  sum_shift;
    wire signed [15:0] gram_first;
    wire signed [15:0] gram_second;

    always @(posedge gclk) begin
        op_s1_i   <= read_s1_i;
        op_s1_q   <= read_s1_q;
        op_s2_i   <= read_s2_i;
        op_s2_q   <= read_s2_q;
        op_energy <= read_energy;
    end

    // g12 is kept from word 480 + 2n for phase 1, and the shift from word
    // 481 + 2n reaches the sum stage of phase 0 just in time.
    always @(posedge gclk) begin
        if (op_valid & ~op_phase)
            gram_12 <= basis_dout[31:16];
        if (op_valid & op_phase)
            gram_shift <= basis_dout[20:16];
    end

    assign gram_first  = op_phase ? gram_12 : basis_dout[15:0];
    assign gram_second = op_phase ? basis_dout[15:0] : basis_dout[31:16];

    // Multiplier inputs
    // The phase select fans out to every factor bit and the table word comes
    // from the macro's side of the band, so both end at a register here and
    // each multiplier starts from flip-flops.
    reg signed [15:0] mul_gram_first;
    reg signed [15:0] mul_gram_second;
    reg signed [26:0] mul_s1_i;
    reg signed [26:0] mul_s1_q;
    reg signed [26:0] mul_s2_i;
    reg signed [26:0] mul_s2_q;
    reg        [31:0] mul_energy;

    always @(posedge gclk) begin
        mul_gram_first  <= gram_first;
        mul_gram_second <= gram_second;
        mul_s1_i        <= op_s1_i;
        mul_s1_q        <= op_s1_q;
        mul_s2_i        <= op_s2_i;
        mul_s2_q        <= op_s2_q;
        mul_energy      <= op_energy;
    end

    // The next slot's shift arrives while this slot's phase 1 is summed
    always @(posedge gclk) begin
        sum_shift <= gram_shift;
    end

    // Multiplier m: 0 first x S1_I, 1 second x S2_I, 2 first x S1_Q,
    // 3 second x S2_Q. The 27-bit factor splits into a signed high part of
    // 13 bits and an unsigned low part of 14 bits.
    wire signed [15:0] solve_factor_gram [0:3];
    wire signed [26:0] solve_factor_sum  [0:3];
    wire signed [42:0] solve_product     [0:3];

    assign solve_factor_gram[0] = mul_gram_first;
    assign solve_factor_gram[1] = mul_gram_second;
    assign solve_factor_gram[2] = mul_gram_first;
    assign solve_factor_gram[3] = mul_gram_second;
    assign solve_factor_sum[0]  = mul_s1_i;
    assign solve_factor_sum[1]  = mul_s2_i;
    assign solve_factor_sum[2]  = mul_s1_q;
    assign solve_factor_sum[3]  = mul_s2_q;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_solve_multiplier
            reg signed [30:0] part_low;
            reg signed [28:0] part_high;

            always @(posedge gclk) begin
                part_low  <= solve_factor_gram[index] * $signed({1'b0, solve_factor_sum[index][13:0]});
                part_high <= solve_factor_gram[index] * $signed(solve_factor_sum[index][26:14]);
            end

            assign solve_product[index] = $signed({part_high, 14'd0}) + part_low;
        end
    endgenerate

    // Residual factors follow the phase: S1 with A, S2 with B
    reg signed [26:0] part_pair_i;
    reg signed [26:0] part_pair_q;
    reg        [31:0] part_energy;
    reg signed [43:0] sum_i;
    reg signed [43:0] sum_q;
    reg signed [26:0] sum_pair_i;
    reg signed [26:0] sum_pair_q;
    reg        [31:0] sum_energy;

    always @(posedge gclk) begin
        part_pair_i <= mul_phase ? mul_s2_i : mul_s1_i;
        part_pair_q <= mul_phase ? mul_s2_q : mul_s1_q;
        part_energy <= mul_energy;
        sum_i       <= solve_product[0] + solve_product[1];
        sum_q       <= solve_product[2] + solve_product[3];
        sum_pair_i  <= part_pair_i;
        sum_pair_q  <= part_pair_q;
        sum_energy  <= part_energy;
    end

    // ------------------------------------------------------------------------
    // Shift and saturation
    // ------------------------------------------------------------------------

    wire signed [43:0] shifted_i;
    wire signed [43:0] shifted_q;
    wire        [15:0] limited_i;
    wire        [15:0] limited_q;
    wire        [31:0] coefficient;

    assign shifted_i = sum_i >>> sum_shift;
    assign shifted_q = sum_q >>> sum_shift;

    assign limited_i = (shifted_i[43:15] == {29{shifted_i[43]}}) ? shifted_i[15:0] : (shifted_i[43] ? 16'h8000 : 16'h7fff);
    assign limited_q = (shifted_q[43:15] == {29{shifted_q[43]}}) ? shifted_q[15:0] : (shifted_q[43] ? 16'h8000 : 16'h7fff);

    // A slot that is not enabled gets zero coefficients
    assign coefficient = sum_enable ? {limited_q, limited_i} : 32'd0;

    // ------------------------------------------------------------------------
    // Coefficient store
    // ------------------------------------------------------------------------

    wire [64*NOTCHES-1:0] store;

    generate
        for (slot = 0; slot < NOTCHES; slot = slot + 1) begin : g_store
            reg [31:0] coef_a;
            reg [31:0] coef_b;
            wire       write;

            assign write = sum_valid & (sum_slot == slot);

            always @(posedge gclk) begin
                if (write & ~sum_phase)
                    coef_a <= coefficient;
                if (write & sum_phase)
                    coef_b <= coefficient;
            end

            assign store[64 * slot +: 64] = {coef_b, coef_a};
        end
    endgenerate

    // The store holds while the front gate is closed, so the read is
    // combinational from it.
    always @(*) begin
        coef_data = 64'd0;
        for (entry = 0; entry < NOTCHES; entry = entry + 1) begin
            if (coef_sel == entry)
                coef_data = coef_data | store[64 * entry +: 64];
        end
    end

    // ------------------------------------------------------------------------
    // Residual multipliers
    // ------------------------------------------------------------------------

    reg signed [15:0] coef_i;
    reg signed [15:0] coef_q;
    reg signed [26:0] coef_pair_i;
    reg signed [26:0] coef_pair_q;
    reg        [31:0] coef_energy;

    always @(posedge gclk) begin
        coef_i      <= coefficient[15:0];
        coef_q      <= coefficient[31:16];
        coef_pair_i <= sum_pair_i;
        coef_pair_q <= sum_pair_q;
        coef_energy <= sum_energy;
    end

    reg signed [30:0] rpart_low_i;
    reg signed [28:0] rpart_high_i;
    reg signed [30:0] rpart_low_q;
    reg signed [28:0] rpart_high_q;
    reg        [31:0] rpart_energy;
    reg signed [43:0] rprod_dot;
    reg        [31:0] rprod_energy;

    always @(posedge gclk) begin
        rpart_low_i  <= coef_i * $signed({1'b0, coef_pair_i[13:0]});
        rpart_high_i <= coef_i * $signed(coef_pair_i[26:14]);
        rpart_low_q  <= coef_q * $signed({1'b0, coef_pair_q[13:0]});
        rpart_high_q <= coef_q * $signed(coef_pair_q[26:14]);
        rpart_energy <= coef_energy;
        rprod_dot    <= $signed({rpart_high_i, 14'd0}) + rpart_low_i + $signed({rpart_high_q, 14'd0}) + rpart_low_q;
        rprod_energy <= rpart_energy;
    end

    // ------------------------------------------------------------------------
    // Residual and sum
    // ------------------------------------------------------------------------

    // R = E - floor(D / 128) is formed as floor((128 E + 127 - D) / 128), so
    // phase 0 starts from 128 E + 127 less its two terms and phase 1
    // subtracts the other two before the single shift.
    reg  signed [45:0] residual_head;
    wire signed [45:0] residual_full;
    wire signed [38:0] residual_shifted;
    wire        [31:0] residual_limited;
    reg         [31:0] rout_residual;
    wire        [32:0] resid_total;

    assign residual_full    = residual_head - rprod_dot;
    assign residual_shifted = residual_full[45:7];
    assign residual_limited = residual_shifted[38] ? 32'd0 : ((|residual_shifted[37:32]) ? 32'hffffffff : residual_shifted[31:0]);

    always @(posedge gclk) begin
        if (rprod_valid & ~rprod_phase)
            residual_head <= $signed({7'd0, rprod_energy, 7'h7f}) - rprod_dot;
        rout_residual <= rprod_enable ? residual_limited : 32'd0;
    end

    assign resid_total = {1'b0, resid_sum} + {1'b0, rout_residual};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            resid_sum <= 32'd0;
            fit_done  <= 1'b0;
        end else begin
            if (close_delay2)
                resid_sum <= 32'd0;
            else if (rout_valid & rout_phase)
                resid_sum <= resid_total[32] ? 32'hffffffff : resid_total[31:0];
            fit_done <= rout_valid & rout_last;
        end
    end

    // ------------------------------------------------------------------------
    // Gate request
    // ------------------------------------------------------------------------

    assign busy = acc1_valid | acc2_valid | acc3_valid | mul1_valid | mul2_valid
                | close_delay1 | close_delay2 | issuing
                | req_valid | sel_valid | op_valid | mul_valid | part_valid | sum_valid
                | coef_valid | rpart_valid | rprod_valid | rout_valid | fit_done;

endmodule
