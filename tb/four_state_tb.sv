`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD       = 8.695;
    localparam int  CORE_RESET   = 8;
    localparam int  AXI_RESET    = 4;
    localparam int  LATENCY      = 6;
    localparam int  CHECK_CYCLES = 1600;
    localparam int  TILE_WORDS   = 512;

    logic         clk;
    logic         axi_clk;
    logic         rst_n;
    logic         axi_rst_n;

    logic         pt_valid;
    logic         pt_ready;
    logic [63:0]  pt_data;
    logic         pt_last;
    logic         tile_out_valid;
    logic         tile_out_ready;
    logic [63:0]  tile_out_data;
    logic         tile_out_last;
    logic         tile_in_valid;
    logic         tile_in_ready;
    logic [63:0]  tile_in_data;
    logic         tile_in_last;
    logic         gd_valid;
    logic         gd_ready;
    logic [95:0]  gd_data;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    mosaicker dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_rst_n),
        .pt_valid       (pt_valid),
        .pt_ready       (pt_ready),
        .pt_data        (pt_data),
        .pt_last        (pt_last),
        .tile_out_valid (tile_out_valid),
        .tile_out_ready (tile_out_ready),
        .tile_out_data  (tile_out_data),
        .tile_out_last  (tile_out_last),
        .tile_in_valid  (tile_in_valid),
        .tile_in_ready  (tile_in_ready),
        .tile_in_data   (tile_in_data),
        .tile_in_last   (tile_in_last),
        .gd_valid       (gd_valid),
        .gd_ready       (gd_ready),
        .gd_data        (gd_data),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    string fault;
    bit    checking;
    int    cycle;
    int    error_count;
    int    gd_words;
    int    tile_out_words;
    int    tile_in_words;
    int    read_responses;
    int    write_responses;
    logic [31:0] identifier;

    // clocks: axi_clk toggles in the same step as every clk rising edge, so
    // neither domain sees the other's flops update first
    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        #(PERIOD / 2.0);
        forever begin
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(PERIOD / 2.0);
            clk = 1'b0;
            #(PERIOD / 2.0);
        end
    end

    function automatic void report(string name, string value);
        error_count++;
        if (error_count <= 20)
            $display("ERROR cycle %0d: %s is %s", cycle, name, value);
    endfunction

    task automatic check_outputs();
        if ($isunknown(pt_ready))       report("pt_ready", $sformatf("%b", pt_ready));
        if ($isunknown(tile_out_valid)) report("tile_out_valid", $sformatf("%b", tile_out_valid));
        if ($isunknown(tile_out_last))  report("tile_out_last", $sformatf("%b", tile_out_last));
        if ($isunknown(tile_in_ready))  report("tile_in_ready", $sformatf("%b", tile_in_ready));
        if ($isunknown(gd_valid))       report("gd_valid", $sformatf("%b", gd_valid));
        if ($isunknown(scan_out))       report("scan_out", $sformatf("%b", scan_out));
        if ($isunknown(s_axi_awready))  report("s_axi_awready", $sformatf("%b", s_axi_awready));
        if ($isunknown(s_axi_wready))   report("s_axi_wready", $sformatf("%b", s_axi_wready));
        if ($isunknown(s_axi_bvalid))   report("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
        if ($isunknown(s_axi_bresp))    report("s_axi_bresp", $sformatf("%b", s_axi_bresp));
        if ($isunknown(s_axi_arready))  report("s_axi_arready", $sformatf("%b", s_axi_arready));
        if ($isunknown(s_axi_rvalid))   report("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
        if ($isunknown(s_axi_rresp))    report("s_axi_rresp", $sformatf("%b", s_axi_rresp));

        // data under its valid
        if (tile_out_valid === 1'b1 && $isunknown(tile_out_data))
            report("tile_out_data", $sformatf("%h", tile_out_data));
        if (gd_valid === 1'b1 && $isunknown(gd_data))
            report("gd_data", $sformatf("%h", gd_data));
        if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
            report("s_axi_rdata", $sformatf("%h", s_axi_rdata));
    endtask

    // outputs are sampled at the clk falling edge, half a cycle after every
    // edge that can move them
    always @(negedge clk) begin
        cycle <= cycle + 1;
        if (checking)
            check_outputs();
    end

    // word counts at the rising edge
    always @(posedge clk) begin
        if (checking) begin
            if (gd_valid === 1'b1 && gd_ready === 1'b1)                   gd_words++;
            if (tile_out_valid === 1'b1 && tile_out_ready === 1'b1)       tile_out_words++;
            if (tile_in_valid === 1'b1 && tile_in_ready === 1'b1)         tile_in_words++;
        end
    end

    always @(posedge axi_clk) begin
        if (checking) begin
            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
                if (read_responses == 0)
                    identifier = s_axi_rdata;
                read_responses++;
            end
            if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) write_responses++;
        end
    end

    // map controller: takes every outgoing word and offers defined incoming
    // words, the last on the 512th
    always @(negedge clk) begin
        if (checking) begin
            tile_in_valid <= tile_in_words < TILE_WORDS;
            tile_in_data  <= {32'h5A5A_0000 + tile_in_words, 32'h0014_0000 | tile_in_words};
            tile_in_last  <= tile_in_words == TILE_WORDS - 1;
        end
    end

    // axi4-lite master, changing its outputs at the clk falling edge
    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        bit address_done;
        bit data_done;
        @(negedge clk);
        s_axi_awaddr  = address;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        while (!(address_done && data_done)) begin
            @(posedge axi_clk);
            address_done |= s_axi_awready === 1'b1;
            data_done    |= s_axi_wready === 1'b1;
            @(negedge clk);
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done)    s_axi_wvalid = 1'b0;
        end
        do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    endtask

    task automatic axi_read(logic [11:0] address);
        @(negedge clk);
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    endtask

    task automatic send_point(logic [63:0] record, bit last);
        @(negedge clk);
        pt_data  = record;
        pt_last  = last;
        pt_valid = 1'b1;
        do @(posedge clk); while (pt_ready !== 1'b1);
        @(negedge clk);
        pt_valid = 1'b0;
        pt_last  = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";

        // defined inputs from time zero
        rst_n          = 1'b0;
        axi_rst_n      = 1'b0;
        pt_valid       = 1'b0;
        pt_data        = 64'd0;
        pt_last        = 1'b0;
        tile_out_ready = 1'b1;
        tile_in_valid  = 1'b0;
        tile_in_data   = 64'd0;
        tile_in_last   = 1'b0;
        gd_ready       = 1'b1;
        s_axi_awvalid  = 1'b0;
        s_axi_awaddr   = 12'd0;
        s_axi_wvalid   = 1'b0;
        s_axi_wdata    = 32'd0;
        s_axi_wstrb    = 4'd0;
        s_axi_bready   = 1'b1;
        s_axi_arvalid  = 1'b0;
        s_axi_araddr   = 12'd0;
        s_axi_rready   = 1'b1;
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = 8'd0;

        // the fault runs must be caught: no reset at all, or one handshake
        // input left unknown
        if (fault == "noreset") begin
            rst_n     = 1'b1;
            axi_rst_n = 1'b1;
        end
        if (fault == "xinput")
            gd_ready = 1'bx;

        // both pins low for their minimum lengths, released together at a
        // clk falling edge
        @(negedge clk);
        fork
            begin
                repeat (CORE_RESET) @(negedge clk);
            end
            begin
                repeat (AXI_RESET) @(posedge axi_clk);
                @(negedge clk);
            end
        join
        rst_n = 1'b1;
        axi_rst_n = 1'b1;

        repeat (LATENCY) @(posedge clk);
        @(negedge clk);
        $display("checking from cycle %0d (%0t)", cycle, $realtime);
        checking = 1'b1;

        fork
            begin
                axi_read(12'h000);
                axi_write(12'h004, 32'h1);
                send_point({16'd100, 16'd50, 16'd12, 16'd12}, 1'b0);
                send_point({16'd100, 16'd60, 16'd400, 16'd20}, 1'b0);
                send_point({16'd100, 16'd70, 16'd800, 16'd900}, 1'b1);
                wait (tile_in_words == TILE_WORDS);
                axi_read(12'h008);
                axi_read(12'h00C);
                axi_read(12'h020);
            end
        join_none
        repeat (CHECK_CYCLES) @(negedge clk);
        checking = 1'b0;

        $display("words: gd %0d, tile_out %0d, tile_in %0d, read responses %0d, write responses %0d, ID %h",
                 gd_words, tile_out_words, tile_in_words, read_responses, write_responses, identifier);
        if (gd_words == 0 || tile_out_words == 0 || tile_in_words != TILE_WORDS ||
            read_responses < 4 || write_responses < 1 || identifier !== 32'h4D4F_5301) begin
            $display("ERROR: the traffic did not complete, so data outputs were not all seen under a valid");
            error_count++;
        end
        if (error_count == 0)
            $display("FOUR-STATE PASS: %0d cycles, every control output 0 or 1", CHECK_CYCLES);
        else
            $display("FOUR-STATE FAIL: %0d unknown or missing", error_count);
        $finish;
    end

endmodule
