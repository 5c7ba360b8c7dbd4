// Unit clock gate with its enable register on the ungated clock.
// The enable register is forced to 1 while the entry reset is low, so the
// unit behind the gate gets an edge in every cycle of its own (one cycle
// later) reset. Units reset synchronously and would miss it otherwise.
module ifu_unit_gate (
  input  wire clk,
  input  wire rst_entry_n,
  input  wire enable_next,
  input  wire test_enable,
  output reg  clock_on,
  output wire gated_clk
);

  always @(posedge clk) begin
    if (!rst_entry_n)
      clock_on <= 1'b1;
    else
      clock_on <= enable_next;
  end

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
