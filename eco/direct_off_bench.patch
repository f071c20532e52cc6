diff -ru a/tb/abakan_fme_tb.sv b/tb/abakan_fme_tb.sv
--- a/tb/abakan_fme_tb.sv
+++ b/tb/abakan_fme_tb.sv
@@ -152,6 +152,7 @@
   real apb_last_end_ns = 0.0;
   int apb_last_cycles = 0;
   int turnaround_max = 0;
+  int race_count = 0;
 
   // Reporting
 
@@ -605,6 +606,9 @@
     event_t e;
     int previous;
     bit written;
+    int accepted_at_ready;
+    real delay_ns;
+    string note;
 
     for (int n = 0; n < session.events.size(); n++) begin
       if (id != session_id) return;
@@ -638,6 +642,36 @@
           if (id != session_id) return;
           if (!written) fail($sformatf("MB %0d passed without the planned mid-MB write", e.mb - 1));
         end
+        EVENT_RACE: begin
+          // Release the descriptor of MB mb while the write is under way, so that the MB can start in its
+          // access phase. The delay is swept in steps of 12 ns over the time the request takes to reach the core.
+          wait_results(e.mb, id);
+          if (id != session_id) return;
+          delay_ns = 12.0 * (race_count % 8);
+          race_count++;
+          accepted_at_ready = -1;
+          fork
+            apb_write(12'(e.address), 32'(e.value));
+            begin
+              #(delay_ns);
+              session.release_descriptors(n);
+            end
+            begin
+              wait (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_paddr[11:2] == e.address[11:2]);
+              accepted_at_ready = session.descriptor_stream.accepted;
+            end
+          join
+          if (id != session_id) return;
+
+          // A descriptor that came after apb_pready leaves the new value as the only answer
+          note = "";
+          if (accepted_at_ready < 2 * e.mb + 2) begin
+            session.require_new_value(e.mb);
+            note = ", which arrived after apb_pready";
+          end
+          $display("%0.0f ns: wrote %h to register %h with the descriptor of MB %0d released %0.0f ns into the write%s", $realtime,
+                   e.value, e.address, e.mb, delay_ns, note);
+        end
         EVENT_ROW_HOLD: begin
           // The block must wait for the held row load, idle at index 0
           wait_results(e.mb, id);
@@ -1003,7 +1037,7 @@
     for (int r = 0; r < 4; r++) begin
       address = 12'(4 * r);
       case (r)
-        0: mask = 32'h1FF;
+        0: mask = 32'h1_01FF;
         1: mask = 32'hFF;
         2: mask = 32'h1;
         default: mask = 32'hFF;
@@ -1170,7 +1204,7 @@
     int old_fraction;
     int new_fraction;
 
-    old_fraction = 100 + session.stimulus.range(0, 20);
+    old_fraction = 32'h1_0000 | (100 + session.stimulus.range(0, 20));
     new_fraction = 300 + session.stimulus.range(0, 20);
     apb_write(ADDRESS_FRACTION, old_fraction);
     apb_write(ADDRESS_LAMBDA, 77);
@@ -1199,9 +1233,9 @@
       check_settings("after a core reset in an access");
     end else begin
       if (data !== old_fraction && !(write && data === new_fraction)) begin
-        fail($sformatf("FRACTION %h after an APB reset %0.1f ns into the access, expected %0d or %0d", data, delay_ns, old_fraction, new_fraction));
+        fail($sformatf("FRACTION %h after an APB reset %0.1f ns into the access, expected %h or %h", data, delay_ns, old_fraction, new_fraction));
       end
-      session.register_fraction = int'(data);
+      session.note_write(ADDRESS_FRACTION, data);
       check_settings("after an APB reset in an access");
     end
 
@@ -1322,6 +1356,166 @@
     finish_session(id, "rows after the sweep");
   endtask
 
