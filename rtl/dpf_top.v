// Descriptor lists, prefetch reads, one own pre-decoded slot per thread and a pool of four shared
// slots (slots 8 to 11). The walker starts one read per cycle, in rotation first among threads
// whose own slot needs a descriptor and then among threads that may read ahead into a free shared
// slot, and tags the read with its destination slot. A return is written into its slot at once,
// and one cycle later dpf_end adds the end address. When a thread's own slot is taken or empty,
// its oldest full shared slot moves into it, and a descriptor error is reported only from the own
// slot, so every older descriptor of the thread has issued first.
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
  output reg  [3:0]    pf_req_tag,
  input  wire          pf_req_ready,
  input  wire          int_rvalid,
  input  wire          int_rsource,
  input  wire [3:0]    int_rtag,
  input  wire [127:0]  int_rdata,

  output wire [7:0]    dpf_slot_valid,
  output wire [1023:0] dpf_slot_data,
  output wire [143:0]  dpf_slot_first,
  output wire [143:0]  dpf_slot_last,
  output wire [11:0]   dpf_slot_write,
  output wire [11:0]   dpf_slot_fill,
  output wire [11:0]   dpf_fill_last,
  output wire [7:0]    dpf_slot_refill,
  output wire [7:0]    dpf_move_thread,
  output wire [3:0]    dpf_move_source,
  output wire          dpf_move_now,
  input  wire [7:0]    drf_slot_take,
  input  wire [7:0]    drf_slot_blocked,
  input  wire [7:0]    drf_candidate,

  output reg           dpf_busy
);

  integer i;

  wire [7:0]   more;
  wire [87:0]  list_addresses;
  wire [127:0] list_counts;
  wire [7:0]   own_full;
  wire [7:0]   own_error;
  wire [7:0]   own_pending;
  wire [15:0]  own_codes;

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

  // shared slot state
  wire [3:0]   shared_busy;
  wire [3:0]   shared_full;
  wire [3:0]   shared_drop;
  wire [3:0]   shared_error;
  wire [11:0]  shared_owner;
  wire [15:0]  shared_older;
  wire [7:0]   shared_code;
  wire [191:0] shared_controls;
  wire [235:0] shared_lows;
  wire [59:0]  shared_ends;

  wire [3:0]  shared_live = shared_busy & ~shared_drop;
  wire [31:0] shared_thread;
  wire [3:0]  shared_oldest;
  reg  [7:0]  thread_shared;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : shared_age
      assign shared_thread[8*p +: 8] = 8'd1 << shared_owner[3*p +: 3];
      assign shared_oldest[p] = shared_live[p] & ~|(shared_older[4*p +: 4] & shared_live);
    end
  endgenerate

  always @(*) begin
    thread_shared = 8'd0;
    for (i = 0; i < 4; i = i + 1)
      thread_shared = thread_shared | (shared_thread[8*i +: 8] & {8{shared_live[i]}});
  end

  // Move into an own slot. At most one shared slot moves per cycle, the candidate's oldest full
  // one first, since only the candidate's own slot can be taken, and otherwise the lowest one
  // whose thread's own slot is empty.
  wire [7:0] own_empty = ~own_full & ~own_pending;
  wire [3:0] shared_ready = shared_oldest & shared_full;
  reg  [3:0] candidate_mover;
  reg  [3:0] empty_mover;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      candidate_mover[i] = shared_ready[i] & |(shared_thread[8*i +: 8] & drf_candidate);
      empty_mover[i] = shared_ready[i] & |(shared_thread[8*i +: 8] & own_empty);
    end
  end

  wire [3:0] empty_first = empty_mover & (~empty_mover + 4'd1);
  wire [3:0] mover = (|candidate_mover) ? candidate_mover : empty_first;

  reg [7:0]  move_thread;
  reg [47:0] move_control;
  reg [58:0] move_low;
  reg [14:0] move_end;
  reg [1:0]  move_code;

  always @(*) begin
    move_thread = 8'd0;
    move_control = 48'd0;
    move_low = 59'd0;
    move_end = 15'd0;
    move_code = 2'd0;
    for (i = 0; i < 4; i = i + 1) begin
      move_thread = move_thread | (shared_thread[8*i +: 8] & {8{mover[i]}});
      move_control = move_control | (shared_controls[48*i +: 48] & {48{mover[i]}});
      move_low = move_low | (shared_lows[59*i +: 59] & {59{mover[i]}});
      move_end = move_end | (shared_ends[15*i +: 15] & {15{mover[i]}});
      move_code = move_code | (shared_code[2*i +: 2] & {2{mover[i]}});
    end
  end

  wire       move_error = |(mover & shared_error);
  wire [7:0] move_into = move_thread & ({8{dpf_move_now}} | drf_slot_take);
  wire [3:0] moved_out = mover & {4{|move_into}};

  assign dpf_move_now = |(move_thread & own_empty);
  assign dpf_move_thread = move_thread;
  assign dpf_move_source = mover;
  assign dpf_slot_refill = move_thread & {8{dpf_move_now & ~move_error}};

  // list walker
  reg  [7:0] walk_last;
  reg  [7:0] after_last;

  always @(*) begin
    after_last[0] = 1'b0;
    for (i = 1; i < 8; i = i + 1)
      after_last[i] = after_last[i-1] | walk_last[i-1];
  end

  wire       shared_free = |(~shared_busy);
  wire [7:0] walk_ready = more & ~thr_fault & ~(own_full & own_error);
  wire [7:0] walk_own = walk_ready & own_empty & ~thread_shared;
  wire [7:0] walk_shared = walk_ready & ~walk_own & {8{shared_free}};
  wire [7:0] walk_taken = walk_ready & drf_slot_take & ~thread_shared;

  wire [7:0] own_later = walk_own & after_last;
  wire [7:0] own_order = (|own_later) ? own_later : walk_own;
  wire [7:0] own_pick = own_order & (~own_order + 8'd1);
  wire [7:0] shared_later = walk_shared & after_last;
  wire [7:0] shared_order = (|shared_later) ? shared_later : walk_shared;
  wire [7:0] shared_pick = shared_order & (~shared_order + 8'd1);

  wire       any_own = |walk_own;
  wire       any_first = any_own | (|walk_shared);
  wire [7:0] first_pick = any_own ? own_pick : shared_pick;
  wire       request_free = ~pf_req_valid | pf_req_ready;
  wire [7:0] launch = {8{request_free}} & (any_first ? first_pick : walk_taken);
  wire       launch_shared = request_free & ~any_own & any_first;
  wire [3:0] free_first = ~shared_busy & (shared_busy + 4'd1);
  wire [3:0] shared_allocate = free_first & {4{launch_shared}};

  // Request address and tag. The taken thread is known only late in the cycle, so both
  // choices are prepared and the register loads whenever the request register is free.
  reg  [10:0] first_address;
  reg  [10:0] taken_address;
  reg  [2:0]  first_thread;
  reg  [2:0]  taken_thread;
  reg  [1:0]  free_index;

  always @(*) begin
    first_address = 11'd0;
    taken_address = 11'd0;
    first_thread = 3'd0;
    taken_thread = 3'd0;
    free_index = 2'd0;
    for (i = 0; i < 8; i = i + 1) begin
      first_address = first_address | (list_addresses[11*i +: 11] & {11{first_pick[i]}});
      taken_address = taken_address | (list_addresses[11*i +: 11] & {11{drf_slot_take[i]}});
      first_thread = first_thread | (i[2:0] & {3{first_pick[i]}});
      taken_thread = taken_thread | (i[2:0] & {3{drf_slot_take[i]}});
    end
    for (i = 0; i < 4; i = i + 1)
      free_index = free_index | (i[1:0] & {2{free_first[i]}});
  end

  wire [3:0] first_tag = any_own ? {1'b0, first_thread} : {2'b10, free_index};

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
      pf_req_addr <= any_first ? first_address : taken_address;
      pf_req_tag <= any_first ? first_tag : {1'b0, taken_thread};
    end
  end

  // end address stage
  wire        return_valid = int_rvalid & int_rsource;
  wire [11:0] return_select = (12'd1 << int_rtag) & {12{return_valid}};
  wire [2:0]  return_owner = shared_owner[3*int_rtag[1:0] +: 3];
  wire [2:0]  return_thread = int_rtag[3] ? return_owner : int_rtag[2:0];
  wire [11:0] finish;
  wire [14:0] end_address;
  wire [1:0]  error_code;

  dpf_end u_end (
    .clk           (clk),
    .rst_n         (rst_n),
    .return_valid  (return_valid),
    .return_slot   (int_rtag),
    .return_thread (return_thread),
    .base          (int_rdata[15:0]),
    .length        (int_rdata[31:16]),
    .stride        (int_rdata[47:32]),
    .element_type  (int_rdata[49:48]),
    .owner         (int_rdata[58:56]),
    .finish        (finish),
    .end_address   (end_address),
    .error_code    (error_code)
  );

  wire error = error_code != 2'd0;

  assign dpf_slot_fill = finish;
  assign dpf_fill_last = end_address[14:3];

  // Fault report from the own slots, one thread at a time. The list and slots of the thread are
  // cleared one cycle later from the report register.
  wire [7:0] fault_reported = (8'd1 << dpf_fault_thread) & {8{dpf_fault_valid}};
  wire [7:0] report_ready = own_full & own_error & ~fault_reported;
  wire [7:0] report_pick = report_ready & (~report_ready + 8'd1);
  reg  [2:0] report_thread;
  reg  [1:0] report_code;

  always @(*) begin
    report_thread = 3'd0;
    report_code = 2'd0;
    for (i = 0; i < 8; i = i + 1) begin
      report_thread = report_thread | (i[2:0] & {3{report_pick[i]}});
      report_code = report_code | (own_codes[2*i +: 2] & {2{report_pick[i]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      dpf_fault_valid <= 1'b0;
    else
      dpf_fault_valid <= |report_ready;
  end

  always @(posedge clk) begin
    dpf_fault_thread <= report_thread;
    dpf_fault_code <= report_code;
  end

  // per-thread list and own slot
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : thread
      reg [10:0] list_address;
      reg [15:0] list_count;
      reg        has_more;
      reg        pending;
      reg        slot_full;
      reg        slot_error;
      reg [1:0]  slot_code;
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
          pending <= 1'b0;
          slot_full <= 1'b0;
          slot_error <= 1'b0;
        end
        else begin
          list_address <= step_address ? list_address + 11'd1 : kept_address;
          list_count <= step_count ? list_count - 16'd1 : kept_count;
          has_more <= step_count ? list_count != 16'd1 : kept_more;
          pending <= (launch[t] & ~launch_shared) | (pending & ~finish[t]);
          if (fault_reported[t]) begin
            slot_full <= 1'b0;
            slot_error <= 1'b0;
          end
          else if (finish[t]) begin
            slot_full <= 1'b1;
            slot_error <= error;
          end
          else if (move_into[t]) begin
            slot_full <= 1'b1;
            slot_error <= move_error;
          end
          else if (drf_slot_take[t]) begin
            slot_full <= 1'b0;
          end
        end
      end

      // slot contents, from a return of its own read or from the moving shared slot
      always @(posedge clk) begin
        if (return_select[t]) begin
          slot_control <= int_rdata[127:80];
          slot_low <= int_rdata[58:0];
        end
        else if (move_into[t]) begin
          slot_control <= move_control;
          slot_low <= move_low;
        end
        if (finish[t]) begin
          slot_end <= end_address;
          slot_code <= error_code;
        end
        else if (move_into[t]) begin
          slot_end <= move_end;
          slot_code <= move_code;
        end
      end

      assign more[t] = has_more;
      assign own_pending[t] = pending;
      assign own_full[t] = slot_full;
      assign own_error[t] = slot_error;
      assign own_codes[2*t +: 2] = slot_code;
      assign list_addresses[11*t +: 11] = list_address;
      assign list_counts[16*t +: 16] = list_count;

      assign dpf_slot_valid[t] = slot_full & ~slot_error;
      assign dpf_slot_data[128*t +: 128] = {slot_control, 1'b0, slot_end, 5'd0, slot_low};
      assign dpf_slot_first[12*t +: 12] = slot_low[14:3];
      assign dpf_slot_last[12*t +: 12] = slot_end[14:3];
      assign dpf_slot_write[t] = slot_low[50];
    end
  endgenerate

  // Shared slots. A read of a thread that faults keeps its slot until it returns and is then
  // dropped, so no slot is reused while a read into it is under way.
  generate
    for (p = 0; p < 4; p = p + 1) begin : shared
      reg         busy;
      reg         full;
      reg         drop;
      reg  [2:0]  owner;
      reg  [3:0]  older;
      reg         slot_error;
      reg  [1:0]  slot_code;
      reg  [47:0] slot_control;
      reg  [14:0] slot_end;
      reg  [58:0] slot_low;
      wire        owner_fault = |(shared_thread[8*p +: 8] & fault_reported);
      reg  [3:0]  same_thread;

      always @(*) begin
        for (i = 0; i < 4; i = i + 1)
          same_thread[i] = shared_owner[3*i +: 3] == first_thread;
      end

      // Older marks of slots that have left are cleared one cycle later, and until then the
      // oldest test masks them with the live slots.
      always @(posedge clk) begin
        if (!rst_n) begin
          busy <= 1'b0;
          full <= 1'b0;
          drop <= 1'b0;
          owner <= 3'd0;
          older <= 4'd0;
        end
        else if (shared_allocate[p]) begin
          busy <= 1'b1;
          full <= 1'b0;
          drop <= 1'b0;
          owner <= first_thread;
          older <= shared_live & same_thread;
        end
        else begin
          older <= older & shared_live;
          if (finish[8+p]) begin
            busy <= ~(drop | owner_fault);
            full <= ~(drop | owner_fault);
            drop <= 1'b0;
          end
          else if (owner_fault & busy) begin
            busy <= ~full;
            full <= 1'b0;
            drop <= ~full;
          end
          else if (moved_out[p]) begin
            busy <= 1'b0;
            full <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (return_select[8+p]) begin
          slot_control <= int_rdata[127:80];
          slot_low <= int_rdata[58:0];
        end
        if (finish[8+p]) begin
          slot_end <= end_address;
          slot_error <= error;
          slot_code <= error_code;
        end
      end

      assign shared_busy[p] = busy;
      assign shared_full[p] = full;
      assign shared_drop[p] = drop;
      assign shared_owner[3*p +: 3] = owner;
      assign shared_older[4*p +: 4] = older;
      assign shared_error[p] = slot_error;
      assign shared_code[2*p +: 2] = slot_code;
      assign shared_controls[48*p +: 48] = slot_control;
      assign shared_lows[59*p +: 59] = slot_low;
      assign shared_ends[15*p +: 15] = slot_end;

      assign dpf_slot_first[12*(8+p) +: 12] = slot_low[14:3];
      assign dpf_slot_last[12*(8+p) +: 12] = slot_end[14:3];
      assign dpf_slot_write[8+p] = slot_low[50];
    end
  endgenerate

  // The unit gate enable is one cycle late, so busy covers every state that leads to work in
  // the next cycle: a read that can start, a count written in this cycle, a read under way, a
  // fault to report, a move into an empty own slot, or a full slot that the register file may
  // take. Blocked slots and lists behind them do not count, and the register file's own pick
  // term opens the gate for a slot that a retire unblocks. A faulted thread with a list to read
  // keeps the gate open, since busy cannot see its fault clear while the gate is closed.
  wire [7:0] slot_takeable = dpf_slot_valid & ~drf_slot_blocked & ~thr_fault;

  always @(posedge clk) begin
    if (!rst_n)
      dpf_busy <= 1'b0;
    else
      dpf_busy <= (|walk_own) | (|walk_shared) | (|write_list_count) | (|own_pending) | (|(shared_busy & ~shared_full))
                  | dpf_fault_valid | (|report_ready) | dpf_move_now | (|slot_takeable) | (|(more & thr_fault));
  end

endmodule
