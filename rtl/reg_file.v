// ============================================================================
// reg_file.v  Registers, counters and table port arbitration
// ============================================================================

module reg_file #(
    parameter NOTCHES = 8
) (
    input  wire                  clk,
    input  wire                  gclk,
    input  wire                  rst_n,
    input  wire                  test_mode,
    output wire                  write_clock_en,

    // Register bus
    input  wire                  bus_req,
    input  wire                  bus_write,
    input  wire [11:0]           bus_addr,
    input  wire [31:0]           bus_wdata,
    output reg                   bus_ack,
    output wire [31:0]           bus_rdata,
    output reg                   bus_error,

    // Configuration
    output reg                   cfg_enable,
    output wire [NOTCHES*32-1:0] cfg_notch,
    output reg  [10:0]           cfg_pilot_amp,
    output reg  [7:0]            cfg_k_pilot,
    output reg  [7:0]            cfg_k_resid,
    output reg  [31:0]           cfg_abs_pilot,
    output reg  [31:0]           cfg_abs_resid,
    output reg  [7:0]            cfg_run_limit,
    output reg                   cfg_stats_restart,

    // Status and counters
    input  wire                  evt_drop_beat,
    input  wire                  evt_drop_sos,
    input  wire                  evt_incomplete,
    input  wire [15:0]           symbol_count,
    input  wire [15:0]           erased_count,
    input  wire                  run_limit_hit,
    input  wire [31:0]           last_pe,
    input  wire [31:0]           last_resid,
    input  wire                  stat_ready,
    input  wire [31:0]           stat_mean,
    input  wire [31:0]           stat_mad,
    input  wire [NOTCHES-1:0]    front_used,
    input  wire [NOTCHES-1:0]    recon_used,

    // Tone map
    output reg                   tmap0_csb,
    output reg                   tmap0_web,
    output reg  [9:0]            tmap0_addr,
    output reg  [7:0]            tmap0_din,
    input  wire [7:0]            tmap0_dout,
    input  wire                  tmap1_csb,
    input  wire [9:0]            tmap1_addr,
    input  wire                  tmap1_next_csb,
    input  wire [9:0]            tmap1_next_addr,

    // Basis table
    output reg                   basis0_csb,
    output reg                   basis0_web,
    output reg  [8:0]            basis0_addr,
    output reg  [31:0]           basis0_din,
    input  wire [31:0]           basis0_dout,
    input  wire                  basis1_csb,
    input  wire [8:0]            basis1_addr,
    input  wire                  basis1_next_csb,
    input  wire [8:0]            basis1_next_addr,
    input  wire                  basis_rd_en,
    input  wire [8:0]            basis_rd_addr,

    // Erasure map
    output reg                   emap0_csb,
    output reg                   emap0_web,
    output reg  [9:0]            emap0_addr,
    output reg  [7:0]            emap0_din,
    input  wire [7:0]            emap0_dout,
    input  wire                  log_en,
    input  wire [9:0]            log_addr,
    input  wire [7:0]            log_data,

    output reg                   irq
);

    localparam [7:0] NOTCH_COUNT = NOTCHES[7:0];
    localparam [7:0] VERSION     = 8'd1;

    // Read data sources
    localparam [1:0] FROM_REGISTER = 2'd0;
    localparam [1:0] FROM_TONE_MAP = 2'd1;
    localparam [1:0] FROM_BASIS    = 2'd2;
    localparam [1:0] FROM_ERASURE  = 2'd3;

    // ========================================================================
    // Address decode
    // ========================================================================

    wire [9:0] index = bus_addr[9:0];

    wire in_tone_map = (bus_addr[11:10] == 2'b00);
    wire in_basis    = (bus_addr[11:9] == 3'b010);
    wire in_erasure  = (bus_addr[11:10] == 2'b10);
    wire in_register = (bus_addr[11:10] == 2'b11);

    wire at_ctrl       = (index == 10'd0);
    wire at_command    = (index == 10'd1);
    wire at_status     = (index == 10'd2);
    wire at_pilot_amp  = (index == 10'd3);
    wire at_k_pilot    = (index == 10'd4);
    wire at_k_resid    = (index == 10'd5);
    wire at_abs_pilot  = (index == 10'd6);
    wire at_abs_resid  = (index == 10'd7);
    wire at_run_limit  = (index == 10'd8);
    wire at_read_only  = (index >= 10'd9) && (index <= 10'd19);
    wire at_notch      = (index[9:4] == 6'd4) && ({4'd0, index[3:0]} < NOTCH_COUNT);

    wire writable = at_ctrl || at_command || at_status || at_pilot_amp || at_k_pilot
                 || at_k_resid || at_abs_pilot || at_abs_resid || at_run_limit || at_notch;

    wire register_ok = in_register && (writable || (!bus_write && at_read_only));
    wire register_write = bus_req && in_register && bus_write;

    // Rejected accesses: unmapped space, erasure map writes, unknown or
    // read-only register offsets
    wire rejected = !in_tone_map && !in_basis && !(in_erasure && !bus_write) && !register_ok;

    // ========================================================================
    // Control registers
    // ========================================================================

    reg        ctrl_irq_en;
    reg        status_run_limit;

    // Registers that change only on a register write run on the gated clock
    assign write_clock_en = register_write;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable    <= 1'b0;
            ctrl_irq_en   <= 1'b0;
            cfg_pilot_amp <= 11'h200;
            cfg_k_pilot   <= 8'h30;
            cfg_k_resid   <= 8'h30;
            cfg_abs_pilot <= 32'hFFFF_FFFF;
            cfg_abs_resid <= 32'hFFFF_FFFF;
            cfg_run_limit <= 8'h08;
        end else if (register_write) begin
            if (at_ctrl) begin
                cfg_enable  <= bus_wdata[0];
                ctrl_irq_en <= bus_wdata[1];
            end
            if (at_pilot_amp)
                cfg_pilot_amp <= bus_wdata[10:0];
            if (at_k_pilot)
                cfg_k_pilot <= bus_wdata[7:0];
            if (at_k_resid)
                cfg_k_resid <= bus_wdata[7:0];
            if (at_abs_pilot)
                cfg_abs_pilot <= bus_wdata;
            if (at_abs_resid)
                cfg_abs_resid <= bus_wdata;
            if (at_run_limit)
                cfg_run_limit <= bus_wdata[7:0];
        end
    end

    // Command pulse, sticky status and interrupt. A run-limit event in the
    // cycle of a clearing write wins, so no event is lost.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_stats_restart <= 1'b0;
            status_run_limit  <= 1'b0;
            irq               <= 1'b0;
        end else begin
            cfg_stats_restart <= register_write && at_command && bus_wdata[0];
            if (run_limit_hit)
                status_run_limit <= 1'b1;
            else if (register_write && at_status && bus_wdata[1])
                status_run_limit <= 1'b0;
            irq <= status_run_limit && ctrl_irq_en;
        end
    end

    // ========================================================================
    // Notch slots
    // ========================================================================

    wire [NOTCHES-1:0] notch_enable;

    genvar slot;
    generate
        for (slot = 0; slot < NOTCHES; slot = slot + 1) begin : g_notch
            reg [26:0] fields;

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n)
                    fields <= 27'd0;
                else if (register_write && at_notch && (index[3:0] == slot))
                    fields <= {bus_wdata[31], bus_wdata[25:0]};
            end

            assign cfg_notch[32*slot+31:32*slot] = {fields[26], 5'd0, fields[25:0]};
            assign notch_enable[slot] = fields[26];
        end
    endgenerate

    // ========================================================================
    // Event counters
    // ========================================================================

    reg [15:0] drop_beats;
    reg [15:0] drop_sos;
    reg [15:0] incomplete;

    // The counters take a clock only on an event, which comes from a
    // register of the ingress, and while the core is in reset, so that they
    // see an edge with their reset asserted as the root gates do
    wire counter_clk;

    clock_gate u_counter_gate (
        .clk       (clk),
        .enable    (evt_drop_beat || evt_drop_sos || evt_incomplete || !rst_n),
        .test_mode (test_mode),
        .gclk      (counter_clk)
    );

    always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_beats <= 16'd0;
            drop_sos   <= 16'd0;
            incomplete <= 16'd0;
        end else begin
            if (evt_drop_beat)
                drop_beats <= drop_beats + 16'd1;
            if (evt_drop_sos)
                drop_sos <= drop_sos + 16'd1;
            if (evt_incomplete)
                incomplete <= incomplete + 16'd1;
        end
    end

    // ========================================================================
    // Register read
    // ========================================================================

    reg [31:0] register_value;
    reg [31:0] notch_value;
    integer    n;

    always @(*) begin
        notch_value = 32'd0;
        for (n = 0; n < NOTCHES; n = n + 1) begin
            if (index[3:0] == n[3:0])
                notch_value = cfg_notch[32*n +: 32];
        end
    end

    always @(*) begin
        register_value = 32'd0;
        case (index)
            10'd0:   register_value = {30'd0, ctrl_irq_en, cfg_enable};
            10'd2:   register_value = {30'd0, status_run_limit, !stat_ready};
            10'd3:   register_value = {21'd0, cfg_pilot_amp};
            10'd4:   register_value = {24'd0, cfg_k_pilot};
            10'd5:   register_value = {24'd0, cfg_k_resid};
            10'd6:   register_value = cfg_abs_pilot;
            10'd7:   register_value = cfg_abs_resid;
            10'd8:   register_value = {24'd0, cfg_run_limit};
            10'd9:   register_value = {16'd0, symbol_count};
            10'd10:  register_value = {16'd0, erased_count};
            10'd11:  register_value = {16'd0, drop_beats};
            10'd12:  register_value = {16'd0, drop_sos};
            10'd13:  register_value = {16'd0, incomplete};
            10'd14:  register_value = last_pe;
            10'd15:  register_value = last_resid;
            10'd16:  register_value = stat_ready ? stat_mean : 32'd0;
            10'd17:  register_value = stat_ready ? stat_mad : 32'd0;
            10'd18:  register_value = {{(32-NOTCHES){1'b0}}, notch_enable | front_used | recon_used};
            10'd19:  register_value = {16'd0, VERSION, NOTCH_COUNT};
            default: register_value = at_notch ? notch_value : 32'd0;
        endcase
    end

    // ========================================================================
    // Tone map port 0
    // ========================================================================

    // A port-1 read of the entry being written gets no defined value, so a
    // write waits while the reader's pins hold that entry now or will hold it
    // at the next edge. The present pins stand in while the reader's gate is
    // closed.
    reg  tone_map_waiting;
    wire tone_map_request = (bus_req && in_tone_map) || tone_map_waiting;
    wire tone_map_hit_now = !tmap1_csb && (tmap1_addr == bus_addr[9:0]);
    wire tone_map_hit_next = !tmap1_next_csb && (tmap1_next_addr == bus_addr[9:0]);
    wire tone_map_clash   = bus_write && (tone_map_hit_now || tone_map_hit_next);
    wire tone_map_start   = tone_map_request && !tone_map_clash;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmap0_csb        <= 1'b1;
            tmap0_web        <= 1'b1;
            tone_map_waiting <= 1'b0;
        end else begin
            tone_map_waiting <= tone_map_request && tone_map_clash;
            tmap0_csb        <= !tone_map_start;
            tmap0_web        <= !(tone_map_start && bus_write);
        end
    end

    // The port's address and data take a clock only while a bus access is
    // presented or waiting: both are registers, so the gate's enable is a
    // superset of the load enable that settles early in the cycle
    wire tone_map_port_clk;

    clock_gate u_tone_map_port_gate (
        .clk       (clk),
        .enable    (bus_req || tone_map_waiting),
        .test_mode (test_mode),
        .gclk      (tone_map_port_clk)
    );

    always @(posedge tone_map_port_clk) begin
        if (tone_map_start) begin
            tmap0_addr <= bus_addr[9:0];
            tmap0_din  <= bus_wdata[7:0];
        end
    end

    wire tone_map_read  = !tmap0_csb && tmap0_web;
    wire tone_map_wrote = !tmap0_csb && !tmap0_web;

    // ========================================================================
    // Basis table port 0
    // ========================================================================

    // Reconstruction reads pass through one register stage and always win
    reg  basis_waiting;
    reg  basis_on_pins;
    wire basis_hit_now  = !basis1_csb && (basis1_addr == bus_addr[8:0]);
    wire basis_hit_next = !basis1_next_csb && (basis1_next_addr == bus_addr[8:0]);
    wire basis_clash    = bus_write && (basis_hit_now || basis_hit_next);
    wire basis_pending  = (bus_req && in_basis) || basis_waiting;
    wire basis_start    = basis_pending && !basis_rd_en && !basis_clash;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            basis0_csb    <= 1'b1;
            basis0_web    <= 1'b1;
            basis_on_pins <= 1'b0;
            basis_waiting <= 1'b0;
        end else begin
            basis_waiting <= basis_pending && !basis_start;
            basis_on_pins <= basis_start;
            if (basis_rd_en) begin
                basis0_csb <= 1'b0;
                basis0_web <= 1'b1;
            end else if (basis_start) begin
                basis0_csb <= 1'b0;
                basis0_web <= !bus_write;
            end else begin
                basis0_csb <= 1'b1;
                basis0_web <= 1'b1;
            end
        end
    end

    // Address and data take a clock only on a reconstruction read or while
    // a bus access is presented or waiting, all from registers
    wire basis_port_clk;

    clock_gate u_basis_port_gate (
        .clk       (clk),
        .enable    (basis_rd_en || bus_req || basis_waiting),
        .test_mode (test_mode),
        .gclk      (basis_port_clk)
    );

    always @(posedge basis_port_clk) begin
        if (basis_rd_en)
            basis0_addr <= basis_rd_addr;
        else if (basis_start)
            basis0_addr <= bus_addr[8:0];
    end

    always @(posedge basis_port_clk) begin
        if (basis_start)
            basis0_din <= bus_wdata;
    end

    wire basis_read  = basis_on_pins && basis0_web;
    wire basis_wrote = basis_on_pins && !basis0_web;

    // ========================================================================
    // Erasure map port 0
    // ========================================================================

    // Log writes win. A waiting read goes in the next cycle and so returns
    // an entry written in the cycle it first asked for.
    reg  erasure_waiting;
    reg  erasure_on_pins;
    wire erasure_pending = (bus_req && in_erasure && !bus_write) || erasure_waiting;
    wire erasure_start   = erasure_pending && !log_en;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emap0_csb       <= 1'b1;
            emap0_web       <= 1'b1;
            erasure_on_pins <= 1'b0;
            erasure_waiting <= 1'b0;
        end else begin
            erasure_waiting <= erasure_pending && log_en;
            erasure_on_pins <= erasure_start;
            if (log_en) begin
                emap0_csb <= 1'b0;
                emap0_web <= 1'b0;
            end else if (erasure_start) begin
                emap0_csb <= 1'b0;
                emap0_web <= 1'b1;
            end else begin
                emap0_csb <= 1'b1;
                emap0_web <= 1'b1;
            end
        end
    end

    // Address and data take a clock only on a log write or while a bus read
    // is presented or waiting, all from registers
    wire erasure_port_clk;

    clock_gate u_erasure_port_gate (
        .clk       (clk),
        .enable    (log_en || bus_req || erasure_waiting),
        .test_mode (test_mode),
        .gclk      (erasure_port_clk)
    );

    always @(posedge erasure_port_clk) begin
        if (log_en) begin
            emap0_addr <= log_addr;
            emap0_din  <= log_data;
        end else if (erasure_start) begin
            emap0_addr <= bus_addr[9:0];
        end
    end

    // ========================================================================
    // Answer
    // ========================================================================

    reg        table_read_wait;
    reg  [1:0] table_source;
    reg  [1:0] answer_source;
    reg [31:0] register_answer;

    wire table_read_issued = tone_map_read || basis_read || (erasure_on_pins && emap0_web);
    wire register_done     = bus_req && (rejected || in_register);
    wire write_done        = tone_map_wrote || basis_wrote;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack         <= 1'b0;
            bus_error       <= 1'b0;
            table_read_wait <= 1'b0;
            table_source    <= FROM_REGISTER;
            answer_source   <= FROM_REGISTER;
        end else begin
            table_read_wait <= table_read_issued;
            bus_ack         <= register_done || write_done || table_read_wait;
            if (table_read_issued) begin
                if (tone_map_read)
                    table_source <= FROM_TONE_MAP;
                else if (basis_read)
                    table_source <= FROM_BASIS;
                else
                    table_source <= FROM_ERASURE;
            end
            if (register_done) begin
                bus_error     <= rejected;
                answer_source <= FROM_REGISTER;
            end else if (write_done) begin
                bus_error     <= 1'b0;
                answer_source <= FROM_REGISTER;
            end else if (table_read_wait) begin
                bus_error     <= 1'b0;
                answer_source <= table_source;
            end
        end
    end

    // The answer register takes a clock only with a request on the bus or a
    // table write on the pins, from registers
    wire answer_clk;

    clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (bus_req || !tmap0_csb || basis_on_pins),
        .test_mode (test_mode),
        .gclk      (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (register_done)
            register_answer <= (rejected || bus_write) ? 32'd0 : register_value;
        else if (write_done)
            register_answer <= 32'd0;
    end

    // Table data is used straight from the wrapper registers
    assign bus_rdata = (answer_source == FROM_TONE_MAP) ? {24'd0, tmap0_dout}
                     : (answer_source == FROM_BASIS)    ? basis0_dout
                     : (answer_source == FROM_ERASURE)  ? {24'd0, emap0_dout}
                     : register_answer;

endmodule
