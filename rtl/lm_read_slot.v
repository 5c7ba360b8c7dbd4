// One-entry stage of an internal 128-bit read client
module lm_read_slot (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        req_valid,
  input  wire [14:4] req_addr,
  input  wire [3:0]  req_tag,
  output wire        ready,

  input  wire        issue,
  output reg         valid,
  output reg  [7:0]  row,
  output reg  [7:0]  pair,
  output reg  [3:0]  tag,
  output wire [3:0]  pending_column
);

  wire take = req_valid & ~valid;

  assign ready = ~valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end
    else if (take) begin
      valid <= 1'b1;
    end
    else if (issue) begin
      valid <= 1'b0;
    end
  end

  // request with pair decode, behind its own activity gate
  wire request_clk;

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    row <= req_addr[14:7];
    pair <= 8'd1 << req_addr[6:4];
    tag <= req_tag;
  end

  // column of the queued pair
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      assign pending_column[c] = valid & (pair[2 * c] | pair[2 * c + 1]);
    end
  endgenerate

endmodule
