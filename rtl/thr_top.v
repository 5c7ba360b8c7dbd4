// Thread table for eight threads: state, wait channel and fault code.
// A thread changes state on a descriptor error, a registered redirect, a
// THREAD_STATE write or a wake, with that priority in one cycle. Waiting
// threads wake on the registered level of their fabric channel.
module thr_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         dec_redirect_valid,
  input  wire [2:0]   dec_redirect_thread,
  input  wire [14:2]  dec_redirect_pc,
  input  wire [1:0]   dec_redirect_op,
  input  wire [4:0]   dec_redirect_channel,
  input  wire [31:0]  fab_chan_ready,

  input  wire         cfg_wr_valid,
  input  wire [11:0]  cfg_wr_addr,
  input  wire [1:0]   cfg_wr_data,
  input  wire [11:0]  cfg_rd_addr,
  output reg  [31:0]  thr_rd_data,

  input  wire         dpf_fault_valid,
  input  wire [2:0]   dpf_fault_thread,
  input  wire [1:0]   dpf_fault_code,

  output reg  [7:0]   thr_run,
  output reg  [7:0]   thr_fault,
  output reg          thr_start_valid,
  output reg  [2:0]   thr_start_thread,
  output reg          thr_redir_valid,
  output reg  [2:0]   thr_redir_thread,
  output reg  [14:2]  thr_redir_pc,
  output wire         thr_any_run_next
);

  localparam [1:0] OP_JUMP = 2'd0;
  localparam [1:0] OP_WAIT = 2'd1;

  reg         redir_valid;
  reg [2:0]   redir_thread;
  reg [14:2]  redir_pc;
  reg [1:0]   redir_op;
  reg [4:0]   redir_channel;
  reg [31:0]  chan_ready;

  reg [7:0]   thread_wait;
  reg [15:0]  fault_code;
  reg [39:0]  wait_channel;

  wire [7:0]  run_next;
  wire [7:0]  wait_next;
  wire [7:0]  fault_next;
  wire [7:0]  redir_hit;
  wire [7:0]  start_hit;

  // port input registers
  always @(posedge clk) begin
    if (!rst_n)
      redir_valid <= 1'b0;
    else
      redir_valid <= dec_redirect_valid;
  end

  always @(posedge clk) begin
    redir_thread  <= dec_redirect_thread;
    redir_pc      <= dec_redirect_pc;
    redir_op      <= dec_redirect_op;
    redir_channel <= dec_redirect_channel;
    chan_ready    <= fab_chan_ready;
  end

  // THREAD_STATE write decode, 0x010 + 4t + 1
  wire       wr_thread_reg = (cfg_wr_addr[11:6] == 6'd0) & (cfg_wr_addr[5] ^ cfg_wr_addr[4]);
  wire       wr_state = cfg_wr_valid & wr_thread_reg & (cfg_wr_addr[1:0] == 2'd1);
  wire [2:0] wr_thread = {cfg_wr_addr[5], cfg_wr_addr[3:2]};
  wire       wr_start = cfg_wr_data[0] & ~cfg_wr_data[1];
  wire       wr_halt = cfg_wr_data[1];

  // Wait channels, fault codes and the registered redirect and start change only on a
  // redirect, a descriptor error or a register write, so they share one activity gate.
  wire event_clk;

  ifu_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (~rst_n | redir_valid | dpf_fault_valid | cfg_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // per-thread next state
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : thread
      wire fault_hit = dpf_fault_valid & (dpf_fault_thread == t);
      wire redir_take = redir_valid & (redir_thread == t) & thr_run[t];
      wire command_hit = wr_state & (wr_thread == t);
      wire wake = thread_wait[t] & chan_ready[wait_channel[5*t +: 5]];

      assign redir_hit[t] = redir_take & ~fault_hit;
      assign start_hit[t] = command_hit & wr_start & ~fault_hit & ~redir_take;

      reg run_d;
      reg wait_d;
      reg fault_d;

      always @(*) begin
        run_d = thr_run[t];
        wait_d = thread_wait[t];
        fault_d = thr_fault[t];
        if (fault_hit) begin
          run_d = 1'b0;
          wait_d = 1'b0;
          fault_d = 1'b1;
        end
        else if (redir_take) begin
          run_d = (redir_op == OP_JUMP);
          wait_d = (redir_op == OP_WAIT);
        end
        else if (command_hit & wr_halt) begin
          run_d = 1'b0;
          wait_d = 1'b0;
          fault_d = 1'b0;
        end
        else if (command_hit & wr_start) begin
          run_d = 1'b1;
          wait_d = 1'b0;
          fault_d = 1'b0;
        end
        else if (wake) begin
          run_d = 1'b1;
          wait_d = 1'b0;
        end
      end

      assign run_next[t] = run_d;
      assign wait_next[t] = wait_d;
      assign fault_next[t] = fault_d;

      // fault code and wait channel
      always @(posedge event_clk) begin
        if (!rst_n)
          fault_code[2*t +: 2] <= 2'd0;
        else if (fault_hit)
          fault_code[2*t +: 2] <= dpf_fault_code;
        else if (start_hit[t])
          fault_code[2*t +: 2] <= 2'd0;
      end

      always @(posedge event_clk) begin
        if (!rst_n)
          wait_channel[5*t +: 5] <= 5'd0;
        else if (redir_hit[t] & (redir_op == OP_WAIT))
          wait_channel[5*t +: 5] <= redir_channel;
      end
    end
  endgenerate

  // state registers
  always @(posedge clk) begin
    if (!rst_n) begin
      thr_run <= 8'd0;
      thread_wait <= 8'd0;
      thr_fault <= 8'd0;
    end
    else begin
      thr_run <= run_next;
      thread_wait <= wait_next;
      thr_fault <= fault_next;
    end
  end

  // A thread that runs for one cycle and is then stopped by a redirect still needs the fetch
  // clock in the cycle of thr_redir_valid, or its resume address is lost.
  assign thr_any_run_next = |run_next | |redir_hit;

  // redirect and start to fetch
  always @(posedge clk) begin
    if (!rst_n) begin
      thr_redir_valid <= 1'b0;
      thr_start_valid <= 1'b0;
    end
    else begin
      thr_redir_valid <= |redir_hit;
      thr_start_valid <= |start_hit;
    end
  end

  always @(posedge event_clk) begin
    thr_redir_thread <= redir_thread;
    thr_redir_pc <= redir_pc;
    thr_start_thread <= wr_thread;
  end

  // register read
  wire       rd_thread_reg = (cfg_rd_addr[11:6] == 6'd0) & (cfg_rd_addr[5] ^ cfg_rd_addr[4]);
  wire       rd_state = rd_thread_reg & (cfg_rd_addr[1:0] == 2'd1);
  wire       rd_status = (cfg_rd_addr == 12'h002);
  wire [2:0] rd_thread = {cfg_rd_addr[5], cfg_rd_addr[3:2]};
  wire [7:0] state_low = thr_run | thr_fault;
  wire [7:0] state_high = thread_wait | thr_fault;

  integer i;
  always @(*) begin
    thr_rd_data = 32'd0;
    if (rd_state) begin
      thr_rd_data[0] = state_low[rd_thread];
      thr_rd_data[1] = state_high[rd_thread];
      thr_rd_data[5:4] = fault_code[2*rd_thread +: 2];
      thr_rd_data[12:8] = wait_channel[5*rd_thread +: 5];
    end
    if (rd_status) begin
      for (i = 0; i < 8; i = i + 1) begin
        thr_rd_data[2*i] = state_low[i];
        thr_rd_data[2*i+1] = state_high[i];
      end
    end
  end

endmodule
