// Output stream listing

`timescale 1ns/1ps

module stream_monitor (
  input logic        clk,
  input logic        valid,
  input logic        ready,
  input logic [31:0] data
);

  longint words = 0;

  // List each word taken at a rising edge
  // The bench drives out_ready at the falling edge, so the port is read 1 ns after it, when it is settled.
  always @(negedge clk) begin
    #1;
    if (valid === 1'b1 && ready === 1'b1) begin
      words++;
      $display("STREAM %0d %08x", words, data);
    end
  end

endmodule

bind tdc_evb_tb stream_monitor stream_listing (
  .clk   (clk_core),
  .valid (out_valid),
  .ready (out_ready),
  .data  (out_data)
);
