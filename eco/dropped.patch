--- orig/model/tdc_evb_model.sv
+++ new/model/tdc_evb_model.sv
@@ -20,6 +20,7 @@
 
   typedef enum int {HIT_PENDING, HIT_STORED, HIT_OPTIONAL, HIT_DROPPED} hit_state_e;
   typedef enum int {FATE_ACCEPTED, FATE_DROPPED, FATE_UNSURE} fate_e;
+  typedef enum int {DROPPED_FREE, DROPPED_REQUIRED, DROPPED_FORBIDDEN} dropped_bound_e;
 
   localparam longint NEVER = 64'sd1 <<< 60;
   localparam longint EPOCH_SPAN = 64'sd1 <<< 32;
@@ -30,6 +31,11 @@
   localparam int THRESHOLD_LAG = 4;
   localparam int RESOLVE_LAG = PROCESS_LAG + THRESHOLD_LAG + 2;
 
+  // A hit is written or dropped LANE_DELAY to PROCESS_LAG cycles after its trailing edge is accepted, and a drop
+  // reaches the trigger FIFO DROP_STAGES cycles later
+  localparam int LANE_DELAY = 5;
+  localparam int DROP_STAGES = 2;
+
   // Counter indices
   localparam int CNT_EDGE_DROPS = 0;
   localparam int CNT_HIT_DROPS = 4;
@@ -98,8 +104,17 @@
     longint insert_hi;
     hit_state_e state;
     int increment;
+    bit future;
   } hit_t;
 
+  // Cycles in which the drop of a hit may reach the trigger FIFO
+  typedef struct {
+    int channel;
+    int index;
+    longint first;
+    longint last;
+  } drop_window_t;
+
   typedef struct {
     int id;
     longint command_cycle;
@@ -172,6 +187,9 @@
     longint scan_cycles[$];
     longint scan_floors[$];
 
+    // Hits that a full ring dropped or may have dropped, in the order of their resolution
+    drop_window_t drop_windows[$];
+
     // Statistics
     int optional_hits;
     int observed_hits;
@@ -279,8 +297,10 @@
       for (int ch = 0; ch < 64; ch++) begin
         pending[ch].delete();
         first_live[ch] = hits[ch].size();
-        for (int i = first_unresolved[ch]; i < hits[ch].size(); i++)
+        for (int i = first_unresolved[ch]; i < hits[ch].size(); i++) begin
           hits[ch][i].state = HIT_OPTIONAL;
+          add_drop_window(ch, i);
+        end
         first_unresolved[ch] = hits[ch].size();
       end
       for (int j = first_open; j < triggers.size(); j++)
@@ -443,6 +463,15 @@
       return triggers[j].command_cycle + 1 + ceil16(need);
     endfunction
 
+    // First cycle in which trigger j meets its start condition, with the settings it was taken with
+    function longint earliest_start(int j);
+      config_t c;
+      longint need;
+      c = config_at(triggers[j].command_cycle + 1);
+      need = c.max_width + c.guard - (triggers[j].time_abs - triggers[j].window_end);
+      return triggers[j].command_cycle + 1 + ceil16(need);
+    endfunction
+
     function longint aged_cycle_of(int j);
       return triggers[j].command_cycle + 1 + ceil16(AGE_LIMIT - (triggers[j].time_abs - triggers[j].window_start));
     endfunction
@@ -660,7 +689,7 @@
             !(pending[ch][0].future && pending[ch][0].accepted == cycle - 1))
           error($sformatf("channel %0d: leading edge 0x%05x may be swept before its trailing edge 0x%05x", ch,
                           pending[ch][0].leading20, stamp));
-        add_hit(ch, pending[ch][0].leading, pending[ch][0].leading20, width, cycle);
+        add_hit(ch, pending[ch][0].leading, pending[ch][0].leading20, width, cycle, pending[ch][0].future);
         void'(pending[ch].pop_front());
         return;
       end
@@ -668,7 +697,7 @@
       void'(add_increment(CNT_EDGE_DROPS + lane, cycle + 1, cycle + PROCESS_LAG, 1));
     endfunction
 
-    function void add_hit(int ch, longint leading, int leading20, int width, longint cycle);
+    function void add_hit(int ch, longint leading, int leading20, int width, longint cycle, bit future);
       hit_t h;
       h.leading = leading;
       h.leading20 = leading20;
@@ -678,6 +707,7 @@
       h.insert_hi = cycle + PROCESS_LAG;
       h.state = HIT_PENDING;
       h.increment = -1;
+      h.future = future;
       hits[ch].push_back(h);
     endfunction
 
@@ -834,6 +864,8 @@
           optional_hits++;
           hits[ch][k].increment = add_increment(CNT_HIT_DROPS + ch / 16, h.insert_lo, NEVER, 0);
         end
+        if (hi >= 32)
+          add_drop_window(ch, k);
         first_unresolved[ch]++;
       end
 
@@ -843,11 +875,20 @@
         floor = certain_run[cycle - 2 * RESOLVE_LAG];
         while (first_live[ch] < first_unresolved[ch] &&
                (hits[ch][first_live[ch]].leading < floor ||
-                hits[ch][first_live[ch]].epoch != threshold_epoch[cycle - 2 * RESOLVE_LAG]))
+                hits[ch][first_live[ch]].epoch < threshold_epoch[cycle - 2 * RESOLVE_LAG]))
           first_live[ch]++;
       end
     endfunction
 
+    function void add_drop_window(int ch, int i);
+      drop_window_t d;
+      d.channel = ch;
+      d.index = i;
+      d.first = hits[ch][i].insert_lo - 1 + LANE_DELAY + DROP_STAGES;
+      d.last = hits[ch][i].insert_hi + DROP_STAGES;
+      drop_windows.push_back(d);
+    endfunction
+
     // Settle a hit whose ring may have been full from a complete event that had to hold it if stored
     function void observe_hit(int ch, int i, bit present);
       int counter;
@@ -875,6 +916,107 @@
       return 1;
     endfunction
 
