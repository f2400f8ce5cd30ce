// ----------------------------------------------------------------------
// tru_registers.sv    Configuration and status registers
// ----------------------------------------------------------------------

module tru_registers #(
    parameter int PHASOR_WIDTH = 10
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         axi_rst_n,

    // Requests from the AXI interface
    input  logic         write_request,
    input  logic [11:0]  write_address,
    input  logic [31:0]  write_data,
    input  logic [3:0]   write_strobe,
    output logic         write_ack,
    output logic         write_error,
    input  logic         read_request,
    input  logic [11:0]  read_address,
    output logic [31:0]  read_data,
    output logic         read_ack,
    output logic         read_error,

    // Configuration
    output logic         train,
    output logic         bandwidth_fixed,
    output logic [2:0]   bandwidth_select,
    output logic [10:0]  delay,
    output logic         delay_written,
    output logic [23:0]  seed,
    output logic [255:0] bandwidth_table,

    // Status
    input  logic         train_done,
    input  logic [3:1]   aligned,
    input  logic [3:1]   failed,
    input  logic         loop_hold,
    input  logic         eq_valid,
    input  logic [2:0]   bandwidth_setting,
    input  logic [3:0]   clock_present,
    input  logic [3:0]   started,
    input  logic [3:0]   overflow,
    input  logic [3:0]   underflow,
    input  logic         bandwidth_changed,
    input  logic         train_ended,
    input  logic [15:0]  taps,
    input  logic [21:0]  variance,
    input  logic [2:0]   candidate,
    input  logic [31:0]  integral,
    input  logic [23:0]  advance
);

    // Word offsets, address bits [11:2]
    localparam logic [9:0] ID_OFFSET       = 10'h000;
    localparam logic [9:0] CTRL_OFFSET     = 10'h001;
    localparam logic [9:0] DELAY_OFFSET    = 10'h002;
    localparam logic [9:0] SEED_OFFSET     = 10'h003;
    localparam logic [9:0] STATUS_OFFSET   = 10'h004;
    localparam logic [9:0] EVENTS_OFFSET   = 10'h005;
    localparam logic [9:0] TAPS_OFFSET     = 10'h006;
    localparam logic [9:0] VARIANCE_OFFSET = 10'h007;
    localparam logic [9:0] INTEGRAL_OFFSET = 10'h008;
    localparam logic [9:0] ADVANCE_OFFSET  = 10'h009;
    localparam logic [6:0] TABLE_BLOCK     = 7'h02;

    localparam logic [23:0] MAGIC = 24'h545255;

    // ------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------

    // An AXI reset clears the acknowledges and blocks new accesses until
    // it ends. The AXI side drops its request only at its own next edge,
    // and a cleared acknowledge must not meet a request that is still high.

    logic axi_in_reset;
    logic serve_write;
    logic serve_read;

    always_ff @(posedge clk) begin
        axi_in_reset <= !axi_rst_n;
    end

    assign serve_read  = read_request && !read_ack && !write_ack && !axi_in_reset;
    assign serve_write = write_request && !read_request && !write_ack && !read_ack && !axi_in_reset;

    always_ff @(posedge clk) begin
        if (!rst_n || axi_in_reset) begin
            write_ack <= 1'b0;
            read_ack  <= 1'b0;
        end else begin
            write_ack <= serve_write || (write_ack && write_request);
            read_ack  <= serve_read || (read_ack && read_request);
        end
    end

    // ------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------

    logic [9:0]  write_offset;
    logic [31:0] write_mask;
    logic        write_hit;
    logic        write_ctrl;
    logic        write_delay;
    logic        write_seed;
    logic        write_events;
    logic [7:0]  write_table;

    assign write_offset = write_address[11:2];
    assign write_mask   = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    assign write_hit    = (write_offset <= ADVANCE_OFFSET) || (write_offset[9:3] == TABLE_BLOCK);

    assign write_ctrl   = serve_write && (write_offset == CTRL_OFFSET);
    assign write_delay  = serve_write && (write_offset == DELAY_OFFSET);
    assign write_seed   = serve_write && (write_offset == SEED_OFFSET);
    assign write_events = serve_write && (write_offset == EVENTS_OFFSET);

    for (genvar k = 0; k < 8; k++) begin : g_write_table
        assign write_table[k] = serve_write && (write_offset[9:3] == TABLE_BLOCK) && (write_offset[2:0] == 3'(k));
    end

    // ------------------------------------------------------------------
    // Byte merge and delay clamp
    // ------------------------------------------------------------------

    logic [7:0]  ctrl_merged;
    logic [31:0] delay_merged;
    logic [23:0] seed_merged;
    logic        delay_low;
    logic        delay_high;
    logic [10:0] delay_clamped;

    assign ctrl_merged  = ({1'd0, bandwidth_select, 2'd0, bandwidth_fixed, train} & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
    assign delay_merged = ({21'd0, delay} & ~write_mask) | (write_data & write_mask);
    assign seed_merged  = (seed & ~write_mask[23:0]) | (write_data[23:0] & write_mask[23:0]);

    // The whole 32-bit value is clamped, so 4096 is stored as 1024
    assign delay_low  = (delay_merged[31:3] == 29'd0);
    assign delay_high = (delay_merged[31:10] != 22'd0);

    always_comb begin
        if (delay_low) begin
            delay_clamped = 11'd8;
        end else if (delay_high) begin
            delay_clamped = 11'd1024;
        end else begin
            delay_clamped = delay_merged[10:0];
        end
    end

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    // The gate opens for every write and during reset, so the gated
    // registers take their reset values even when no write comes.

    logic config_enable;
    logic config_clock;

    assign config_enable = serve_write || !rst_n;

    tru_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (config_enable),
        .scan_en   (scan_en),
        .gated_clk (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (!rst_n) begin
            train            <= 1'b0;
            bandwidth_fixed  <= 1'b0;
            bandwidth_select <= 3'd0;
            delay            <= 11'd256;
            seed             <= 24'd0;
        end else begin
            if (write_ctrl) begin
                train            <= ctrl_merged[0];
                bandwidth_fixed  <= ctrl_merged[1];
                bandwidth_select <= ctrl_merged[6:4];
            end
            if (write_delay && (write_strobe != 4'd0)) begin
                delay <= delay_clamped;
            end
            if (write_seed) begin
                seed <= seed_merged;
            end
        end
    end

    // Bandwidth table, reset values follow the entry number
    for (genvar k = 0; k < 8; k++) begin : g_table
        localparam logic [3:0]  KP_RESET    = 4'(5 + k);
        localparam logic [4:0]  KI_RESET    = 5'(12 + 2 * k);
        localparam logic [4:0]  KR_RESET    = 5'(9 + 2 * k);
        localparam logic [15:0] LIMIT_RESET = (k == 7) ? 16'hFFFF : 16'(64 << k);

        logic [3:0]  kp;
        logic [4:0]  ki;
        logic [4:0]  kr;
        logic [15:0] limit;
        logic [31:0] entry;
        logic [31:0] merged;

        assign entry  = {limit, 2'd0, kr, ki, kp};
        assign merged = (entry & ~write_mask) | (write_data & write_mask);

        always_ff @(posedge config_clock) begin
            if (!rst_n) begin
                kp    <= KP_RESET;
                ki    <= KI_RESET;
                kr    <= KR_RESET;
                limit <= LIMIT_RESET;
            end else if (write_table[k]) begin
                kp    <= merged[3:0];
                ki    <= merged[8:4];
                kr    <= merged[13:9];
                limit <= merged[31:16];
            end
        end

        assign bandwidth_table[32*k +: 32] = entry;
    end

    // ------------------------------------------------------------------
    // Delay write pulse and events
    // ------------------------------------------------------------------

    logic [1:0] events;
    logic [1:0] events_set;
    logic [1:0] events_clear;

    assign events_set   = {train_ended, bandwidth_changed};
    assign events_clear = (write_events && write_strobe[0]) ? write_data[1:0] : 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_written <= 1'b0;
            events        <= 2'd0;
        end else begin
            delay_written <= write_delay && (write_strobe != 4'd0);
            events        <= events_set | (events & ~events_clear);
        end
    end

    // ------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------

    logic [9:0]  read_offset;
    logic [31:0] read_value;
    logic        read_hit;
    logic [31:0] status;

    assign read_offset = read_address[11:2];
    assign status      = {4'd0, underflow, overflow, started, clock_present, bandwidth_setting, eq_valid, loop_hold, failed, aligned, train_done};

    always_comb begin
        read_hit = 1'b1;
        case (read_offset)
            ID_OFFSET:       read_value = {MAGIC, 8'(PHASOR_WIDTH)};
            CTRL_OFFSET:     read_value = {25'd0, bandwidth_select, 2'd0, bandwidth_fixed, train};
            DELAY_OFFSET:    read_value = {21'd0, delay};
            SEED_OFFSET:     read_value = {8'd0, seed};
            STATUS_OFFSET:   read_value = status;
            EVENTS_OFFSET:   read_value = {30'd0, events};
            TAPS_OFFSET:     read_value = {16'd0, taps};
            VARIANCE_OFFSET: read_value = {5'd0, candidate, 2'd0, variance};
            INTEGRAL_OFFSET: read_value = integral;
            ADVANCE_OFFSET:  read_value = {{8{advance[23]}}, advance};
            default: begin
                if (read_offset[9:3] == TABLE_BLOCK) begin
                    read_value = bandwidth_table[32*read_offset[2:0] +: 32];
                end else begin
                    read_value = 32'd0;
                    read_hit   = 1'b0;
                end
            end
        endcase
    end

    // Read data holds from the serving cycle until the next read
    always_ff @(posedge clk) begin
        if (serve_read) begin
            read_data <= read_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_error <= 1'b0;
            read_error  <= 1'b0;
        end else begin
            if (serve_write) begin
                write_error <= !write_hit;
            end
            if (serve_read) begin
                read_error <= !read_hit;
            end
        end
    end

endmodule
