// F1 tag check against the tag, valid and LRU flops of both ways. A hit
// enables the read of its own way and moves the bundle to F2 with a one-hot
// select of way and word. A miss, or a hit in the way that a line install
// writes in the same cycle, sends the bundle back to F0 as a replay.
module ic_tag (
  input             clk,
  input             rst_n,
  input             f1_valid,
  input      [2:0]  f1_thread,
  input      [12:0] f1_pc,
  input             f1_kill,
  input             fill_idle,
  input             install,
  input      [9:0]  install_line,
  input             install_way,
  input             install_keep,
  input             invalidate,
  output     [1:0]  way_read,
  output            replay,
  output            wait_set,
  output            fill_start,
  output            victim_way,
  output reg        f2_valid,
  output reg [2:0]  f2_thread,
  output reg [12:0] f2_pc,
  output reg [7:0]  f2_select
);

  reg [3:0]  tag0 [0:63];
  reg [3:0]  tag1 [0:63];
  reg [63:0] valid0;
  reg [63:0] valid1;
  reg [63:0] lru;

  wire [5:0] index = f1_pc[8:3];
  wire [3:0] tag = f1_pc[12:9];
  wire [5:0] install_index = install_line[5:0];
  wire [3:0] install_tag = install_line[9:6];

  // tag check
  wire hit0 = valid0[index] & (tag0[index] == tag);
  wire hit1 = valid1[index] & (tag1[index] == tag);
  wire hit = hit0 | hit1;
  wire clash = install & (install_way ? hit1 : hit0);
  wire live = f1_valid & ~f1_kill;

  assign way_read = {2{f1_valid}} & {hit1, hit0};
  assign replay = live & (~hit | clash);
  assign wait_set = live & ~hit;
  assign fill_start = live & ~hit & fill_idle;

  // The refetch after each install hits and sets the LRU bit, so the LRU bit
  // alone picks the victim.
  assign victim_way = lru[index];

  always @(posedge clk) begin
    if (install & ~install_way) begin
      tag0[install_index] <= install_tag;
    end
    if (install & install_way) begin
      tag1[install_index] <= install_tag;
    end
  end

  // A fill that saw an invalidate still overwrites its way, so its line is
  // left invalid rather than keeping the old tag over new data.
  always @(posedge clk) begin
    if (!rst_n | invalidate) begin
      valid0 <= 64'd0;
      valid1 <= 64'd0;
    end
    else if (install & ~install_way) begin
      valid0[install_index] <= install_keep;
    end
    else if (install & install_way) begin
      valid1[install_index] <= install_keep;
    end
  end

  // way to replace next
  always @(posedge clk) begin
    if (!rst_n) begin
      lru <= 64'd0;
    end
    else if (f1_valid & hit) begin
      lru[index] <= hit0;
    end
  end

  // F2 stage
  wire [3:0] word = 4'd1 << f1_pc[2:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end
    else begin
      f2_valid <= live & hit & ~clash;
    end
  end

  always @(posedge clk) begin
    f2_thread <= f1_thread;
    f2_pc <= f1_pc;
    f2_select <= {{4{hit1}} & word, {4{hit0}} & word};
  end

endmodule
