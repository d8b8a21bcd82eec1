// Time reset over pending leading edges

`timescale 1ns/1ps

module ring_reset_tb;

  localparam bit [7:0] REG_LATENCY          = 8'h03;
  localparam bit [7:0] REG_TIME_RESET_VALUE = 8'h06;
  localparam bit [7:0] REG_EDGE_DROPS       = 8'h08;

  // Stamps and window
  // The leading edges are stamped 256 units before the reset value and the trailing edges 32 units after it, so
  // each pair would be 288 units wide, well inside MAX_WIDTH (1024 at reset). With LATENCY at 1024 and WIDTH at
  // its reset value of 2048, a trigger taken once now has passed the reset value by 512 opens its window 512 units
  // before that value, which holds both stamps.
  localparam int RESET_VALUE    = 20'h08000;
  localparam int LEADING_STAMP  = RESET_VALUE - 256;
  localparam int TRAILING_STAMP = RESET_VALUE + 32;
  localparam int LATENCY        = 1024;
  localparam int TRIGGER_AFTER  = 512;

  localparam int PORTS    = 4;
  localparam int CHANNELS = 16;
  localparam int EVENT_WAIT_CYCLES = 2000;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic hit_valid [PORTS];
  logic hit_ready [PORTS];
  logic [24:0] hit_data [PORTS];
  logic trg_valid = 0;
  logic [1:0] trg_cmd = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic out_valid;
  logic [31:0] out_data;
  logic out_ready = 1;
  logic [7:0] scan_out;

  tdc_evb dut (
    .hit0_valid (hit_valid[0]),
    .hit0_ready (hit_ready[0]),
    .hit0_data  (hit_data[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_ready (hit_ready[1]),
    .hit1_data  (hit_data[1]),
    .hit2_valid (hit_valid[2]),
    .hit2_ready (hit_ready[2]),
    .hit2_data  (hit_data[2]),
    .hit3_valid (hit_valid[3]),
    .hit3_ready (hit_ready[3]),
    .hit3_data  (hit_data[3]),
    .trg_valid  (trg_valid),
    .trg_cmd    (trg_cmd),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #6.25 clk_core = ~clk_core;
  always #50 clk_reg = ~clk_reg;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("ring reset: FAIL %s", message);
  endfunction

  // Follow now
  // It is 16 in the first cycle with hit0_ready high after the core reset and gains 16 a cycle. A time reset
  // sampled at the end of cycle c loads the reset value into cycle c+2.
  bit core_started = 0;
  bit reset_sampled = 0;
  int now_value = 0;

  always @(posedge clk_core) begin
    if (core_started) begin
      now_value <= reset_sampled ? RESET_VALUE : 20'(now_value + 16);
      reset_sampled <= trg_valid && trg_cmd == 2'd1;
    end
  end

  // Collect the output words
  bit [31:0] words[$];

  always @(posedge clk_core) begin
    if (out_valid && out_ready)
      words.push_back(out_data);
  end

  // Register port, four-phase
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] value);
    int waited = 0;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack)
      fail($sformatf("no acknowledge for register 0x%02x", address));
    value = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack && waited < 100);
  endtask

  task automatic reg_write_value(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic read_edge_drops(output bit [31:0] counts [PORTS]);
    for (int p = 0; p < PORTS; p++)
      reg_access(0, REG_EDGE_DROPS + 8'(p), 0, counts[p]);
  endtask

  // Offer one edge on every channel of every port, a channel per port and cycle
  task automatic send_edges(bit leading, int stamp);
    int channel [PORTS] = '{default: 0};
    int waited = 0;
    bit done;
    do begin
      @(negedge clk_core);
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        hit_valid[p] = channel[p] < CHANNELS;
        hit_data[p] = {4'(channel[p]), leading, 20'(stamp)};
        if (hit_valid[p]) begin
          done = 0;
          if (hit_ready[p])
            channel[p]++;
        end
      end
      waited++;
    end while (!done && waited < 200);
    if (!done)
      fail($sformatf("the %s edges were not all taken in 200 cycles", leading ? "leading" : "trailing"));
  endtask

  // Strobe one command for a cycle
  task automatic command(bit [1:0] code);
    @(negedge clk_core);
    trg_valid = 1;
    trg_cmd = code;
    @(negedge clk_core);
    trg_valid = 0;
    trg_cmd = 0;
  endtask

  task automatic wait_for_now(int target);
    int waited = 0;
    while (20'(now_value - target) >= 20'h80000 && waited < 10000) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  bit [31:0] drops_before [PORTS];
  bit [31:0] drops_after [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      hit_valid[p] = 0;
      hit_data[p] = 0;
    end

    // Reset both domains
    #500;
    rst_reg_n = 1;
    #40;
    rst_core_n = 1;
    repeat (100) begin
      @(negedge clk_core);
      if (hit_ready[0])
        break;
    end
    if (!hit_ready[0]) begin
      fail("hit0_ready never rose after the core reset");
      $finish;
    end
    now_value = 16;
    core_started = 1;
    $display("ring reset: core out of reset");

    // Set the reset value and the latency, then take the counts
    reg_write_value(REG_TIME_RESET_VALUE, RESET_VALUE);
    reg_write_value(REG_LATENCY, LATENCY);
    read_edge_drops(drops_before);
    $display("ring reset: EDGE_DROPS_0..3 before: %0d %0d %0d %0d", drops_before[0], drops_before[1], drops_before[2],
             drops_before[3]);

    // Leave a leading edge pending on every channel
    wait_for_now(LEADING_STAMP + 16);
    send_edges(1, LEADING_STAMP);
    $display("ring reset: 64 leading edges stamped 0x%05x taken, now 0x%05x", LEADING_STAMP, now_value);
    repeat (20) @(negedge clk_core);

    // Reset the time, which must empty every ring
    command(2'd1);
    $display("ring reset: time reset to 0x%05x", RESET_VALUE);
    wait_for_now(TRAILING_STAMP + 32);
    if (20'(now_value - RESET_VALUE) >= 20'h400)
      fail($sformatf("now is 0x%05x after the time reset", now_value));

    // Pair nothing: every trailing edge finds an empty ring
    send_edges(0, TRAILING_STAMP);
    $display("ring reset: 64 trailing edges stamped 0x%05x taken, now 0x%05x", TRAILING_STAMP, now_value);

    // Trigger a window that holds both stamps
    wait_for_now(RESET_VALUE + TRIGGER_AFTER);
    words.delete();
    command(2'd0);
    $display("ring reset: trigger at now 0x%05x, window from 0x%05x", now_value, 20'(now_value - LATENCY));
    repeat (EVENT_WAIT_CYCLES) begin
      @(negedge clk_core);
      if (words.size() > 0 && words[$][31:30] == 2'b11)
        break;
    end

    // Check the event
    if (words.size() == 0 || words[$][31:30] != 2'b11) begin
      fail($sformatf("no trailer within %0d cycles of the trigger", EVENT_WAIT_CYCLES));
    end else begin
      automatic int hits = 0;
      foreach (words[i])
        if (!words[i][31]) begin
          hits++;
          $display("ring reset: hit word 0x%08x, channel %0d, width %0d", words[i], words[i][30:25],
                   words[i][11:0]);
        end
      $display("ring reset: event of %0d words, trailer 0x%08x", words.size(), words[$]);
      if (hits != 0)
        fail($sformatf("the event holds %0d hit words", hits));
      if (words.size() != 2 || words[0][31:30] != 2'b10)
        fail("the event is not a header and a trailer");
      if (words[$][11:0] != 0)
        fail($sformatf("the trailer counts %0d hit words", words[$][11:0]));
      if (words[$][29:24] != 0)
        fail($sformatf("the trailer carries flags 0x%02x", words[$][29:24]));
    end

    // Every trailing edge is counted as a lone edge
    read_edge_drops(drops_after);
    $display("ring reset: EDGE_DROPS_0..3 after: %0d %0d %0d %0d", drops_after[0], drops_after[1], drops_after[2],
             drops_after[3]);
    for (int p = 0; p < PORTS; p++)
      if (drops_after[p] - drops_before[p] != CHANNELS)
        fail($sformatf("EDGE_DROPS_%0d rose by %0d, not %0d", p, drops_after[p] - drops_before[p], CHANNELS));

    if (failures == 0) begin
      $display("RING RESET PASS");
    end else begin
      $display("RING RESET FAIL (%0d failures)", failures);
      $error("ring reset failed");
    end
    $finish;
  end

endmodule
