module mosaicker #(
    parameter int FUSION_LANES = 2
) (
    // clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk,
    input  logic         axi_rst_n,

    // point input
    input  logic         pt_valid,
    output logic         pt_ready,
    input  logic [63:0]  pt_data,
    input  logic         pt_last,

    // tile port to the map memory controller
    output logic         tile_out_valid,
    input  logic         tile_out_ready,
    output logic [63:0]  tile_out_data,
    output logic         tile_out_last,
    input  logic         tile_in_valid,
    output logic         tile_in_ready,
    input  logic [63:0]  tile_in_data,
    input  logic         tile_in_last,

    // guidance offset
    output logic         gd_valid,
    input  logic         gd_ready,
    output logic [95:0]  gd_data,

    // axi4-lite configuration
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

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int LANE_BANKS = 4 / FUSION_LANES;

    // resets
    logic                core_reset_early;
    logic [2:0]          core_reset_delay;
    logic                core_reset;
    logic                axi_reset;

    // register access
    logic                request;
    logic                request_write;
    logic [9:0]          request_address;
    logic [31:0]         request_data;
    logic [3:0]          request_strobe;
    logic                acknowledge;
    logic [31:0]         response_data;
    logic                response_error;

    // configuration
    logic                enable;
    logic [15:0]         range_min;
    logic [15:0]         range_max;
    logic [15:0]         gate_threshold;
    logic [15:0]         outlier_threshold;
    logic [31:0]         pivot_floor;
    logic [31:0]         step_limit;
    logic [10:0]         min_points;
    logic [5:0]          target_x;
    logic [5:0]          target_y;
    logic [31:0]         offset_write_x;
    logic [31:0]         offset_write_y;
    logic [31:0]         offset_write_z;
    logic [2:0][3:0]     offset_written;
    logic                offset_taken;

    // frame copies and running offset
    logic [15:0]         frame_gate_threshold;
    logic [15:0]         frame_outlier_threshold;
    logic [31:0]         frame_pivot_floor;
    logic [31:0]         frame_step_limit;
    logic [10:0]         frame_min_points;
    logic [5:0]          frame_target_x;
    logic [5:0]          frame_target_y;
    logic                frame_half;
    logic [10:0]         frame_point_count;
    logic [31:0]         offset_x;
    logic [31:0]         offset_y;
    logic [31:0]         offset_z;
    logic [1:0]          owner;

    // status
    logic                busy;
    logic                status_converged;
    logic                status_insufficient;
    logic                status_x_unmeasured;
    logic                status_y_unmeasured;
    logic [3:0]          status_passes;
    logic [31:0]         frame_count;
    logic [10:0]         gated_count;
    logic [10:0]         skipped_count;
    logic [10:0]         point_count;
    logic [31:0]         dropped_count;

    // point input and frame buffer
    logic                fb_write;
    logic                fb_write_half;
    logic [9:0]          fb_write_index;
    logic [63:0]         fb_write_data;
    logic [1:0]          half_closed;
    logic [1:0][10:0]    half_count;
    logic [1:0]          half_release;
    logic                fb_read;
    logic [9:0]          fb_read_index;
    logic [63:0]         fb_read_data;

    // registration and solver
    logic                registration_start;
    logic                registration_done;
    logic                registration_fb_read;
    logic [9:0]          registration_fb_index;
    logic                registration_map_read;
    logic [3:0][8:0]     registration_map_address;
    logic [3:0]          registration_map_half;
    logic [3:0][31:0]    registration_map_cell;
    logic [10:0]         sum_n;
    logic [31:0]         sum_x;
    logic [31:0]         sum_y;
    logic [31:0]         sum_r;
    logic [47:0]         sum_xx;
    logic [47:0]         sum_xy;
    logic [47:0]         sum_yy;
    logic [47:0]         sum_xr;
    logic [47:0]         sum_yr;
    logic [10:0]         registration_gated;
    logic                solver_start;
    logic                solver_done;
    logic [31:0]         next_offset_x;
    logic [31:0]         next_offset_y;
    logic [31:0]         next_offset_z;
    logic                x_measured;
    logic                y_measured;
    logic                insufficient;
    logic                converged;

    // offset output
    logic                offset_load;
    logic [95:0]         offset_data;
    logic                offset_full;

    // fusion
    logic                fusion_start;
    logic                fusion_done;
    logic                fusion_fb_read;
    logic [9:0]          fusion_fb_index;
    logic                point_valid;
    logic [3:0][8:0]     cell_address;
    logic [3:0]          cell_half;
    logic [3:0][4:0]     cell_weight;
    logic [15:0]         point_elevation;
    logic [10:0]         fusion_skipped;
    logic [3:0]          fuse_enable;
    logic [3:0]          fuse_write;
    logic [3:0][8:0]     fuse_address;
    logic [3:0][63:0]    fuse_write_data;
    logic [3:0][63:0]    fuse_write_mask;
    logic [FUSION_LANES-1:0] lane_busy;

    // tile exchange and map
    logic                tile_start;
    logic                tile_done;
    logic [3:0][12:0]    tags;
    logic                framing_error;
    logic [3:0]          tile_enable;
    logic [3:0]          tile_write;
    logic [3:0][8:0]     tile_address;
    logic [3:0][63:0]    tile_write_data;
    logic [3:0][63:0]    map_read_data;

    reset_sync u_reset_sync_core (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset_early)
    );

    reset_sync u_reset_sync_axi (
        .clk       (axi_clk),
        .rst_n     (axi_rst_n),
        .test_mode (test_mode),
        .reset     (axi_reset)
    );

    // the core enters reset three cycles after the slave sees it, so the
    // slave can close its ready signals first
    always_ff @(posedge clk) begin
        core_reset_delay <= {core_reset_delay[1:0], core_reset_early};
    end

    assign core_reset = test_mode ? core_reset_early : core_reset_delay[2];

    axi_regs u_axi_regs (
        .axi_clk          (axi_clk),
        .axi_reset        (axi_reset),
        .core_reset_early (core_reset_early),
        .core_reset       (core_reset),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .request_strobe   (request_strobe),
        .acknowledge      (acknowledge),
        .response_data    (response_data),
        .response_error   (response_error)
    );

    register_file u_register_file (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_strobe    (request_strobe),
        .acknowledge       (acknowledge),
        .response_data     (response_data),
        .response_error    (response_error),
        .enable            (enable),
        .range_min         (range_min),
        .range_max         (range_max),
        .gate_threshold    (gate_threshold),
        .outlier_threshold (outlier_threshold),
        .pivot_floor       (pivot_floor),
        .step_limit        (step_limit),
        .min_points        (min_points),
        .target_x          (target_x),
        .target_y          (target_y),
        .offset_write_x    (offset_write_x),
        .offset_write_y    (offset_write_y),
        .offset_write_z    (offset_write_z),
        .offset_written    (offset_written),
        .offset_taken      (offset_taken),
        .offset_x          (offset_x),
        .offset_y          (offset_y),
        .offset_z          (offset_z),
        .converged         (status_converged),
        .insufficient      (status_insufficient),
        .x_unmeasured      (status_x_unmeasured),
        .y_unmeasured      (status_y_unmeasured),
        .passes            (status_passes),
        .busy              (busy),
        .gd_valid          (gd_valid),
        .framing_error     (framing_error),
        .frame_count       (frame_count),
        .tags              (tags),
        .dropped_count     (dropped_count),
        .gated_count       (gated_count),
        .skipped_count     (skipped_count),
        .point_count       (point_count)
    );

    frame_sequencer u_frame_sequencer (
        .clk                     (clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .half_closed             (half_closed),
        .half_count              (half_count),
        .half_release            (half_release),
        .gate_threshold          (gate_threshold),
        .outlier_threshold       (outlier_threshold),
        .pivot_floor             (pivot_floor),
        .step_limit              (step_limit),
        .min_points              (min_points),
        .target_x                (target_x),
        .target_y                (target_y),
        .offset_write_x          (offset_write_x),
        .offset_write_y          (offset_write_y),
        .offset_write_z          (offset_write_z),
        .offset_written          (offset_written),
        .offset_taken            (offset_taken),
        .frame_gate_threshold    (frame_gate_threshold),
        .frame_outlier_threshold (frame_outlier_threshold),
        .frame_pivot_floor       (frame_pivot_floor),
        .frame_step_limit        (frame_step_limit),
        .frame_min_points        (frame_min_points),
        .frame_target_x          (frame_target_x),
        .frame_target_y          (frame_target_y),
        .frame_half              (frame_half),
        .frame_point_count       (frame_point_count),
        .offset_x                (offset_x),
        .offset_y                (offset_y),
        .offset_z                (offset_z),
        .owner                   (owner),
        .registration_start      (registration_start),
        .registration_done       (registration_done),
        .registration_gated      (registration_gated),
        .solver_start            (solver_start),
        .solver_done             (solver_done),
        .next_offset_x           (next_offset_x),
        .next_offset_y           (next_offset_y),
        .next_offset_z           (next_offset_z),
        .x_measured              (x_measured),
        .y_measured              (y_measured),
        .insufficient            (insufficient),
        .converged               (converged),
        .offset_load             (offset_load),
        .offset_data             (offset_data),
        .offset_full             (offset_full),
        .fusion_start            (fusion_start),
        .fusion_done             (fusion_done),
        .fusion_busy             (|lane_busy),
        .fusion_skipped          (fusion_skipped),
        .tile_start              (tile_start),
        .tile_done               (tile_done),
        .busy                    (busy),
        .status_converged        (status_converged),
        .status_insufficient     (status_insufficient),
        .status_x_unmeasured     (status_x_unmeasured),
        .status_y_unmeasured     (status_y_unmeasured),
        .status_passes           (status_passes),
        .frame_count             (frame_count),
        .gated_count             (gated_count),
        .skipped_count           (skipped_count),
        .point_count             (point_count)
    );

    point_input u_point_input (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .pt_valid       (pt_valid),
        .pt_ready       (pt_ready),
        .pt_data        (pt_data),
        .pt_last        (pt_last),
        .enable         (enable),
        .range_min      (range_min),
        .range_max      (range_max),
        .fb_write       (fb_write),
        .fb_write_half  (fb_write_half),
        .fb_write_index (fb_write_index),
        .fb_write_data  (fb_write_data),
        .half_closed    (half_closed),
        .half_count     (half_count),
        .half_release   (half_release),
        .dropped_count  (dropped_count)
    );

    // the frame buffer read port belongs to fusion in its phase
    assign fb_read = (owner == 2'd1) ? fusion_fb_read : registration_fb_read;
    assign fb_read_index = (owner == 2'd1) ? fusion_fb_index : registration_fb_index;

    frame_buffer u_frame_buffer (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .write       (fb_write),
        .write_half  (fb_write_half),
        .write_index (fb_write_index),
        .write_data  (fb_write_data),
        .read        (fb_read),
        .read_half   (frame_half),
        .read_index  (fb_read_index),
        .read_data   (fb_read_data)
    );

    map_store u_map_store (
        .clk             (clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .owner           (owner),
        .reg_read        (registration_map_read),
        .reg_address     (registration_map_address),
        .reg_half        (registration_map_half),
        .reg_cell        (registration_map_cell),
        .fuse_enable     (fuse_enable),
        .fuse_write      (fuse_write),
        .fuse_address    (fuse_address),
        .fuse_write_data (fuse_write_data),
        .fuse_write_mask (fuse_write_mask),
        .tile_enable     (tile_enable),
        .tile_write      (tile_write),
        .tile_address    (tile_address),
        .tile_write_data (tile_write_data),
        .read_data       (map_read_data)
    );

    registration u_registration (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .start          (registration_start),
        .half           (frame_half),
        .point_count    (frame_point_count),
        .offset_x       (offset_x),
        .offset_y       (offset_y),
        .offset_z       (offset_z),
        .gate_threshold (frame_gate_threshold),
        .tags           (tags),
        .fb_read        (registration_fb_read),
        .fb_read_index  (registration_fb_index),
        .fb_read_data   (fb_read_data),
        .map_read       (registration_map_read),
        .map_address    (registration_map_address),
        .map_half       (registration_map_half),
        .map_cell       (registration_map_cell),
        .done           (registration_done),
        .sum_n          (sum_n),
        .sum_x          (sum_x),
        .sum_y          (sum_y),
        .sum_r          (sum_r),
        .sum_xx         (sum_xx),
        .sum_xy         (sum_xy),
        .sum_yy         (sum_yy),
        .sum_xr         (sum_xr),
        .sum_yr         (sum_yr),
        .gated_count    (registration_gated)
    );

    solver u_solver (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .start         (solver_start),
        .sum_n         (sum_n),
        .sum_x         (sum_x),
        .sum_y         (sum_y),
        .sum_r         (sum_r),
        .sum_xx        (sum_xx),
        .sum_xy        (sum_xy),
        .sum_yy        (sum_yy),
        .sum_xr        (sum_xr),
        .sum_yr        (sum_yr),
        .offset_x      (offset_x),
        .offset_y      (offset_y),
        .offset_z      (offset_z),
        .pivot_floor   (frame_pivot_floor),
        .step_limit    (frame_step_limit),
        .min_points    (frame_min_points),
        .done          (solver_done),
        .next_offset_x (next_offset_x),
        .next_offset_y (next_offset_y),
        .next_offset_z (next_offset_z),
        .x_measured    (x_measured),
        .y_measured    (y_measured),
        .insufficient  (insufficient),
        .converged     (converged)
    );

    offset_output u_offset_output (
        .clk      (clk),
        .reset    (core_reset),
        .gd_valid (gd_valid),
        .gd_ready (gd_ready),
        .gd_data  (gd_data),
        .load     (offset_load),
        .data     (offset_data),
        .full     (offset_full)
    );

    fusion_frontend #(
        .FUSION_LANES (FUSION_LANES)
    ) u_fusion_frontend (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .start           (fusion_start),
        .half            (frame_half),
        .point_count     (frame_point_count),
        .offset_x        (offset_x),
        .offset_y        (offset_y),
        .offset_z        (offset_z),
        .tags            (tags),
        .fb_read         (fusion_fb_read),
        .fb_read_index   (fusion_fb_index),
        .fb_read_data    (fb_read_data),
        .point_valid     (point_valid),
        .cell_address    (cell_address),
        .cell_half       (cell_half),
        .cell_weight     (cell_weight),
        .point_elevation (point_elevation),
        .done            (fusion_done),
        .skipped_count   (fusion_skipped)
    );

    // lane k serves banks LANE_BANKS*k up to LANE_BANKS*k + LANE_BANKS - 1
    for (genvar lane = 0; lane < FUSION_LANES; lane++) begin : g_fusion_lane
        fusion_lane #(
            .BANKS (LANE_BANKS)
        ) u_fusion_lane (
            .clk               (clk),
            .reset             (core_reset),
            .scan_en           (scan_en),
            .point_valid       (point_valid),
            .cell_address      (cell_address[lane*LANE_BANKS +: LANE_BANKS]),
            .cell_half         (cell_half[lane*LANE_BANKS +: LANE_BANKS]),
            .cell_weight       (cell_weight[lane*LANE_BANKS +: LANE_BANKS]),
            .point_elevation   (point_elevation),
            .outlier_threshold (frame_outlier_threshold),
            .map_enable        (fuse_enable[lane*LANE_BANKS +: LANE_BANKS]),
            .map_write         (fuse_write[lane*LANE_BANKS +: LANE_BANKS]),
            .map_address       (fuse_address[lane*LANE_BANKS +: LANE_BANKS]),
            .map_write_data    (fuse_write_data[lane*LANE_BANKS +: LANE_BANKS]),
            .map_write_mask    (fuse_write_mask[lane*LANE_BANKS +: LANE_BANKS]),
            .map_read_data     (map_read_data[lane*LANE_BANKS +: LANE_BANKS]),
            .busy              (lane_busy[lane])
        );
    end

    tile_engine u_tile_engine (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .tile_out_valid (tile_out_valid),
        .tile_out_ready (tile_out_ready),
        .tile_out_data  (tile_out_data),
        .tile_out_last  (tile_out_last),
        .tile_in_valid  (tile_in_valid),
        .tile_in_ready  (tile_in_ready),
        .tile_in_data   (tile_in_data),
        .tile_in_last   (tile_in_last),
        .start          (tile_start),
        .target_x       (frame_target_x),
        .target_y       (frame_target_y),
        .done           (tile_done),
        .tags           (tags),
        .framing_error  (framing_error),
        .map_enable     (tile_enable),
        .map_write      (tile_write),
        .map_address    (tile_address),
        .map_write_data (tile_write_data),
        .map_read_data  (map_read_data)
    );

    // chains are stitched by the flow
    assign scan_out = 8'd0;

endmodule
