diff -ru a/rtl/abakan_fme.v b/rtl/abakan_fme.v
--- a/rtl/abakan_fme.v
+++ b/rtl/abakan_fme.v
@@ -146,11 +146,13 @@
   wire [9:0] request_address;
   wire request_write;
   wire [8:0] request_data;
+  wire request_direct_off;
   wire acknowledge;
-  wire [15:0] response_data;
+  wire [16:0] response_data;
   wire response_error;
   wire core_running;
   wire [8:0] fraction;
+  wire direct_off;
   wire [7:0] lambda;
   wire rounding;
   wire [7:0] mb_per_row;
@@ -172,6 +174,7 @@
     .apb_pwrite(apb_pwrite),
     .apb_paddr(apb_paddr[11:2]),
     .apb_pwdata(apb_pwdata[8:0]),
+    .apb_direct_off(apb_pwdata[16]),
     .apb_prdata(apb_prdata),
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
@@ -179,6 +182,7 @@
     .request_address(request_address),
     .request_write(request_write),
     .request_data(request_data),
+    .request_direct_off(request_direct_off),
     .acknowledge(acknowledge),
     .response_data(response_data),
     .response_error(response_error),
@@ -193,11 +197,13 @@
     .request_address(request_address),
     .request_write(request_write),
     .request_data(request_data),
+    .request_direct_off(request_direct_off),
     .acknowledge(acknowledge),
     .response_data(response_data),
     .response_error(response_error),
     .core_running(core_running),
     .fraction(fraction),
+    .direct_off(direct_off),
     .lambda(lambda),
     .rounding(rounding),
     .mb_per_row(mb_per_row),
@@ -362,6 +368,7 @@
     .mb_start(mb_start),
     .mb_first(mb_first),
     .fraction(fraction),
+    .direct_off(direct_off),
     .lambda(lambda),
     .prepared(prepared),
     .issue(issue),
diff -ru a/rtl/fme_apb.v b/rtl/fme_apb.v
--- a/rtl/fme_apb.v
+++ b/rtl/fme_apb.v
@@ -7,6 +7,7 @@
   input apb_pwrite,
   input [11:2] apb_paddr,
   input [8:0] apb_pwdata,
+  input apb_direct_off,
   output [31:0] apb_prdata,
   output apb_pready,
   output apb_pslverr,
@@ -14,8 +15,9 @@
   output [9:0] request_address,
   output request_write,
   output [8:0] request_data,
+  output request_direct_off,
   input acknowledge,
-  input [15:0] response_data,
+  input [16:0] response_data,
   input response_error,
   input core_running
 );
@@ -29,11 +31,12 @@
   reg request_reg;
   reg ready_reg;
   reg error_reg;
-  reg [15:0] read_reg;
+  reg [16:0] read_reg;
   reg [1:0] settle;
   reg [9:0] address_hold;
   reg write_hold;
   reg [8:0] data_hold;
+  reg direct_off_hold;
 
   wire acknowledge_seen;
   wire core_seen;
@@ -87,6 +90,7 @@
       address_hold <= apb_paddr;
       write_hold <= apb_pwrite;
       data_hold <= apb_pwdata;
+      direct_off_hold <= apb_direct_off;
     end
   end
 
@@ -98,7 +102,7 @@
       request_reg <= 1'b0;
       ready_reg <= 1'b0;
       error_reg <= 1'b0;
-      read_reg <= 16'd0;
+      read_reg <= 17'd0;
     end else begin
       case (state)
         IDLE: begin
@@ -125,7 +129,7 @@
           if (acknowledge_seen) begin
             request_reg <= 1'b0;
             error_reg <= access_phase & response_error;
-            read_reg <= access_phase ? response_data : 16'd0;
+            read_reg <= access_phase ? response_data : 17'd0;
             ready_reg <= access_phase;
             state <= access_phase ? DONE : IDLE;
           end else if (core_down) begin
