// ----------------------------------------------------------------------
// tru_axi_slave.sv    AXI4-Lite slave with registered ports
// ----------------------------------------------------------------------

module tru_axi_slave (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_in_reset,
    output logic         reset_held_n,

    // AXI4-Lite port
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

    // Register file requests
    output logic         write_request,
    output logic [11:0]  write_address,
    output logic [31:0]  write_data,
    output logic [3:0]   write_strobe,
    input  logic         write_ack,
    input  logic         write_error,
    output logic         read_request,
    output logic [11:0]  read_address,
    input  logic [31:0]  read_data,
    input  logic         read_ack,
    input  logic         read_error
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    typedef enum logic [1:0] {
        IDLE    = 2'd0,
        COLLECT = 2'd1,
        WRITE   = 2'd2,
        READ    = 2'd3
    } state_t;

    state_t state;
    logic   address_taken;
    logic   data_taken;
    logic   transfer_error;

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------

    // The core side sees the AXI reset through this register, because the
    // reset port's budget leaves no room for a path straight into clk_core.
    always_ff @(posedge clk) begin
        reset_held_n <= rst_n;
    end

    // The address, data and strobe registers stop loading once their
    // transfer is taken, and then hold the request to the register file.

    logic aw_valid;
    logic w_valid;
    logic ar_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_valid <= 1'b0;
            w_valid  <= 1'b0;
            ar_valid <= 1'b0;
        end else begin
            aw_valid <= s_axi_awvalid;
            w_valid  <= s_axi_wvalid;
            ar_valid <= s_axi_arvalid;
        end
    end

    always_ff @(posedge clk) begin
        if (!address_taken) begin
            write_address <= s_axi_awaddr;
        end
        if (!data_taken) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
        if (state != READ) begin
            read_address <= s_axi_araddr;
        end
    end

    // ------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------

    // A registered valid still shows a taken request in the cycle of its
    // ready pulse and in the next. The slave stays busy at least that
    // long, so the stale copies are never taken again.

    logic free;
    logic take_read;
    logic take_address;
    logic take_data;
    logic halves_done;
    logic write_done;
    logic read_done;
    logic write_abort;

    assign free = (state == IDLE) && !s_axi_bvalid && !s_axi_rvalid && !write_ack && !read_ack && !core_in_reset;

    // A read and a write that wait together are served in turn, so that
    // neither kind can hold the other off with back-to-back requests.
    logic write_turn;
    logic write_first;

    assign write_first  = write_turn && (aw_valid || w_valid);

    assign take_read    = free && ar_valid && !write_first;
    // The missing half of a started write also waits out a core reset, so
    // that no ready rises while the register file is in reset.
    assign take_address = (free && !take_read && aw_valid) || ((state == COLLECT) && !address_taken && aw_valid && !core_in_reset);
    assign take_data    = (free && !take_read && w_valid) || ((state == COLLECT) && !data_taken && w_valid && !core_in_reset);
    assign halves_done  = (address_taken || take_address) && (data_taken || take_data);

    assign write_abort = transfer_error || core_in_reset;
    assign write_done  = (state == WRITE) && (write_abort || write_ack);
    assign read_done   = (state == READ) && (core_in_reset || read_ack);

    // ------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            address_taken  <= 1'b0;
            data_taken     <= 1'b0;
            transfer_error <= 1'b0;
            write_request  <= 1'b0;
            read_request   <= 1'b0;
            write_turn     <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    transfer_error <= 1'b0;
                    if (take_read) begin
                        state        <= READ;
                        read_request <= 1'b1;
                        write_turn   <= 1'b1;
                    end else if (take_address || take_data) begin
                        write_turn    <= 1'b0;
                        address_taken <= take_address;
                        data_taken    <= take_data;
                        if (halves_done) begin
                            state         <= WRITE;
                            write_request <= 1'b1;
                        end else begin
                            state <= COLLECT;
                        end
                    end
                end

                // A core reset seen before both halves arrive fails the write
                COLLECT: begin
                    if (take_address) begin
                        address_taken <= 1'b1;
                    end
                    if (take_data) begin
                        data_taken <= 1'b1;
                    end
                    if (core_in_reset) begin
                        transfer_error <= 1'b1;
                    end
                    if (halves_done) begin
                        state         <= WRITE;
                        write_request <= !write_abort;
                    end
                end

                WRITE: begin
                    if (write_done) begin
                        state         <= IDLE;
                        address_taken <= 1'b0;
                        data_taken    <= 1'b0;
                        write_request <= 1'b0;
                    end
                end

                READ: begin
                    if (read_done) begin
                        state        <= IDLE;
                        read_request <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Ready pulses
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_awready <= take_address;
            s_axi_wready  <= take_data;
            s_axi_arready <= take_read;
        end
    end

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------

    // bready and rready reach the valid registers directly. Through an
    // input register the handshake would be seen a cycle late, and the
    // response would be presented twice.

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
        end else if (write_done) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= (write_abort || write_error) ? SLVERR : OKAY;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
        end else if (read_done) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= (core_in_reset || read_error) ? SLVERR : OKAY;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            s_axi_rdata <= core_in_reset ? 32'd0 : read_data;
        end
    end

endmodule
