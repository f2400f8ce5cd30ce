// ----------------------------------------------------------------------
// axi_miter.sv    AXI slave and register file against a mutant
// ----------------------------------------------------------------------

module axi_miter (
    // Next values of the resets and of the master's outputs
    input  logic         next_core_reset_n,
    input  logic         next_axi_reset_n,
    input  logic [11:0]  next_awaddr,
    input  logic         next_awvalid,
    input  logic [31:0]  next_wdata,
    input  logic [3:0]   next_wstrb,
    input  logic         next_wvalid,
    input  logic         next_bready,
    input  logic [11:0]  next_araddr,
    input  logic         next_arvalid,
    input  logic         next_rready,

    // Status from the core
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

    localparam int RESET_CYCLES = 16;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // Four solver steps make one clk_axi cycle and two clk_core cycles.
    // Both clocks rise at the step into phase 1.
    logic [1:0] phase = 2'd0;
    logic       clk_core;
    logic       clk_axi;

    always @($global_clock) begin
        phase <= phase + 2'd1;
    end

    assign clk_core = phase[0];
    assign clk_axi  = (phase == 2'd1) || (phase == 2'd2);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Both resets are low from power-up. A reset that falls stays low for
    // at least 16 cycles of its own clock.
    logic       rst_core_n = 1'b0;
    logic       axi_aresetn = 1'b0;
    logic [4:0] core_reset_cycles = 5'd1;
    logic [4:0] axi_reset_cycles = 5'd1;

    always @(posedge clk_core) begin
        rst_core_n <= next_core_reset_n;
        if (next_core_reset_n) begin
            core_reset_cycles <= 5'd0;
        end else if (core_reset_cycles != 5'(RESET_CYCLES)) begin
            core_reset_cycles <= core_reset_cycles + 5'd1;
        end
    end

    always @(posedge clk_axi) begin
        axi_aresetn <= next_axi_reset_n;
        if (next_axi_reset_n) begin
            axi_reset_cycles <= 5'd0;
        end else if (axi_reset_cycles != 5'(RESET_CYCLES)) begin
            axi_reset_cycles <= axi_reset_cycles + 5'd1;
        end
    end

    always @* begin
        if (!rst_core_n && core_reset_cycles < 5'(RESET_CYCLES)) begin
            assume (!next_core_reset_n);
        end
        if (!axi_aresetn && axi_reset_cycles < 5'(RESET_CYCLES)) begin
            assume (!next_axi_reset_n);
        end
    end

    // Core reset tree of tru
    logic reset_pin_n;
    logic reset_registers_n;
    logic units_in_reset;
    logic core_in_reset;

    always @(posedge clk_core) begin
        reset_pin_n       <= rst_core_n;
        reset_registers_n <= reset_pin_n;
        units_in_reset    <= !reset_pin_n;
    end

    assign core_in_reset = !rst_core_n || units_in_reset;

    // ------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------

    logic [11:0] awaddr;
    logic        awvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        rready;

    always @(posedge clk_axi) begin
        awaddr  <= next_awaddr;
        awvalid <= next_awvalid;
        wdata   <= next_wdata;
        wstrb   <= next_wstrb;
        wvalid  <= next_wvalid;
        bready  <= next_bready;
        araddr  <= next_araddr;
        arvalid <= next_arvalid;
        rready  <= next_rready;
    end

    // ------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------

    // Index 0 is the original, index 1 the mutant
    logic [1:0]         awready;
    logic [1:0]         wready;
    logic [1:0]         arready;
    logic [1:0]         bvalid;
    logic [1:0][1:0]    bresp;
    logic [1:0]         rvalid;
    logic [1:0][1:0]    rresp;
    logic [1:0][31:0]   rdata;
    logic [1:0]         train;
    logic [1:0]         bandwidth_fixed;
    logic [1:0][2:0]    bandwidth_select;
    logic [1:0][10:0]   delay;
    logic [1:0]         delay_written;
    logic [1:0][23:0]   seed;
    logic [1:0][255:0]  bandwidth_table;

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic        reset_held_n;
        logic        write_request;
        logic [11:0] write_address;
        logic [31:0] write_data;
        logic [3:0]  write_strobe;
        logic        write_ack;
        logic        write_error;
        logic        read_request;
        logic [11:0] read_address;
        logic [31:0] read_data;
        logic        read_ack;
        logic        read_error;

        if (copy == 0) begin : g_slave
            tru_axi_slave u_axi_slave (
                .clk           (clk_axi),
                .rst_n         (axi_aresetn),
                .core_in_reset (core_in_reset),
                .reset_held_n  (reset_held_n),
                .s_axi_awaddr  (awaddr),
                .s_axi_awvalid (awvalid),
                .s_axi_awready (awready[copy]),
                .s_axi_wdata   (wdata),
                .s_axi_wstrb   (wstrb),
                .s_axi_wvalid  (wvalid),
                .s_axi_wready  (wready[copy]),
                .s_axi_bresp   (bresp[copy]),
                .s_axi_bvalid  (bvalid[copy]),
                .s_axi_bready  (bready),
                .s_axi_araddr  (araddr),
                .s_axi_arvalid (arvalid),
                .s_axi_arready (arready[copy]),
                .s_axi_rdata   (rdata[copy]),
                .s_axi_rresp   (rresp[copy]),
                .s_axi_rvalid  (rvalid[copy]),
                .s_axi_rready  (rready),
                .write_request (write_request),
                .write_address (write_address),
                .write_data    (write_data),
                .write_strobe  (write_strobe),
                .write_ack     (write_ack),
                .write_error   (write_error),
                .read_request  (read_request),
                .read_address  (read_address),
                .read_data     (read_data),
                .read_ack      (read_ack),
                .read_error    (read_error)
            );
        end else begin : g_slave
            tru_axi_slave_mutant u_axi_slave (
                .clk           (clk_axi),
                .rst_n         (axi_aresetn),
                .core_in_reset (core_in_reset),
                .reset_held_n  (reset_held_n),
                .s_axi_awaddr  (awaddr),
                .s_axi_awvalid (awvalid),
                .s_axi_awready (awready[copy]),
                .s_axi_wdata   (wdata),
                .s_axi_wstrb   (wstrb),
                .s_axi_wvalid  (wvalid),
                .s_axi_wready  (wready[copy]),
                .s_axi_bresp   (bresp[copy]),
                .s_axi_bvalid  (bvalid[copy]),
                .s_axi_bready  (bready),
                .s_axi_araddr  (araddr),
                .s_axi_arvalid (arvalid),
                .s_axi_arready (arready[copy]),
                .s_axi_rdata   (rdata[copy]),
                .s_axi_rresp   (rresp[copy]),
                .s_axi_rvalid  (rvalid[copy]),
                .s_axi_rready  (rready),
                .write_request (write_request),
                .write_address (write_address),
                .write_data    (write_data),
                .write_strobe  (write_strobe),
                .write_ack     (write_ack),
                .write_error   (write_error),
                .read_request  (read_request),
                .read_address  (read_address),
                .read_data     (read_data),
                .read_ack      (read_ack),
                .read_error    (read_error)
            );
        end

        tru_registers u_registers (
            .clk               (clk_core),
            .rst_n             (reset_registers_n),
            .scan_en           (1'b0),
            .axi_rst_n         (reset_held_n),
            .write_request     (write_request),
            .write_address     (write_address),
            .write_data        (write_data),
            .write_strobe      (write_strobe),
            .write_ack         (write_ack),
            .write_error       (write_error),
            .read_request      (read_request),
            .read_address      (read_address),
            .read_data         (read_data),
            .read_ack          (read_ack),
            .read_error        (read_error),
            .train             (train[copy]),
            .bandwidth_fixed   (bandwidth_fixed[copy]),
            .bandwidth_select  (bandwidth_select[copy]),
            .delay             (delay[copy]),
            .delay_written     (delay_written[copy]),
            .seed              (seed[copy]),
            .bandwidth_table   (bandwidth_table[copy]),
            .train_done        (train_done),
            .aligned           (aligned),
            .failed            (failed),
            .loop_hold         (loop_hold),
            .eq_valid          (eq_valid),
            .bandwidth_setting (bandwidth_setting),
            .clock_present     (clock_present),
            .started           (started),
            .overflow          (overflow),
            .underflow         (underflow),
            .bandwidth_changed (bandwidth_changed),
            .train_ended       (train_ended),
            .taps              (taps),
            .variance          (variance),
            .candidate         (candidate),
            .integral          (integral),
            .advance           (advance)
        );
    end

    // ------------------------------------------------------------------
    // AXI4-Lite master rules
    // ------------------------------------------------------------------

    // A valid that is not taken stays high with its payload into the next
    // cycle, unless an AXI reset ends the transfer. The original's readies
    // decide the handshake.
    always @* begin
        if (axi_aresetn && next_axi_reset_n) begin
            if (awvalid && !awready[0]) begin
                assume (next_awvalid && next_awaddr == awaddr);
            end
            if (wvalid && !wready[0]) begin
                assume (next_wvalid && next_wdata == wdata && next_wstrb == wstrb);
            end
            if (arvalid && !arready[0]) begin
                assume (next_arvalid && next_araddr == araddr);
            end
        end
    end

    // ------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------

    // Each output is compared from the first edge at which its reset has
    // acted: the AXI outputs after the first clk_axi edge, the register
    // file after its third clk_core edge, and rdata once a read response
    // has been given, since rdata has no reset.
    logic       axi_compared = 1'b0;
    logic [1:0] core_edges = 2'd0;
    logic       read_seen = 1'b0;

    always @(posedge clk_axi) begin
        axi_compared <= 1'b1;
    end

    always @(posedge clk_core) begin
        if (core_edges != 2'd3) begin
            core_edges <= core_edges + 2'd1;
        end
    end

    always @($global_clock) begin
        if (axi_compared && rvalid[0]) begin
            read_seen <= 1'b1;
        end
    end

    always @* begin
        if (axi_compared) begin
            assert (awready[0] == awready[1]);
            assert (wready[0] == wready[1]);
            assert (arready[0] == arready[1]);
            assert (bvalid[0] == bvalid[1]);
            assert (bresp[0] == bresp[1]);
            assert (rvalid[0] == rvalid[1]);
            assert (rresp[0] == rresp[1]);
        end
        if (axi_compared && (read_seen || rvalid[0])) begin
            assert (rdata[0] == rdata[1]);
        end
        if (core_edges == 2'd3) begin
            assert (train[0] == train[1]);
            assert (bandwidth_fixed[0] == bandwidth_fixed[1]);
            assert (bandwidth_select[0] == bandwidth_select[1]);
            assert (delay[0] == delay[1]);
            assert (delay_written[0] == delay_written[1]);
            assert (seed[0] == seed[1]);
            assert (bandwidth_table[0] == bandwidth_table[1]);
        end
    end

    // ------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------

    // An address taken after its data, in a later cycle, is the case that
    // mutant 93 changes
    logic data_first = 1'b0;

    always @(posedge clk_axi) begin
        if (!axi_aresetn || awready[0]) begin
            data_first <= 1'b0;
        end else if (wready[0]) begin
            data_first <= 1'b1;
        end
    end

    // Reached cases
    always @* begin
        if (axi_compared && core_edges == 2'd3) begin
            cover (awready[0] && data_first && axi_aresetn && rst_core_n);
            cover (g_copy[0].write_address != g_copy[1].write_address);
            cover (bvalid[0] && bresp[0] == 2'b00 && seed[0] != 24'd0);
            cover (bvalid[0] && bresp[0] == 2'b10 && rst_core_n);
            cover (rvalid[0] && rresp[0] == 2'b00 && rdata[0] != 32'd0);
        end
    end

endmodule
