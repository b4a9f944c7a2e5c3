module mosaicker_tb;

    localparam logic [11:0] ID_ADDRESS          = 12'h000;
    localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS      = 12'h008;
    localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h00C;
    localparam logic [11:0] OFFSET_X_ADDRESS    = 12'h010;
    localparam logic [11:0] OFFSET_Y_ADDRESS    = 12'h014;
    localparam logic [11:0] OFFSET_Z_ADDRESS    = 12'h018;
    localparam logic [11:0] TARGET_ADDRESS      = 12'h01C;
    localparam logic [11:0] TAG0_ADDRESS        = 12'h020;
    localparam logic [11:0] GATE_ADDRESS        = 12'h030;
    localparam logic [11:0] OUTLIER_ADDRESS     = 12'h034;
    localparam logic [11:0] PIVOT_ADDRESS       = 12'h038;
    localparam logic [11:0] STEP_ADDRESS        = 12'h03C;
    localparam logic [11:0] MIN_POINTS_ADDRESS  = 12'h040;
    localparam logic [11:0] RANGE_ADDRESS       = 12'h044;
    localparam logic [11:0] DROPPED_ADDRESS     = 12'h048;
    localparam logic [11:0] GATED_ADDRESS       = 12'h04C;
    localparam logic [11:0] SKIPPED_ADDRESS     = 12'h050;
    localparam logic [11:0] POINT_COUNT_ADDRESS = 12'h054;
    localparam logic [11:0] LAST_ADDRESS        = 12'h054;

    localparam logic [31:0] ID_VALUE      = 32'h4D4F_5301;
    localparam logic [31:0] NOT_MEASURED  = 32'h8000_0000;
    localparam logic [1:0]  OKAY          = 2'b00;
    localparam logic [1:0]  SLVERR        = 2'b10;

    localparam int POINT_WORDS    = 1 << 17;
    localparam int TILE_WORDS     = 1 << 17;
    localparam int OFFSET_WORDS   = 1 << 12;
    localparam int REGISTER_WORDS = 256;
    localparam int FRAME_BUDGET   = 14375;
    localparam int SOLVE_CYCLES   = 95;
    localparam int AXI_TIMEOUT    = 4000;

    // clocks, resets and ports

    logic         clk;
    logic         axi_clk;
    logic         rst_n;
    logic         axi_rst_n;
    real          period;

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
    logic         gd_ready_q;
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

    // map memory controller

    logic [7:0]  terrain_kind;
    logic [1:0]  hold_back_mode;
    int          tile_out_stall_percent;
    int          tile_in_gap_percent;
    logic [1:0]  last_mode;
    int          last_word;
    logic [31:0] seed;

    map_controller controller (
        .clk               (clk),
        .rst_n             (rst_n),
        .tile_out_valid    (tile_out_valid),
        .tile_out_ready    (tile_out_ready),
        .tile_out_data     (tile_out_data),
        .tile_out_last     (tile_out_last),
        .tile_in_valid     (tile_in_valid),
        .tile_in_ready     (tile_in_ready),
        .tile_in_data      (tile_in_data),
        .tile_in_last      (tile_in_last),
        .terrain_kind      (terrain_kind),
        .hold_back_mode    (hold_back_mode),
        .out_stall_percent (tile_out_stall_percent),
        .in_gap_percent    (tile_in_gap_percent),
        .last_mode         (last_mode),
        .last_word         (last_word),
        .seed              (seed)
    );

    // the guidance side takes nothing while the core pin is low
    assign gd_ready = gd_ready_q && rst_n;

    // run state

    string       test_name;
    int          error_count;
    int          max_errors;
    logic [31:0] random_state;
    longint      cycle;
    longint      watchdog_deadline;
    string       phase;

    int          point_gap_percent;
    int          gd_stall_percent;
    int          axi_valid_gap_percent;
    int          axi_ready_stall_percent;

    realtime     core_fall_time;
    realtime     core_rise_time;
    realtime     axi_fall_time;
    int          axi_reset_generation;

    // case data

    logic [47:0]  setup_words    [REGISTER_WORDS];
    logic [67:0]  point_words    [POINT_WORDS];
    logic [99:0]  offset_words   [OFFSET_WORDS];
    logic [67:0]  tile_words     [TILE_WORDS];
    logic [7:0]   terrain_words  [4];
    logic [47:0]  register_words [REGISTER_WORDS];
    int           setup_count;
    int           point_count;
    int           offset_count;
    int           tile_count;
    int           register_count;
    int           case_frames;

    // reporting

    function automatic void fail(string message);
        error_count++;
        $display("ERROR %t [%s, %s]: %s", $realtime, test_name, phase, message);
        if (error_count >= max_errors) begin
            $display("BENCH FAIL: %0d errors", error_count);
            $finish;
        end
    endfunction

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return (next_random() % 100) < percent;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // clocks

    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period))
            period = 8.695;
        #(period / 2.0);
        forever begin
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(period / 2.0);
            clk = 1'b0;
            #(period / 2.0);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_deadline) begin
            fail($sformatf("watchdog: frames sent %0d, offsets %0d of %0d, tile words %0d of %0d, exchanges %0d",
                           frames_sent, offsets_seen, offset_count, tile_words_seen, tile_count,
                           exchanges_done));
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    task automatic set_watchdog(longint cycles);
        watchdog_deadline = cycle + cycles;
    endtask

    // resets

    function automatic bit core_reset_effective();
        return !rst_n && $realtime > core_fall_time + 6.0 * period;
    endfunction

    function automatic bit axi_reset_effective();
        return !axi_rst_n && $realtime > axi_fall_time + 6.0 * period;
    endfunction

    task automatic lower_core_reset();
        rst_n = 1'b0;
        core_fall_time = $realtime;
    endtask

    task automatic raise_core_reset();
        rst_n = 1'b1;
        core_rise_time = $realtime;
    endtask

    // the master is reset with its pin, so its valids drop at once
    task automatic lower_axi_reset();
        axi_rst_n = 1'b0;
        axi_fall_time = $realtime;
        axi_reset_generation++;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    task automatic raise_axi_reset();
        axi_rst_n = 1'b1;
    endtask

    // a point inside a clk cycle, clear of both edges
    task automatic wait_cycle_fraction();
        #(period * (0.1 + 0.01 * random_range(0, 30)));
    endtask

    task automatic both_resets(int core_cycles, int axi_cycles);
        @(posedge axi_clk);
        wait_cycle_fraction();
        lower_core_reset();
        lower_axi_reset();
        fork
            begin
                #(period * core_cycles);
                raise_core_reset();
            end
            begin
                #(period * 2 * axi_cycles);
                raise_axi_reset();
            end
        join
    endtask

    task automatic wait_reset_end();
        repeat (8) @(posedge clk);
        @(negedge clk);
    endtask

    task automatic clean_start();
        phase = "reset";
        pt_valid = 1'b0;
        pt_last = 1'b0;
        both_resets(random_range(8, 12), random_range(4, 6));
        clear_core_state();
        wait_reset_end();
    endtask

    // axi4-lite master, driving at the clk falling edge after each axi_clk
    // rising edge

    bit          axi_lock;
    realtime     axi_drive_time;
    realtime     write_accept_time;
    realtime     read_accept_time;
    realtime     write_response_time;
    realtime     read_response_time;

    // one request at a time is handed to the master process below, so the
    // access sequence exists once however many places call it
    bit          request_pending;
    bit          request_done;
    bit          request_write;
    bit          request_read;
    logic [11:0] request_write_address;
    logic [31:0] request_write_data;
    logic [3:0]  request_strobe;
    logic [11:0] request_read_address;
    int          request_w_delay;
    int          request_order;
    int          request_hold;
    int          request_check;
    logic [31:0] request_expected;
    logic [31:0] request_mask;
    string       request_what;
    logic [1:0]  result_write_response;
    logic [1:0]  result_read_response;
    logic [31:0] result_read_data;
    bit          result_abandoned;

    function automatic int valid_gap();
        int cycles;
        cycles = 0;
        while (cycles < 4 && chance(axi_valid_gap_percent))
            cycles++;
        return cycles;
    endfunction

    task automatic axi_align();
        if ($realtime != axi_drive_time) begin
            @(posedge axi_clk);
            @(negedge clk);
            axi_drive_time = $realtime;
        end
    endtask

    task automatic axi_idle();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    // write and read may run together: the read is presented in the same
    // cycle as the write when both are requested, or with order 1 from the
    // cycle after the write is accepted, and with order 2 the write from the
    // cycle after the read is accepted; hold keeps each response's ready low
    // for that many axi_clk cycles after its access is accepted
    task automatic axi_access(input bit do_write, input bit do_read,
                              input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input logic [11:0] read_address,
                              input int w_delay, input int check, input logic [31:0] expected,
                              input logic [31:0] mask, input string what,
                              output logic [1:0] write_response, output logic [1:0] read_response,
                              output logic [31:0] read_data, output bit abandoned,
                              input int order = 0, input int hold = 0);
        while (axi_lock || !axi_rst_n)
            @(posedge axi_clk);
        axi_lock = 1'b1;
        request_write = do_write;
        request_read = do_read;
        request_write_address = write_address;
        request_write_data = write_data;
        request_strobe = strobe;
        request_read_address = read_address;
        request_w_delay = w_delay;
        request_order = order;
        request_hold = hold;
        request_check = check;
        request_expected = expected;
        request_mask = mask;
        request_what = what;
        request_done = 1'b0;
        request_pending = 1'b1;
        wait (request_done);
        write_response = result_write_response;
        read_response = result_read_response;
        read_data = result_read_data;
        abandoned = result_abandoned;
        axi_lock = 1'b0;
    endtask

    // check 1 compares the response with the one the address calls for, and
    // check 2 also compares the read data under a mask
    function automatic void check_response();
        logic [1:0] expected_response;
        expected_response = mapped(request_write ? request_write_address : request_read_address) ? OKAY : SLVERR;
        if (result_abandoned)
            fail($sformatf("%s of 0x%03h abandoned", request_write ? "write" : "read",
                           request_write ? request_write_address : request_read_address));
        else if (request_write && result_write_response != expected_response)
            fail($sformatf("write of 0x%03h: response %0d, expected %0d", request_write_address,
                           result_write_response, expected_response));
        else if (request_read && result_read_response != expected_response)
            fail($sformatf("read of 0x%03h: response %0d, expected %0d", request_read_address,
                           result_read_response, expected_response));
        else if (request_read && expected_response == SLVERR && result_read_data != 0)
            fail($sformatf("read of unmapped 0x%03h returned 0x%08h, expected 0", request_read_address,
                           result_read_data));
        else if (request_read && request_check == 2
                 && (result_read_data & request_mask) !== (request_expected & request_mask))
            fail($sformatf("register 0x%03h %s: read 0x%08h, expected 0x%08h (mask 0x%08h)",
                           request_read_address, request_what, result_read_data, request_expected,
                           request_mask));
    endfunction

    initial begin
        int  aw_wait;
        int  w_wait;
        int  ar_wait;
        int  b_hold;
        int  r_hold;
        int  generation;
        int  cycles;
        bit  aw_done;
        bit  w_done;
        bit  b_done;
        bit  ar_done;
        bit  r_done;

        request_pending = 1'b0;
        request_done = 1'b0;
        forever begin
            wait (request_pending);
            request_pending = 1'b0;
            axi_align();
            generation = axi_reset_generation;
            aw_wait = request_read ? 0 : valid_gap();
            w_wait = request_read ? 0 : (request_w_delay >= 0 ? request_w_delay : valid_gap());
            ar_wait = valid_gap();
            b_hold = request_hold;
            r_hold = request_hold;
            aw_done = !request_write;
            w_done = !request_write;
            b_done = !request_write;
            ar_done = !request_read;
            r_done = !request_read;
            result_abandoned = 1'b0;
            result_write_response = 2'bxx;
            result_read_response = 2'bxx;
            result_read_data = 'x;
            cycles = 0;
            write_accept_time = 0;
            read_accept_time = 0;
            s_axi_awaddr = request_write_address;
            s_axi_wdata = request_write_data;
            s_axi_wstrb = request_strobe;
            s_axi_araddr = request_read_address;

            while (!(b_done && r_done)) begin
                if (axi_reset_generation != generation) begin
                    result_abandoned = 1'b1;
                    break;
                end
                s_axi_awvalid = !aw_done && aw_wait == 0 && (request_order != 2 || ar_done);
                s_axi_wvalid = !w_done && w_wait == 0 && (request_order != 2 || ar_done);
                s_axi_arvalid = !ar_done && ar_wait == 0 && (request_order != 1 || write_accept_time != 0);
                s_axi_bready = !b_done && b_hold == 0 && !chance(axi_ready_stall_percent);
                s_axi_rready = !r_done && r_hold == 0 && !chance(axi_ready_stall_percent);

                @(posedge axi_clk);
                if (axi_reset_generation != generation) begin
                    result_abandoned = 1'b1;
                    break;
                end
                if (!b_done && aw_done && w_done && s_axi_bvalid && s_axi_bready) begin
                    b_done = 1'b1;
                    result_write_response = s_axi_bresp;
                    write_response_time = $realtime;
                end
                if (!r_done && ar_done && s_axi_rvalid && s_axi_rready) begin
                    r_done = 1'b1;
                    result_read_response = s_axi_rresp;
                    result_read_data = s_axi_rdata;
                    read_response_time = $realtime;
                end
                if (write_accept_time != 0 && b_hold > 0)
                    b_hold--;
                if (read_accept_time != 0 && r_hold > 0)
                    r_hold--;
                if (s_axi_awvalid && s_axi_awready)
                    aw_done = 1'b1;
                else if (aw_wait > 0)
                    aw_wait--;
                if (s_axi_wvalid && s_axi_wready)
                    w_done = 1'b1;
                else if (w_wait > 0)
                    w_wait--;
                if (s_axi_arvalid && s_axi_arready) begin
                    ar_done = 1'b1;
                    read_accept_time = $realtime;
                end else if (ar_wait > 0) begin
                    ar_wait--;
                end
                if (request_write && aw_done && w_done && write_accept_time == 0) begin
                    write_accept_time = $realtime;
                    note_write_accepted(request_write_address, request_write_data, request_strobe);
                end

                @(negedge clk);
                axi_drive_time = $realtime;
                if (++cycles > AXI_TIMEOUT) begin
                    fail($sformatf("axi access timed out (write %0d at 0x%03h, read %0d at 0x%03h)",
                                   request_write, request_write_address, request_read, request_read_address));
                    result_abandoned = 1'b1;
                    break;
                end
            end
            if (request_write && b_done && result_write_response == OKAY)
                note_write_done(request_write_address, request_write_data, request_strobe);
            axi_idle();
            if (request_check > 0)
                check_response();
            request_done = 1'b1;
        end
    end

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit abandoned);
        logic [1:0]  unused_response;
        logic [31:0] unused_data;
        axi_access(1'b1, 1'b0, address, data, strobe, 12'h0, -1, 0, 0, 0, "", response, unused_response,
                   unused_data, abandoned);
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response, output bit abandoned);
        logic [1:0] unused_response;
        axi_access(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address, -1, 0, 0, 0, "", unused_response, response,
                   data, abandoned);
    endtask

    function automatic bit mapped(logic [11:0] address);
        return address[1:0] == 2'b00 && address <= LAST_ADDRESS;
    endfunction

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF);
        logic [1:0]  unused_response;
        logic [31:0] unused_data;
        bit          unused_abandoned;
        axi_access(1'b1, 1'b0, address, data, strobe, 12'h0, -1, 1, 0, 0, "", unused_response,
                   unused_response, unused_data, unused_abandoned);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0]  unused_response;
        bit          unused_abandoned;
        axi_access(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address, -1, 1, 0, 0, "", unused_response,
                   unused_response, data, unused_abandoned);
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
        logic [1:0]  unused_response;
        logic [31:0] unused_data;
        bit          unused_abandoned;
        axi_access(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address, -1, 2, expected, mask, what, unused_response,
                   unused_response, unused_data, unused_abandoned);
    endtask

    // pt_ready may rise once a write setting CONTROL.enable has been
    // accepted, and must be low again once a write clearing it is answered

    bit enable_possible;

    function automatic void note_write_accepted(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        if (address == CONTROL_ADDRESS && strobe[0] && data[0] && rst_n)
            enable_possible = 1'b1;
    endfunction

    function automatic void note_write_done(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        if (address == CONTROL_ADDRESS && strobe[0] && !data[0])
            enable_possible = 1'b0;
    endfunction

    always @(negedge rst_n) enable_possible = 1'b0;

    // point source

    bit      points_abort;
    int      frames_sent;
    realtime point_drive_time;

    task automatic point_align();
        if ($realtime != point_drive_time) begin
            @(negedge clk);
            point_drive_time = $realtime;
        end
    endtask

    task automatic send_record(input logic [63:0] data, input logic last, output bit taken);
        point_align();
        taken = 1'b0;
        while (chance(point_gap_percent) && !points_abort) begin
            pt_valid = 1'b0;
            @(posedge clk);
            @(negedge clk);
            point_drive_time = $realtime;
        end
        pt_valid = 1'b1;
        pt_data = data;
        pt_last = last;
        while (!taken && !points_abort) begin
            @(posedge clk);
            taken = pt_valid && pt_ready && rst_n;
            @(negedge clk);
            point_drive_time = $realtime;
        end
        pt_valid = 1'b0;
        if (taken && last)
            frames_sent++;
    endtask

    task automatic stream_case_points();
        bit taken;
        for (int index = 0; index < point_count; index++) begin
            case (point_words[index][67:64])
                4'h0, 4'h1: begin
                    send_record(point_words[index][63:0], point_words[index][64], taken);
                end
                4'h2: begin
                    wait_frames_complete();
                    write_register(point_words[index][43:32], point_words[index][31:0]);
                end
                default: fail($sformatf("points.hex word %0d has tag %0h", index, point_words[index][67:64]));
            endcase
        end
    endtask

    // guidance side

    initial begin
        gd_ready_q = 1'b1;
        @(negedge clk);
        forever begin
            gd_ready_q = !chance(gd_stall_percent);
            @(negedge clk);
        end
    end

    // data port monitor

    bit          checking_case;
    int          offsets_seen;
    int          tile_words_seen;
    int          exchanges_done;
    int          headers_seen;
    int          write_back_exchanges;
    int          tile_lead;
    int          longest_lead;
    logic [95:0] last_offset;
    logic [63:0] last_header;
    longint      previous_offset_cycle;
    bit          previous_offset_after_fill;
    longint      longest_frame;
    int          frames_measured;
    longint      last_record_cycle;
    longint      offset_rise_cycle;
    logic        gd_valid_before;
    int          frames_closed;
    int          offsets_out;
    realtime     record_accept_time;

    bit          gd_pending;
    logic        gd_valid_seen;
    longint      gd_valid_change_cycle;
    logic [95:0] gd_held;
    bit          out_pending;
    logic [64:0] out_held;
    bit          exchange_open;
    bit          exchange_write_back;
    int          out_words;
    int          in_words;

    task automatic clear_core_state();
        offsets_seen = 0;
        tile_words_seen = 0;
        exchanges_done = 0;
        headers_seen = 0;
        frames_sent = 0;
        previous_offset_after_fill = 1'b0;
        longest_frame = 0;
        frames_measured = 0;
        exchange_open = 1'b0;
        exchange_write_back = 1'b0;
        out_words = 0;
        in_words = 0;
    endtask

    always @(posedge clk) begin
        if (core_reset_effective() && (pt_ready || tile_in_ready || tile_out_valid || gd_valid))
            fail($sformatf("pt_ready %b, tile_in_ready %b, tile_out_valid %b, gd_valid %b high %.1f clk cycles after rst_n fell",
                           pt_ready, tile_in_ready, tile_out_valid, gd_valid,
                           ($realtime - core_fall_time) / period));

        if (!rst_n) begin
            frames_closed = 0;
            offsets_out = 0;
            gd_valid_change_cycle = cycle;
            gd_valid_before = 1'b0;
            gd_pending = 1'b0;
            out_pending = 1'b0;
            exchange_open = 1'b0;
        end else begin
            // point input
            if (pt_ready && !enable_possible)
                fail("pt_ready high while CONTROL.enable is 0");

            // a half is released only after its frame's offset word is out,
            // so two closed frames without an offset hold both halves
            if (pt_ready && frames_closed - offsets_out - int'(gd_valid) >= 2)
                fail($sformatf("pt_ready high with both frame-buffer halves held: %0d frames closed, %0d offset words out",
                               frames_closed, offsets_out + int'(gd_valid)));
            if (pt_valid && pt_ready) begin
                record_accept_time = $realtime;
                frames_closed += int'(pt_last);
            end
            offsets_out += int'(gd_valid && gd_ready);

            // guidance port
            if (gd_pending && (!gd_valid || gd_data !== gd_held))
                fail($sformatf("offset word changed or dropped before it was taken (held %h, now valid %b data %h)",
                               gd_held, gd_valid, gd_data));
            if (gd_valid && gd_ready) begin
                if (checking_case) begin
                    if (offsets_seen >= offset_count)
                        fail($sformatf("offset word %0d beyond the %0d expected: %h", offsets_seen,
                                       offset_count, gd_data));
                    else if (gd_data !== offset_words[offsets_seen][95:0])
                        fail($sformatf("offset word %0d: got %h, expected %h", offsets_seen, gd_data,
                                       offset_words[offsets_seen][95:0]));
                end
                if (previous_offset_after_fill) begin
                    frames_measured++;
                    if (cycle - previous_offset_cycle > longest_frame)
                        longest_frame = cycle - previous_offset_cycle;
                end
                previous_offset_cycle = cycle;
                previous_offset_after_fill = exchanges_done >= 4;
                last_offset = gd_data;
                offsets_seen++;
            end
            gd_pending = gd_valid && !gd_ready;
            gd_held = gd_data;

            // frame schedule edges; gd_valid seen high here rose at the edge before
            if (pt_valid && pt_ready && pt_last)
                last_record_cycle = cycle;
            if (gd_valid && !gd_valid_before)
                offset_rise_cycle = cycle - 1;
            gd_valid_before = gd_valid;
            if (gd_valid !== gd_valid_seen) begin
                gd_valid_seen = gd_valid;
                gd_valid_change_cycle = cycle;
            end

            // tile port, readiness before this edge's transfers
            if (tile_in_ready && !(exchange_open && in_words < 512))
                fail($sformatf("tile_in_ready high outside an exchange (header seen %b, incoming %0d)",
                               exchange_open, in_words));
            if (out_pending && (!tile_out_valid || {tile_out_last, tile_out_data} !== out_held))
                fail($sformatf("tile_out word changed or dropped before it was taken (held %h, now valid %b %h)",
                               out_held, tile_out_valid, {tile_out_last, tile_out_data}));

            if (tile_out_valid && tile_out_ready) begin
                if (checking_case) begin
                    if (tile_words_seen >= tile_count)
                        fail($sformatf("tile_out word %0d beyond the %0d expected: %h last %b",
                                       tile_words_seen, tile_count, tile_out_data, tile_out_last));
                    else if (tile_out_data !== tile_words[tile_words_seen][63:0]
                             || tile_out_last !== tile_words[tile_words_seen][64])
                        fail($sformatf("tile_out word %0d: got %h last %b, expected %h last %b",
                                       tile_words_seen, tile_out_data, tile_out_last,
                                       tile_words[tile_words_seen][63:0], tile_words[tile_words_seen][64]));
                end
                tile_words_seen++;
                if (!exchange_open) begin
                    check_header(tile_out_data, tile_out_last);
                    exchange_open = 1'b1;
                    exchange_write_back = tile_out_data[34];
                    out_words = 0;
                    in_words = 0;
                    headers_seen++;
                    write_back_exchanges += tile_out_data[34];
                    last_header = tile_out_data;
                end else if (exchange_write_back && out_words < 512) begin
                    if (tile_out_last !== (out_words == 511))
                        fail($sformatf("tile_out_last %b on old word %0d", tile_out_last, out_words));
                    out_words++;
                end else begin
                    fail($sformatf("tile_out word %h after the outgoing part of the exchange", tile_out_data));
                end
            end
            out_pending = tile_out_valid && !tile_out_ready;
            out_held = {tile_out_last, tile_out_data};

            if (tile_in_valid && tile_in_ready) begin
                if (exchange_write_back && in_words + 1 - out_words > longest_lead)
                    longest_lead = in_words + 1 - out_words;
                if (exchange_write_back && out_words + tile_lead < in_words + 1)
                    fail($sformatf("incoming word %0d accepted before outgoing word %0d was taken (%0d taken)",
                                   in_words, in_words - tile_lead, out_words));
                in_words++;
            end
            if (exchange_open && in_words == 512 && (!exchange_write_back || out_words == 512)) begin
                exchange_open = 1'b0;
                exchanges_done++;
            end
        end
    end

    function automatic void check_header(logic [63:0] header, logic last);
        if (header[63:35] != 0 || header[31:30] != 0 || header[23:22] != 0 || header[15:14] != 0
                || header[7:6] != 0)
            fail($sformatf("header %h has bits set outside its fields", header));
        if (!header[34] && header[29:16] != 0)
            fail($sformatf("header %h without write-back names an old tile", header));
        if (last !== !header[34])
            fail($sformatf("header %h with tile_out_last %b", header, last));
    endfunction

    // axi monitor

    bit         b_pending;
    logic [1:0] b_held;
    bit         r_pending;
    logic [33:0] r_held;
    int         aw_taken;
    int         w_taken;
    int         outstanding_writes;
    int         outstanding_reads;
    bit         response_held;
    bit         slave_busy;

    always @(posedge axi_clk) begin
        if ((core_reset_effective() || axi_reset_effective()) && (s_axi_awready || s_axi_wready || s_axi_arready))
            fail($sformatf("awready %b, wready %b, arready %b high %.1f clk cycles after rst_n fell, %.1f after axi_rst_n fell",
                           s_axi_awready, s_axi_wready, s_axi_arready, ($realtime - core_fall_time) / period,
                           ($realtime - axi_fall_time) / period));
        if (axi_reset_effective() && (s_axi_bvalid || s_axi_rvalid))
            fail("response valid while the slave is in reset");

        if (!axi_rst_n) begin
            b_pending = 1'b0;
            r_pending = 1'b0;
            aw_taken = 0;
            w_taken = 0;
            outstanding_writes = 0;
            outstanding_reads = 0;
        end else begin
            if (b_pending && (!s_axi_bvalid || s_axi_bresp !== b_held))
                fail("write response changed or dropped before it was taken");
            if (r_pending && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held))
                fail("read response changed or dropped before it was taken");
            if (s_axi_bvalid && outstanding_writes == 0)
                fail("write response with no write outstanding");
            if (s_axi_rvalid && outstanding_reads == 0)
                fail("read response with no read outstanding");
            if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
                fail($sformatf("write response code %0d", s_axi_bresp));
            if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
                fail($sformatf("read response code %0d", s_axi_rresp));

            if (s_axi_bvalid && s_axi_bready && outstanding_writes > 0)
                outstanding_writes--;
            if (s_axi_rvalid && s_axi_rready && outstanding_reads > 0)
                outstanding_reads--;

            if (s_axi_awvalid && s_axi_awready)
                aw_taken++;
            if (s_axi_wvalid && s_axi_wready)
                w_taken++;
            // no access is accepted while a response is held, nor while
            // another is served; a write and a read may be accepted together
            response_held = (s_axi_bvalid && !s_axi_bready) || (s_axi_rvalid && !s_axi_rready);
            slave_busy = outstanding_writes + outstanding_reads > 0;
            if (aw_taken > 0 && w_taken > 0) begin
                if (response_held)
                    fail("write accepted while a response is held");
                else if (slave_busy)
                    fail($sformatf("write accepted while %0d writes and %0d reads are served",
                                   outstanding_writes, outstanding_reads));
                aw_taken--;
                w_taken--;
                outstanding_writes++;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                if (response_held)
                    fail("read accepted while a response is held");
                else if (slave_busy)
                    fail($sformatf("read accepted while %0d writes and %0d reads are served",
                                   outstanding_writes, outstanding_reads));
                outstanding_reads++;
            end

            b_pending = s_axi_bvalid && !s_axi_bready;
            b_held = s_axi_bresp;
            r_pending = s_axi_rvalid && !s_axi_rready;
            r_held = {s_axi_rresp, s_axi_rdata};
        end
    end

    // case files

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction


    task automatic load_case(string name);
        string folder;
        string files [6];
        folder = {"tests/cases/", name, "/"};
        files = '{"setup.hex", "points.hex", "expected_gd.hex", "expected_tile.hex", "terrain.hex",
                  "expected_regs.hex"};
        foreach (files[i])
            if (!file_exists({folder, files[i]})) begin
                fail({"case file ", folder, files[i], " cannot be read"});
                finish_run();
            end

        $readmemh({folder, "setup.hex"}, setup_words);
        $readmemh({folder, "points.hex"}, point_words);
        $readmemh({folder, "expected_gd.hex"}, offset_words);
        $readmemh({folder, "expected_tile.hex"}, tile_words);
        $readmemh({folder, "terrain.hex"}, terrain_words);
        $readmemh({folder, "expected_regs.hex"}, register_words);

        setup_count = -1;
        for (int i = 0; i < REGISTER_WORDS && setup_count < 0; i++)
            if (setup_words[i][47:44] == 4'hF) setup_count = i;
        point_count = -1;
        for (int i = 0; i < POINT_WORDS && point_count < 0; i++)
            if (point_words[i][67:64] == 4'hF) point_count = i;
        offset_count = -1;
        for (int i = 0; i < OFFSET_WORDS && offset_count < 0; i++)
            if (offset_words[i][99:96] == 4'hF) offset_count = i;
        tile_count = -1;
        for (int i = 0; i < TILE_WORDS && tile_count < 0; i++)
            if (tile_words[i][67:64] == 4'hF) tile_count = i;
        register_count = -1;
        for (int i = 0; i < REGISTER_WORDS && register_count < 0; i++)
            if (register_words[i][47:44] == 4'hF) register_count = i;
        if (setup_count < 0 || point_count < 0 || offset_count < 0 || tile_count < 0
                || register_count < 0 || terrain_words[1][7:4] != 4'hF) begin
            fail({"case ", name, " has a file without its sentinel word"});
            finish_run();
        end

        case_frames = 0;
        for (int i = 0; i < point_count; i++)
            if (point_words[i][67:64] == 4'h1) case_frames++;
        terrain_kind = terrain_words[0];
        $display("case %s: %0d setup writes, %0d point words, %0d frames, %0d offsets, %0d tile words, terrain %0d",
                 name, setup_count, point_count, case_frames, offset_count, tile_count, terrain_kind);
    endtask

    // registers

    logic [31:0] pivot_mask;
    logic [31:0] step_mask;

    function automatic logic [31:0] reset_value(logic [11:0] address);
        case (address)
            ID_ADDRESS:         return ID_VALUE;
            GATE_ADDRESS:       return 32'h0000_0200;
            OUTLIER_ADDRESS:    return 32'h0000_0100;
            PIVOT_ADDRESS:      return 32'h0000_0010;
            STEP_ADDRESS:       return 32'h0000_0800;
            MIN_POINTS_ADDRESS: return 32'h0000_0020;
            RANGE_ADDRESS:      return 32'hFFFF_0000;
            default:            return 32'h0000_0000;
        endcase
    endfunction

    // bits held by a configuration register, 0 for the others
    function automatic logic [31:0] held_bits(logic [11:0] address);
        case (address)
            CONTROL_ADDRESS:    return 32'h0000_0001;
            TARGET_ADDRESS:     return 32'h0000_3F3F;
            GATE_ADDRESS:       return 32'h0000_FFFF;
            OUTLIER_ADDRESS:    return 32'h0000_FFFF;
            PIVOT_ADDRESS:      return pivot_mask;
            STEP_ADDRESS:       return step_mask;
            MIN_POINTS_ADDRESS: return 32'h0000_07FF;
            RANGE_ADDRESS:      return 32'hFFFF_FFFF;
            default:            return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    task automatic check_reset_values();
        for (int address = 0; address <= LAST_ADDRESS; address += 4)
            check_register(address[11:0], reset_value(address[11:0]), 32'hFFFF_FFFF, "reset value");
    endtask

    task automatic compare_registers();
        logic [11:0] address;
        for (int i = 0; i < register_count; i++) begin
            address = register_words[i][43:32];
            check_register(address, register_words[i][31:0],
                           address == STATUS_ADDRESS ? 32'h0000_01FF : 32'hFFFF_FFFF, "after the case");
        end
    endtask

    // case run

    task automatic run_case(string name, int stall_factor = 1);
        load_case(name);
        set_watchdog(longint'(stall_factor) * (60000 + 20000 * longint'(case_frames + 4)));
        clean_start();
        phase = {name, " case"};
        check_register(ID_ADDRESS, ID_VALUE);
        for (int i = 0; i < setup_count; i++) begin
            if (setup_words[i][47:44] != 4'h0)
                fail($sformatf("setup.hex word %0d has tag %0h", i, setup_words[i][47:44]));
            write_register(setup_words[i][43:32], setup_words[i][31:0]);
        end
        checking_case = 1'b1;
        write_register(CONTROL_ADDRESS, 32'h1);
        stream_case_points();
        wait_frames_complete();
        for (int i = 0; i < 4000 && (offsets_seen < offset_count || tile_words_seen < tile_count); i++)
            @(posedge clk);
        repeat (100) @(posedge clk);
        if (frames_sent != case_frames)
            fail($sformatf("%0d frames sent, the case has %0d", frames_sent, case_frames));
        if (offsets_seen != offset_count)
            fail($sformatf("%0d offset words seen, %0d expected", offsets_seen, offset_count));
        if (tile_words_seen != tile_count)
            fail($sformatf("%0d tile_out words seen, %0d expected", tile_words_seen, tile_count));
        compare_registers();
        check_register(STATUS_ADDRESS, 32'h0, 32'h0003_0000, "busy and gd_valid at the end of the case");
        checking_case = 1'b0;
        $display("case %s: %0d frames, %0d offsets and %0d tile words compared at %0d cycles",
                 name, frames_sent, offsets_seen, tile_words_seen, cycle);
    endtask

    // random traffic for the reset and protocol runs

    bit background_run;
    bit background_active;

    function automatic logic [15:0] random_coordinate(logic [5:0] origin);
        logic [10:0] cell_index;
        cell_index = {origin, 5'd0} + 11'(random_range(0, 63));
        return {cell_index, 5'(next_random())};
    endfunction

    task automatic random_frame(int points, logic [5:0] x0, logic [5:0] y0);
        bit taken;
        for (int k = 0; k < points && !points_abort; k++)
            send_record({16'(next_random()), 16'(random_range(-600, 600)), random_coordinate(y0),
                         random_coordinate(x0)}, k == points - 1, taken);
    endtask

    // frames and completion waits are served by one process, so their
    // sequences exist once
    bit         frame_lock;
    bit         frame_request_pending;
    bit         frame_request_done;
    int         frame_request_points;
    logic [5:0] frame_request_x0;
    logic [5:0] frame_request_y0;
    bit         frame_request_wait;
    logic [5:0] background_x0;
    logic [5:0] background_y0;

    task automatic frame_request(int points, logic [5:0] x0, logic [5:0] y0, bit wait_done);
        while (frame_lock)
            @(posedge clk);
        frame_lock = 1'b1;
        frame_request_points = points;
        frame_request_x0 = x0;
        frame_request_y0 = y0;
        frame_request_wait = wait_done;
        frame_request_done = 1'b0;
        frame_request_pending = 1'b1;
        wait (frame_request_done);
        frame_lock = 1'b0;
    endtask

    task automatic send_random_frame(int points, logic [5:0] x0, logic [5:0] y0);
        frame_request(points, x0, y0, 1'b0);
    endtask

    task automatic wait_frames_complete();
        frame_request(0, 6'd0, 6'd0, 1'b1);
    endtask

    initial begin
        logic [31:0] count;
        logic [31:0] status;
        longint      steady_since;
        logic        steady_level;
        frame_lock = 1'b0;
        frame_request_pending = 1'b0;
        frame_request_done = 1'b0;
        forever begin
            wait (frame_request_pending);
            frame_request_pending = 1'b0;
            random_frame(frame_request_points, frame_request_x0, frame_request_y0);
            while (frame_request_wait) begin
                read_register(FRAME_COUNT_ADDRESS, count);
                steady_since = cycle - 4;
                steady_level = gd_valid;
                read_register(STATUS_ADDRESS, status);
                if (gd_valid_change_cycle < steady_since && gd_valid === steady_level && status[17] !== steady_level)
                    fail($sformatf("STATUS.gd_valid %b while gd_valid has been %b throughout the read",
                                   status[17], steady_level));
                if (count == frames_sent && !status[16])
                    break;
                if (count > frames_sent)
                    fail($sformatf("FRAME_COUNT %0d exceeds the %0d frames sent", count, frames_sent));
                repeat (48) @(posedge clk);
            end
            frame_request_done = 1'b1;
        end
    end

    initial begin
        background_run = 1'b0;
        background_active = 1'b0;
        forever begin
            wait (background_run);
            background_active = 1'b1;
            while (background_run && !points_abort)
                random_frame(random_range(1, 24), background_x0, background_y0);
            background_active = 1'b0;
            wait (!background_run);
        end
    end

    task automatic start_background(logic [5:0] x0, logic [5:0] y0);
        background_x0 = x0;
        background_y0 = y0;
        background_run = 1'b1;
    endtask

    task automatic stop_background();
        background_run = 1'b0;
        wait (!background_active);
    endtask

    task automatic bring_up(logic [5:0] x0, logic [5:0] y0);
        write_register(TARGET_ADDRESS, {18'd0, 2'd0, y0, 2'd0, x0});
        write_register(CONTROL_ADDRESS, 32'h1);
    endtask

    function automatic logic [13:0] wanted_tag(logic [5:0] x0, logic [5:0] y0, int slot);
        logic [5:0] x;
        logic [5:0] y;
        x = (x0[0] == slot[0]) ? x0 : x0 + 6'd1;
        y = (y0[0] == slot[1]) ? y0 : y0 + 6'd1;
        return {y, 2'd0, x};
    endfunction

    task automatic check_window(logic [5:0] x0, logic [5:0] y0);
        for (int slot = 0; slot < 4; slot++)
            check_register(TAG0_ADDRESS + 12'(4 * slot), {15'd0, 1'b1, 2'd0, wanted_tag(x0, y0, slot)},
                           32'hFFFF_FFFF, "window tag");
    endtask

    task automatic wait_exchanges(int count);
        while (exchanges_done < count)
            @(posedge clk);
    endtask

    // one frame of one point, with a chosen tile_in_last pattern
    task automatic provoke_exchange(logic [5:0] x0, logic [5:0] y0, logic [1:0] mode, int word,
                                    logic [1:0] hold);
        int exchanges_before;
        exchanges_before = exchanges_done;
        last_mode = mode;
        last_word = word;
        hold_back_mode = hold;
        send_random_frame(1, x0, y0);
        wait_frames_complete();
        if (exchanges_done != exchanges_before + 1)
            fail($sformatf("%0d exchanges in a frame that needed one", exchanges_done - exchanges_before));
        last_mode = 2'd0;
    endtask

    task automatic check_framing_error(bit expected, string what);
        logic [31:0] status;
        read_register(STATUS_ADDRESS, status);
        if (status[8] !== expected)
            fail($sformatf("STATUS.tile_framing_error %b after %s, expected %b", status[8], what, expected));
        if (expected) begin
            write_register(STATUS_ADDRESS, 32'h0000_0100);
            check_register(STATUS_ADDRESS, 32'h0, 32'h0000_0100, "after clearing the framing error");
        end
    endtask

    task automatic finish_run();
        repeat (4) @(posedge clk);
        $display("%0d exchanges with write-back seen, incoming words led the outgoing words taken by %0d at most",
                 write_back_exchanges, longest_lead);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endtask

    // resets run

    task automatic random_inputs_in_reset(int cycles);
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            pt_valid = chance(50);
            pt_data = {next_random(), next_random()};
            pt_last = chance(50);
            gd_ready_q = chance(50);
            s_axi_awvalid = chance(50);
            s_axi_awaddr = 12'(next_random());
            s_axi_wvalid = chance(50);
            s_axi_wdata = next_random();
            s_axi_wstrb = 4'(next_random());
            s_axi_arvalid = chance(50);
            s_axi_araddr = 12'(next_random());
            s_axi_bready = chance(50);
            s_axi_rready = chance(50);
        end
        @(negedge clk);
        pt_valid = 1'b0;
        pt_last = 1'b0;
        gd_ready_q = 1'b1;
        axi_idle();
    endtask

    // rst_n alone while the controller is in the middle of an exchange
    task automatic reset_in_exchange(bit write_back, int words, int length, logic [5:0] x0, logic [5:0] y0);
        phase = write_back ? "rst_n in a write-back exchange" : "rst_n in a fill exchange";
        while (!(exchange_open && exchange_write_back == write_back
                 && (write_back ? out_words : in_words) >= words))
            @(posedge clk);
        wait_cycle_fraction();
        lower_core_reset();
        #(period * length);
        raise_core_reset();
        clear_core_state();
        // an access in the first cycle after the pin rises waits for the core
        check_register(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "first access after rst_n");
        check_reset_values();
        bring_up(x0, y0);
        send_random_frame(4, x0, y0);
        while (headers_seen == 0)
            @(posedge clk);
        if (last_header[34:32] != 3'b000 || last_header[13:0] != wanted_tag(x0, y0, 0))
            fail($sformatf("first header after rst_n is %h, expected slot 0 without write-back for tile %h",
                           last_header, wanted_tag(x0, y0, 0)));
    endtask

    // axi_rst_n alone across one access while the core keeps running
    task automatic axi_reset_in_access(int mode, int delay, int length);
        logic [31:0] before_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        bit          abandoned;
        bit          accepted;
        bit          answered;

        before_value = next_random();
        new_value = ~before_value;
        write_register(RANGE_ADDRESS, before_value);
        axi_align();
        fork
            begin
                axi_access(mode != 2, mode == 2, RANGE_ADDRESS, new_value, 4'hF, RANGE_ADDRESS,
                           mode == 1 ? 5 : 0, 0, 0, 0, "", write_response, read_response, data, abandoned);
                accepted = write_accept_time != 0;
                answered = !abandoned;
            end
            begin
                #(period * (delay + 0.25));
                lower_axi_reset();
                #(period * 2 * length);
                raise_axi_reset();
            end
        join
        read_register(RANGE_ADDRESS, data);
        if (mode == 2) begin
            if (data != before_value)
                fail($sformatf("RANGE 0x%08h after an abandoned read, expected 0x%08h", data, before_value));
        end else if (answered && write_response == OKAY) begin
            if (data != new_value)
                fail($sformatf("RANGE 0x%08h after an answered write of 0x%08h", data, new_value));
        end else if (!accepted) begin
            if (data != before_value)
                fail($sformatf("RANGE 0x%08h after a write that was never accepted, expected 0x%08h",
                               data, before_value));
        end else if (data != before_value && data != new_value) begin
            fail($sformatf("partial write: RANGE 0x%08h, neither 0x%08h nor 0x%08h", data, before_value,
                           new_value));
        end
    endtask

    int rst_sweep_okay_before;
    int rst_sweep_slverr;
    int rst_sweep_after;

    // rst_n alone across one access: OKAY before the reset, SLVERR when
    // abandoned by it, or served normally once the core is back
    task automatic core_reset_in_access(bit is_write, int delay);
        logic [31:0] before_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] after_value;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [1:0]  response;
        bit          abandoned;
        realtime     accept_time;

        before_value = next_random();
        new_value = ~before_value;
        write_register(RANGE_ADDRESS, before_value);
        axi_align();
        fork
            begin
                if (delay < 0)
                    #(period * -delay);
                axi_access(is_write, !is_write, RANGE_ADDRESS, new_value, 4'hF, RANGE_ADDRESS, 0,
                           0, 0, 0, "", write_response, read_response, data, abandoned);
                accept_time = is_write ? write_accept_time : read_accept_time;
                response = is_write ? write_response : read_response;
            end
            begin
                #(period * ((delay < 0 ? 0 : delay) + 0.25));
                lower_core_reset();
                #(period * 8);
                raise_core_reset();
            end
        join
        clear_core_state();
        read_register(RANGE_ADDRESS, after_value);

        if (abandoned) begin
            fail("access abandoned by rst_n alone");
        end else if (accept_time > core_rise_time) begin
            rst_sweep_after++;
            if (response != OKAY)
                fail($sformatf("access accepted after rst_n rose answered %0d", response));
            if (!is_write && data != reset_value(RANGE_ADDRESS))
                fail($sformatf("read accepted after rst_n returned 0x%08h", data));
            if (after_value != (is_write ? new_value : reset_value(RANGE_ADDRESS)))
                fail($sformatf("RANGE 0x%08h after an access served after rst_n", after_value));
        end else begin
            if (response == SLVERR) begin
                rst_sweep_slverr++;
                if (!is_write && data != 0)
                    fail($sformatf("SLVERR read returned 0x%08h", data));
            end else if (response == OKAY) begin
                rst_sweep_okay_before++;
                if (!is_write && data != before_value)
                    fail($sformatf("read served before rst_n returned 0x%08h, expected 0x%08h", data,
                                   before_value));
            end else begin
                fail($sformatf("access crossing rst_n answered %0d", response));
            end
            if (after_value != reset_value(RANGE_ADDRESS))
                fail($sformatf("RANGE 0x%08h after rst_n, expected its reset value", after_value));
        end
    endtask

    int rst_pair_slverr_reads;

    // a write and a read in one request, rst_n falling spacing clk cycles
    // after the first acceptance: an access accepted before the pin rose is
    // either done before the core entered reset, and then undone by it, or
    // answered SLVERR with read data 0
    task automatic core_reset_with_waiting_access(logic [11:0] write_address, logic [31:0] write_value,
                                                  logic [11:0] read_address, int order, int hold,
                                                  int spacing);
        logic [31:0] read_before;
        logic [31:0] written;
        logic [31:0] data;
        logic [31:0] after_value;
        logic [31:0] expected;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        bit          abandoned;
        bit          write_after;
        bit          read_after;
        bit          read_first;
        realtime     write_time;
        realtime     read_time;
        realtime     first_accept_time;
        string       what;

        read_register(read_address, read_before);
        written = write_value & held_bits(write_address);
        axi_align();
        fork
            begin
                // the master then presents at 6 clk cycles and the slave,
                // idle, accepts at 7.5
                #(period * 4);
                axi_access(1'b1, 1'b1, write_address, write_value, 4'hF, read_address, 0, 0, 0, 0, "",
                           write_response, read_response, data, abandoned, order, hold);
                write_time = write_accept_time;
                read_time = read_accept_time;
            end
            begin
                #(period * (7.75 + spacing));
                lower_core_reset();
                #(period * 8);
                raise_core_reset();
            end
        join
        clear_core_state();
        read_register(write_address, after_value);

        first_accept_time = read_time < write_time ? read_time : write_time;
        what = $sformatf("write of 0x%03h and read of 0x%03h, rst_n falling %.1f clk cycles after the first acceptance",
                         write_address, read_address, (core_fall_time - first_accept_time) / period);
        write_after = write_time > core_rise_time;
        read_after = read_time > core_rise_time;
        read_first = read_time < write_time;
        if (abandoned) begin
            fail({what, ": abandoned by rst_n alone"});
            return;
        end

        // the write
        if (write_after && write_response != OKAY)
            fail($sformatf("%s: write accepted after rst_n rose answered %0d", what, write_response));
        else if (write_response != OKAY && write_response != SLVERR)
            fail($sformatf("%s: write answered %0d", what, write_response));
        expected = write_after ? written : reset_value(write_address);
        if (after_value != expected)
            fail($sformatf("%s: register 0x%03h reads 0x%08h after rst_n, expected 0x%08h (write %s)", what,
                           write_address, after_value, expected,
                           write_after ? "accepted after rst_n rose" : "accepted before rst_n rose"));

        // the read sees the write only if served after it
        if (read_after) begin
            expected = write_after && !read_first && read_address == write_address ? written
                                                                                   : reset_value(read_address);
            if (read_response != OKAY || data != expected)
                fail($sformatf("%s: read accepted after rst_n rose answered %0d with 0x%08h, expected OKAY with 0x%08h",
                               what, read_response, data, expected));
        end else if (read_response == SLVERR) begin
            rst_pair_slverr_reads++;
            if (data != 0)
                fail($sformatf("%s: SLVERR read returned 0x%08h", what, data));
        end else if (read_response != OKAY) begin
            fail($sformatf("%s: read answered %0d", what, read_response));
        end else if (!read_first && write_response != OKAY) begin
            fail($sformatf("%s: read answered OKAY behind a write answered %0d", what, write_response));
        end else begin
            expected = !read_first && read_address == write_address ? written : read_before;
            if (data != expected)
                fail($sformatf("%s: read accepted before rst_n rose answered OKAY with 0x%08h, expected SLVERR with 0 or OKAY with the value before the reset, 0x%08h",
                               what, data, expected));
        end

        if (write_address == CONTROL_ADDRESS && after_value != 0)
            write_register(CONTROL_ADDRESS, 32'h0);
    endtask

    task automatic run_resets();
        logic [5:0]  x0;
        logic [5:0]  y0;
        logic [31:0] frames_before;
        logic [31:0] data;
        logic [1:0]  write_response;
        bit          abandoned;

        set_watchdog(400000);

        // power-up from random inputs, releases in random order
        phase = "power-up";
        random_inputs_in_reset(random_range(12, 24));
        fork
            begin
                wait_cycle_fraction();
                repeat (random_range(0, 6)) @(posedge clk);
                raise_core_reset();
            end
            begin
                wait_cycle_fraction();
                repeat (random_range(0, 6)) @(posedge clk);
                raise_axi_reset();
            end
        join
        clear_core_state();
        wait_reset_end();
        check_reset_values();

        // rst_n alone in the middle of exchanges, once at its minimum length
        x0 = 6'(next_random());
        y0 = 6'(next_random());
        bring_up(x0, y0);
        for (int frame = 0; frame < 4; frame++)
            send_random_frame(random_range(1, 24), x0, y0);
        wait_exchanges(4);
        wait_frames_complete();
        check_window(x0, y0);
        x0 = x0 + 6'd1;
        write_register(TARGET_ADDRESS, {18'd0, 2'd0, y0, 2'd0, x0});
        send_random_frame(8, x0, y0);
        reset_in_exchange(1'b1, random_range(1, 500), 8, x0, y0);
        reset_in_exchange(1'b0, random_range(1, 500), random_range(9, 20), x0, y0);
        wait_frames_complete();
        $display("resets: rst_n in exchanges done at %0d cycles", cycle);

        // axi_rst_n alone across each clk cycle of an access, core running
        clean_start();
        phase = "axi_rst_n sweep";
        bring_up(x0, y0);
        start_background(x0, y0);
        repeat (random_range(200, 2000)) @(posedge clk);
        read_register(FRAME_COUNT_ADDRESS, frames_before);
        for (int mode = 0; mode < 3; mode++)
            for (int delay = 0; delay < 16; delay++)
                axi_reset_in_access(mode, delay, delay % 2 == 0 ? 4 : random_range(5, 8));
        stop_background();
        wait_frames_complete();
        check_register(FRAME_COUNT_ADDRESS, frames_sent, 32'hFFFF_FFFF, "after the axi_rst_n sweep");
        if (frames_sent <= frames_before)
            fail("no frame completed during the axi_rst_n sweep");
        check_register(TARGET_ADDRESS, {18'd0, 2'd0, y0, 2'd0, x0}, 32'hFFFF_FFFF, "after axi_rst_n");
        check_register(CONTROL_ADDRESS, 32'h1, 32'hFFFF_FFFF, "after axi_rst_n");
        $display("resets: axi_rst_n sweep done at %0d cycles, %0d frames ran through it", cycle,
                 frames_sent - frames_before);

        // rst_n alone across each clk cycle of an access, at its minimum length
        phase = "rst_n sweep";
        for (int kind = 0; kind < 2; kind++)
            for (int delay = -8; delay < 16; delay++)
                core_reset_in_access(kind == 0, delay);
        $display("resets: rst_n sweep: %0d served before the reset, %0d SLVERR, %0d served after",
                 rst_sweep_okay_before, rst_sweep_slverr, rst_sweep_after);
        if (rst_sweep_okay_before == 0 || rst_sweep_after == 0)
            fail("the rst_n sweep did not cross the access");

        // rst_n while a read waits behind a write whose response is held,
        // and while a write follows a read by one axi_clk cycle
        phase = "rst_n with an access waiting";
        rst_pair_slverr_reads = 0;
        for (int spacing = -4; spacing <= 9; spacing++) begin
            write_register(GATE_ADDRESS, 32'h0000_0505);
            core_reset_with_waiting_access(GATE_ADDRESS, 32'h0000_0707, GATE_ADDRESS, 0, 24, spacing);
        end
        for (int spacing = -4; spacing <= 0; spacing++) begin
            core_reset_with_waiting_access(GATE_ADDRESS, 32'h0000_0707, STATUS_ADDRESS, 2, 0, spacing);
            core_reset_with_waiting_access(CONTROL_ADDRESS, 32'h0000_0001, STATUS_ADDRESS, 2, 0, spacing);
        end
        $display("resets: rst_n with an access waiting: %0d reads answered SLVERR", rst_pair_slverr_reads);
        if (rst_pair_slverr_reads == 0)
            fail("no read waited across rst_n");

        // test_mode bypasses the synchronizers and leaves the registers reachable
        phase = "test mode";
        wait_reset_end();
        test_mode = 1'b1;
        repeat (4) @(posedge clk);
        check_register(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "in test mode");
        data = next_random();
        write_register(GATE_ADDRESS, data);
        check_register(GATE_ADDRESS, data, 32'h0000_FFFF, "in test mode");
        @(posedge axi_clk);
        wait_cycle_fraction();
        lower_axi_reset();
        #(period * 8);
        raise_axi_reset();
        check_register(GATE_ADDRESS, data, 32'h0000_FFFF, "after axi_rst_n in test mode");
        wait_cycle_fraction();
        lower_core_reset();
        #(period * 8);
        raise_core_reset();
        check_register(GATE_ADDRESS, reset_value(GATE_ADDRESS), 32'hFFFF_FFFF, "after rst_n in test mode");
        test_mode = 1'b0;
        repeat (4) @(posedge clk);

        // both together in mid traffic and mid access, at their minimum lengths
        phase = "both resets";
        for (int round = 0; round < 2; round++) begin
            wait_reset_end();
            bring_up(x0, y0);
            points_abort = 1'b0;
            start_background(x0, y0);
            repeat (random_range(300, 3000)) @(posedge clk);
            write_register(RANGE_ADDRESS, 32'h1234_5678);
            axi_align();
            fork
                axi_write(RANGE_ADDRESS, 32'hEDCB_A987, 4'hF, write_response, abandoned);
                begin
                    #(period * (random_range(0, 10) + 0.25));
                    if (round == 1 && chance(50)) begin
                        lower_axi_reset();
                        #(period * 0.5 * random_range(0, 3));
                        lower_core_reset();
                    end else begin
                        lower_core_reset();
                        if (round == 1)
                            #(period * 0.5 * random_range(0, 3));
                        lower_axi_reset();
                    end
                    points_abort = 1'b1;
                    fork
                        #(period * (round == 0 ? 8 : random_range(8, 14)));
                        #(period * 2 * (round == 0 ? 4 : random_range(4, 7)));
                    join
                    raise_core_reset();
                    raise_axi_reset();
                end
            join
            stop_background();
            points_abort = 1'b0;
            clear_core_state();
            check_register(RANGE_ADDRESS, reset_value(RANGE_ADDRESS), 32'hFFFF_FFFF, "first access after both");
            check_reset_values();
        end
    endtask

    // axi run

    logic [31:0] shadow [int];

    task automatic learn_mask(logic [11:0] address, output logic [31:0] mask);
        write_register(address, 32'hFFFF_FFFF);
        read_register(address, mask);
        if ((mask & (mask + 32'd1)) != 0 || (mask & reset_value(address)) != reset_value(address))
            fail($sformatf("register 0x%03h holds bits 0x%08h, not a field from bit 0 that fits its reset value",
                           address, mask));
        write_register(address, reset_value(address));
        $display("axi: register 0x%03h holds bits 0x%08h", address, mask);
    endtask

    function automatic bit configuration(logic [11:0] address);
        return held_bits(address) != 0;
    endfunction

    task automatic shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] mask;
        mask = strobe_mask(strobe);
        shadow[address] = ((shadow[address] & ~mask) | (data & mask)) & held_bits(address);
    endtask

    task automatic check_shadow();
        for (int address = 0; address <= LAST_ADDRESS; address += 4)
            if (configuration(address[11:0]))
                check_register(address[11:0], shadow[address], 32'hFFFF_FFFF, "against its written value");
            else if (address < OFFSET_X_ADDRESS || address > OFFSET_Z_ADDRESS)
                check_register(address[11:0], reset_value(address[11:0]), 32'hFFFF_FFFF, "unchanged");
    endtask

    task automatic random_access();
        logic [11:0] pool [8];
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        int          choice;
        pool = '{CONTROL_ADDRESS, TARGET_ADDRESS, GATE_ADDRESS, OUTLIER_ADDRESS, PIVOT_ADDRESS, STEP_ADDRESS,
                 MIN_POINTS_ADDRESS, RANGE_ADDRESS};
        choice = random_range(0, 9);
        address = pool[random_range(0, 7)];
        data = next_random();
        strobe = chance(50) ? 4'hF : 4'(next_random());
        if (choice <= 3) begin
            write_register(address, data, strobe);
            shadow_write(address, data, strobe);
        end else if (choice <= 6) begin
            check_register(address, shadow[address], 32'hFFFF_FFFF, "in back-to-back accesses");
        end else if (choice == 7) begin
            address = chance(50) ? ID_ADDRESS : 12'(4 * random_range(8, 11));
            if (chance(50))
                write_register(address, data, strobe);
            check_register(address, reset_value(address), 32'hFFFF_FFFF, "read-only in back-to-back accesses");
        end else begin
            address = {random_range(1, 15) == 1 ? 4'h0 : 4'(random_range(1, 15)), 8'(4 * random_range(0, 63))};
            if (!mapped(address)) begin
                if (chance(50))
                    write_register(address, data, strobe);
                else
                    read_register(address, data);
            end
        end
    endtask

    // a second access presented from the cycle after the first is accepted
    // waits until the first's response is taken, however long the master
    // holds it
    task automatic run_one_access_at_a_time();
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        bit          abandoned;
        realtime     first_response_time;
        realtime     second_accept_time;
        string       first;
        string       second;

        phase = "one access at a time";
        for (int order = 1; order <= 2; order++)
            for (int hold = 0; hold <= 9; hold++) begin
                first = order == 1 ? "write" : "read";
                second = order == 1 ? "read" : "write";
                previous = shadow[PIVOT_ADDRESS];
                value = next_random();
                axi_access(1'b1, 1'b1, PIVOT_ADDRESS, value, 4'hF, PIVOT_ADDRESS, 0, 0, 0, 0, "", write_response,
                           read_response, data, abandoned, order, hold);
                shadow_write(PIVOT_ADDRESS, value, 4'hF);
                first_response_time = order == 1 ? write_response_time : read_response_time;
                second_accept_time = order == 1 ? read_accept_time : write_accept_time;
                if (abandoned || write_response != OKAY || read_response != OKAY)
                    fail($sformatf("%s of PIVOT_FLOOR behind a %s: responses %0d and %0d", second, first,
                                   write_response, read_response));
                else if (second_accept_time < first_response_time)
                    fail($sformatf("%s of PIVOT_FLOOR accepted %0d axi_clk cycles before the %s response was taken (held %0d cycles after its acceptance)",
                                   second, int'((first_response_time - second_accept_time) / (2.0 * period)),
                                   first, hold));
                else if (data != (order == 1 ? shadow[PIVOT_ADDRESS] : previous))
                    fail($sformatf("read of PIVOT_FLOOR %s the write returned 0x%08h, expected 0x%08h",
                                   order == 1 ? "after" : "before", data,
                                   order == 1 ? shadow[PIVOT_ADDRESS] : previous));
            end
    endtask

    task automatic run_axi();
        logic [31:0] patterns [5];
        logic [31:0] data;
        logic [31:0] offset [3];
        logic [31:0] value;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [11:0] address;
        logic [11:0] unmapped [10];
        logic [5:0]  x0;
        logic [5:0]  y0;
        bit          abandoned;

        set_watchdog(400000);
        clean_start();
        phase = "reset values";
        check_reset_values();

        // every register: configuration fields read back, the rest ignore writes
        phase = "access types";
        learn_mask(PIVOT_ADDRESS, pivot_mask);
        learn_mask(STEP_ADDRESS, step_mask);
        patterns = '{32'hFFFF_FFFF, 32'h0, 32'h5A5A_A5A5, 32'hA5A5_5A5A, next_random()};
        for (int a = 0; a <= LAST_ADDRESS; a += 4) begin
            address = a[11:0];
            if (configuration(address)) begin
                foreach (patterns[i]) begin
                    write_register(address, patterns[i]);
                    check_register(address, patterns[i] & held_bits(address), 32'hFFFF_FFFF, "read back");
                end
                write_register(address, reset_value(address));
            end else begin
                // an offset write waits for the next frame start
                write_register(address, ~reset_value(address));
                check_register(address, reset_value(address), 32'hFFFF_FFFF, "after a write");
            end
        end

        phase = "byte strobes";
        for (int a = 0; a <= LAST_ADDRESS; a += 4)
            shadow[a] = reset_value(a[11:0]) & held_bits(a[11:0]);
        for (int i = 0; i < 48; i++) begin
            address = 12'(4 * random_range(7, 17));
            if (!configuration(address))
                continue;
            data = next_random();
            value = 32'(random_range(0, 15));
            write_register(address, data, value[3:0]);
            shadow_write(address, data, value[3:0]);
            check_register(address, shadow[address], 32'hFFFF_FFFF, $sformatf("after strobe %b", value[3:0]));
        end

        phase = "unmapped addresses";
        unmapped = '{12'h058, 12'h05C, 12'h060, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h444, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
            read_register(unmapped[i], data);
            write_register(unmapped[i], next_random());
        end
        check_shadow();

        // the write is served first and the read returns the new value
        phase = "write and read together";
        for (int i = 0; i < 16; i++) begin
            axi_valid_gap_percent = i < 8 ? 0 : 50;
            axi_ready_stall_percent = i < 8 ? 0 : 60;
            address = i % 2 == 0 ? RANGE_ADDRESS : 12'(4 * random_range(12, 17));
            value = next_random();
            axi_access(1'b1, 1'b1, address, value, 4'hF, address, 0, 0, 0, 0, "", write_response, read_response, data,
                       abandoned);
            shadow_write(address, value, 4'hF);
            if (abandoned || write_response != OKAY || read_response != OKAY)
                fail($sformatf("write and read of 0x%03h together: responses %0d and %0d", address,
                               write_response, read_response));
            else if (data != shadow[address])
                fail($sformatf("read waiting with a write of 0x%03h returned 0x%08h, expected 0x%08h",
                               address, data, shadow[address]));
            if (i < 8 && write_response_time > read_response_time)
                fail("read answered before the write that waited with it");
        end
        axi_valid_gap_percent = 0;
        axi_ready_stall_percent = 0;

        run_one_access_at_a_time();

        phase = "back-to-back accesses";
        axi_valid_gap_percent = 40;
        axi_ready_stall_percent = 40;
        for (int i = 0; i < 240; i++)
            random_access();
        axi_valid_gap_percent = 0;
        axi_ready_stall_percent = 0;
        for (int i = 0; i < 40; i++)
            random_access();
        check_shadow();

        // offsets take the written values at the next frame start, and a frame
        // of one point leaves them there with every axis not measured
        phase = "offset registers";
        clean_start();
        x0 = 6'(next_random());
        y0 = 6'(next_random());
        foreach (offset[i]) begin
            offset[i] = next_random();
            write_register(OFFSET_X_ADDRESS + 12'(4 * i), offset[i]);
        end
        foreach (offset[i])
            check_register(OFFSET_X_ADDRESS + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "before a frame start");
        bring_up(x0, y0);
        send_random_frame(1, x0, y0);
        wait_frames_complete();
        foreach (offset[i])
            check_register(OFFSET_X_ADDRESS + 12'(4 * i), offset[i], 32'hFFFF_FFFF, "after a frame start");
        if (last_offset != {3{NOT_MEASURED}})
            fail($sformatf("offset word %h after an insufficient frame", last_offset));
        offset[1] = next_random();
        write_register(OFFSET_Y_ADDRESS, offset[1]);
        send_random_frame(1, x0, y0);
        wait_frames_complete();
        foreach (offset[i])
            check_register(OFFSET_X_ADDRESS + 12'(4 * i), offset[i], 32'hFFFF_FFFF, "after writing y alone");

    endtask

    task automatic run_axi_after_case();
        logic [31:0] status;
        logic [31:0] value;
        logic [11:0] address;
        logic [5:0]  x0;
        logic [5:0]  y0;

        // read-only registers keep their values through writes
        phase = "read-only registers";
        for (int a = 0; a <= LAST_ADDRESS; a += 4) begin
            address = a[11:0];
            if (configuration(address) || (address >= OFFSET_X_ADDRESS && address <= OFFSET_Z_ADDRESS))
                continue;
            read_register(address, value);
            write_register(address, address == STATUS_ADDRESS ? ~value & ~32'h100 : ~value);
            check_register(address, value, 32'hFFFF_FFFF, "after a write to a read-only register");
        end

        phase = "STATUS write-one-to-clear";
        set_watchdog(200000);
        read_register(TARGET_ADDRESS, value);
        x0 = value[5:0] + 6'd2;
        y0 = value[13:8] + 6'd2;
        write_register(TARGET_ADDRESS, {18'd0, 2'd0, y0, 2'd0, x0});
        provoke_exchange(x0, y0, 2'd2, 0, 2'd0);
        read_register(STATUS_ADDRESS, status);
        if (!status[8])
            fail("STATUS.tile_framing_error not set by a missing tile_in_last");
        write_register(STATUS_ADDRESS, 32'hFFFF_FEFF);
        check_register(STATUS_ADDRESS, status, 32'h0000_01FF, "after writing 0 to bit 8");
        write_register(STATUS_ADDRESS, 32'h0000_0100, 4'b1101);
        check_register(STATUS_ADDRESS, status, 32'h0000_01FF, "after writing bit 8 without its byte strobe");
        write_register(STATUS_ADDRESS, 32'h0000_0100, 4'b0010);
        check_register(STATUS_ADDRESS, status & ~32'h100, 32'h0000_01FF, "after writing 1 to bit 8");
    endtask

    // tag table

    logic [13:0] expected_tag [4];
    logic [3:0]  expected_valid;

    // a frame of one point, whose exchange must replace the lowest stale
    // slot and leave the other tags as they were
    task automatic check_next_exchange(logic [5:0] x0, logic [5:0] y0);
        int          slot;
        int          headers_before;
        logic [63:0] header;

        slot = -1;
        for (int s = 3; s >= 0; s--)
            if (!expected_valid[s] || expected_tag[s] != wanted_tag(x0, y0, s))
                slot = s;
        headers_before = headers_seen;
        send_random_frame(1, x0, y0);
        wait_frames_complete();

        if (slot < 0) begin
            if (headers_seen != headers_before)
                fail($sformatf("header %h with every slot holding its wanted tile", last_header));
            return;
        end
        header = {29'd0, expected_valid[slot], 2'(slot), 2'd0, expected_valid[slot] ? expected_tag[slot] : 14'd0,
                  2'd0, wanted_tag(x0, y0, slot)};
        if (headers_seen != headers_before + 1)
            fail($sformatf("%0d headers in a frame that had to exchange slot %0d", headers_seen - headers_before,
                           slot));
        else if (last_header != header)
            fail($sformatf("header %h for slot %0d, expected %h", last_header, slot, header));
        expected_valid[slot] = 1'b1;
        expected_tag[slot] = wanted_tag(x0, y0, slot);
        for (int s = 0; s < 4; s++)
            check_register(TAG0_ADDRESS + 12'(4 * s), {15'd0, expected_valid[s], 2'd0, expected_tag[s]},
                           32'hFFFF_FFFF, $sformatf("after the exchange of slot %0d", slot));
    endtask

    // tile indices 31 and 32 differ in every bit, so a tag bit that takes
    // another slot's tile shows in a TAG register or in the next header
    task automatic run_tag_table();
        set_watchdog(200000);
        clean_start();
        phase = "tag table";
        expected_valid = 4'd0;
        foreach (expected_tag[s])
            expected_tag[s] = 14'd0;
        bring_up(6'd31, 6'd31);
        repeat (5)
            check_next_exchange(6'd31, 6'd31);
        write_register(TARGET_ADDRESS, {18'd0, 2'd0, 6'd32, 2'd0, 6'd32});
        repeat (4)
            check_next_exchange(6'd32, 6'd32);
        $display("tag table: %0d exchanges checked at %0d cycles", headers_seen, cycle);
    endtask

    // tile protocol run

    task automatic run_tile_protocol_after_case();
        logic [31:0] value;
        logic [5:0]  x0;
        logic [5:0]  y0;
        logic [1:0]  modes [4];
        logic [1:0]  holds [4];
        string       names [4];

        phase = "tile_in_last framing";
        set_watchdog(200000);
        hold_back_mode = 2'd0;
        read_register(TARGET_ADDRESS, value);
        x0 = value[5:0] + 6'd2;
        y0 = value[13:8] + 6'd2;
        write_register(TARGET_ADDRESS, {18'd0, 2'd0, y0, 2'd0, x0});
        check_framing_error(1'b0, "the case");
        modes = '{2'd1, 2'd2, 2'd3, 2'd0};
        holds = '{2'd0, 2'd1, 2'd0, 2'd1};
        names = '{"tile_in_last on a wrong word as well as word 511", "tile_in_last missing",
                  "tile_in_last on a wrong word only", "a well-framed exchange"};
        foreach (modes[i]) begin
            provoke_exchange(x0, y0, modes[i], random_range(0, 510), holds[i]);
            check_framing_error(modes[i] != 2'd0, names[i]);
        end
        check_window(x0, y0);
    endtask

    // frame schedule run

    // edges from the pt_last handshake to the rise of gd_valid, for a frame
    // taken while the sequencer is idle and the guidance register empty
    function automatic int offset_latency(int points, int passes, bit insufficient);
        int pass_cycles;
        pass_cycles = points == 0 ? 2 : points + 16;
        return 4 + passes * (pass_cycles + 2) + (passes - int'(insufficient)) * SOLVE_CYCLES
               + int'(insufficient);
    endfunction

    task automatic check_frame_schedule(int points, logic [5:0] x0, logic [5:0] y0, string what);
        logic [31:0] status;
        logic [31:0] count;
        int          expected;
        longint      measured;
        string       detail;

        send_random_frame(points, x0, y0);
        wait_frames_complete();
        read_register(STATUS_ADDRESS, status);
        read_register(POINT_COUNT_ADDRESS, count);
        expected = offset_latency(int'(count[10:0]), int'(status[7:4]), status[1]);
        measured = offset_rise_cycle - last_record_cycle;
        detail = $sformatf("%s, %0d points, %0d passes", what, count[10:0], status[7:4]);
        if (status[1])
            detail = {detail, ", the last insufficient"};
        if (offset_rise_cycle <= last_record_cycle)
            fail({detail, ": no offset word after its last record"});
        else if (measured != longint'(expected))
            fail($sformatf("%s: gd_valid rose %0d cycles after the last record, expected %0d", detail,
                           measured, expected));
        else
            $display("frame schedule: %s: %0d cycles", detail, measured);
    endtask

    task automatic run_frame_schedule();
        logic [31:0] value;
        logic [5:0]  x0;
        logic [5:0]  y0;

        phase = "frame schedule";
        set_watchdog(600000);
        read_register(TARGET_ADDRESS, value);
        x0 = value[5:0];
        y0 = value[13:8];
        write_register(GATE_ADDRESS, 32'h0000_FFFF);
        write_register(MIN_POINTS_ADDRESS, 32'h1);
        write_register(STEP_ADDRESS, 32'h0);
        write_register(RANGE_ADDRESS, 32'h0000_0001);
        check_frame_schedule(3, x0, y0, "a frame of dropped records");
        write_register(RANGE_ADDRESS, 32'hFFFF_0000);
        check_frame_schedule(1, x0, y0, "a frame of one point");
        check_frame_schedule(2, x0, y0, "a frame of two points");
        check_frame_schedule(37, x0, y0, "a short frame");
        check_frame_schedule(513, x0, y0, "a frame over both SRAMs of a half");
        check_frame_schedule(1024, x0, y0, "a full frame");

        // one insufficient pass, then passes that may converge
        write_register(MIN_POINTS_ADDRESS, 32'd2047);
        check_frame_schedule(40, x0, y0, "a frame under MIN_POINTS");
        write_register(MIN_POINTS_ADDRESS, 32'h20);
        write_register(STEP_ADDRESS, 32'h0001_0000);
        check_frame_schedule(200, x0, y0, "a frame with STEP_LIMIT 1.0");
    endtask

    // offset writes around the frame start

    // -1,024 cells moves the point off the map, and less than half of
    // 1/32 cell leaves it on its cell
    function automatic logic [31:0] sweep_offset(int axis, int index);
        if (axis == 2)
            return 32'(index + 1) << 16;
        return (index / 3) % 2 == 0 ? 32'hFC00_0000 + 32'(index) : 32'(index);
    endfunction

    task automatic check_offset_use(logic [31:0] offset [3], string what);
        bit off_map;
        off_map = offset[0][31] || offset[1][31];
        check_register(SKIPPED_ADDRESS, {31'd0, off_map}, 32'hFFFF_FFFF, what);
        if (off_map)
            check_register(GATED_ADDRESS, 32'h1, 32'hFFFF_FFFF, what);
    endtask

    // each write of one OFFSET register lands a cycle later against the
    // frame start than the one before; it must be taken at that frame start
    // or the next, and the frame must use the offset that it took
    task automatic run_offset_at_frame_start();
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] offset [3];
        logic [63:0] record;
        int          axis;
        int          same_frame;
        int          next_frame;
        bit          taken;

        phase = "offset writes at the frame start";
        set_watchdog(200000);
        read_register(TARGET_ADDRESS, value);
        record = {16'h1000, 16'h0000, value[13:8], 5'd20, 5'd0, value[5:0], 5'd20, 5'd0};
        write_register(MIN_POINTS_ADDRESS, 32'd2047);
        foreach (offset[i]) begin
            offset[i] = 32'h0;
            write_register(OFFSET_X_ADDRESS + 12'(4 * i), offset[i]);
        end
        send_record(record, 1'b1, taken);
        wait_frames_complete();
        check_offset_use(offset, "on the map");

        same_frame = 0;
        next_frame = 0;
        for (int delay = 0; delay < 24; delay++) begin
            axis = delay % 3;
            value = sweep_offset(axis, delay);
            fork
                write_register(OFFSET_X_ADDRESS + 12'(4 * axis), value);
                begin
                    repeat (delay) @(posedge clk);
                    send_record(record, 1'b1, taken);
                end
            join
            wait_frames_complete();
            read_register(OFFSET_X_ADDRESS + 12'(4 * axis), data);
            if (data == value) begin
                same_frame++;
                offset[axis] = value;
                check_offset_use(offset, $sformatf("record %0d cycles after the write", delay));
            end else if (data == offset[axis]) begin
                next_frame++;
                check_offset_use(offset, $sformatf("record %0d cycles after the write, offset pending", delay));
                send_record(record, 1'b1, taken);
                wait_frames_complete();
                read_register(OFFSET_X_ADDRESS + 12'(4 * axis), data);
                if (data != value)
                    fail($sformatf("OFFSET axis %0d reads 0x%08h one frame after a write of 0x%08h left pending (delay %0d)",
                                   axis, data, value, delay));
                offset[axis] = data;
                check_offset_use(offset, $sformatf("frame after the pending write (delay %0d)", delay));
            end else begin
                fail($sformatf("OFFSET axis %0d reads 0x%08h after a write of 0x%08h, before it 0x%08h", axis, data,
                               value, offset[axis]));
                offset[axis] = data;
            end
        end
        write_register(MIN_POINTS_ADDRESS, 32'h20);
        $display("offset writes: %0d taken at the frame start that followed, %0d at the next", same_frame,
                 next_frame);
        if (same_frame == 0 || next_frame == 0)
            fail("the record delays did not cross the frame start");
    endtask

    // byte strobes of OFFSET writes around a frame that registers over
    // eight passes: at the next frame start the running offset takes the
    // written bytes and keeps the others as that frame left them

    function automatic logic [31:0] take_bytes(logic [31:0] written, logic [31:0] running, logic [3:0] strobe);
        return (written & strobe_mask(strobe)) | (running & ~strobe_mask(strobe));
    endfunction

    // over the four rounds each byte of each axis is written during the
    // frame once with the pattern and once with its complement, after the
    // frame once with the complement of the value it left, and is left
    // unwritten in the remaining round
    task automatic run_offset_strobes();
        logic [3:0]  strobes [4][3];
        logic [3:0]  later_strobes [4][3];
        logic [31:0] start [3];
        logic [31:0] during [3];
        logic [31:0] running [3];
        logic [31:0] moved [3];
        logic [31:0] pattern;
        logic [31:0] expected;
        logic [31:0] data;
        logic [5:0]  x0;
        logic [5:0]  y0;
        string       names [3];
        int          first;
        int          last;
        bit          taken;

        phase = "offset byte strobes";
        set_watchdog(200000);
        read_register(TARGET_ADDRESS, data);
        x0 = data[5:0];
        y0 = data[13:8];
        names = '{"OFFSET_X", "OFFSET_Y", "OFFSET_Z"};

        // the last frame of the case fits the map
        last = point_count - 1;
        while (last > 0 && point_words[last][67:64] != 4'h1)
            last--;
        first = last;
        while (first > 0 && point_words[first - 1][67:64] == 4'h0)
            first--;

        // strobes of x, y and z in each round
        strobes = '{'{4'b1001, 4'b1100, 4'b0011}, '{4'b1100, 4'b0000, 4'b0110},
                    '{4'b0110, 4'b0011, 4'b1100}, '{4'b0011, 4'b1111, 4'b1001}};
        later_strobes = '{'{4'b0010, 4'b0001, 4'b1000}, '{4'b0001, 4'b0110, 4'b0001},
                          '{4'b1000, 4'b1000, 4'b0010}, '{4'b0100, 4'b0000, 4'b0100}};

        foreach (start[a])
            read_register(OFFSET_X_ADDRESS + 12'(4 * a), start[a]);
        start[1] = 32'h0000_4000;
        moved = '{default: 32'h0};
        write_register(STEP_ADDRESS, 32'h0);
        foreach (strobes[i]) begin
            pattern = i % 2 == 0 ? 32'h1234_5678 : ~32'h1234_5678;
            write_register(MIN_POINTS_ADDRESS, 32'd8);
            foreach (start[a])
                write_register(OFFSET_X_ADDRESS + 12'(4 * a), start[a]);
            for (int k = first; k <= last; k++)
                send_record(point_words[k][63:0], point_words[k][64], taken);
            repeat (20) @(posedge clk);
            foreach (during[a]) begin
                write_register(OFFSET_X_ADDRESS + 12'(4 * a), pattern, strobes[i][a]);
                read_register(OFFSET_X_ADDRESS + 12'(4 * a), during[a]);
            end
            wait_frames_complete();

            // the second write lands while the sequencer is idle, so it can
            // write the complement of the value that the next frame start sees
            foreach (running[a]) begin
                read_register(OFFSET_X_ADDRESS + 12'(4 * a), running[a]);
                moved[a] |= (running[a] ^ during[a]) & ~strobe_mask(strobes[i][a] | later_strobes[i][a]);
                write_register(OFFSET_X_ADDRESS + 12'(4 * a), ~running[a], later_strobes[i][a]);
            end

            write_register(MIN_POINTS_ADDRESS, 32'd2047);
            send_random_frame(30, x0, y0);
            wait_frames_complete();
            foreach (running[a]) begin
                expected = take_bytes(~running[a], take_bytes(pattern, running[a], strobes[i][a]),
                                      later_strobes[i][a]);
                check_register(OFFSET_X_ADDRESS + 12'(4 * a), expected, 32'hFFFF_FFFF,
                               $sformatf("%s at the frame start after writes with strobe %b during the frame (0x%08h when written) and %b after it (0x%08h)",
                                         names[a], strobes[i][a], during[a], later_strobes[i][a], running[a]));
            end
        end
        foreach (moved[a])
            if (moved[a] == 0)
                fail($sformatf("%s: no frame moved a byte that its writes left unselected", names[a]));

        write_register(OFFSET_X_ADDRESS, start[0]);
        write_register(OFFSET_Y_ADDRESS, 32'h0);
        write_register(OFFSET_Z_ADDRESS, start[2]);
        write_register(MIN_POINTS_ADDRESS, reset_value(MIN_POINTS_ADDRESS));
        write_register(STEP_ADDRESS, reset_value(STEP_ADDRESS));
    endtask

    // full frame buffer

    function automatic logic [63:0] range_record(logic [15:0] range, logic [5:0] x0, logic [5:0] y0);
        return {range, 16'(random_range(-600, 600)), random_coordinate(y0), random_coordinate(x0)};
    endfunction

    // frame C's first record waits at the port behind frames A and B while
    // RANGE widens to take it in; it is judged by the limits in force when
    // the port accepts it
    task automatic run_full_frame_buffer();
        logic [31:0] data;
        logic [31:0] dropped_before;
        logic [31:0] dropped;
        logic [31:0] count;
        logic [5:0]  x0;
        logic [5:0]  y0;
        int          frames_before;
        int          expected_dropped;
        bit          taken;
        bit          kept;
        realtime     first_accept_time;
        realtime     range_accept_time;
        realtime     range_response_time;

        phase = "RANGE while both halves are held";
        set_watchdog(200000);
        read_register(TARGET_ADDRESS, data);
        x0 = data[5:0];
        y0 = data[13:8];
        write_register(RANGE_ADDRESS, {16'd900, 16'd100});
        read_register(DROPPED_ADDRESS, dropped_before);
        frames_before = frames_sent;
        fork
            begin
                for (int k = 0; k < 1024; k++)
                    send_record(range_record(16'd500, x0, y0), k == 1023, taken);
                for (int k = 0; k < 20; k++)
                    send_record(range_record(16'd500, x0, y0), k == 19, taken);
                send_record(range_record(16'd950, x0, y0), 1'b0, taken);
                first_accept_time = record_accept_time;
                for (int k = 0; k < 4; k++)
                    send_record(range_record(16'd500, x0, y0), k == 3, taken);
            end
            begin
                wait (frames_sent == frames_before + 2);
                repeat (4) @(posedge clk);
                write_register(RANGE_ADDRESS, {16'd1000, 16'd100});
                range_accept_time = write_accept_time;
                range_response_time = write_response_time;
            end
        join
        wait_frames_complete();
        read_register(POINT_COUNT_ADDRESS, count);
        read_register(DROPPED_ADDRESS, dropped);

        if (first_accept_time < range_accept_time) begin
            kept = 1'b0;
        end else if (first_accept_time > range_response_time) begin
            kept = 1'b1;
        end else begin
            kept = count[10:0] == 11'd5;
            $display("frame C's first record accepted while the RANGE write was in flight, %s", kept ? "kept" : "dropped");
        end
        expected_dropped = kept ? 0 : 1;
        if (count[10:0] != (kept ? 11'd5 : 11'd4) || dropped - dropped_before != expected_dropped)
            fail($sformatf("record of range 950 accepted %.1f clk cycles %s the RANGE write's %s: POINT_COUNT %0d, DROPPED_COUNT +%0d, expected %0d and +%0d",
                           (first_accept_time < range_accept_time ? range_accept_time - first_accept_time
                                                                  : first_accept_time - range_response_time) / period,
                           first_accept_time < range_accept_time ? "before" : "after",
                           first_accept_time < range_accept_time ? "acceptance" : "response",
                           count[10:0], dropped - dropped_before, kept ? 5 : 4, expected_dropped));
        write_register(RANGE_ADDRESS, reset_value(RANGE_ADDRESS));

        // three short frames back to back into an empty window; the
        // monitor holds pt_ready low while the first two hold both halves
        clean_start();
        phase = "three frames back to back";
        bring_up(x0, y0);
        for (int frame = 0; frame < 3; frame++)
            for (int k = 0; k < 10; k++)
                send_record(range_record(16'd500, x0, y0), k == 9, taken);
        wait_frames_complete();
        check_register(FRAME_COUNT_ADDRESS, 32'd3, 32'hFFFF_FFFF, "after three frames back to back");
        check_register(POINT_COUNT_ADDRESS, 32'd10, 32'hFFFF_FFFF, "after three frames back to back");
        if (offsets_seen != 3)
            fail($sformatf("%0d offset words for three frames back to back", offsets_seen));
    endtask

    // run selection

    initial begin
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        core_fall_time = 0;
        core_rise_time = 0;
        axi_fall_time = 0;
        axi_reset_generation = 0;
        cycle = 0;
        watchdog_deadline = 2000000;
        error_count = 0;
        phase = "start";
        pt_valid = 1'b0;
        pt_data = '0;
        pt_last = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_rready = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        axi_lock = 1'b0;
        axi_drive_time = -1;
        point_drive_time = -1;
        points_abort = 1'b0;
        enable_possible = 1'b0;
        checking_case = 1'b0;
        tile_lead = 8;
        longest_lead = 0;
        write_back_exchanges = 0;
        pivot_mask = 32'hFFFF_FFFF;
        step_mask = 32'hFFFF_FFFF;
        terrain_kind = 8'd0;
        hold_back_mode = 2'd0;
        last_mode = 2'd0;
        last_word = 0;
        rst_sweep_okay_before = 0;
        rst_sweep_slverr = 0;
        rst_sweep_after = 0;
        clear_core_state();
        gd_valid_seen = 1'b0;
        gd_valid_change_cycle = 0;
        gd_valid_before = 1'b0;
        last_record_cycle = 0;
        offset_rise_cycle = 0;

        if (!$value$plusargs("period_ns=%f", period))
            period = 8.695;
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 20;
        random_state = seed * 32'h9E37_79B9 | 32'h1;

        point_gap_percent = 0;
        gd_stall_percent = 0;
        tile_out_stall_percent = 0;
        tile_in_gap_percent = 0;
        axi_valid_gap_percent = 0;
        axi_ready_stall_percent = 0;
        if (test_name == "stalls") begin
            point_gap_percent = 30;
            gd_stall_percent = 70;
            tile_out_stall_percent = 40;
            tile_in_gap_percent = 30;
            axi_valid_gap_percent = 30;
            axi_ready_stall_percent = 40;
        end
        $display("run %s, seed %0d, clk period %.3f ns", test_name, seed, period);

        case (test_name)
            "resets": run_resets();
            "axi":    run_axi();
            default:  ;
        endcase
        if (test_name == "tile_protocol")
            hold_back_mode = 2'd2;
        run_case(test_name, test_name == "stalls" ? 3 : 1);
        case (test_name)
            "workload": begin
                if (frames_measured == 0)
                    fail("no frame period measured after the window filled");
                $display("FIGURE frame_cycles %0d", longest_frame);
                if (longest_frame > FRAME_BUDGET)
                    fail($sformatf("frame period %0d cycles exceeds %0d", longest_frame, FRAME_BUDGET));
            end
            "frames": begin
                run_offset_strobes();
                run_frame_schedule();
                run_offset_at_frame_start();
                run_full_frame_buffer();
            end
            "axi": begin
                run_axi_after_case();
                run_tag_table();
            end
            "tile_protocol": run_tile_protocol_after_case();
            default: ;
        endcase
        finish_run();
    end

endmodule
