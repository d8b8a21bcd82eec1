diff -ruN a/model/tdc_evb_model.sv b/model/tdc_evb_model.sv
--- a/model/tdc_evb_model.sv
+++ b/model/tdc_evb_model.sv
@@ -9,6 +9,7 @@
 // A hit whose ring may or may not have had room is optional in its event, and a trigger that may or may not have
 // found the trigger FIFO full is resolved from the event IDs that leave the block. A counter read is checked against
 // the counts that had certainly happened when the access started and could have happened when it was acknowledged.
+// STATUS is checked the same way against the events that can have been pending in some cycle of the access.
 // The cuts of an event by a time reset or by aging are checked by rule in the bench, from the cycles returned here.
 // A case that these ranges cannot decide, such as a leading edge that could be swept before its trailing edge, is a
 // fault of the traffic and is reported in errors.
@@ -36,6 +37,13 @@
   localparam int LANE_DELAY = 5;
   localparam int DROP_STAGES = 2;
 
+  // A trigger sampled in cycle c is pushed into the trigger FIFO in cycle c + PUSH_DELAY. TRIGGERS and
+  // TRIGGERS_LOST show it COUNT_DELAY cycles after that push, and EVENTS shows a trailer EVENTS_DELAY cycles
+  // after its transfer, since the increments are registered before the counters.
+  localparam int PUSH_DELAY = 2;
+  localparam int COUNT_DELAY = 2;
+  localparam int EVENTS_DELAY = 3;
+
   // Counter indices
   localparam int CNT_EDGE_DROPS = 0;
   localparam int CNT_HIT_DROPS = 4;
@@ -59,7 +67,8 @@
   localparam int REG_TRIGGERS_LOST = 8'h11;
   localparam int REG_EVENTS = 8'h12;
   localparam int REG_CMD_RESERVED = 8'h13;
