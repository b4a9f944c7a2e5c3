module axi_regs (
    input  logic         axi_clk,
    input  logic         axi_reset,
    input  logic         core_reset_early,
    input  logic         core_reset,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    output logic         request,
    output logic         request_write,
    output logic [9:0]   request_address,
    output logic [31:0]  request_data,
    output logic [3:0]   request_strobe,
    input  logic         acknowledge,
    input  logic [31:0]  response_data,
    input  logic         response_error
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic        allow;
    logic        write_fire;
    logic        address_fire;
    logic        read_fire;
    logic        write_address_held;
    logic        write_data_held;
    logic        read_address_held;
    logic        write_address_next;
    logic        write_data_next;
    logic        read_address_next;
    logic        write_failed;
    logic        read_failed;
    logic        write_failed_next;
    logic        read_failed_next;
    logic        active;
    logic        active_failed;
    logic [9:0]  write_address;
    logic [9:0]  read_address;
    logic        idle;
    logic        start_write;
    logic        start_read;
    logic        finish;
    logic        performed;

    // no access is taken while either side is in reset
    assign allow = ~core_reset_early & ~core_reset;

    assign address_fire = s_axi_awvalid & s_axi_awready;
    assign write_fire = s_axi_wvalid & s_axi_wready;
    assign read_fire = s_axi_arvalid & s_axi_arready;

    // one access at a time; a write that is complete goes ahead of a read
    // accepted on the same edge
    assign idle = ~active & ~s_axi_bvalid & ~s_axi_rvalid;
    assign start_write = idle & write_address_held & write_data_held;
    assign start_read = idle & read_address_held & ~(write_address_held & write_data_held);

    assign write_address_next = (write_address_held | address_fire) & ~start_write;
    assign write_data_next = (write_data_held | write_fire) & ~start_write;
    assign read_address_next = (read_address_held | read_fire) & ~start_read;

    // an accepted access that still waits when the core enters reset is
    // never passed to the core and completes with slverr
    assign write_failed_next = (write_address_next | write_data_next) & (write_failed | core_reset);
    assign read_failed_next = read_address_next & (read_failed | core_reset);

    // the core answers, or its reset ends the access with slverr
    assign request = active & ~active_failed;
    assign finish = active & (acknowledge | core_reset | active_failed);
    assign performed = acknowledge & ~response_error;

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            read_address_held <= 1'b0;
            write_failed <= 1'b0;
            read_failed <= 1'b0;
            active <= 1'b0;
            active_failed <= 1'b0;
        end else begin
            // an accepted part of either kind closes the other kind's
            // channels until the access is answered
            s_axi_awready <= allow & idle & ~start_write & ~start_read & ~write_address_next & ~read_address_next;
            s_axi_wready <= allow & idle & ~start_write & ~start_read & ~write_data_next & ~read_address_next;
            s_axi_arready <= allow & idle & ~start_write & ~start_read & ~read_address_next
                           & ~write_address_next & ~write_data_next;
            write_address_held <= write_address_next;
            write_data_held <= write_data_next;
            read_address_held <= read_address_next;
            write_failed <= write_failed_next;
            read_failed <= read_failed_next;
            if (start_write) begin
                active <= 1'b1;
                active_failed <= write_failed | core_reset;
            end else if (start_read) begin
                active <= 1'b1;
                active_failed <= read_failed | core_reset;
            end else if (finish) begin
                active <= 1'b0;
                active_failed <= 1'b0;
            end
        end
    end

    // access registers
    always_ff @(posedge axi_clk) begin
        if (address_fire) begin
            write_address <= s_axi_awaddr[11:2];
        end
        if (write_fire) begin
            request_data <= s_axi_wdata;
            request_strobe <= s_axi_wstrb;
        end
        if (read_fire) begin
            read_address <= s_axi_araddr[11:2];
        end
        if (start_write || start_read) begin
            request_write <= start_write;
        end
    end

    assign request_address = request_write ? write_address : read_address;

    // responses
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
        end else begin
            if (finish && request_write) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= performed ? OKAY : SLVERR;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
            if (finish && !request_write) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= performed ? OKAY : SLVERR;
                s_axi_rdata <= acknowledge ? response_data : 32'd0;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

endmodule
