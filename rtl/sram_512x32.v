// ============================================================================
// sram_512x32.v  512x32 two-port SRAM with registered read data
// ============================================================================

module sram_512x32 #(
    parameter USE_PORT1 = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        csb0,
    input  wire        web0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,

    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    wire        clk1;
    wire        csb1_pin;
    wire [8:0]  addr1_pin;
    reg         read0_pending;
    reg         read1_pending;

    // Macro clocks. Each port's clock pin takes the edge of every access and
    // the edge after the last one, which latches the deselect, so the macro
    // idles deselected as it would on a free clock. Every user drives csb0
    // and csb1 from a register loaded in the cycle before the access, so the
    // gate enables settle early in the cycle.
    wire clk0;
    reg  port0_selected;

    clock_gate u_clk0_gate (
        .clk       (clk),
        .enable    (!csb0 || port0_selected),
        .test_mode (test_mode),
        .gclk      (clk0)
    );

    always @(posedge clk0 or negedge rst_n) begin
        if (!rst_n)
            port0_selected <= 1'b0;
        else
            port0_selected <= !csb0;
    end

    // Port 1 tie-off when unused
    generate
        if (USE_PORT1) begin : g_port1
            reg port1_selected;

            clock_gate u_clk1_gate (
                .clk       (clk),
                .enable    (!csb1 || port1_selected),
                .test_mode (test_mode),
                .gclk      (clk1)
            );

            always @(posedge clk1 or negedge rst_n) begin
                if (!rst_n)
                    port1_selected <= 1'b0;
                else
                    port1_selected <= !csb1;
            end

            assign csb1_pin  = csb1;
            assign addr1_pin = addr1;
        end else begin : g_no_port1
            assign clk1      = 1'b0;
            assign csb1_pin  = 1'b1;
            assign addr1_pin = {9{1'b0}};
        end
    endgenerate

    // Macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk0),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (4'b1111),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (macro_dout0),
        .clk1   (clk1),
        .csb1   (csb1_pin),
        .addr1  (addr1_pin),
        .dout1  (macro_dout1)
    );

    // Read capture beside the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read0_pending <= 1'b0;
            read1_pending <= 1'b0;
        end else begin
            read0_pending <= !csb0 && web0;
            read1_pending <= !csb1_pin;
        end
    end

    // The read data registers take a clock edge only after a read
    wire read_clk;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read0_pending | read1_pending),
        .test_mode (test_mode),
        .gclk      (read_clk)
    );

    always @(posedge read_clk) begin
        if (read0_pending)
            dout0 <= macro_dout0;
    end

    always @(posedge read_clk) begin
        if (read1_pending)
            dout1 <= macro_dout1;
    end

endmodule
