// Descriptor register file with its issue picker, one-cycle hazard check and read ports. The
// picker registers next cycle's candidate thread, rotating over the threads whose slot is full
// or being filled and not blocked by an earlier refusal. A matrix records for every slot and entry whether their word ranges conflict,
// so each cycle the candidate issues into the lowest free entry when its row shows no valid
// entry, the reservation allows it and the datapath was ready. The lowest free entry and its
// matrix column take the candidate at every check, whether or not it issues, so their gates open
// from registered state and the hazard result reaches only flop inputs.
module drf_top #(
  parameter DESC_ENTRIES = 16
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [7:0]    thr_fault,

  input  wire [7:0]    dpf_slot_valid,
  input  wire [1023:0] dpf_slot_data,
  input  wire [143:0]  dpf_slot_first,
  input  wire [143:0]  dpf_slot_last,
  input  wire [11:0]   dpf_slot_write,
  input  wire [11:0]   dpf_slot_fill,
  input  wire [11:0]   dpf_fill_last,
  input  wire [7:0]    dpf_slot_refill,
  input  wire [7:0]    dpf_move_thread,
  input  wire [3:0]    dpf_move_source,
  input  wire          dpf_move_now,
  output wire [7:0]    drf_slot_take,
  output wire [7:0]    drf_slot_blocked,
  output wire [7:0]    drf_candidate,
  output wire          drf_pick,

  output reg           dp_issue_valid,
  input  wire          dp_issue_ready,
  output reg  [4:0]    dp_issue_index,
  output reg  [2:0]    dp_issue_thread,
  input  wire          dp_retire_valid,
  input  wire [4:0]    dp_retire_index,
  input  wire [4:0]    dp_desc0_index,
  output wire [127:0]  dp_desc0_data,
  input  wire [4:0]    dp_desc1_index,
  output wire [127:0]  dp_desc1_data,

  output reg  [4:0]    drf_valid_count
);

  localparam [4:0] ENTRY_COUNT = DESC_ENTRIES[4:0];

  integer i;

  reg  [DESC_ENTRIES-1:0]     valid;
  wire [122*DESC_ENTRIES-1:0] entries;
  wire [7:0]                  holds_none;
  wire [7:0]                  holds_one;
  wire [DESC_ENTRIES-1:0]     entry_load;

  // port input registers
  reg       issue_ready;
  reg       retire_valid;
  reg [4:0] retire_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
      retire_valid <= 1'b0;
    end
    else begin
      issue_ready <= dp_issue_ready;
      retire_valid <= dp_retire_valid;
    end
  end

  always @(posedge clk) begin
    retire_index <= dp_retire_index;
  end

  // candidate picker, one cycle ahead
  reg  [7:0] candidate;
  reg  [7:0] after_candidate;
  reg  [7:0] blocked;
  wire       released;

  always @(*) begin
    after_candidate[0] = 1'b0;
    for (i = 1; i < 8; i = i + 1)
      after_candidate[i] = after_candidate[i-1] | candidate[i-1];
  end

  // A release in this cycle lifts the blocks for this pick, so a retire sampled in cycle t still
  // lets a blocked descriptor issue in cycle t+2.
  wire [7:0] eligible = (dpf_slot_valid | dpf_slot_fill[7:0] | dpf_slot_refill) & ~thr_fault & ~(blocked & {8{~released}});
  wire [7:0] eligible_later = eligible & after_candidate;
  wire [7:0] pick_order = (|eligible_later) ? eligible_later : eligible;
  wire [7:0] next_candidate = pick_order & (~pick_order + 8'd1);

  // A separate candidate flag feeds the clock gates, so their enables are two gates deep.
  reg candidate_present;

  always @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 8'd0;
      candidate_present <= 1'b0;
    end
    else begin
      candidate <= next_candidate;
      candidate_present <= |next_candidate;
    end
  end

  wire candidate_ready = |(candidate & dpf_slot_valid & ~thr_fault & ~blocked);

  assign drf_pick = (|next_candidate) | (|candidate);
  assign drf_candidate = candidate;

  // candidate descriptor and range
  reg [121:0] candidate_data;
  reg [11:0]  candidate_first;
  reg [11:0]  candidate_last;
  reg         candidate_write;

  always @(*) begin
    candidate_data = 122'd0;
    candidate_first = 12'd0;
    candidate_last = 12'd0;
    candidate_write = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      candidate_data = candidate_data | ({dpf_slot_data[128*i+80 +: 48], dpf_slot_data[128*i+64 +: 15], dpf_slot_data[128*i +: 59]} & {122{candidate[i]}});
      candidate_first = candidate_first | (dpf_slot_first[12*i +: 12] & {12{candidate[i]}});
      candidate_last = candidate_last | (dpf_slot_last[12*i +: 12] & {12{candidate[i]}});
      candidate_write = candidate_write | (dpf_slot_write[i] & candidate[i]);
    end
  end

  // range of the slot being filled, its last word straight from the prefetcher's end stage
  reg [11:0] fill_first;
  reg        fill_write;

  always @(*) begin
    fill_first = 12'd0;
    fill_write = 1'b0;
    for (i = 0; i < 12; i = i + 1) begin
      fill_first = fill_first | (dpf_slot_first[12*i +: 12] & {12{dpf_slot_fill[i]}});
      fill_write = fill_write | (dpf_slot_write[i] & dpf_slot_fill[i]);
    end
  end

  wire fill_meets_candidate = (fill_write | candidate_write) & (fill_first <= candidate_last) & (candidate_first <= dpf_fill_last);

  // The matrix changes only while a slot fills or moves or a candidate is checked, so it has
  // its own activity gate. A move is known for certain only with the issue, so the gate opens
  // for every possible move.
  wire load_enable;
  wire matrix_clk;

  ifu_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (|dpf_slot_fill | load_enable | (|dpf_move_thread)),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  // Hazard matrix, one bit per slot and entry, set when their word ranges overlap and one of
  // them writes. A slot's row is computed as the slot fills and an entry's column as the entry
  // is written, so the check itself only selects the candidate's row of valid entries. Shared
  // slots have rows too, and a row moves with its descriptor into the own slot.
  wire [DESC_ENTRIES-1:0]    fill_meets_entry;
  wire [11:0]                slot_meets_candidate;
  wire [7:0]                 slot_hazard;
  wire [12*DESC_ENTRIES-1:0] rows;
  wire [7:0]                 move_into = dpf_move_thread & ({8{dpf_move_now}} | drf_slot_take);
  reg  [DESC_ENTRIES-1:0]    moved_row;

  always @(*) begin
    moved_row = {DESC_ENTRIES{1'b0}};
    for (i = 0; i < 4; i = i + 1)
      moved_row = moved_row | (rows[DESC_ENTRIES*(8+i) +: DESC_ENTRIES] & {DESC_ENTRIES{dpf_move_source[i]}});
  end

  // The moving slot's range is selected before its compare, which keeps the select off the
  // candidate's path into the row.
  reg [11:0] moved_first;
  reg [11:0] moved_last;
  reg        moved_write;

  always @(*) begin
    moved_first = 12'd0;
    moved_last = 12'd0;
    moved_write = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      moved_first = moved_first | (dpf_slot_first[12*(8+i) +: 12] & {12{dpf_move_source[i]}});
      moved_last = moved_last | (dpf_slot_last[12*(8+i) +: 12] & {12{dpf_move_source[i]}});
      moved_write = moved_write | (dpf_slot_write[8+i] & dpf_move_source[i]);
    end
  end

  wire moved_meets_candidate = (moved_write | candidate_write) & (moved_first <= candidate_last) & (candidate_first <= moved_last);

  genvar e;
  generate
    for (e = 0; e < DESC_ENTRIES; e = e + 1) begin : compare_entry
      wire [11:0] first = entries[122*e+3 +: 12];
      wire [11:0] last = entries[122*e+62 +: 12];
      wire        writes = entries[122*e+50];
      assign fill_meets_entry[e] = (fill_write | writes) & (fill_first <= last) & (first <= dpf_fill_last);
    end
  endgenerate

  genvar s;
  generate
    for (s = 0; s < 12; s = s + 1) begin : slot
      wire [11:0] first = dpf_slot_first[12*s +: 12];
      wire [11:0] last = dpf_slot_last[12*s +: 12];
      reg  [DESC_ENTRIES-1:0] meets;

      assign slot_meets_candidate[s] = (dpf_slot_write[s] | candidate_write) & (first <= candidate_last) & (candidate_first <= last);

      if (s < 8) begin : own
        always @(posedge matrix_clk) begin
          for (i = 0; i < DESC_ENTRIES; i = i + 1) begin
            if (dpf_slot_fill[s])
              meets[i] <= entry_load[i] ? fill_meets_candidate : fill_meets_entry[i];
            else if (move_into[s])
              meets[i] <= entry_load[i] ? moved_meets_candidate : moved_row[i];
            else if (entry_load[i])
              meets[i] <= slot_meets_candidate[s];
          end
        end

        assign slot_hazard[s] = |(meets & valid);
      end
      else begin : shared
        always @(posedge matrix_clk) begin
          for (i = 0; i < DESC_ENTRIES; i = i + 1) begin
            if (dpf_slot_fill[s])
              meets[i] <= entry_load[i] ? fill_meets_candidate : fill_meets_entry[i];
            else if (entry_load[i])
              meets[i] <= slot_meets_candidate[s];
          end
        end
      end

      assign rows[DESC_ENTRIES*s +: DESC_ENTRIES] = meets;
    end
  endgenerate

  wire hazard = |(candidate & slot_hazard);

  // Reservation. A thread may take an entry beyond its first only while free entries outnumber
  // threads holding none. We keep their difference as the spare count, which the reservation
  // keeps at 0 or above, so a candidate that it allows always finds a free entry.
  reg  [4:0] spare;
  reg        shared_allowed;
  wire       candidate_holds_none = |(candidate & holds_none);
  wire       reservation_allows = candidate_holds_none | shared_allowed;

  // Check and issue decision, blocked in reset so that no valid bit is set in its first cycle.
  // The lowest free entry loads whenever there is a candidate and the datapath was ready, a
  // superset of the checks, and only the issue depends on the hazard.
  reg  [DESC_ENTRIES-1:0] lowest_free;
  wire   checking = candidate_ready & reservation_allows & issue_ready & rst_n;
  wire   issue = checking & ~hazard;

  assign load_enable = candidate_present & issue_ready;
  assign entry_load = lowest_free & {DESC_ENTRIES{load_enable}};
  assign drf_slot_take = candidate & {8{issue}};

  reg [4:0] free_index;
  reg [2:0] candidate_thread;

  always @(*) begin
    free_index = 5'd0;
    for (i = 0; i < DESC_ENTRIES; i = i + 1)
      if (lowest_free[i])
        free_index = free_index | i[4:0];
  end

  always @(*) begin
    candidate_thread = 3'd0;
    for (i = 0; i < 8; i = i + 1)
      if (candidate[i])
        candidate_thread = candidate_thread | i[2:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      dp_issue_valid <= 1'b0;
    else
      dp_issue_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      dp_issue_index <= free_index;
      dp_issue_thread <= candidate_thread;
    end
  end

  // Retire. A retire sampled in the cycle its entry was written found the entry free and is
  // ignored.
  wire                    retire_fresh = dp_issue_valid & (dp_issue_index == retire_index);
  reg  [DESC_ENTRIES-1:0] retire_select;

  always @(*) begin
    for (i = 0; i < DESC_ENTRIES; i = i + 1)
      retire_select[i] = retire_index == i[4:0];
  end

  wire [DESC_ENTRIES-1:0] release_entry = retire_select & valid & {DESC_ENTRIES{retire_valid & ~retire_fresh}};
  assign released = |release_entry;

  // owner of each entry
  wire [8*DESC_ENTRIES-1:0] owner_select;
  wire [DESC_ENTRIES-1:0]   owner_holds_one;
  wire [DESC_ENTRIES-1:0]   owner_is_candidate;
  reg  [7:0]                release_thread;

  generate
    for (e = 0; e < DESC_ENTRIES; e = e + 1) begin : owner
      assign owner_select[8*e +: 8] = 8'd1 << entries[122*e+56 +: 3];
      assign owner_holds_one[e] = |(owner_select[8*e +: 8] & holds_one);
      assign owner_is_candidate[e] = |(owner_select[8*e +: 8] & candidate);
    end
  endgenerate

  always @(*) begin
    release_thread = 8'd0;
    for (i = 0; i < DESC_ENTRIES; i = i + 1)
      release_thread = release_thread | (owner_select[8*i +: 8] & {8{release_entry[i]}});
  end

  // Spare count: a retire adds one unless its thread drops to no entry, an issue takes one
  // unless its thread held none or drops to none by a retire in the same cycle.
  wire release_empties = |(release_entry & owner_holds_one);
  wire candidate_empties = |(release_entry & owner_holds_one & owner_is_candidate);
  wire spare_up = released & ~release_empties;
  wire spare_down = issue & ~(candidate_holds_none | candidate_empties);

  // lowest free entry after this cycle, with and without the issue
  wire [DESC_ENTRIES-1:0] free_kept = ~(valid & ~release_entry);
  wire [DESC_ENTRIES-1:0] free_taken = free_kept & ~lowest_free;
  wire [DESC_ENTRIES-1:0] lowest_kept = free_kept & (~free_kept + 1'b1);
  wire [DESC_ENTRIES-1:0] lowest_taken = free_taken & (~free_taken + 1'b1);
  wire [4:0]              count_kept = drf_valid_count - {4'd0, released};

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {DESC_ENTRIES{1'b0}};
      lowest_free <= {{(DESC_ENTRIES-1){1'b0}}, 1'b1};
      drf_valid_count <= 5'd0;
      spare <= ENTRY_COUNT - 5'd8;
      shared_allowed <= 1'b1;
    end
    else begin
      valid <= (valid & ~release_entry) | (lowest_free & {DESC_ENTRIES{issue}});
      lowest_free <= issue ? lowest_taken : lowest_kept;
      drf_valid_count <= issue ? count_kept + 5'd1 : count_kept;
      if (spare_up & ~spare_down) begin
        spare <= spare + 5'd1;
        shared_allowed <= 1'b1;
      end
      else if (spare_down & ~spare_up) begin
        spare <= spare - 5'd1;
        shared_allowed <= spare > 5'd1;
      end
    end
  end

  // Blocked slots. A refusal for a hazard or by the reservation can only end when an entry is
  // released, so the slot is left out of the pick until then. A slot that empties loses its mark.
  wire refused = candidate_ready & issue_ready & (hazard | ~reservation_allows);

  always @(posedge clk) begin
    if (!rst_n)
      blocked <= 8'd0;
    else
      blocked <= (blocked | (candidate & {8{refused}})) & dpf_slot_valid & {8{~released}};
  end

  assign drf_slot_blocked = blocked;

  // per-thread entry counts, clocked only by a check, a retire or reset
  wire count_clk;

  ifu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (load_enable | released | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : thread
      reg  [4:0] held;
      reg        none_held;
      reg        one_held;
      wire [4:0] held_kept = held - {4'd0, release_thread[t]};

      always @(posedge count_clk) begin
        if (!rst_n) begin
          held <= 5'd0;
          none_held <= 1'b1;
          one_held <= 1'b0;
        end
        else begin
          held <= drf_slot_take[t] ? held_kept + 5'd1 : held_kept;
          none_held <= ~drf_slot_take[t] & (held_kept == 5'd0);
          one_held <= drf_slot_take[t] ? held_kept == 5'd0 : held_kept == 5'd1;
        end
      end

      assign holds_none[t] = none_held;
      assign holds_one[t] = one_held;
    end
  endgenerate

  // entries, each behind its own gate
  generate
    for (e = 0; e < DESC_ENTRIES; e = e + 1) begin : entry
      wire        gated_clk;
      reg [121:0] content;

      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[e]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        content <= candidate_data;
      end

      assign entries[122*e +: 122] = content;
    end
  endgenerate

  // read ports, reloaded after an issue or a release changes a valid bit
  reg released_before;

  always @(posedge clk) begin
    if (!rst_n)
      released_before <= 1'b0;
    else
      released_before <= released;
  end

  wire valid_changed = dp_issue_valid | released_before;

  drf_read_port #(.DESC_ENTRIES(DESC_ENTRIES)) u_read0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .index         (dp_desc0_index),
    .valid_changed (valid_changed),
    .valid         (valid),
    .entries       (entries),
    .data          (dp_desc0_data)
  );

  drf_read_port #(.DESC_ENTRIES(DESC_ENTRIES)) u_read1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .index         (dp_desc1_index),
    .valid_changed (valid_changed),
    .valid         (valid),
    .entries       (entries),
    .data          (dp_desc1_data)
  );

endmodule
