// ============================================================================
// impulse_detector.v  Pilot error energy and its 16-symbol statistics
// ============================================================================

module impulse_detector (
    input  wire        clk,
    input  wire        gclk_front,
    input  wire        gclk_stats,
    input  wire        rst_n,

    // Beat stream
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire [47:0] beat_tones,
    input  wire [7:0]  beat_codes,
    input  wire        beat_hit,
    input  wire        sym_close,
    input  wire [10:0] cfg_pilot_amp,

    // Pilot error
    output reg         pe_valid,
    output wire [31:0] pe,

    // Statistics
    input  wire        stats_push,
    input  wire        stats_restart,
    output wire        stat_ready,
    output wire [31:0] stat_mean,
    output wire [31:0] stat_mad,

    // Gate requests
    output wire        busy_front,
    output wire        busy_stats
);

    genvar index;

    // ------------------------------------------------------------------------
    // Pilot errors
    // ------------------------------------------------------------------------

    // Error e of part 2t + c (tone t, 0 = I, 1 = Q). Pilots in a notch window
    // and tones of other classes enter as zero.
    wire [1:0]         tone_pilot;
    wire signed [12:0] pilot_amp;
    reg                error_valid;
    wire [51:0]        error_part;

    assign tone_pilot[0] = beat_valid & ~beat_hit & (beat_codes[1:0] == 2'd1);
    assign tone_pilot[1] = beat_valid & ~beat_hit & (beat_codes[5:4] == 2'd1);
    assign pilot_amp     = {2'b00, cfg_pilot_amp};

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_error
            wire signed [12:0] received;
            wire               negative;
            reg  signed [12:0] error;

            assign received = {beat_tones[12 * index + 11], beat_tones[12 * index +: 12]};
            assign negative = beat_codes[4 * (index / 2) + 2 + (index % 2)];

            always @(posedge gclk_front) begin
                if (!tone_pilot[index / 2])
                    error <= 13'sd0;
                else if (negative)
                    error <= received + pilot_amp;
                else
                    error <= received - pilot_amp;
            end

            assign error_part[13 * index +: 13] = error;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Error squares
    // ------------------------------------------------------------------------

    // Each square splits its second factor into a signed high part of six
    // bits and an unsigned low part of seven bits
    reg                part_valid;
    reg                sum_valid;
    wire signed [25:0] error_square [0:3];

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_square
            wire signed [12:0] error;
            reg  signed [20:0] part_low;
            reg  signed [18:0] part_high;

            assign error = error_part[13 * index +: 13];

            always @(posedge gclk_front) begin
                part_low  <= error * $signed({1'b0, error[6:0]});
                part_high <= error * $signed(error[12:7]);
            end

            assign error_square[index] = $signed({part_high, 7'd0}) + part_low;
        end
    endgenerate

    reg [25:0] beat_error;

    always @(posedge gclk_front) begin
        beat_error <= error_square[0] + error_square[1] + error_square[2] + error_square[3];
    end

    // ------------------------------------------------------------------------
    // Symbol pilot error
    // ------------------------------------------------------------------------

    // The sum is wide enough for 1,024 beats, so it never wraps and its
    // saturation stays out of the accumulation loop
    reg  [36:0] error_sum;
    reg         close_delay1;
    reg         close_delay2;

    always @(posedge gclk_front or negedge rst_n) begin
        if (!rst_n) begin
            error_valid  <= 1'b0;
            part_valid   <= 1'b0;
            sum_valid    <= 1'b0;
            close_delay1 <= 1'b0;
            close_delay2 <= 1'b0;
            pe_valid     <= 1'b0;
            error_sum    <= 37'd0;
        end else begin
            error_valid  <= |tone_pilot;
            part_valid   <= error_valid;
            sum_valid    <= part_valid;
            close_delay1 <= sym_close;
            close_delay2 <= close_delay1;
            pe_valid     <= close_delay2;
            if (beat_valid & beat_first)
                error_sum <= 37'd0;
            else if (sum_valid)
                error_sum <= error_sum + {11'd0, beat_error};
        end
    end

    // The sum holds until the next symbol's first beat, long after the push
    assign pe = (|error_sum[36:32]) ? 32'hffffffff : error_sum[31:0];

    // ------------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------------

    // After a push that fills the history, the entries rotate once through
    // position 15 while the deviation from the mean is summed, one per cycle.
    reg  [511:0] history;
    reg  [4:0]  history_count;
    reg  [35:0] history_sum;
    reg         rotating;
    reg  [3:0]  rotate_step;
    reg  [35:0] deviation_sum;
    reg  [31:0] deviation_mean;
    wire [31:0] oldest;
    wire [31:0] mean;
    wire [32:0] difference;
    wire [31:0] difference_reverse;
    wire [31:0] deviation;
    wire [35:0] deviation_total;
    wire [35:0] pushed_sum;
    wire        push_full;

    assign oldest     = history[511:480];
    assign mean       = history_sum[35:4];
    // Both differences are formed side by side to keep one carry chain
    // ahead of the sum
    assign difference         = {1'b0, oldest} - {1'b0, mean};
    assign difference_reverse = mean - oldest;
    assign deviation          = difference[32] ? difference_reverse : difference[31:0];
    assign deviation_total = deviation_sum + {4'd0, deviation};

    // A restart in the same cycle as a push empties the history first
    assign push_full  = (history_count == 5'd16) & ~stats_restart;
    assign pushed_sum = (stats_restart ? 36'd0 : history_sum) + {4'd0, pe} - (push_full ? {4'd0, oldest} : 36'd0);

    always @(posedge gclk_stats) begin
        if (stats_push)
            history <= {history[479:0], pe};
        else if (rotating)
            history <= {history[479:0], oldest};
    end

    always @(posedge gclk_stats or negedge rst_n) begin
        if (!rst_n) begin
            history_count  <= 5'd0;
            history_sum    <= 36'd0;
            rotating       <= 1'b0;
            rotate_step    <= 4'd0;
            deviation_sum  <= 36'd0;
            deviation_mean <= 32'd0;
        end else begin
            if (stats_push) begin
                history_count <= (history_count == 5'd16 & ~stats_restart) ? 5'd16 : (stats_restart ? 5'd1 : history_count + 5'd1);
                history_sum   <= pushed_sum;
            end else if (stats_restart) begin
                history_count <= 5'd0;
                history_sum   <= 36'd0;
            end

            if (stats_restart & ~stats_push) begin
                rotating <= 1'b0;
            end else if (stats_push) begin
                rotating <= (history_count >= 5'd15) & ~stats_restart;
            end else if (rotating & (rotate_step == 4'd15)) begin
                rotating <= 1'b0;
            end

            if (stats_push | ~rotating) begin
                rotate_step   <= 4'd0;
                deviation_sum <= 36'd0;
            end else begin
                rotate_step   <= rotate_step + 4'd1;
                deviation_sum <= deviation_total;
            end

            if (stats_restart)
                deviation_mean <= 32'd0;
            else if (rotating & (rotate_step == 4'd15))
                deviation_mean <= deviation_total[35:4];
        end
    end

    assign stat_ready = (history_count == 5'd16);
    assign stat_mean  = stat_ready ? mean : 32'd0;
    assign stat_mad   = deviation_mean;

    // ------------------------------------------------------------------------
    // Gate requests
    // ------------------------------------------------------------------------

    assign busy_front = error_valid | part_valid | sum_valid | close_delay1 | close_delay2 | pe_valid;
    assign busy_stats = stats_push | stats_restart | rotating;

endmodule
