// ----------------------------------------------------------------------
// tru.sv    Tone recovery and regeneration unit, top level
// ----------------------------------------------------------------------

module tru #(
    parameter int PHASOR_WIDTH = 8
) (
    // ADC lanes, south edge
    input  logic         lane_clk0,
    input  logic [31:0]  lane0_data,
    input  logic         lane_clk1,
    input  logic [31:0]  lane1_data,
    input  logic         lane_clk2,
    input  logic [31:0]  lane2_data,
    input  logic         lane_clk3,
    input  logic [31:0]  lane3_data,

    // Equalizer link and core clocks, north edge
    input  logic         clk_core,
    input  logic         clk_axi,
    output logic [127:0] eq_data,
    output logic         eq_valid,
    input  logic [11:0]  eq_phase_err,
    input  logic         eq_phase_err_valid,

    // Resets, test and AXI4-Lite, west edge
    input  logic         rst_core_n,
    input  logic         axi_aresetn,
    input  logic         test_clk,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    // Scan chains, east edge
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // ------------------------------------------------------------------
    // Clock selection
    // ------------------------------------------------------------------

    logic       core_clock;
    logic       axi_clock;
    logic [3:0] lane_clock;
    logic [3:0] lane_clock_in;

    assign lane_clock_in = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};

    tru_clock_mux u_clock_mux_core (
        .clk_in    (clk_core),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (core_clock)
    );

    tru_clock_mux u_clock_mux_axi (
        .clk_in    (clk_axi),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (axi_clock)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        tru_clock_mux u_clock_mux_lane (
            .clk_in    (lane_clock_in[lane]),
            .test_clk  (test_clk),
            .test_mode (test_mode),
            .clk_out   (lane_clock[lane])
        );
    end

    // ------------------------------------------------------------------
    // Core reset tree
    // ------------------------------------------------------------------

    // rst_core_n is registered beside its pin and then once more for each
    // unit, so that no reset net crosses the die in the cycle after the pin.
    // The second-stage registers share one input, and keep stops synthesis
    // from merging them back into a single register.
    logic       reset_pin_n;
    logic       reset_deskew_n;
    logic       reset_nco_n;
    logic       reset_loop_filter_n;
    logic       reset_bandwidth_n;
    logic       reset_residual_n;
    logic       reset_delay_line_n;
    logic       reset_derotator_n;
    logic       reset_registers_n;
    logic       lane_reset_n;
    logic       units_in_reset;
    logic       core_in_reset;

    always_ff @(posedge core_clock) begin
        reset_pin_n <= rst_core_n;
    end

    // Each lane's reset synchronizer samples lane_reset_n, not the pin,
    // because the pin's budget leaves too little of the 500 ps crossing
    // bound to reach the lane islands on the south edge. units_in_reset is
    // high in exactly the cycles in which the units' resets are low.
    (* keep *)
    always_ff @(posedge core_clock) begin
        reset_deskew_n      <= reset_pin_n;
        reset_nco_n         <= reset_pin_n;
        reset_loop_filter_n <= reset_pin_n;
        reset_bandwidth_n   <= reset_pin_n;
        reset_residual_n    <= reset_pin_n;
        reset_delay_line_n  <= reset_pin_n;
        reset_derotator_n   <= reset_pin_n;
        reset_registers_n   <= reset_pin_n;
        lane_reset_n        <= reset_pin_n;
        units_in_reset      <= !reset_pin_n;
    end

    // The AXI interface decides its ready a clk_axi cycle ahead of the
    // handshake, so it refuses from the pin itself, which lies beside it on
    // the west edge, and holds off until the units have left reset
    assign core_in_reset = !rst_core_n || units_in_reset;

    // ------------------------------------------------------------------
    // Lane capture and elastic buffers
    // ------------------------------------------------------------------

    logic [127:0] lane_pins;
    logic [127:0] buffer_words;
    logic [3:0]   started;
    logic [3:0]   overflow;
    logic [3:0]   underflow;
    logic [3:0]   clock_present;

    assign lane_pins = {lane3_data, lane2_data, lane1_data, lane0_data};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [31:0] capture_data;
        logic        lane_rst_n;
        logic        lane_in_reset;
        logic        lane_toggle;
        logic        reset_buffer_n;

        // A register of its own for each buffer's core side, because
        // synthesis merges the bits of one vector register even with keep
        (* keep *)
        always_ff @(posedge core_clock) begin
            reset_buffer_n <= reset_pin_n;
        end

        tru_lane_capture u_lane_capture (
            .lane_clk      (lane_clock[lane]),
            .rst_core_n    (lane_reset_n),
            .lane_data     (lane_pins[32*lane +: 32]),
            .capture_data  (capture_data),
            .lane_rst_n    (lane_rst_n),
            .lane_in_reset (lane_in_reset),
            .lane_toggle   (lane_toggle)
        );

        tru_elastic_buffer u_elastic_buffer (
            .lane_clk      (lane_clock[lane]),
            .lane_rst_n    (lane_rst_n),
            .write_data    (capture_data),
            .lane_in_reset (lane_in_reset),
            .lane_toggle   (lane_toggle),
            .clk           (core_clock),
            .rst_n         (reset_buffer_n),
            .read_data     (buffer_words[32*lane +: 32]),
            .started       (started[lane]),
            .overflow      (overflow[lane]),
            .underflow     (underflow[lane]),
            .clock_present (clock_present[lane])
        );
    end

    // ------------------------------------------------------------------
    // Register file and AXI4-Lite interface
    // ------------------------------------------------------------------

    logic         axi_reset_held_n;
    logic         write_request;
    logic [11:0]  write_address;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic         write_ack;
    logic         write_error;
    logic         read_request;
    logic [11:0]  read_address;
    logic [31:0]  read_data;
    logic         read_ack;
    logic         read_error;

    logic         train;
    logic         bandwidth_fixed;
    logic [2:0]   bandwidth_select;
    logic [10:0]  delay;
    logic         delay_written;
    logic [23:0]  seed;
    logic [255:0] bandwidth_table;

    logic [15:0]  taps;
    logic [3:1]   aligned;
    logic [3:1]   failed;
    logic         train_done;
    logic         train_ended;
    logic         loop_hold;
    logic [2:0]   bandwidth_setting;
    logic         bandwidth_changed;
    logic [21:0]  variance;
    logic [2:0]   candidate;
    logic [31:0]  integral;
    logic [23:0]  advance;

    tru_axi_slave u_axi_slave (
        .clk           (axi_clock),
        .rst_n         (axi_aresetn),
        .core_in_reset (core_in_reset),
        .reset_held_n  (axi_reset_held_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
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

    tru_registers #(
        .PHASOR_WIDTH (PHASOR_WIDTH)
    ) u_registers (
        .clk               (core_clock),
        .rst_n             (reset_registers_n),
        .scan_en           (scan_en),
        .axi_rst_n         (axi_reset_held_n),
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
        .train             (train),
        .bandwidth_fixed   (bandwidth_fixed),
        .bandwidth_select  (bandwidth_select),
        .delay             (delay),
        .delay_written     (delay_written),
        .seed              (seed),
        .bandwidth_table   (bandwidth_table),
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

    // ------------------------------------------------------------------
    // Deskew
    // ------------------------------------------------------------------

    logic [127:0] aligned_word;

    tru_deskew u_deskew (
        .clk         (core_clock),
        .rst_n       (reset_deskew_n),
        .scan_en     (scan_en),
        .words_in    (buffer_words),
        .train       (train),
        .word_out    (aligned_word),
        .taps        (taps),
        .aligned     (aligned),
        .failed      (failed),
        .train_done  (train_done),
        .train_ended (train_ended)
    );

    // ------------------------------------------------------------------
    // Stream state
    // ------------------------------------------------------------------

    logic lanes_ok;
    logic stream_ok;
    logic output_ok;
    logic loop_ok;

    assign lanes_ok  = &(started & ~overflow & ~underflow);
    assign stream_ok = lanes_ok & ~train;
    assign output_ok = stream_ok & ~delay_written;
    assign loop_ok   = started[0] & started[1] & ~overflow[0] & ~overflow[1] & ~underflow[0] & ~underflow[1] & ~train;

    // ------------------------------------------------------------------
    // Phase loop
    // ------------------------------------------------------------------

    logic [23:0]  tone_phase;
    logic [23:0]  frequency;
    logic [67:0]  mixed_real;
    logic [67:0]  mixed_imag;
    logic [18:0]  sum_real;
    logic [18:0]  sum_imag;
    logic [11:0]  phase_error;
    logic         tone_present;
    logic         loop_pause;
    logic [3:0]   kp_shift;
    logic [4:0]   ki_shift;
    logic [4:0]   kr_shift;
    logic [3:0]   balance_shift;
    logic [27:0]  applied_residual;
    logic [27:0]  filtered_residual;
    logic [23:0]  proportional;
    logic [23:0]  derotation_phase;
    logic [23:0]  derotation_step;

    tru_mixer u_mixer (
        .clk        (core_clock),
        .word_in    (aligned_word[63:0]),
        .tone_phase (tone_phase),
        .frequency  (frequency),
        .mixed_real (mixed_real),
        .mixed_imag (mixed_imag)
    );

    tru_decimator u_decimator (
        .clk        (core_clock),
        .mixed_real (mixed_real),
        .mixed_imag (mixed_imag),
        .sum_real   (sum_real),
        .sum_imag   (sum_imag)
    );

    tru_phase_detector u_phase_detector (
        .clk          (core_clock),
        .sum_real     (sum_real),
        .sum_imag     (sum_imag),
        .error        (phase_error),
        .tone_present (tone_present)
    );

    tru_bandwidth_select u_bandwidth_select (
        .clk               (core_clock),
        .rst_n             (reset_bandwidth_n),
        .scan_en           (scan_en),
        .error             (phase_error),
        .pause             (loop_pause),
        .bandwidth_table   (bandwidth_table),
        .bandwidth_fixed   (bandwidth_fixed),
        .bandwidth_select  (bandwidth_select),
        .setting           (bandwidth_setting),
        .kp_shift          (kp_shift),
        .ki_shift          (ki_shift),
        .kr_shift          (kr_shift),
        .balance_shift     (balance_shift),
        .variance          (variance),
        .candidate         (candidate),
        .changed           (bandwidth_changed)
    );

    tru_residual_input u_residual_input (
        .clk                (core_clock),
        .rst_n              (reset_residual_n),
        .eq_phase_err       (eq_phase_err),
        .eq_phase_err_valid (eq_phase_err_valid),
        .pause              (loop_pause),
        .kr_shift           (kr_shift),
        .applied            (applied_residual),
        .filtered           (filtered_residual)
    );

    tru_loop_filter u_loop_filter (
        .clk           (core_clock),
        .rst_n         (reset_loop_filter_n),
        .loop_ok       (loop_ok),
        .error         (phase_error),
        .tone_present  (tone_present),
        .applied       (applied_residual),
        .filtered      (filtered_residual),
        .kp_shift      (kp_shift),
        .ki_shift      (ki_shift),
        .kr_shift      (kr_shift),
        .balance_shift (balance_shift),
        .hold          (loop_hold),
        .pause         (loop_pause),
        .proportional  (proportional),
        .integral      (integral)
    );

    tru_nco u_nco (
        .clk              (core_clock),
        .rst_n            (reset_nco_n),
        .seed             (seed),
        .integral         (integral),
        .proportional     (proportional),
        .delay            (delay),
        .tone_phase       (tone_phase),
        .frequency        (frequency),
        .advance          (advance),
        .derotation_phase (derotation_phase),
        .derotation_step  (derotation_step)
    );

    // ------------------------------------------------------------------
    // Delay line and derotator
    // ------------------------------------------------------------------

    logic [127:0]                delayed_word;
    logic                        delayed_valid;
    logic [4*PHASOR_WIDTH-1:0]   phasor_cos;
    logic [4*PHASOR_WIDTH-1:0]   phasor_sin;

    tru_delay_line u_delay_line (
        .clk           (core_clock),
        .rst_n         (reset_delay_line_n),
        .word_in       (aligned_word),
        .stream_ok     (stream_ok),
        .delay         (delay),
        .delay_written (delay_written),
        .word_out      (delayed_word),
        .valid_out     (delayed_valid)
    );

    tru_phasor #(
        .WIDTH       (PHASOR_WIDTH),
        .INDEX_BITS  (8)
    ) u_phasor (
        .clk    (core_clock),
        .phase  (derotation_phase),
        .step   (derotation_step),
        .cosine (phasor_cos),
        .sine   (phasor_sin)
    );

    tru_derotator #(
        .WIDTH (PHASOR_WIDTH)
    ) u_derotator (
        .clk        (core_clock),
        .rst_n      (reset_derotator_n),
        .scan_en    (scan_en),
        .word_in    (delayed_word),
        .valid_in   (delayed_valid),
        .stream_ok  (output_ok),
        .cosine     (phasor_cos),
        .sine       (phasor_sin),
        .word_out   (eq_data),
        .valid_out  (eq_valid)
    );

    // Scan chains are stitched by the flow
    assign scan_out = '0;

endmodule
