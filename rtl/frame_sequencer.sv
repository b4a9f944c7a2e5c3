module frame_sequencer (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // frame buffer halves
    input  logic [1:0]        half_closed,
    input  logic [1:0][10:0]  half_count,
    output logic [1:0]        half_release,

    // configuration registers
    input  logic [15:0]       gate_threshold,
    input  logic [15:0]       outlier_threshold,
    input  logic [31:0]       pivot_floor,
    input  logic [31:0]       step_limit,
    input  logic [10:0]       min_points,
    input  logic [5:0]        target_x,
    input  logic [5:0]        target_y,
    input  logic [31:0]       offset_write_x,
    input  logic [31:0]       offset_write_y,
    input  logic [31:0]       offset_write_z,
    input  logic [2:0][3:0]   offset_written,
    output logic              offset_taken,

    // copies held for the frame
    output logic [15:0]       frame_gate_threshold,
    output logic [15:0]       frame_outlier_threshold,
    output logic [31:0]       frame_pivot_floor,
    output logic [31:0]       frame_step_limit,
    output logic [10:0]       frame_min_points,
    output logic [5:0]        frame_target_x,
    output logic [5:0]        frame_target_y,
    output logic              frame_half,
    output logic [10:0]       frame_point_count,

    // running offset
    output logic [31:0]       offset_x,
    output logic [31:0]       offset_y,
    output logic [31:0]       offset_z,

    // owner of the frame buffer read port and of the map
    output logic [1:0]        owner,

    output logic              registration_start,
    input  logic              registration_done,
    input  logic [10:0]       registration_gated,

    output logic              solver_start,
    input  logic              solver_done,
    input  logic [31:0]       next_offset_x,
    input  logic [31:0]       next_offset_y,
    input  logic [31:0]       next_offset_z,
    input  logic              x_measured,
    input  logic              y_measured,
    input  logic              insufficient,
    input  logic              converged,

    output logic              offset_load,
    output logic [95:0]       offset_data,
    input  logic              offset_full,

    output logic              fusion_start,
    input  logic              fusion_done,
    input  logic              fusion_busy,
    input  logic [10:0]       fusion_skipped,

    output logic              tile_start,
    input  logic              tile_done,

    // status
    output logic              busy,
    output logic              status_converged,
    output logic              status_insufficient,
    output logic              status_x_unmeasured,
    output logic              status_y_unmeasured,
    output logic [3:0]        status_passes,
    output logic [31:0]       frame_count,
    output logic [10:0]       gated_count,
    output logic [10:0]       skipped_count,
    output logic [10:0]       point_count
);

    localparam logic [1:0] OWNER_REGISTRATION = 2'd0;
    localparam logic [1:0] OWNER_FUSION = 2'd1;
    localparam logic [1:0] OWNER_TILE = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        REGISTER,
        SOLVE,
        OUTPUT,
        FUSE,
        DRAIN,
        EXCHANGE
    } state_t;

    state_t       state;
    logic         gated_clk;
    logic         next_half;
    logic         frame_begin;
    logic [3:0]   passes;
    logic         last_pass;
    logic [31:0]  result_x;
    logic [31:0]  result_y;
    logic [31:0]  result_z;
    logic [31:0]  written_mask_x;
    logic [31:0]  written_mask_y;
    logic [31:0]  written_mask_z;

    assign busy = (state != IDLE);
    assign frame_begin = ~busy & half_closed[next_half];

    // pending offset writes clear on the edge that takes them, so a write on
    // that same edge is kept for the next frame
    assign offset_taken = frame_begin;

    // the copies follow the registers while idle and hold through a frame
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (~busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        frame_gate_threshold <= gate_threshold;
        frame_outlier_threshold <= outlier_threshold;
        frame_pivot_floor <= pivot_floor;
        frame_step_limit <= step_limit;
        frame_min_points <= min_points;
        frame_target_x <= target_x;
        frame_target_y <= target_y;
        frame_half <= next_half;
        frame_point_count <= half_count[next_half];
    end

    assign last_pass = converged | insufficient | (passes == 4'd7);

    // frame sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            next_half <= 1'b0;
            passes <= 4'd0;
            owner <= OWNER_REGISTRATION;
            registration_start <= 1'b0;
            solver_start <= 1'b0;
            offset_load <= 1'b0;
            fusion_start <= 1'b0;
            tile_start <= 1'b0;
            half_release <= 2'b00;
            frame_count <= 32'd0;
        end else begin
            registration_start <= 1'b0;
            solver_start <= 1'b0;
            offset_load <= 1'b0;
            fusion_start <= 1'b0;
            tile_start <= 1'b0;
            half_release <= 2'b00;
            case (state)
                IDLE: begin
                    if (frame_begin) begin
                        state <= REGISTER;
                        passes <= 4'd0;
                        owner <= OWNER_REGISTRATION;
                        registration_start <= 1'b1;
                    end
                end
                REGISTER: begin
                    if (registration_done) begin
                        state <= SOLVE;
                        solver_start <= 1'b1;
                    end
                end
                SOLVE: begin
                    if (solver_done) begin
                        passes <= passes + 4'd1;
                        if (last_pass) begin
                            state <= OUTPUT;
                        end else begin
                            state <= REGISTER;
                            registration_start <= 1'b1;
                        end
                    end
                end
                OUTPUT: begin
                    if (!offset_full) begin
                        state <= FUSE;
                        owner <= OWNER_FUSION;
                        offset_load <= 1'b1;
                        fusion_start <= 1'b1;
                    end
                end
                FUSE: begin
                    if (fusion_done) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!fusion_busy) begin
                        state <= EXCHANGE;
                        owner <= OWNER_TILE;
                        tile_start <= 1'b1;
                    end
                end
                EXCHANGE: begin
                    if (tile_done) begin
                        state <= IDLE;
                        owner <= OWNER_REGISTRATION;
                        next_half <= ~next_half;
                        half_release[frame_half] <= 1'b1;
                        frame_count <= frame_count + 32'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // running offset: written bytes are taken at the frame start
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            written_mask_x[8*i +: 8] = {8{offset_written[0][i]}};
            written_mask_y[8*i +: 8] = {8{offset_written[1][i]}};
            written_mask_z[8*i +: 8] = {8{offset_written[2][i]}};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            offset_x <= 32'd0;
            offset_y <= 32'd0;
            offset_z <= 32'd0;
        end else if (frame_begin) begin
            offset_x <= (offset_write_x & written_mask_x) | (offset_x & ~written_mask_x);
            offset_y <= (offset_write_y & written_mask_y) | (offset_y & ~written_mask_y);
            offset_z <= (offset_write_z & written_mask_z) | (offset_z & ~written_mask_z);
        end else if (state == SOLVE && solver_done && !insufficient) begin
            offset_x <= next_offset_x;
            offset_y <= next_offset_y;
            offset_z <= next_offset_z;
        end
    end

    // results of the frame
    always_ff @(posedge clk) begin
        if (reset) begin
            status_converged <= 1'b0;
            status_insufficient <= 1'b0;
            status_x_unmeasured <= 1'b0;
            status_y_unmeasured <= 1'b0;
            status_passes <= 4'd0;
            gated_count <= 11'd0;
            skipped_count <= 11'd0;
            point_count <= 11'd0;
        end else begin
            if (state == SOLVE && solver_done && last_pass) begin
                status_converged <= converged;
                status_insufficient <= insufficient;
                status_x_unmeasured <= ~x_measured | insufficient;
                status_y_unmeasured <= ~y_measured | insufficient;
                status_passes <= passes + 4'd1;
                gated_count <= registration_gated;
            end
            if (state == FUSE && fusion_done) begin
                skipped_count <= fusion_skipped;
            end
            if (frame_begin) begin
                point_count <= half_count[next_half];
            end
        end
    end

    // an axis that was not measured is sent as 0x8000_0000
    assign result_x = status_x_unmeasured ? 32'h8000_0000 : offset_x;
    assign result_y = status_y_unmeasured ? 32'h8000_0000 : offset_y;
    assign result_z = status_insufficient ? 32'h8000_0000 : offset_z;
    assign offset_data = {result_z, result_y, result_x};

endmodule
