`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS     = 8;
    localparam int  MAX_CYCLES = 16384;
    localparam real PERIOD     = 40.0;

    logic        clk;
    logic        axi_clk;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    mosaicker dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .axi_clk        (axi_clk),
        .axi_rst_n      (1'b1),
        .pt_valid       (1'b0),
        .pt_ready       (),
        .pt_data        (64'd0),
        .pt_last        (1'b0),
        .tile_out_valid (),
        .tile_out_ready (1'b0),
        .tile_out_data  (),
        .tile_out_last  (),
        .tile_in_valid  (1'b0),
        .tile_in_ready  (),
        .tile_in_data   (64'd0),
        .tile_in_last   (1'b0),
        .gd_valid       (),
        .gd_ready       (1'b0),
        .gd_data        (),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (),
        .s_axi_awaddr   (12'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_bvalid   (),
        .s_axi_bready   (1'b0),
        .s_axi_bresp    (),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (),
        .s_axi_araddr   (12'd0),
        .s_axi_rvalid   (),
        .s_axi_rready   (1'b0),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int                    length [CHAINS];
    string                 clock [CHAINS];
    int                    margin;
    int                    cycles;
    int                    position_errors [CHAINS];
    logic [MAX_CYCLES-1:0] pattern [CHAINS];
    logic [MAX_CYCLES-1:0] observed [CHAINS];
    logic [31:0]           state;

    function automatic logic [31:0] next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // after the shift, the flop at position p holds the bit driven p + 1
    // cycles before the end
    function automatic void position(int chain, int index, logic value, string name);
        logic expected;
        expected = pattern[chain][cycles - 1 - index];
        if (value !== expected) begin
            position_errors[chain]++;
            if (position_errors[chain] <= 3)
                $display("chain %0d: position %0d (%s) holds %b, expected %b", chain, index, name, value, expected);
        end
    endfunction

    task automatic check_positions();
`include "scan_positions.svh"
    endtask

    // mismatches of the output against the pattern delayed by the given
    // number of cycles, over the bits that fit in the run
    function automatic int mismatches(int chain, int delay, bit invert, int bits);
        int count;
        count = 0;
        for (int j = 0; j < bits && j + delay < cycles; j++) begin
            if (observed[chain][j + delay] !== (pattern[chain][j] ^ invert))
                count++;
        end
        return count;
    endfunction

    function automatic bit delivers(int chain, int delay, bit invert, int bits);
        for (int j = 0; j < bits && j + delay < cycles; j++)
            if (observed[chain][j + delay] !== (pattern[chain][j] ^ invert))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string diagnose(int chain);
        int bits;
        bits = length[chain] + margin;
        for (int delay = 0; delay + margin <= cycles; delay++) begin
            if (delivers(chain, delay, 1'b0, bits))
                return $sformatf("the pattern comes out after %0d cycles", delay);
            if (delivers(chain, delay, 1'b1, bits))
                return $sformatf("the pattern comes out inverted after %0d cycles", delay);
        end
        return "no delay up to the end of the run brings the pattern out";
    endfunction

    initial begin
        int failed;
        int bits;
        int wrong;
        int unknown;
        int seed;
        logic sample;

        clk = 1'b0;
        axi_clk = 1'b0;
        scan_in = 8'd0;

        if (!$value$plusargs("margin=%d", margin))
            margin = 64;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            string text;
            int    number;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, number) || number < 1) begin
                $display("SCAN-SHIFT FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = number;
            name = $sformatf("clock%0d=%%s", chain);
            if (!$value$plusargs(name, text))
                text = "clk";
            clock[chain] = text;
            if (2 * length[chain] + margin > cycles)
                cycles = 2 * length[chain] + margin;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN-SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        state = 32'h9E37_79B9 ^ seed;
        for (int chain = 0; chain < CHAINS; chain++)
            for (int n = 0; n < cycles; n++)
                pattern[chain][n] = next_random() >> 16;

        // shift: both clocks run at the same rate with aligned edges, so
        // chain 7 counts axi_clk cycles in the same loop. Outputs are
        // sampled and inputs changed at the falling edge.
        for (int n = 0; n < cycles; n++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][n] = scan_out[chain];
                scan_in[chain] = pattern[chain][n];
            end
            #(PERIOD / 2.0);
            clk = 1'b1;
            axi_clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
            axi_clk = 1'b0;
        end

        check_positions();

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bits = length[chain] + margin;
            wrong = mismatches(chain, length[chain], 1'b0, bits);
            unknown = 0;
            for (int j = 0; j < bits; j++) begin
                sample = observed[chain][length[chain] + j];
                if (sample !== 1'b0 && sample !== 1'b1)
                    unknown++;
            end
            if (wrong == 0 && position_errors[chain] == 0) begin
                $display("chain %0d: PASS, %0d flops on %s, %0d bits out after %0d cycles, every flop at its listed position",
                         chain, length[chain], clock[chain], bits, length[chain]);
            end else begin
                failed++;
                if (wrong != 0)
                    $display("chain %0d: FAIL, %0d flops on %s, %0d of %0d bits wrong (%0d unknown) after %0d cycles, %s",
                             chain, length[chain], clock[chain], wrong, bits, unknown, length[chain], diagnose(chain));
                else
                    $display("chain %0d: FAIL, %0d flops on %s, output right but %0d flops not at their listed positions",
                             chain, length[chain], clock[chain], position_errors[chain]);
            end
        end

        if (failed == 0)
            $display("SCAN-SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        else
            $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
