module register_file (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // access from the slave
    input  logic              request,
    input  logic              request_write,
    input  logic [9:0]        request_address,
    input  logic [31:0]       request_data,
    input  logic [3:0]        request_strobe,
    output logic              acknowledge,
    output logic [31:0]       response_data,
    output logic              response_error,

    // configuration
    output logic              enable,
    output logic [15:0]       range_min,
    output logic [15:0]       range_max,
    output logic [15:0]       gate_threshold,
    output logic [15:0]       outlier_threshold,
    output logic [31:0]       pivot_floor,
    output logic [31:0]       step_limit,
    output logic [10:0]       min_points,
    output logic [5:0]        target_x,
    output logic [5:0]        target_y,
    output logic [31:0]       offset_write_x,
    output logic [31:0]       offset_write_y,
    output logic [31:0]       offset_write_z,
    output logic [2:0][3:0]   offset_written,
    input  logic              offset_taken,

    // status
    input  logic [31:0]       offset_x,
    input  logic [31:0]       offset_y,
    input  logic [31:0]       offset_z,
    input  logic              converged,
    input  logic              insufficient,
    input  logic              x_unmeasured,
    input  logic              y_unmeasured,
    input  logic [3:0]        passes,
    input  logic              busy,
    input  logic              gd_valid,
    input  logic              framing_error,
    input  logic [31:0]       frame_count,
    input  logic [3:0][12:0]  tags,
    input  logic [31:0]       dropped_count,
    input  logic [10:0]       gated_count,
    input  logic [10:0]       skipped_count,
    input  logic [10:0]       point_count
);

    localparam logic [9:0] ID = 10'h000;
    localparam logic [9:0] CONTROL = 10'h001;
    localparam logic [9:0] STATUS = 10'h002;
    localparam logic [9:0] FRAME_COUNT = 10'h003;
    localparam logic [9:0] OFFSET_X = 10'h004;
    localparam logic [9:0] OFFSET_Y = 10'h005;
    localparam logic [9:0] OFFSET_Z = 10'h006;
    localparam logic [9:0] TARGET = 10'h007;
    localparam logic [9:0] TAG0 = 10'h008;
    localparam logic [9:0] TAG1 = 10'h009;
    localparam logic [9:0] TAG2 = 10'h00A;
    localparam logic [9:0] TAG3 = 10'h00B;
    localparam logic [9:0] GATE_THRESHOLD = 10'h00C;
    localparam logic [9:0] OUTLIER_THRESHOLD = 10'h00D;
    localparam logic [9:0] PIVOT_FLOOR = 10'h00E;
    localparam logic [9:0] STEP_LIMIT = 10'h00F;
    localparam logic [9:0] MIN_POINTS = 10'h010;
    localparam logic [9:0] RANGE = 10'h011;
    localparam logic [9:0] DROPPED_COUNT = 10'h012;
    localparam logic [9:0] GATED_COUNT = 10'h013;
    localparam logic [9:0] SKIPPED_COUNT = 10'h014;
    localparam logic [9:0] POINT_COUNT = 10'h015;

    logic         gated_clk;
    logic         perform;
    logic         write;
    logic [31:0]  mask;
    logic [31:0]  merged;
    logic [31:0]  read_value;
    logic [31:0]  kept_value;
    logic         mapped;
    logic         tile_framing_error;

    // the access is performed in the first cycle that sees the request
    assign perform = request & ~acknowledge;
    assign write = perform & request_write;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            mask[8*i +: 8] = {8{request_strobe[i]}};
        end
    end

    // bytes not written keep the register value; a pending offset keeps the
    // bytes of earlier writes, and offset_written marks each written byte
    always_comb begin
        case (request_address)
            OFFSET_X: kept_value = offset_write_x;
            OFFSET_Y: kept_value = offset_write_y;
            OFFSET_Z: kept_value = offset_write_z;
            default: kept_value = read_value;
        endcase
    end

    assign merged = (request_data & mask) | (kept_value & ~mask);

    assign mapped = (request_address <= POINT_COUNT);

    always_comb begin
        case (request_address)
            ID: read_value = 32'h4D4F_5301;
            CONTROL: read_value = {31'd0, enable};
            STATUS: read_value = {14'd0, gd_valid, busy, 7'd0, tile_framing_error, passes, y_unmeasured, x_unmeasured, insufficient, converged};
            FRAME_COUNT: read_value = frame_count;
            OFFSET_X: read_value = offset_x;
            OFFSET_Y: read_value = offset_y;
            OFFSET_Z: read_value = offset_z;
            TARGET: read_value = {18'd0, target_y, 2'd0, target_x};
            TAG0: read_value = {15'd0, tags[0][12], 2'd0, tags[0][11:6], 2'd0, tags[0][5:0]};
            TAG1: read_value = {15'd0, tags[1][12], 2'd0, tags[1][11:6], 2'd0, tags[1][5:0]};
            TAG2: read_value = {15'd0, tags[2][12], 2'd0, tags[2][11:6], 2'd0, tags[2][5:0]};
            TAG3: read_value = {15'd0, tags[3][12], 2'd0, tags[3][11:6], 2'd0, tags[3][5:0]};
            GATE_THRESHOLD: read_value = {16'd0, gate_threshold};
            OUTLIER_THRESHOLD: read_value = {16'd0, outlier_threshold};
            PIVOT_FLOOR: read_value = pivot_floor;
            STEP_LIMIT: read_value = step_limit;
            MIN_POINTS: read_value = {21'd0, min_points};
            RANGE: read_value = {range_max, range_min};
            DROPPED_COUNT: read_value = dropped_count;
            GATED_COUNT: read_value = {21'd0, gated_count};
            SKIPPED_COUNT: read_value = {21'd0, skipped_count};
            POINT_COUNT: read_value = {21'd0, point_count};
            default: read_value = 32'd0;
        endcase
    end

    // handshake and response
    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
            response_data <= 32'd0;
            response_error <= 1'b0;
        end else begin
            acknowledge <= request;
            if (perform) begin
                response_data <= (request_write || !mapped) ? 32'd0 : read_value;
                response_error <= ~mapped;
            end
        end
    end

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // configuration
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            enable <= 1'b0;
            target_x <= 6'd0;
            target_y <= 6'd0;
            gate_threshold <= 16'h0200;
            outlier_threshold <= 16'h0100;
            pivot_floor <= 32'h0000_0010;
            step_limit <= 32'h0000_0800;
            min_points <= 11'h020;
            range_min <= 16'h0000;
            range_max <= 16'hFFFF;
            offset_write_x <= 32'd0;
            offset_write_y <= 32'd0;
            offset_write_z <= 32'd0;
        end else if (write) begin
            case (request_address)
                CONTROL: enable <= merged[0];
                OFFSET_X: offset_write_x <= merged;
                OFFSET_Y: offset_write_y <= merged;
                OFFSET_Z: offset_write_z <= merged;
                TARGET: begin
                    target_x <= merged[5:0];
                    target_y <= merged[13:8];
                end
                GATE_THRESHOLD: gate_threshold <= merged[15:0];
                OUTLIER_THRESHOLD: outlier_threshold <= merged[15:0];
                PIVOT_FLOOR: pivot_floor <= merged;
                STEP_LIMIT: step_limit <= merged;
                MIN_POINTS: min_points <= merged[10:0];
                RANGE: begin
                    range_min <= merged[15:0];
                    range_max <= merged[31:16];
                end
                default: begin
                end
            endcase
        end
    end

    // pending offsets and the sticky framing error
    always_ff @(posedge clk) begin
        if (reset) begin
            offset_written <= '0;
            tile_framing_error <= 1'b0;
        end else begin
            for (int axis = 0; axis < 3; axis++) begin
                if (write && request_address == OFFSET_X + 10'(axis)) begin
                    offset_written[axis] <= (offset_taken ? 4'd0 : offset_written[axis]) | request_strobe;
                end else if (offset_taken) begin
                    offset_written[axis] <= 4'd0;
                end
            end
            if (framing_error) begin
                tile_framing_error <= 1'b1;
            end else if (write && request_address == STATUS && request_strobe[1] && request_data[8]) begin
                tile_framing_error <= 1'b0;
            end
        end
    end

endmodule
