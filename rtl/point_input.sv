module point_input (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    input  logic              pt_valid,
    output logic              pt_ready,
    input  logic [63:0]       pt_data,
    input  logic              pt_last,

    input  logic              enable,
    input  logic [15:0]       range_min,
    input  logic [15:0]       range_max,

    output logic              fb_write,
    output logic              fb_write_half,
    output logic [9:0]        fb_write_index,
    output logic [63:0]       fb_write_data,

    output logic [1:0]        half_closed,
    output logic [1:0][10:0]  half_count,
    input  logic [1:0]        half_release,

    output logic [31:0]       dropped_count
);

    logic         gated_clk;
    logic         record_valid;
    logic         record_ready;
    logic [64:0]  record;
    logic [15:0]  record_range;
    logic         record_last;
    logic         take;
    logic         keep;
    logic         fill_half;
    logic [10:0]  fill_count;
    logic         fill_half_next;
    logic [1:0]   half_closed_next;
    logic         last_accepted;
    logic         allow;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (pt_ready | record_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    skid_buffer #(
        .WIDTH (65)
    ) u_skid_buffer (
        .clk       (clk),
        .data_clk  (gated_clk),
        .reset     (reset),
        .in_valid  (pt_valid),
        .in_ready  (pt_ready),
        .in_data   ({pt_last, pt_data}),
        .allow     (allow),
        .out_valid (record_valid),
        .out_ready (record_ready),
        .out_data  (record)
    );

    assign record_range = record[63:48];
    assign record_last = record[64];

    // a record waits while its half still holds an unprocessed frame
    assign record_ready = ~half_closed[fill_half];
    assign take = record_valid & record_ready;
    assign keep = (record_range >= range_min) & (record_range <= range_max) & ~fill_count[10];

    assign fill_half_next = fill_half ^ (take & record_last);

    // the port closes on the handshake of a pt_last record whose frame
    // leaves no free half, and while the half being filled is closed
    assign last_accepted = pt_valid & pt_ready & pt_last;
    assign allow = enable & ~half_closed_next[fill_half_next]
                 & ~(last_accepted & half_closed_next[~fill_half_next]);

    always_comb begin
        half_closed_next = half_closed & ~half_release;
        if (take && record_last) begin
            half_closed_next[fill_half] = 1'b1;
        end
    end

    // halves and counts
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_half <= 1'b0;
            fill_count <= 11'd0;
            half_closed <= 2'b00;
            half_count <= '0;
            fb_write <= 1'b0;
            dropped_count <= 32'd0;
        end else begin
            fill_half <= fill_half_next;
            half_closed <= half_closed_next;
            fb_write <= take & keep;
            if (take) begin
                if (record_last) begin
                    fill_count <= 11'd0;
                    half_count[fill_half] <= fill_count + {10'd0, keep};
                end else begin
                    fill_count <= fill_count + {10'd0, keep};
                end
                if (!keep) begin
                    dropped_count <= dropped_count + 32'd1;
                end
            end
        end
    end

    // frame buffer write
    always_ff @(posedge gated_clk) begin
        if (take) begin
            fb_write_half <= fill_half;
            fb_write_index <= fill_count[9:0];
            fb_write_data <= record[63:0];
        end
    end

endmodule
