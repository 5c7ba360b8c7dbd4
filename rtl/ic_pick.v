// Thread program counters and the F0 picker. Each cycle one running thread is
// picked in rotation, skipping threads parked on a fill, and only while the
// output buffer has room for the bundle. The picked PC goes to F1 and the
// thread steps to its next bundle in the same cycle, so one thread alone
// still gets a bundle every cycle.
module ic_pick (
  input              clk,
  input              rst_n,
  input      [7:0]   kill,
  input      [7:0]   redirect_hit,
  input      [12:0]  redirect_pc,
  input      [7:0]   start_hit,
  input      [103:0] start_pc,
  input              pick_allowed,
  input              replay,
  input              wait_set,
  input              wait_release,
  output reg         f1_valid,
  output reg [2:0]   f1_thread,
  output reg [12:0]  f1_pc
);

  reg  [7:0]   waiting;
  reg  [7:0]   rotate_mask;
  wire [103:0] pc_all;

  // rotating pick, lowest thread above the last pick first
  wire [7:0]  eligible = ~kill & ~waiting & {8{pick_allowed}};
  wire [15:0] request = {eligible, eligible & rotate_mask};
  wire [15:0] first = request & (~request + 16'd1);
  wire [7:0]  pick = first[15:8] | first[7:0];

  wire [2:0] pick_thread;
  assign pick_thread[2] = pick[7] | pick[6] | pick[5] | pick[4];
  assign pick_thread[1] = pick[7] | pick[6] | pick[3] | pick[2];
  assign pick_thread[0] = pick[7] | pick[5] | pick[3] | pick[1];

  reg [12:0] pick_pc;
  integer i;
  always @(*) begin
    pick_pc = 13'd0;
    for (i = 0; i < 8; i = i + 1) begin
      pick_pc = pick_pc | ({13{pick[i]}} & pc_all[13*i +: 13]);
    end
  end

  // a replayed thread loses this cycle's pick, which is younger
  wire [7:0] f1_thread_hit = 8'd1 << f1_thread;
  wire [7:0] replay_hit = {8{replay}} & f1_thread_hit;
  wire [7:0] advance = pick & ~replay_hit;

  always @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end
    else begin
      f1_valid <= |advance;
    end
  end

  always @(posedge clk) begin
    f1_thread <= pick_thread;
    f1_pc <= pick_pc;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rotate_mask <= 8'd0;
    end
    else if (|pick) begin
      rotate_mask <= ~(pick | (pick - 8'd1));
    end
  end

  // Threads park until the fill installs. A miss in the install cycle
  // itself is not parked, since no fill would release it, and only replays.
  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 8'd0;
    end
    else if (wait_release) begin
      waiting <= 8'd0;
    end
    else if (wait_set) begin
      waiting <= waiting | f1_thread_hit;
    end
  end

  // program counters, bits [14:2]
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : thread
      reg  [12:0] pc;
      wire [11:0] next_bundle = pc[12:1] + 12'd1;

      always @(posedge clk) begin
        if (redirect_hit[t]) begin
          pc <= redirect_pc;
        end
        else if (start_hit[t]) begin
          pc <= start_pc[13*t +: 13];
        end
        else if (replay_hit[t]) begin
          pc <= f1_pc;
        end
        else if (advance[t]) begin
          pc <= {next_bundle, 1'b0};
        end
      end

      assign pc_all[13*t +: 13] = pc;
    end
  endgenerate

endmodule