+    // Dropped hits
+
+    function longint epoch_last_cycle(int e);
+      return (e + 1 < epochs.size()) ? epochs[e + 1].start_cycle - 1 : NEVER;
+    endfunction
+
+    // First cycle of trigger j's time base whose now is not before its window start
+    function longint window_start_cycle(int j);
+      longint first;
+      first = epochs[triggers[j].epoch].start_cycle;
+      return first + ceil16(triggers[j].window_start - abs_at(first));
+    endfunction
+
+    // Bound the DROPPED flag of trigger j, whose trailer was pushed in cycles trailer_lo to trailer_hi
+    // A drop counts when it arrives in a cycle of the trigger's own time base, from the cycle whose now reaches ws up
+    // to the trailer, since a time reset clears the record and both stages and marks the queued triggers. The model
+    // leaves the engine's lag and the background freeing free, so it knows a drop only to an arrival range, and a
+    // hit near a full ring only as possibly dropped. The flag is therefore required where a hit of the window was
+    // certainly dropped (its drop arrives before the scan that would have read it), or where a certain drop's whole
+    // range lies from ws to trailer_lo, clear of a time reset. It is forbidden where no possible drop's range meets
+    // ws to trailer_hi. A marked event is never required, because drops after its mark do not count.
+    function dropped_bound_e dropped_bound(int j, longint trailer_lo, longint trailer_hi, bit marked,
+                                           output string why);
+      int e;
+      int low;
+      int high;
+      int mid;
+      longint from;
+      longint latest;
+      longint epoch_first;
+      longint epoch_last;
+      bit possible;
+      e = triggers[j].epoch;
+      epoch_first = epochs[e].start_cycle;
+      epoch_last = epoch_last_cycle(e);
+      from = window_start_cycle(j);
+      latest = min2(trailer_hi, epoch_last);
+      possible = 0;
+      why = "";
+
+      // Find the first range that can reach ws
+      low = 0;
+      high = drop_windows.size();
+      while (low < high) begin
+        mid = (low + high) / 2;
+        if (drop_windows[mid].last < from)
+          low = mid + 1;
+        else
+          high = mid;
+      end
+
+      for (int k = low; k < drop_windows.size() && drop_windows[k].first <= latest; k++) begin
+        drop_window_t d;
+        hit_t h;
+        d = drop_windows[k];
+        h = hits[d.channel][d.index];
+        if (d.last < from || (h.state != HIT_DROPPED && h.state != HIT_OPTIONAL))
+          continue;
+        if (!possible)
+          why = $sformatf("channel %0d may have dropped hit 0x%05x in cycles %0d to %0d", d.channel, h.leading20,
+                          d.first, d.last);
+        possible = 1;
+        if (h.state != HIT_DROPPED || marked)
+          continue;
+        if (h.epoch == e && !h.future && h.leading >= triggers[j].window_start &&
+            h.leading < triggers[j].window_end) begin
+          why = $sformatf("channel %0d dropped hit 0x%05x of the window", d.channel, h.leading20);
+          return DROPPED_REQUIRED;
+        end
+        if (d.first >= from && d.last <= trailer_lo && d.first - 3 >= epoch_first && d.last <= epoch_last) begin
+          why = $sformatf("channel %0d dropped hit 0x%05x in cycles %0d to %0d, after ws in cycle %0d", d.channel,
+                          h.leading20, d.first, d.last, from);
+          return DROPPED_REQUIRED;
+        end
+      end
+      if (!possible)
+        why = $sformatf("no hit may have been dropped in cycles %0d to %0d", from, latest);
+      return possible ? DROPPED_FREE : DROPPED_FORBIDDEN;
+    endfunction
+
+    // DROPPED by the rule for hits dropped so that they would arrive in the given cycles: 1 or 0, or -1 where the
+    // ranges of the trailer's push and of the event's mark leave it open
+    // A time reset up to three cycles before the arrival clears the drop on its way.
+    function int dropped_by_rule(int j, ref longint arrivals[$], input longint trailer_lo, input longint trailer_hi,
+                                 input longint mark_lo, input longint mark_hi);
+      int result;
+      longint from;
+      from = window_start_cycle(j);
+      result = 0;
+      foreach (arrivals[k]) begin
+        if (epoch_number_at(arrivals[k]) != triggers[j].epoch || arrivals[k] < from ||
+            epoch_number_at(arrivals[k] - 3) != triggers[j].epoch)
+          continue;
+        if (arrivals[k] <= trailer_lo && arrivals[k] <= mark_lo)
+          return 1;
+        if (arrivals[k] <= trailer_hi && arrivals[k] <= mark_hi)
+          result = -1;
+      end
+      return result;
+    endfunction
+
     function bit [31:0] header_word(int j);
       return {2'b10, 2'b00, triggers[j].id[11:0], triggers[j].time20[19:4]};
     endfunction
--- orig/rtl/tdc_evb.sv
+++ new/rtl/tdc_evb.sv
@@ -187,6 +187,7 @@
     .time_reset_value (time_reset_value),
     .now              (now),
     .time_reset       (time_reset),
+    .hit_drops        (hit_drops),
     .ring_wr_ptr      (ring_wr_ptr),
     .ring_rd_ptr      (ring_rd_ptr),
     .hb_rd_en         (hb_rd_en),
--- orig/rtl/tdc_matcher.sv
+++ new/rtl/tdc_matcher.sv
@@ -17,6 +17,7 @@
   input  logic [19:0]  time_reset_value,
   output logic [19:0]  now,
   output logic         time_reset,
+  input  logic [3:0]   hit_drops,
   input  logic [383:0] ring_wr_ptr,
   output logic [383:0] ring_rd_ptr,
   output logic [3:0]   hb_rd_en,
@@ -72,6 +73,20 @@
     end
   end
 
