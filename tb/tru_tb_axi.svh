// ----------------------------------------------------------------------
// tru_tb_axi.svh    AXI4-Lite master and register access
// ----------------------------------------------------------------------

    localparam int AXI_TIMEOUT = 300;

    typedef struct {
        bit          write;
        logic [11:0] write_address;
        logic [31:0] write_data;
        logic [3:0]  write_strobe;
        int          address_at;
        int          data_at;
        int          response_wait;
        bit          read;
        logic [11:0] read_address;
        int          read_at;
        int          read_wait;
    } axi_request_t;

    // Handshake times in core cycles, or -1 where none happened
    typedef struct {
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [31:0] read_data;
        longint      address_cycle;
        longint      data_cycle;
        longint      response_seen;
        longint      response_cycle;
        longint      read_cycle;
        longint      read_data_seen;
        longint      read_data_cycle;
        longint      start_cycle;
        bit          aborted;
    } axi_result_t;

    function automatic axi_request_t write_request(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
        axi_request_t request;
        request               = '{default: 0};
        request.write         = 1'b1;
        request.write_address = address;
        request.write_data    = data;
        request.write_strobe  = strobe;
        return request;
    endfunction

    function automatic axi_request_t read_request(logic [11:0] address);
        axi_request_t request;
        request              = '{default: 0};
        request.read         = 1'b1;
        request.read_address = address;
        return request;
    endfunction

    // True from a clk_axi edge until its inputs have been driven
    function automatic bit at_axi_edge();
        return $realtime >= axi_edge_time && $realtime <= axi_edge_time + DRIVE_NS + 0.001;
    endfunction

    task automatic axi_sync();
        if (!at_axi_edge())
            @(posedge clk_axi);
    endtask

    // ------------------------------------------------------------------
    // One write, one read, or both, with their own timing
    // ------------------------------------------------------------------

    // Starts in the current clk_axi cycle. Outputs are sampled at each edge
    // and the requests driven DRIVE_NS later, so the slave samples them at
    // the next edge. An axi_aresetn seen low abandons the transfer, as a
    // master must.
    task automatic run_transfer(input axi_request_t request, output axi_result_t result);
        int t;
        int response_at;
        int read_data_at;
        bit address_open;
        bit data_open;
        bit read_open;
        bit address_done;
        bit data_done;
        bit response_done;
        bit read_done;
        bit read_data_done;

        result.write_response  = 2'bxx;
        result.read_response   = 2'bxx;
        result.read_data       = 'x;
        result.address_cycle   = -1;
        result.data_cycle      = -1;
        result.response_seen   = -1;
        result.response_cycle  = -1;
        result.read_cycle      = -1;
        result.read_data_seen  = -1;
        result.read_data_cycle = -1;
        result.start_cycle     = -1;
        result.aborted         = 1'b0;

        address_open   = 1'b0;
        data_open      = 1'b0;
        read_open      = 1'b0;
        address_done   = !request.write;
        data_done      = !request.write;
        response_done  = !request.write;
        read_done      = !request.read;
        read_data_done = !request.read;
        response_at    = -1;
        read_data_at   = -1;

        if ($realtime < axi_edge_time + DRIVE_NS)
            #(axi_edge_time + DRIVE_NS - $realtime);
        result.start_cycle = cycle - 1;
        s_axi_bready = request.write && request.response_wait == 0;
        s_axi_rready = request.read && request.read_wait == 0;

        t = 0;
        forever begin
            if (!address_done && !address_open && t >= request.address_at) begin
                s_axi_awaddr  = request.write_address;
                s_axi_awvalid = 1'b1;
                address_open  = 1'b1;
            end
            if (!data_done && !data_open && t >= request.data_at) begin
                s_axi_wdata  = request.write_data;
                s_axi_wstrb  = request.write_strobe;
                s_axi_wvalid = 1'b1;
                data_open    = 1'b1;
            end
            if (!read_done && !read_open && t >= request.read_at) begin
                s_axi_araddr  = request.read_address;
                s_axi_arvalid = 1'b1;
                read_open     = 1'b1;
            end
            if (!response_done && response_at >= 0 && t - response_at >= request.response_wait)
                s_axi_bready = 1'b1;
            if (!read_data_done && read_data_at >= 0 && t - read_data_at >= request.read_wait)
                s_axi_rready = 1'b1;

            @(posedge clk_axi);
            t++;

            if (!axi_aresetn) begin
                #(DRIVE_NS);
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
                s_axi_arvalid = 1'b0;
                s_axi_bready  = 1'b0;
                s_axi_rready  = 1'b0;
                result.aborted = 1'b1;
                return;
            end

            if (address_open && s_axi_awready === 1'b1) begin
                address_open = 1'b0;
                address_done = 1'b1;
                result.address_cycle = cycle;
            end
            if (data_open && s_axi_wready === 1'b1) begin
                data_open = 1'b0;
                data_done = 1'b1;
                result.data_cycle = cycle;
            end
            if (read_open && s_axi_arready === 1'b1) begin
                read_open = 1'b0;
                read_done = 1'b1;
                result.read_cycle = cycle;
            end
            if (!response_done && s_axi_bvalid === 1'b1) begin
                if (response_at < 0) begin
                    response_at = t;
                    result.response_seen = cycle;
                    if (!address_done || !data_done)
                        fail("bvalid before the write address and data were taken");
                end
                if (s_axi_bready) begin
                    response_done = 1'b1;
                    result.write_response = s_axi_bresp;
                    result.response_cycle = cycle;
                end
            end
            if (!read_data_done && s_axi_rvalid === 1'b1) begin
                if (read_data_at < 0) begin
                    read_data_at = t;
                    result.read_data_seen = cycle;
                    if (!read_done)
                        fail("rvalid before the read address was taken");
                end
                if (s_axi_rready) begin
                    read_data_done = 1'b1;
                    result.read_response   = s_axi_rresp;
                    result.read_data       = s_axi_rdata;
                    result.read_data_cycle = cycle;
                end
            end

            // A taken request leaves garbage on its bus, as a master may
            #(DRIVE_NS);
            if (address_done && s_axi_awvalid) begin
                s_axi_awvalid = 1'b0;
                s_axi_awaddr  = 12'(random_next());
            end
            if (data_done && s_axi_wvalid) begin
                s_axi_wvalid = 1'b0;
                s_axi_wdata  = random_next();
                s_axi_wstrb  = 4'(random_next());
            end
            if (read_done && s_axi_arvalid) begin
                s_axi_arvalid = 1'b0;
                s_axi_araddr  = 12'(random_next());
            end
            if (response_done)
                s_axi_bready = 1'b0;
            if (read_data_done)
                s_axi_rready = 1'b0;

            if (address_done && data_done && response_done && read_done && read_data_done)
                break;
            if (t > AXI_TIMEOUT) begin
                fail($sformatf("AXI transfer timed out (write %0b to %03h, read %0b from %03h)",
                               request.write, request.write_address, request.read, request.read_address));
                finish_run();
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Two writes with overlapping channels
    // ------------------------------------------------------------------

    // The first write keeps its own timing. The second write's address and
    // data are presented address_at and data_at cycles after the first
    // write's own handshakes on those channels, so a second address can
    // wait while the first write still lacks its data or its response.
    // Responses are taken in order, each response_wait cycles after its
    // bvalid.
    task automatic run_write_pair(input axi_request_t first, input axi_request_t second,
                                  output axi_result_t first_result, output axi_result_t second_result);
        axi_request_t request [2];
        axi_result_t  result [2];
        int           t;
        int           address_index;
        int           data_index;
        int           response_index;
        int           address_from;
        int           data_from;
        int           response_at;
        bit           address_open;
        bit           data_open;

        request[0] = first;
        request[1] = second;
        for (int i = 0; i < 2; i++) begin
            result[i].write_response  = 2'bxx;
            result[i].read_response   = 2'bxx;
            result[i].read_data       = 'x;
            result[i].address_cycle   = -1;
            result[i].data_cycle      = -1;
            result[i].response_seen   = -1;
            result[i].response_cycle  = -1;
            result[i].read_cycle      = -1;
            result[i].read_data_seen  = -1;
            result[i].read_data_cycle = -1;
            result[i].aborted         = 1'b0;
        end

        address_index  = 0;
        data_index     = 0;
        response_index = 0;
        address_from   = first.address_at;
        data_from      = first.data_at;
        response_at    = -1;
        address_open   = 1'b0;
        data_open      = 1'b0;

        if ($realtime < axi_edge_time + DRIVE_NS)
            #(axi_edge_time + DRIVE_NS - $realtime);
        result[0].start_cycle = cycle - 1;
        result[1].start_cycle = cycle - 1;

        t = 0;
        forever begin
            if (address_index < 2 && !address_open && t >= address_from) begin
                s_axi_awaddr  = request[address_index].write_address;
                s_axi_awvalid = 1'b1;
                address_open  = 1'b1;
            end
            if (data_index < 2 && !data_open && t >= data_from) begin
                s_axi_wdata  = request[data_index].write_data;
                s_axi_wstrb  = request[data_index].write_strobe;
                s_axi_wvalid = 1'b1;
                data_open    = 1'b1;
            end
            s_axi_bready = response_index < 2 && (request[response_index].response_wait == 0
                                                  || (response_at >= 0 && t - response_at >= request[response_index].response_wait));

            @(posedge clk_axi);
            t++;

            if (!axi_aresetn) begin
                #(DRIVE_NS);
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
                s_axi_bready  = 1'b0;
                result[0].aborted = 1'b1;
                result[1].aborted = 1'b1;
                break;
            end

            if (address_open && s_axi_awready === 1'b1) begin
                result[address_index].address_cycle = cycle;
                address_open = 1'b0;
                address_index++;
                address_from = t + second.address_at;
            end
            if (data_open && s_axi_wready === 1'b1) begin
                result[data_index].data_cycle = cycle;
                data_open = 1'b0;
                data_index++;
                data_from = t + second.data_at;
            end
            if (response_index < 2 && s_axi_bvalid === 1'b1) begin
                if (response_at < 0) begin
                    response_at = t;
                    result[response_index].response_seen = cycle;
                    if (address_index <= response_index || data_index <= response_index)
                        fail("bvalid before the write address and data were taken");
                end
                if (s_axi_bready) begin
                    result[response_index].write_response = s_axi_bresp;
                    result[response_index].response_cycle = cycle;
                    response_index++;
                    response_at = -1;
                end
            end

            // Garbage on a channel between its two writes
            #(DRIVE_NS);
            if (!address_open && s_axi_awvalid) begin
                s_axi_awvalid = 1'b0;
                s_axi_awaddr  = 12'(random_next());
            end
            if (!data_open && s_axi_wvalid) begin
                s_axi_wvalid = 1'b0;
                s_axi_wdata  = random_next();
                s_axi_wstrb  = 4'(random_next());
            end

            if (address_index == 2 && data_index == 2 && response_index == 2)
                break;
            if (t > AXI_TIMEOUT) begin
                fail($sformatf("overlapping writes to %03h and %03h timed out: %0d addresses, %0d data and %0d responses taken",
                               first.write_address, second.write_address, address_index, data_index, response_index));
                finish_run();
            end
        end
        s_axi_bready  = 1'b0;
        first_result  = result[0];
        second_result = result[1];
    endtask

    // ------------------------------------------------------------------
    // Streams of writes and reads
    // ------------------------------------------------------------------

    // One stream of writes and one of reads, from stream_write_at and
    // stream_read_at. Each stream presents its next request in the cycle
    // after its last handshake, so its valid stays high, and every response
    // is taken at once. A write presents its address and data together.
    // Cycles are clk_axi cycles from the start: the one in which a request
    // was first presented, and the one in which its ready was high (for a
    // write, the earlier of its two).
    localparam int STREAM_SIZE = 128;

    int          stream_writes;
    int          stream_reads;
    int          stream_write_at;
    int          stream_read_at;
    logic [11:0] stream_write_address;
    logic [31:0] stream_write_data     [STREAM_SIZE];
    logic [11:0] stream_read_address   [STREAM_SIZE];
    int          stream_write_shown    [STREAM_SIZE];
    int          stream_write_taken    [STREAM_SIZE];
    logic [1:0]  stream_write_response [STREAM_SIZE];
    int          stream_read_shown     [STREAM_SIZE];
    int          stream_read_taken     [STREAM_SIZE];
    logic [31:0] stream_read_data      [STREAM_SIZE];
    logic [1:0]  stream_read_response  [STREAM_SIZE];

    task automatic run_streams();
        int t;
        int addresses;
        int data;
        int responses;
        int reads;
        int answers;
        bit address_open;
        bit data_open;
        bit read_open;

        for (int i = 0; i < STREAM_SIZE; i++) begin
            stream_write_shown[i]    = -1;
            stream_write_taken[i]    = -1;
            stream_write_response[i] = 2'bxx;
            stream_read_shown[i]     = -1;
            stream_read_taken[i]     = -1;
            stream_read_data[i]      = 'x;
            stream_read_response[i]  = 2'bxx;
        end
        addresses    = 0;
        data         = 0;
        responses    = 0;
        reads        = 0;
        answers      = 0;
        address_open = 1'b0;
        data_open    = 1'b0;
        read_open    = 1'b0;

        if ($realtime < axi_edge_time + DRIVE_NS)
            #(axi_edge_time + DRIVE_NS - $realtime);
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;

        t = 0;
        forever begin
            if (addresses < stream_writes && !address_open && t >= stream_write_at) begin
                s_axi_awaddr  = stream_write_address;
                s_axi_awvalid = 1'b1;
                address_open  = 1'b1;
                stream_write_shown[addresses] = t;
            end
            if (data < stream_writes && !data_open && t >= stream_write_at) begin
                s_axi_wdata  = stream_write_data[data];
                s_axi_wstrb  = 4'hF;
                s_axi_wvalid = 1'b1;
                data_open    = 1'b1;
                if (stream_write_shown[data] < 0)
                    stream_write_shown[data] = t;
            end
            if (reads < stream_reads && !read_open && t >= stream_read_at) begin
                s_axi_araddr  = stream_read_address[reads];
                s_axi_arvalid = 1'b1;
                read_open     = 1'b1;
                stream_read_shown[reads] = t;
            end

            @(posedge clk_axi);
            t++;

            if (!axi_aresetn) begin
                fail("axi_aresetn fell during the AXI streams");
                finish_run();
            end
            if (address_open && s_axi_awready === 1'b1) begin
                if (stream_write_taken[addresses] < 0)
                    stream_write_taken[addresses] = t - 1;
                address_open = 1'b0;
                addresses++;
            end
            if (data_open && s_axi_wready === 1'b1) begin
                if (stream_write_taken[data] < 0)
                    stream_write_taken[data] = t - 1;
                data_open = 1'b0;
                data++;
            end
            if (read_open && s_axi_arready === 1'b1) begin
                stream_read_taken[reads] = t - 1;
                read_open = 1'b0;
                reads++;
            end
            if (s_axi_bvalid === 1'b1 && responses < stream_writes) begin
                stream_write_response[responses] = s_axi_bresp;
                responses++;
            end
            if (s_axi_rvalid === 1'b1 && answers < stream_reads) begin
                stream_read_data[answers]     = s_axi_rdata;
                stream_read_response[answers] = s_axi_rresp;
                answers++;
            end

            // A stream that has more requests keeps its valid high
            #(DRIVE_NS);
            if (!address_open && addresses >= stream_writes && s_axi_awvalid) begin
                s_axi_awvalid = 1'b0;
                s_axi_awaddr  = 12'(random_next());
            end
            if (!data_open && data >= stream_writes && s_axi_wvalid) begin
                s_axi_wvalid = 1'b0;
                s_axi_wdata  = random_next();
                s_axi_wstrb  = 4'(random_next());
            end
            if (!read_open && reads >= stream_reads && s_axi_arvalid) begin
                s_axi_arvalid = 1'b0;
                s_axi_araddr  = 12'(random_next());
            end

            if (responses == stream_writes && answers == stream_reads)
                break;
            if (t > 8 * (stream_writes + stream_reads) + 40 + stream_write_at + stream_read_at) begin
                fail($sformatf("AXI streams timed out: %0d of %0d writes and %0d of %0d reads answered",
                               responses, stream_writes, answers, stream_reads));
                finish_run();
            end
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

    function automatic string register_name(logic [11:0] address);
        case ({address[11:2], 2'b00})
            ID_ADDRESS:       return "ID";
            CTRL_ADDRESS:     return "CTRL";
            DELAY_ADDRESS:    return "DELAY";
            SEED_ADDRESS:     return "NCO_SEED";
            STATUS_ADDRESS:   return "STATUS";
            EVENTS_ADDRESS:   return "EVENTS";
            TAPS_ADDRESS:     return "TAPS";
            VARIANCE_ADDRESS: return "VARIANCE";
            INTEGRAL_ADDRESS: return "INTEGRAL";
            ADVANCE_ADDRESS:  return "ADVANCE";
            default:
                if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 32)
                    return $sformatf("BW_TABLE[%0d]", (address - TABLE_ADDRESS) >> 2);
        endcase
        return $sformatf("unmapped %03h", address);
    endfunction

    // Fields that every read must satisfy
    function automatic void check_read_value(logic [11:0] address, logic [31:0] value);
        logic [31:0] reserved;
        string       name;
        name = register_name(address);
        case ({address[11:2], 2'b00})
            ID_ADDRESS: begin
                if (value[31:8] !== ID_MAGIC)
                    fail($sformatf("ID.MAGIC reads %06h", value[31:8]));
                if (value[7:0] < 8 || value[7:0] > 12)
                    fail($sformatf("ID.WIDTH reads %0d", value[7:0]));
                reserved = 32'h0;
            end
            CTRL_ADDRESS:     reserved = ~32'h0000_0073;
            DELAY_ADDRESS: begin
                reserved = ~32'h0000_07FF;
                if (value[10:0] < 8 || value[10:0] > 1024)
                    fail($sformatf("DELAY reads %0d, outside 8 to 1,024", value[10:0]));
            end
            SEED_ADDRESS:     reserved = ~32'h00FF_FFFF;
            STATUS_ADDRESS:   reserved = ~32'h0FFF_FFFF;
            EVENTS_ADDRESS:   reserved = ~32'h0000_0003;
            TAPS_ADDRESS: begin
                reserved = ~32'h0000_FFFF;
                if (value[3:0] !== 4'd7)
                    fail($sformatf("TAPS lane 0 reads %0d", value[3:0]));
                for (int k = 1; k < 4; k++)
                    if (value[4 * k +: 4] > 14)
                        fail($sformatf("TAPS lane %0d reads %0d", k, value[4 * k +: 4]));
            end
            VARIANCE_ADDRESS: reserved = ~32'h073F_FFFF;
            INTEGRAL_ADDRESS: reserved = 32'h0;
            ADVANCE_ADDRESS: begin
                reserved = 32'h0;
                if (value[31:24] !== {8{value[23]}})
                    fail($sformatf("ADVANCE %08h is not sign-extended", value));
            end
            default:          reserved = ~32'hFFFF_3FFF;
        endcase
        if ((value & reserved) !== 32'h0)
            fail($sformatf("%s reads %08h, unlisted bits set", name, value));
        if ($isunknown(value))
            fail($sformatf("%s reads %08h with unknown bits", name, value));
    endfunction

    // ------------------------------------------------------------------
    // Master process
    // ------------------------------------------------------------------

    // One process runs every transfer and its checks, because Verilator
    // inlines each task and function at every call and the bench would
    // otherwise take minutes to compile. A caller hands over a job in a
    // clk_axi cycle and resumes in the time step in which the transfer ends.
    localparam int JOB_TRANSFER = 0;
    localparam int JOB_WRITE    = 1;
    localparam int JOB_READ     = 2;
    localparam int JOB_PAIR     = 3;
    localparam int JOB_STREAMS  = 4;

    int           jobs_requested = 0;
    int           jobs_completed = 0;
    int           job_kind;
    logic [11:0]  job_address;
    logic [31:0]  job_data;
    logic [3:0]   job_strobe;
    logic [31:0]  job_mask;
    logic [1:0]   job_response;
    string        job_text;
    axi_request_t job_request;
    axi_request_t job_second;
    axi_result_t  job_result;
    axi_result_t  job_second_result;

    initial begin : axi_master
        logic [1:0]  response;
        logic [31:0] value;
        forever begin
            wait (jobs_requested != jobs_completed);
            if (job_kind == JOB_WRITE)
                job_request = write_request(job_address, job_data, job_strobe);
            else if (job_kind == JOB_READ)
                job_request = read_request(job_address);
            if (job_kind == JOB_PAIR)
                run_write_pair(job_request, job_second, job_result, job_second_result);
            else if (job_kind == JOB_STREAMS)
                run_streams();
            else
                run_transfer(job_request, job_result);
            response = job_kind == JOB_WRITE ? job_result.write_response : job_result.read_response;
            value    = job_result.read_data;
            if ((job_kind == JOB_WRITE || job_kind == JOB_READ) && response !== job_response)
                fail($sformatf("%s of %s answered %02b, expected %02b %s", job_kind == JOB_WRITE ? "write" : "read",
                               register_name(job_address), response, job_response, job_text));
            else if (job_kind == JOB_READ && response == OKAY) begin
                check_read_value(job_address, value);
                if ((value & job_mask) !== (job_data & job_mask))
                    fail($sformatf("%s reads %08h, expected %08h under mask %08h %s", register_name(job_address),
                                   value, job_data, job_mask, job_text));
            end
            jobs_completed++;
        end
    end

    // For a read, data and mask give the expected value
    task automatic axi_job(input int kind, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [31:0] mask, input logic [1:0] response, input string text);
        axi_sync();
        job_kind     = kind;
        job_address  = address;
        job_data     = data;
        job_strobe   = strobe;
        job_mask     = mask;
        job_response = response;
        job_text     = text;
        jobs_requested++;
        wait (jobs_completed == jobs_requested);
    endtask

    task automatic axi_transfer(input axi_request_t request, output axi_result_t result);
        job_request = request;
        axi_job(JOB_TRANSFER, '0, '0, '0, '0, OKAY, "");
        result = job_result;
    endtask

    task automatic axi_write_pair(input axi_request_t first, input axi_request_t second,
                                  output axi_result_t first_result, output axi_result_t second_result);
        job_request = first;
        job_second  = second;
        axi_job(JOB_PAIR, '0, '0, '0, '0, OKAY, "");
        first_result  = job_result;
        second_result = job_second_result;
    endtask

    task automatic axi_streams();
        axi_job(JOB_STREAMS, '0, '0, '0, '0, OKAY, "");
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
        axi_job(JOB_WRITE, address, data, strobe, '0, expected, "");
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
        axi_job(JOB_READ, address, '0, '0, '0, expected, "");
        data = job_result.read_data;
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF, input string text = "");
        axi_job(JOB_READ, address, expected, '0, mask, OKAY, text);
    endtask

    task automatic read_status(output logic [31:0] value);
        read_register(STATUS_ADDRESS, value);
    endtask

    // ------------------------------------------------------------------
    // Register step tables
    // ------------------------------------------------------------------

    // Fixed sequences are kept as constant tables, which cost no code
    localparam logic [1:0] STEP_WRITE  = 2'd0;
    localparam logic [1:0] STEP_EXPECT = 2'd1;
    localparam logic [1:0] STEP_ERROR  = 2'd2;

    typedef struct packed {
        logic [1:0]  operation;
        logic [3:0]  strobe;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] mask;
    } register_step_t;

    function automatic register_step_t write_step(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
        return '{operation: STEP_WRITE, strobe: strobe, address: address, data: data, mask: 32'hFFFF_FFFF};
    endfunction

    function automatic register_step_t expect_step(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
        return '{operation: STEP_EXPECT, strobe: 4'hF, address: address, data: value, mask: mask};
    endfunction

    // A write and a read of an address, both answered SLVERR
    function automatic register_step_t error_step(logic [11:0] address);
        return '{operation: STEP_ERROR, strobe: 4'hF, address: address, data: 32'hFFFF_FFFF, mask: 32'h0};
    endfunction

    task automatic run_step(input register_step_t step, input string text);
        case (step.operation)
            STEP_WRITE:
                axi_job(JOB_WRITE, step.address, step.data, step.strobe, '0, OKAY, text);
            STEP_EXPECT:
                axi_job(JOB_READ, step.address, step.data, '0, step.mask, OKAY, text);
            default: begin
                axi_job(JOB_WRITE, step.address, step.data, step.strobe, '0, SLVERR, text);
                axi_job(JOB_READ, step.address, '0, '0, '0, SLVERR, text);
            end
        endcase
    endtask