+  // Check that every MB around a register write had direct as its least cost
+  function automatic void expect_sensitive(int first, int last, string what);
+    for (int mb = first; mb <= last; mb++) begin
+      if (!session.mb_sensitive.exists(mb) || !session.mb_sensitive[mb]) fail($sformatf("%s: direct mode is not the least in MB %0d", what, mb));
+    end
+  endfunction
+
+  task automatic directoff_rows(int rows[$], int kinds[$], string what);
+    int id;
+    start_session(rows, kinds, id);
+    finish_session(id, what);
+  endtask
+
+  // Reset the core, alone or with the APB side, and check that DIRECT_OFF is clear in the register and the decision
+  task automatic directoff_after_reset(bit apb, string what);
+    logic [31:0] data;
+    real release_ns;
+    int chosen;
+    int id;
+
+    reset_assert(1'b1, apb, RESET_NS, 1'b1, release_ns);
+    reset_release(1'b1, apb, release_ns);
+    #(APB_SETTLE_NS);
+    apb_retry(1'b0, ADDRESS_FRACTION, '0, data);
+    if (data !== RESET_FRACTION) fail($sformatf("FRACTION %h after %s, expected 00000080", data, what));
+    check_settings({"after ", what});
+
+    chosen = session.seen_direct_chosen;
+    restart_rows(5, 1, id);
+    finish_session(id, {"row after ", what});
+    if (session.seen_direct_chosen - chosen < 3) fail($sformatf("only %0d MBs chose direct mode after %s", session.seen_direct_chosen - chosen, what));
+  endtask
+
+  task automatic test_directoff();
+    logic [31:0] pattern;
+    logic [31:0] data;
+    int rows[$];
+    int kinds[$];
+    int id;
+    int suppressed;
+    real release_ns;
+
+    session.recipe = RECIPE_DIRECT;
+    session.set_gaps(5, 3, 0, 0);
+    set_back_pressure(80, 6);
+
+    // Read back
+    $display("FRACTION read back");
+    apb_expect(ADDRESS_FRACTION, RESET_FRACTION, "FRACTION after reset");
+    for (int p = 0; p < 9; p++) begin
+      case (p)
+        0: pattern = 32'hFFFF_FFFF;
+        1: pattern = 32'h0001_0000;
+        2: pattern = 32'hFFFE_FFFF;
+        3: pattern = 32'h0001_0155;
+        4: pattern = 32'hFFFF_FE00;
+        5: pattern = 32'h0;
+        default: pattern = noise.next();
+      endcase
+      apb_write(ADDRESS_FRACTION, pattern);
+      apb_expect(ADDRESS_FRACTION, pattern & 32'h1_01FF, "FRACTION read back");
+    end
+
+    // Writes to the other registers leave DIRECT_OFF alone
+    apb_write(ADDRESS_FRACTION, 32'h0001_0080);
+    apb_write(ADDRESS_LAMBDA, 32'hFFFF_FFFF);
+    apb_write(ADDRESS_ROUNDING, 32'hFFFF_FFFF);
+    apb_write(ADDRESS_DIRECT_ERRORS, 32'hFFFF_FFFF);
+    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    check_settings("DIRECT_OFF after writes to other registers");
+    apb_write(ADDRESS_LAMBDA, RESET_LAMBDA);
+    apb_write(ADDRESS_ROUNDING, 0);
+
+    // Set between MBs, then cleared and set in the middle of MBs
+    $display("DIRECT_OFF before and during MBs");
+    rows = '{6, 6, 6};
+    kinds = '{PICTURE_STATIC, PICTURE_SMOOTH, PICTURE_RANDOM};
+    session.add_event(0, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, 6);
+    session.add_event(0, EVENT_BETWEEN, ADDRESS_FRACTION, 128);
+    session.add_event(3, EVENT_BETWEEN, ADDRESS_FRACTION, 32'h1_0080);
+    session.add_event(6, EVENT_MID, ADDRESS_FRACTION, 128);
+    session.add_event(8, EVENT_MID, ADDRESS_FRACTION, 32'h1_0080);
+    session.add_event(10, EVENT_BETWEEN, ADDRESS_FRACTION, 32'h1_00C8);
+    session.add_event(13, EVENT_MID, ADDRESS_FRACTION, 200);
+    session.add_event(15, EVENT_MID, ADDRESS_FRACTION, 32'h1_00C8);
+
+    // Unavailable pairs, in MB 1 with the bit clear and in MBs 4 and 16 with it set
+    session.plan_unavailable(1, 2000, 0);
+    session.plan_unavailable(4, 0, 300);
+    session.plan_unavailable(16, 2000, 0);
+    suppressed = session.seen_direct_suppressed;
+    start_session(rows, kinds, id);
+    expect_sensitive(2, 3, "DIRECT_OFF set before MB 3");
+    expect_sensitive(5, 6, "DIRECT_OFF cleared during MB 5");
+    expect_sensitive(7, 8, "DIRECT_OFF set during MB 7");
+    expect_sensitive(12, 13, "DIRECT_OFF cleared during MB 12");
+    expect_sensitive(14, 15, "DIRECT_OFF set during MB 14");
+    finish_session(id, "rows with DIRECT_OFF changes");
+    $display("DIRECT_OFF kept direct mode out of %0d MBs whose direct cost was the least", session.seen_direct_suppressed - suppressed);
+    if (session.seen_direct_suppressed - suppressed < 6) fail("too few MBs in which DIRECT_OFF took direct mode out");
+    apb_expect(ADDRESS_DIRECT_ERRORS, 3, "DIRECT_ERRORS after three unavailable pairs");
+
+    // Count unavailable pairs through a row with the bit set, then through one with it clear
+    $display("DIRECT_ERRORS with DIRECT_OFF set and clear");
+    rows = '{5};
+    kinds = '{PICTURE_STATIC};
+    apb_write(ADDRESS_DIRECT_ERRORS, 0);
+    session.add_event(0, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, 5);
+    session.add_event(0, EVENT_BETWEEN, ADDRESS_FRACTION, 32'h1_0040);
+    session.plan_unavailable(0, 0, -1000);
+    session.plan_unavailable(2, -2000, 0);
+    directoff_rows(rows, kinds, "row with DIRECT_OFF set");
+    apb_expect(ADDRESS_DIRECT_ERRORS, 2, "DIRECT_ERRORS with DIRECT_OFF set");
+
+    apb_write(ADDRESS_DIRECT_ERRORS, 0);
+    session.add_event(0, EVENT_BETWEEN, ADDRESS_FRACTION, 32'h40);
+    session.plan_unavailable(0, 0, -1000);
+    session.plan_unavailable(2, -2000, 0);
+    session.plan_unavailable(4, 0, -1000);
+    directoff_rows(rows, kinds, "row with DIRECT_OFF clear");
+    apb_expect(ADDRESS_DIRECT_ERRORS, 3, "DIRECT_ERRORS with DIRECT_OFF clear");
+
+    // Toggle the bit as each odd MB starts
+    $display("DIRECT_OFF written as MBs start");
+    rows = '{8, 8};
+    kinds = '{PICTURE_SMOOTH, PICTURE_STATIC};
+    session.add_event(0, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, 8);
+    session.add_event(0, EVENT_BETWEEN, ADDRESS_FRACTION, 32'h80);
+    for (int n = 0; n < 8; n++) session.add_event(2 * n + 1, EVENT_RACE, ADDRESS_FRACTION, (n % 2 == 0) ? 32'h1_0080 : 32'h80);
+    start_session(rows, kinds, id);
+    expect_sensitive(1, 15, "DIRECT_OFF written as MBs start");
+    finish_session(id, "rows with writes as MBs start");
+    $display("MBs that started as DIRECT_OFF was written: %0d took the old value, %0d the new one", session.race_old, session.race_new);
+
+    // An APB reset alone keeps the bit, in the register and in the decision
+    $display("DIRECT_OFF across resets");
+    apb_write(ADDRESS_FRACTION, 32'h1_0080);
+    reset_assert(1'b0, 1'b1, RESET_NS, 1'b1, release_ns);
+    reset_release(1'b0, 1'b1, release_ns);
+    #(APB_SETTLE_NS);
+    apb_retry(1'b0, ADDRESS_FRACTION, '0, data);
+    if (data !== 32'h1_0080) fail($sformatf("FRACTION %h after an APB reset, expected 00010080", data));
+    suppressed = session.seen_direct_suppressed;
+    restart_rows(5, 1, id);
+    finish_session(id, "row after an APB reset");
+    if (session.seen_direct_suppressed - suppressed < 3) fail("too few MBs with DIRECT_OFF kept across an APB reset");
+
+    directoff_after_reset(1'b0, "a core reset");
+    apb_write(ADDRESS_FRACTION, 32'hFFFF_FF80);
+    directoff_after_reset(1'b1, "both resets");
+
+    $display("Direct mode chosen in %0d MBs and kept out of %0d by DIRECT_OFF, which then chose %0d forward, %0d backward and %0d interpolated",
+             session.seen_direct_chosen, session.seen_direct_suppressed,
+             session.seen_fallback_modes[0], session.seen_fallback_modes[1], session.seen_fallback_modes[2]);
+    for (int mode = 0; mode < 3; mode++) begin
+      if (session.seen_fallback_modes[mode] < 2) fail($sformatf("DIRECT_OFF chose mode %0d in place of direct mode in only %0d MBs", mode, session.seen_fallback_modes[mode]));
+    end
+    if (session.seen_unavailable_off < 3 || session.seen_unavailable_on < 4) fail("too few unavailable direct pairs");
+  endtask
+
   // Main
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1375,6 +1569,7 @@
       "edge": test_edge();
       "apb": test_apb();
       "reset": test_reset();
+      "directoff": test_directoff();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/fme_bench_pkg.sv b/tb/fme_bench_pkg.sv
--- a/tb/fme_bench_pkg.sv
+++ b/tb/fme_bench_pkg.sv
@@ -21,6 +21,7 @@
   localparam int RESET_LAMBDA = 16;
   localparam int RESET_ROUNDING = 0;
   localparam int RESET_MB_PER_ROW = 120;
+  localparam int DIRECT_OFF_BIT = 16;
 
   // TURNAROUND bounds of a run without stalls
   localparam int TURNAROUND_MIN = 17;
@@ -38,6 +39,7 @@
   localparam int PICTURE_FLAT = 2;
   localparam int PICTURE_VIRUS = 3;
   localparam int PICTURE_STRIPES = 4;
+  localparam int PICTURE_STATIC = 5;
 
   // Source kinds
   localparam int SOURCE_COPY = 0;
@@ -47,6 +49,7 @@
   localparam int SOURCE_DIRECT = 4;
   localparam int SOURCE_RANDOM = 5;
   localparam int SOURCE_VIRUS = 6;
+  localparam int SOURCE_STATIC = 7;
 
   // Content recipes
   localparam int RECIPE_WORKLOAD = 0;
@@ -54,11 +57,13 @@
   localparam int RECIPE_MIXED = 2;
   localparam int RECIPE_EDGE = 3;
   localparam int RECIPE_STRIPES = 4;
+  localparam int RECIPE_DIRECT = 5;
 
   // Planned register events
   localparam int EVENT_BETWEEN = 0;
   localparam int EVENT_MID = 1;
   localparam int EVENT_ROW_HOLD = 2;
+  localparam int EVENT_RACE = 3;
 
   typedef struct packed {
     logic [95:0] data;
@@ -68,6 +73,9 @@
     bit direct_error;
     int clamps;
     bit row_error;
+    bit direct_off;
+    bit either;
+    logic [95:0] alternative;
   } expected_t;
 
   typedef struct packed {
@@ -224,6 +232,7 @@
     int register_lambda;
     int register_rounding;
     int register_mb_per_row;
+    int register_direct_off;
     int count_direct_errors;
     int count_clamps;
     int count_row_errors;
@@ -240,6 +249,14 @@
     int seen_sharp_fwd;
     int seen_sharp_bwd;
     int seen_sharp_direct;
+    int seen_direct_chosen;
+    int seen_direct_suppressed;
+    int seen_unavailable_off;
+    int seen_unavailable_on;
+    int seen_fallback_modes [3];
+    int race_old;
+    int race_new;
+    bit mb_sensitive[int];
 
     // Pictures of the row being generated
     logic [7:0] fwd_picture [64][MAX_COLUMNS];
@@ -247,6 +264,7 @@
     int grid [12][MAX_COLUMNS / 8 + 4];
     int virus_dx;
     int virus_dy;
+    int picture_kind;
 
     // Windows and source of the MB being generated, kept here to avoid copies
     window_t fwd_window;
@@ -271,8 +289,16 @@
       seen_sharp_fwd = 0;
       seen_sharp_bwd = 0;
       seen_sharp_direct = 0;
+      seen_direct_chosen = 0;
+      seen_direct_suppressed = 0;
+      seen_unavailable_off = 0;
+      seen_unavailable_on = 0;
+      seen_fallback_modes = '{0, 0, 0};
+      race_old = 0;
+      race_new = 0;
       virus_dx = 0;
       virus_dy = 0;
+      picture_kind = PICTURE_SMOOTH;
       abort();
     endfunction
 
@@ -302,6 +328,7 @@
       register_lambda = RESET_LAMBDA;
       register_rounding = RESET_ROUNDING;
       register_mb_per_row = RESET_MB_PER_ROW;
+      register_direct_off = 0;
       count_direct_errors = 0;
       count_clamps = 0;
       count_row_errors = 0;
@@ -309,6 +336,7 @@
       plan.fraction = RESET_FRACTION;
       plan.lambda = RESET_LAMBDA;
       plan.rounding = RESET_ROUNDING;
+      plan.direct_off = 1'b0;
       first_result_cycle = -1;
       last_result_cycle = -1;
       longest_result_interval = 0;
@@ -333,7 +361,10 @@
 
     function void note_write(logic [11:0] address, logic [31:0] data);
       case (address & 12'hFFC)
-        ADDRESS_FRACTION: register_fraction = int'(data[8:0]);
+        ADDRESS_FRACTION: begin
+          register_fraction = int'(data[8:0]);
+          register_direct_off = int'(data[DIRECT_OFF_BIT]);
+        end
         ADDRESS_LAMBDA: register_lambda = int'(data[7:0]);
         ADDRESS_ROUNDING: register_rounding = int'(data[0]);
         ADDRESS_MB_PER_ROW: register_mb_per_row = int'(data[7:0]);
@@ -346,7 +377,7 @@
 
     function logic [31:0] register_value(logic [11:0] address);
       case (address)
-        ADDRESS_FRACTION: return 32'(register_fraction);
+        ADDRESS_FRACTION: return 32'(register_fraction) | (32'(register_direct_off) << DIRECT_OFF_BIT);
         ADDRESS_LAMBDA: return 32'(register_lambda);
         ADDRESS_ROUNDING: return 32'(register_rounding);
         ADDRESS_MB_PER_ROW: return 32'(register_mb_per_row);
@@ -390,6 +421,19 @@
       end
       entry = expected.pop_front();
 
+      // An MB that started in the access phase of a DIRECT_OFF write may have taken either value
+      if (entry.either && entry.alternative !== entry.data) begin
+        if (seen === entry.alternative) begin
+          race_old++;
+          $display("MB %0d, started as DIRECT_OFF was written, took the old value", entry.mb);
+          entry.data = entry.alternative;
+          entry.direct_off = !entry.direct_off;
+        end else if (seen === entry.data) begin
+          race_new++;
+          $display("MB %0d, started as DIRECT_OFF was written, took the new value", entry.mb);
+        end
+      end
+
       differs = 1'b0;
       for (int field = 0; field < RESULT_FIELDS; field++) begin
         if (result_field(seen, field) != result_field(entry.data, field)) begin
@@ -399,6 +443,7 @@
         end
       end
       if (differs || seen !== entry.data) error($sformatf("result of MB %0d: expected %h, seen %h", entry.mb, entry.data, seen));
+      if (entry.direct_off && int'(seen[35:34]) == MODE_DIRECT) error($sformatf("MB %0d chose direct mode with DIRECT_OFF set", entry.mb));
 
       results++;
       checked_results++;
@@ -455,9 +500,14 @@
         virus_dx = stimulus.range(0, 8);
         virus_dy = stimulus.range(0, 8);
       end
+      picture_kind = kind;
       if (kind == PICTURE_SMOOTH) begin
         smooth_picture(1'b0, columns);
         smooth_picture(1'b1, columns);
+      end else if (kind == PICTURE_STATIC) begin
+        // Both windows hold the same smooth picture
+        smooth_picture(1'b0, columns);
+        for (int n = 0; n < 64 * columns; n++) bwd_picture[n / columns][n % columns] = fwd_picture[n / columns][n % columns];
       end else begin
         for (int n = 0; n < 64 * columns; n++) begin
           x = n % columns;
@@ -563,6 +613,13 @@
       end
     endfunction
 
+    // Give an MB an anchor whose direct pair leaves the readable window
+    function void plan_unavailable(int mb, int anchor_x, int anchor_y);
+      planned_anchor_x[mb] = anchor_x;
+      planned_anchor_y[mb] = anchor_y;
+      planned_available[mb] = 1'b0;
+    endfunction
+
     function void add_noise(int amplitude);
       int value;
       for (int n = 0; n < 256; n++) begin
@@ -621,6 +678,13 @@
           endcase
         end
         RECIPE_VIRUS: kind = SOURCE_VIRUS;
+        RECIPE_DIRECT: begin
+          // Sources equal to the direct prediction give direct mode the least cost
+          range_x = 40;
+          range_y = 20;
+          amplitude = 0;
+          kind = (picture_kind == PICTURE_STATIC) ? SOURCE_STATIC : SOURCE_DIRECT;
+        end
         RECIPE_STRIPES: begin
           amplitude = 0;
           case (index % 3)
@@ -717,6 +781,19 @@
           tbx = dbx + stimulus.range(-3, 3);
           tby = dby + stimulus.range(-3, 3);
         end
+        SOURCE_STATIC: begin
+          // A static MB between equal windows, which the zero direct pair and both integer vectors predict exactly
+          d.anchor_intra = stimulus.chance(30);
+          if (!d.anchor_intra) begin
+            d.anchor_x = 0;
+            d.anchor_y = 0;
+          end
+          tfx = 0;
+          tfy = 0;
+          tbx = 0;
+          tby = 0;
+          predict(fwd_window, 0, 0, plan.rounding, source);
+        end
         SOURCE_VIRUS: begin
           // Steer both winners to non-centre half-sample positions
           if (FILTER_WIDTH == 16) begin
@@ -750,16 +827,22 @@
 
       // Integer vectors and predictors near the true vectors
       if (kind != SOURCE_VIRUS) begin
-        d.fwd_int_x = nearest_integer(tfx) + ((kind == SOURCE_COPY) ? 0 : stimulus.range(-1, 1));
-        d.fwd_int_y = nearest_integer(tfy) + ((kind == SOURCE_COPY) ? 0 : stimulus.range(-1, 1));
-        d.bwd_int_x = nearest_integer(tbx) + stimulus.range(-1, 1);
-        d.bwd_int_y = nearest_integer(tby) + stimulus.range(-1, 1);
+        d.fwd_int_x = nearest_integer(tfx) + ((kind == SOURCE_COPY || kind == SOURCE_STATIC) ? 0 : stimulus.range(-1, 1));
+        d.fwd_int_y = nearest_integer(tfy) + ((kind == SOURCE_COPY || kind == SOURCE_STATIC) ? 0 : stimulus.range(-1, 1));
+        d.bwd_int_x = nearest_integer(tbx) + ((kind == SOURCE_STATIC) ? 0 : stimulus.range(-1, 1));
+        d.bwd_int_y = nearest_integer(tby) + ((kind == SOURCE_STATIC) ? 0 : stimulus.range(-1, 1));
       end
       d.fwd_pred_x = tfx + ((kind == SOURCE_COPY || kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));
       d.fwd_pred_y = tfy + ((kind == SOURCE_COPY || kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));
       d.bwd_pred_x = tbx + ((kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));
       d.bwd_pred_y = tby + ((kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));
 
+      // Give every third static MB equal vector costs, so that forward and backward tie
+      if (kind == SOURCE_STATIC && index % 3 == 0) begin
+        d.bwd_pred_x = -d.fwd_pred_x;
+        d.bwd_pred_y = d.fwd_pred_y;
+      end
+
       if (recipe == RECIPE_STRIPES && kind != SOURCE_DIRECT) begin
         d.fwd_int_x = whole_fwd_x;
         d.fwd_int_y = whole_fwd_y;
@@ -800,7 +883,10 @@
       foreach (events[n]) begin
         if (events[n].mb == mb && events[n].kind != EVENT_ROW_HOLD) begin
           case (events[n].address)
-            ADDRESS_FRACTION: plan.fraction = events[n].value & 32'h1FF;
+            ADDRESS_FRACTION: begin
+              plan.fraction = events[n].value & 32'h1FF;
+              plan.direct_off = events[n].value[DIRECT_OFF_BIT];
+            end
             ADDRESS_LAMBDA: plan.lambda = events[n].value & 32'hFF;
             ADDRESS_ROUNDING: plan.rounding = events[n].value & 32'h1;
             default: ;
@@ -819,8 +905,11 @@
       logic [127:0] row_beat;
       int kind;
       bit flip;
+      settings_t previous;
+      result_t other;
 
       extract_windows(index);
+      previous = plan;
       apply_events(mbs);
       make_content(index, d, kind);
       if (planned_anchor_x.exists(mbs)) begin
@@ -845,6 +934,22 @@
       entry.direct_error = r.direct_unavailable;
       entry.clamps = int'(r.fwd_clamped) + int'(r.bwd_clamped);
       entry.row_error = flip;
+      entry.direct_off = plan.direct_off;
+      entry.either = 1'b0;
+      entry.alternative = entry.data;
+
+      // A DIRECT_OFF write in a race with the MB start leaves the old value possible
+      foreach (events[n]) begin
+        if (events[n].mb == mbs && events[n].kind == EVENT_RACE) begin
+          if (previous.fraction != plan.fraction || previous.lambda != plan.lambda || previous.rounding != plan.rounding) begin
+            error($sformatf("MB %0d: a write in a race with the MB start may change only DIRECT_OFF", mbs));
+          end
+          other = r;
+          other.mode = decide(r, previous.direct_off);
+          entry.either = 1'b1;
+          entry.alternative = pack_result(other, index == 0);
+        end
+      end
       expected.push_back(entry);
 
       // Stimulus coverage
@@ -861,6 +966,14 @@
       seen_clamps += entry.clamps;
       seen_unavailable += int'(r.direct_unavailable);
       seen_modes[r.mode]++;
+      mb_sensitive[mbs] = decide(r, 1'b0) != decide(r, 1'b1);
+      if (r.mode == MODE_DIRECT) seen_direct_chosen++;
+      if (plan.direct_off && decide(r, 1'b0) == MODE_DIRECT) begin
+        seen_direct_suppressed++;
+        seen_fallback_modes[r.mode]++;
+      end
+      if (r.direct_unavailable && plan.direct_off) seen_unavailable_off++;
+      if (r.direct_unavailable && !plan.direct_off) seen_unavailable_on++;
       if (kind == SOURCE_COPY && r.fwd_cost == 0) seen_static++;
       for (int field = 5; field <= 8; field++) if (result_field(entry.data, field) == COST_FIELD_MAX) seen_saturated++;
       if (kind == SOURCE_VIRUS && r.fwd_half_x == d.fwd_pred_x && r.fwd_half_y == d.fwd_pred_y
@@ -892,6 +1005,7 @@
       hold_beats.delete();
       expected.delete();
       mb_row_index.delete();
+      mb_sensitive.delete();
       events = planned;
       planned.delete();
       mbs = 0;
@@ -899,6 +1013,7 @@
       plan.fraction = register_fraction;
       plan.lambda = register_lambda;
       plan.rounding = register_rounding;
+      plan.direct_off = register_direct_off[0];
       first_result_cycle = -1;
       last_result_cycle = -1;
       longest_result_interval = 0;
@@ -938,7 +1053,7 @@
       end
 
       foreach (events[n]) begin
-        if (events[n].kind == EVENT_BETWEEN && first_between < 0) begin
+        if ((events[n].kind == EVENT_BETWEEN || events[n].kind == EVENT_RACE) && first_between < 0) begin
           first_between = n;
           descriptor_stream.limit = 2 * events[n].mb;
         end
@@ -954,13 +1069,18 @@
     function void release_descriptors(int n);
       descriptor_stream.limit = NO_LIMIT;
       for (int later = n + 1; later < events.size(); later++) begin
-        if (events[later].kind == EVENT_BETWEEN) begin
+        if (events[later].kind == EVENT_BETWEEN || events[later].kind == EVENT_RACE) begin
           descriptor_stream.limit = 2 * events[later].mb;
           break;
         end
       end
     endfunction
 
+    // Hold the MB to the value written, once its descriptor came after the write's apb_pready
+    function void require_new_value(int mb);
+      foreach (expected[n]) if (expected[n].mb == mb) expected[n].either = 1'b0;
+    endfunction
+
     function void release_row_hold(int n);
       fwd_stream.limit = NO_LIMIT;
       bwd_stream.limit = NO_LIMIT;
diff -ru a/tb/fme_model_pkg.sv b/tb/fme_model_pkg.sv
--- a/tb/fme_model_pkg.sv
+++ b/tb/fme_model_pkg.sv
@@ -57,6 +57,7 @@
     int fraction;
     int lambda;
     int rounding;
+    bit direct_off;
   } settings_t;
 
   typedef struct packed {
@@ -394,6 +395,18 @@
     return best;
   endfunction
 
+  // Choose the mode, the lower code on a tie. Direct mode needs an available pair and DIRECT_OFF clear.
+  function automatic int decide(result_t r, bit direct_off);
+    int mode;
+    int least;
+    mode = MODE_FORWARD;
+    least = r.fwd_cost;
+    if (r.bwd_cost < least) begin mode = MODE_BACKWARD; least = r.bwd_cost; end
+    if (r.interp_cost < least) begin mode = MODE_INTERPOLATED; least = r.interp_cost; end
+    if (!direct_off && !r.direct_unavailable && r.direct_cost < least) mode = MODE_DIRECT;
+    return mode;
+  endfunction
+
   // Score one MB
   function automatic result_t score_mb(const ref window_t fwd_window, const ref window_t bwd_window, input block_t source,
                                        input descriptor_t d, input settings_t settings);
@@ -408,7 +421,6 @@
     block_t bwd_direct;
     int ix;
     int iy;
-    int least;
 
     r = '0;
 
@@ -441,12 +453,7 @@
       r.direct_cost = satd(source, mean);
     end
 
-    // Lower mode code wins a tie; an unavailable pair is never chosen
-    r.mode = MODE_FORWARD;
-    least = r.fwd_cost;
-    if (r.bwd_cost < least) begin r.mode = MODE_BACKWARD; least = r.bwd_cost; end
-    if (r.interp_cost < least) begin r.mode = MODE_INTERPOLATED; least = r.interp_cost; end
-    if (!r.direct_unavailable && r.direct_cost < least) begin r.mode = MODE_DIRECT; least = r.direct_cost; end
+    r.mode = decide(r, settings.direct_off);
     return r;
   endfunction
 
