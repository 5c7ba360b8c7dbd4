`timescale 1ns/1ps
// Four-state reset check: inputs idle, state unknown at start, control outputs judged after reset.
module reset_xcheck_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  integer cycle = 0;
  integer errors = 0;

  wire [7:0] scan_out;
  wire fab_in_credit;
  wire fab_out_valid;
  wire [31:0] fab_out_data;
  wire fab_link_rst_n;
  wire dec_valid;
  wire [63:0] dec_bundle;
  wire [14:0] dec_pc;
  wire [2:0] dec_thread;
  wire dp_ld0_ready;
  wire dp_ld0_rvalid;
  wire [63:0] dp_ld0_rdata;
  wire dp_ld1_ready;
  wire dp_ld1_rvalid;
  wire [63:0] dp_ld1_rdata;
  wire dp_st_ready;
  wire dp_issue_valid;
  wire [4:0] dp_issue_index;
  wire [2:0] dp_issue_thread;
  wire [127:0] dp_desc0_data;
  wire [127:0] dp_desc1_data;

  sandgrouse_ifu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .fab_in_valid(1'b0),
    .fab_in_data(32'b0),
    .fab_in_credit(fab_in_credit),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_credit(1'b0),
    .fab_chan_ready(32'b0),
    .fab_link_rst_n(fab_link_rst_n),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_bundle(dec_bundle),
    .dec_pc(dec_pc),
    .dec_thread(dec_thread),
    .dec_redirect_valid(1'b0),
    .dec_redirect_thread(3'b0),
    .dec_redirect_pc(32'b0),
    .dec_redirect_op(2'b0),
    .dec_redirect_channel(5'b0),
    .dp_ld0_valid(1'b0),
    .dp_ld0_ready(dp_ld0_ready),
    .dp_ld0_addr(12'b0),
    .dp_ld0_rvalid(dp_ld0_rvalid),
    .dp_ld0_rdata(dp_ld0_rdata),
    .dp_ld1_valid(1'b0),
    .dp_ld1_ready(dp_ld1_ready),
    .dp_ld1_addr(12'b0),
    .dp_ld1_rvalid(dp_ld1_rvalid),
    .dp_ld1_rdata(dp_ld1_rdata),
    .dp_st_valid(1'b0),
    .dp_st_ready(dp_st_ready),
    .dp_st_addr(12'b0),
    .dp_st_data(64'b0),
    .dp_issue_valid(dp_issue_valid),
    .dp_issue_ready(1'b1),
    .dp_issue_index(dp_issue_index),
    .dp_issue_thread(dp_issue_thread),
    .dp_retire_valid(1'b0),
    .dp_retire_index(5'b0),
    .dp_desc0_index(5'b0),
    .dp_desc0_data(dp_desc0_data),
    .dp_desc1_index(5'b0),
    .dp_desc1_data(dp_desc1_data)
  );

  wire [18:0] control = {scan_out, fab_in_credit, fab_out_valid, fab_link_rst_n, dec_valid,
                         dp_ld0_ready, dp_ld0_rvalid, dp_ld1_ready, dp_ld1_rvalid, dp_st_ready,
                         dp_issue_valid};

  always #0.568 clk = ~clk;

  // reset for 6 cycles, release, then watch 60 cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 6)
      rst_n <= 1'b1;
    if (cycle >= 4 && ^control === 1'bx) begin
      errors = errors + 1;
      $display("XCHECK FAIL cycle %0d control outputs %b", cycle, control);
    end
    if (cycle == 70) begin
      if (errors == 0)
        $display("XCHECK PASS");
      $finish;
    end
  end
endmodule
