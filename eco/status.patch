diff -ruN a/rtl/tdc_evb.sv b/rtl/tdc_evb.sv
--- a/rtl/tdc_evb.sv
+++ b/rtl/tdc_evb.sv
@@ -84,6 +84,7 @@
   logic        trigger_lost;
   logic        event_sent;
   logic        reserved_seen;
+  logic        event_pending;
 
   tdc_reg_port u_reg_port (
     .clk         (clk_reg),
@@ -120,6 +121,7 @@
     .trigger_lost     (trigger_lost),
     .event_sent       (event_sent),
     .reserved_seen    (reserved_seen),
+    .event_pending    (event_pending),
     .trigger_enable   (trigger_enable),
     .max_width        (max_width),
     .latency          (latency),
@@ -199,7 +201,8 @@
     .trigger_seen     (trigger_seen),
     .trigger_lost     (trigger_lost),
     .event_sent       (event_sent),
-    .reserved_seen    (reserved_seen)
+    .reserved_seen    (reserved_seen),
+    .event_pending    (event_pending)
   );
 
   // Scan chains are stitched after placement
diff -ruN a/rtl/tdc_matcher.sv b/rtl/tdc_matcher.sv
--- a/rtl/tdc_matcher.sv
+++ b/rtl/tdc_matcher.sv
@@ -29,7 +29,8 @@
   output logic         trigger_seen,
   output logic         trigger_lost,
   output logic         event_sent,
-  output logic         reserved_seen
+  output logic         reserved_seen,
+  output logic         event_pending
 );
 
   // Time base and commands
@@ -93,6 +94,7 @@
   trigger_t    head;
   logic        fifo_floor_valid;
   logic [19:0] fifo_floor;
+  logic        fifo_occupied;
 
   tdc_trigger_fifo u_trigger_fifo (
     .clk             (clk),
@@ -109,6 +111,7 @@
     .drop_in         (drop_stage),
     .drop_arrive     (drop_arrive),
     .lost_seen       (trigger_lost),
+    .occupied        (fifo_occupied),
     .take_ready      (!scan_valid || handoff),
     .head_leave      (head_leave),
     .head            (head),
@@ -126,6 +129,7 @@
   logic     fill_set;
   logic     packer_ready;
   logic     handoff;
+  logic     packer_pending;
   logic [3:0] lanes_done;
   logic [3:0] job_done;
 
@@ -246,7 +250,8 @@
     .out_valid     (out_valid),
     .out_data      (out_data),
     .out_ready     (out_ready),
-    .event_sent    (event_sent)
+    .event_sent    (event_sent),
+    .words_pending (packer_pending)
   );
 
   // Keep the floor at the oldest trigger not yet sent
@@ -266,4 +271,36 @@
     end
   end
 
+  // Event pending (STATUS bit 0)
+  // From the cycle in which a trigger is pushed into the trigger FIFO up to and including the cycle in which its
+  // trailer is transferred: the push itself (trigger_seen, lost at a full FIFO only when the FIFO holds entries),
+  // an entry in the FIFO, the trigger being scanned, the packer's event and its words up to their transfer.
+  // The lane scanners' channel contexts and background passes are not part of it.
+  assign event_pending = trigger_seen || fifo_occupied || scan_valid || packer_pending;
+
+  // Checks
+  // A shadow count of pushes into the trigger FIFO less trailer transfers at the port, against the bit in every
+  // cycle: pending while the count is not zero or a push happens in this cycle.
+  logic       check_push;
+  logic       check_transfer;
+  logic [4:0] check_count;
+
+  assign check_push     = trigger_seen && !trigger_lost;
+  assign check_transfer = out_valid && out_ready && out_data[31:30] == TAG_TRAILER;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_count <= '0;
+    end else begin
+      check_count <= check_count + 5'(check_push) - 5'(check_transfer);
+    end
+  end
+
+  property pending_matches_count;
+    @(posedge clk) disable iff (!rst_n)
+    event_pending == (check_count != 5'd0 || check_push);
+  endproperty
+
+  assert property (pending_matches_count);
+
 endmodule
diff -ruN a/rtl/tdc_packer.sv b/rtl/tdc_packer.sv
--- a/rtl/tdc_packer.sv
+++ b/rtl/tdc_packer.sv
@@ -27,7 +27,8 @@
   output logic         out_valid,
   output logic [31:0]  out_data,
   input  logic         out_ready,
-  output logic         event_sent
+  output logic         event_sent,
+  output logic         words_pending
 );
 
   localparam int CAPACITY = OUTPUT_DEPTH;
@@ -413,6 +414,11 @@
     end
   end
 
+  // An event in progress, or words not yet transferred
+  // reserve counts every word from its issue or push until its transfer, out_valid's word included, so the
+  // output port's own net carries no new load.
+  assign words_pending = busy || reserve != 3'd0;
+
   // Count trailers at the port
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/tdc_pkg.sv b/rtl/tdc_pkg.sv
--- a/rtl/tdc_pkg.sv
+++ b/rtl/tdc_pkg.sv
@@ -17,9 +17,10 @@
   localparam logic [7:0] ADDR_TRIGGERS_LOST    = 8'h11;
   localparam logic [7:0] ADDR_EVENTS           = 8'h12;
   localparam logic [7:0] ADDR_CMD_RESERVED     = 8'h13;
+  localparam logic [7:0] ADDR_STATUS           = 8'h14;
 
   // Register reset values
-  localparam logic [31:0] ID_VALUE        = 32'h7DC0_0001;
+  localparam logic [31:0] ID_VALUE        = 32'h7DC0_0002;
   localparam logic [11:0] MAX_WIDTH_RESET = 12'd1024;
   localparam logic [16:0] LATENCY_RESET   = 17'd4096;
   localparam logic [12:0] WIDTH_RESET     = 13'd2048;
diff -ruN a/rtl/tdc_reg_file.sv b/rtl/tdc_reg_file.sv
--- a/rtl/tdc_reg_file.sv
+++ b/rtl/tdc_reg_file.sv
@@ -19,6 +19,7 @@
   input  logic        trigger_lost,
   input  logic        event_sent,
   input  logic        reserved_seen,
+  input  logic        event_pending,
   output logic        trigger_enable,
   output logic [11:0] max_width,
   output logic [16:0] latency,
@@ -195,6 +196,7 @@
       ADDR_TRIGGERS_LOST:    read_value = counter[9];
       ADDR_EVENTS:           read_value = counter[10];
       ADDR_CMD_RESERVED:     read_value = counter[11];
+      ADDR_STATUS:           read_value = {31'd0, event_pending};
       default:               read_value = '0;
     endcase
   end
diff -ruN a/rtl/tdc_trigger_fifo.sv b/rtl/tdc_trigger_fifo.sv
--- a/rtl/tdc_trigger_fifo.sv
+++ b/rtl/tdc_trigger_fifo.sv
@@ -17,6 +17,7 @@
   input  logic        drop_in,
   output logic        drop_arrive,
   output logic        lost_seen,
+  output logic        occupied,
   input  logic        take_ready,
   output logic        head_leave,
   output trigger_t    head,
@@ -93,6 +94,7 @@
   assign full      = count == 4'(DEPTH);
   assign push      = push_valid && !full;
   assign lost_seen = push_valid && full;
+  assign occupied  = count != 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
