// ----------------------------------------------------------------------
// tb_four_state.sv    Unknown-free control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ps / 10fs

module tb_four_state;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    localparam real CORE_HALF = 444.45;
    localparam real AXI_HALF  = 888.90;
    localparam real TEST_HALF = 5000.0;

    // Lane clocks run at slightly different rates and phases, as the
    // forwarded clocks of four ADC slices would
    localparam real LANE_HALF_0  = 444.40;
    localparam real LANE_HALF_1  = 444.50;
    localparam real LANE_HALF_2  = 444.43;
    localparam real LANE_HALF_3  = 444.47;
    localparam real LANE_PHASE_0 = 97.0;
    localparam real LANE_PHASE_1 = 301.0;
    localparam real LANE_PHASE_2 = 523.0;
    localparam real LANE_PHASE_3 = 719.0;

    localparam int RESET_CYCLES    = 16;
    localparam int RUN_CYCLES      = 3000;
    localparam int VALID_CYCLES    = 64;
    localparam int HANDSHAKE_LIMIT = 64;

    logic       clk_core = 1'b0;
    logic       clk_axi  = 1'b0;
    logic       test_clk = 1'b0;
    logic [3:0] lane_clk = 4'b0000;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(AXI_HALF)  clk_axi  = ~clk_axi;
    always #(TEST_HALF) test_clk = ~test_clk;

    initial begin
        #(LANE_PHASE_0);
        forever #(LANE_HALF_0) lane_clk[0] = ~lane_clk[0];
    end

    initial begin
        #(LANE_PHASE_1);
        forever #(LANE_HALF_1) lane_clk[1] = ~lane_clk[1];
    end

    initial begin
        #(LANE_PHASE_2);
        forever #(LANE_HALF_2) lane_clk[2] = ~lane_clk[2];
    end

    initial begin
        #(LANE_PHASE_3);
        forever #(LANE_HALF_3) lane_clk[3] = ~lane_clk[3];
    end

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    logic [31:0]  lane_data [4];
    logic [127:0] eq_data;
    logic         eq_valid;
    logic         rst_core_n  = 1'b0;
    logic         axi_aresetn = 1'b0;

    logic [11:0]  s_axi_awaddr  = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata   = '0;
    logic [3:0]   s_axi_wstrb   = '0;
    logic         s_axi_wvalid  = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready  = 1'b1;
    logic [11:0]  s_axi_araddr  = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready  = 1'b1;
    logic [15:0]  scan_out;

    tru u_tru (
        .lane_clk0          (lane_clk[0]),
        .lane0_data         (lane_data[0]),
        .lane_clk1          (lane_clk[1]),
        .lane1_data         (lane_data[1]),
        .lane_clk2          (lane_clk[2]),
        .lane2_data         (lane_data[2]),
        .lane_clk3          (lane_clk[3]),
        .lane3_data         (lane_data[3]),
        .clk_core           (clk_core),
        .clk_axi            (clk_axi),
        .eq_data            (eq_data),
        .eq_valid           (eq_valid),
        .eq_phase_err       (12'd0),
        .eq_phase_err_valid (1'b0),
        .rst_core_n         (rst_core_n),
        .axi_aresetn        (axi_aresetn),
        .test_clk           (test_clk),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .scan_in            (16'd0),
        .scan_out           (scan_out)
    );

    // ------------------------------------------------------------------
    // Lane data
    // ------------------------------------------------------------------

    // A known, changing word on each lane, so that unknown eq_data can
    // only come from the design's own state
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_data
        logic [31:0] count = 32'(lane) * 32'h01010101;

        always @(posedge lane_clk[lane]) begin
            count <= count + 32'h04030201;
        end

        assign lane_data[lane] = count;
    end

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Each reset is released shortly after the edge that samples it low
    // for the sixteenth time. Nothing opens a clock gate meanwhile: scan_en
    // is low, no AXI transfer is presented and training is off.
    logic core_released = 1'b0;
    logic axi_released  = 1'b0;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        #100 rst_core_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge clk_axi);
        #100 axi_aresetn = 1'b1;
        axi_released = 1'b1;
    end

    // ------------------------------------------------------------------
    // Output monitors
    // ------------------------------------------------------------------

    int samples_control  = 0;
    int samples_data     = 0;
    int samples_axi      = 0;
    int unknown_eq_valid = 0;
    int unknown_eq_data  = 0;
    int unknown_axi      = 0;
    int reads_done       = 0;
    int reads_unknown    = 0;
    int reads_error      = 0;

    // Every output is registered, so both edges of clk_core, which fall on
    // every edge of clk_axi too, see each value that an output takes
    always @(clk_core) begin
        if (core_released) begin
            samples_control++;
            if ($isunknown(eq_valid)) begin
                if (unknown_eq_valid == 0) begin
                    $display("four_state: eq_valid is %b at %0t ps", eq_valid, $time);
                end
                unknown_eq_valid++;
            end
            else if (eq_valid) begin
                samples_data++;
                if ($isunknown(eq_data)) begin
                    if (unknown_eq_data == 0) begin
                        $display("four_state: eq_data is %h with eq_valid high at %0t ps", eq_data, $time);
                    end
                    unknown_eq_data++;
                end
            end
        end
        if (axi_released) begin
            samples_axi++;
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                            s_axi_arready, s_axi_rvalid, s_axi_rresp})) begin
                if (unknown_axi == 0) begin
                    $display("four_state: AXI outputs unknown at %0t ps: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                             $time, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                             s_axi_arready, s_axi_rvalid, s_axi_rresp);
                end
                unknown_axi++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------

    localparam int REGISTER_COUNT = 18;

    logic [11:0] register_address [REGISTER_COUNT] = '{
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
        12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C
    };

    task automatic read_register(input logic [11:0] address);
        int waited;

        @(negedge clk_axi);
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_axi);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
        @(negedge clk_axi);
        s_axi_arvalid = 1'b0;
        while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
            @(posedge clk_axi);
            waited++;
        end

        reads_done++;
        if (waited >= HANDSHAKE_LIMIT) begin
            $display("four_state: read of 0x%03h got no response in %0d clk_axi cycles", address, HANDSHAKE_LIMIT);
            reads_error++;
        end
        else if ($isunknown(s_axi_rdata) || $isunknown(s_axi_rresp)) begin
            $display("four_state: read of 0x%03h returned rdata %h rresp %b", address, s_axi_rdata, s_axi_rresp);
            reads_unknown++;
        end
        else if (s_axi_rresp != 2'b00) begin
            $display("four_state: read of 0x%03h answered %b, not OKAY", address, s_axi_rresp);
            reads_error++;
        end
        else begin
            $display("four_state: read 0x%03h = %h", address, s_axi_rdata);
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    int core_cycles = 0;
    int failures;

    always @(posedge clk_core) begin
        core_cycles++;
    end

    initial begin
        wait (core_released && axi_released);
        foreach (register_address[i]) begin
            read_register(register_address[i]);
        end

        while (samples_data < 2 * VALID_CYCLES && core_cycles < RUN_CYCLES) begin
            @(posedge clk_core);
        end

        $display("four_state: %-34s %10s %10s", "item", "samples", "unknown");
        $display("four_state: %-34s %10d %10d", "eq_valid after rst_core_n", samples_control, unknown_eq_valid);
        $display("four_state: %-34s %10d %10d", "eq_data while eq_valid", samples_data, unknown_eq_data);
        $display("four_state: %-34s %10d %10d", "AXI ready/valid/resp outputs", samples_axi, unknown_axi);
        $display("four_state: %-34s %10d %10d", "register reads (rdata, rresp)", reads_done, reads_unknown);
        $display("four_state: %-34s %10d", "register reads not OKAY", reads_error);
        $display("four_state: %-34s %10d", "core cycles simulated", core_cycles);

        failures = unknown_eq_valid + unknown_eq_data + unknown_axi + reads_unknown + reads_error;
        if (failures != 0) begin
            $display("four_state: FAIL, %0d unknown or missing values after reset", failures);
        end
        if (samples_data == 0) begin
            $display("four_state: FAIL, eq_valid never rose, so eq_data was never checked");
        end
        if (reads_done != REGISTER_COUNT) begin
            $display("four_state: FAIL, %0d of %0d registers read", reads_done, REGISTER_COUNT);
        end
        if (failures != 0 || samples_data == 0 || reads_done != REGISTER_COUNT) begin
            $fatal(1);
        end
        $display("four_state: PASS");
        $finish;
    end

endmodule
