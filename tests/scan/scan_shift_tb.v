`timescale 1ns/1ps
// Scan shift of sandgrouse_ifu: scan_en high, clock at 10 ns, one pattern bit per chain and cycle
module scan_shift_tb;
  reg          clk;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  reg  [7:0]   pattern [0:65535];
  integer      cycles;
  integer      cycle;
  reg  [1023:0] file;

  sandgrouse_ifu dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .fab_in_valid         (1'b0),
    .fab_in_data          (32'd0),
    .fab_in_credit        (),
    .fab_out_valid        (),
    .fab_out_data         (),
    .fab_out_credit       (1'b0),
    .fab_chan_ready       (32'd0),
    .fab_link_rst_n       (),
    .dec_valid            (),
    .dec_ready            (1'b0),
    .dec_bundle           (),
    .dec_pc               (),
    .dec_thread           (),
    .dec_redirect_valid   (1'b0),
    .dec_redirect_thread  (3'd0),
    .dec_redirect_pc      (32'd0),
    .dec_redirect_op      (2'd0),
    .dec_redirect_channel (5'd0),
    .dp_ld0_valid         (1'b0),
    .dp_ld0_ready         (),
    .dp_ld0_addr          (12'd0),
    .dp_ld0_rvalid        (),
    .dp_ld0_rdata         (),
    .dp_ld1_valid         (1'b0),
    .dp_ld1_ready         (),
    .dp_ld1_addr          (12'd0),
    .dp_ld1_rvalid        (),
    .dp_ld1_rdata         (),
    .dp_st_valid          (1'b0),
    .dp_st_ready          (),
    .dp_st_addr           (12'd0),
    .dp_st_data           (64'd0),
    .dp_issue_valid       (),
    .dp_issue_ready       (1'b0),
    .dp_issue_index       (),
    .dp_issue_thread      (),
    .dp_retire_valid      (1'b0),
    .dp_retire_index      (5'd0),
    .dp_desc0_index       (5'd0),
    .dp_desc0_data        (),
    .dp_desc1_index       (5'd0),
    .dp_desc1_data        ()
  );

  initial begin
    clk = 0;
    forever #5 clk = !clk;
  end

  // scan_in changes and scan_out is sampled at the falling edge, half a period from either rising edge
  initial begin
    scan_in = 8'd0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", file)) begin
      $display("SHIFT ERROR missing +cycles or +patterns");
      $finish;
    end
    $readmemb(file, pattern, 0, cycles - 1);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
