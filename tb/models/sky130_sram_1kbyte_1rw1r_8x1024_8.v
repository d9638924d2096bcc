// ============================================================================
// sky130_sram_1kbyte_1rw1r_8x1024_8.v  Quiet behavioural model of the 1024x8 SRAM macro
// ============================================================================

// Same pins and timing as the kit's model: inputs are sampled at the rising
// edge, the array is written and read at the falling edge, and read data is
// unknown from just after the rising edge until the falling edge. A port-1
// read of the address that port 0 writes in the same cycle returns X on the
// written bytes and prints a warning, where the kit's model only warns. It
// prints nothing else, so that long testbench runs stay fast.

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
    integer read_lane;
    integer collisions;
    reg     settled;

    initial begin
        collisions = 0;
        settled    = 1'b0;
    end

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
            // Pins are judged only after both ports have been seen idle,
            // since two-state simulators start them at zero before reset.
            if (csb0_reg === 1'b1 && csb1_reg === 1'b1)
                settled <= 1'b1;

            if (!csb1_reg) begin
                dout1 <= mem[addr1_reg];

                // Collision with a port-0 write
                if (settled && !csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
                    for (read_lane = 0; read_lane < 1; read_lane = read_lane + 1) begin
                        if (wmask0_reg[read_lane])
                            dout1[read_lane*8 +: 8] <= 8'bxxxxxxxx;
                    end
                    collisions <= collisions + 1;
                    if (collisions < 10)
                        $display("WARNING %m: port 0 writes and port 1 reads address %0d in one cycle at %0t, read data X",
                                 addr1_reg, $time);
                end
            end
        end
    end

endmodule
