// tdc_evb reference model

// The model works at transaction level on core cycle numbers. The bench feeds it the accepted edge words, the
// sampled commands, the register writes and the words it sees leave the block, and asks it for the expected events
// and counter values. Where the specification leaves the timing free, the model keeps a range instead of a value:
//  - an edge is taken by the engine some cycles after its acceptance, at most PROCESS_LAG cycles later;
//  - a pending leading edge past MAX_WIDTH + GUARD is swept within SWEEP_LAG cycles;
//  - a hit is certainly freed only by a scan that the bench has seen end, because background freeing has no bound.
// A hit whose ring may or may not have had room is optional in its event, and a trigger that may or may not have
// found the trigger FIFO full is resolved from the event IDs that leave the block. A counter read is checked against
// the counts that had certainly happened when the access started and could have happened when it was acknowledged.
// STATUS is checked the same way against the events that can have been pending in some cycle of the access.
// The cuts of an event by a time reset or by aging are checked by rule in the bench, from the cycles returned here.
// A case that these ranges cannot decide, such as a leading edge that could be swept before its trailing edge, is a
// fault of the traffic and is reported in errors.

package tdc_evb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {HIT_PENDING, HIT_STORED, HIT_OPTIONAL, HIT_DROPPED} hit_state_e;
  typedef enum int {FATE_ACCEPTED, FATE_DROPPED, FATE_UNSURE} fate_e;
  typedef enum int {DROPPED_FREE, DROPPED_REQUIRED, DROPPED_FORBIDDEN} dropped_bound_e;

  localparam longint NEVER = 64'sd1 <<< 60;
  localparam longint EPOCH_SPAN = 64'sd1 <<< 32;
  localparam longint AGE_LIMIT = 64'sd262144;
  localparam int DERAND_DEPTH = 16;
  localparam int PROCESS_LAG = DERAND_DEPTH + 8;
  localparam int SWEEP_LAG = 320;
  localparam int THRESHOLD_LAG = 4;
  localparam int RESOLVE_LAG = PROCESS_LAG + THRESHOLD_LAG + 2;

  // A hit is written or dropped LANE_DELAY to PROCESS_LAG cycles after its trailing edge is accepted, and a drop
  // reaches the trigger FIFO DROP_STAGES cycles later
  localparam int LANE_DELAY = 5;
  localparam int DROP_STAGES = 2;

  // A trigger sampled in cycle c is pushed into the trigger FIFO in cycle c + PUSH_DELAY. TRIGGERS and
  // TRIGGERS_LOST show it COUNT_DELAY cycles after that push, and EVENTS shows a trailer EVENTS_DELAY cycles
  // after its transfer, since the increments are registered before the counters.
  localparam int PUSH_DELAY = 2;
  localparam int COUNT_DELAY = 2;
  localparam int EVENTS_DELAY = 3;

  // Counter indices
  localparam int CNT_EDGE_DROPS = 0;
  localparam int CNT_HIT_DROPS = 4;
  localparam int CNT_TRIGGERS = 8;
  localparam int CNT_TRIGGERS_LOST = 9;
  localparam int CNT_EVENTS = 10;
  localparam int CNT_CMD_RESERVED = 11;

  // Register addresses
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_MAX_WIDTH = 8'h02;
  localparam int REG_LATENCY = 8'h03;
  localparam int REG_WIDTH = 8'h04;
  localparam int REG_GUARD = 8'h05;
  localparam int REG_TIME_RESET_VALUE = 8'h06;
  localparam int REG_NOW = 8'h07;
  localparam int REG_EDGE_DROPS = 8'h08;
  localparam int REG_HIT_DROPS = 8'h0C;
  localparam int REG_TRIGGERS = 8'h10;
  localparam int REG_TRIGGERS_LOST = 8'h11;
  localparam int REG_EVENTS = 8'h12;
  localparam int REG_CMD_RESERVED = 8'h13;
  localparam int REG_STATUS = 8'h14;
  localparam int ID_VALUE = 32'h7DC0_0004;

  // An epoch is a stretch of the time base between resets. A core reset opens an invalid one.
  typedef struct {
    longint start_cycle;
    int start_value;
    bit valid;
    bit from_time_reset;
  } epoch_t;

  typedef struct {
    longint cycle;
    int control;
    int max_width;
    int latency;
    int width;
    int guard;
    int time_reset_value;
  } config_t;

  typedef struct {
    longint lo;
    longint hi;
    bit certain;
  } increment_t;

  typedef struct {
    longint leading;
    int leading20;
    longint eligible;
    longint accepted;
    bit future;
    bit doomed;
    int increment;
  } lead_t;

  typedef struct {
    longint leading;
    int leading20;
    int width;
    int epoch;
    longint insert_lo;
    longint insert_hi;
    hit_state_e state;
    int increment;
    bit future;
  } hit_t;

  // Cycles in which the drop of a hit may reach the trigger FIFO
  typedef struct {
    int channel;
    int index;
    longint first;
    longint last;
  } drop_window_t;

  typedef struct {
    int id;
    longint command_cycle;
    int time20;
    longint time_abs;
    longint window_start;
    longint window_end;
    int latency;
    int width;
    int epoch;
    fate_e fate;
    int lost_increment;
    longint header_cycle;
    longint trailer_cycle;
    longint reset_cycle;
  } trigger_t;

  typedef struct {
    bit [31:0] word;
    bit optional;
    bit observable;
    int channel;
    int index;
  } expected_hit_t;

  function automatic int signed20(int value);
    int v;
    v = value & 32'hFFFFF;
    if (v >= 32'h80000)
      v = v - 32'h100000;
    return v;
  endfunction

  function automatic longint ceil16(longint value);
    if (value <= 0)
      return 0;
    return (value + 15) / 16;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  class tdc_evb_model;

    epoch_t epochs[$];
    config_t configs[$];
    increment_t increments[16][$];
    lead_t pending[64][$];
    hit_t hits[64][$];
    int first_live[64];
    int first_unresolved[64];
    longint recent_accepts[4][$];
    trigger_t triggers[$];
    int first_open;
    int next_id;
    bit in_reset;
    longint current_cycle;
    longint pending_reset_cycle;
    longint core_reset_cycles[$];
    string errors[$];

    // Threshold history, indexed by cycle
    longint possible_run[$];
    longint certain_run[$];
    int threshold_epoch[$];
    longint scan_cycles[$];
    longint scan_floors[$];

    // Hits that a full ring dropped or may have dropped, in the order of their resolution
    drop_window_t drop_windows[$];

    // Statistics
    int optional_hits;
    int observed_hits;
    int unsure_triggers;
    int expired_edges;
    int lone_trailing_edges;
    int full_ring_edges;
    int filtered_edges;
    int swept_edges;

    function new();
      config_t c;
      c.cycle = 0;
      set_reset_config(c);
      configs.push_back(c);
      in_reset = 1;
      current_cycle = -1;
      pending_reset_cycle = NEVER;
      next_id = 0;
      first_open = 0;
      for (int ch = 0; ch < 64; ch++) begin
        first_live[ch] = 0;
        first_unresolved[ch] = 0;
      end
      optional_hits = 0;
      observed_hits = 0;
      unsure_triggers = 0;
      expired_edges = 0;
      lone_trailing_edges = 0;
      full_ring_edges = 0;
      filtered_edges = 0;
      swept_edges = 0;
    endfunction

    function void set_reset_config(ref config_t c);
      c.control = 1;
      c.max_width = 1024;
      c.latency = 4096;
      c.width = 2048;
      c.guard = 2048;
      c.time_reset_value = 0;
    endfunction

    function void error(string message);
      errors.push_back($sformatf("model, cycle %0d: %s", current_cycle, message));
    endfunction

    // Time base

    function int epoch_index_at(longint cycle);
      for (int e = epochs.size() - 1; e >= 0; e--)
        if (epochs[e].start_cycle <= cycle)
          return e;
      return -1;
    endfunction

    function int epoch_number_at(longint cycle);
      int e;
      e = epoch_index_at(cycle);
      return (e < 0 || !epochs[e].valid) ? -1 : e;
    endfunction

    function longint abs_at(longint cycle);
      int e;
      e = epoch_number_at(cycle);
      if (e < 0)
        return -NEVER;
      return e * EPOCH_SPAN + epochs[e].start_value + 16 * (cycle - epochs[e].start_cycle);
    endfunction

    function int now_at(longint cycle);
      int e;
      e = epoch_number_at(cycle);
      if (e < 0)
        return 0;
      return int'((epochs[e].start_value + 16 * (cycle - epochs[e].start_cycle)) & 32'hFFFFF);
    endfunction

    function longint unwrap(int stamp, longint cycle);
      return abs_at(cycle) + signed20(stamp - now_at(cycle));
    endfunction

    function config_t config_at(longint cycle);
      for (int i = configs.size() - 1; i >= 0; i--)
        if (configs[i].cycle <= cycle)
          return configs[i];
      return configs[0];
    endfunction

    // Core reset, asserted in cycle `cycle`
    function void core_reset(longint cycle);
      config_t c;
      epoch_t e;
      core_reset_cycles.push_back(cycle);
      while (epochs.size() > 0 && epochs[epochs.size() - 1].start_cycle > cycle)
        void'(epochs.pop_back());
      e.start_cycle = cycle;
      e.start_value = 0;
      e.valid = 0;
      e.from_time_reset = 0;
      epochs.push_back(e);
      c.cycle = cycle;
      set_reset_config(c);
      configs.push_back(c);
      in_reset = 1;
      for (int ch = 0; ch < 64; ch++) begin
        pending[ch].delete();
        first_live[ch] = hits[ch].size();
        for (int i = first_unresolved[ch]; i < hits[ch].size(); i++) begin
          hits[ch][i].state = HIT_OPTIONAL;
          add_drop_window(ch, i);
        end
        first_unresolved[ch] = hits[ch].size();
      end
      for (int j = first_open; j < triggers.size(); j++)
        if (triggers[j].fate == FATE_UNSURE)
          triggers[j].fate = FATE_DROPPED;
      first_open = triggers.size();
      for (int k = 0; k < 16; k++)
        increments[k].delete();
      next_id = 0;
      pending_reset_cycle = NEVER;
    endfunction

    // First cycle with hitN_ready high after a core reset, in which now is 16
    function void core_start(longint cycle);
      epoch_t e;
      e.start_cycle = cycle;
      e.start_value = 16;
      e.valid = 1;
      e.from_time_reset = 0;
      epochs.push_back(e);
      in_reset = 0;
    endfunction

    // Registers

    function void write_register(int address, int data, longint cycle);
      config_t c;
      bit [31:0] value;
      value = data;
      c = configs[configs.size() - 1];
      c.cycle = cycle;
      case (address)
        REG_CONTROL: c.control = value & 1;
        REG_MAX_WIDTH: c.max_width = (value > 4095) ? 4095 : value;
        REG_LATENCY: c.latency = (value > 131071) ? 131071 : value;
        REG_WIDTH: c.width = (value > 8191) ? 8191 : value;
        REG_GUARD: c.guard = (value > 65535) ? 65535 : value;
        REG_TIME_RESET_VALUE: c.time_reset_value = value & 32'hFFFFF;
        default: return;
      endcase
      configs.push_back(c);

      // The sweep compares with the current MAX_WIDTH and GUARD
      if (address == REG_MAX_WIDTH || address == REG_GUARD)
        for (int ch = 0; ch < 64; ch++)
          for (int i = 0; i < pending[ch].size(); i++)
            if (!pending[ch][i].doomed)
              pending[ch][i].eligible = max2(cycle, cycle + ceil16(c.max_width + c.guard + 1 -
                                                                   (abs_at(cycle) - pending[ch][i].leading)));
    endfunction

    function bit [31:0] config_value(int address, longint cycle);
      config_t c;
      c = config_at(cycle);
      case (address)
        REG_CONTROL: return c.control;
        REG_MAX_WIDTH: return c.max_width;
        REG_LATENCY: return c.latency;
        REG_WIDTH: return c.width;
        REG_GUARD: return c.guard;
        REG_TIME_RESET_VALUE: return c.time_reset_value;
        default: return 0;
      endcase
    endfunction

    function int add_increment(int counter, longint lo, longint hi, bit certain);
      increment_t inc;
      inc.lo = lo;
      inc.hi = hi;
      inc.certain = certain;
      increments[counter].push_back(inc);
      return increments[counter].size() - 1;
    endfunction

    function void counter_range(int counter, longint start, longint finish, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      for (int i = 0; i < increments[counter].size(); i++) begin
        if (increments[counter][i].certain && increments[counter][i].hi <= start)
          lo++;
        if (increments[counter][i].lo <= finish)
          hi++;
      end
    endfunction

    // Checks a read that executed somewhere in cycles [start, finish]
    function bit check_read(int address, bit [31:0] value, longint start, longint finish, output string expected);
      longint lo;
      longint hi;
      int counter;
      counter = -1;
      if (address == REG_ID) begin
        expected = $sformatf("0x%08x", ID_VALUE);
        return value == ID_VALUE;
      end
      if (address >= REG_CONTROL && address <= REG_TIME_RESET_VALUE) begin
        expected = $sformatf("0x%08x", config_value(address, finish));
        return value == config_value(address, finish);
      end
      if (address == REG_NOW) begin
        expected = $sformatf("now of cycles %0d to %0d (0x%05x to 0x%05x)", start, finish, now_at(start),
                             now_at(finish));
        for (longint x = start; x <= finish; x++)
          if (value == now_at(x))
            return 1;
        return 0;
      end
      if (address == REG_STATUS)
        return check_status(value, start, finish, expected);
      if (address >= REG_EDGE_DROPS && address < REG_EDGE_DROPS + 4)
        counter = CNT_EDGE_DROPS + address - REG_EDGE_DROPS;
      else if (address >= REG_HIT_DROPS && address < REG_HIT_DROPS + 4)
        counter = CNT_HIT_DROPS + address - REG_HIT_DROPS;
      else if (address == REG_TRIGGERS)
        counter = CNT_TRIGGERS;
      else if (address == REG_TRIGGERS_LOST)
        counter = CNT_TRIGGERS_LOST;
      else if (address == REG_EVENTS)
        counter = CNT_EVENTS;
      else if (address == REG_CMD_RESERVED)
        counter = CNT_CMD_RESERVED;
      if (counter < 0) begin
        expected = "0";
        return value == 0;
      end
      counter_range(counter, start, finish, lo, hi);
      expected = (lo == hi) ? $sformatf("%0d", lo) : $sformatf("%0d to %0d", lo, hi);
      return value >= lo && value <= hi;
    endfunction

    // Events pending in a cycle, counted from the accepted triggers and the transferred trailers
    // An event is pending from its trigger's push into the trigger FIFO up to and including the cycle in which its
    // trailer is transferred, or until a core reset. A trigger of unsure fate counts only in the upper bound.
    function void pending_range(longint cycle, output int lo, output int hi);
      lo = 0;
      hi = 0;
      for (int j = 0; j < triggers.size(); j++) begin
        if (triggers[j].command_cycle + PUSH_DELAY > cycle)
          break;
        if (triggers[j].fate == FATE_DROPPED || triggers[j].trailer_cycle < cycle)
          continue;
        if (core_reset_between(triggers[j].command_cycle, cycle))
          continue;
        hi++;
        if (triggers[j].fate == FATE_ACCEPTED)
          lo++;
      end
    endfunction

    function bit core_reset_between(longint after, longint last);
      foreach (core_reset_cycles[k])
        if (core_reset_cycles[k] > after && core_reset_cycles[k] <= last)
          return 1;
      return 0;
    endfunction

    // A read of 1 needs a cycle of the access in which an event can be pending, and a read of 0 one in which none
    // can be. Bits 31:1 read 0.
    function bit check_status(bit [31:0] value, longint start, longint finish, output string expected);
      bit one_possible;
      bit zero_possible;
      int lo;
      int hi;
      one_possible = 0;
      zero_possible = 0;
      for (longint x = start; x <= finish; x++) begin
        pending_range(x, lo, hi);
        if (hi > 0)
          one_possible = 1;
        if (lo == 0)
          zero_possible = 1;
      end
      if (one_possible && zero_possible)
        expected = "0 or 1";
      else if (one_possible)
        expected = "1";
      else
        expected = "0";
      if (value == 1)
        return one_possible;
      if (value == 0)
        return zero_possible;
      return 0;
    endfunction

    // Commands, sampled at the end of cycle `cycle`

    function void command(longint cycle, int code);
      config_t c;
      if (epoch_number_at(cycle) < 0 || epoch_number_at(cycle + 1) < 0)
        return;
      c = config_at(cycle + 1);
      case (code)
        0: if (c.control & 1) add_trigger(cycle, c);
        1: begin
          epoch_t e;
          e.start_cycle = cycle + 2;
          e.start_value = c.time_reset_value;
          e.valid = 1;
          e.from_time_reset = 1;
          epochs.push_back(e);
          pending_reset_cycle = cycle + 1;
          for (int j = first_open; j < triggers.size(); j++)
            if (triggers[j].command_cycle < cycle && triggers[j].reset_cycle == NEVER)
              triggers[j].reset_cycle = cycle + 1;
        end
        2: next_id = 0;
        3: void'(add_increment(CNT_CMD_RESERVED, cycle + 1, cycle + 2, 1));
      endcase
    endfunction

    function longint start_cycle_of(int j);
      config_t c;
      longint need;
      c = config_at(current_cycle);
      need = c.max_width + c.guard - (triggers[j].time_abs - triggers[j].window_end);
      return triggers[j].command_cycle + 1 + ceil16(need);
    endfunction

    // First cycle in which trigger j meets its start condition, with the settings it was taken with
    function longint earliest_start(int j);
      config_t c;
      longint need;
      c = config_at(triggers[j].command_cycle + 1);
      need = c.max_width + c.guard - (triggers[j].time_abs - triggers[j].window_end);
      return triggers[j].command_cycle + 1 + ceil16(need);
    endfunction

    function longint aged_cycle_of(int j);
      return triggers[j].command_cycle + 1 + ceil16(AGE_LIMIT - (triggers[j].time_abs - triggers[j].window_start));
    endfunction

    function bit flagged_at(int j, longint cycle);
      return triggers[j].epoch != epoch_number_at(cycle) || triggers[j].reset_cycle < cycle ||
             aged_cycle_of(j) <= cycle;
    endfunction

    function void add_trigger(longint cycle, config_t c);
      trigger_t t;
      int low;
      int high;
      int outstanding;
      int certain_outstanding;
      int waiting;
      bit waiting_seen;
      longint x;
      x = cycle + 1;
      t.id = next_id;
      next_id = (next_id + 1) % 4096;
      t.command_cycle = cycle;
      t.time20 = now_at(x);
      t.time_abs = abs_at(x);
      t.latency = c.latency;
      t.width = c.width;
      t.window_start = t.time_abs - c.latency;
      t.window_end = t.window_start + c.width;
      t.epoch = epoch_number_at(x);
      t.header_cycle = NEVER;
      t.trailer_cycle = NEVER;
      t.reset_cycle = NEVER;
      t.lost_increment = -1;
      void'(add_increment(CNT_TRIGGERS, cycle + PUSH_DELAY + COUNT_DELAY, cycle + PUSH_DELAY + COUNT_DELAY, 1));

      // Bound the trigger FIFO's fill. A trigger that cannot have started is still queued, and at most three
      // triggers are outside the FIFO before their headers leave.
      outstanding = 0;
      certain_outstanding = 0;
      waiting = 0;
      waiting_seen = 0;
      for (int j = first_open; j < triggers.size(); j++) begin
        if (triggers[j].fate == FATE_DROPPED)
          continue;
        if (triggers[j].header_cycle <= x - 1)
          continue;
        outstanding++;
        if (triggers[j].fate == FATE_ACCEPTED)
          certain_outstanding++;
        if (!waiting_seen && !flagged_at(j, x + 1) && start_cycle_of(j) > x + 1)
          waiting_seen = 1;
        if (waiting_seen && triggers[j].fate == FATE_ACCEPTED)
          waiting++;
      end
      high = outstanding;
      low = (waiting > certain_outstanding - 3) ? waiting : certain_outstanding - 3;
      if (high < 8) begin
        t.fate = FATE_ACCEPTED;
      end else if (low >= 8) begin
        t.fate = FATE_DROPPED;
        t.lost_increment = add_increment(CNT_TRIGGERS_LOST, cycle + PUSH_DELAY + COUNT_DELAY,
                                         cycle + PUSH_DELAY + COUNT_DELAY, 1);
      end else begin
        t.fate = FATE_UNSURE;
        t.lost_increment = add_increment(CNT_TRIGGERS_LOST, cycle + PUSH_DELAY + COUNT_DELAY, NEVER, 0);
        unsure_triggers++;
      end
      triggers.push_back(t);
    endfunction

    // Resolution from the output stream
    function void resolve_trigger(int j, bit accepted);
      if (triggers[j].fate != FATE_UNSURE)
        return;
      if (accepted) begin
        triggers[j].fate = FATE_ACCEPTED;
        increments[CNT_TRIGGERS_LOST][triggers[j].lost_increment].lo = NEVER;
      end else begin
        triggers[j].fate = FATE_DROPPED;
        increments[CNT_TRIGGERS_LOST][triggers[j].lost_increment].certain = 1;
        increments[CNT_TRIGGERS_LOST][triggers[j].lost_increment].hi = triggers[j].command_cycle + PUSH_DELAY +
                                                                       COUNT_DELAY;
      end
    endfunction

    // A scan frees every hit older than its floor on every channel that holds hits. The floor is the window start
    // of the oldest trigger that can still have been unsent when the scan started.
    function void header_seen(int j, longint cycle);
      longint floor;
      longint start;
      triggers[j].header_cycle = cycle;
      start = start_cycle_of(j);
      if (flagged_at(j, cycle) || triggers[j].epoch != epoch_number_at(cycle))
        return;
      floor = triggers[j].window_start;
      for (int i = first_open; i < j; i++) begin
        if (triggers[i].fate == FATE_DROPPED)
          continue;
        if (triggers[i].trailer_cycle != NEVER && triggers[i].trailer_cycle < start - 2)
          continue;
        if (triggers[i].epoch != triggers[j].epoch)
          floor = -NEVER;
        else
          floor = min2(floor, triggers[i].window_start);
      end
      scan_cycles.push_back(cycle);
      scan_floors.push_back(floor);
    endfunction

    function void trailer_seen(int j, longint cycle);
      triggers[j].trailer_cycle = cycle;
      void'(add_increment(CNT_EVENTS, cycle + EVENTS_DELAY, cycle + EVENTS_DELAY, 1));
      while (first_open < triggers.size() &&
             (triggers[first_open].fate == FATE_DROPPED || triggers[first_open].trailer_cycle < cycle - 8))
        first_open++;
    endfunction

    // Edges

    function void edge_accepted(int port, bit [24:0] word, longint cycle);
      int ch;
      int stamp;
      longint stamp_abs;
      epoch_t e;
      config_t c;
      int lane;
      lane = port;
      ch = 16 * port + word[24:21];
      stamp = word[19:0];
      c = config_at(cycle);
      if (epoch_number_at(cycle) < 0) begin
        error($sformatf("edge accepted on port %0d while the core is in reset", port));
        return;
      end
      recent_accepts[lane].push_back(cycle);
      while (recent_accepts[lane].size() > 0 && recent_accepts[lane][0] < cycle - PROCESS_LAG)
        void'(recent_accepts[lane].pop_front());
      e = epochs[epoch_number_at(cycle)];

      // Apply the filter after a time reset
      if (e.from_time_reset) begin
        longint since_lo;
        longint since_hi;
        bit drop_early;
        bit drop_late;
        since_lo = abs_at(cycle + 1) - abs_at(e.start_cycle);
        since_hi = abs_at(cycle + PROCESS_LAG) - abs_at(e.start_cycle);
        drop_early = signed20(stamp - e.start_value) < 0 || signed20(stamp - now_at(cycle + 1)) > 0;
        drop_late = signed20(stamp - e.start_value) < 0 || signed20(stamp - now_at(cycle + PROCESS_LAG)) > 0;
        if (since_lo < c.guard && (drop_early || drop_late)) begin
          if (since_hi < c.guard && drop_early && drop_late) begin
            filtered_edges++;
            void'(add_increment(CNT_EDGE_DROPS + lane, cycle + 1, cycle + PROCESS_LAG, 1));
            return;
          end
          error($sformatf("edge 0x%07x on port %0d may or may not pass the filter after the time reset", word, port));
          void'(add_increment(CNT_EDGE_DROPS + lane, cycle + 1, NEVER, 0));
          return;
        end
      end

      stamp_abs = unwrap(stamp, cycle);
      if (word[20])
        leading_edge(lane, ch, stamp, stamp_abs, cycle, c);
      else
        trailing_edge(lane, ch, stamp, stamp_abs, cycle, c);
    endfunction

    function void leading_edge(int lane, int ch, int stamp, longint stamp_abs, longint cycle, config_t c);
      int count_lo;
      int count_hi;
      lead_t entry;
      count_hi = pending[ch].size();
      count_lo = 0;
      for (int i = 0; i < pending[ch].size(); i++)
        if (pending[ch][i].eligible > cycle + PROCESS_LAG)
          count_lo++;
      if (count_hi < 16) begin
        entry.leading = stamp_abs;
        entry.leading20 = stamp;
        entry.doomed = 0;
        entry.increment = -1;
        entry.accepted = cycle;
        entry.future = stamp_abs > abs_at(cycle);
        entry.eligible = cycle + ceil16(c.max_width + c.guard + 1 - (abs_at(cycle) - stamp_abs));

        // The sweep's unsigned age test reads an edge stamped after now as expired
        if (entry.future)
          entry.eligible = cycle + 2;
        pending[ch].push_back(entry);
      end else if (count_lo >= 16) begin
        full_ring_edges++;
        void'(add_increment(CNT_EDGE_DROPS + lane, cycle + 1, cycle + PROCESS_LAG, 1));
      end else begin
        error($sformatf("channel %0d: a full pairing ring may or may not have been swept", ch));
      end
    endfunction

    function void trailing_edge(int lane, int ch, int stamp, longint stamp_abs, longint cycle, config_t c);
      int width;
      while (pending[ch].size() > 0) begin
        width = (stamp - pending[ch][0].leading20) & 32'hFFFFF;
        if (width > c.max_width) begin
          expired_edges++;
          if (!pending[ch][0].doomed) begin
            if (pending[ch][0].eligible <= cycle + PROCESS_LAG)
              void'(add_increment(CNT_EDGE_DROPS + lane, min2(pending[ch][0].eligible, cycle + 1),
                                  cycle + PROCESS_LAG, 1));
            else
              void'(add_increment(CNT_EDGE_DROPS + lane, cycle + 1, cycle + PROCESS_LAG, 1));
          end
          void'(pending[ch].pop_front());
          continue;
        end
        // A trailing edge taken right behind its leading edge pairs it before any sweep
        if ((pending[ch][0].doomed || pending[ch][0].eligible <= cycle + PROCESS_LAG) &&
            !(pending[ch][0].future && pending[ch][0].accepted == cycle - 1))
          error($sformatf("channel %0d: leading edge 0x%05x may be swept before its trailing edge 0x%05x", ch,
                          pending[ch][0].leading20, stamp));
        add_hit(ch, pending[ch][0].leading, pending[ch][0].leading20, width, cycle, pending[ch][0].future);
        void'(pending[ch].pop_front());
        return;
      end
      lone_trailing_edges++;
      void'(add_increment(CNT_EDGE_DROPS + lane, cycle + 1, cycle + PROCESS_LAG, 1));
    endfunction

    function void add_hit(int ch, longint leading, int leading20, int width, longint cycle, bit future);
      hit_t h;
      h.leading = leading;
      h.leading20 = leading20;
      h.width = width;
      h.epoch = epoch_number_at(cycle);
      h.insert_lo = cycle + 1;
      h.insert_hi = cycle + PROCESS_LAG;
      h.state = HIT_PENDING;
      h.increment = -1;
      h.future = future;
      hits[ch].push_back(h);
    endfunction

    // Cycle advance, called once for every core cycle before that cycle's edges and commands

    function void tick(longint cycle);
      current_cycle = cycle;
      if (cycle == pending_reset_cycle + 1)
        apply_time_reset(cycle - 1);
      if (!in_reset)
        sweep(cycle);
      record_thresholds(cycle);
      for (int ch = 0; ch < 64; ch++)
        resolve_hits(ch, cycle);
    endfunction

    function void apply_time_reset(longint last);
      int straddling;
      pending_reset_cycle = NEVER;

      // Counts near the reset may or may not have happened
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < increments[k].size(); i++)
          if (increments[k][i].lo <= last + 1 && increments[k][i].hi > last) begin
            increments[k][i].certain = 0;
            increments[k][i].hi = NEVER;
          end
      for (int ch = 0; ch < 64; ch++)
        pending[ch].delete();
      for (int lane = 0; lane < 4; lane++) begin
        straddling = 0;
        for (int i = 0; i < recent_accepts[lane].size(); i++)
          if (recent_accepts[lane][i] > last - PROCESS_LAG)
            straddling++;
        repeat (straddling)
          void'(add_increment(CNT_EDGE_DROPS + lane, last + 1, NEVER, 0));
      end
    endfunction

    function void sweep(longint cycle);
      for (int ch = 0; ch < 64; ch++) begin
        for (int i = 0; i < pending[ch].size(); i++) begin
          if (pending[ch][i].eligible > cycle)
            break;
          if (!pending[ch][i].doomed) begin
            swept_edges++;
            pending[ch][i].doomed = 1;
            pending[ch][i].increment = add_increment(CNT_EDGE_DROPS + ch / 16, pending[ch][i].eligible,
                                                     pending[ch][i].eligible + SWEEP_LAG, 1);
          end
        end
        while (pending[ch].size() > 0 && pending[ch][0].doomed && pending[ch][0].eligible + SWEEP_LAG <= cycle)
          void'(pending[ch].pop_front());
      end
    endfunction

    // Floors for freeing hits. The possible floor is the newest floor that the block could use in a cycle, and the
    // certain floor the newest one that a finished scan has applied. Triggers that a time reset or aging has
    // flagged need no hits, so they do not hold the possible floor back.
    function void record_thresholds(longint cycle);
      longint y;
      longint base;
      longint age;
      longint newest;
      longint possible;
      longint certain;
      bit any_certain;
      bit same;
      int epoch;
      config_t c;
      y = cycle - THRESHOLD_LAG;
      if (y < 0)
        return;
      epoch = epoch_number_at(y);
      same = threshold_epoch.size() > 0 && threshold_epoch[threshold_epoch.size() - 1] == epoch;
      if (epoch < 0) begin
        possible_run.push_back(-NEVER);
        certain_run.push_back(-NEVER);
        threshold_epoch.push_back(epoch);
        return;
      end
      c = config_at(y);
      base = abs_at(y) - c.latency - c.max_width - c.guard;
      age = abs_at(y) - AGE_LIMIT;
      newest = -NEVER;
      any_certain = 0;
      for (int j = first_open; j < triggers.size(); j++) begin
        if (triggers[j].fate == FATE_DROPPED)
          continue;
        if (triggers[j].command_cycle + 1 > y + 1)
          break;
        if (triggers[j].trailer_cycle < y - 2)
          continue;
        if (flagged_at(j, y))
          continue;
        newest = max2(newest, triggers[j].window_start);
        if (triggers[j].fate == FATE_ACCEPTED && triggers[j].command_cycle + 2 <= y &&
            triggers[j].trailer_cycle > y + 2) begin
          any_certain = 1;
          break;
        end
      end
      possible = any_certain ? newest : max2(newest, base);
      possible = max2(possible, age);
      if (same)
        possible = max2(possible, possible_run[possible_run.size() - 1]);
      possible_run.push_back(possible);

      certain = same ? certain_run[certain_run.size() - 1] : -NEVER;
      while (scan_cycles.size() > 0 && scan_cycles[0] <= y) begin
        if (epoch_number_at(scan_cycles[0]) == epoch)
          certain = max2(certain, scan_floors[0]);
        void'(scan_cycles.pop_front());
        void'(scan_floors.pop_front());
      end
      certain_run.push_back(certain);
      threshold_epoch.push_back(epoch);
    endfunction

    function void resolve_hits(int ch, longint cycle);
      int lo;
      int hi;
      longint epoch_end;
      while (first_unresolved[ch] < hits[ch].size() &&
             hits[ch][first_unresolved[ch]].insert_hi + THRESHOLD_LAG + 2 <= cycle) begin
        int k;
        hit_t h;
        k = first_unresolved[ch];
        h = hits[ch][k];
        lo = 0;
        hi = 0;
        for (int i = first_live[ch]; i < k; i++) begin
          if (hits[ch][i].epoch != h.epoch)
            continue;
          if (hits[ch][i].state != HIT_STORED && hits[ch][i].state != HIT_OPTIONAL)
            continue;
          if (hits[ch][i].leading >= certain_run[h.insert_lo])
            hi++;
          if (hits[ch][i].state == HIT_STORED && hits[ch][i].leading >= possible_run[h.insert_hi])
            lo++;
        end
        epoch_end = (h.epoch + 1 < epochs.size()) ? epochs[h.epoch + 1].start_cycle - 1 : NEVER;
        if (h.insert_hi > epoch_end) begin
          hits[ch][k].state = HIT_OPTIONAL;
          if (hi >= 32)
            hits[ch][k].increment = add_increment(CNT_HIT_DROPS + ch / 16, h.insert_lo, NEVER, 0);
        end else if (hi < 32) begin
          hits[ch][k].state = HIT_STORED;
        end else if (lo >= 32) begin
          hits[ch][k].state = HIT_DROPPED;
          void'(add_increment(CNT_HIT_DROPS + ch / 16, h.insert_lo, h.insert_hi, 1));
        end else begin
          hits[ch][k].state = HIT_OPTIONAL;
          optional_hits++;
          hits[ch][k].increment = add_increment(CNT_HIT_DROPS + ch / 16, h.insert_lo, NEVER, 0);
        end
        if (hi >= 32)
          add_drop_window(ch, k);
        first_unresolved[ch]++;
      end

      // Forget hits that no later insertion can count
      if (cycle > 2 * RESOLVE_LAG) begin
        longint floor;
        floor = certain_run[cycle - 2 * RESOLVE_LAG];
        while (first_live[ch] < first_unresolved[ch] &&
               (hits[ch][first_live[ch]].leading < floor ||
                hits[ch][first_live[ch]].epoch < threshold_epoch[cycle - 2 * RESOLVE_LAG]))
          first_live[ch]++;
      end
    endfunction

    function void add_drop_window(int ch, int i);
      drop_window_t d;
      d.channel = ch;
      d.index = i;
      d.first = hits[ch][i].insert_lo - 1 + LANE_DELAY + DROP_STAGES;
      d.last = hits[ch][i].insert_hi + DROP_STAGES;
      drop_windows.push_back(d);
    endfunction

    // Settle a hit whose ring may have been full from a complete event that had to hold it if stored
    function void observe_hit(int ch, int i, bit present);
      int counter;
      if (hits[ch][i].state != HIT_OPTIONAL || hits[ch][i].increment < 0)
        return;
      counter = CNT_HIT_DROPS + ch / 16;
      observed_hits++;
      if (present) begin
        hits[ch][i].state = HIT_STORED;
        increments[counter][hits[ch][i].increment].lo = NEVER;
      end else begin
        hits[ch][i].state = HIT_DROPPED;
        increments[counter][hits[ch][i].increment].certain = 1;
        increments[counter][hits[ch][i].increment].hi = hits[ch][i].insert_hi;
      end
    endfunction

    // True when every hit of trigger j has been resolved
    function bit event_ready(int j);
      for (int ch = 0; ch < 64; ch++)
        if (first_unresolved[ch] < hits[ch].size() &&
            hits[ch][first_unresolved[ch]].leading < triggers[j].window_end &&
            hits[ch][first_unresolved[ch]].epoch <= triggers[j].epoch)
          return 0;
      return 1;
    endfunction

    // Dropped hits

    function longint epoch_last_cycle(int e);
      return (e + 1 < epochs.size()) ? epochs[e + 1].start_cycle - 1 : NEVER;
    endfunction

    // First cycle of trigger j's time base whose now is not before its window start
    function longint window_start_cycle(int j);
      longint first;
      first = epochs[triggers[j].epoch].start_cycle;
      return first + ceil16(triggers[j].window_start - abs_at(first));
    endfunction

    // Bound the DROPPED flag of trigger j, whose trailer was pushed in cycles trailer_lo to trailer_hi
    // A drop counts when it arrives in a cycle of the trigger's own time base, from the cycle whose now reaches ws up
    // to the trailer, since a time reset clears the record and both stages and marks the queued triggers. The model
    // leaves the engine's lag and the background freeing free, so it knows a drop only to an arrival range, and a
    // hit near a full ring only as possibly dropped. The flag is therefore required where a hit of the window was
    // certainly dropped (its drop arrives before the scan that would have read it), or where a certain drop's whole
    // range lies from ws to trailer_lo, clear of a time reset. It is forbidden where no possible drop's range meets
    // ws to trailer_hi. A marked event is never required, because drops after its mark do not count.
    function dropped_bound_e dropped_bound(int j, longint trailer_lo, longint trailer_hi, bit marked,
                                           output string why);
      int e;
      int low;
      int high;
      int mid;
      longint from;
      longint latest;
      longint epoch_first;
      longint epoch_last;
      bit possible;
      e = triggers[j].epoch;
      epoch_first = epochs[e].start_cycle;
      epoch_last = epoch_last_cycle(e);
      from = window_start_cycle(j);
      latest = min2(trailer_hi, epoch_last);
      possible = 0;
      why = "";

      // Find the first range that can reach ws
      low = 0;
      high = drop_windows.size();
      while (low < high) begin
        mid = (low + high) / 2;
        if (drop_windows[mid].last < from)
          low = mid + 1;
        else
          high = mid;
      end

      for (int k = low; k < drop_windows.size() && drop_windows[k].first <= latest; k++) begin
        drop_window_t d;
        hit_t h;
        d = drop_windows[k];
        h = hits[d.channel][d.index];
        if (d.last < from || (h.state != HIT_DROPPED && h.state != HIT_OPTIONAL))
          continue;
        if (!possible)
          why = $sformatf("channel %0d may have dropped hit 0x%05x in cycles %0d to %0d", d.channel, h.leading20,
                          d.first, d.last);
        possible = 1;
        if (h.state != HIT_DROPPED || marked)
          continue;
        if (h.epoch == e && !h.future && h.leading >= triggers[j].window_start &&
            h.leading < triggers[j].window_end) begin
          why = $sformatf("channel %0d dropped hit 0x%05x of the window", d.channel, h.leading20);
          return DROPPED_REQUIRED;
        end
        if (d.first >= from && d.last <= trailer_lo && d.first - 3 >= epoch_first && d.last <= epoch_last) begin
          why = $sformatf("channel %0d dropped hit 0x%05x in cycles %0d to %0d, after ws in cycle %0d", d.channel,
                          h.leading20, d.first, d.last, from);
          return DROPPED_REQUIRED;
        end
      end
      if (!possible)
        why = $sformatf("no hit may have been dropped in cycles %0d to %0d", from, latest);
      return possible ? DROPPED_FREE : DROPPED_FORBIDDEN;
    endfunction

    // DROPPED by the rule for hits dropped so that they would arrive in the given cycles: 1 or 0, or -1 where the
    // ranges of the trailer's push and of the event's mark leave it open
    // A time reset up to three cycles before the arrival clears the drop on its way.
    function int dropped_by_rule(int j, ref longint arrivals[$], input longint trailer_lo, input longint trailer_hi,
                                 input longint mark_lo, input longint mark_hi);
      int result;
      longint from;
      from = window_start_cycle(j);
      result = 0;
      foreach (arrivals[k]) begin
        if (epoch_number_at(arrivals[k]) != triggers[j].epoch || arrivals[k] < from ||
            epoch_number_at(arrivals[k] - 3) != triggers[j].epoch)
          continue;
        if (arrivals[k] <= trailer_lo && arrivals[k] <= mark_lo)
          return 1;
        if (arrivals[k] <= trailer_hi && arrivals[k] <= mark_hi)
          result = -1;
      end
      return result;
    endfunction

    function bit [31:0] header_word(int j);
      return {2'b10, 2'b00, triggers[j].id[11:0], triggers[j].time20[19:4]};
    endfunction

    // Hit words of trigger j's window in output order, each marked optional or not
    function void expected_hits(int j, ref expected_hit_t words[$]);
      expected_hit_t item;
      int lo;
      int hi;
      int mid;
      int rel;
      words.delete();
      for (int ch = 0; ch < 64; ch++) begin
        lo = 0;
        hi = hits[ch].size();
        while (lo < hi) begin
          mid = (lo + hi) / 2;
          if (hits[ch][mid].leading < triggers[j].window_start)
            lo = mid + 1;
          else
            hi = mid;
        end
        for (int i = lo; i < hits[ch].size(); i++) begin
          if (hits[ch][i].leading >= triggers[j].window_end)
            break;
          if (hits[ch][i].epoch != triggers[j].epoch)
            continue;
          if (hits[ch][i].state == HIT_DROPPED)
            continue;
          if (hits[ch][i].leading < certain_run[triggers[j].command_cycle + 1])
            continue;
          if (hits[ch][i].state == HIT_PENDING)
            error($sformatf("event %0d asked for before its hits were resolved", triggers[j].id));
          rel = int'((hits[ch][i].leading20 - triggers[j].window_start) & 32'hFFFFF);
          item.word = {1'b0, 6'(ch), 13'(rel), 12'(hits[ch][i].width)};
          item.optional = hits[ch][i].state != HIT_STORED ||
                          hits[ch][i].leading < possible_run[triggers[j].command_cycle + 1];

          // Only the ring's room is in doubt for a hit that no floor could have freed before the scan
          item.observable = hits[ch][i].state == HIT_OPTIONAL && hits[ch][i].increment >= 0 &&
                            hits[ch][i].leading >= possible_run[triggers[j].command_cycle + 1];
          item.channel = ch;
          item.index = i;
          words.push_back(item);
        end
      end
    endfunction

  endclass

endpackage
