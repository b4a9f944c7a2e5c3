--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -306,7 +306,7 @@
         $display("words: gd %0d, tile_out %0d, tile_in %0d, read responses %0d, write responses %0d, ID %h",
                  gd_words, tile_out_words, tile_in_words, read_responses, write_responses, identifier);
         if (gd_words == 0 || tile_out_words == 0 || tile_in_words != TILE_WORDS ||
-            read_responses < 4 || write_responses < 1 || identifier !== 32'h4D4F_5301) begin
+            read_responses < 4 || write_responses < 1 || identifier !== 32'h4D4F_5302) begin
             $display("ERROR: the traffic did not complete, so data outputs were not all seen under a valid");
             error_count++;
         end
--- a/tb/mosaicker_tb.sv
+++ b/tb/mosaicker_tb.sv
@@ -1,5 +1,12 @@
 module mosaicker_tb;
 
+    // one source for both revisions; eco/design_lm.json sets the define
+`ifdef MOSAICKER_LM
+    localparam bit FINAL_REVISION = 1'b1;
+`else
+    localparam bit FINAL_REVISION = 1'b0;
+`endif
+
     localparam logic [11:0] ID_ADDRESS          = 12'h000;
     localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
     localparam logic [11:0] STATUS_ADDRESS      = 12'h008;
@@ -19,9 +26,13 @@
     localparam logic [11:0] GATED_ADDRESS       = 12'h04C;
     localparam logic [11:0] SKIPPED_ADDRESS     = 12'h050;
     localparam logic [11:0] POINT_COUNT_ADDRESS = 12'h054;
-    localparam logic [11:0] LAST_ADDRESS        = 12'h054;
+    localparam logic [11:0] DAMPING_ADDRESS     = 12'h058;
+    localparam logic [11:0] DAMPING_STATUS_ADDRESS = 12'h05C;
+    localparam logic [11:0] SUM_LOW_ADDRESS     = 12'h060;
+    localparam logic [11:0] SUM_HIGH_ADDRESS    = 12'h064;
+    localparam logic [11:0] LAST_ADDRESS        = FINAL_REVISION ? SUM_HIGH_ADDRESS : POINT_COUNT_ADDRESS;
 
-    localparam logic [31:0] ID_VALUE      = 32'h4D4F_5301;
+    localparam logic [31:0] ID_VALUE      = FINAL_REVISION ? 32'h4D4F_5302 : 32'h4D4F_5301;
     localparam logic [31:0] NOT_MEASURED  = 32'h8000_0000;
     localparam logic [1:0]  OKAY          = 2'b00;
     localparam logic [1:0]  SLVERR        = 2'b10;
@@ -32,6 +43,7 @@
     localparam int REGISTER_WORDS = 256;
     localparam int FRAME_BUDGET   = 14375;
     localparam int SOLVE_CYCLES   = 95;
+    localparam int DAMPED_CYCLES  = 8;
     localparam int AXI_TIMEOUT    = 4000;
 
     // clocks, resets and ports
@@ -190,6 +202,7 @@
     int           tile_count;
     int           register_count;
     int           case_frames;
+    logic [7:0]   revision_words [2];
 
     // reporting
 
@@ -961,6 +974,20 @@
                 finish_run();
             end
 
+        // a case without revision.hex is the base revision's
+        revision_words = '{8'h01, 8'hFF};
+        if (file_exists({folder, "revision.hex"}))
+            $readmemh({folder, "revision.hex"}, revision_words);
+        if (revision_words[1][7:4] != 4'hF) begin
+            fail({"case ", name, " has a revision.hex without its sentinel word"});
+            finish_run();
+        end
+        if (revision_words[0] > ID_VALUE[7:0]) begin
+            fail($sformatf("case %s needs revision %0d, the bench checks revision %0d", name,
+                           revision_words[0], ID_VALUE[7:0]));
+            finish_run();
+        end
+
         $readmemh({folder, "setup.hex"}, setup_words);
         $readmemh({folder, "points.hex"}, point_words);
         $readmemh({folder, "expected_gd.hex"}, offset_words);
@@ -1026,6 +1053,7 @@
             STEP_ADDRESS:       return step_mask;
             MIN_POINTS_ADDRESS: return 32'h0000_07FF;
             RANGE_ADDRESS:      return 32'hFFFF_FFFF;
+            DAMPING_ADDRESS:    return FINAL_REVISION ? 32'h0000_0107 : 32'h0;
             default:            return 32'h0000_0000;
         endcase
     endfunction
@@ -1041,6 +1069,12 @@
 
     task automatic compare_registers();
         logic [11:0] address;
+
+        // no read of RESIDUAL_SUM_LOW since the reset, so the high half is still 0
+        for (int i = 0; i < register_count; i++)
+            if (FINAL_REVISION && register_words[i][43:32] == SUM_HIGH_ADDRESS)
+                check_register(SUM_HIGH_ADDRESS, 32'h0, 32'hFFFF_FFFF, "before RESIDUAL_SUM_LOW is read");
+
         for (int i = 0; i < register_count; i++) begin
             address = register_words[i][43:32];
             check_register(address, register_words[i][31:0],
@@ -1539,6 +1573,8 @@
         // rst_n alone in the middle of exchanges, once at its minimum length
         x0 = 6'(next_random());
         y0 = 6'(next_random());
+        if (FINAL_REVISION)
+            write_register(DAMPING_ADDRESS, 32'h0000_0105);
         bring_up(x0, y0);
         for (int frame = 0; frame < 4; frame++)
             send_random_frame(random_range(1, 24), x0, y0);
@@ -1696,15 +1732,15 @@
     endtask
 
     task automatic random_access();
-        logic [11:0] pool [8];
+        logic [11:0] pool [9];
         logic [11:0] address;
         logic [31:0] data;
         logic [3:0]  strobe;
         int          choice;
         pool = '{CONTROL_ADDRESS, TARGET_ADDRESS, GATE_ADDRESS, OUTLIER_ADDRESS, PIVOT_ADDRESS, STEP_ADDRESS,
-                 MIN_POINTS_ADDRESS, RANGE_ADDRESS};
+                 MIN_POINTS_ADDRESS, RANGE_ADDRESS, DAMPING_ADDRESS};
         choice = random_range(0, 9);
-        address = pool[random_range(0, 7)];
+        address = pool[random_range(0, FINAL_REVISION ? 8 : 7)];
         data = next_random();
         strobe = chance(50) ? 4'hF : 4'(next_random());
         if (choice <= 3) begin
@@ -1714,6 +1750,8 @@
             check_register(address, shadow[address], 32'hFFFF_FFFF, "in back-to-back accesses");
         end else if (choice == 7) begin
             address = chance(50) ? ID_ADDRESS : 12'(4 * random_range(8, 11));
+            if (FINAL_REVISION && chance(30))
+                address = DAMPING_STATUS_ADDRESS;
             if (chance(50))
                 write_register(address, data, strobe);
             check_register(address, reset_value(address), 32'hFFFF_FFFF, "read-only in back-to-back accesses");
@@ -1811,7 +1849,7 @@
         for (int a = 0; a <= LAST_ADDRESS; a += 4)
             shadow[a] = reset_value(a[11:0]) & held_bits(a[11:0]);
         for (int i = 0; i < 48; i++) begin
-            address = 12'(4 * random_range(7, 17));
+            address = 12'(4 * random_range(7, FINAL_REVISION ? 22 : 17));
             if (!configuration(address))
                 continue;
             data = next_random();
@@ -1822,7 +1860,10 @@
         end
 
         phase = "unmapped addresses";
-        unmapped = '{12'h058, 12'h05C, 12'h060, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h444, 12'h800, 12'hFFC};
+        if (FINAL_REVISION)
+            unmapped = '{12'h068, 12'h06C, 12'h070, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h444, 12'h800, 12'hFFC};
+        else
+            unmapped = '{12'h058, 12'h05C, 12'h060, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h444, 12'h800, 12'hFFC};
         foreach (unmapped[i]) begin
             read_register(unmapped[i], data);
             write_register(unmapped[i], next_random());
@@ -1864,10 +1905,19 @@
             random_access();
         check_shadow();
 
+        // DAMPING set in every held bit must read 0 again after both resets
+        if (FINAL_REVISION) begin
+            phase = "DAMPING reset";
+            write_register(DAMPING_ADDRESS, 32'hFFFF_FFFF);
+            check_register(DAMPING_ADDRESS, 32'h0000_0107, 32'hFFFF_FFFF, "before the resets");
+        end
+
         // offsets take the written values at the next frame start, and a frame
         // of one point leaves them there with every axis not measured
         phase = "offset registers";
         clean_start();
+        if (FINAL_REVISION)
+            check_register(DAMPING_ADDRESS, 32'h0, 32'hFFFF_FFFF, "after both resets");
         x0 = 6'(next_random());
         y0 = 6'(next_random());
         foreach (offset[i]) begin
@@ -2018,34 +2068,121 @@
 
     // edges from the pt_last handshake to the rise of gd_valid, for a frame
     // taken while the sequencer is idle and the guidance register empty
-    function automatic int offset_latency(int points, int passes, bit insufficient);
+    function automatic int offset_latency(int points, int passes, bit insufficient, int rejected = 0,
+                                          int damped = 0);
         int pass_cycles;
-        pass_cycles = points == 0 ? 2 : points + 16;
-        return 4 + passes * (pass_cycles + 2) + (passes - int'(insufficient)) * SOLVE_CYCLES
-               + int'(insufficient);
+        if (!FINAL_REVISION) begin
+            pass_cycles = points == 0 ? 2 : points + 16;
+            return 4 + passes * (pass_cycles + 2) + (passes - int'(insufficient)) * SOLVE_CYCLES
+                   + int'(insufficient);
+        end
+        // the final revision adds a compare cycle to every pass and a restore
+        // cycle in place of the solve of a rejected pass
+        pass_cycles = points == 0 ? 2 : points + 19;
+        return 4 + passes * (pass_cycles + 3) + (passes - rejected - int'(insufficient)) * SOLVE_CYCLES
+               + damped * DAMPED_CYCLES + int'(insufficient);
+    endfunction
+
+    // which passes of a frame were rejected is not visible, so every order
+    // of accepted and rejected passes that the damping rule allows and that
+    // ends on the reported shift is tried; each gives the passes solved at
+    // p of 1 or more
+    function automatic bit damping_order(logic [31:0] damping, int passes, int rejected, bit insufficient,
+                                         logic [2:0] final_shift, int order, output int damped);
+        int shift;
+        int count;
+        bit accepted_before;
+        bit at_limit;
+        shift = damping[8] ? int'(damping[2:0]) : 0;
+        count = 0;
+        damped = 0;
+        accepted_before = 1'b0;
+        at_limit = 1'b0;
+        for (int pass = 0; pass < passes; pass++) begin
+            if (at_limit)
+                return 1'b0;
+            if (order[pass]) begin
+                if (!damping[8] || pass == 0)
+                    return 1'b0;
+                at_limit = shift == 7;
+                shift = shift + 2 > 7 ? 7 : shift + 2;
+                count++;
+            end else begin
+                if (damping[8] && pass > 0 && accepted_before && shift > 0)
+                    shift--;
+                if (shift > 0 && !(insufficient && pass == passes - 1))
+                    damped++;
+            end
+            accepted_before = !order[pass];
+        end
+
+        // short of eight passes, a frame ends on a rejection only at p = 7
+        if (order[passes - 1] && (insufficient || (passes < 8 && !at_limit)))
+            return 1'b0;
+        return count == rejected && shift == int'(final_shift);
     endfunction
 
-    task automatic check_frame_schedule(int points, logic [5:0] x0, logic [5:0] y0, string what);
+    task automatic check_frame_schedule(int points, logic [5:0] x0, logic [5:0] y0, string what,
+                                        logic [31:0] damping = 32'h0);
         logic [31:0] status;
         logic [31:0] count;
+        logic [31:0] damping_status;
         int          expected;
+        int          damped;
+        int          passes;
+        int          rejected;
+        bit          found;
         longint      measured;
         string       detail;
+        string       choices;
 
         send_random_frame(points, x0, y0);
         wait_frames_complete();
         read_register(STATUS_ADDRESS, status);
         read_register(POINT_COUNT_ADDRESS, count);
-        expected = offset_latency(int'(count[10:0]), int'(status[7:4]), status[1]);
+        passes = int'(status[7:4]);
         measured = offset_rise_cycle - last_record_cycle;
         detail = $sformatf("%s, %0d points, %0d passes", what, count[10:0], status[7:4]);
         if (status[1])
             detail = {detail, ", the last insufficient"};
-        if (offset_rise_cycle <= last_record_cycle)
+        if (offset_rise_cycle <= last_record_cycle) begin
             fail({detail, ": no offset word after its last record"});
-        else if (measured != longint'(expected))
-            fail($sformatf("%s: gd_valid rose %0d cycles after the last record, expected %0d", detail,
-                           measured, expected));
+            return;
+        end
+
+        if (!FINAL_REVISION) begin
+            expected = offset_latency(int'(count[10:0]), passes, status[1]);
+            if (measured != longint'(expected))
+                fail($sformatf("%s: gd_valid rose %0d cycles after the last record, expected %0d", detail,
+                               measured, expected));
+            else
+                $display("frame schedule: %s: %0d cycles", detail, measured);
+            return;
+        end
+
+        read_register(DAMPING_STATUS_ADDRESS, damping_status);
+        rejected = int'(damping_status[6:4]);
+        detail = $sformatf("%s, %0d rejected, p %0d at the end", detail, rejected, damping_status[2:0]);
+        if (damping_status[31:7] != 0 || damping_status[3] || rejected > 4 || rejected >= passes
+                || (!damping[8] && damping_status != 0)) begin
+            fail($sformatf("%s: DAMPING_STATUS 0x%08h with DAMPING 0x%03h", detail, damping_status,
+                           damping[8:0]));
+            return;
+        end
+        found = 1'b0;
+        choices = "";
+        for (int order = 0; order < (1 << passes); order++)
+            if (damping_order(damping, passes, rejected, status[1], damping_status[2:0], order, damped)) begin
+                expected = offset_latency(int'(count[10:0]), passes, status[1], rejected, damped);
+                choices = {choices, $sformatf(" %0d", expected)};
+                if (measured == longint'(expected))
+                    found = 1'b1;
+            end
+        if (choices == "")
+            fail($sformatf("%s: no order of passes under DAMPING 0x%03h ends this way", detail, damping[8:0]));
+        else if (!found)
+            fail($sformatf("%s: gd_valid rose %0d cycles after the last record, expected%s", detail,
+                           measured, choices));
         else
             $display("frame schedule: %s: %0d cycles", detail, measured);
     endtask
@@ -2078,6 +2215,39 @@
         write_register(MIN_POINTS_ADDRESS, 32'h20);
         write_register(STEP_ADDRESS, 32'h0001_0000);
         check_frame_schedule(200, x0, y0, "a frame with STEP_LIMIT 1.0");
+        if (FINAL_REVISION)
+            run_damped_schedule(x0, y0);
+    endtask
+
+    // a first pass is never rejected, so a frame that converges on it
+    // solves once at DAMPING.start
+    task automatic run_damped_schedule(logic [5:0] x0, logic [5:0] y0);
+        logic [31:0] settings [6];
+        int          sizes [6];
+        string       names [6];
+
+        phase = "damped frame schedule";
+        write_register(STEP_ADDRESS, 32'hFFFF_FFFF);
+        write_register(DAMPING_ADDRESS, 32'h0000_0103);
+        check_frame_schedule(100, x0, y0, "one pass from p 3", 32'h0000_0103);
+        write_register(DAMPING_ADDRESS, 32'h0000_0100);
+        check_frame_schedule(100, x0, y0, "one pass from p 0", 32'h0000_0100);
+        write_register(DAMPING_ADDRESS, 32'h0000_0107);
+        check_frame_schedule(5, x0, y0, "one pass of 5 points from p 7", 32'h0000_0107);
+
+        write_register(STEP_ADDRESS, 32'h0);
+        settings = '{32'h0000_0102, 32'h0000_0100, 32'h0000_0107, 32'h0000_0105, 32'h0000_0007, 32'h0000_0101};
+        sizes = '{200, 513, 120, 1024, 40, 0};
+        names = '{"eight passes from p 2", "a frame over both SRAMs from p 0", "a frame from p 7",
+                  "a full frame from p 5", "damping off with a start left", "a frame of dropped records"};
+        foreach (settings[i]) begin
+            write_register(DAMPING_ADDRESS, settings[i]);
+            if (sizes[i] == 0)
+                write_register(RANGE_ADDRESS, 32'h0000_0001);
+            check_frame_schedule(sizes[i] == 0 ? 3 : sizes[i], x0, y0, names[i], settings[i]);
+        end
+        write_register(RANGE_ADDRESS, 32'hFFFF_0000);
+        write_register(DAMPING_ADDRESS, 32'h0);
     endtask
 
     // offset writes around the frame start
@@ -2442,7 +2612,7 @@
             hold_back_mode = 2'd2;
         run_case(test_name, test_name == "stalls" ? 3 : 1);
         case (test_name)
-            "workload": begin
+            "workload", "lm_workload": begin
                 if (frames_measured == 0)
                     fail("no frame period measured after the window filled");
                 $display("FIGURE frame_cycles %0d", longest_frame);