+  // Collect the lanes' hit drops
+  // The first of two register stages on the way to the trigger FIFO. A time reset clears it, since a drop
+  // from before the reset belongs to no later event.
+  logic drop_stage;
+  logic drop_arrive;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_stage <= 1'b0;
+    end else begin
+      drop_stage <= (hit_drops != 4'h0) && !time_reset;
+    end
+  end
+
   // Queue the triggers
   logic        scan_valid;
   logic        head_leave;
@@ -85,11 +100,14 @@
     .now             (now),
     .time_reset      (time_reset),
     .start_threshold (start_threshold),
+    .latency         (latency),
     .push_valid      (trigger_seen),
     .push_id         (trigger_id),
     .push_time       (trigger_time),
     .push_start      (trigger_start),
     .push_width      (trigger_width),
+    .drop_in         (drop_stage),
+    .drop_arrive     (drop_arrive),
     .lost_seen       (trigger_lost),
     .take_ready      (!scan_valid || handoff),
     .head_leave      (head_leave),
@@ -143,10 +161,14 @@
     if (head_leave) begin
       scan_trigger            <= head;
       scan_trigger.time_reset <= head.time_reset || time_reset;
+      scan_trigger.dropped    <= head.dropped || (drop_arrive && !head.time_reset && !head.aged);
     end else if (scan_valid) begin
       if (time_reset) begin
         scan_trigger.time_reset <= 1'b1;
       end
+      if (drop_arrive && !scan_marked) begin
+        scan_trigger.dropped <= 1'b1;
+      end
       if (scan_aged_now) begin
         scan_trigger.aged <= 1'b1;
       end
@@ -205,6 +227,7 @@
     .scan_en       (scan_en),
     .now           (now),
     .time_reset    (time_reset),
+    .drop_arrive   (drop_arrive),
     .ready         (packer_ready),
     .start         (handoff),
     .start_trigger (scan_trigger),
--- orig/rtl/tdc_packer.sv
+++ new/rtl/tdc_packer.sv
@@ -8,6 +8,7 @@
   input  logic         scan_en,
   input  logic [19:0]  now,
   input  logic         time_reset,
+  input  logic         drop_arrive,
   output logic         ready,
   input  logic         start,
   input  trigger_t     start_trigger,
@@ -245,6 +246,7 @@
   logic [31:0] push_word;
   logic [12:0] relative_time;
   logic [5:0]  trailer_flags;
+  logic        event_dropped;
 
   assign header_push  = busy && header_pending && (p2_valid || (reads_done && !p1_valid && !p2_valid && !p3_valid));
   assign hit_push     = p3_valid && !abort;
@@ -253,7 +255,8 @@
   assign push         = header_push || hit_push || trailer_push;
 
   assign relative_time = p3_data[24:12] - event_trigger.window_start[12:0];
-  assign trailer_flags = {3'b000, event_trigger.aged, event_trigger.time_reset, event_trigger.lost};
+  assign event_dropped = event_trigger.dropped || (drop_arrive && !event_trigger.time_reset && !event_trigger.aged);
+  assign trailer_flags = {2'b00, event_dropped, event_trigger.aged, event_trigger.time_reset, event_trigger.lost};
 
   always_comb begin
     if (header_push) begin
@@ -289,10 +292,15 @@
     if (start) begin
       event_trigger            <= start_trigger;
       event_trigger.time_reset <= start_trigger.time_reset || time_reset;
+      event_trigger.dropped    <= start_trigger.dropped
+                                  || (drop_arrive && !start_trigger.time_reset && !start_trigger.aged);
     end else if (busy) begin
       if (time_reset) begin
         event_trigger.time_reset <= 1'b1;
       end
+      if (event_dropped) begin
+        event_trigger.dropped <= 1'b1;
+      end
       if (aged_now) begin
         event_trigger.aged <= 1'b1;
       end
--- orig/rtl/tdc_pkg.sv
+++ new/rtl/tdc_pkg.sv
@@ -41,7 +41,9 @@
   localparam int SCAN_CONTEXTS = 4;
 
   // Trigger record
+  // The flag of the trailer flag change stands first, so that the other fields keep their bit positions.
   typedef struct packed {
+    logic        dropped;
     logic [11:0] id;
     logic [15:0] time_high;
     logic [19:0] window_start;
--- orig/rtl/tdc_trigger_fifo.sv
+++ new/rtl/tdc_trigger_fifo.sv
@@ -8,11 +8,14 @@
   input  logic [19:0] now,
   input  logic        time_reset,
   input  logic [16:0] start_threshold,
+  input  logic [16:0] latency,
   input  logic        push_valid,
   input  logic [11:0] push_id,
   input  logic [15:0] push_time,
   input  logic [19:0] push_start,
   input  logic [12:0] push_width,
+  input  logic        drop_in,
+  output logic        drop_arrive,
   output logic        lost_seen,
   input  logic        take_ready,
   output logic        head_leave,
@@ -27,6 +30,8 @@
   logic [DEPTH-1:0] entry_time_reset;
   logic [DEPTH-1:0] entry_aged;
   logic [DEPTH-1:0] entry_lost;
+  logic [DEPTH-1:0] entry_dropped;
+  logic [DEPTH-1:0] unmarked;
   logic [11:0]      entry_id    [DEPTH];
   logic [15:0]      entry_time  [DEPTH];
   logic [19:0]      entry_start [DEPTH];
@@ -39,6 +44,51 @@
   logic       push;
   logic       lost_pending;
 
+  // Take the drops in a second register stage
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_arrive <= 1'b0;
+    end else begin
+      drop_arrive <= drop_in && !time_reset;
+    end
+  end
+
+  // Keep the age of the last drop
+  // now advances by 16 units a cycle and a time reset clears the record, so the last drop lies 16 units
+  // times this count of cycles behind now. The count stops at 2^14 cycles, 2^18 units, where the record is
+  // cleared, so it never reads as new across the 2^20 wrap. Counting in place of subtracting a stored time
+  // keeps the 20-bit carry chains off these paths.
+  logic [14:0] drop_age;
+  logic        drop_valid;
+  logic        push_dropped;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_age <= '0;
+    end else if (drop_arrive) begin
+      drop_age <= 15'd1;
+    end else if (!drop_age[14]) begin
+      drop_age <= drop_age + 15'd1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_valid <= 1'b0;
+    end else if (time_reset) begin
+      drop_valid <= 1'b0;
+    end else if (drop_arrive) begin
+      drop_valid <= 1'b1;
+    end else if (drop_age[14]) begin
+      drop_valid <= 1'b0;
+    end
+  end
+
+  // Test the last drop against the window start of the staged trigger
+  // The window starts LATENCY + 16 units before now, so the drop is not older than it while its age in
+  // cycles, less one, is at most LATENCY / 16. A drop arriving in the accepting cycle always counts.
+  assign push_dropped = (drop_valid && drop_age - 15'd1 <= {2'b00, latency[16:4]}) || drop_arrive;
+
   // Accept or drop the staged trigger
   assign full      = count == 4'(DEPTH);
   assign push      = push_valid && !full;
@@ -75,6 +125,7 @@
   assign head.lost         = entry_lost[head_index];
   assign head.time_reset   = entry_time_reset[head_index];
   assign head.aged         = entry_aged[head_index];
+  assign head.dropped      = entry_dropped[head_index];
 
   assign head_marked = head.time_reset || head.aged;
   assign head_leave  = take_ready && entry_valid[head_index] && (head_marked || start_ready);
@@ -156,13 +207,18 @@
       entry_valid      <= '0;
       entry_time_reset <= '0;
       entry_aged       <= '0;
+      entry_dropped    <= '0;
     end else begin
       for (int i = 0; i < DEPTH; i++) begin
         if (push && tail_index == 3'(i)) begin
           entry_valid[i]      <= 1'b1;
           entry_time_reset[i] <= time_reset;
           entry_aged[i]       <= 1'b0;
+          entry_dropped[i]    <= push_dropped;
         end else begin
+          if (drop_arrive && unmarked[i]) begin
+            entry_dropped[i] <= 1'b1;
+          end
           if (head_leave && head_index == 3'(i)) begin
             entry_valid[i] <= 1'b0;
           end
@@ -178,7 +234,6 @@
   end
 
   // Find the oldest unmarked entry for the floor
-  logic [DEPTH-1:0] unmarked;
   logic [DEPTH-1:0] from_head;
   logic [DEPTH-1:0] unmarked_from_head;
   logic [DEPTH-1:0] pick;
--- orig/tb/tdc_evb_tb.sv
+++ new/tb/tdc_evb_tb.sv
@@ -12,6 +12,14 @@
   // Scan overhead over one cycle for each hit that the busiest lane holds
   localparam int SCAN_OVERHEAD = 20;
 
+  // Cycles after now passes ws + 2^18 by which every stage has marked an aged trigger
+  // The trigger FIFO tests one entry a cycle in turn, with two register stages.
+  localparam int AGED_MARK_SPAN = 12;
+
+  // Cycles from an unmarked trigger's start condition to the earliest push of its trailer
+  // The head's start test takes three register stages, and the header and the trailer take a cycle each.
+  localparam int START_TO_TRAILER = 4;
+
   // Run settings
   string test_name;
   int seed = 0;
@@ -172,11 +180,14 @@
     int lateness;
     int stamp;
     longint not_before;
+    bit forced;
   } edge_item_t;
 
   edge_item_t port_queue [4][$];
   bit offer_valid [4] = '{default: 0};
   bit [24:0] offer_data [4] = '{default: 0};
+  bit offer_forced [4] = '{default: 0};
+  longint offer_due [4] = '{default: 0};
   longint accepted_words [4] = '{default: 0};
 
   // Random traffic per port
@@ -208,6 +219,7 @@
 
   // Output side
   int ready_mode = 0;
+  int headers_taken = 0;
   int ready_percent = 0;
   bit previous_stalled = 0;
   bit [31:0] previous_data = 0;
@@ -263,6 +275,21 @@
   longint last_trailer_cycle = 0;
   int max_gap_after_event = 0;
 
+  // DROPPED flag checks
+  bit ready_log[$];
+  longint dropped_events [3] = '{default: 0};
+  longint dropped_flagged [3] = '{default: 0};
+  longint dropped_exact = 0;
+  longint forced_arrivals[$];
+  int exact_first[$];
+  int exact_last[$];
+  bit trace_drops = 0;
+  int drop_windows_traced = 0;
+  bit overload_on = 0;
+  longint overload_events = 0;
+  longint overload_dropped = 0;
+  longint overload_required = 0;
+
   // Output load by the number of triggers queued when a header leaves
   bit load_stats = 0;
   longint load_events [10] = '{default: 0};
@@ -409,8 +436,11 @@
           stamp = item.relative ? now20() - item.lateness : item.stamp;
           offer_data[p] = {4'(item.channel), item.leading, 20'(stamp)};
           offer_valid[p] = 1;
+          offer_forced[p] = item.forced;
+          offer_due[p] = item.not_before;
         end else if (random_on[p] && chance(random_rate[p])) begin
           offer_valid[p] = random_edge(p, offer_data[p]);
+          offer_forced[p] = 0;
         end
       end
       hit_valid[p] = offer_valid[p];
@@ -435,6 +465,12 @@
           note($sformatf("trace: channel %0d accepted %s edge 0x%05x, now 0x%05x", trace_channel,
                          offer_data[p][20] ? "leading" : "trailing", offer_data[p][19:0], now20()));
         model.edge_accepted(p, offer_data[p], cycle);
+        if (offer_forced[p]) begin
+          forced_arrivals.push_back(cycle + LANE_DELAY + DROP_STAGES);
+          if (cycle != offer_due[p])
+            fail($sformatf("the forced drop's trailing edge on port %0d was taken %0d cycles late", p,
+                           cycle - offer_due[p]));
+        end
         accepted_words[p]++;
         offer_valid[p] = 0;
       end
@@ -469,9 +505,15 @@
     case (ready_mode)
       0: ready = 1;
       1: ready = chance(ready_percent);
+      3: ready = out_valid && out_data[31:30] == 2'b10 && headers_taken > 0;
       default: ready = 0;
     endcase
+    if (ready_mode == 3 && ready)
+      headers_taken--;
     out_ready = ready;
+    while (ready_log.size() <= cycle)
+      ready_log.push_back(1);
+    ready_log[cycle] = ready;
     if (previous_stalled && rst_core_n) begin
       if (!out_valid)
         fail("out_valid fell before its word was taken");
@@ -642,9 +684,13 @@
     return count;
   endfunction
 
-  // An event may show no cut at cycle k only if it was complete and already leaving by then
+  // An event may show no cut at cycle k only if it was complete and already leaving by then, or could have pushed
+  // its trailer before k while out_ready held its words back
   function automatic bit finished_by(seen_event e, longint k, bit complete_ok);
-    return complete_ok && e.header_cycle <= k + 2 && words_after(e, k + 2) <= 1;
+    longint trailer_low;
+    longint trailer_high;
+    trailer_push_range(e.trailer_cycle, trailer_low, trailer_high);
+    return complete_ok && ((e.header_cycle <= k + 2 && words_after(e, k + 2) <= 1) || trailer_low < k);
   endfunction
 
   function automatic void check_event(seen_event e);
@@ -669,7 +715,7 @@
     hits_checked += e.hits.size();
     if (e.header != model.header_word(j))
       fail($sformatf("%s: header 0x%08x, expected 0x%08x", name, e.header, model.header_word(j)));
-    if (e.trailer[29:27] != 0 || e.trailer[23:12] != model.triggers[j].id)
+    if (e.trailer[29:28] != 0 || e.trailer[23:12] != model.triggers[j].id)
       fail($sformatf("%s: trailer 0x%08x has a wrong ID or reserved flag", name, e.trailer));
     if (e.trailer[11:0] != 12'(e.hits.size()))
       fail($sformatf("%s: trailer counts %0d hit words, %0d were sent", name, e.trailer[11:0], e.hits.size()));
@@ -747,6 +793,86 @@
           fail($sformatf("%s: header %0d cycles after the trigger could start", name, e.header_cycle - due));
       end
     end
+    check_dropped(e, name);
+  endfunction
+
+  // Cycles in which the trailer seen in cycle seen can have been pushed
+  // At most four words wait ahead of a trailer when it is pushed, and each cycle with out_ready high takes one.
+  function automatic void trailer_push_range(longint seen, output longint low, output longint high);
+    int taken;
+    high = seen - 1;
+    low = high;
+    taken = 0;
+    while (low > 0 && taken + int'(ready_log[low]) <= 4) begin
+      taken += int'(ready_log[low]);
+      low--;
+    end
+  endfunction
+
+  function automatic bit exact_trigger(int j);
+    foreach (exact_first[k])
+      if (j >= exact_first[k] && j <= exact_last[k])
+        return 1;
+    return 0;
+  endfunction
+
+  // Check DROPPED against its bounds and against the rule for forced drops
+  function automatic void check_dropped(seen_event e, string name);
+    int j;
+    int expected;
+    bit dropped;
+    bit [1:0] marks;
+    longint trailer_low;
+    longint trailer_high;
+    longint mark_low;
+    longint mark_high;
+    dropped_bound_e bound;
+    string why;
+    j = e.trigger;
+    dropped = e.trailer[27];
+    marks = e.trailer[26:25];
+
+    // Bound the cycles of the mark and of the trailer, which comes after the mark
+    mark_low = NEVER;
+    mark_high = NEVER;
+    if (marks[0]) begin
+      mark_low = model.triggers[j].reset_cycle;
+      mark_high = mark_low;
+    end
+    if (marks[1]) begin
+      mark_low = min2(mark_low, model.aged_cycle_of(j) + 1);
+      mark_high = min2(mark_high, model.aged_cycle_of(j) + AGED_MARK_SPAN);
+    end
+    trailer_push_range(e.trailer_cycle, trailer_low, trailer_high);
+    if (marks != 0)
+      trailer_low = max2(trailer_low, mark_low + 1);
+    else
+      trailer_low = max2(trailer_low, model.earliest_start(j) + START_TO_TRAILER);
+
+    bound = model.dropped_bound(j, trailer_low, trailer_high, marks != 0, why);
+    dropped_events[bound]++;
+    dropped_flagged[bound] += dropped;
+    if (trace_drops)
+      note($sformatf("trace: %s, trailer pushed in cycles %0d to %0d, DROPPED %0d, %s: %s", name, trailer_low,
+                     trailer_high, dropped, bound.name(), why));
+    if (bound == DROPPED_REQUIRED && !dropped)
+      fail($sformatf("%s: DROPPED missing, %s", name, why));
+    if (bound == DROPPED_FORBIDDEN && dropped)
+      fail($sformatf("%s: DROPPED set, but %s", name, why));
+    if (overload_on) begin
+      overload_events++;
+      overload_dropped += dropped;
+      overload_required += bound == DROPPED_REQUIRED;
+    end
+
+    if (exact_trigger(j)) begin
+      expected = model.dropped_by_rule(j, forced_arrivals, trailer_low, trailer_high, mark_low, mark_high);
+      dropped_exact++;
+      if (expected < 0)
+        fail($sformatf("%s: a forced drop lies too near the trailer or the mark to give DROPPED exactly", name));
+      else if (dropped != expected)
+        fail($sformatf("%s: DROPPED is %0d, the rule gives %0d for the forced drops", name, dropped, expected));
+    end
   endfunction
 
   function automatic void check_events();
@@ -807,6 +933,8 @@
     drive_edges(ready_now);
     drive_commands();
     drive_output();
+    if (trace_drops)
+      trace_drop_windows();
     check_events();
     check_reads();
     if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
@@ -815,6 +943,17 @@
     end
   endfunction
 
+  function automatic void trace_drop_windows();
+    while (drop_windows_traced < model.drop_windows.size()) begin
+      drop_window_t d;
+      d = model.drop_windows[drop_windows_traced];
+      note($sformatf("trace: channel %0d hit 0x%05x %s, drop in cycles %0d to %0d", d.channel,
+                     model.hits[d.channel][d.index].leading20, model.hits[d.channel][d.index].state.name(), d.first,
+                     d.last));
+      drop_windows_traced++;
+    end
+  endfunction
+
   // Core reset from the bench, asserted at any time
   task automatic core_reset_pulse(real length_ns);
     core_reset_held = 1;
@@ -836,6 +975,7 @@
     for (int p = 0; p < 4; p++) begin
       port_queue[p].delete();
       offer_valid[p] = 1;
+      offer_forced[p] = 0;
       offer_data[p] = {4'(random_range(0, 15)), 1'b0, 20'd16};
     end
     #(length_ns);
@@ -979,6 +1119,18 @@
     end
   endtask
 
+  // Wait until every event seen has been checked
+  task automatic wait_checked(int limit);
+    int waited;
+    waited = 0;
+    while (to_check.size() > 0 && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (to_check.size() > 0)
+      fail($sformatf("%0d events still unchecked after %0d cycles", to_check.size(), limit));
+  endtask
+
   // Wait until every pending leading edge has been swept and counted
   task automatic settle_sweeps();
     longint last;
@@ -1011,8 +1163,11 @@
                    max_gap_after_event));
     note($sformatf("%0d events checked with %0d hit words and %0d flagged, %0d optional hits, %0d unsure triggers",
                    events_checked, hits_checked, flagged_events, model.optional_hits, model.unsure_triggers));
-    note($sformatf("trailer flags seen: LOST %0d, TIME_RESET %0d, AGED %0d", flag_counts[0], flag_counts[1],
-                   flag_counts[2]));
+    note($sformatf("trailer flags seen: LOST %0d, TIME_RESET %0d, AGED %0d, DROPPED %0d", flag_counts[0],
+                   flag_counts[1], flag_counts[2], dropped_flagged[0] + dropped_flagged[1] + dropped_flagged[2]));
+    note($sformatf("DROPPED required on %0d events, forbidden on %0d, free on %0d (%0d of them set), %0d compared with the rule",
+                   dropped_events[DROPPED_REQUIRED], dropped_events[DROPPED_FORBIDDEN], dropped_events[DROPPED_FREE],
+                   dropped_flagged[DROPPED_FREE], dropped_exact));
     if (start_wait_count > 0)
       note($sformatf("headers came %0d cycles on average and at most %0d cycles after their start condition",
                      start_wait_sum / start_wait_count, start_wait_max));
@@ -1031,6 +1186,7 @@
     item.lateness = lateness;
     item.stamp = 0;
     item.not_before = not_before;
+    item.forced = 0;
     queue_edge(port, item);
   endfunction
 
@@ -1043,7 +1199,8 @@
     port_queue[port].insert(position, item);
   endfunction
 
-  function automatic void push_stamped_edge(int port, int channel, bit leading, int stamp, longint not_before);
+  function automatic void push_stamped_edge(int port, int channel, bit leading, int stamp, longint not_before,
+                                           bit forced = 0);
     edge_item_t item;
     item.channel = channel;
     item.leading = leading;
@@ -1051,6 +1208,7 @@
     item.lateness = 0;
     item.stamp = stamp & 32'hFFFFF;
     item.not_before = not_before;
+    item.forced = forced;
     queue_edge(port, item);
   endfunction
 
@@ -1106,7 +1264,7 @@
   // A trigger of unsure fate that is still missing long after it could start, with the output idle, was dropped
   function automatic void resolve_missing_triggers();
     longint latest;
-    if (ready_mode == 2 || cycle - last_word_cycle < 1500)
+    if (ready_mode >= 2 || cycle - last_word_cycle < 1500)
       return;
     latest = 0;
     for (int j = next_trigger; j < model.triggers.size(); j++) begin
@@ -1210,16 +1368,19 @@
     traffic(100, 300, 1000, 0, 0);
     wait_cycles(40);
     load_stats = 1;
+    overload_on = 1;
     trigger_rate(64, min_gap, max_gap);
     for (int block = 0; block < traffic_cycles / 2000; block++) begin
       wait_cycles(2000);
-      note($sformatf("overload: %0d events checked, %0d hit words, %0d triggers queued", events_checked,
-                     hits_checked, outstanding_triggers()));
+      note($sformatf("overload: %0d events checked, %0d hit words, %0d triggers queued, %0d events with DROPPED",
+                     events_checked, hits_checked, outstanding_triggers(), overload_dropped));
     end
     auto_trigger_outstanding = 0;
     stop_traffic();
     wait_quiet(20000);
     load_stats = 0;
+    wait_checked(4000);
+    overload_on = 0;
 
     // Read the drop counters once every count has settled
     wait_cycles(RESOLVE_LAG + 16);
@@ -1237,9 +1398,14 @@
                        load_idle_sum[k] / load_events[k], load_idle_max[k]));
     note($sformatf("overload: %0d hits dropped at full hit rings, %0d triggers lost, %0d hits in doubt in the model, %0d of them settled by the events",
                    drops, lost, model.optional_hits, model.observed_hits));
+    note($sformatf("overload: %0d of %0d events carried DROPPED, and a certain drop required it on %0d",
+                   overload_dropped, overload_events, overload_required));
     $display("FIGURE overload_hit_drops %0d", drops);
+    $display("FIGURE overload_dropped_events %0d", overload_dropped);
     if (drops == 0 && !probe)
       fail("the overload run dropped no hit, so it never overloaded the block");
+    if (overload_required == 0 && !probe)
+      fail("no certain drop required DROPPED on any event of the overload run");
   endtask
 
   // Registers during traffic
@@ -1841,6 +2007,9 @@
     wait_cycles(400);
     wait_quiet(4000);
     stop_traffic();
+
+    drop_accept();
+    drop_latency();
   endtask
 
   // Scan of a trigger whose lanes hold the same hits on channels 0 to channels - 1, with the output free
@@ -1963,6 +2132,9 @@
     for (int p = 0; p < 4; p++)
       random_channels[p][12] = 1;
     stop_traffic();
+
+    drop_time_reset();
+    drop_ageing();
   endtask
 
   // Output back-pressure
@@ -2039,6 +2211,9 @@
     auto_trigger_outstanding = 0;
     wait_quiet(4000);
     stop_traffic();
+
+    drop_handoff();
+    drop_cut();
   endtask
 
   // Trigger FIFO, hit ring and command stream
@@ -2096,10 +2271,268 @@
     random_channels[1][7] = 1;
     stop_traffic();
 
+    drop_window();
+    drop_lost();
+
     // Run the overload here too, since the run list of the sign-off bench is full
     test_overload();
   endtask
 
+  // Dropped hits
+  // Each case starts from empty hit rings without random traffic. It fills one channel's ring with 32 hits that no
+  // floor frees before the forced drops, so that the next hit on that channel is dropped in a known cycle, and it
+  // compares the DROPPED flag of each of its events with the rule for those cycles.
+  longint case_drops;
+  int case_forced;
+
+  // Sum the lanes' hit drop counters
+  task automatic read_hit_drops(output longint total);
+    total = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      reg_read(REG_HIT_DROPS + 8'(lane));
+      total += reg_last_read;
+    end
+  endtask
+
+  // Start a case from empty rings
+  task automatic begin_drop_case(string text, int max_width, int latency, int width, int guard);
+    note(text);
+    flush_rings();
+    set_config(max_width, latency, width, guard);
+    read_hit_drops(case_drops);
+    case_forced = forced_arrivals.size();
+    exact_first.push_back(model.triggers.size());
+    exact_last.push_back(32'h7FFF_FFFF);
+  endtask
+
+  // Check that the rings dropped exactly the forced hits, less those that the hit writer let go in a time reset
+  task automatic end_drop_case(int uncounted);
+    longint drops;
+    int forced;
+    wait_quiet(6000);
+    exact_last[exact_last.size() - 1] = model.triggers.size() - 1;
+    wait_cycles(RESOLVE_LAG + 16);
+    read_hit_drops(drops);
+    forced = forced_arrivals.size() - case_forced - uncounted;
+    if (drops - case_drops != forced)
+      fail($sformatf("HIT_DROPS rose by %0d in a case of %0d counted forced drops", drops - case_drops, forced));
+    wait_checked(4000);
+    note($sformatf("drops: %0d forced drops counted, %0d events compared with the rule so far", forced,
+                   dropped_exact));
+  endtask
+
+  // Fill one channel's hit ring with 32 hits of width 16, two cycles apart from cycle start on
+  function automatic void fill_ring(int port, int channel, longint start);
+    for (int k = 0; k < 32; k++) begin
+      push_stamped_edge(port, channel, 1, model.now_at(start + 2 * k), start + 2 * k);
+      push_stamped_edge(port, channel, 0, model.now_at(start + 2 * k) + 16, start + 2 * k + 1);
+    end
+  endfunction
+
+  // Add a hit to the full ring, whose drop reaches the trigger FIFO in cycle arrival
+  function automatic void force_drop(int port, int channel, longint arrival);
+    longint taken;
+    taken = arrival - LANE_DELAY - DROP_STAGES;
+    push_stamped_edge(port, channel, 1, model.now_at(taken - 1), taken - 1);
+    push_stamped_edge(port, channel, 0, model.now_at(taken - 1) + 16, taken, 1);
+  endfunction
+
+  task automatic wait_until(longint target);
+    while (cycle < target)
+      @(posedge clk_core);
+  endtask
+
+  // One hit dropped inside a window, and a second window that starts after the drop
+  task automatic drop_window();
+    longint s;
+    begin_drop_case("drops: a hit dropped inside a window, then a window that starts after the drop", 1024, 4096,
+                    2048, 2048);
+    s = cycle + 20;
+    fill_ring(1, 7, s);
+    force_drop(1, 7, s + 80);
+    push_command(0, s + 245);
+    push_command(0, s + 365);
+    wait_cycles(400);
+    end_drop_case(0);
+  endtask
+
+  // LATENCY 0, with a drop from two cycles before a trigger's acceptance to one cycle after it
+  // The window starts at now of the cycle before the acceptance, so only the earliest of these drops is left out.
+  task automatic drop_accept();
+    longint s;
+    longint arrival;
+    begin_drop_case("drops: LATENCY 0, drops from two cycles before the acceptance of a trigger to one after", 1024, 0,
+                    512, 2048);
+    for (int offset = -2; offset <= 1; offset++) begin
+      s = cycle + 20;
+      arrival = s + 80;
+      fill_ring(offset + 2, 3, s);
+      force_drop(offset + 2, 3, arrival);
+      push_command(0, arrival - offset - 2);
+      wait_cycles(120);
+      wait_quiet(3000);
+    end
+    end_drop_case(0);
+  endtask
+
+  // LATENCY below WIDTH: a drop just before a window, then one inside the window of a trigger still queued
+  task automatic drop_latency();
+    longint s;
+    begin_drop_case("drops: LATENCY below WIDTH, a drop just before a window, then one in the window of a queued trigger",
+                    1024, 256, 2048, 2048);
+    s = cycle + 20;
+    fill_ring(0, 5, s);
+    force_drop(0, 5, s + 80);
+    push_command(0, s + 100);
+    wait_cycles(150);
+    wait_quiet(3000);
+    s = cycle + 20;
+    push_command(0, s + 10);
+    fill_ring(2, 5, s);
+    force_drop(2, 5, s + 80);
+    wait_cycles(150);
+    end_drop_case(0);
+  endtask
+
+  // A drop in each cycle around the hand-off in which one trigger moves to the packer and the next leaves the FIFO
+  // Both windows hold the 32 hits of one channel, so the first trigger's scan is long and the second trigger waits
+  // for its hand-off, 151 cycles after the fill starts: 112 to the first start condition and 39 for the start test
+  // and the scan. Both events carry the drop, whichever stages it meets.
+  localparam int HANDOFF_AFTER_FILL = 151;
+
+  task automatic drop_handoff();
+    longint s;
+    begin_drop_case("drops: a drop in each cycle around the hand-off of two queued triggers", 256, 1024, 1024, 512);
+    for (int offset = -2; offset <= 2; offset++) begin
+      s = cycle + 20;
+      fill_ring(0, 9, s + 1);
+      push_command(0, s + 63);
+      push_command(0, s + 64);
+      force_drop(0, 9, s + HANDOFF_AFTER_FILL + offset);
+      wait_cycles(250);
+      wait_quiet(3000);
+      flush_rings();
+    end
+    end_drop_case(0);
+  endtask
+
+  // A time reset with two triggers queued and a drop arriving from one cycle before it to three cycles after it
+  // A drop up to the time-reset cycle counts for the queued triggers, which the reset marks. The reset clears the
+  // first stage and the hit writer's register, so the later drops never arrive, and the trigger taken right after
+  // the reset carries none of them. The last one is not counted either, since the hit writer drops nothing then.
+  task automatic drop_time_reset();
+    longint s;
+    longint reset_cycle;
+    begin_drop_case("drops: a time reset with triggers queued and a drop in flight", 1024, 2048, 1024, 2048);
+    reg_write_value(REG_TIME_RESET_VALUE, 32'h30000);
+    for (int offset = -1; offset <= 3; offset++) begin
+      s = cycle + 20;
+      reset_cycle = s + 100;
+      fill_ring(3, 2, s);
+      push_command(0, s + 10);
+      push_command(0, s + 20);
+      push_command(1, reset_cycle - 1);
+      push_command(0, reset_cycle + 2);
+      force_drop(3, 2, reset_cycle + offset);
+      wait_cycles(150);
+      wait_quiet(3000);
+    end
+    end_drop_case(1);
+
+    // Hold a marked event in the packer, one in the scan stage and one in the FIFO while a drop arrives
+    // Only the first event's header is taken. Its three hits and trailer fill the output, so the second event, cut
+    // by the time reset, cannot push its trailer until out_ready rises.
+    begin_drop_case("drops: events marked by a time reset in every stage, then a drop in the new time base", 256, 1024,
+                    256, 512);
+    ready_mode = 3;
+    headers_taken = 1;
+    s = cycle + 20;
+    for (int k = 0; k < 3; k++) begin
+      push_stamped_edge(0, 1, 1, model.now_at(s + 2 * k), s + 2 * k);
+      push_stamped_edge(0, 1, 0, model.now_at(s + 2 * k) + 16, s + 2 * k + 1);
+    end
+    for (int k = 0; k < 4; k++)
+      push_command(0, s + 60 + 2 * k);
+    reset_cycle = s + 120;
+    push_command(1, reset_cycle - 1);
+    wait_until(reset_cycle + 1);
+    fill_ring(3, 2, reset_cycle + 10);
+    force_drop(3, 2, reset_cycle + 90);
+    push_command(0, reset_cycle + 100);
+    wait_until(reset_cycle + 150);
+    ready_mode = 0;
+    end_drop_case(0);
+  endtask
+
+  // Drops across the 2^20 wrap of now, and a drop record that ages
+  // The record is cleared 2^18 units after the drop. Without that, a window starting 2^19 + 2^17 units after the drop
+  // would read the drop time as newer than its start.
+  task automatic drop_ageing();
+    longint start;
+    longint arrival;
+    begin_drop_case("drops: a drop before the wrap of now, windows across it, and a drop record 2^18 units old",
+                    1024, 1024, 1024, 2048);
+    reg_write_value(REG_TIME_RESET_VALUE, 32'hFF000);
+    start = cycle + 4;
+    push_command(1, start - 2);
+    wait_until(start);
+    arrival = start + 240;
+    fill_ring(1, 12, start + 150);
+    force_drop(1, 12, arrival);
+    push_command(0, start + 260);
+    push_command(0, start + 330);
+    wait_cycles(600);
+    wait_quiet(3000);
+    note("drops: waiting for the drop record to age");
+    push_command(0, arrival + 16384 + 100);
+    push_command(0, arrival + 40960 + 63);
+    wait_until(arrival + 40960 + 100);
+    end_drop_case(0);
+  endtask
+
+  // A full trigger FIFO, so that the trigger after the lost one carries LOST and DROPPED together
+  task automatic drop_lost();
+    longint s;
+    begin_drop_case("drops: nine triggers in a row fill the trigger FIFO after a drop in their windows", 1024, 4096,
+                    2048, 2048);
+    s = cycle + 20;
+    fill_ring(2, 14, s);
+    force_drop(2, 14, s + 100);
+    for (int k = 0; k < 9; k++)
+      push_command(0, s + 250 + k);
+    push_command(0, s + 350);
+    wait_cycles(450);
+    end_drop_case(0);
+  endtask
+
+  // Events cut by ageing while out_ready is held low, with one drop before the first mark and one after the last
+  // The first event holds 32 hits and ages in the packer. The next two triggers, whose windows start after the first
+  // drop, age in the scan stage and in the trigger FIFO. The second drop counts only for a trigger taken after them.
+  task automatic drop_cut();
+    longint s;
+    longint aged;
+    int third;
+    begin_drop_case("drops: out_ready held low until events age, drops before and after their marks", 1024, 2048, 2048,
+                    2048);
+    ready_mode = 2;
+    s = cycle + 140;
+    fill_ring(1, 4, s - 120);
+    push_command(0, s);
+    force_drop(1, 4, s + 100);
+    push_command(0, s + 300);
+    push_command(0, s + 400);
+    wait_until(s + 402);
+    third = model.triggers.size() - 1;
+    aged = model.aged_cycle_of(third);
+    wait_until(aged - 120);
+    fill_ring(2, 11, aged - 100);
+    push_command(0, aged + 20);
+    force_drop(2, 11, aged + 40);
+    wait_until(aged + 100);
+    ready_mode = 0;
+    end_drop_case(0);
+  endtask
+
   // Run control
   bit settings_read = 0;
 
@@ -2114,6 +2547,7 @@
     auto_trigger_min_gap = 1;
     if (!$value$plusargs("trace_channel=%d", trace_channel))
       trace_channel = -1;
+    trace_drops = $test$plusargs("trace_drops");
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 12.5;
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
@@ -2145,7 +2579,12 @@
     scan_en = 0;
     scan_in = 0;
     clear_channels();
-    watchdog_cycles = (test_name == "backpressure") ? 60000 : (test_name == "overload") ? 400000 : 40000;
+    case (test_name)
+      "backpressure", "drop_cut": watchdog_cycles = 100000;
+      "time_reset", "drop_ageing": watchdog_cycles = 120000;
+      "overload": watchdog_cycles = 400000;
+      default: watchdog_cycles = 40000;
+    endcase
     note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_reg phase %0.3f ns", test_name, seed, period_ns,
                    reg_phase_ns));
 
@@ -2178,6 +2617,14 @@
       "backpressure": test_backpressure();
       "overflow": test_overflow();
       "overload": test_overload();
+      "drop_window": drop_window();
+      "drop_accept": drop_accept();
+      "drop_latency": drop_latency();
+      "drop_handoff": drop_handoff();
+      "drop_time_reset": drop_time_reset();
+      "drop_ageing": drop_ageing();
+      "drop_lost": drop_lost();
+      "drop_cut": drop_cut();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
