// ----------------------------------------------------------------------
// tru_tb_probes.sv    Bench with probes on the SRAM macro pins
// ----------------------------------------------------------------------

package tru_tb_sram_pins;
    logic        enable  [2][4];
    logic        write   [2][4];
    logic [7:0]  address [2][4];
    logic [63:0] data    [2][4];
endpackage

// Bound into every fakeram_256x64. It finds its bank and lane in its own
// instance path, which names them in the RTL and in a flattened netlist.
module tru_tb_sram_probe (
    input logic        clk,
    input logic        ce_in,
    input logic        we_in,
    input logic [7:0]  addr_in,
    input logic [63:0] wd_in
);

    int bank = -1;
    int lane = -1;

    function automatic int digit_after(string path, string word);
        for (int i = 0; i + word.len() < path.len(); i++)
            if (path.substr(i, i + word.len() - 1) == word)
                for (int j = i + word.len(); j < path.len(); j++)
                    if (path[j] >= "0" && path[j] <= "9")
                        return path[j] - "0";
        return -1;
    endfunction

    initial begin
        string path;
        path = $sformatf("%m");
        bank = digit_after(path, "bank");
        lane = digit_after(path, "lane");
        if (bank < 0 || bank > 1 || lane < 0 || lane > 3)
            $display("BENCH FAIL probe: no bank and lane in %s", path);
    end

    // The pins change only after a rising edge
    always @(negedge clk)
        if (bank >= 0 && lane >= 0) begin
            tru_tb_sram_pins::enable[bank][lane]  = ce_in;
            tru_tb_sram_pins::write[bank][lane]   = we_in;
            tru_tb_sram_pins::address[bank][lane] = addr_in;
            tru_tb_sram_pins::data[bank][lane]    = wd_in;
        end

endmodule

module tru_tb_probes;

    tru_tb bench ();

    bind fakeram_256x64 tru_tb_sram_probe u_probe (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in)
    );

    function automatic void probe_fail(string text);
        bench.errors++;
        $display("BENCH FAIL %s: %s (core cycle %0d)", bench.test_name, text, bench.cycle);
    endfunction

    // ------------------------------------------------------------------
    // SRAM accesses
    // ------------------------------------------------------------------

    // A pair is one row of a bank across its four SRAMs, so an access
    // enables exactly those four, with one write enable and one address
    always @(posedge bench.clk_core) begin
        int enabled [2];
        if (bench.cycle > 20) begin
            for (int bank = 0; bank < 2; bank++) begin
                enabled[bank] = 0;
                for (int lane = 0; lane < 4; lane++)
                    if (tru_tb_sram_pins::enable[bank][lane] !== 1'b0)
                        enabled[bank]++;
            end
            if ((enabled[0] != 0 && enabled[0] != 4) || (enabled[1] != 0 && enabled[1] != 4) || (enabled[0] != 0 && enabled[1] != 0))
                probe_fail($sformatf("SRAMs enabled: bank 0 %0d of 4, bank 1 %0d of 4", enabled[0], enabled[1]));
            for (int bank = 0; bank < 2; bank++)
                if (enabled[bank] == 4)
                    for (int lane = 1; lane < 4; lane++)
                        if (tru_tb_sram_pins::write[bank][lane] !== tru_tb_sram_pins::write[bank][0]
                                || tru_tb_sram_pins::address[bank][lane] !== tru_tb_sram_pins::address[bank][0])
                            probe_fail($sformatf("bank %0d SRAM %0d: write %b address %02h, SRAM 0: write %b address %02h",
                                                 bank, lane, tru_tb_sram_pins::write[bank][lane], tru_tb_sram_pins::address[bank][lane],
                                                 tru_tb_sram_pins::write[bank][0], tru_tb_sram_pins::address[bank][0]));
        end
    end

    // ------------------------------------------------------------------
    // Words entering the delay line
    // ------------------------------------------------------------------

    // After a core reset every lane passes tap 7 on. Its read register
    // holds one word until the buffer starts and then takes each lane word
    // once, so in random traffic a lane's words written to the line repeat
    // in one run at most: the held word.
    logic [31:0] last_word [4];
    bit          repeating [4];
    int          runs      [4];

    function automatic void enter_word(int lane, logic [31:0] word);
        if (word === last_word[lane]) begin
            if (!repeating[lane]) begin
                runs[lane]++;
                if (runs[lane] == 2)
                    probe_fail($sformatf("lane %0d: a second run of one word (%08h) entered the delay line after the core reset",
                                         lane, word));
            end
            repeating[lane] = 1'b1;
        end else
            repeating[lane] = 1'b0;
        last_word[lane] = word;
    endfunction

    always @(posedge bench.clk_core) begin
        if (bench.rst_core_n !== 1'b1)
            for (int lane = 0; lane < 4; lane++) begin
                runs[lane]      = 0;
                repeating[lane] = 1'b0;
                last_word[lane] = 'x;
            end
        else if (bench.test_name == "restart" && bench.cycle > 20)
            for (int bank = 0; bank < 2; bank++)
                for (int lane = 0; lane < 4; lane++)
                    if (tru_tb_sram_pins::enable[bank][lane] === 1'b1 && tru_tb_sram_pins::write[bank][lane] === 1'b1) begin
                        enter_word(lane, tru_tb_sram_pins::data[bank][lane][31:0]);
                        enter_word(lane, tru_tb_sram_pins::data[bank][lane][63:32]);
                    end
    end

endmodule
