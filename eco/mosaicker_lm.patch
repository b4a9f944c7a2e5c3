--- a/rtl/frame_sequencer.sv
+++ b/rtl/frame_sequencer.sv
@@ -14,6 +14,8 @@
     input  logic [31:0]       pivot_floor,
     input  logic [31:0]       step_limit,
     input  logic [10:0]       min_points,
+    input  logic              damping_enable,
+    input  logic [2:0]        damping_start,
     input  logic [5:0]        target_x,
     input  logic [5:0]        target_y,
     input  logic [31:0]       offset_write_x,
@@ -54,6 +56,8 @@
     input  logic              y_measured,
     input  logic              insufficient,
     input  logic              converged,
+    input  logic [41:0]       square_sum,
+    output logic [2:0]        damping,
 
     output logic              offset_load,
     output logic [95:0]       offset_data,
@@ -77,16 +81,21 @@
     output logic [31:0]       frame_count,
     output logic [10:0]       gated_count,
     output logic [10:0]       skipped_count,
-    output logic [10:0]       point_count
+    output logic [10:0]       point_count,
+    output logic [2:0]        damping_status,
+    output logic [2:0]        rejected_status,
+    output logic [41:0]       residual_sum
 );
 
     localparam logic [1:0] OWNER_REGISTRATION = 2'd0;
     localparam logic [1:0] OWNER_FUSION = 2'd1;
     localparam logic [1:0] OWNER_TILE = 2'd2;
 
