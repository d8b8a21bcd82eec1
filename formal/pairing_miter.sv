// Pairing path miter

module tdc_pairing_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_valid,
  input  logic [24:0] edge_data,
  input  logic [19:0] now,
  input  logic [11:0] max_width,
  input  logic [15:0] guard,
  input  logic [16:0] start_threshold,
  input  logic        time_reset,
  input  logic [19:0] time_reset_value,
  input  logic [31:0] ring_rd_data,
  input  logic [95:0] ring_rd_ptr
);

  logic        g_edge_ready, m_edge_ready;
  logic        g_ring_wr_en, m_ring_wr_en;
  logic [7:0]  g_ring_wr_addr, m_ring_wr_addr;
  logic [31:0] g_ring_wr_data, m_ring_wr_data;
  logic        g_ring_rd_en, m_ring_rd_en;
  logic [7:0]  g_ring_rd_addr, m_ring_rd_addr;
  logic        g_pair_valid, m_pair_valid;
  logic [3:0]  g_pair_channel, m_pair_channel;
  logic [19:0] g_pair_leading, m_pair_leading;
  logic [11:0] g_pair_width, m_pair_width;
  logic [1:0]  g_edge_drops, m_edge_drops;
  logic [95:0] g_ring_wr_ptr, m_ring_wr_ptr;
  logic        g_wr_en, m_wr_en;
  logic [8:0]  g_wr_addr, m_wr_addr;
  logic [31:0] g_wr_data, m_wr_data;
  logic        g_hit_drop, m_hit_drop;

  tdc_pair_engine gold (
    .clk, .rst_n, .edge_valid, .edge_ready(g_edge_ready), .edge_data, .now, .max_width, .guard, .start_threshold,
    .time_reset, .time_reset_value, .ring_wr_en(g_ring_wr_en), .ring_wr_addr(g_ring_wr_addr),
    .ring_wr_data(g_ring_wr_data), .ring_rd_en(g_ring_rd_en), .ring_rd_addr(g_ring_rd_addr), .ring_rd_data,
    .pair_valid(g_pair_valid), .pair_channel(g_pair_channel), .pair_leading(g_pair_leading),
    .pair_width(g_pair_width), .edge_drops(g_edge_drops)
  );

  tdc_pair_engine_mutant mutant (
    .clk, .rst_n, .edge_valid, .edge_ready(m_edge_ready), .edge_data, .now, .max_width, .guard, .start_threshold,
    .time_reset, .time_reset_value, .ring_wr_en(m_ring_wr_en), .ring_wr_addr(m_ring_wr_addr),
    .ring_wr_data(m_ring_wr_data), .ring_rd_en(m_ring_rd_en), .ring_rd_addr(m_ring_rd_addr), .ring_rd_data,
    .pair_valid(m_pair_valid), .pair_channel(m_pair_channel), .pair_leading(m_pair_leading),
    .pair_width(m_pair_width), .edge_drops(m_edge_drops)
  );

  tdc_hit_writer gold_writer (
    .clk, .rst_n, .time_reset, .pair_valid(g_pair_valid), .pair_channel(g_pair_channel),
    .pair_leading(g_pair_leading), .pair_width(g_pair_width), .ring_rd_ptr, .ring_wr_ptr(g_ring_wr_ptr),
    .buffer_wr_en(g_wr_en), .buffer_wr_addr(g_wr_addr), .buffer_wr_data(g_wr_data), .hit_drop(g_hit_drop)
  );

  tdc_hit_writer mutant_writer (
    .clk, .rst_n, .time_reset, .pair_valid(m_pair_valid), .pair_channel(m_pair_channel),
    .pair_leading(m_pair_leading), .pair_width(m_pair_width), .ring_rd_ptr, .ring_wr_ptr(m_ring_wr_ptr),
    .buffer_wr_en(m_wr_en), .buffer_wr_addr(m_wr_addr), .buffer_wr_data(m_wr_data), .hit_drop(m_hit_drop)
  );

  // Start from a reset
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // Compare the outputs of the pairing path
  // The hit buffer RAM takes its address and data only with its write enable, so they are compared then alone.
  always_comb begin
    if (!first) begin
      assert (g_edge_ready == m_edge_ready);
      assert (g_ring_wr_en == m_ring_wr_en && g_ring_wr_addr == m_ring_wr_addr && g_ring_wr_data == m_ring_wr_data);
      assert (g_ring_rd_en == m_ring_rd_en && g_ring_rd_addr == m_ring_rd_addr);
      assert (g_edge_drops == m_edge_drops && g_hit_drop == m_hit_drop && g_ring_wr_ptr == m_ring_wr_ptr);
      assert (g_wr_en == m_wr_en);
      assert (!g_wr_en || (g_wr_addr == m_wr_addr && g_wr_data == m_wr_data));
    end
  end

  // Hold the invariants that make the comparison inductive
  // Control state is equal in both copies. A stored time, a decided width or the swept age may differ only
  // while its valid flag says that nothing reads it.
  always_comb begin
    if (!first) begin
      for (int c = 0; c < 16; c++) begin
        assert (gold.ring_count[c] == mutant.ring_count[c] && gold.ring_head[c] == mutant.ring_head[c]);
        assert (gold.head_valid[c] == mutant.head_valid[c] && gold.next_valid[c] == mutant.next_valid[c]);
        assert (!gold.head_valid[c] || gold.head_time[c] == mutant.head_time[c]);
        assert (!gold.next_valid[c] || gold.next_time[c] == mutant.next_time[c]);
        assert (gold_writer.write_pointer[c] == mutant_writer.write_pointer[c]);
      end

      assert (gold.decide_valid == mutant.decide_valid && gold.replay == mutant.replay);
      assert (gold.decide_channel == mutant.decide_channel && gold.decide_leading == mutant.decide_leading);
      assert (gold.decide_time == mutant.decide_time && gold.decide_stale == mutant.decide_stale);
      assert (gold.decide_count == mutant.decide_count && gold.decide_head == mutant.decide_head);
      assert (gold.decide_head_valid == mutant.decide_head_valid);
      assert (gold.decide_next_valid == mutant.decide_next_valid);
      assert (gold.decide_previous_width == mutant.decide_previous_width);
      assert (gold.decide_previous_expired == mutant.decide_previous_expired);
      assert (gold.head_from_next == mutant.head_from_next && gold.head_from_previous == mutant.head_from_previous);
      assert (gold.next_from_previous == mutant.next_from_previous);
      assert (gold.filter_open == mutant.filter_open && gold.filter_cycles == mutant.filter_cycles);
      assert (gold.pair_valid == mutant.pair_valid && gold.edge_drops == mutant.edge_drops);
      assert (gold.ring_wr_time == mutant.ring_wr_time);
      assert (gold.fetch_valid == mutant.fetch_valid && gold.fetch_channel == mutant.fetch_channel);
      assert (gold.fetch_slot == mutant.fetch_slot);
      assert (gold.fetch_wait_valid == mutant.fetch_wait_valid && gold.fetch_wait_channel == mutant.fetch_wait_channel);
      assert (gold.fetch_wait_slot == mutant.fetch_wait_slot);
      assert (gold.land_valid == mutant.land_valid && gold.land_channel == mutant.land_channel);
      assert (gold.land_slot == mutant.land_slot);
      assert (gold.sweep_pointer == mutant.sweep_pointer && gold.sweep_candidate == mutant.sweep_candidate);
      assert (gold.sweep_channel == mutant.sweep_channel);
      assert (!gold.sweep_candidate || gold.sweep_age == mutant.sweep_age);
      assert (!gold.pair_valid || (gold.pair_leading == mutant.pair_leading && gold.pair_width == mutant.pair_width));

      assert (gold_writer.write_valid == mutant_writer.write_valid);
      assert (gold_writer.write_channel == mutant_writer.write_channel);
      assert (gold_writer.write_slot == mutant_writer.write_slot);
      assert (gold_writer.hit_drop == mutant_writer.hit_drop);
      assert (!gold_writer.write_valid || gold_writer.write_data == mutant_writer.write_data);

      // Check that a valid decided copy was read equal and is still valid in the channel state
      if (gold.decide_valid && gold.decide_head_valid) begin
        assert (gold.head_width_used == mutant.head_width_used);
        assert (gold.head_expired_used == mutant.head_expired_used);
        assert (gold.head_valid[gold.decide_channel]);
      end
      if (gold.decide_valid && gold.decide_next_valid) begin
        assert (gold.next_width_used == mutant.next_width_used);
        assert (gold.next_expired_used == mutant.next_expired_used);
        assert (gold.next_valid[gold.decide_channel]);
      end
    end
  end

endmodule