@@ -138,19 +142,20 @@
         default: begin
           ready_reg <= 1'b0;
           error_reg <= 1'b0;
-          read_reg <= 16'd0;
+          read_reg <= 17'd0;
           state <= IDLE;
         end
       endcase
     end
   end
 
-  assign apb_prdata = {16'd0, read_reg};
+  assign apb_prdata = {15'd0, read_reg};
   assign apb_pready = ready_reg;
   assign apb_pslverr = error_reg;
   assign request = request_reg;
   assign request_address = address_hold;
   assign request_write = write_hold;
   assign request_data = data_hold;
+  assign request_direct_off = direct_off_hold;
 
 endmodule
diff -ru a/rtl/fme_candidate.v b/rtl/fme_candidate.v
--- a/rtl/fme_candidate.v
+++ b/rtl/fme_candidate.v
@@ -13,6 +13,7 @@
   input mb_start,
   input mb_first,
   input [8:0] fraction,
+  input direct_off,
   input [7:0] lambda,
   output reg prepared,
 
@@ -207,6 +208,7 @@
   reg [11:0] pred_bwd_x;
   reg [11:0] pred_bwd_y;
   reg [8:0] mb_fraction;
+  reg mb_direct_off;
   reg [7:0] mb_lambda;
   reg mb_row_start;
 
@@ -232,6 +234,7 @@
       pred_bwd_x <= 12'd0;
       pred_bwd_y <= 12'd0;
       mb_fraction <= 9'd0;
+      mb_direct_off <= 1'b0;
       mb_lambda <= 8'd0;
       mb_row_start <= 1'b0;
     end else begin
@@ -248,6 +251,7 @@
       pred_bwd_x <= held_beat_1[35:24];
       pred_bwd_y <= held_beat_1[47:36];
       mb_fraction <= fraction;
+      mb_direct_off <= direct_off;
       mb_lambda <= lambda;
       mb_row_start <= mb_first;
     end
@@ -758,6 +762,7 @@
   reg [18:0] finish_bwd_cost;
   reg [18:0] finish_direct_cost;
   reg finish_direct_available;
+  reg finish_direct_off;
   reg finish_fwd_clamped;
   reg finish_bwd_clamped;
   reg finish_row_start;
@@ -783,6 +788,7 @@
       finish_bwd_cost <= 19'd0;
       finish_direct_cost <= 19'd0;
       finish_direct_available <= 1'b0;
+      finish_direct_off <= 1'b0;
       finish_fwd_clamped <= 1'b0;
       finish_bwd_clamped <= 1'b0;
       finish_row_start <= 1'b0;
@@ -799,6 +805,7 @@
       finish_bwd_cost <= best_bwd_cost;
       finish_direct_cost <= direct_available ? direct_cost : COST_UNAVAILABLE;
       finish_direct_available <= direct_available;
+      finish_direct_off <= mb_direct_off;
       finish_fwd_clamped <= fwd_clamped;
       finish_bwd_clamped <= bwd_clamped;
       finish_row_start <= mb_row_start;
@@ -848,10 +855,10 @@
     end else begin
       fwd_le_bwd <= (finish_fwd_cost <= finish_bwd_cost);
       fwd_le_interp <= (finish_fwd_cost <= cost_0);
-      fwd_le_direct <= (finish_fwd_cost <= finish_direct_cost);
+      fwd_le_direct <= (finish_fwd_cost <= finish_direct_cost) | finish_direct_off;
       bwd_le_interp <= (finish_bwd_cost <= cost_0);
-      bwd_le_direct <= (finish_bwd_cost <= finish_direct_cost);
-      interp_le_direct <= (cost_0 <= finish_direct_cost);
+      bwd_le_direct <= (finish_bwd_cost <= finish_direct_cost) | finish_direct_off;
+      interp_le_direct <= (cost_0 <= finish_direct_cost) | finish_direct_off;
       interp_saturated <= saturate(cost_0);
     end
   end
diff -ru a/rtl/fme_registers.v b/rtl/fme_registers.v
--- a/rtl/fme_registers.v
+++ b/rtl/fme_registers.v
@@ -7,11 +7,13 @@
   input [9:0] request_address,
   input request_write,
   input [8:0] request_data,
+  input request_direct_off,
   output acknowledge,
-  output [15:0] response_data,
+  output [16:0] response_data,
   output response_error,
   output core_running,
   output [8:0] fraction,
+  output direct_off,
   output [7:0] lambda,
   output rounding,
   output [7:0] mb_per_row,
@@ -41,6 +43,7 @@
   reg armed;
   reg acknowledge_reg;
   reg [8:0] fraction_reg;
+  reg direct_off_reg;
   reg [7:0] lambda_reg;
   reg rounding_reg;
   reg [7:0] mb_per_row_reg;
@@ -48,8 +51,8 @@
   reg [15:0] clamp_count;
   reg [15:0] mb_count;
   reg [15:0] row_errors;
-  reg [15:0] read_value;
-  reg [15:0] response_data_reg;
+  reg [16:0] read_value;
+  reg [16:0] response_data_reg;
   reg response_error_reg;
 
   wire request_seen;
@@ -106,12 +109,14 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fraction_reg <= 9'd128;
+      direct_off_reg <= 1'b0;
       lambda_reg <= 8'd16;
       rounding_reg <= 1'b0;
       mb_per_row_reg <= 8'd120;
     end else if (write_access) begin
       if (request_address == FRACTION) begin
         fraction_reg <= request_data[8:0];
+        direct_off_reg <= request_direct_off;
       end
       if (request_address == LAMBDA) begin
         lambda_reg <= request_data[7:0];
@@ -167,17 +172,17 @@
 
   always @(*) begin
     case (request_address)
-      FRACTION: read_value = {7'd0, fraction_reg};
-      LAMBDA: read_value = {8'd0, lambda_reg};
-      ROUNDING: read_value = {15'd0, rounding_reg};
-      MB_PER_ROW: read_value = {8'd0, mb_per_row_reg};
-      STATUS: read_value = {status_mb_index, status_phase, 2'b00, status_row_load, status_mb_active};
-      DIRECT_ERRORS: read_value = direct_errors;
-      CLAMP_COUNT: read_value = clamp_count;
-      MB_COUNT: read_value = mb_count;
-      ROW_ERRORS: read_value = row_errors;
-      TURNAROUND: read_value = {8'd0, turnaround_cycles};
-      default: read_value = 16'd0;
+      FRACTION: read_value = {direct_off_reg, 7'd0, fraction_reg};
+      LAMBDA: read_value = {9'd0, lambda_reg};
+      ROUNDING: read_value = {16'd0, rounding_reg};
+      MB_PER_ROW: read_value = {9'd0, mb_per_row_reg};
+      STATUS: read_value = {1'b0, status_mb_index, status_phase, 2'b00, status_row_load, status_mb_active};
+      DIRECT_ERRORS: read_value = {1'b0, direct_errors};
+      CLAMP_COUNT: read_value = {1'b0, clamp_count};
+      MB_COUNT: read_value = {1'b0, mb_count};
+      ROW_ERRORS: read_value = {1'b0, row_errors};
+      TURNAROUND: read_value = {9'd0, turnaround_cycles};
+      default: read_value = 17'd0;
     endcase
   end
 
@@ -191,7 +196,7 @@
   );
 
   always @(posedge response_clk) begin
-    response_data_reg <= request_write ? 16'd0 : read_value;
+    response_data_reg <= request_write ? 17'd0 : read_value;
     response_error_reg <= ~mapped;
   end
 
@@ -200,6 +205,7 @@
   assign response_error = response_error_reg;
   assign core_running = running;
   assign fraction = fraction_reg;
+  assign direct_off = direct_off_reg;
   assign lambda = lambda_reg;
   assign rounding = rounding_reg;
   assign mb_per_row = mb_per_row_reg;
