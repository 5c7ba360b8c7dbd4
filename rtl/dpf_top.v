// Descriptor lists, prefetch reads and one pre-decoded slot per thread. The walker picks a thread
// per cycle in rotation among those with descriptors left, no read under way, no fault and an
// empty slot, and sends a 16-byte read on the internal port tagged with the thread. When no such
// thread waits, it may pick the thread whose slot the register file takes in this cycle. A return
// is written into its thread's slot at once, and one cycle later dpf_end adds the end address and
// the slot becomes full, or the error goes to the thread table and the list is cleared.
module dpf_top (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          cfg_wr_valid,
  input  wire [11:0]   cfg_wr_addr,
  input  wire [31:0]   cfg_wr_data,
  input  wire [11:0]   cfg_rd_addr,
  output reg  [31:0]   dpf_rd_data,

  input  wire [7:0]    thr_fault,
  output reg           dpf_fault_valid,
  output reg  [2:0]    dpf_fault_thread,
  output reg  [1:0]    dpf_fault_code,

  output reg           pf_req_valid,
  output reg  [14:4]   pf_req_addr,
  output reg  [2:0]    pf_req_tag,
  input  wire          pf_req_ready,
  input  wire          int_rvalid,
  input  wire          int_rsource,
  input  wire [2:0]    int_rtag,
  input  wire [127:0]  int_rdata,

  output wire [7:0]    dpf_slot_valid,
  output wire [1023:0] dpf_slot_data,
  output wire [95:0]   dpf_slot_first,
  output wire [95:0]   dpf_slot_last,
  output wire [7:0]    dpf_slot_write,
  output wire [7:0]    dpf_slot_fill,
  output wire [11:0]   dpf_fill_last,
  input  wire [7:0]    drf_slot_take,
  input  wire [7:0]    drf_slot_blocked,

  output reg           dpf_busy
);

  integer i;

  wire [7:0]  more;
  wire [7:0]  pending;
  wire [87:0] list_addresses;
  wire [127:0] list_counts;

  // thread registers at 0x010 + 4 x thread, DLIST_ADDR at +2 and DLIST_COUNT at +3
  wire       write_thread_space = cfg_wr_valid & (cfg_wr_addr[11:6] == 6'd0) & (cfg_wr_addr[5] ^ cfg_wr_addr[4]);
  wire [2:0] write_thread = {cfg_wr_addr[5], cfg_wr_addr[3:2]};
  wire [7:0] write_select = (8'd1 << write_thread) & {8{write_thread_space}};
  wire [7:0] write_list_address = write_select & {8{cfg_wr_addr[1:0] == 2'd2}};
  wire [7:0] write_list_count = write_select & {8{cfg_wr_addr[1:0] == 2'd3}};

  // register read
  wire        read_thread_space = (cfg_rd_addr[11:6] == 6'd0) & (cfg_rd_addr[5] ^ cfg_rd_addr[4]);
  wire [2:0]  read_thread = {cfg_rd_addr[5], cfg_rd_addr[3:2]};
  wire [10:0] read_address = list_addresses[11*read_thread +: 11];
  wire [15:0] read_count = list_counts[16*read_thread +: 16];

  always @(*) begin
    dpf_rd_data = 32'd0;
    if (read_thread_space & (cfg_rd_addr[1:0] == 2'd2))
      dpf_rd_data = {17'd0, read_address, 4'd0};
    if (read_thread_space & (cfg_rd_addr[1:0] == 2'd3))
      dpf_rd_data = {16'd0, read_count};
  end

  // list walker
  reg  [7:0] walk_last;
  reg  [7:0] after_last;

  always @(*) begin
    after_last[0] = 1'b0;
    for (i = 1; i < 8; i = i + 1)
      after_last[i] = after_last[i-1] | walk_last[i-1];
  end

  wire [7:0] walk_ready = more & ~pending & ~thr_fault;
  wire [7:0] walk_empty = walk_ready & ~dpf_slot_valid;
  wire [7:0] walk_taken = walk_ready & drf_slot_take;
  wire [7:0] empty_later = walk_empty & after_last;
  wire [7:0] empty_order = (|empty_later) ? empty_later : walk_empty;
  wire [7:0] empty_pick = empty_order & (~empty_order + 8'd1);
  wire       any_empty = |walk_empty;
  wire       request_free = ~pf_req_valid | pf_req_ready;
  wire [7:0] launch = {8{request_free}} & (any_empty ? empty_pick : walk_taken);

  // Request address and tag. The taken thread is known only late in the cycle, so both
  // choices are prepared and the register loads whenever the request register is free.
  reg  [10:0] empty_address;
  reg  [10:0] taken_address;
  wire [2:0]  empty_thread;
  wire [2:0]  taken_thread;

  always @(*) begin
    empty_address = 11'd0;
    taken_address = 11'd0;
    for (i = 0; i < 8; i = i + 1) begin
      empty_address = empty_address | (list_addresses[11*i +: 11] & {11{empty_pick[i]}});
      taken_address = taken_address | (list_addresses[11*i +: 11] & {11{drf_slot_take[i]}});
    end
  end

  assign empty_thread[0] = empty_pick[1] | empty_pick[3] | empty_pick[5] | empty_pick[7];
  assign empty_thread[1] = empty_pick[2] | empty_pick[3] | empty_pick[6] | empty_pick[7];
  assign empty_thread[2] = empty_pick[4] | empty_pick[5] | empty_pick[6] | empty_pick[7];
  assign taken_thread[0] = drf_slot_take[1] | drf_slot_take[3] | drf_slot_take[5] | drf_slot_take[7];
  assign taken_thread[1] = drf_slot_take[2] | drf_slot_take[3] | drf_slot_take[6] | drf_slot_take[7];
  assign taken_thread[2] = drf_slot_take[4] | drf_slot_take[5] | drf_slot_take[6] | drf_slot_take[7];

  always @(posedge clk) begin
    if (!rst_n) begin
      pf_req_valid <= 1'b0;
      walk_last <= 8'd0;
    end
    else begin
      pf_req_valid <= (|launch) | (pf_req_valid & ~pf_req_ready);
      if (|launch)
        walk_last <= launch;
    end
  end

  always @(posedge clk) begin
    if (request_free) begin
      pf_req_addr <= any_empty ? empty_address : taken_address;
      pf_req_tag <= any_empty ? empty_thread : taken_thread;
    end
  end

  // end address stage
  wire       return_valid = int_rvalid & int_rsource;
  wire [7:0] return_select = (8'd1 << int_rtag) & {8{return_valid}};
  wire [7:0] finish;
  wire [14:0] end_address;
  wire [1:0] error_code;

  dpf_end u_end (
    .clk           (clk),
    .rst_n         (rst_n),
    .return_valid  (return_valid),
    .return_thread (int_rtag),
    .base          (int_rdata[15:0]),
    .length        (int_rdata[31:16]),
    .stride        (int_rdata[47:32]),
    .element_type  (int_rdata[49:48]),
    .owner         (int_rdata[58:56]),
    .finish        (finish),
    .end_address   (end_address),
    .error_code    (error_code)
  );

  wire       error = error_code != 2'd0;
  wire [7:0] fill = finish & {8{~error}};
  wire [7:0] fault = finish & {8{error}};

  assign dpf_slot_fill = finish;
  assign dpf_fill_last = end_address[14:3];

  // Fault report. The list of the thread is cleared one cycle later from the report register,
  // which keeps the late error check off the count registers, and the thread's read stays
  // under way until then so that the walker does not pick it.
  always @(posedge clk) begin
    if (!rst_n)
      dpf_fault_valid <= 1'b0;
    else
      dpf_fault_valid <= |fault;
  end

  wire [7:0] fault_reported = (8'd1 << dpf_fault_thread) & {8{dpf_fault_valid}};

  always @(posedge clk) begin
    dpf_fault_thread[0] <= finish[1] | finish[3] | finish[5] | finish[7];
    dpf_fault_thread[1] <= finish[2] | finish[3] | finish[6] | finish[7];
    dpf_fault_thread[2] <= finish[4] | finish[5] | finish[6] | finish[7];
    dpf_fault_code <= error_code;
  end

  // per-thread list and slot
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : thread
      reg [10:0] list_address;
      reg [15:0] list_count;
      reg        has_more;
      reg        waiting;
      reg        slot_full;
      reg [47:0] slot_control;
      reg [14:0] slot_end;
      reg [58:0] slot_low;

      // A write sets a register for the next read, and a fault clears the list. The launch is
      // known late, so it makes the last choice.
      wire        step_address = launch[t] & ~write_list_address[t];
      wire        step_count = launch[t] & ~write_list_count[t];
      wire [10:0] kept_address = write_list_address[t] ? cfg_wr_data[14:4] : list_address;
      wire [15:0] kept_count = fault_reported[t] ? 16'd0 : write_list_count[t] ? cfg_wr_data[15:0] : list_count;
      wire        kept_more = ~fault_reported[t] & (write_list_count[t] ? cfg_wr_data[15:0] != 16'd0 : has_more);

      always @(posedge clk) begin
        if (!rst_n) begin
          list_address <= 11'd0;
          list_count <= 16'd0;
          has_more <= 1'b0;
          waiting <= 1'b0;
          slot_full <= 1'b0;
        end
        else begin
          list_address <= step_address ? list_address + 11'd1 : kept_address;
          list_count <= step_count ? list_count - 16'd1 : kept_count;
          has_more <= step_count ? list_count != 16'd1 : kept_more;
          waiting <= launch[t] | (waiting & ~fill[t] & ~fault_reported[t]);
          slot_full <= fill[t] | (slot_full & ~drf_slot_take[t]);
        end
      end

      // slot contents, the end address one cycle after the rest
      always @(posedge clk) begin
        if (return_select[t]) begin
          slot_control <= int_rdata[127:80];
          slot_low <= int_rdata[58:0];
        end
        if (finish[t])
          slot_end <= end_address;
      end

      assign more[t] = has_more;
      assign pending[t] = waiting;
      assign list_addresses[11*t +: 11] = list_address;
      assign list_counts[16*t +: 16] = list_count;

      assign dpf_slot_valid[t] = slot_full;
      assign dpf_slot_data[128*t +: 128] = {slot_control, 1'b0, slot_end, 5'd0, slot_low};
      assign dpf_slot_first[12*t +: 12] = slot_low[14:3];
      assign dpf_slot_last[12*t +: 12] = slot_end[14:3];
      assign dpf_slot_write[t] = slot_low[50];
    end
  endgenerate

  // The unit gate enable is one cycle late, so busy covers every state that leads to work in
  // the next cycle: a read that can start, a count written in this cycle, a read under way, a
  // fault report, or a full slot that the register file may take. Blocked slots and lists
  // behind them do not count, and the register file's own pick term opens the gate for a slot
  // that a retire unblocks.
  wire [7:0] slot_takeable = dpf_slot_valid & ~drf_slot_blocked & ~thr_fault;

  always @(posedge clk) begin
    if (!rst_n)
      dpf_busy <= 1'b0;
    else
      dpf_busy <= (|walk_empty) | (|write_list_count) | (|pending) | dpf_fault_valid | (|slot_takeable);
  end

endmodule
