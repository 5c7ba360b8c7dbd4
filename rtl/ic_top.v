// Fetch and instruction cache. F0 picks a thread and its PC, F1 checks the
// tags in flops and starts the read of the hit way, F2 selects the bundle
// from the way's line, and F3 presents it to decode from the output register
// and its skid buffer. A miss parks its thread while the line is filled over
// the internal read port, and the other threads keep fetching.
module ic_top (
  input          clk,
  input          rst_n,
  input          scan_en,
  output         dec_valid,
  output [63:0]  dec_bundle,
  output [14:0]  dec_pc,
  output [2:0]   dec_thread,
  input          dec_ready,
  input          dec_redirect_valid,
  input  [2:0]   dec_redirect_thread,
  input  [7:0]   thr_run,
  input          thr_start_valid,
  input  [2:0]   thr_start_thread,
  input  [103:0] thread_start_pc,
  input          thr_redir_valid,
  input  [2:0]   thr_redir_thread,
  input  [14:2]  thr_redir_pc,
  input          ic_invalidate,
  output         fill_req_valid,
  output [14:4]  fill_req_addr,
  output [2:0]   fill_req_tag,
  input          fill_req_ready,
  input          int_rvalid,
  input          int_rsource,
  input  [2:0]   int_rtag,
  input  [127:0] int_rdata,
  output reg     ic_busy
);

  // The thread table's redirect arrives two cycles after the pins, so the
  // pin redirect is also registered here to kill its thread in between.
  reg       pin_redirect;
  reg [2:0] pin_redirect_thread;

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_redirect <= 1'b0;
    end
    else begin
      pin_redirect <= dec_redirect_valid;
    end
  end

  always @(posedge clk) begin
    pin_redirect_thread <= dec_redirect_thread;
  end

  // per-thread squash of this cycle
  wire [7:0] redirect_hit = {8{thr_redir_valid}} & (8'd1 << thr_redir_thread);
  wire [7:0] start_hit = {8{thr_start_valid}} & (8'd1 << thr_start_thread);
  wire [7:0] pin_redirect_hit = {8{pin_redirect}} & (8'd1 << pin_redirect_thread);
  wire [7:0] kill = ~thr_run | redirect_hit | start_hit | pin_redirect_hit;

  wire         pick_allowed;
  wire         replay;
  wire         wait_set;
  wire         fill_start;
  wire         victim_way;
  wire         f1_valid;
  wire [2:0]   f1_thread;
  wire [12:0]  f1_pc;
  wire         f2_valid;
  wire [2:0]   f2_thread;
  wire [12:0]  f2_pc;
  wire [7:0]   f2_select;
  wire [1:0]   way_read;
  wire [511:0] way_data;
  wire         fill_active;
  wire         install;
  wire [9:0]   install_line;
  wire         install_way;
  wire         install_keep;
  wire [255:0] line_data;
  wire [12:0]  out_pc;
  wire         holding;

  // F0
  ic_pick u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .kill         (kill),
    .redirect_hit (redirect_hit),
    .redirect_pc  (thr_redir_pc),
    .start_hit    (start_hit),
    .start_pc     (thread_start_pc),
    .pick_allowed (pick_allowed),
    .replay       (replay),
    .wait_set     (wait_set),
    .wait_release (install),
    .f1_valid     (f1_valid),
    .f1_thread    (f1_thread),
    .f1_pc        (f1_pc)
  );

  // F1
  ic_tag u_tag (
    .clk          (clk),
    .rst_n        (rst_n),
    .f1_valid     (f1_valid),
    .f1_thread    (f1_thread),
    .f1_pc        (f1_pc),
    .f1_kill      (kill[f1_thread]),
    .fill_idle    (~fill_active),
    .install      (install),
    .install_line (install_line),
    .install_way  (install_way),
    .install_keep (install_keep),
    .invalidate   (ic_invalidate),
    .way_read     (way_read),
    .replay       (replay),
    .wait_set     (wait_set),
    .fill_start   (fill_start),
    .victim_way   (victim_way),
    .f2_valid     (f2_valid),
    .f2_thread    (f2_thread),
    .f2_pc        (f2_pc),
    .f2_select    (f2_select)
  );

  // line fill
  ic_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (fill_start),
    .start_line     (f1_pc[12:3]),
    .start_way      (victim_way),
    .invalidate     (ic_invalidate),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_req_ready (fill_req_ready),
    .int_rvalid     (int_rvalid),
    .int_rsource    (int_rsource),
    .int_rtag       (int_rtag),
    .int_rdata      (int_rdata),
    .active         (fill_active),
    .install        (install),
    .install_line   (install_line),
    .install_way    (install_way),
    .install_keep   (install_keep),
    .line_data      (line_data)
  );

  // Ways are held idle in scan shift, so that shifted state neither writes
  // them nor moves their outputs.
  genvar w;
  generate
    for (w = 0; w < 2; w = w + 1) begin : way
      wire       write = install & (install_way == w);
      wire       enable = (way_read[w] | write) & ~scan_en;
      wire [5:0] address = write ? install_line[5:0] : f1_pc[8:3];

      ic_way_ram u_way (
        .clk   (clk),
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (line_data),
        .rdata (way_data[256*w +: 256])
      );
    end
  endgenerate

  // F2 select, F3 output
  ic_out u_out (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dec_ready           (dec_ready),
    .dec_redirect_valid  (dec_redirect_valid),
    .dec_redirect_thread (dec_redirect_thread),
    .kill                (kill),
    .f1_valid            (f1_valid),
    .f2_valid            (f2_valid),
    .f2_thread           (f2_thread),
    .f2_pc               (f2_pc),
    .f2_select           (f2_select),
    .way0_data           (way_data[255:0]),
    .way1_data           (way_data[511:256]),
    .dec_valid           (dec_valid),
    .dec_bundle          (dec_bundle),
    .dec_pc              (out_pc),
    .dec_thread          (dec_thread),
    .pick_allowed        (pick_allowed),
    .holding             (holding)
  );

  assign dec_pc = {out_pc, 2'b00};

  // A running thread may pick in this cycle, and its bundle must still pass
  // F1 and F2 after the thread stops running.
  always @(posedge clk) begin
    if (!rst_n) begin
      ic_busy <= 1'b0;
    end
    else begin
      ic_busy <= (|thr_run) | f1_valid | f2_valid | holding | fill_active;
    end
  end

endmodule
