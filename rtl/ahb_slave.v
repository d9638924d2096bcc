// ============================================================================
// ahb_slave.v  AHB-Lite slave with registered responses
// ============================================================================

module ahb_slave (
    input  wire        clk,
    input  wire        rst_n,

    // AHB-Lite
    input  wire        hsel,
    input  wire [13:0] haddr,
    // NONSEQ and SEQ are served alike, so htrans[0] is not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg  [31:0] hrdata,
    output reg         hresp,
    output reg         irq_out,

    // Bridge
    output reg         req,
    output reg         write,
    output reg  [11:0] addr,
    output wire [31:0] wdata,
    input  wire        ack,
    input  wire [31:0] rdata,
    input  wire        error,
    input  wire        core_ready,
    input  wire        core_down,
    input  wire        irq_in
);

    localparam WAIT_LIMIT = 6'd63;

    wire       accept;
    wire       aligned;
    reg        active;
    reg        issued;
    reg        error_first;
    reg  [5:0] wait_count;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    assign accept  = hsel && htrans[1] && hready && hreadyout;
    assign aligned = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

    always @(posedge clk) begin
        if (accept) begin
            write <= hwrite;
            addr  <= haddr[13:2];
        end
    end

    // The master holds hwdata for the whole data phase
    assign wdata = hwdata;

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hreadyout   <= 1'b1;
            hresp       <= 1'b0;
            hrdata      <= 32'd0;
            req         <= 1'b0;
            active      <= 1'b0;
            issued      <= 1'b0;
            error_first <= 1'b0;
            wait_count  <= 6'd0;
        end else begin
            hrdata <= 32'd0;
            req    <= 1'b0;

            if (accept) begin
                hreadyout  <= 1'b0;
                wait_count <= 6'd0;
                if (aligned) begin
                    hresp  <= 1'b0;
                    active <= 1'b1;
                    issued <= core_ready;
                    req    <= core_ready;
                end else begin
                    hresp       <= 1'b1;
                    error_first <= 1'b1;
                end
            end else if (error_first) begin
                hreadyout   <= 1'b1;
                error_first <= 1'b0;
            end else if (active) begin
                if (issued && ack) begin
                    active <= 1'b0;
                    issued <= 1'b0;
                    if (error) begin
                        hresp       <= 1'b1;
                        error_first <= 1'b1;
                    end else begin
                        hreadyout <= 1'b1;
                        if (!write)
                            hrdata <= rdata;
                    end
                end else if (issued && core_down) begin
                    active      <= 1'b0;
                    issued      <= 1'b0;
                    hresp       <= 1'b1;
                    error_first <= 1'b1;
                end else if (!issued && core_ready) begin
                    issued <= 1'b1;
                    req    <= 1'b1;
                end else if (!issued && wait_count == WAIT_LIMIT) begin
                    active      <= 1'b0;
                    hresp       <= 1'b1;
                    error_first <= 1'b1;
                end else if (!issued) begin
                    wait_count <= wait_count + 6'd1;
                end
            end else begin
                hreadyout <= 1'b1;
                hresp     <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq_out <= 1'b0;
        else
            irq_out <= irq_in;
    end

endmodule