-  localparam int ID_VALUE = 32'h7DC0_0001;
+  localparam int REG_STATUS = 8'h14;
+  localparam int ID_VALUE = 32'h7DC0_0002;
 
   // An epoch is a stretch of the time base between resets. A core reset opens an invalid one.
   typedef struct {
@@ -178,6 +187,7 @@
     bit in_reset;
     longint current_cycle;
     longint pending_reset_cycle;
+    longint core_reset_cycles[$];
     string errors[$];
 
     // Threshold history, indexed by cycle
@@ -283,6 +293,7 @@
     function void core_reset(longint cycle);
       config_t c;
       epoch_t e;
+      core_reset_cycles.push_back(cycle);
       while (epochs.size() > 0 && epochs[epochs.size() - 1].start_cycle > cycle)
         void'(epochs.pop_back());
       e.start_cycle = cycle;
@@ -408,6 +419,8 @@
             return 1;
         return 0;
       end
+      if (address == REG_STATUS)
+        return check_status(value, start, finish, expected);
       if (address >= REG_EDGE_DROPS && address < REG_EDGE_DROPS + 4)
         counter = CNT_EDGE_DROPS + address - REG_EDGE_DROPS;
       else if (address >= REG_HIT_DROPS && address < REG_HIT_DROPS + 4)
@@ -429,6 +442,61 @@
       return value >= lo && value <= hi;
     endfunction
 
+    // Events pending in a cycle, counted from the accepted triggers and the transferred trailers
+    // An event is pending from its trigger's push into the trigger FIFO up to and including the cycle in which its
+    // trailer is transferred, or until a core reset. A trigger of unsure fate counts only in the upper bound.
+    function void pending_range(longint cycle, output int lo, output int hi);
+      lo = 0;
+      hi = 0;
+      for (int j = 0; j < triggers.size(); j++) begin
+        if (triggers[j].command_cycle + PUSH_DELAY > cycle)
+          break;
+        if (triggers[j].fate == FATE_DROPPED || triggers[j].trailer_cycle < cycle)
+          continue;
+        if (core_reset_between(triggers[j].command_cycle, cycle))
+          continue;
+        hi++;
+        if (triggers[j].fate == FATE_ACCEPTED)
+          lo++;
+      end
+    endfunction
+
+    function bit core_reset_between(longint after, longint last);
+      foreach (core_reset_cycles[k])
+        if (core_reset_cycles[k] > after && core_reset_cycles[k] <= last)
+          return 1;
+      return 0;
+    endfunction
+
+    // A read of 1 needs a cycle of the access in which an event can be pending, and a read of 0 one in which none
+    // can be. Bits 31:1 read 0.
+    function bit check_status(bit [31:0] value, longint start, longint finish, output string expected);
+      bit one_possible;
+      bit zero_possible;
+      int lo;
+      int hi;
+      one_possible = 0;
+      zero_possible = 0;
+      for (longint x = start; x <= finish; x++) begin
+        pending_range(x, lo, hi);
+        if (hi > 0)
+          one_possible = 1;
+        if (lo == 0)
+          zero_possible = 1;
+      end
+      if (one_possible && zero_possible)
+        expected = "0 or 1";
+      else if (one_possible)
+        expected = "1";
+      else
+        expected = "0";
+      if (value == 1)
+        return one_possible;
+      if (value == 0)
+        return zero_possible;
+      return 0;
+    endfunction
+
     // Commands, sampled at the end of cycle `cycle`
 
     function void command(longint cycle, int code);
@@ -505,7 +573,7 @@
       t.trailer_cycle = NEVER;
       t.reset_cycle = NEVER;
       t.lost_increment = -1;
-      void'(add_increment(CNT_TRIGGERS, x, x + 1, 1));
+      void'(add_increment(CNT_TRIGGERS, cycle + PUSH_DELAY + COUNT_DELAY, cycle + PUSH_DELAY + COUNT_DELAY, 1));
 
       // Bound the trigger FIFO's fill. A trigger that cannot have started is still queued, and at most three
       // triggers are outside the FIFO before their headers leave.
@@ -532,10 +600,11 @@
         t.fate = FATE_ACCEPTED;
       end else if (low >= 8) begin
         t.fate = FATE_DROPPED;
-        t.lost_increment = add_increment(CNT_TRIGGERS_LOST, x, x + 1, 1);
+        t.lost_increment = add_increment(CNT_TRIGGERS_LOST, cycle + PUSH_DELAY + COUNT_DELAY,
+                                         cycle + PUSH_DELAY + COUNT_DELAY, 1);
       end else begin
         t.fate = FATE_UNSURE;
-        t.lost_increment = add_increment(CNT_TRIGGERS_LOST, x, NEVER, 0);
+        t.lost_increment = add_increment(CNT_TRIGGERS_LOST, cycle + PUSH_DELAY + COUNT_DELAY, NEVER, 0);
         unsure_triggers++;
       end
       triggers.push_back(t);
@@ -551,7 +620,8 @@
       end else begin
         triggers[j].fate = FATE_DROPPED;
         increments[CNT_TRIGGERS_LOST][triggers[j].lost_increment].certain = 1;
-        increments[CNT_TRIGGERS_LOST][triggers[j].lost_increment].hi = triggers[j].command_cycle + 2;
+        increments[CNT_TRIGGERS_LOST][triggers[j].lost_increment].hi = triggers[j].command_cycle + PUSH_DELAY +
+                                                                       COUNT_DELAY;
       end
     endfunction
 
@@ -581,7 +651,7 @@
 
     function void trailer_seen(int j, longint cycle);
       triggers[j].trailer_cycle = cycle;
-      void'(add_increment(CNT_EVENTS, cycle, cycle + 2, 1));
+      void'(add_increment(CNT_EVENTS, cycle + EVENTS_DELAY, cycle + EVENTS_DELAY, 1));
       while (first_open < triggers.size() &&
              (triggers[first_open].fate == FATE_DROPPED || triggers[first_open].trailer_cycle < cycle - 8))
         first_open++;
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
diff -ruN a/tb/tdc_evb_tb.sv b/tb/tdc_evb_tb.sv
--- a/tb/tdc_evb_tb.sv
+++ b/tb/tdc_evb_tb.sv
@@ -220,6 +220,7 @@
   // Output side
   int ready_mode = 0;
   int headers_taken = 0;
+  longint trailer_release = 0;
   int ready_percent = 0;
   bit previous_stalled = 0;
   bit [31:0] previous_data = 0;
@@ -251,6 +252,9 @@
   read_check_t read_checks[$];
   int read_checks_done = 0;
   int read_checks_dropped = 0;
+  int status_reads = 0;
+  int status_ones = 0;
+  int exact_reads = 0;
 
   // Scoreboard
   class seen_event;
@@ -506,6 +510,7 @@
       0: ready = 1;
       1: ready = chance(ready_percent);
       3: ready = out_valid && out_data[31:30] == 2'b10 && headers_taken > 0;
+      4: ready = (out_valid && out_data[31:30] != 2'b11) || cycle == trailer_release;
       default: ready = 0;
     endcase
     if (ready_mode == 3 && ready)
@@ -1070,6 +1075,10 @@
       read_check_t item;
       item = read_checks.pop_front();
       read_checks_done++;
+      if (item.address == REG_STATUS) begin
+        status_reads++;
+        status_ones += item.value == 1;
+      end
       if (!model.check_read(item.address, item.value, item.start, item.finish, expected))
         fail($sformatf("register 0x%02x read 0x%08x in cycles %0d to %0d, expected %s", item.address, item.value,
                        item.start, item.finish, expected));
@@ -1087,11 +1096,11 @@
   task automatic check_all_registers();
     string values;
     values = "";
-    for (int address = 0; address <= 8'h13; address++) begin
+    for (int address = 0; address <= REG_STATUS; address++) begin
       reg_read(8'(address));
       values = {values, $sformatf(" %0x", reg_last_read)};
     end
-    note($sformatf("registers 0x00 to 0x13 read%s", values));
+    note($sformatf("registers 0x00 to 0x14 read%s", values));
   endtask
 
   // Stop the traffic and let every event leave
@@ -1158,6 +1167,8 @@
     wait_cycles(RESOLVE_LAG + 16);
     note($sformatf("%0d register accesses, %0d reads checked against the model, %0d left unchecked", reg_accesses,
                    read_checks_done, read_checks_dropped));
+    note($sformatf("%0d STATUS reads checked, %0d of them 1, %0d reads checked in the cycle in which they executed",
+                   status_reads, status_ones, exact_reads));
     note($sformatf("words taken on the hit ports %0d %0d %0d %0d, largest gap between two events %0d cycles",
                    accepted_words[0], accepted_words[1], accepted_words[2], accepted_words[3],
                    max_gap_after_event));
@@ -1421,14 +1432,14 @@
       check_all_registers();
 
     note("registers: reserved addresses read 0 and ignore writes");
-    reserved = '{8'h14, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hC3, 8'hFF, 8'(random_range(8'h14, 8'hFF))};
+    reserved = '{8'h15, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hC3, 8'hFF, 8'(random_range(8'h15, 8'hFF))};
     foreach (reserved[i]) begin
       reg_write_value(8'(reserved[i]), random_next());
       reg_read(8'(reserved[i]));
     end
 
     note("registers: read-only registers ignore writes");
-    for (int address = 0; address <= 8'h13; address++)
+    for (int address = 0; address <= REG_STATUS; address++)
       if (address == REG_ID || address >= REG_NOW)
         reg_write_value(8'(address), random_next() | 32'h1);
     check_all_registers();
@@ -1492,6 +1503,243 @@
     reg_read(REG_NOW);
     reg_read(REG_TIME_RESET_VALUE);
     stop_traffic();
+
+    test_status_registers();
+  endtask
+
+  // Event pending (STATUS)
+  // A request rises at a falling edge of clk_reg and its access executes read_delay core cycles later. The delay
+  // is the same for every access while no reset intervenes, because the two clocks keep a fixed phase, so a read of
+  // NOW measures it. A read is then placed in a chosen cycle by placing a command or a trailer's transfer around it.
+  // The simulator of the sign-off bench copies a task into every place that calls it, so the reads below share
+  // few call sites.
+  localparam int AT_PUSH = 0;
+  localparam int AT_MARKED = 1;
+  localparam int AT_TRAILER = 2;
+  localparam int AT_CUT = 3;
+
+  typedef struct {
+    int mode;
+    bit [7:0] address;
+    int offset;
+    bit sweep;
+  } timed_read_t;
+
+  timed_read_t timed_reads[$];
+  int read_delay = -1;
+  int reg_period_cycles = 0;
+  longint timed_push = 0;
+  longint timed_start = 0;
+  longint timed_trailer = 0;
+
+  // Queue a read that executes offset cycles after a lone trigger's push (AT_PUSH, or AT_MARKED with a time reset
+  // in the next cycle), after its trailer's transfer (AT_TRAILER), or after the time reset that cuts the event
+  // being sent (AT_CUT). A sweep reads STATUS once more in every cycle around each change of its stage.
+  function automatic void queue_timed_read(int mode, bit [7:0] address, int offset, bit sweep = 0);
+    timed_read_t item;
+    item.mode = mode;
+    item.address = address;
+    item.offset = offset;
+    item.sweep = sweep;
+    timed_reads.push_back(item);
+  endfunction
+
+  // Wait for a falling edge of clk_reg and give the execute cycle of the first read that can start lead cycles
+  // from now, with the number of falling edges to its request
+  task automatic plan_read(int lead, output longint executed, output int edges);
+    @(negedge clk_reg);
+    edges = 1;
+    executed = cycle + reg_period_cycles + read_delay;
+    while (executed - lead < cycle + 1) begin
+      executed += reg_period_cycles;
+      edges++;
+    end
+  endtask
+
+  task automatic timed_read(timed_read_t item);
+    longint executed;
+    longint command;
+    int edges;
+    int j;
+    int waited;
+    j = model.triggers.size();
+    command = NEVER;
+    trailer_release = NEVER;
+
+    // Let the trailer wait at the port, or the cut event's header leave
+    if (item.mode == AT_TRAILER) begin
+      ready_mode = 4;
+      push_command(0, cycle + 2);
+    end
+    waited = 0;
+    while (waited < 3000 && ((item.mode == AT_TRAILER && !(out_valid && out_data[31:30] == 2'b11)) ||
+                             (item.mode == AT_CUT && current_event == null))) begin
+      @(negedge clk_core);
+      waited++;
+    end
+
+    // Place the command or the transfer, then read
+    plan_read(item.offset + PUSH_DELAY + 1, executed, edges);
+    case (item.mode)
+      AT_TRAILER: trailer_release = executed - item.offset;
+      AT_CUT: push_command(1, executed - item.offset - PUSH_DELAY);
+      default: begin
+        command = executed - item.offset - PUSH_DELAY;
+        push_command(0, command);
+        if (item.mode == AT_MARKED)
+          push_command(1, command + 1);
+      end
+    endcase
+    repeat (edges - 1) @(negedge clk_reg);
+    reg_access(0, item.address, 0, 0);
+    if (!reg_acknowledged || reg_start_cycle + read_delay != executed)
+      fail($sformatf("the read of 0x%02x planned for cycle %0d started in cycle %0d", item.address, executed,
+                     reg_start_cycle));
+    else
+      queue_read_check(item.address, reg_last_read, executed, executed);
+    exact_reads++;
+    wait_quiet(3000);
+    ready_mode = 0;
+
+    // Check that the command or the trailer came in the planned cycle
+    if (model.triggers.size() <= j) begin
+      fail($sformatf("no trigger was taken for the read planned for cycle %0d", executed));
+    end else if (command != NEVER && model.triggers[j].command_cycle != command) begin
+      fail($sformatf("the trigger planned for cycle %0d was taken in cycle %0d", command,
+                     model.triggers[j].command_cycle));
+    end else if (item.mode == AT_TRAILER && model.triggers[j].trailer_cycle != trailer_release) begin
+      fail($sformatf("the trailer planned for cycle %0d was taken in cycle %0d", trailer_release,
+                     model.triggers[j].trailer_cycle));
+    end else begin
+      timed_push = model.triggers[j].command_cycle + PUSH_DELAY;
+      timed_start = model.earliest_start(j);
+      timed_trailer = model.triggers[j].trailer_cycle;
+    end
+    if (item.address != REG_STATUS)
+      note($sformatf("status: register 0x%02x read %0d in cycle %0d, %0d cycles after the %s", item.address,
+                     reg_last_read, executed, item.offset, (item.mode == AT_TRAILER) ? "trailer" : "push"));
+    wait_checked(3000);
+  endtask
+
+  task automatic run_timed_reads();
+    timed_read_t item;
+    longint first;
+    longint last;
+    @(negedge clk_reg);
+    first = cycle;
+    @(negedge clk_reg);
+    reg_period_cycles = int'(cycle - first);
+    reg_read(REG_NOW);
+    read_delay = -1;
+    for (longint x = reg_start_cycle; x <= reg_ack_cycle; x++)
+      if (model.now_at(x) == reg_last_read)
+        read_delay = int'(x - reg_start_cycle);
+    note($sformatf("status: an access executes %0d core cycles after its request, clk_reg edges are %0d apart",
+                   read_delay, reg_period_cycles));
+    if (read_delay < 0) begin
+      fail($sformatf("NOW read 0x%05x, which no cycle of its access had", reg_last_read));
+      timed_reads.delete();
+    end
+
+    while (timed_reads.size() > 0) begin
+      item = timed_reads.pop_front();
+      timed_read(item);
+      if (item.sweep) begin
+        note($sformatf("status: start condition %0d and trailer %0d cycles after the push, STATUS read in each cycle around them",
+                       timed_start - timed_push, timed_trailer - timed_push));
+        for (longint offset = -1; offset <= timed_trailer - timed_push + 1; offset++)
+          if (offset <= 1 || offset >= timed_start - timed_push - 2 || item.mode == AT_MARKED)
+            queue_timed_read(item.mode, REG_STATUS, int'(offset));
+      end
+    end
+  endtask
+
+  // Read up to eight registers, the first in the lowest byte
+  task automatic read_registers(int count, bit [63:0] addresses);
+    for (int k = 0; k < count; k++)
+      reg_read(addresses[8 * k +: 8]);
+  endtask
+
+  // The directed cases of the registers run
+  task automatic test_status_registers();
+    note("status: STATUS with out_ready held low after a trigger, then after the last trailer");
+    stop_traffic();
+    wait_quiet(4000);
+    ready_mode = 2;
+    push_command(0, cycle + 2);
+    wait_cycles(150);
+    read_registers(2, {8'(REG_EVENTS), 8'(REG_STATUS)});
+    ready_mode = 0;
+    wait_quiet(4000);
+    read_registers(2, {8'(REG_ID), 8'(REG_STATUS)});
+
+    // STATUS around a push and a trailer, the counters one cycle either side of their delay, and a scan over
+    // empty rings
+    note("status: reads in chosen cycles around a push and a trailer, and through a scan over empty rings");
+    flush_rings();
+    for (int offset = -1; offset <= 0; offset++) begin
+      queue_timed_read(AT_PUSH, REG_STATUS, offset);
+      queue_timed_read(AT_TRAILER, REG_STATUS, offset + 1);
+      queue_timed_read(AT_PUSH, REG_TRIGGERS, COUNT_DELAY + offset);
+      queue_timed_read(AT_TRAILER, REG_EVENTS, EVENTS_DELAY + offset);
+    end
+    queue_timed_read(AT_PUSH, REG_STATUS, 0, 1);
+    run_timed_reads();
+
+    // The lanes' background passes run while no trigger is scanned, and the bit must not follow them. Triggers
+    // in every cycle of the last reads are ignored and must not set it either.
+    note("status: TRIGGER_ENABLE at 0 while the events drain and every port offers a word each cycle (G2)");
+    traffic(100, 300, 1000, 0, 0);
+    wait_cycles(40);
+    ready_mode = 2;
+    for (int k = 0; k < 4; k++)
+      push_command(0, cycle + 2 + 40 * k);
+    wait_cycles(200);
+    reg_write_value(REG_CONTROL, 0);
+    reg_read(REG_STATUS);
+    ready_mode = 0;
+    wait_quiet(4000);
+    for (int k = 0; k < 300; k++)
+      push_command(0, cycle + 2 + k);
+    read_registers(5, {8'(REG_TRIGGERS), {4{8'(REG_STATUS)}}});
+    reg_write_value(REG_CONTROL, 1);
+    stop_traffic();
+    wait_quiet(4000);
+  endtask
+
+  // The directed cases of the time reset run
+  // A lone event is cut by a time reset while its hits leave with out_ready high. The cut takes the words in flight
+  // and the output register empties, so in the next cycle the packer holds no word and only its busy flag is left
+  // until the trailer is pushed.
+  task automatic test_status_time_reset();
+    longint start;
+    note("status: events whose windows a time reset discards stay pending until their trailers leave");
+    wait_quiet(4000);
+    ready_mode = 2;
+    push_command(0, cycle + 2);
+    push_command(0, cycle + 12);
+    push_command(1, cycle + 40);
+    wait_cycles(60);
+    reg_read(REG_STATUS);
+    ready_mode = 0;
+    wait_quiet(4000);
+    reg_read(REG_STATUS);
+
+    note("status: a lone event cut by a time reset while its hits leave, and a trigger marked TIME_RESET");
+    flush_rings();
+    start = cycle + 20;
+    for (int p = 0; p < 4; p++)
+      for (int j = 0; j < 6; j++)
+        for (int k = 0; k < 4; k++) begin
+          longint when;
+          when = start + 2 * (4 * j + k);
+          push_stamped_edge(p, k, 1, model.now_at(when), when);
+          push_stamped_edge(p, k, 0, model.now_at(when) + 16, when + 1);
+        end
+    push_command(0, start + (model.config_at(cycle).latency - model.config_at(cycle).width / 2) / 16);
+    queue_timed_read(AT_CUT, REG_STATUS, 0);
+    queue_timed_read(AT_MARKED, REG_STATUS, 0, 1);
+    run_timed_reads();
   endtask
 
   // One register write with a reset landing in a chosen phase of it
@@ -2133,6 +2381,8 @@
       random_channels[p][12] = 1;
     stop_traffic();
 
+    test_status_time_reset();
+
     drop_time_reset();
     drop_ageing();
   endtask
@@ -2203,6 +2453,7 @@
     for (int k = 0; k < 4; k++)
       push_command(0, cycle + 200 * k);
     wait_cycles(1200);
+    reg_read(REG_STATUS);
     note("backpressure: out_ready released");
     ready_mode = 0;
     traffic(60, 300, 1000, 0, 0);
@@ -2211,6 +2462,7 @@
     auto_trigger_outstanding = 0;
     wait_quiet(4000);
     stop_traffic();
+    reg_read(REG_STATUS);
 
     drop_handoff();
     drop_cut();
@@ -2271,6 +2523,17 @@
     random_channels[1][7] = 1;
     stop_traffic();
 
+    note("status: a full trigger FIFO with triggers lost and out_ready held low, then drained");
+    ready_mode = 2;
+    start = cycle + 2;
+    for (int k = 0; k < 12; k++)
+      push_command(0, start + k);
+    wait_cycles(100);
+    read_registers(2, {8'(REG_TRIGGERS_LOST), 8'(REG_STATUS)});
+    ready_mode = 0;
+    wait_quiet(4000);
+    read_registers(4, {8'(REG_EVENTS), 8'(REG_TRIGGERS_LOST), 8'(REG_TRIGGERS), 8'(REG_STATUS)});
+
     drop_window();
     drop_lost();
 
