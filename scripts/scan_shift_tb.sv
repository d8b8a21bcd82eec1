// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int CHAINS = 8;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic [3:0] hit_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic out_valid;
  logic [31:0] out_data;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  // Functional ports idle, resets inactive, shift mode
  tdc_evb dut (
    .hit0_valid (1'b0),
    .hit0_ready (hit_ready[0]),
    .hit0_data  (25'd0),
    .hit1_valid (1'b0),
    .hit1_ready (hit_ready[1]),
    .hit1_data  (25'd0),
    .hit2_valid (1'b0),
    .hit2_ready (hit_ready[2]),
    .hit2_data  (25'd0),
    .hit3_valid (1'b0),
    .hit3_ready (hit_ready[3]),
    .hit3_data  (25'd0),
    .trg_valid  (1'b0),
    .trg_cmd    (2'd0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b0),
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both shift clocks in phase, rising in the middle of each period
  always #(SHIFT_PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_reg = ~clk_reg;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int pattern_length [2];
  bit stream [CHAINS][$];

  // Pseudo-random bits, a different stream for each chain
  longint unsigned state;
  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[33];
  endfunction

  initial begin
    int failures;
    int checked [CHAINS];
    int total;

    // Read the traced chain lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "scan shift: no length for chain %0d", c);
      value = 0;
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", c), value));
      invert[c] = value[0];
      if (length[c] > longest)
        longest = length[c];
    end

    // Two patterns longer than the longest chain, then a flush of zeros
    pattern_length[0] = longest + 1;
    pattern_length[1] = longest + 97;
    for (int c = 0; c < CHAINS; c++) begin
      state = 64'h5DEE_CE66_D1CE_0000 + 64'(c) * 64'h9E37_79B9;
      for (int k = 0; k < pattern_length[0] + pattern_length[1]; k++)
        stream[c].push_back(next_bit());
      for (int k = 0; k < longest; k++)
        stream[c].push_back(1'b0);
    end
    total = stream[0].size();
    $display("scan shift: chains of %0d to %0d flops, patterns of %0d and %0d bits, %0d shift cycles",
             length.min()[0], longest, pattern_length[0], pattern_length[1], total);

    // Shift, with data changing at the falling edge
    // scan_out shows bit n of the input L cycles after it entered a chain of L flops.
    failures = 0;
    for (int c = 0; c < CHAINS; c++)
      checked[c] = 0;
    for (int n = 0; n <= total; n++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = n - length[c];
        if (k >= 0 && k < pattern_length[0] + pattern_length[1]) begin
          if (scan_out[c] !== (stream[c][k] ^ invert[c])) begin
            failures++;
            if (failures <= 20)
              $display("scan shift: FAIL chain %0d bit %0d of pattern %0d is %b, expected %b", c,
                       k < pattern_length[0] ? k : k - pattern_length[0], k < pattern_length[0] ? 1 : 2,
                       scan_out[c], stream[c][k] ^ invert[c]);
          end
          checked[c]++;
        end
      end
      if (n < total)
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = stream[c][n];
      if (n > 0 && n % 1000 == 0)
        $display("scan shift: %0d cycles shifted, %0d failures", n, failures);
    end

    // Every bit of both patterns seen at every output
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits checked", c, length[c], checked[c]);
      if (checked[c] != pattern_length[0] + pattern_length[1]) begin
        failures++;
        $display("scan shift: FAIL chain %0d checked %0d bits of %0d", c, checked[c],
                 pattern_length[0] + pattern_length[1]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
