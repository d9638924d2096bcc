// ============================================================================
// tone_buffer.v  Two banks of held symbols, three macros each
// ============================================================================

module tone_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // Write from ingress
    input  wire        wr_en,
    input  wire        wr_bank,
    input  wire [8:0]  wr_addr,
    input  wire [95:0] wr_data,

    // Read from reconstruction
    input  wire        rd_en,
    input  wire        rd_bank,
    input  wire [8:0]  rd_addr,
    output wire [95:0] rd_data
);

    // ------------------------------------------------------------------------
    // Bank port registers
    // ------------------------------------------------------------------------

    // Each bank has one register set beside its macros. Address and data load
    // only on an access to that bank, and a write wins over a read of the
    // same bank.
    //
    // Only the chip selects see every edge. The rest of each register set
    // sits behind gates that open on an access to the bank, and each macro
    // takes a clock edge only when its chip select is active (sram_512x32).
    wire        a_write;
    wire        a_read;
    wire        b_write;
    wire        b_read;
    reg         a_csb;
    reg         a_web;
    reg  [8:0]  a_addr;
    wire [95:0] a_din;
    reg         b_csb;
    reg         b_web;
    reg  [8:0]  b_addr;
    wire [95:0] b_din;

    assign a_write = wr_en & ~wr_bank;
    assign a_read  = rd_en & ~rd_bank & ~a_write;
    assign b_write = wr_en & wr_bank;
    assign b_read  = rd_en & rd_bank & ~b_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_csb <= 1'b1;
            b_csb <= 1'b1;
        end else begin
            a_csb <= ~(a_write | a_read);
            b_csb <= ~(b_write | b_read);
        end
    end

    // The address and write-enable registers take a clock only on an access
    // to their bank. The enables are shallow functions of the writer's and
    // reader's registers, so they settle early in the cycle.
    wire a_port_clk;
    wire b_port_clk;

    clock_gate u_port_gate_a (
        .clk       (clk),
        .enable    (a_write | a_read),
        .test_mode (test_mode),
        .gclk      (a_port_clk)
    );

    clock_gate u_port_gate_b (
        .clk       (clk),
        .enable    (b_write | b_read),
        .test_mode (test_mode),
        .gclk      (b_port_clk)
    );

    always @(posedge a_port_clk) begin
        a_web  <= a_read;
        a_addr <= a_write ? wr_addr : rd_addr;
    end

    always @(posedge b_port_clk) begin
        b_web  <= b_read;
        b_addr <= b_write ? wr_addr : rd_addr;
    end

    // The write data registers take a clock only on a write to their bank,
    // one gate for the slice beside each macro. Held otherwise, they are the
    // largest group of registers on the ungated clock.
    wire [2:0] a_din_clk;
    wire [2:0] b_din_clk;

    genvar slice;
    generate
        for (slice = 0; slice < 3; slice = slice + 1) begin : g_din
            clock_gate u_gate_a (
                .clk       (clk),
                .enable    (a_write),
                .test_mode (test_mode),
                .gclk      (a_din_clk[slice])
            );

            clock_gate u_gate_b (
                .clk       (clk),
                .enable    (b_write),
                .test_mode (test_mode),
                .gclk      (b_din_clk[slice])
            );

            reg [31:0] a_slice;
            reg [31:0] b_slice;

            always @(posedge a_din_clk[slice]) begin
                a_slice <= wr_data[32*slice +: 32];
            end

            always @(posedge b_din_clk[slice]) begin
                b_slice <= wr_data[32*slice +: 32];
            end

            assign a_din[32*slice +: 32] = a_slice;
            assign b_din[32*slice +: 32] = b_slice;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire [95:0] a_dout;
    wire [95:0] b_dout;

    sram_512x32 #(
        .USE_PORT1 (0)
    ) u_bank_a0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .csb0      (a_csb),
        .web0      (a_web),
        .addr0     (a_addr),
        .din0      (a_din[31:0]),
        .dout0     (a_dout[31:0]),
        .csb1      (1'b1),
        .addr1     (9'd0),
        .dout1     ()
    );

    sram_512x32 #(
        .USE_PORT1 (0)
    ) u_bank_a1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .csb0      (a_csb),
        .web0      (a_web),
        .addr0     (a_addr),
        .din0      (a_din[63:32]),
        .dout0     (a_dout[63:32]),
        .csb1      (1'b1),
        .addr1     (9'd0),
        .dout1     ()
    );

    sram_512x32 #(
        .USE_PORT1 (0)
    ) u_bank_a2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .csb0      (a_csb),
        .web0      (a_web),
        .addr0     (a_addr),
        .din0      (a_din[95:64]),
        .dout0     (a_dout[95:64]),
        .csb1      (1'b1),
        .addr1     (9'd0),
        .dout1     ()
    );

    sram_512x32 #(
        .USE_PORT1 (0)
    ) u_bank_b0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .csb0      (b_csb),
        .web0      (b_web),
        .addr0     (b_addr),
        .din0      (b_din[31:0]),
        .dout0     (b_dout[31:0]),
        .csb1      (1'b1),
        .addr1     (9'd0),
        .dout1     ()
    );

    sram_512x32 #(
        .USE_PORT1 (0)
    ) u_bank_b1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .csb0      (b_csb),
        .web0      (b_web),
        .addr0     (b_addr),
        .din0      (b_din[63:32]),
        .dout0     (b_dout[63:32]),
        .csb1      (1'b1),
        .addr1     (9'd0),
        .dout1     ()
    );

    sram_512x32 #(
        .USE_PORT1 (0)
    ) u_bank_b2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .csb0      (b_csb),
        .web0      (b_web),
        .addr0     (b_addr),
        .din0      (b_din[95:64]),
        .dout0     (b_dout[95:64]),
        .csb1      (1'b1),
        .addr1     (9'd0),
        .dout1     ()
    );

    // ------------------------------------------------------------------------
    // Read data select
    // ------------------------------------------------------------------------

    // The bank of each read follows it to the macro read registers, so the
    // select changes with the data three cycles after the read.
    reg read_port;
    reg read_macro;
    reg port_bank;
    reg macro_bank;
    reg data_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_port  <= 1'b0;
            read_macro <= 1'b0;
        end else begin
            read_port  <= a_read | b_read;
            read_macro <= read_port;
        end
    end

    always @(posedge clk) begin
        if (a_read | b_read)
            port_bank <= b_read;
        if (read_port)
            macro_bank <= port_bank;
        if (read_macro)
            data_bank <= macro_bank;
    end

    assign rd_data = data_bank ? b_dout : a_dout;

endmodule
