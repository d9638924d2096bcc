// ============================================================================
// sky130_sram_1kbyte_1rw1r_8x1024_8.v  Quiet behavioural model of the 1024x8 SRAM macro
// ============================================================================

// Same pins and timing as the kit's model: inputs are sampled at the rising
// edge, the array is written and read at the falling edge, and read data is
// unknown from just after the rising edge until the falling edge. It prints
// nothing, so that long testbench runs stay fast.

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    input  wire             clk0,
    input  wire             csb0,
    input  wire             web0,
    input  wire [0:0]       wmask0,
    input  wire [9:0]       addr0,
    input  wire [7:0]      din0,
    output reg  [7:0]      dout0,
    input  wire             clk1,
    input  wire             csb1,
    input  wire [9:0]       addr1,
    output reg  [7:0]      dout1
);

    reg [7:0] mem [0:1023];

    reg             csb0_reg;
    reg             web0_reg;
    reg [0:0]       wmask0_reg;
    reg [9:0]       addr0_reg;
    reg [7:0]      din0_reg;
    reg             csb1_reg;
    reg [9:0]       addr1_reg;

    integer lane;

    // Port 0
    always @(posedge clk0 or negedge clk0) begin
        if (clk0) begin
            csb0_reg   <= csb0;
            web0_reg   <= web0;
            wmask0_reg <= wmask0;
            addr0_reg  <= addr0;
            din0_reg   <= din0;
            dout0      <= {8{1'bx}};
        end else begin
            if (!csb0_reg && !web0_reg) begin
                for (lane = 0; lane < 1; lane = lane + 1) begin
                    if (wmask0_reg[lane])
                        mem[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
                end
            end
            if (!csb0_reg && web0_reg)
                dout0 <= mem[addr0_reg];
        end
    end

    // Port 1
    always @(posedge clk1 or negedge clk1) begin
        if (clk1) begin
            csb1_reg  <= csb1;
            addr1_reg <= addr1;
            dout1     <= {8{1'bx}};
        end else begin
            if (!csb1_reg)
                dout1 <= mem[addr1_reg];
        end
    end

endmodule
