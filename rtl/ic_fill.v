// Line fill over the internal read port. A miss starts it with the line and
// the victim way, two 128-bit reads follow (tag bit 0 is the half), the lower
// half waits in a register and the upper half is written with it into the
// way in the cycle it returns. One fill runs at a time.
module ic_fill (
  input              clk,
  input              rst_n,
  input              start,
  input      [9:0]   start_line,
  input              start_way,
  input              invalidate,
  output reg         fill_req_valid,
  output     [14:4]  fill_req_addr,
  output     [2:0]   fill_req_tag,
  input              fill_req_ready,
  input              int_rvalid,
  input              int_rsource,
  // fill tags carry the half in bit 0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input      [2:0]   int_rtag,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [127:0] int_rdata,
  output reg         active,
  output             install,
  output reg [9:0]   install_line,
  output reg         install_way,
  output             install_keep,
  output     [255:0] line_data
);

  reg         half;
  reg         stale;
  reg [127:0] lower;

  assign fill_req_addr = {install_line, half};
  assign fill_req_tag = {2'b00, half};

  // Returns come back in request order, so the upper half is the last one.
  wire accept = fill_req_valid & fill_req_ready;
  wire fill_return = active & int_rvalid & ~int_rsource;
  assign install = fill_return & int_rtag[0];
  assign install_keep = ~stale;
  assign line_data = {int_rdata, lower};

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fill_req_valid <= 1'b0;
      half <= 1'b0;
      stale <= 1'b0;
    end
    else if (start) begin
      active <= 1'b1;
      fill_req_valid <= 1'b1;
      half <= 1'b0;
      stale <= 1'b0;
    end
    else begin
      if (accept & half) begin
        fill_req_valid <= 1'b0;
      end
      if (accept) begin
        half <= 1'b1;
      end
      if (install) begin
        active <= 1'b0;
      end
      if (invalidate) begin
        stale <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      install_line <= start_line;
      install_way <= start_way;
    end
  end

  always @(posedge clk) begin
    if (fill_return & ~int_rtag[0]) begin
      lower <= int_rdata;
    end
  end

endmodule
