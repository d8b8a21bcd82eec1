// Known control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  // Minimum reset length and the wait for both synchronizers to release
  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD = 100.0;
  localparam real RESET_LENGTH = 400.0;
  localparam real RESET_START = 1.0;
  localparam real SETTLE = 3 * REG_PERIOD;
  localparam int IDLE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 20;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n;
  logic rst_reg_n;
  logic [3:0] hit_valid;
  logic [3:0] hit_ready;
  logic [24:0] hit_data [4];
  logic trg_valid;
  logic [1:0] trg_cmd;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic out_valid;
  logic [31:0] out_data;
  logic out_ready;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [31:0] expected_id;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // Failures
  int failures = 0;
  bit checking = 0;
  longint core_cycles = 0;
  longint reg_cycles = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("[%0t] xcheck: FAIL %s", $time, message);
  endfunction

  // Sample the core outputs once a cycle
  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      for (int p = 0; p < 4; p++)
        if ($isunknown(hit_ready[p]))
          fail($sformatf("hit%0d_ready is %b", p, hit_ready[p]));
      if ($isunknown(out_valid))
        fail($sformatf("out_valid is %b", out_valid));
    end
  end

  // Sample the register port once a cycle
  always @(negedge clk_reg) begin
    if (checking) begin
      reg_cycles++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b", reg_ack));
    end
  end

  // Read one register over the handshake
  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    int waited;
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 0;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge within %0d clk_reg cycles for a read of 0x%02x", ACK_TIMEOUT, address));
      reg_req = 0;
      return;
    end
    if (reg_rdata !== expected)
      fail($sformatf("read of 0x%02x returned %h, expected %h", address, reg_rdata, expected));
    else
      $display("[%0t] xcheck: read of 0x%02x returned %h after %0d clk_reg cycles", $time, address, reg_rdata,
               waited);
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after the read of 0x%02x", address));
  endtask

  initial begin
    // Idle inputs in functional mode
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    hit_valid = 0;
    for (int p = 0; p < 4; p++)
      hit_data[p] = 0;
    trg_valid = 0;
    trg_cmd = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    out_ready = 1;
    rst_core_n = 1'bx;
    rst_reg_n = 1'bx;

    // Apply both resets at their minimum length
    #(RESET_START);
    rst_core_n = 0;
    rst_reg_n = 0;
    $display("[%0t] xcheck: both resets low for %0.1f ns", $time, RESET_LENGTH);
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_reg_n = 1;
    $display("[%0t] xcheck: resets released", $time);

    // Check every cycle once the synchronizers have let go
    #(SETTLE);
    checking = 1;
    $display("[%0t] xcheck: checking hitN_ready, out_valid and reg_ack", $time);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("[%0t] xcheck: %0d core and %0d clk_reg cycles idle, %0d failures", $time, core_cycles, reg_cycles,
             failures);

    // Read the ID and CONTROL registers, and STATUS where the design has it
    // A release that changes ID gives its value and whether STATUS is there as plusargs.
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      expected_id = 32'h7DC0_0001;
    end
    read_register(8'h00, expected_id);
    read_register(8'h01, 32'h0000_0001);
    if ($test$plusargs("read_status")) begin
      read_register(8'h14, 32'h0000_0000);
    end
    repeat (40) @(posedge clk_core);

    checking = 0;
    $display("[%0t] xcheck: %0d core and %0d clk_reg cycles checked", $time, core_cycles, reg_cycles);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d failures", failures);
      $error("xcheck failed");
    end
    $finish;
  end

endmodule
