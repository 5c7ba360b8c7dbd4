// Reset entry register and one registered copy per unit
module ifu_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output reg  rst_entry_n,
  output reg  rst_lm_n,
  output reg  rst_ic_n,
  output reg  rst_dpf_n,
  output reg  rst_drf_n,
  output reg  rst_thr_n,
  output reg  rst_cfg_n,
  output reg  fab_link_rst_n
);

  always @(posedge clk) begin
    rst_entry_n <= rst_n;
  end

  // per-unit copies
  always @(posedge clk) begin
    rst_lm_n       <= rst_entry_n;
    rst_ic_n       <= rst_entry_n;
    rst_dpf_n      <= rst_entry_n;
    rst_drf_n      <= rst_entry_n;
    rst_thr_n      <= rst_entry_n;
    rst_cfg_n      <= rst_entry_n;
    fab_link_rst_n <= rst_entry_n;
  end

endmodule