-    typedef enum logic [2:0] {
+    typedef enum logic [3:0] {
         IDLE,
         REGISTER,
+        COMPARE,
+        RESTORE,
         SOLVE,
         OUTPUT,
         FUSE,
@@ -103,6 +112,10 @@
     logic [31:0]  result_x;
     logic [31:0]  result_y;
     logic [31:0]  result_z;
+    logic         frame_damping_enable;
+    logic         rejected;
+    logic         rejected_at_limit;
+    logic         registration_end;
     logic [31:0]  written_mask_x;
     logic [31:0]  written_mask_y;
     logic [31:0]  written_mask_z;
@@ -130,11 +143,14 @@
         frame_min_points <= min_points;
         frame_target_x <= target_x;
         frame_target_y <= target_y;
+        frame_damping_enable <= damping_enable;
         frame_half <= next_half;
         frame_point_count <= half_count[next_half];
     end
 
     assign last_pass = converged | insufficient | (passes == 4'd7);
+    assign registration_end = (state == SOLVE && solver_done && last_pass)
+                              || (state == RESTORE && (rejected_at_limit || passes == 4'd7));
 
     // frame sequence
     always_ff @(posedge clk) begin
@@ -168,10 +184,26 @@
                 end
                 REGISTER: begin
                     if (registration_done) begin
+                        state <= COMPARE;
+                    end
+                end
+                COMPARE: begin
+                    if (rejected) begin
+                        state <= RESTORE;
+                    end else begin
                         state <= SOLVE;
                         solver_start <= 1'b1;
                     end
                 end
+                RESTORE: begin
+                    passes <= passes + 4'd1;
+                    if (registration_end) begin
+                        state <= OUTPUT;
+                    end else begin
+                        state <= REGISTER;
+                        registration_start <= 1'b1;
+                    end
+                end
                 SOLVE: begin
                     if (solver_done) begin
                         passes <= passes + 4'd1;
@@ -219,7 +251,51 @@
         end
     end
 
-    // running offset: written bytes are taken at the frame start
+    // damping rule
+    logic [2:0]   damping_raised;
+    logic [2:0]   rejected_passes;
+    logic         accepted_before;
+    logic [41:0]  reference_sum;
+    logic [31:0]  reference_x;
+    logic [31:0]  reference_y;
+    logic [31:0]  reference_z;
+
+    assign rejected = frame_damping_enable & (passes != 4'd0) & (square_sum > reference_sum);
+    assign damping_raised = (damping > 3'd4) ? 3'd7 : damping + 3'd2;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            damping <= 3'd0;
+            rejected_passes <= 3'd0;
+            rejected_at_limit <= 1'b0;
+            accepted_before <= 1'b0;
+        end else if (frame_begin) begin
+            damping <= damping_enable ? damping_start : 3'd0;
+            rejected_passes <= 3'd0;
+        end else if (state == COMPARE) begin
+            accepted_before <= ~rejected;
+            rejected_at_limit <= rejected & (damping == 3'd7);
+            if (rejected) begin
+                damping <= damping_raised;
+                rejected_passes <= rejected_passes + 3'd1;
+            end else if (frame_damping_enable && passes != 4'd0 && accepted_before && damping != 3'd0) begin
+                damping <= damping - 3'd1;
+            end
+        end
+    end
+
+    // sum and offset of the last accepted pass
+    always_ff @(posedge clk) begin
+        if (state == COMPARE && !rejected) begin
+            reference_sum <= square_sum;
+            reference_x <= offset_x;
+            reference_y <= offset_y;
+            reference_z <= offset_z;
+        end
+    end
+
+    // running offset: written bytes are taken at the frame start, and a
+    // rejected pass returns it to the reference
     always_comb begin
         for (int i = 0; i < 4; i++) begin
             written_mask_x[8*i +: 8] = {8{offset_written[0][i]}};
@@ -241,10 +317,16 @@
             offset_x <= next_offset_x;
             offset_y <= next_offset_y;
             offset_z <= next_offset_z;
+        end else if (state == COMPARE && rejected) begin
+            offset_x <= reference_x;
+            offset_y <= reference_y;
+            offset_z <= reference_z;
         end
     end
 
-    // results of the frame
+    // results of the frame. Registration that ends on a rejected pass keeps
+    // the flags of the last solve, which set the reference, and the
+    // multiplier still holds the rejected pass's sum.
     always_ff @(posedge clk) begin
         if (reset) begin
             status_converged <= 1'b0;
@@ -255,14 +337,20 @@
             gated_count <= 11'd0;
             skipped_count <= 11'd0;
             point_count <= 11'd0;
+            damping_status <= 3'd0;
+            rejected_status <= 3'd0;
+            residual_sum <= 42'd0;
         end else begin
-            if (state == SOLVE && solver_done && last_pass) begin
+            if (registration_end) begin
                 status_converged <= converged;
                 status_insufficient <= insufficient;
                 status_x_unmeasured <= ~x_measured | insufficient;
                 status_y_unmeasured <= ~y_measured | insufficient;
                 status_passes <= passes + 4'd1;
                 gated_count <= registration_gated;
+                damping_status <= damping;
+                rejected_status <= rejected_passes;
+                residual_sum <= (state == RESTORE) ? square_sum : reference_sum;
             end
             if (state == FUSE && fusion_done) begin
                 skipped_count <= fusion_skipped;
--- a/rtl/mosaicker.sv
+++ b/rtl/mosaicker.sv
@@ -81,6 +81,8 @@
     logic [31:0]         pivot_floor;
     logic [31:0]         step_limit;
     logic [10:0]         min_points;
+    logic                damping_enable;
+    logic [2:0]          damping_start;
     logic [5:0]          target_x;
     logic [5:0]          target_y;
     logic [31:0]         offset_write_x;
@@ -116,6 +118,9 @@
     logic [10:0]         skipped_count;
     logic [10:0]         point_count;
     logic [31:0]         dropped_count;
+    logic [2:0]          damping_status;
+    logic [2:0]          rejected_status;
+    logic [41:0]         residual_sum;
 
     // point input and frame buffer
     logic                fb_write;
@@ -157,6 +162,11 @@
     logic                y_measured;
     logic                insufficient;
     logic                converged;
+    logic [2:0]          damping;
+    logic                square_issue;
+    logic                square_clear;
+    logic [15:0]         square_root;
+    logic [41:0]         square_sum;
 
     // offset output
     logic                offset_load;
@@ -266,6 +276,8 @@
         .pivot_floor       (pivot_floor),
         .step_limit        (step_limit),
         .min_points        (min_points),
+        .damping_enable    (damping_enable),
+        .damping_start     (damping_start),
         .target_x          (target_x),
         .target_y          (target_y),
         .offset_write_x    (offset_write_x),
@@ -289,7 +301,10 @@
         .dropped_count     (dropped_count),
         .gated_count       (gated_count),
         .skipped_count     (skipped_count),
-        .point_count       (point_count)
+        .point_count       (point_count),
+        .damping_status    (damping_status),
+        .rejected_status   (rejected_status),
+        .residual_sum      (residual_sum)
     );
 
     frame_sequencer u_frame_sequencer (
@@ -304,6 +319,8 @@
         .pivot_floor             (pivot_floor),
         .step_limit              (step_limit),
         .min_points              (min_points),
+        .damping_enable          (damping_enable),
+        .damping_start           (damping_start),
         .target_x                (target_x),
         .target_y                (target_y),
         .offset_write_x          (offset_write_x),
@@ -336,6 +353,8 @@
         .y_measured              (y_measured),
         .insufficient            (insufficient),
         .converged               (converged),
+        .square_sum              (square_sum),
+        .damping                 (damping),
         .offset_load             (offset_load),
         .offset_data             (offset_data),
         .offset_full             (offset_full),
@@ -354,7 +373,10 @@
         .frame_count             (frame_count),
         .gated_count             (gated_count),
         .skipped_count           (skipped_count),
-        .point_count             (point_count)
+        .point_count             (point_count),
+        .damping_status          (damping_status),
+        .rejected_status         (rejected_status),
+        .residual_sum            (residual_sum)
     );
 
     point_input u_point_input (
@@ -446,7 +468,10 @@
         .sum_yy         (sum_yy),
         .sum_xr         (sum_xr),
         .sum_yr         (sum_yr),
-        .gated_count    (registration_gated)
+        .gated_count    (registration_gated),
+        .square_issue   (square_issue),
+        .square_clear   (square_clear),
+        .square_root    (square_root)
     );
 
     solver u_solver (
@@ -469,6 +494,11 @@
         .pivot_floor   (frame_pivot_floor),
         .step_limit    (frame_step_limit),
         .min_points    (frame_min_points),
+        .damping       (damping),
+        .square_issue  (square_issue),
+        .square_clear  (square_clear),
+        .square_root   (square_root),
+        .square_sum    (square_sum),
         .done          (solver_done),
         .next_offset_x (next_offset_x),
         .next_offset_y (next_offset_y),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,8 @@
     output logic [31:0]       pivot_floor,
     output logic [31:0]       step_limit,
     output logic [10:0]       min_points,
+    output logic              damping_enable,
+    output logic [2:0]        damping_start,
     output logic [5:0]        target_x,
     output logic [5:0]        target_y,
     output logic [31:0]       offset_write_x,
@@ -47,7 +49,10 @@
     input  logic [31:0]       dropped_count,
     input  logic [10:0]       gated_count,
     input  logic [10:0]       skipped_count,
-    input  logic [10:0]       point_count
+    input  logic [10:0]       point_count,
+    input  logic [2:0]        damping_status,
+    input  logic [2:0]        rejected_status,
+    input  logic [41:0]       residual_sum
 );
 
     localparam logic [9:0] ID = 10'h000;
@@ -72,6 +77,10 @@
     localparam logic [9:0] GATED_COUNT = 10'h013;
     localparam logic [9:0] SKIPPED_COUNT = 10'h014;
     localparam logic [9:0] POINT_COUNT = 10'h015;
+    localparam logic [9:0] DAMPING = 10'h016;
+    localparam logic [9:0] DAMPING_STATUS = 10'h017;
+    localparam logic [9:0] RESIDUAL_SUM_LOW = 10'h018;
+    localparam logic [9:0] RESIDUAL_SUM_HIGH = 10'h019;
 
     logic         gated_clk;
     logic         perform;
@@ -82,6 +91,7 @@
     logic [31:0]  kept_value;
     logic         mapped;
     logic         tile_framing_error;
+    logic [9:0]   residual_sum_high;
 
     // the access is performed in the first cycle that sees the request
     assign perform = request & ~acknowledge;
@@ -106,11 +116,11 @@
 
     assign merged = (request_data & mask) | (kept_value & ~mask);
 
-    assign mapped = (request_address <= POINT_COUNT);
+    assign mapped = (request_address <= RESIDUAL_SUM_HIGH);
 
     always_comb begin
         case (request_address)
-            ID: read_value = 32'h4D4F_5301;
+            ID: read_value = 32'h4D4F_5302;
             CONTROL: read_value = {31'd0, enable};
             STATUS: read_value = {14'd0, gd_valid, busy, 7'd0, tile_framing_error, passes, y_unmeasured, x_unmeasured, insufficient, converged};
             FRAME_COUNT: read_value = frame_count;
@@ -132,6 +142,10 @@
             GATED_COUNT: read_value = {21'd0, gated_count};
             SKIPPED_COUNT: read_value = {21'd0, skipped_count};
             POINT_COUNT: read_value = {21'd0, point_count};
+            DAMPING: read_value = {23'd0, damping_enable, 5'd0, damping_start};
+            DAMPING_STATUS: read_value = {25'd0, rejected_status, 1'b0, damping_status};
+            RESIDUAL_SUM_LOW: read_value = residual_sum[31:0];
+            RESIDUAL_SUM_HIGH: read_value = {22'd0, residual_sum_high};
             default: read_value = 32'd0;
         endcase
     end
@@ -169,6 +183,8 @@
             pivot_floor <= 32'h0000_0010;
             step_limit <= 32'h0000_0800;
             min_points <= 11'h020;
+            damping_enable <= 1'b0;
+            damping_start <= 3'd0;
             range_min <= 16'h0000;
             range_max <= 16'hFFFF;
             offset_write_x <= 32'd0;
@@ -189,6 +205,10 @@
                 PIVOT_FLOOR: pivot_floor <= merged;
                 STEP_LIMIT: step_limit <= merged;
                 MIN_POINTS: min_points <= merged[10:0];
+                DAMPING: begin
+                    damping_enable <= merged[8];
+                    damping_start <= merged[2:0];
+                end
                 RANGE: begin
                     range_min <= merged[15:0];
                     range_max <= merged[31:16];
@@ -199,12 +219,17 @@
         end
     end
 
-    // pending offsets and the sticky framing error
+    // pending offsets, the sticky framing error and the high half of the sum,
+    // copied by every read of the low half so that the two reads give one sum
     always_ff @(posedge clk) begin
         if (reset) begin
             offset_written <= '0;
             tile_framing_error <= 1'b0;
+            residual_sum_high <= 10'd0;
         end else begin
+            if (perform && !request_write && request_address == RESIDUAL_SUM_LOW) begin
+                residual_sum_high <= residual_sum[41:32];
+            end
             for (int axis = 0; axis < 3; axis++) begin
                 if (write && request_address == OFFSET_X + 10'(axis)) begin
                     offset_written[axis] <= (offset_taken ? 4'd0 : offset_written[axis]) | request_strobe;
--- a/rtl/registration.sv
+++ b/rtl/registration.sv
@@ -31,7 +31,12 @@
     output logic [47:0]       sum_yy,
     output logic [47:0]       sum_xr,
     output logic [47:0]       sum_yr,
-    output logic [10:0]       gated_count
+    output logic [10:0]       gated_count,
+
+    // residual squares into the solver's multiplier
+    output logic              square_issue,
+    output logic              square_clear,
+    output logic [15:0]       square_root
 );
 
     logic busy;
@@ -55,11 +60,12 @@
     logic       gate_valid;
     logic       partial_valid;
     logic       product_valid;
+    logic [2:0] square_tail;
     logic       accept;
     logic       in_flight;
     logic [10:0] next_index;
 
-    assign in_flight = fb_read | (|read_valid) | point_valid | map_read | (|fetch_valid) | cell_valid | rise_valid | slope_valid | residual_valid | gate_valid | partial_valid | product_valid;
+    assign in_flight = fb_read | (|read_valid) | point_valid | map_read | (|fetch_valid) | cell_valid | rise_valid | slope_valid | residual_valid | gate_valid | partial_valid | product_valid | (|square_tail);
     assign next_index = {1'b0, fb_read_index} + 11'd1;
 
     always_ff @(posedge clk) begin
@@ -78,6 +84,7 @@
             gate_valid <= 1'b0;
             partial_valid <= 1'b0;
             product_valid <= 1'b0;
+            square_tail <= 3'd0;
             gated_count <= 11'd0;
         end else begin
             done <= busy & ~in_flight;
@@ -102,6 +109,7 @@
             gate_valid <= residual_valid;
             partial_valid <= gate_valid;
             product_valid <= partial_valid;
+            square_tail <= {square_tail[1:0], product_valid};
             if (start) begin
                 gated_count <= 11'd0;
             end else if (product_valid & ~accept) begin
@@ -233,6 +241,7 @@
     logic [4:0]         cell_fraction_y;
     logic signed [15:0] cell_elevation;
     logic               cell_usable;
+    logic               cell_windowed;
 
     for (genvar bank = 0; bank < 4; bank++) begin : g_full
         assign bank_full[bank] = map_cell[bank][15:8] != 8'd0;
@@ -244,6 +253,7 @@
         corner_01 <= map_cell[{~parity_y[2], parity_x[2]}][31:16];
         corner_11 <= map_cell[{~parity_y[2], ~parity_x[2]}][31:16];
         cell_usable <= mapped_delay[2] & (&bank_full);
+        cell_windowed <= mapped_delay[2];
         cell_fraction_x <= fraction_x[2];
         cell_fraction_y <= fraction_y[2];
         cell_elevation <= elevation_delay[2];
@@ -259,6 +269,7 @@
     logic [4:0]         rise_fraction_y;
     logic signed [15:0] rise_elevation;
     logic               rise_usable;
+    logic               rise_windowed;
 
     always_ff @(posedge gated_clk) begin
         rise_x <= corner_10 - corner_00;
@@ -269,6 +280,7 @@
         rise_fraction_y <= cell_fraction_y;
         rise_elevation <= cell_elevation;
         rise_usable <= cell_usable;
+        rise_windowed <= cell_windowed;
     end
 
     // slopes at 32x and elevation along y = iy at 32x
@@ -278,6 +290,7 @@
     logic [4:0]         slope_fraction_y;
     logic signed [15:0] slope_elevation;
     logic               slope_usable;
+    logic               slope_windowed;
 
     always_ff @(posedge gated_clk) begin
         slope_x_scaled <= (23'(rise_x) <<< 5) + $signed({1'b0, rise_fraction_y}) * twist;
@@ -286,6 +299,7 @@
         slope_fraction_y <= rise_fraction_y;
         slope_elevation <= rise_elevation;
         slope_usable <= rise_usable;
+        slope_windowed <= rise_windowed;
     end
 
     // residual terms at 1024x, with the half for rounding, and clamped slopes
@@ -294,6 +308,7 @@
     logic signed [15:0] slope_x;
     logic signed [15:0] slope_y;
     logic               residual_usable;
+    logic               residual_windowed;
 
     function automatic logic [15:0] clamp_slope(input logic signed [22:0] value);
         return clamp16(18'(value >>> 5));
@@ -305,6 +320,7 @@
         slope_x <= clamp_slope(slope_x_scaled);
         slope_y <= clamp_slope(slope_y_scaled);
         residual_usable <= slope_usable;
+        residual_windowed <= slope_windowed;
     end
 
     // residual
@@ -313,6 +329,7 @@
     logic signed [15:0] gate_slope_x;
     logic signed [15:0] gate_slope_y;
     logic               gate_usable;
+    logic               gate_windowed;
 
     assign residual_scaled = height_rise + height_base;
 
@@ -321,6 +338,7 @@
         gate_slope_x <= slope_x;
         gate_slope_y <= slope_y;
         gate_usable <= residual_usable;
+        gate_windowed <= residual_windowed;
     end
 
     // products
@@ -377,19 +395,37 @@
 
     // residual gate
     logic [16:0] residual_magnitude;
+    logic        within_gate;
+    logic [15:0] gate_root;
 
     assign residual_magnitude = gate_residual[15] ? 17'(-gate_residual) : 17'(gate_residual);
+    assign within_gate = residual_magnitude <= {1'b0, gate_threshold};
+
+    // a point off the window or past the gate counts at the gate, one on an
+    // empty cell not at all
+    always_comb begin
+        if (gate_usable & within_gate) begin
+            gate_root = residual_magnitude[15:0];
+        end else if (gate_windowed & ~gate_usable) begin
+            gate_root = 16'd0;
+        end else begin
+            gate_root = gate_threshold;
+        end
+    end
 
     logic signed [15:0] partial_slope_x;
     logic signed [15:0] partial_slope_y;
     logic signed [15:0] partial_residual;
     logic               partial_accept;
+    logic [15:0]        partial_root;
+    logic [15:0]        product_root;
 
     always_ff @(posedge gated_clk) begin
         partial_slope_x <= gate_slope_x;
         partial_slope_y <= gate_slope_y;
         partial_residual <= gate_residual;
-        partial_accept <= gate_usable & (residual_magnitude <= {1'b0, gate_threshold});
+        partial_accept <= gate_usable & within_gate;
+        partial_root <= gate_root;
     end
 
     always_ff @(posedge gated_clk) begin
@@ -397,8 +433,17 @@
         product_slope_y <= partial_slope_y;
         product_residual <= partial_residual;
         accept <= partial_accept;
+        product_root <= partial_root;
     end
 
+    // squares go to the solver's multiplier beside the accumulation. The
+    // start clears the sum with a zero operand, and a pass with points waits
+    // out the multiplier's three stages; the clear of an empty pass lands
+    // before the sequencer compares.
+    assign square_issue = start | product_valid;
+    assign square_clear = start;
+    assign square_root = product_valid ? product_root : 16'd0;
+
     // accumulation
     always_ff @(posedge gated_clk) begin
         if (start) begin
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -19,6 +19,13 @@
     input  logic [31:0]  pivot_floor,
     input  logic [31:0]  step_limit,
     input  logic [10:0]  min_points,
+    input  logic [2:0]   damping,
+
+    // residual squares of a pass
+    input  logic         square_issue,
+    input  logic         square_clear,
+    input  logic [15:0]  square_root,
+    output logic [41:0]  square_sum,
 
     output logic         done,
     output logic [31:0]  next_offset_x,
@@ -44,24 +51,29 @@
     localparam logic [6:0] STEP_DETERMINANT = 7'd28;
     localparam logic [6:0] STEP_PIVOT = 7'd30;
     localparam logic [6:0] STEP_SELECT = 7'd31;
-    localparam logic [6:0] STEP_DIVIDE_X = 7'd38;
-    localparam logic [6:0] STEP_DIVIDE_Y = 7'd55;
-    localparam logic [6:0] STEP_OFFSET_X = 7'd56;
-    localparam logic [6:0] STEP_QUOTIENT_Y = 7'd72;
-    localparam logic [6:0] STEP_OFFSET_Y = 7'd73;
-    localparam logic [6:0] STEP_DIVIDE_Z = 7'd77;
-    localparam logic [6:0] STEP_LAST = 7'd94;
+    localparam logic [6:0] STEP_DAMP = 7'd32;
+    localparam logic [6:0] STEP_DAMPED = 7'd33;
+    localparam logic [6:0] STEP_DAMPED_DETERMINANT = 7'd40;
+    localparam logic [6:0] STEP_DIVIDE_X = 7'd46;
+    localparam logic [6:0] STEP_DIVIDE_Y = 7'd63;
+    localparam logic [6:0] STEP_OFFSET_X = 7'd64;
+    localparam logic [6:0] STEP_QUOTIENT_Y = 7'd80;
+    localparam logic [6:0] STEP_OFFSET_Y = 7'd81;
+    localparam logic [6:0] STEP_DIVIDE_Z = 7'd85;
+    localparam logic [6:0] STEP_LAST = 7'd102;
 
     logic       busy;
     logic [6:0] step;
     logic       lacking;
     logic       gated_clk;
+    logic [1:0] square_pending;
 
     assign lacking = sum_n == 11'd0 || sum_n < min_points;
 
+    // during a pass the multiplier is clocked for each square and its two stages after
     clock_gate u_clock_gate (
         .clk       (clk),
-        .enable    (start | busy),
+        .enable    (start | busy | square_issue | (|square_pending)),
         .scan_en   (scan_en),
         .gated_clk (gated_clk)
     );
@@ -85,7 +97,8 @@
         A_PIVOT_X,
         A_COUPLING,
         A_FLOOR_SCALED,
-        A_TARGET_X
+        A_TARGET_X,
+        A_SQUARE
     } a_source_t;
 
     typedef enum logic [3:0] {
@@ -100,7 +113,8 @@
         B_TARGET_X,
         B_TARGET_Y,
         B_STEP_X,
-        B_STEP_Y
+        B_STEP_Y,
+        B_SQUARE
     } b_source_t;
 
     a_source_t a_source;
@@ -120,6 +134,13 @@
         subtract = 1'b0;
         shift = 2'd0;
         case (step)
+            // residual squares while idle
+            7'd0: begin
+                a_source = A_SQUARE;
+                b_source = B_SQUARE;
+                issue = square_issue;
+                clear = square_clear;
+            end
             // floor
             7'd1: begin
                 clear = 1'b1;
@@ -265,24 +286,48 @@
                 subtract = 1'b1;
                 shift = 2'd1;
             end
+            // a'*c' - bd'*bd', only when damped
+            7'd33: begin
+                a_source = A_PIVOT_X;
+                b_source = B_PIVOT_Y;
+                clear = 1'b1;
+            end
+            7'd34: begin
+                a_source = A_PIVOT_X;
+                b_source = B_PIVOT_Y;
+                b_high = 1'b1;
+                shift = 2'd1;
+            end
+            7'd35: begin
+                a_source = A_COUPLING;
+                b_source = B_COUPLING;
+                subtract = 1'b1;
+            end
+            7'd36: begin
+                a_source = A_COUPLING;
+                b_source = B_COUPLING;
+                b_high = 1'b1;
+                subtract = 1'b1;
+                shift = 2'd1;
+            end
             // u'*c' - b'*v'
-            7'd32: begin
+            7'd40: begin
                 a_source = A_TARGET_X;
                 b_source = B_PIVOT_Y;
                 clear = 1'b1;
             end
-            7'd33: begin
+            7'd41: begin
                 a_source = A_TARGET_X;
                 b_source = B_PIVOT_Y;
                 b_high = 1'b1;
                 shift = 2'd1;
             end
-            7'd34: begin
+            7'd42: begin
                 a_source = A_COUPLING;
                 b_source = B_TARGET_Y;
                 subtract = 1'b1;
             end
-            7'd35: begin
+            7'd43: begin
                 a_source = A_COUPLING;
                 b_source = B_TARGET_Y;
                 b_high = 1'b1;
@@ -290,51 +335,54 @@
                 shift = 2'd1;
             end
             // a'*v' - b'*u'
-            7'd36: begin
+            7'd44: begin
                 a_source = A_PIVOT_X;
                 b_source = B_TARGET_Y;
                 clear = 1'b1;
             end
-            7'd37: begin
+            7'd45: begin
                 a_source = A_PIVOT_X;
                 b_source = B_TARGET_Y;
                 b_high = 1'b1;
                 shift = 2'd1;
             end
-            7'd38: begin
+            7'd46: begin
                 a_source = A_COUPLING;
                 b_source = B_TARGET_X;
                 subtract = 1'b1;
             end
-            7'd39: begin
+            7'd47: begin
                 a_source = A_COUPLING;
                 b_source = B_TARGET_X;
                 b_high = 1'b1;
                 subtract = 1'b1;
                 shift = 2'd1;
             end
-            // sr*2^16 + sx*dx + sy*dy
-            7'd56: begin
+            // sr*2^(16-p) + sx*dx + sy*dy over n is the damped dz, whose dividend and
+            // divisor both carry 2^p
+            7'd64: begin
                 a_source = A_SX;
                 b_source = B_STEP_X;
                 clear = 1'b1;
             end
-            7'd57: begin
+            7'd65: begin
                 a_source = A_SX;
                 b_source = B_STEP_X;
                 b_high = 1'b1;
                 shift = 2'd1;
             end
-            7'd58: begin
+            // at p = 0 the factor 2^16 enters as 1 from the high half
+            7'd66: begin
                 a_source = A_SR;
                 b_source = B_ONE;
-                shift = 2'd1;
+                b_high = damping == 3'd0;
+                shift = damping == 3'd0 ? 2'd1 : 2'd0;
             end
-            7'd73: begin
+            7'd81: begin
                 a_source = A_SY;
                 b_source = B_STEP_Y;
             end
-            7'd74: begin
+            7'd82: begin
                 a_source = A_SY;
                 b_source = B_STEP_Y;
                 b_high = 1'b1;
@@ -378,13 +426,14 @@
             A_COUPLING: operand_a = 33'(coupling);
             A_FLOOR_SCALED: operand_a = {1'b0, floor_scaled};
             A_TARGET_X: operand_a = 33'(target_x);
+            A_SQUARE: operand_a = {17'd0, square_root};
             default: operand_a = {1'b0, pivot_floor};
         endcase
     end
 
     always_comb begin
         case (b_source)
-            B_ONE: b_word = 32'd1;
+            B_ONE: b_word = 32'h0001_0000 >> damping;
             B_SX: b_word = sum_x;
             B_SY: b_word = sum_y;
             B_SR: b_word = sum_r;
@@ -395,6 +444,7 @@
             B_TARGET_Y: b_word = target_y;
             B_STEP_X: b_word = step_x;
             B_STEP_Y: b_word = step_y;
+            B_SQUARE: b_word = {16'd0, square_root};
             default: b_word = {21'd0, sum_n};
         endcase
     end
@@ -403,6 +453,8 @@
 
     logic signed [63:0] total;
 
+    assign square_sum = total[41:0];
+
     solver_multiplier u_multiplier (
         .clk       (gated_clk),
         .issue     (issue),
@@ -432,6 +484,7 @@
     logic [63:0]        spread;
     logic [5:0]         shift_next;
     logic [5:0]         scale_shift;
+    logic [5:0]         scale_amount;
 
     assign spread = variance_x | total;
 
@@ -444,7 +497,7 @@
         end
     end
 
-    // one shifter serves a, c, fk, b, u and v in turn; its output lags its input by a cycle
+    // one shifter serves a, c, fk, b, u, v and the damped b in turn; its output lags its input by a cycle
     logic signed [63:0] scale_input;
     logic signed [63:0] scaled;
     logic [31:0]        scaled_negated;
@@ -456,12 +509,22 @@
             STEP_SCALE_XX: scale_input = variance_x;
             STEP_SCALE_YY: scale_input = variance_y;
             STEP_SCALE_FLOOR: scale_input = {21'd0, floor};
+            STEP_DAMP: scale_input = 64'(coupling);
             default: scale_input = total;
         endcase
     end
 
+    // u and v are shifted by k + p, the damped b by p alone
+    always_comb begin
+        case (step)
+            STEP_XR - 7'd1, STEP_YR - 7'd1: scale_amount = scale_shift + 6'(damping);
+            STEP_DAMP: scale_amount = 6'(damping);
+            default: scale_amount = scale_shift;
+        endcase
+    end
+
     always_ff @(posedge gated_clk) begin
-        scaled <= scale_input >>> scale_shift;
+        scaled <= scale_input >>> scale_amount;
     end
 
     // clampq(-scaled): negate the low word after deciding the limits from the high bits
@@ -519,11 +582,14 @@
         end
     endfunction
 
-    logic small_x;
-    logic small_y;
-    logic small_z;
-
-    assign small_z = {1'b0, quotient_magnitude} <= step_limit;
+    logic        small_x;
+    logic        small_y;
+    logic        small_z;
+    logic [31:0] step_bound;
+
+    // |d| * 2^p <= STEP_LIMIT holds exactly when |d| <= STEP_LIMIT >> p
+    assign step_bound = step_limit >> damping;
+    assign small_z = {1'b0, quotient_magnitude} <= step_bound;
 
     // datapath registers
     always_ff @(posedge gated_clk) begin
@@ -576,16 +642,24 @@
                     determinant <= x_measured ? 60'(pivot_x) : y_measured ? 60'(pivot_y) : 60'd1;
                 end
             end
+            STEP_DAMPED: begin
+                coupling <= scaled[31:0];
+            end
+            STEP_DAMPED_DETERMINANT: begin
+                if (damping != 3'd0) begin
+                    determinant <= total[59:0];
+                end
+            end
             STEP_DIVIDE_Y: begin
                 step_x <= quotient;
-                small_x <= {1'b0, quotient_magnitude} <= step_limit;
+                small_x <= {1'b0, quotient_magnitude} <= step_bound;
             end
             STEP_OFFSET_X: begin
                 next_offset_x <= clampq($signed(offset_x) + step_x);
             end
             STEP_QUOTIENT_Y: begin
                 step_y <= quotient;
-                small_y <= {1'b0, quotient_magnitude} <= step_limit;
+                small_y <= {1'b0, quotient_magnitude} <= step_bound;
             end
             STEP_OFFSET_Y: begin
                 next_offset_y <= clampq($signed(offset_y) + step_y);
@@ -613,7 +687,9 @@
             y_measured <= 1'b0;
             insufficient <= 1'b0;
             converged <= 1'b0;
+            square_pending <= 2'd0;
         end else begin
+            square_pending <= {square_pending[0], square_issue};
             done <= start & lacking | step == STEP_LAST;
             if (start) begin
                 busy <= ~lacking;
@@ -628,6 +704,8 @@
                 busy <= 1'b0;
                 step <= 7'd0;
                 converged <= small_x & small_y & small_z;
+            end else if (step == STEP_SELECT && damping == 3'd0) begin
+                step <= STEP_DAMPED_DETERMINANT;
             end else if (busy) begin
                 step <= step + 7'd1;
             end
