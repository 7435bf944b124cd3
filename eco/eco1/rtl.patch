diff -ru a/rtl/cliffside.sv b/rtl/cliffside.sv
--- a/rtl/cliffside.sv
+++ b/rtl/cliffside.sv
@@ -100,6 +100,7 @@
   logic bin_overflow_set;
   logic shot_accepted;
   logic shot_emitted;
+  logic shot_unconverged;
   logic [3:0] terms_granted;
   logic shot_emitted_buffer;
 
@@ -150,6 +151,7 @@
     .bin_overflow_set(bin_overflow_set),
     .shot_accepted(shot_accepted),
     .shot_emitted(shot_emitted),
+    .shot_unconverged(shot_unconverged),
     .terms_granted(terms_granted)
   );
 
@@ -683,12 +685,14 @@
     .busy(unit_busy[5])
   );
 
-  // the counter takes the output transfer a cycle late, so that the port's input delay ends at a register
+  // the counters take the output transfer a cycle late, so that the port's input delay ends at a register
   always_ff @(posedge gclk) begin
     if (!core_rst_n) begin
       shot_emitted <= 1'b0;
+      shot_unconverged <= 1'b0;
     end else begin
       shot_emitted <= shot_out_valid && shot_out_ready;
+      shot_unconverged <= shot_out_valid && shot_out_ready && !shot_out_data[97];
     end
   end
 
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -27,6 +27,7 @@
   input  logic bin_overflow_set,
   input  logic shot_accepted,
   input  logic shot_emitted,
+  input  logic shot_unconverged,
   input  logic [3:0] terms_granted
 );
 
@@ -37,9 +38,11 @@
   localparam logic [15:0] ADDRESS_SHOTS_OUT = 16'h0004;
   localparam logic [15:0] ADDRESS_TERMS = 16'h0005;
   localparam logic [15:0] ADDRESS_ID = 16'h0006;
+  localparam logic [15:0] ADDRESS_UNCONVERGED = 16'h0007;
   localparam logic [7:0] PAGE_KERNEL = 8'h10;
   localparam logic [11:0] PAGE_CURVE = 12'h200;
-  localparam logic [31:0] IDENTITY = 32'h4843_0000 + 32'(LANES);
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] IDENTITY = 32'h4843_0000 + {20'd0, REVISION, 8'd0} + 32'(LANES);
 
   logic select_kernel;
   logic select_curve;
@@ -51,9 +54,11 @@
   logic refused;
   logic bin_overflow;
   logic table_error;
+  logic unconverged;
   logic [31:0] shots_in;
   logic [31:0] shots_out;
   logic [31:0] terms;
+  logic [31:0] unconverged_count;
   logic [31:0] register_data;
 
   // decode
@@ -127,6 +132,7 @@
     if (!rst_n) begin
       bin_overflow <= 1'b0;
       table_error <= 1'b0;
+      unconverged <= 1'b0;
     end else begin
       if (bin_overflow_set) begin
         bin_overflow <= 1'b1;
@@ -138,6 +144,11 @@
       end else if (finish && access_write && access_addr == ADDRESS_STATUS && access_wdata[2]) begin
         table_error <= 1'b0;
       end
+      if (shot_unconverged) begin
+        unconverged <= 1'b1;
+      end else if (finish && access_write && access_addr == ADDRESS_STATUS && access_wdata[4]) begin
+        unconverged <= 1'b0;
+      end
     end
   end
 
@@ -147,10 +158,12 @@
       shots_in <= 32'd0;
       shots_out <= 32'd0;
       terms <= 32'd0;
+      unconverged_count <= 32'd0;
     end else begin
       shots_in <= shots_in + 32'(shot_accepted);
       shots_out <= shots_out + 32'(shot_emitted);
       terms <= terms + 32'(terms_granted);
+      unconverged_count <= unconverged_count + 32'(shot_unconverged);
     end
   end
 
@@ -159,12 +172,13 @@
     register_data = 32'd0;
     case (access_addr)
       ADDRESS_CTRL: register_data = {30'd0, ctrl_stop, ctrl_enable};
-      ADDRESS_STATUS: register_data = {28'd0, stripe_open, table_error, bin_overflow, engine_idle};
+      ADDRESS_STATUS: register_data = {27'd0, unconverged, stripe_open, table_error, bin_overflow, engine_idle};
       ADDRESS_TOLERANCE: register_data = {20'd0, tolerance};
       ADDRESS_SHOTS_IN: register_data = shots_in;
       ADDRESS_SHOTS_OUT: register_data = shots_out;
       ADDRESS_TERMS: register_data = terms;
       ADDRESS_ID: register_data = IDENTITY;
+      ADDRESS_UNCONVERGED: register_data = unconverged_count;
       default: register_data = 32'd0;
     endcase
   end
